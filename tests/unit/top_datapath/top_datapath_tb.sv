// Unit testbench of the top's datapath, with models of the allocator and the partitions

`timescale 1ns/1ps

module top_datapath_tb
  import rbp_pkg::*;
#(
  parameter int BANKS = STAGING_BANKS
);

  localparam int PORTS = 4;
  localparam int POINTER_SPAN = 1 << POINTER_BITS;
  localparam int LINE_SPAN = 1 << LINE_POINTER_BITS;

  // ---------------------------------------------------------------- design

  logic                                   clk = 1'b0;
  logic                                   rst_n = 1'b0;

  logic                                   grant_valid = 1'b0;
  logic [1:0]                             grant_port = '0;
  logic [QUEUE_BITS-1:0]                  grant_queue = '0;
  logic [POINTER_BITS-1:0]                grant_tail = '0;
  logic [LENGTH_BITS-1:0]                 grant_length = '0;
  logic [SIZE_BITS-1:0]                   grant_size = '0;
  logic [BASE_BITS-1:0]                   grant_base = '0;
  logic                                   clear_valid = 1'b0;
  logic [QUEUE_BITS-1:0]                  clear_queue = '0;
  logic                                   clear_ready;
  logic [3:0]                             sched_avail = '0;
  logic [3:0]                             sched_header = '0;
  logic [3:0]                             sched_pop;
  logic [3:0]                             line_valid = '0;
  logic [3:0]                             line_abort = '0;
  logic [3:0][LINE_BYTES-1:0]             line_mask = '0;
  logic [3:0][LINE_BITS-1:0]              line_data = '0;
  logic [3:0][8*SPILL_BYTES-1:0]          line_spill = '0;
  logic                                   mesh_snp_valid = 1'b0;
  logic [QUEUE_BITS-1:0]                  mesh_snp_queue = '0;
  logic [LINE_POINTER_BITS-1:0]           mesh_snp_line = '0;
  logic                                   mesh_snp_ready;
  logic                                   mesh_wr_valid;
  logic [BASE_BITS-1:0]                   mesh_wr_addr;
  logic [LINE_BITS-1:0]                   mesh_wr_data;
  logic                                   mesh_tail_valid;
  logic [QUEUE_BITS-1:0]                  mesh_tail_queue;
  logic [POINTER_BITS-1:0]                mesh_tail_ptr;
  logic                                   mesh_tail_abort;
  logic                                   mesh_snp_rsp_valid;
  logic                                   mesh_snp_rsp_hit;
  logic [QUEUE_BITS-1:0]                  mesh_snp_rsp_queue;
  logic [5:0]                             mesh_snp_rsp_fill;
  logic [LINE_BITS-1:0]                   mesh_snp_rsp_data;
  logic                                   staging_ready;
  logic                                   event_tail_update;
  logic                                   event_abort;
  logic                                   event_snoop;
  logic                                   event_snoop_hit;

  logic                                   frame_phase;
  logic [BANKS-1:0]                       frame_reserve_valid;
  logic [BANKS-1:0]                       frame_reserve_clear;
  logic [BANKS-1:0][1:0]                  frame_reserve_port;
  logic [BANKS-1:0][QUEUE_BITS-1:0]       frame_reserve_queue;
  logic [BANKS-1:0]                       frame_reserve_read;
  logic [BANKS-1:0]                       frame_reserve_write;
  logic [BANKS-1:0]                       frame_reserve_spill;
  logic [BANKS-1:0][18:0]                 frame_reserve_index;
  logic [BANKS-1:0]                       frame_reserve_join;
  logic [BANKS-1:0][1:0]                  frame_reserve_join_port;
  logic                                   snoop_reserve_valid;
  logic [QUEUE_BITS-1:0]                  snoop_reserve_queue;
  logic [LINE_POINTER_BITS-1:0]           snoop_reserve_line;
  logic [2:0]                             line_reserve_valid;
  logic [2:0][2:0]                        line_reserve_source;
  logic [2:0][BASE_BITS-1:0]              line_reserve_address;
  logic [2:0][QUEUE_BITS-1:0]             line_reserve_queue;
  logic [2:0][LINE_POINTER_BITS-1:0]      line_reserve_line;
  logic                                   tail_reserve_valid;
  logic [1:0]                             tail_reserve_port;
  logic [QUEUE_BITS-1:0]                  tail_reserve_queue;
  logic [POINTER_BITS-1:0]                tail_reserve_pointer;
  logic [3:0]                             holder_load;
  logic [3:0]                             held_load;
  logic [2:0][MESSAGE_SERIAL_BITS-1:0]    line_reserve_serial;
  logic [MESSAGE_SERIAL_BITS-1:0]         tail_reserve_serial;
  logic [BANKS-1:0][LINE_BITS-1:0]        merge_line;
  logic                                   snoop_request_valid;
  logic [QUEUE_BITS-1:0]                  snoop_request_queue;
  logic [LINE_POINTER_BITS-1:0]           snoop_request_line;
  logic                                   snoop_result_valid;
  logic [QUEUE_BITS-1:0]                  snoop_result_queue;
  logic [LINE_POINTER_BITS-1:0]           snoop_result_line;
  logic [LINE_POINTER_BITS-1:0]           snoop_result_staged_line;
  logic [5:0]                             snoop_result_staged_fill;
  logic [LINE_BITS-1:0]                   snoop_result_data;
  logic                                   snoop_response_valid;
  logic                                   snoop_response_hit;
  logic [QUEUE_BITS-1:0]                  snoop_response_queue;
  logic [5:0]                             snoop_response_fill;
  logic [LINE_BITS-1:0]                   snoop_response_data;

  pop_scheduler #(.BANKS(BANKS)) u_scheduler (
    .clk                  (clk),
    .rst_n                (rst_n),
    .grant_valid          (grant_valid),
    .grant_port           (grant_port),
    .grant_queue          (grant_queue),
    .grant_tail           (grant_tail),
    .grant_length         (grant_length),
    .grant_size           (grant_size),
    .grant_base           (grant_base),
    .clear_valid          (clear_valid),
    .clear_queue          (clear_queue),
    .clear_ready          (clear_ready),
    .sched_avail          (sched_avail),
    .sched_header         (sched_header),
    .line_valid           (line_valid),
    .sched_pop            (sched_pop),
    .snoop_request_valid  (snoop_request_valid),
    .snoop_request_queue  (snoop_request_queue),
    .snoop_request_line   (snoop_request_line),
    .frame_phase          (frame_phase),
    .frame_reserve_valid  (frame_reserve_valid),
    .frame_reserve_clear  (frame_reserve_clear),
    .frame_reserve_port   (frame_reserve_port),
    .frame_reserve_queue  (frame_reserve_queue),
    .frame_reserve_read   (frame_reserve_read),
    .frame_reserve_write  (frame_reserve_write),
    .frame_reserve_spill  (frame_reserve_spill),
    .frame_reserve_index  (frame_reserve_index),
    .frame_reserve_join   (frame_reserve_join),
    .frame_reserve_join_port (frame_reserve_join_port),
    .snoop_reserve_valid  (snoop_reserve_valid),
    .snoop_reserve_queue  (snoop_reserve_queue),
    .snoop_reserve_line   (snoop_reserve_line),
    .line_reserve_valid   (line_reserve_valid),
    .line_reserve_source  (line_reserve_source),
    .line_reserve_address (line_reserve_address),
    .line_reserve_queue   (line_reserve_queue),
    .line_reserve_line    (line_reserve_line),
    .tail_reserve_valid   (tail_reserve_valid),
    .tail_reserve_port    (tail_reserve_port),
    .tail_reserve_queue   (tail_reserve_queue),
    .tail_reserve_pointer (tail_reserve_pointer),
    .holder_load          (holder_load),
    .held_load            (held_load),
    .line_reserve_serial  (line_reserve_serial),
    .tail_reserve_serial  (tail_reserve_serial)
  );

  staging_cache #(.BANKS(BANKS)) u_staging (
    .clk                      (clk),
    .rst_n                    (rst_n),
    .test_mode                (1'b0),
    .frame_phase              (frame_phase),
    .frame_reserve_valid      (frame_reserve_valid),
    .frame_reserve_clear      (frame_reserve_clear),
    .frame_reserve_port       (frame_reserve_port),
    .frame_reserve_queue      (frame_reserve_queue),
    .frame_reserve_read       (frame_reserve_read),
    .frame_reserve_write      (frame_reserve_write),
    .frame_reserve_spill      (frame_reserve_spill),
    .frame_reserve_index      (frame_reserve_index),
    .frame_reserve_join       (frame_reserve_join),
    .frame_reserve_join_port  (frame_reserve_join_port),
    .snoop_reserve_valid      (snoop_reserve_valid),
    .snoop_reserve_queue      (snoop_reserve_queue),
    .snoop_reserve_line       (snoop_reserve_line),
    .line_mask                (line_mask),
    .line_data                (line_data),
    .line_spill               (line_spill),
    .held_load                (held_load),
    .merge_line               (merge_line),
    .staging_ready            (staging_ready),
    .snoop_result_valid       (snoop_result_valid),
    .snoop_result_queue       (snoop_result_queue),
    .snoop_result_line        (snoop_result_line),
    .snoop_result_staged_line (snoop_result_staged_line),
    .snoop_result_staged_fill (snoop_result_staged_fill),
    .snoop_result_data        (snoop_result_data)
  );

  snoop_unit u_snoop (
    .clk                      (clk),
    .rst_n                    (rst_n),
    .context_ready            (1'b1),
    .staging_ready            (staging_ready),
    .frame_phase              (frame_phase),
    .mesh_snp_valid           (mesh_snp_valid),
    .mesh_snp_queue           (mesh_snp_queue),
    .mesh_snp_line            (mesh_snp_line),
    .mesh_snp_ready           (mesh_snp_ready),
    .snoop_request_valid      (snoop_request_valid),
    .snoop_request_queue      (snoop_request_queue),
    .snoop_request_line       (snoop_request_line),
    .snoop_result_valid       (snoop_result_valid),
    .snoop_result_queue       (snoop_result_queue),
    .snoop_result_line        (snoop_result_line),
    .snoop_result_staged_line (snoop_result_staged_line),
    .snoop_result_staged_fill (snoop_result_staged_fill),
    .snoop_result_data        (snoop_result_data),
    .snoop_response_valid     (snoop_response_valid),
    .snoop_response_hit       (snoop_response_hit),
    .snoop_response_queue     (snoop_response_queue),
    .snoop_response_fill      (snoop_response_fill),
    .snoop_response_data      (snoop_response_data),
    .event_snoop              (event_snoop),
    .event_snoop_hit          (event_snoop_hit)
  );

  east_egress #(.BANKS(BANKS)) u_egress (
    .clk                  (clk),
    .rst_n                (rst_n),
    .test_mode            (1'b0),
    .line_reserve_valid   (line_reserve_valid),
    .line_reserve_source  (line_reserve_source),
    .line_reserve_address (line_reserve_address),
    .line_reserve_queue   (line_reserve_queue),
    .line_reserve_line    (line_reserve_line),
    .tail_reserve_valid   (tail_reserve_valid),
    .tail_reserve_port    (tail_reserve_port),
    .tail_reserve_queue   (tail_reserve_queue),
    .tail_reserve_pointer (tail_reserve_pointer),
    .holder_load          (holder_load),
    .line_reserve_serial  (line_reserve_serial),
    .tail_reserve_serial  (tail_reserve_serial),
    .line_data            (line_data),
    .line_abort           (line_abort),
    .merge_line           (merge_line),
    .snoop_response_valid (snoop_response_valid),
    .snoop_response_hit   (snoop_response_hit),
    .snoop_response_queue (snoop_response_queue),
    .snoop_response_fill  (snoop_response_fill),
    .snoop_response_data  (snoop_response_data),
    .mesh_wr_valid        (mesh_wr_valid),
    .mesh_wr_addr         (mesh_wr_addr),
    .mesh_wr_data         (mesh_wr_data),
    .mesh_tail_valid      (mesh_tail_valid),
    .mesh_tail_queue      (mesh_tail_queue),
    .mesh_tail_ptr        (mesh_tail_ptr),
    .mesh_tail_abort      (mesh_tail_abort),
    .mesh_snp_rsp_valid   (mesh_snp_rsp_valid),
    .mesh_snp_rsp_hit     (mesh_snp_rsp_hit),
    .mesh_snp_rsp_queue   (mesh_snp_rsp_queue),
    .mesh_snp_rsp_fill    (mesh_snp_rsp_fill),
    .mesh_snp_rsp_data    (mesh_snp_rsp_data),
    .event_tail_update    (event_tail_update),
    .event_abort          (event_abort)
  );

  // ---------------------------------------------------------------- model

  typedef struct {
    int  port;
    int  queue;
    int  tail;
    int  length;
    bit  abort;
    int  pops;
    int  popped;
    int  granted_cycle;
    int  tail_cycle;
    int  predecessor;
  } message_t;

  typedef struct packed {
    logic [LINE_BYTES-1:0]      mask;
    logic [LINE_BITS-1:0]       data;
    logic [8*SPILL_BYTES-1:0]   spill;
    logic                       abort;
  } record_t;

  typedef struct {
    int       message;
    int       line;
    int       earliest;
    int       latest;
    logic [LINE_BITS-1:0] data;
  } expected_line_t;

  typedef struct {
    int  queue;
    int  pointer;
    bit  abort;
    int  message;
  } expected_tail_t;

  typedef struct {
    int  taken;
    int  queue;
    int  line;
    bit  exact;
  } snoop_t;

  int                cycle;
  int                passed;
  int                failed;
  string             test;

  message_t          messages[$];
  int                port_messages[PORTS][$];
  int                port_first_open[PORTS];
  int                port_avail_given[PORTS];
  int                port_popped[PORTS];
  int                port_done[PORTS];
  record_t           records[PORTS][int];
  int                header_raised[PORTS];
  int                header_drop[PORTS];

  int                queue_size[256];
  longint            queue_base[256];
  int                queue_tail[256];
  int                queue_outstanding[256];
  int                queue_last_grant[256];
  int                queue_last_message[256];
  expected_line_t    held_lines[int];
  int                held_count;
  int                joined_count;
  int                early_line_count;
  int                port_avail_percent[PORTS];
  int                join_cycle[PORTS];
  bit                join_late[PORTS];
  int                joins_followed[2];
  int                port_avail_limit[PORTS];
  int                queue_staged_end[256];
  bit                queue_staged_valid[256];
  logic [7:0]        memory[int];
  int                line_left[int];
  expected_line_t    expected_lines[256][$];
  expected_tail_t    expected_tails[int];
  snoop_t            snoops[$];

  int                grant_requests_port[$];
  int                grant_requests_queue[$];
  int                grant_requests_length[$];
  bit                grant_requests_abort[$];
  int                last_grant_cycle;
  int                clear_requests[$];
  int                snoop_requests_queue[$];
  int                snoop_requests_line[$];

  bit                random_traffic;
  int                traffic_queues[$];
  int                avail_percent;
  int                snoop_percent;
  int                header_percent;
  int                lines_seen;
  int                tails_seen;
  int                snoops_seen;
  int                snoop_hits;
  int                bypass_merge_count;
  int                bypass_spill_count;
  int                total_pops;
  int                reset_first_message;
  int                reset_aliased_waits;

  function automatic void check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL cycle %0d: %s", cycle, what);
    end
  endfunction

  function automatic logic [7:0] payload_byte(input int message, input int index);
    int value;

    value = (message * 131 + index * 29 + 7) ^ (index >> 3);
    return 8'(value);
  endfunction

  function automatic int memory_key(input int queue, input int pointer);
    return queue * POINTER_SPAN + (pointer % POINTER_SPAN);
  endfunction

  function automatic logic [7:0] memory_byte(input int queue, input int pointer);
    int key;

    key = memory_key(queue, pointer);
    return memory.exists(key) ? memory[key] : 8'h00;
  endfunction

  function automatic int pops_of(input int length);
    return (length == 0) ? 1 : (length + FLIT_BYTES - 1) / FLIT_BYTES;
  endfunction

  // Bytes k of a message with first byte at pointer t lie in line (t+k)/64.
  // Pointers are kept unbounded here and reduced only when compared.
  function automatic record_t make_record(input int id, input int pop, output int completed_line);
    record_t    record;
    message_t   m;
    int         first;
    int         last;
    bit         is_last;

    m              = messages[id];
    record         = '0;
    record.abort   = m.abort;
    completed_line = -1;
    first          = FLIT_BYTES * pop;
    last           = (FLIT_BYTES * pop + FLIT_BYTES < m.length) ? FLIT_BYTES * pop + FLIT_BYTES : m.length;
    is_last        = pop == m.pops - 1;

    for (int k = first; k < last; k++) begin
      if (((m.tail + k) % LINE_BYTES) == LINE_BYTES - 1) begin
        completed_line = (m.tail + k) / LINE_BYTES;
      end
    end

    if (completed_line >= 0 || (is_last && m.length > 0)) begin
      int record_line;

      record_line = (completed_line >= 0) ? completed_line : (m.tail + m.length - 1) / LINE_BYTES;
      for (int k = 0; k < m.length; k++) begin
        if ((m.tail + k) / LINE_BYTES == record_line) begin
          int position;

          position = (m.tail + k) % LINE_BYTES;
          record.mask[position] = 1'b1;
          record.data[8*position +: 8] = m.abort ? 8'h00 : payload_byte(id, k);
        end
        if (is_last && completed_line >= 0 && (m.tail + k) / LINE_BYTES == completed_line + 1) begin
          int position;

          position = (m.tail + k) % LINE_BYTES;
          record.spill[8*position +: 8] = m.abort ? 8'h00 : payload_byte(id, k);
        end
      end
    end
    return record;
  endfunction

  function automatic logic [LINE_BITS-1:0] memory_line(input int queue, input int line);
    logic [LINE_BITS-1:0] data;

    for (int j = 0; j < LINE_BYTES; j++) begin
      data[8*j +: 8] = memory_byte(queue, line * LINE_BYTES + j);
    end
    return data;
  endfunction

  function automatic longint line_address(input int queue, input int line);
    return queue_base[queue] + longint'(line % (1 << queue_size[queue]));
  endfunction

  function automatic int queue_of_address(input longint address);
    return int'(address >> 12);
  endfunction

  // ---------------------------------------------------------------- traffic

  function automatic void request_grant(input int port, input int queue, input int length, input bit abort);
    grant_requests_port.push_back(port);
    grant_requests_queue.push_back(queue);
    grant_requests_length.push_back(length);
    grant_requests_abort.push_back(abort);
  endfunction

  // A partition may ask again only once its last message has had its last
  // pop at the buffer, which the bench takes as three cycles after sched_pop.
  function automatic bit port_can_take(input int port);
    int open;

    open = port_messages[port].size() - port_first_open[port];
    if (cycle < port_done[port] + 3) begin
      open++;
    end
    return open < 2;
  endfunction

  task automatic issue_grant();
    message_t m;
    int       id;
    int       index;

    grant_valid <= 1'b0;
    if (grant_requests_port.size() == 0 || cycle < last_grant_cycle + 2) begin
      return;
    end

    index = -1;
    for (int i = 0; i < grant_requests_port.size(); i++) begin
      if (index < 0 && port_can_take(grant_requests_port[i])) begin
        index = i;
      end
    end
    if (index < 0) begin
      return;
    end

    m.port          = grant_requests_port[index];
    m.queue         = grant_requests_queue[index];
    m.length        = grant_requests_length[index];
    m.abort         = grant_requests_abort[index];
    m.tail          = queue_tail[m.queue];
    m.pops          = pops_of(m.length);
    m.popped        = 0;
    m.granted_cycle = cycle;
    m.tail_cycle    = -1;
    m.predecessor        = queue_last_message[m.queue];
    grant_requests_port.delete(index);
    grant_requests_queue.delete(index);
    grant_requests_length.delete(index);
    grant_requests_abort.delete(index);

    id = messages.size();
    messages.push_back(m);
    port_messages[m.port].push_back(id);
    for (int k = 0; k < m.length; k++) begin
      memory[memory_key(m.queue, m.tail + k)] = m.abort ? 8'h00 : payload_byte(id, k);
    end
    queue_tail[m.queue] = (m.tail + m.length) % POINTER_SPAN;
    queue_outstanding[m.queue]++;
    queue_last_grant[m.queue] = cycle;
    last_grant_cycle = cycle;
    queue_last_message[m.queue] = id;

    grant_valid  <= 1'b1;
    grant_port   <= 2'(m.port);
    grant_queue  <= 8'(m.queue);
    grant_tail   <= POINTER_BITS'(m.tail);
    grant_length <= LENGTH_BITS'(m.length);
    grant_size   <= SIZE_BITS'(queue_size[m.queue]);
    grant_base   <= BASE_BITS'(queue_base[m.queue]);
  endtask

  // Pops of a message become available from three cycles after its grant,
  // the earliest the partition can see alloc_rsp through both registers.
  function automatic int port_pops_ready(input int port);
    int count;

    count = 0;
    foreach (port_messages[port][i]) begin
      message_t m;

      m = messages[port_messages[port][i]];
      if (cycle >= m.granted_cycle + 3) begin
        count += m.pops;
      end
    end
    return count;
  endfunction

  // ---------------------------------------------------------------- clock and checks

  always #0.5 clk = !clk;

  always @(posedge clk) begin
    // observe the cycle that has just ended, drive the next one
    cycle = cycle + 1;

    if (rst_n) begin
      check(!$isunknown({sched_pop, clear_ready, mesh_snp_ready, mesh_wr_valid, mesh_tail_valid, mesh_snp_rsp_valid,
                         staging_ready, event_tail_update, event_abort, event_snoop, event_snoop_hit}),
            "a control output is unknown");
      observe_pops();
      observe_lines();
      observe_tails();
      observe_snoops();
    end

    drive_records();
    if (rst_n && staging_ready) begin
      issue_grant();
      drive_avail();
      drive_headers();
      drive_snoops();
      drive_clears();
    end
  end

  task automatic observe_pops();
    for (int p = 0; p < PORTS; p++) begin
      if (sched_pop[p]) begin
        int       id;
        int       completed_line;
        message_t m;
        record_t  record;

        check(port_popped[p] < port_avail_given[p], $sformatf("port %0d popped without an available pop", p));
        check(port_first_open[p] < port_messages[p].size(), $sformatf("port %0d popped with no granted message", p));
        port_popped[p]++;
        total_pops++;
        if (port_first_open[p] >= port_messages[p].size()) begin
          continue;
        end
        id = port_messages[p][port_first_open[p]];
        m  = messages[id];

        // the port's next record arrives right behind a join's own record
        if (join_cycle[p] == cycle - 1) begin
          joins_followed[join_late[p]]++;
        end

        record = make_record(id, m.popped, completed_line);
        records[p][cycle + 8 - 1] = record;

        // A held line leaves with its predecessor's last pop.
        if (u_scheduler.held_pipe[p][0]) begin
          expected_line_t e;

          check(completed_line >= 0 && m.predecessor >= 0 && messages[m.predecessor].popped < messages[m.predecessor].pops,
                $sformatf("port %0d held a pop that completes no shared line", p));
          check(!held_lines.exists(m.predecessor), $sformatf("message %0d joins two held lines", m.predecessor));
          e.message = id;
          e.line    = completed_line;
          e.data    = memory_line(m.queue, completed_line);
          held_lines[m.predecessor] = e;
          held_count++;
        end else if (completed_line >= 0) begin
          expected_line_t e;

          e.message  = id;
          e.line     = completed_line;
          e.earliest = cycle - 1 + 13;
          e.latest   = cycle - 1 + 15;
          e.data     = memory_line(m.queue, completed_line);
          expected_lines[m.queue].push_back(e);
          if (m.predecessor >= 0 && messages[m.predecessor].popped < messages[m.predecessor].pops) begin
            early_line_count++;
          end
        end
        if (messages[id].popped == m.pops - 1 && held_lines.exists(id)) begin
          expected_line_t e;

          e          = held_lines[id];
          e.earliest = cycle - 1 + 13;
          e.latest   = cycle - 1 + 15;
          held_lines.delete(id);
          expected_lines[m.queue].push_back(e);
          joined_count++;

          // The bank reads at pop + 9 when frame_phase is low in the cycle
          // after the decision, which is the cycle that has just ended.
          join_cycle[p] = cycle;
          join_late[p]  = !frame_phase;
        end

        messages[id].popped++;
        if (messages[id].popped == m.pops) begin
          expected_tail_t t;

          t.queue   = m.queue;
          t.pointer = (m.tail + m.length) % POINTER_SPAN;
          t.abort   = m.abort;
          t.message = id;
          check(!expected_tails.exists(cycle - 1 + 15), "two tail updates booked for one cycle");
          expected_tails[cycle - 1 + 15] = t;
          messages[id].tail_cycle = cycle - 1 + 15;
          port_first_open[p]++;
          port_done[p] = cycle - 1;
        end
      end
    end
  endtask

  task automatic observe_lines();
    if (mesh_wr_valid) begin
      int              queue;
      expected_line_t  e;

      lines_seen++;
      queue = queue_of_address(longint'(mesh_wr_addr));
      check(queue < 256 && expected_lines[queue].size() > 0, $sformatf("unexpected line write at %h", mesh_wr_addr));
      if (queue < 256 && expected_lines[queue].size() > 0) begin
        int found;

        // lines of one queue may leave out of byte order
        found = 0;
        foreach (expected_lines[queue][i]) begin
          if (line_address(queue, expected_lines[queue][i].line) == longint'(mesh_wr_addr)
              && cycle - 1 >= expected_lines[queue][i].earliest && cycle - 1 <= expected_lines[queue][i].latest) begin
            found = i;
            break;
          end
        end
        e = expected_lines[queue][found];
        expected_lines[queue].delete(found);
        check(longint'(mesh_wr_addr) == line_address(queue, e.line),
              $sformatf("queue %0d line %0d written at %h, expected %h", queue, e.line, mesh_wr_addr, line_address(queue, e.line)));
        check(mesh_wr_data == e.data, $sformatf("queue %0d line %0d data\n  got  %h\n  want %h", queue, e.line, mesh_wr_data, e.data));
        check(cycle - 1 >= e.earliest && cycle - 1 <= e.latest,
              $sformatf("queue %0d line %0d left in cycle %0d, booked %0d to %0d", queue, e.line, cycle - 1, e.earliest, e.latest));
        line_left[queue * LINE_SPAN + (e.line % LINE_SPAN)] = cycle - 1;
      end
    end
  endtask

  task automatic observe_tails();
    bit expected;

    expected = expected_tails.exists(cycle - 1);
    check(mesh_tail_valid == expected, $sformatf("tail update %0b, expected %0b", mesh_tail_valid, expected));
    check(event_tail_update == mesh_tail_valid, "tail update event");
    check(event_abort == (mesh_tail_valid && mesh_tail_abort), "abort event");
    if (expected) begin
      expected_tail_t t;

      t = expected_tails[cycle - 1];
      expected_tails.delete(cycle - 1);
      if (mesh_tail_valid) begin
        tails_seen++;
        check(mesh_tail_queue == 8'(t.queue) && mesh_tail_ptr == POINTER_BITS'(t.pointer) && mesh_tail_abort == t.abort,
              $sformatf("tail update q %0d ptr %0d abort %0b, expected q %0d ptr %0d abort %0b",
                        mesh_tail_queue, mesh_tail_ptr, mesh_tail_abort, t.queue, t.pointer, t.abort));

        // every line of the message has left by now
        foreach (expected_lines[t.queue][i]) begin
          check(expected_lines[t.queue][i].message != t.message,
                $sformatf("queue %0d line %0d still waits at its tail update", t.queue, expected_lines[t.queue][i].line));
        end

        // a line of a message granted after a pointer reset waits behind it
        if (t.message == reset_first_message) begin
          foreach (expected_lines[t.queue][i]) begin
            if (expected_lines[t.queue][i].message > t.message
                && expected_lines[t.queue][i].line % LINE_SPAN < (t.pointer / LINE_BYTES) % LINE_SPAN) begin
              reset_aliased_waits++;
              break;
            end
          end
        end

        queue_outstanding[t.queue]--;
        queue_staged_end[t.queue]   = t.pointer;
        queue_staged_valid[t.queue] = 1'b1;
      end
    end
  endtask

  task automatic observe_snoops();
    if (mesh_snp_valid && mesh_snp_ready) begin
      snoop_t s;

      s.taken = cycle - 1;
      s.queue = mesh_snp_queue;
      s.line  = mesh_snp_line;
      s.exact = queue_outstanding[s.queue] == 0;
      snoops.push_back(s);
    end

    check(event_snoop == mesh_snp_rsp_valid, "snoop event");
    check(event_snoop_hit == (mesh_snp_rsp_valid && mesh_snp_rsp_hit), "snoop hit event");

    if (snoops.size() > 0 && snoops[0].taken + 16 == cycle - 1) begin
      snoop_t                s;
      int                    end_pointer;
      int                    staged_line;
      int                    staged_fill;
      bit                    want_hit;
      int                    key;
      logic [LINE_BITS-1:0]  want_data;

      s = snoops.pop_front();
      snoops_seen++;
      check(mesh_snp_rsp_valid, $sformatf("no snoop response 16 cycles after cycle %0d", s.taken));
      check(mesh_snp_rsp_queue == 8'(s.queue), "snoop response queue");
      if (mesh_snp_rsp_hit) begin
        snoop_hits++;
      end

      end_pointer = queue_staged_end[s.queue];
      staged_line = (end_pointer / LINE_BYTES) % LINE_SPAN;
      staged_fill = end_pointer % LINE_BYTES;
      if (s.exact && queue_last_grant[s.queue] < s.taken) begin
        want_hit = queue_staged_valid[s.queue] && staged_fill != 0 && staged_line == s.line;
        check(mesh_snp_rsp_hit == want_hit,
              $sformatf("snoop q %0d line %0d hit %0b, expected %0b", s.queue, s.line, mesh_snp_rsp_hit, want_hit));
        if (want_hit) begin
          check(mesh_snp_rsp_fill == 6'(staged_fill), "snoop fill");
        end
      end

      key = s.queue * LINE_SPAN + s.line;
      if (line_left.exists(key) && line_left[key] <= s.taken) begin
        check(!mesh_snp_rsp_hit, $sformatf("snoop q %0d line %0d hit after the line left", s.queue, s.line));
      end

      want_data = '0;
      if (mesh_snp_rsp_hit) begin
        for (int j = 0; j < LINE_BYTES; j++) begin
          if (j < int'(mesh_snp_rsp_fill)) begin
            want_data[8*j +: 8] = memory_byte(s.queue, s.line * LINE_BYTES + j);
          end
        end
        check(mesh_snp_rsp_fill != 6'd0, "snoop hit with fill 0");
      end else begin
        check(mesh_snp_rsp_fill == 6'd0, "snoop miss with a fill");
      end
      check(mesh_snp_rsp_data == want_data,
            $sformatf("snoop q %0d line %0d fill %0d data\n  got  %h\n  want %h", s.queue, s.line, mesh_snp_rsp_fill, mesh_snp_rsp_data, want_data));
    end else if (snoops.size() == 0 || snoops[0].taken + 16 != cycle - 1) begin
      check(!mesh_snp_rsp_valid, "snoop response with no snoop 16 cycles before");
    end
  endtask

  // Both bypasses are counted in the merge cycle of each bank.
  int bypass_merge_per_bank[BANKS];
  int bypass_spill_per_bank[BANKS];

  for (genvar b = 0; b < BANKS; b++) begin : g_bypass_probe
    initial begin
      bypass_merge_per_bank[b] = 0;
      bypass_spill_per_bank[b] = 0;
    end

    always @(posedge clk) begin
      if (rst_n && frame_phase && u_staging.g_bank[b].u_bank.stage2.valid
          && !u_staging.g_bank[b].u_bank.stage2.snoop && !u_staging.g_bank[b].u_bank.stage2.clear
          && u_staging.g_bank[b].u_bank.stage2_bypass) begin
        if (u_staging.g_bank[b].u_bank.stage2_bypass_spill) begin
          bypass_spill_per_bank[b]++;
        end else begin
          bypass_merge_per_bank[b]++;
        end
      end
    end
  end

  function automatic void count_bypasses();
    bypass_merge_count = 0;
    bypass_spill_count = 0;
    for (int b = 0; b < BANKS; b++) begin
      bypass_merge_count += bypass_merge_per_bank[b];
      bypass_spill_count += bypass_spill_per_bank[b];
    end
  endfunction

  // ---------------------------------------------------------------- drivers

  task automatic drive_records();
    for (int p = 0; p < PORTS; p++) begin
      if (records[p].exists(cycle)) begin
        line_valid[p] <= 1'b1;
        line_abort[p] <= records[p][cycle].abort;
        line_mask[p]  <= records[p][cycle].mask;
        line_data[p]  <= records[p][cycle].data;
        line_spill[p] <= records[p][cycle].spill;
        records[p].delete(cycle);
      end else begin
        line_valid[p] <= 1'b0;
        line_abort[p] <= 1'b0;
        line_mask[p]  <= {$urandom, $urandom};
        line_data[p]  <= {16{$urandom}};
        line_spill[p] <= {4{$urandom}};
      end
    end
  endtask

  task automatic drive_avail();
    for (int p = 0; p < PORTS; p++) begin
      bit give;

      give = port_avail_given[p] < port_pops_ready(p)
          && (port_avail_limit[p] < 0 || port_avail_given[p] < port_avail_limit[p])
          && ($urandom_range(99) < ((port_avail_percent[p] >= 0) ? port_avail_percent[p] : avail_percent));
      sched_avail[p] <= give;
      if (give) begin
        port_avail_given[p]++;
      end
    end
  endtask

  // A raised header must see a pop-free cycle of its port within five cycles;
  // the partition then takes three cycles to lower sched_header.
  task automatic drive_headers();
    for (int p = 0; p < PORTS; p++) begin
      if (header_raised[p] >= 0) begin
        if (header_drop[p] < 0 && !sched_pop[p] && cycle - 1 >= header_raised[p]) begin
          header_drop[p] = cycle - 1 + 3;
        end
        if (header_drop[p] < 0) begin
          check(cycle - 1 <= header_raised[p] + 5, $sformatf("port %0d header waited past five cycles", p));
          if (cycle - 1 > header_raised[p] + 5) begin
            header_drop[p] = cycle;
          end
        end
        if (header_drop[p] >= 0 && cycle >= header_drop[p]) begin
          sched_header[p] <= 1'b0;
          header_raised[p] = -1;
          header_drop[p]   = -1;
        end
      end else if ($urandom_range(99) < header_percent) begin
        sched_header[p] <= 1'b1;
        header_raised[p] = cycle;
      end
    end
  endtask

  task automatic drive_snoops();
    if (mesh_snp_valid && mesh_snp_ready) begin
      mesh_snp_valid <= 1'b0;
    end
    if (!(mesh_snp_valid && !mesh_snp_ready) && snoop_requests_queue.size() > 0) begin
      mesh_snp_valid <= 1'b1;
      mesh_snp_queue <= 8'(snoop_requests_queue.pop_front());
      mesh_snp_line  <= LINE_POINTER_BITS'(snoop_requests_line.pop_front());
    end else if (random_traffic && !(mesh_snp_valid && !mesh_snp_ready) && $urandom_range(99) < snoop_percent) begin
      int queue;
      int line;

      queue = traffic_queues[$urandom_range(traffic_queues.size() - 1)];
      line  = ((queue_tail[queue] / LINE_BYTES) - int'($urandom_range(2)) + LINE_SPAN) % LINE_SPAN;
      mesh_snp_valid <= 1'b1;
      mesh_snp_queue <= 8'(queue);
      mesh_snp_line  <= LINE_POINTER_BITS'(line);
    end
  endtask

  task automatic drive_clears();
    if (clear_valid && clear_ready) begin
      clear_valid <= 1'b0;
    end else if (!clear_valid && clear_requests.size() > 0) begin
      int queue;

      queue = clear_requests.pop_front();
      clear_valid <= 1'b1;
      clear_queue <= 8'(queue);
      queue_tail[queue]         = 0;
      queue_staged_end[queue]   = 0;
      queue_staged_valid[queue] = 1'b1;
    end
  endtask

  // ---------------------------------------------------------------- tests

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic bit all_popped();
    for (int p = 0; p < PORTS; p++) begin
      if (port_first_open[p] != port_messages[p].size()) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic wait_quiet();
    int idle;

    idle = 0;
    while (idle < 40) begin
      @(posedge clk);
      if (grant_requests_port.size() == 0 && all_popped() && expected_tails.size() == 0 && snoops.size() == 0
          && snoop_requests_queue.size() == 0 && !mesh_snp_valid && !clear_valid && clear_requests.size() == 0) begin
        idle++;
      end else begin
        idle = 0;
      end
    end
  endtask

  task automatic snoop_staged(input int queue);
    snoop_requests_queue.push_back(queue);
    snoop_requests_line.push_back((queue_tail[queue] / LINE_BYTES) % LINE_SPAN);
  endtask

  // a message that brings the queue's tail to the given line offset
  task automatic align_queue(input int port, input int queue, input int offset);
    int length;

    length = (offset - (queue_tail[queue] % LINE_BYTES) + 2 * LINE_BYTES) % LINE_BYTES;
    request_grant(port, queue, length + LINE_BYTES, 1'b0);
    wait_quiet();
  endtask

  // A completing merge with spill, then two cycles later a merge to the same
  // queue at the spill's offset, which must take the new-tail register.
  task automatic test_spill_bypass(input int queue);
    align_queue(0, queue, 56);
    request_grant(0, queue, 16, 1'b0);
    request_grant(1, queue, 8, 1'b0);
    wait_quiet();
    snoop_staged(queue);
    wait_quiet();
  endtask

  // Two partial merges to one queue two cycles apart take the merge register.
  task automatic test_merge_bypass(input int queue);
    align_queue(2, queue, 8);
    request_grant(2, queue, 8, 1'b0);
    request_grant(3, queue, 8, 1'b0);
    request_grant(0, queue, 40, 1'b0);
    wait_quiet();
    snoop_staged(queue);
    wait_quiet();
  endtask

  task automatic test_directed();
    int first_queue;

    first_queue = 8;
    avail_percent = 100;
    for (int b = 0; b < BANKS; b++) begin
      test_spill_bypass(first_queue + b);
      test_merge_bypass(first_queue + 4 + b);
    end

    avail_percent = 85;

    // zero-length, exact line, long and aborted messages
    request_grant(1, 20, 0, 1'b0);
    request_grant(2, 20, 64, 1'b0);
    request_grant(3, 20, 200, 1'b0);
    request_grant(0, 20, 0, 1'b0);
    request_grant(1, 20, 130, 1'b1);
    request_grant(2, 20, 7, 1'b0);
    wait_quiet();
    snoop_staged(20);
    wait_quiet();

    // a queue of two lines wraps its host address
    request_grant(0, 30, 100, 1'b0);
    request_grant(1, 30, 20, 1'b0);
    request_grant(2, 30, 70, 1'b0);
    wait_quiet();

    // pointers wrap at 2^19, and the longest message
    queue_tail[50] = POINTER_SPAN - 3 * LINE_BYTES;
    request_grant(3, 50, 100, 1'b0);
    request_grant(0, 50, 150, 1'b0);
    request_grant(1, 50, 65535, 1'b0);
    request_grant(2, 50, 9, 1'b0);
    wait_quiet();
    snoop_staged(50);
    wait_quiet();

    // clearing: the staged line is gone, and the queue starts again at 0
    snoop_staged(20);
    wait_quiet();
    clear_requests.push_back(20);
    wait_quiet();
    snoop_requests_queue.push_back(20);
    snoop_requests_line.push_back(0);
    request_grant(3, 20, 24, 1'b0);
    wait_quiet();
    snoop_staged(20);
    wait_quiet();

    count_bypasses();
    check(bypass_spill_count > 0, "no merge took the new-tail register");
    check(bypass_merge_count > 0, "no merge took the merge register");
  endtask

  // Messages of several ports to one queue, the earlier one on a slow port,
  // so that the later ones pop ahead and hold their first line.
  task automatic order_case(input int queue, input int lengths[$], input bit aborts[$], input int slow_port);
    align_queue(lengths.size() % PORTS, queue, 0);
    port_avail_percent[slow_port] = 25;
    foreach (lengths[i]) begin
      request_grant((slow_port + i) % PORTS, queue, lengths[i], aborts[i]);
    end
    wait_quiet();
    port_avail_percent[slow_port] = -1;
    snoop_staged(queue);
    wait_quiet();
  endtask

  task automatic test_order();
    int base;
    int before_held;
    int before_early;

    avail_percent  = 100;
    header_percent = 0;

    // two ports, the later message shorter and then longer than the earlier
    before_held = held_count;
    order_case(90, '{200, 100}, '{0, 0}, 0);
    check(held_count > before_held, "shorter successor: no first line held");
    before_held  = held_count;
    before_early = early_line_count;
    order_case(90, '{200, 400}, '{0, 0}, 1);
    check(held_count > before_held, "longer successor: no first line held");
    check(early_line_count > before_early, "longer successor: no full line ahead of its predecessor");

    // three and four ports on one queue, held link by link
    before_held = held_count;
    order_case(92, '{200, 150, 330}, '{0, 0, 0}, 2);
    check(held_count >= before_held + 2, "three ports: fewer than two lines held");
    order_case(92, '{200, 150, 330, 90}, '{0, 0, 0, 0}, 3);
    order_case(94, '{72, 136, 200, 264}, '{0, 0, 0, 0}, 0);

    // A zero-length message behind a long one: the next message merges
    // only after it.
    order_case(96, '{300, 0, 100}, '{0, 0, 0}, 1);

    // The earlier message is aborted while the later one has run ahead; its
    // zero-filled last pop still joins the held bytes.
    before_held = held_count;
    order_case(98, '{200, 300}, '{1, 0}, 2);
    check(held_count > before_held, "aborted predecessor: no first line held");

    // The later message ends inside the shared line, so both merge there and
    // a snoop sees the bytes of both. Snoops of the shared line are also
    // taken while the successor's bytes are held.
    align_queue(0, 100, 0);
    port_avail_percent[1] = 25;
    request_grant(1, 100, 200, 1'b0);
    request_grant(2, 100, 20, 1'b0);
    request_grant(3, 100, 300, 1'b0);
    base = (queue_tail[100] / LINE_BYTES) % LINE_SPAN;
    for (int i = 0; i < 12; i++) begin
      wait_cycles(9);
      snoop_requests_queue.push_back(100);
      snoop_requests_line.push_back((base + 3) % LINE_SPAN);
    end
    wait_quiet();
    port_avail_percent[1] = -1;
    snoop_requests_queue.push_back(100);
    snoop_requests_line.push_back((base + 3) % LINE_SPAN);
    wait_quiet();

    // A clear of another queue of the same bank lands between the held pop
    // and the completing write.
    align_queue(0, 102, 0);
    port_avail_percent[0] = 25;
    request_grant(0, 102, 200, 1'b0);
    request_grant(1, 102, 200, 1'b0);
    wait_cycles(30);
    clear_requests.push_back(102 + 2 * BANKS);
    wait_quiet();
    port_avail_percent[0] = -1;

    test_join_alignment();
    test_hold_refused();

    check(joined_count == held_count, $sformatf("%0d lines held, %0d joined", held_count, joined_count));
    $display("held lines %0d, joined %0d, lines ahead of their predecessor %0d", held_count, joined_count, early_line_count);
  endtask

  // A joining last pop followed at once by a pop of its port's next message
  // on another queue, whose empty record reaches the top's input register
  // before a read at pop + 9. The join must still take the predecessor's own
  // bytes from its own record. The start of the predecessor's pops is moved
  // a cycle at a time so that both read-edge alignments occur.
  task automatic test_join_alignment();
    avail_percent  = 100;
    header_percent = 0;
    for (int delay = 0; delay < 4; delay++) begin
      int before_held;

      align_queue(0, 104, 0);
      align_queue(2, 105, 8);
      port_avail_percent[0] = 0;
      request_grant(0, 104, 200, 1'b0);
      request_grant(1, 104, 100, 1'b0);
      request_grant(0, 105, 100, 1'b0);
      before_held = held_count;
      while (held_count == before_held) begin
        @(posedge clk);
      end
      wait_cycles(delay);
      port_avail_percent[0] = 100;
      wait_quiet();
      port_avail_percent[0] = -1;
    end
    check(joins_followed[0] > 0, "no join with a read at pop + 8 had its port's next record right behind it");
    check(joins_followed[1] > 0, "no join with a read at pop + 9 had its port's next record right behind it");
    $display("joins followed at once by their port's next pop: %0d read at pop + 8, %0d at pop + 9",
             joins_followed[0], joins_followed[1]);
  endtask

  // The predecessor has one pop left when the successor's completing pop of
  // the shared line is ready, so that pop is not held. It waits for the
  // predecessor's last pop and merges after it; with the two made ready in
  // one cycle, a hold could otherwise be decided beside a plain new tail
  // that never joins it.
  task automatic test_hold_refused();
    avail_percent  = 100;
    header_percent = 0;
    for (int delay = 0; delay < 2; delay++) begin
      int before_held;
      int predecessor;
      int successor;

      align_queue(0, 106, 0);
      before_held = held_count;
      port_avail_limit[0] = port_avail_given[0] + 12;
      port_avail_limit[1] = port_avail_given[1] + 3;
      predecessor = messages.size();
      successor   = predecessor + 1;
      request_grant(0, 106, 200, 1'b0);
      request_grant(1, 106, 100, 1'b0);
      while (messages.size() <= successor || messages[predecessor].popped < 12 || messages[successor].popped < 3) begin
        @(posedge clk);
      end
      port_avail_limit[1] = -1;
      wait_cycles(delay);
      port_avail_limit[0] = -1;
      while (messages[predecessor].popped < 13) begin
        @(posedge clk);
      end
      check(messages[successor].popped == 3, "successor's completing pop went before its predecessor's last pop");
      wait_quiet();
      check(held_count == before_held, "a pop was held while its predecessor's next pop was its last");
    end
  endtask

  // Reset of a queue's pointers while a port has two messages in flight to
  // it: the first granted at a tail in the queue's second half, the second
  // after the reset at tail 0. The reset comes 0 to 20 cycles after the
  // first message's fifth pop. With `others` set, the other ports send to
  // the queue right after the reset too.
  task automatic pointer_reset_case(input int queue, input int delay, input bit others);
    int first;

    queue_size[queue] = 8;
    queue_tail[queue] = 'h2386;
    first = messages.size();
    reset_first_message = first;
    request_grant(2, queue, 'h142, 1'b0);
    while (messages.size() <= first || messages[first].popped < 5) begin
      @(posedge clk);
    end
    wait_cycles(delay);
    clear_requests.push_back(queue);
    while (clear_requests.size() != 0) begin
      @(posedge clk);
    end
    request_grant(2, queue, 300 + 12 * delay, 1'b0);
    if (others) begin
      request_grant(0, queue, 100 + 8 * delay, 1'b0);
      request_grant(1, queue, 64, 1'b0);
      request_grant(3, queue, 200, 1'b0);
    end
    wait_quiet();
    check(messages[first].tail == 'h2386, "first message not granted at 0x2386");
    check(messages[first + 1].tail == 0, $sformatf("second message granted at %h, not at 0", messages[first + 1].tail));
  endtask

  task automatic test_pointer_reset();
    avail_percent  = 100;
    header_percent = 0;
    for (int delay = 0; delay <= 20; delay++) begin
      pointer_reset_case(3 + 4 * delay, delay, 1'b0);
    end
    for (int delay = 0; delay <= 20; delay += 4) begin
      pointer_reset_case(131 + 4 * delay, delay, 1'b1);
    end
    check(reset_aliased_waits > 0, "no tail update left while a line of a later message at an aliased pointer waited");
    $display("tail updates that left with a later message's line booked below their pointer: %0d", reset_aliased_waits);
  endtask

  task automatic test_random(input int messages_to_send);
    random_traffic = 1'b1;
    for (int i = 0; i < 6; i++) begin
      traffic_queues.push_back(40 + i);
    end
    for (int i = 0; i < messages_to_send; i++) begin
      int length;
      int kind;

      kind = $urandom_range(9);
      case (kind)
        0:       length = 0;
        1, 2, 3: length = $urandom_range(1, 24);
        4, 5:    length = $urandom_range(25, 80);
        6, 7:    length = $urandom_range(81, 260);
        default: length = 16 * $urandom_range(1, 12);
      endcase
      request_grant($urandom_range(3), traffic_queues[$urandom_range(5)], length, $urandom_range(19) == 0);
      if (grant_requests_port.size() > 8) begin
        wait_cycles(2 * (grant_requests_port.size() - 8));
      end
    end
    while (grant_requests_port.size() != 0) begin
      @(posedge clk);
    end
    random_traffic = 1'b0;
    wait_quiet();
    foreach (traffic_queues[i]) begin
      snoop_staged(traffic_queues[i]);
    end
    wait_quiet();
  endtask

  // Every port is kept busy with long messages to queues all over the
  // block, and the pops per port and cycle are counted while all are busy.
  task automatic test_throughput(input int messages_to_send);
    int start_cycle;
    int start_pops;

    avail_percent  = 100;
    header_percent = 0;
    for (int i = 0; i < messages_to_send; i++) begin
      request_grant(i % PORTS, $urandom_range(255), $urandom_range(64, 1024), 1'b0);
      if (i == 4 * PORTS) begin
        wait_cycles(100);
        start_cycle = cycle;
        start_pops  = total_pops;
      end
      if (grant_requests_port.size() > 12) begin
        wait_cycles(2 * (grant_requests_port.size() - 12));
      end
    end
    $display("pops per port and cycle %0.3f over %0d cycles",
             real'(total_pops - start_pops) / real'(PORTS * (cycle - start_cycle)), cycle - start_cycle);
    // 8 flits in 9 core cycles, and one header read for a mean message of 34 flits
    check(real'(total_pops - start_pops) / real'(PORTS * (cycle - start_cycle)) > 0.92, "pop rate under 0.92");
    wait_quiet();
  endtask

  // Short messages to four queues of one bank, each merging into the last,
  // under a snoop to that bank at every chance.
  task automatic test_snoop_flood(input int messages_to_send);
    random_traffic = 1'b1;
    snoop_percent  = 100;
    for (int i = 0; i < 4; i++) begin
      traffic_queues.push_back(64 + BANKS * i);
    end
    for (int i = 0; i < messages_to_send; i++) begin
      request_grant($urandom_range(3), traffic_queues[$urandom_range(3)], $urandom_range(1, 40), 1'b0);
      if (grant_requests_port.size() > 8) begin
        wait_cycles(2 * (grant_requests_port.size() - 8));
      end
    end
    while (grant_requests_port.size() != 0) begin
      @(posedge clk);
    end
    random_traffic = 1'b0;
    wait_quiet();
    foreach (traffic_queues[i]) begin
      snoop_staged(traffic_queues[i]);
    end
    wait_quiet();
    check(snoops_seen > messages_to_send / 2, "too few snoops answered in the flood");
  endtask

  // ---------------------------------------------------------------- main

  initial begin
    int seed;

    if (!$value$plusargs("test=%s", test)) begin
      test = "directed";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end

    cycle            = 0;
    passed           = 0;
    total_pops       = 0;
    reset_first_message = -1;
    reset_aliased_waits = 0;
    failed           = 0;
    last_grant_cycle = -10;
    random_traffic   = 1'b0;
    avail_percent    = 85;
    snoop_percent    = 20;
    header_percent   = 5;
    for (int p = 0; p < PORTS; p++) begin
      port_first_open[p]  = 0;
      port_avail_given[p] = 0;
      port_popped[p]      = 0;
      port_done[p]        = -10;
      header_raised[p]    = -1;
      header_drop[p]      = -1;
      port_avail_percent[p] = -1;
      join_cycle[p]         = -10;
      port_avail_limit[p]   = -1;
    end
    joins_followed   = '{0, 0};
    held_count       = 0;
    joined_count     = 0;
    early_line_count = 0;
    for (int q = 0; q < 256; q++) begin
      queue_size[q]         = (q == 30) ? 1 : 4 + (q % 6);
      queue_base[q]         = longint'(q) << 12;
      queue_tail[q]         = (q * 977 * LINE_BYTES) % POINTER_SPAN;
      queue_outstanding[q]  = 0;
      queue_last_grant[q]   = -100;
      queue_last_message[q] = -1;
      queue_staged_end[q]   = 0;
      queue_staged_valid[q] = 1'b0;
    end

    wait_cycles(5);
    rst_n <= 1'b1;
    wait_cycles(2);
    while (!staging_ready) begin
      @(posedge clk);
    end
    check(cycle < 150, "index clearing took too long");

    // before any traffic every queue misses
    for (int q = 0; q < 4; q++) begin
      snoop_requests_queue.push_back(q);
      snoop_requests_line.push_back(0);
    end
    wait_quiet();

    case (test)
      "random": begin
        test_random(600);
      end
      "throughput": begin
        test_throughput(300);
      end
      "flood": begin
        test_snoop_flood(300);
      end
      "order": begin
        test_order();
      end
      "join": begin
        test_join_alignment();
      end
      "refused": begin
        test_hold_refused();
      end
      "pointer_reset": begin
        test_pointer_reset();
      end
      default: begin
        test_directed();
      end
    endcase

    for (int q = 0; q < 256; q++) begin
      check(expected_lines[q].size() == 0, $sformatf("queue %0d has %0d lines never written", q, expected_lines[q].size()));
    end
    check(expected_tails.size() == 0, "tail updates never posted");

    count_bypasses();
    $display("lines %0d, tail updates %0d, snoops %0d (%0d hits), merge bypasses %0d, new-tail bypasses %0d",
             lines_seen, tails_seen, snoops_seen, snoop_hits, bypass_merge_count, bypass_spill_count);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("top datapath testbench failed");
    end
    $finish;
  end

  initial begin
    #200000;
    $display("FAIL: watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $error("watchdog");
    $finish;
  end

endmodule
