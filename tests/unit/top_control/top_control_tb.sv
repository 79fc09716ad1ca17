// Unit testbench of the top's allocator, queue context, free-space tracker and ring node

`timescale 1ps / 1ps

module top_control_tb;
  import rbp_pkg::*;

  localparam int CORE_HALF_PERIOD = 444;
  localparam int RING_HALF_PERIOD = 2500;
  localparam int PORTS = 4;

  localparam logic [1:0] STATUS_NONE = 2'd0;
  localparam logic [1:0] STATUS_DONE = 2'd1;
  localparam logic [1:0] STATUS_BUSY = 2'd2;
  localparam logic [1:0] STATUS_ERROR = 2'd3;

  // Clocks and resets
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic core_reset_n;
  logic ring_reset_n;

  always #(CORE_HALF_PERIOD) core_clk = !core_clk;
  always #(RING_HALF_PERIOD) ring_clk = !ring_clk;

  rbp_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_n)
  );

  rbp_reset_sync u_ring_reset_sync (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_reset_n)
  );

  // Partition side
  logic [PORTS-1:0]                   request_valid;
  logic [PORTS-1:0][QUEUE_BITS-1:0]   request_queue;
  logic [PORTS-1:0][LENGTH_BITS-1:0]  request_length;
  logic [PORTS-1:0]                   alloc_rsp_valid;
  logic [PORTS-1:0]                   alloc_rsp_grant;
  logic [PORTS-1:0][5:0]              alloc_rsp_offset;

  logic                      grant_valid;
  logic [1:0]                grant_port;
  logic [QUEUE_BITS-1:0]     grant_queue;
  logic [POINTER_BITS-1:0]   grant_tail;
  logic [LENGTH_BITS-1:0]    grant_length;
  logic [SIZE_BITS-1:0]      grant_size;
  logic [BASE_BITS-1:0]      grant_base;

  logic                      clear_valid;
  logic [QUEUE_BITS-1:0]     clear_queue;
  logic                      clear_ready;

  logic                      staging_ready;
  logic                      context_ready;
  logic                      head_ready;
  logic                      queue_ready;

  logic                         mesh_rel_valid;
  logic [QUEUE_BITS-1:0]        mesh_rel_queue;
  logic [LINE_POINTER_BITS-1:0] mesh_rel_head;
  logic                         mesh_rel_ready;

  logic                      ring_in_valid;
  logic                      ring_in_write;
  logic [1:0]                ring_in_status;
  logic [RING_NODE_BITS-1:0] ring_in_node;
  logic [RING_ADDR_BITS-1:0] ring_in_addr;
  logic [RING_DATA_BITS-1:0] ring_in_data;
  logic                      ring_out_valid;
  logic                      ring_out_write;
  logic [1:0]                ring_out_status;
  logic [RING_NODE_BITS-1:0] ring_out_node;
  logic [RING_ADDR_BITS-1:0] ring_out_addr;
  logic [RING_DATA_BITS-1:0] ring_out_data;

  logic event_tail_update;
  logic event_abort;
  logic event_snoop;
  logic event_snoop_hit;

  // Units as connected in the top
  logic                    command_valid;
  logic [QUEUE_BITS-1:0]   command_queue;
  logic                    command_write_context;
  logic                    command_set_enable;
  logic                    command_clear_enable;
  logic                    command_reset_pointers;
  logic                    command_read;
  logic [SIZE_BITS-1:0]    command_size;
  logic [BASE_BITS-1:0]    command_base;
  logic                    command_done;
  logic                    read_valid;
  logic                    read_enabled;
  logic [SIZE_BITS-1:0]    read_size;
  logic [BASE_BITS-1:0]    read_base;
  logic [POINTER_BITS-1:0] read_tail;
  logic [POINTER_BITS-1:0] read_head;
  logic                    event_grant;
  logic                    event_drop_disabled;
  logic                    event_drop_length;
  logic                    event_release;

  logic                    context_read;
  logic [QUEUE_BITS-1:0]   context_read_queue;
  logic                    context_enabled;
  logic [SIZE_BITS-1:0]    context_size;
  logic [BASE_BITS-1:0]    context_base;
  logic [POINTER_BITS-1:0] context_tail;
  logic [QUEUE_BITS-1:0]   context_write_queue;
  logic                    context_write;
  logic                    context_write_enabled;
  logic [SIZE_BITS-1:0]    context_write_size;
  logic [BASE_BITS-1:0]    context_write_base;
  logic                    tail_write;
  logic [POINTER_BITS-1:0] tail_write_value;
  logic                    head_read;
  logic                    head_clear;
  logic [QUEUE_BITS-1:0]   head_queue;
  logic [POINTER_BITS-1:0] head_value;

  assign queue_ready = context_ready && staging_ready;

  slot_allocator u_allocator (
    .clk                    (core_clk),
    .rst_n                  (core_reset_n),
    .queue_ready            (queue_ready),
    .alloc_req_valid        (request_valid),
    .alloc_req_queue        (request_queue),
    .alloc_req_length       (request_length),
    .alloc_rsp_valid        (alloc_rsp_valid),
    .alloc_rsp_grant        (alloc_rsp_grant),
    .alloc_rsp_offset       (alloc_rsp_offset),
    .grant_valid            (grant_valid),
    .grant_port             (grant_port),
    .grant_queue            (grant_queue),
    .grant_tail             (grant_tail),
    .grant_length           (grant_length),
    .grant_size             (grant_size),
    .grant_base             (grant_base),
    .clear_valid            (clear_valid),
    .clear_queue            (clear_queue),
    .clear_ready            (clear_ready),
    .command_valid          (command_valid),
    .command_queue          (command_queue),
    .command_write_context  (command_write_context),
    .command_set_enable     (command_set_enable),
    .command_clear_enable   (command_clear_enable),
    .command_reset_pointers (command_reset_pointers),
    .command_read           (command_read),
    .command_size           (command_size),
    .command_base           (command_base),
    .command_done           (command_done),
    .read_valid             (read_valid),
    .read_enabled           (read_enabled),
    .read_size              (read_size),
    .read_base              (read_base),
    .read_tail              (read_tail),
    .read_head              (read_head),
    .event_grant            (event_grant),
    .event_drop_disabled    (event_drop_disabled),
    .event_drop_length      (event_drop_length),
    .context_read           (context_read),
    .context_read_queue     (context_read_queue),
    .context_enabled        (context_enabled),
    .context_size           (context_size),
    .context_base           (context_base),
    .context_tail           (context_tail),
    .context_write_queue    (context_write_queue),
    .context_write          (context_write),
    .context_write_enabled  (context_write_enabled),
    .context_write_size     (context_write_size),
    .context_write_base     (context_write_base),
    .tail_write             (tail_write),
    .tail_write_value       (tail_write_value),
    .head_read              (head_read),
    .head_clear             (head_clear),
    .head_queue             (head_queue),
    .head_value             (head_value)
  );

  queue_context u_context (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .head_ready    (head_ready),
    .context_ready (context_ready),
    .read_enable   (context_read),
    .read_queue    (context_read_queue),
    .read_enabled  (context_enabled),
    .read_size     (context_size),
    .read_base     (context_base),
    .read_tail     (context_tail),
    .write_queue   (context_write_queue),
    .context_write (context_write),
    .write_enabled (context_write_enabled),
    .write_size    (context_write_size),
    .write_base    (context_write_base),
    .tail_write    (tail_write),
    .write_tail    (tail_write_value)
  );

  free_space u_free_space (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .queue_ready    (queue_ready),
    .head_ready     (head_ready),
    .mesh_rel_valid (mesh_rel_valid),
    .mesh_rel_queue (mesh_rel_queue),
    .mesh_rel_head  (mesh_rel_head),
    .mesh_rel_ready (mesh_rel_ready),
    .event_release  (event_release),
    .head_read      (head_read),
    .head_clear     (head_clear),
    .head_queue     (head_queue),
    .head_value     (head_value)
  );

  top_ring_node u_ring (
    .ring_clk               (ring_clk),
    .ring_rst_n             (ring_reset_n),
    .core_clk               (core_clk),
    .core_rst_n             (core_reset_n),
    .ring_in_valid          (ring_in_valid),
    .ring_in_write          (ring_in_write),
    .ring_in_status         (ring_in_status),
    .ring_in_node           (ring_in_node),
    .ring_in_addr           (ring_in_addr),
    .ring_in_data           (ring_in_data),
    .ring_out_valid         (ring_out_valid),
    .ring_out_write         (ring_out_write),
    .ring_out_status        (ring_out_status),
    .ring_out_node          (ring_out_node),
    .ring_out_addr          (ring_out_addr),
    .ring_out_data          (ring_out_data),
    .queue_ready            (queue_ready),
    .command_valid          (command_valid),
    .command_queue          (command_queue),
    .command_write_context  (command_write_context),
    .command_set_enable     (command_set_enable),
    .command_clear_enable   (command_clear_enable),
    .command_reset_pointers (command_reset_pointers),
    .command_read           (command_read),
    .command_size           (command_size),
    .command_base           (command_base),
    .command_done           (command_done),
    .read_valid             (read_valid),
    .read_enabled           (read_enabled),
    .read_size              (read_size),
    .read_base              (read_base),
    .read_tail              (read_tail),
    .read_head              (read_head),
    .event_grant            (event_grant),
    .event_drop_disabled    (event_drop_disabled),
    .event_drop_length      (event_drop_length),
    .event_tail_update      (event_tail_update),
    .event_abort            (event_abort),
    .event_snoop            (event_snoop),
    .event_snoop_hit        (event_snoop_hit),
    .event_release          (event_release)
  );

  // Checks
  int passed_count = 0;
  int failed_count = 0;

  function automatic void check(input bit condition, input string what);
    if (condition) begin
      passed_count++;
    end else begin
      failed_count++;
      $display("FAIL at %0t: %s", $time, what);
    end
  endfunction

  // Partition models. A port presents its next request at the edge after its
  // input register holds the response, the earliest a partition can.
  typedef struct packed {
    logic [QUEUE_BITS-1:0]  queue;
    logic [LENGTH_BITS-1:0] length;
  } request_t;

  request_t pending [PORTS][$];

  typedef struct packed {
    logic [QUEUE_BITS-1:0]        queue;
    logic [LINE_POINTER_BITS-1:0] head;
  } release_t;

  release_t releases [$];

  logic [PORTS-1:0]                  port_req_valid;
  logic [PORTS-1:0][QUEUE_BITS-1:0]  port_req_queue;
  logic [PORTS-1:0][LENGTH_BITS-1:0] port_req_length;
  logic [PORTS-1:0]                  port_rsp_valid;
  bit                                ports_running = 1'b0;

  always @(posedge core_clk) begin
    if (core_reset_n !== 1'b1 || !ports_running) begin
      port_req_valid <= '0;
      port_rsp_valid <= '0;
      request_valid  <= '0;
    end else begin
      request_valid  <= port_req_valid;
      request_queue  <= port_req_queue;
      request_length <= port_req_length;
      port_rsp_valid <= alloc_rsp_valid;
      for (int p = 0; p < PORTS; p++) begin
        if (port_req_valid[p] && port_rsp_valid[p]) begin
          void'(pending[p].pop_front());
        end
        if (!port_req_valid[p] || port_rsp_valid[p]) begin
          if (pending[p].size() > 0) begin
            port_req_valid[p]  <= 1'b1;
            port_req_queue[p]  <= pending[p][0].queue;
            port_req_length[p] <= pending[p][0].length;
          end else begin
            port_req_valid[p] <= 1'b0;
          end
        end
      end
    end
  end

  // Reference state of the queues
  bit                      model_enabled [QUEUES];
  int unsigned             model_size [QUEUES];
  logic [BASE_BITS-1:0]    model_base [QUEUES];
  logic [POINTER_BITS-1:0] model_tail [QUEUES];
  logic [POINTER_BITS-1:0] model_head [QUEUES];
  bit                      model_hold_valid [PORTS];
  logic [QUEUE_BITS-1:0]   model_hold_queue [PORTS];

  int count_grants = 0;
  int count_drops_disabled = 0;
  int count_drops_length = 0;
  int count_releases = 0;
  int count_tail_bypass = 0;
  int count_context_bypass = 0;
  int count_lookup_hits = 0;
  int count_holds = 0;
  int count_passed = 0;
  int count_blocked = 0;
  int count_clears = 0;

  typedef struct {
    int      port;
    request_t request;
  } grant_log_t;

  grant_log_t grant_log [$];

  // The consumer releases every complete line as soon as it is granted.
  bit consumer_on = 1'b0;

  task automatic model_clear();
    for (int q = 0; q < QUEUES; q++) begin
      model_enabled[q] = 1'b0;
      model_size[q]    = 0;
      model_base[q]    = '0;
      model_tail[q]    = '0;
      model_head[q]    = '0;
    end
    for (int p = 0; p < PORTS; p++) begin
      model_hold_valid[p] = 1'b0;
    end
  endtask

  longint                  cycle = 0;
  longint                  hold_cycle [QUEUES];
  logic [POINTER_BITS-1:0] head_at_read [3];
  bit                      expect_valid;
  bit                      expect_command;
  bit                      expect_respond;
  bit                      expect_grant;
  bit                      expect_read;
  int                      expect_port;
  request_t                expect_request;
  logic [POINTER_BITS-1:0] expect_tail;
  logic [POINTER_BITS-1:0] expect_head;
  int unsigned             expect_size;
  logic [BASE_BITS-1:0]    expect_base;
  bit                      expect_enabled;
  bit                      expect_clear;
  logic [QUEUE_BITS-1:0]   expect_clear_queue;

  // Slot-by-slot comparison with the reference state. The head that a slot
  // must see is the one after every release taken up to its arbitration cycle.
  always @(posedge core_clk) begin
    if (core_reset_n !== 1'b1) begin
      expect_valid = 1'b0;
    end else begin
      cycle++;

      // outputs of the slot decided in the previous cycle
      if (expect_valid) begin
        if (expect_command) begin
          check(command_done == !expect_read, "command completion");
          check(read_valid == expect_read, "context read completion");
          if (expect_read) begin
            check(read_enabled == expect_enabled && read_size == expect_size &&
                  read_base == expect_base && read_tail == expect_tail && read_head == expect_head,
                  $sformatf("context read of queue %0d", expect_request.queue));
          end
          if (expect_clear) begin
            check(clear_valid && clear_queue == expect_clear_queue, "staged fill clear");
          end
        end else begin
          check(alloc_rsp_valid == (expect_respond ? 4'(1 << expect_port) : 4'b0),
                $sformatf("response of port %0d, queue %0d", expect_port, expect_request.queue));
          check(grant_valid == expect_grant, "grant record valid");
          if (expect_respond) begin
            check(alloc_rsp_grant[expect_port] == expect_grant, "grant or drop");
            check(alloc_rsp_offset[expect_port] == expect_tail[5:0],
                  $sformatf("%s offset %0d of port %0d, expected %0d", expect_grant ? "granted" : "dropped",
                            alloc_rsp_offset[expect_port], expect_port, expect_tail[5:0]));
          end
          if (expect_grant) begin
            check(grant_port == 2'(expect_port) && grant_queue == expect_request.queue &&
                  grant_tail == expect_tail && grant_length == expect_request.length &&
                  grant_size == expect_size && grant_base == expect_base, "grant record");
          end
        end
      end else begin
        check(alloc_rsp_valid == '0 && !grant_valid && !command_done && !read_valid, "no output without a slot");
      end
      expect_valid = 1'b0;

      // slot deciding now
      head_at_read[2] = head_at_read[1];
      head_at_read[1] = head_at_read[0];
      if (u_allocator.s1_valid) begin
        head_at_read[0] = model_head[u_allocator.s1_queue];
      end
      if (u_allocator.s3_valid) begin
        automatic logic [QUEUE_BITS-1:0] queue = u_allocator.s3_queue;
        automatic longint capacity = 64 << model_size[queue];
        automatic longint occupied = (model_tail[queue] - head_at_read[2]) & 20'h7ffff;
        expect_valid   = 1'b1;
        expect_command = u_allocator.s3_command;
        expect_port    = u_allocator.s3_port;
        expect_request.queue  = queue;
        expect_request.length = u_allocator.s3_length;
        expect_tail    = model_tail[queue];
        expect_head    = head_at_read[2];
        expect_size    = model_size[queue];
        expect_base    = model_base[queue];
        expect_enabled = model_enabled[queue];
        expect_respond = 1'b0;
        expect_grant   = 1'b0;
        expect_read    = 1'b0;
        expect_clear   = 1'b0;
        if (!expect_command || command_read) begin
          check(u_allocator.s3_head == head_at_read[2],
                $sformatf("head seen by queue %0d: %0d, expected %0d", queue, u_allocator.s3_head, head_at_read[2]));
        end
        if (expect_command) begin
          check(queue == command_queue, "command queue");
          expect_read = command_read;
          if (!command_read) begin
            if (command_write_context) begin
              model_size[queue] = command_size > 12 ? 12 : command_size;
              model_base[queue] = command_base;
            end
            if (command_set_enable) begin
              model_enabled[queue] = 1'b1;
            end
            if (command_clear_enable) begin
              model_enabled[queue] = 1'b0;
            end
            if (command_reset_pointers) begin
              model_tail[queue]  = '0;
              model_head[queue]  = '0;
              expect_clear       = 1'b1;
              expect_clear_queue = queue;
              count_clears++;
            end
          end
        end else begin
          automatic bit passed = 1'b0;
          check(request_valid[expect_port] && request_queue[expect_port] == queue &&
                request_length[expect_port] == expect_request.length, "request held during its slot");
          for (int r = 0; r < PORTS; r++) begin
            if (r != expect_port && model_hold_valid[r] && model_hold_queue[r] == queue) begin
              passed = 1'b1;
            end
          end
          if (passed) begin
            // only a request arbitrated before the hold was decided may reach its decision
            count_passed++;
            check(cycle - 3 <= hold_cycle[queue], "passed-over request was not arbitrated after the hold");
          end else if (!model_enabled[queue]) begin
            expect_respond = 1'b1;
            count_drops_disabled++;
            model_hold_valid[expect_port] = 1'b0;
          end else if (expect_request.length > capacity - 64) begin
            expect_respond = 1'b1;
            count_drops_length++;
            model_hold_valid[expect_port] = 1'b0;
          end else if (occupied + expect_request.length <= capacity) begin
            expect_respond = 1'b1;
            expect_grant   = 1'b1;
            count_grants++;
            model_hold_valid[expect_port] = 1'b0;
            model_tail[queue] = model_tail[queue] + POINTER_BITS'(expect_request.length);
            grant_log.push_back('{expect_port, expect_request});
            if (consumer_on) begin
              releases.push_back('{queue, LINE_POINTER_BITS'(model_tail[queue] >> 6)});
            end
          end else begin
            count_holds++;
            if (!model_hold_valid[expect_port]) begin
              hold_cycle[queue] = cycle;
            end
            model_hold_valid[expect_port] = 1'b1;
            model_hold_queue[expect_port] = queue;
          end
        end
      end

      // releases taken in this cycle
      if (mesh_rel_valid && mesh_rel_ready) begin
        model_head[mesh_rel_queue] = {mesh_rel_head, 6'b0};
        count_releases++;
      end

      // coverage of the bypasses
      if (u_allocator.s2_valid && u_allocator.tail_bypass) begin
        count_tail_bypass++;
      end
      if (u_allocator.s2_valid && u_allocator.context_bypass) begin
        count_context_bypass++;
      end
      if (u_free_space.lookup_hit && u_allocator.s2_valid) begin
        count_lookup_hits++;
      end
      if ((u_allocator.blocked & request_valid) != '0) begin
        count_blocked++;
      end
    end
  end

  // No control output is unknown once the core side is out of reset
  always @(posedge core_clk) begin
    if (core_reset_n === 1'b1) begin
      if ($isunknown({alloc_rsp_valid, grant_valid, clear_valid, mesh_rel_ready, context_ready,
                      command_done, read_valid, command_valid, event_grant, event_release})) begin
        check(1'b0, "control output unknown after reset");
      end
    end
  end

  always @(posedge ring_clk) begin
    if (ring_reset_n === 1'b1 && $isunknown({ring_out_valid, ring_out_status})) begin
      check(1'b0, "ring output unknown after reset");
    end
  end

  // Releases from the mesh
  always @(posedge core_clk) begin
    if (core_reset_n !== 1'b1) begin
      mesh_rel_valid <= 1'b0;
    end else begin
      if (mesh_rel_valid && mesh_rel_ready) begin
        void'(releases.pop_front());
      end
      if (releases.size() > 0) begin
        mesh_rel_valid <= 1'b1;
        mesh_rel_queue <= releases[0].queue;
        mesh_rel_head  <= releases[0].head;
      end else begin
        mesh_rel_valid <= 1'b0;
      end
    end
  end

  // no release can be taken at an edge where the core side is already in reset
  bit core_started = 1'b0;
  bit core_low_before = 1'b0;

  always @(negedge core_clk) begin
    core_started    = core_started || core_rst_n;
    core_low_before = core_started && !core_rst_n;
  end

  always @(posedge core_clk) begin
    if (core_low_before) begin
      check(mesh_rel_ready === 1'b0, "mesh_rel_ready low at every edge in core reset");
    end
  end

  int cycles_rel_ready_low = 0;

  always @(posedge core_clk) begin
    if (queue_ready && !mesh_rel_ready) begin
      cycles_rel_ready_low++;
    end
    if (!queue_ready && core_reset_n === 1'b1) begin
      check(!mesh_rel_ready, "mesh_rel_ready low while queue state is cleared");
    end
  end

  // Staged fill clear acceptance
  int clear_wait = 0;

  always @(posedge core_clk) begin
    if (core_reset_n !== 1'b1) begin
      clear_ready <= 1'b0;
    end else begin
      clear_ready <= clear_valid && clear_wait == 0 && !clear_ready;
      if (clear_valid && !clear_ready && clear_wait > 0) begin
        clear_wait--;
      end
    end
  end

  always @(posedge core_clk) begin
    if (core_reset_n === 1'b1 && clear_valid) begin
      check(!grant_valid, "no grant while a staged fill clear waits");
    end
  end

  // Datapath counter events
  int count_datapath [4] = '{0, 0, 0, 0};

  always @(posedge core_clk) begin
    if (core_reset_n !== 1'b1) begin
      {event_tail_update, event_abort, event_snoop, event_snoop_hit} <= '0;
    end else begin
      {event_tail_update, event_abort, event_snoop, event_snoop_hit} <= 4'($urandom_range(0, 15));
    end
  end

  always @(posedge core_clk) begin
    if (core_reset_n === 1'b1) begin
      count_datapath[0] += event_tail_update;
      count_datapath[1] += event_abort;
      count_datapath[2] += event_snoop;
      count_datapath[3] += event_snoop_hit;
    end else begin
      count_datapath = '{0, 0, 0, 0};
    end
  end

  // Ring controller
  int ring_busy_answers = 0;

  task automatic ring_access(input bit write, input logic [RING_NODE_BITS-1:0] node,
                             input logic [RING_ADDR_BITS-1:0] addr, input logic [RING_DATA_BITS-1:0] data,
                             input bit resend, output logic [1:0] status, output logic [RING_DATA_BITS-1:0] result);
    int tries = 0;
    do begin
      int wait_cycles = 0;
      @(negedge ring_clk);
      ring_in_valid  = 1'b1;
      ring_in_write  = write;
      ring_in_status = STATUS_NONE;
      ring_in_node   = node;
      ring_in_addr   = addr;
      ring_in_data   = data;
      @(negedge ring_clk);
      ring_in_valid = 1'b0;
      while (!ring_out_valid && wait_cycles < 40) begin
        @(negedge ring_clk);
        wait_cycles++;
      end
      check(ring_out_valid && ring_out_node == node && ring_out_addr == addr && ring_out_write == write,
            $sformatf("ring packet to address %03h returned", addr));
      status = ring_out_status;
      result = ring_out_data;
      tries++;
      if (status == STATUS_BUSY) begin
        ring_busy_answers++;
      end
    end while (resend && status == STATUS_BUSY && tries < 200);
  endtask

  task automatic ring_write(input logic [RING_ADDR_BITS-1:0] addr, input logic [RING_DATA_BITS-1:0] data);
    logic [1:0] status;
    logic [RING_DATA_BITS-1:0] result;
    ring_access(1'b1, '0, addr, data, 1'b1, status, result);
    check(status == STATUS_DONE, $sformatf("ring write to %03h done (status %0d)", addr, status));
  endtask

  task automatic ring_read(input logic [RING_ADDR_BITS-1:0] addr, output logic [RING_DATA_BITS-1:0] result);
    logic [1:0] status;
    ring_access(1'b0, '0, addr, '0, 1'b1, status, result);
    check(status == STATUS_DONE, $sformatf("ring read of %03h done (status %0d)", addr, status));
  endtask

  task automatic program_queue(input int queue, input int size, input logic [BASE_BITS-1:0] base, input bit enable);
    ring_write(12'h004, 32'(queue));
    ring_write(12'h008, base[31:0]);
    ring_write(12'h00C, {20'b0, 4'(size), 6'b0, base[33:32]});
    ring_write(12'h010, enable ? 32'h3 : 32'h5);
  endtask

  task automatic read_context(input int queue, output bit enabled, output int size, output logic [BASE_BITS-1:0] base,
                              output logic [POINTER_BITS-1:0] tail, output logic [POINTER_BITS-1:0] head);
    logic [RING_DATA_BITS-1:0] low;
    logic [RING_DATA_BITS-1:0] high;
    logic [RING_DATA_BITS-1:0] value;
    int polls = 0;
    ring_write(12'h004, 32'(queue));
    ring_write(12'h014, 32'hf);
    do begin
      ring_read(12'h01C, high);
      polls++;
    end while (!high[31] && polls < 20);
    check(high[31], "context read valid");
    ring_read(12'h018, low);
    enabled = high[16];
    size    = high[11:8];
    base    = {high[1:0], low};
    ring_read(12'h020, value);
    tail = value[POINTER_BITS-1:0];
    ring_read(12'h024, value);
    head = value[POINTER_BITS-1:0];
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_ports_idle(input int limit);
    int cycles = 0;
    while (cycles < limit && (pending[0].size() + pending[1].size() + pending[2].size() + pending[3].size() > 0 ||
                              request_valid != '0)) begin
      @(posedge core_clk);
      cycles++;
    end
    check(cycles < limit, "ports drained");
  endtask

  function automatic int grants_on(input int queue);
    int count = 0;
    foreach (grant_log[i]) begin
      if (grant_log[i].request.queue == QUEUE_BITS'(queue)) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic request_t make_request(input int queue, input int length);
    request_t request;
    request.queue  = QUEUE_BITS'(queue);
    request.length = LENGTH_BITS'(length);
    return request;
  endfunction

  // Directed tests
  task automatic test_reset_clearing();
    logic [1:0] status;
    logic [RING_DATA_BITS-1:0] value;
    int cycles = 0;

    ring_access(1'b0, '0, 12'h030, '0, 1'b0, status, value);
    check(status == STATUS_DONE && value == 32'h0, "status reads not ready while clearing");
    ring_access(1'b1, '0, 12'h010, 32'h2, 1'b0, status, value);
    check(status == STATUS_BUSY, "context command busy while clearing");

    while (!context_ready && cycles < 1000) begin
      @(posedge core_clk);
      cycles++;
    end
    check(context_ready && $time > 20000 + 256 * 2 * CORE_HALF_PERIOD, "queue state cleared after all 256 queues");
    core_cycles(5);
    staging_ready = 1'b1;
    core_cycles(3);
    check(mesh_rel_ready, "mesh_rel_ready rises after clearing");
    core_cycles(10);
    ring_read(12'h030, value);
    check(value == 32'h1, "status reads ready");
  endtask

  task automatic test_registers();
    logic [1:0] status;
    logic [RING_DATA_BITS-1:0] value;

    ring_read(12'h000, value);
    check(value == 32'h5242_5030, "node identifier");
    ring_write(12'h004, 32'h0000_01a5);
    ring_read(12'h004, value);
    check(value == 32'h0000_00a5, "queue select keeps bits 7:0");
    ring_write(12'h00C, 32'hffff_ffff);
    ring_read(12'h00C, value);
    check(value == 32'h0000_0f03, "base high keeps base and size bits");
    ring_access(1'b1, '0, 12'h000, 32'h1, 1'b0, status, value);
    check(status == STATUS_ERROR, "write to the identifier refused");
    ring_access(1'b0, '0, 12'h010, 32'h0, 1'b0, status, value);
    check(status == STATUS_ERROR, "read of the command register refused");
    ring_access(1'b0, '0, 12'h100, 32'h0, 1'b0, status, value);
    check(status == STATUS_ERROR, "unknown address refused");
    ring_access(1'b1, '0, 12'h044, 32'h0, 1'b0, status, value);
    check(status == STATUS_ERROR, "write to a counter refused");
    ring_access(1'b0, 3'd2, 12'h000, 32'h1234, 1'b0, status, value);
    check(status == STATUS_NONE && value == 32'h1234, "packet for another node passes unchanged");
  endtask

  task automatic test_programming();
    bit enabled;
    int size;
    logic [BASE_BITS-1:0] base;
    logic [POINTER_BITS-1:0] tail;
    logic [POINTER_BITS-1:0] head;

    for (int q = 0; q < 16; q++) begin
      program_queue(q, 2 + (q % 11), {2'(q), 32'h1000_0000 + 32'(q * 4096)}, 1'b1);
    end
    program_queue(20, 3, 34'h0_0000_2000, 1'b0);
    program_queue(21, 15, 34'h3_0000_4000, 1'b1);

    read_context(3, enabled, size, base, tail, head);
    check(enabled && size == 5 && base == {2'd3, 32'h1000_3000} && tail == 0 && head == 0, "context of queue 3");
    read_context(20, enabled, size, base, tail, head);
    check(!enabled && size == 3 && base == 34'h0_0000_2000, "context of disabled queue 20");
    read_context(21, enabled, size, base, tail, head);
    check(enabled && size == 12 && base == 34'h3_0000_4000, "size above 12 is stored as 12");
  endtask

  task automatic test_four_ports();
    int grants_before = count_grants;

    consumer_on = 1'b1;
    for (int i = 0; i < 60; i++) begin
      for (int p = 0; p < PORTS; p++) begin
        pending[p].push_back(make_request(($urandom_range(0, 15) + p) % 16, $urandom_range(0, 120)));
      end
    end
    wait_ports_idle(4000);
    check(count_grants - grants_before > 200, $sformatf("grants over four ports: %0d", count_grants - grants_before));
  endtask

  task automatic test_shared_queue();
    // back-to-back grants of one queue from all ports take the tail from the previous slot
    int grants_before = count_grants;
    int bypass_before = count_tail_bypass;

    releases.push_back('{QUEUE_BITS'(15), LINE_POINTER_BITS'(model_tail[15] >> 6)});
    core_cycles(10);
    for (int i = 0; i < 10; i++) begin
      for (int p = 0; p < PORTS; p++) begin
        pending[p].push_back(make_request(15, 1 + i + p));
      end
    end
    wait_ports_idle(2000);
    check(count_grants - grants_before == 40, "all shared-queue requests granted");
    check(count_tail_bypass > bypass_before, "tail bypass exercised");
  endtask

  task automatic test_drops();
    int disabled_before = count_drops_disabled;
    int length_before = count_drops_length;

    // queue 20 is disabled, queue 0 has 256 bytes (longest message 192)
    pending[0].push_back(make_request(20, 10));
    pending[1].push_back(make_request(0, 193));
    pending[2].push_back(make_request(0, 192));
    pending[3].push_back(make_request(20, 0));
    wait_ports_idle(500);
    check(count_drops_disabled - disabled_before == 2, "drops for a disabled queue");
    check(count_drops_length - length_before >= 1, "drop for length");
  endtask

  task automatic test_hold();
    // Queue 30 holds 256 bytes and has 192 in it. Port 1 asks for 128 bytes at
    // the same time as the other ports ask for 16, which would fit; once port 1
    // is held, the others are passed over until it has been granted.
    int first;
    int cycles = 0;

    consumer_on = 1'b0;
    program_queue(30, 2, 34'h0_0030_0000, 1'b1);
    pending[0].push_back(make_request(30, 64));
    pending[0].push_back(make_request(30, 64));
    pending[0].push_back(make_request(30, 64));
    wait_ports_idle(500);
    pending[1].push_back(make_request(30, 128));
    for (int i = 0; i < 4; i++) begin
      pending[0].push_back(make_request(30, 16));
      pending[2].push_back(make_request(30, 16));
      pending[3].push_back(make_request(30, 16));
    end
    core_cycles(200);
    check(model_hold_valid[1] && model_hold_queue[1] == 30, "large request held");
    check(grants_on(30) < 7, $sformatf("grants on the held queue stop (%0d)", grants_on(30)));
    check(count_blocked > 100, "other ports passed over");

    first = grant_log.size();
    releases.push_back('{QUEUE_BITS'(30), LINE_POINTER_BITS'(2)});
    while (grant_log.size() == first && cycles < 100) begin
      @(posedge core_clk);
      cycles++;
    end
    check(grant_log.size() > first && grant_log[first].port == 1 && grant_log[first].request.length == 128,
          "held request granted first after the release");
    consumer_on = 1'b1;
    releases.push_back('{QUEUE_BITS'(30), LINE_POINTER_BITS'(model_tail[30] >> 6)});
    wait_ports_idle(1000);
  endtask

  task automatic test_release_read_through();
    // releases to many queues keep the buffer full while every slot reads the head macro
    int hits_before = count_lookup_hits;
    int low_before = cycles_rel_ready_low;

    for (int round = 0; round < 6; round++) begin
      for (int q = 0; q < 16; q++) begin
        pending[q % PORTS].push_back(make_request(q, $urandom_range(1, 200)));
      end
      for (int i = 0; i < 40; i++) begin
        automatic int q = $urandom_range(0, 15);
        releases.push_back('{QUEUE_BITS'(q), LINE_POINTER_BITS'(model_tail[q] >> 6)});
      end
      wait_ports_idle(3000);
      core_cycles(20);
    end
    check(count_lookup_hits > hits_before, $sformatf("read-through hits: %0d", count_lookup_hits - hits_before));
    check(cycles_rel_ready_low > low_before, "release buffer filled");
  endtask

  task automatic test_ring_ordering();
    // commands enter between grants of queue 6 while all ports keep asking for it
    bit enabled;
    int size;
    logic [BASE_BITS-1:0] base;
    logic [POINTER_BITS-1:0] tail;
    logic [POINTER_BITS-1:0] head;
    int context_bypass_before = count_context_bypass;

    program_queue(6, 6, 34'h0_0006_0000, 1'b0);
    for (int i = 0; i < 150; i++) begin
      for (int p = 0; p < PORTS; p++) begin
        pending[p].push_back(make_request(6, 8));
      end
    end
    core_cycles(50);
    ring_write(12'h004, 32'h6);
    ring_write(12'h010, 32'h2);
    core_cycles(100);
    ring_write(12'h00C, {20'b0, 4'd7, 8'b0});
    ring_write(12'h010, 32'h1);
    core_cycles(50);
    ring_write(12'h010, 32'h4);
    core_cycles(50);
    ring_write(12'h010, 32'h2);
    wait_ports_idle(8000);
    check(count_context_bypass > context_bypass_before, "context bypass exercised");
    read_context(6, enabled, size, base, tail, head);
    check(enabled && size == 7 && tail == model_tail[6], "queue 6 after commands");

    // reset pointers on a disabled queue clears tail and head and sends a clear
    clear_wait = 5;
    ring_write(12'h010, 32'hc);
    core_cycles(40);
    read_context(6, enabled, size, base, tail, head);
    check(!enabled && tail == 0 && head == 0, "pointers reset");
    check(count_clears == 1, "one staged fill clear");
  endtask

  task automatic test_counters();
    logic [RING_DATA_BITS-1:0] value;
    int expected [8];

    core_cycles(20);
    expected[0] = count_grants;
    expected[1] = count_drops_disabled;
    expected[2] = count_drops_length;
    expected[7] = count_releases;
    ring_read(12'h040, value);
    check(value == 32'(expected[0]), $sformatf("grant counter %0d, expected %0d", value, expected[0]));
    ring_read(12'h044, value);
    check(value == 32'(expected[1]), "disabled drop counter");
    ring_read(12'h048, value);
    check(value == 32'(expected[2]), "length drop counter");
    ring_read(12'h05C, value);
    check(value == 32'(expected[7]), "release counter");
    for (int i = 0; i < 4; i++) begin
      int low;
      int high;
      // the events keep coming, so the value read must lie between two samples
      low = count_datapath[i];
      ring_read(12'h04C + 12'(4 * i), value);
      high = count_datapath[i];
      check(value >= 32'(low) && value <= 32'(high), $sformatf("datapath counter %0d", i));
    end
  endtask

  task automatic test_core_reset();
    logic [1:0] status;
    logic [RING_DATA_BITS-1:0] value;
    bit enabled;
    int size;
    logic [BASE_BITS-1:0] base;
    logic [POINTER_BITS-1:0] tail;
    logic [POINTER_BITS-1:0] head;

    for (int i = 0; i < 30; i++) begin
      for (int p = 0; p < PORTS; p++) begin
        pending[p].push_back(make_request(i % 16, 40));
      end
    end
    core_cycles(37);
    core_rst_n = 1'b0;
    core_cycles(8);
    repeat (3) @(negedge ring_clk);
    for (int p = 0; p < PORTS; p++) begin
      pending[p].delete();
    end
    releases.delete();
    staging_ready = 1'b0;
    model_clear();
    core_rst_n = 1'b1;
    ring_access(1'b0, '0, 12'h040, '0, 1'b0, status, value);
    check(status == STATUS_BUSY, "counter read busy during clearing");
    core_cycles(300);
    staging_ready = 1'b1;
    core_cycles(20);
    read_context(3, enabled, size, base, tail, head);
    check(!enabled && size == 0 && base == 0 && tail == 0 && head == 0, "queue 3 cleared by core reset");
    ring_read(12'h040, value);
    check(value == 32'h0, "counters cleared by core reset");
    count_grants = 0;
    count_drops_disabled = 0;
    count_drops_length = 0;
    count_releases = 0;
  endtask

  task automatic test_ring_reset();
    bit enabled;
    int size;
    logic [BASE_BITS-1:0] base;
    logic [POINTER_BITS-1:0] tail;
    logic [POINTER_BITS-1:0] head;
    logic [RING_DATA_BITS-1:0] value;

    // a context read result from before the reset
    program_queue(9, 4, 34'h1_2345_6780, 1'b0);
    read_context(9, enabled, size, base, tail, head);
    check(base == 34'h1_2345_6780, "context read before a ring reset");

    // a command taken by the crossing completes across a ring reset
    ring_write(12'h004, 32'h9);
    ring_write(12'h00C, {20'b0, 4'd4, 8'b0});
    ring_write(12'h010, 32'h3);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (4) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (3) @(negedge ring_clk);

    // the ring-side registers are cleared
    for (int address = 'h004; address <= 'h024; address += 4) begin
      if (address != 'h010 && address != 'h014) begin
        ring_read(12'(address), value);
        check(value == '0, $sformatf("ring-side register %03h cleared by a ring reset", address));
      end
    end

    read_context(9, enabled, size, base, tail, head);
    check(enabled && size == 4, "command completed across a ring reset");
  endtask

  initial begin
    ring_in_valid = 1'b0;
    ring_in_write = 1'b0;
    ring_in_status = '0;
    ring_in_node = '0;
    ring_in_addr = '0;
    ring_in_data = '0;
    staging_ready = 1'b0;
    model_clear();

    #20000;
    ring_rst_n = 1'b1;
    core_rst_n = 1'b1;
    ports_running = 1'b1;
    repeat (3) @(negedge ring_clk);

    $display("%0t: reset_clearing", $time);
    test_reset_clearing();
    $display("%0t: registers", $time);
    test_registers();
    $display("%0t: programming", $time);
    test_programming();
    $display("%0t: four_ports", $time);
    test_four_ports();
    $display("%0t: shared_queue", $time);
    test_shared_queue();
    $display("%0t: drops", $time);
    test_drops();
    $display("%0t: hold", $time);
    test_hold();
    $display("%0t: release_read_through", $time);
    test_release_read_through();
    $display("%0t: ring_ordering", $time);
    test_ring_ordering();
    $display("%0t: counters", $time);
    test_counters();
    $display("%0t: core_reset", $time);
    test_core_reset();
    $display("%0t: programming", $time);
    test_programming();
    $display("%0t: four_ports", $time);
    test_four_ports();
    $display("%0t: ring_reset", $time);
    test_ring_reset();

    check(ring_busy_answers > 0, "busy answers seen");
    $display("grants %0d, holds %0d, passed over %0d, tail bypasses %0d, context bypasses %0d, read-through hits %0d",
             count_grants, count_holds, count_passed, count_tail_bypass, count_context_bypass, count_lookup_hits);
    $display("%0d passed, %0d failed", passed_count, failed_count);
    if (failed_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #200us;
    $display("FAIL: watchdog");
    $display("%0d passed, %0d failed", passed_count, failed_count + 1);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
