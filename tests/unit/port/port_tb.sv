// Unit testbench of rbp_port: link, allocation, pops, line records, resets and ring

module port_tb;
  timeunit 1ps;
  timeprecision 1ps;

  import rbp_pkg::*;

  // clocks
  logic rx_clk = 1'b0;
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;

  // The core half period can be shortened for a faster grade (+core_half_ps=400).
  int core_half_ps = 444;

  always #500 rx_clk = !rx_clk;

  initial begin
    void'($value$plusargs("core_half_ps=%d", core_half_ps));
    forever #(core_half_ps) core_clk = !core_clk;
  end

  always #2500 ring_clk = !ring_clk;

  // design under test
  logic                      rx_rst_n = 1'b0;
  logic                      rx_flit_valid = 1'b0;
  logic [FLIT_BITS-1:0]      rx_flit_data = '0;
  logic                      rx_credit;
  logic                      rx_ready;
  logic                      core_rst_n = 1'b0;
  logic [1:0]                port_id = 2'd2;
  logic                      alloc_enable = 1'b0;
  logic                      alloc_req_valid;
  logic [QUEUE_BITS-1:0]     alloc_req_queue;
  logic [LENGTH_BITS-1:0]    alloc_req_length;
  logic                      alloc_rsp_valid = 1'b0;
  logic                      alloc_rsp_grant = 1'b0;
  logic [5:0]                alloc_rsp_offset = '0;
  logic                      sched_avail;
  logic                      sched_header;
  logic                      sched_pop = 1'b0;
  logic                      line_valid;
  logic                      line_abort;
  logic [LINE_BYTES-1:0]     line_mask;
  logic [LINE_BITS-1:0]      line_data;
  logic [8*SPILL_BYTES-1:0]  line_spill;
  logic                      ring_rst_n = 1'b0;
  logic                      ring_in_valid = 1'b0;
  logic                      ring_in_write = 1'b0;
  logic [1:0]                ring_in_status = '0;
  logic [RING_NODE_BITS-1:0] ring_in_node = '0;
  logic [RING_ADDR_BITS-1:0] ring_in_addr = '0;
  logic [RING_DATA_BITS-1:0] ring_in_data = '0;
  logic                      ring_out_valid;
  logic                      ring_out_write;
  logic [1:0]                ring_out_status;
  logic [RING_NODE_BITS-1:0] ring_out_node;
  logic [RING_ADDR_BITS-1:0] ring_out_addr;
  logic [RING_DATA_BITS-1:0] ring_out_data;
  logic [1:0]                scan_out;

  rbp_port dut (
    .rx_clk, .rx_rst_n, .rx_flit_valid, .rx_flit_data, .rx_credit, .rx_ready,
    .core_clk, .core_rst_n, .port_id, .alloc_enable,
    .alloc_req_valid, .alloc_req_queue, .alloc_req_length,
    .alloc_rsp_valid, .alloc_rsp_grant, .alloc_rsp_offset,
    .sched_avail, .sched_header, .sched_pop,
    .line_valid, .line_abort, .line_mask, .line_data, .line_spill,
    .ring_clk, .ring_rst_n,
    .ring_in_valid, .ring_in_write, .ring_in_status, .ring_in_node, .ring_in_addr, .ring_in_data,
    .ring_out_valid, .ring_out_write, .ring_out_status, .ring_out_node, .ring_out_addr, .ring_out_data,
    .scan_en (1'b0), .test_mode (1'b0), .scan_in (2'b00), .scan_out
  );

  // results
  int passed = 0;
  int failed = 0;

  function automatic void check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %0t: %s", $time, what);
    end
  endfunction

  // no unknown control output once each reset has passed its synchroniser
  int rx_out_of_reset = 0;
  int core_out_of_reset = 0;
  int ring_out_of_reset = 0;

  always @(negedge rx_clk) begin
    rx_out_of_reset = rx_rst_n ? rx_out_of_reset + 1 : 0;
    if (rx_out_of_reset > 3 && $isunknown({rx_ready, rx_credit})) begin
      check(1'b0, "rx_ready and rx_credit are known");
    end
  end

  // no flit can be taken at an rx edge where either side is already in reset
  bit rx_started = 1'b0;
  bit core_low_before = 1'b0;

  always @(negedge rx_clk) begin
    core_low_before = rx_started && !core_rst_n;
  end

  always @(posedge rx_clk) begin
    if (rx_rst_n) begin
      rx_started = 1'b1;
    end else if (rx_started) begin
      check(rx_ready === 1'b0, "rx_ready is low at every rx edge in reset");
    end
    if (core_low_before) begin
      check(rx_ready === 1'b0, "rx_ready is low at every rx edge in core reset");
    end
  end

  always @(negedge core_clk) begin
    core_out_of_reset = core_rst_n ? core_out_of_reset + 1 : 0;
    if (core_out_of_reset > 3 && $isunknown({alloc_req_valid, sched_avail, sched_header, line_valid,
                                             line_abort, line_mask})) begin
      check(1'b0, "core-side control outputs are known");
    end
    if (line_valid && $isunknown({line_data, line_spill})) begin
      check(1'b0, "line data is known in a record");
    end
    if (alloc_req_valid && $isunknown({alloc_req_queue, alloc_req_length})) begin
      check(1'b0, "a request is known");
    end
  end

  always @(negedge ring_clk) begin
    ring_out_of_reset = ring_rst_n ? ring_out_of_reset + 1 : 0;
    if (ring_out_of_reset > 3 && $isunknown({ring_out_valid, ring_out_status, ring_out_write, ring_out_node})) begin
      check(1'b0, "ring outputs are known");
    end
  end

  // messages
  class Message;
    int            queue;
    int            length;
    byte unsigned  data[];
    int            session;
    int            rx_resets;
    int            flits_sent;
    int            tail;
    int            pops_issued;
    bit            aborted_pop[];
    bit            keep;
    bit            drop;
    int            offset = -1;
    bit            probe;
    bit            behind_drop;
    bit            probe_seen;
    bit            damaged;
    bit            ended;

    function int flits();
      return (length + 15) / 16;
    endfunction

    function int pops();
      return (length == 0) ? 1 : flits();
    endfunction
  endclass

  Message to_send[$];
  Message headers_sent[$];
  Message granted[$];

  int session = 0;
  int rx_resets = 0;
  int flits_accepted = 0;
  int drops = 0;
  int messages_made = 0;
  int records_aborted = 0;
  int records_spilled = 0;
  int records_full = 0;
  int drops_total = 0;

  function automatic Message make_message(input int length);
    Message m = new();
    m.queue  = $urandom_range(0, 255);
    m.length = length;
    m.data   = new[length];
    foreach (m.data[k]) begin
      m.data[k] = 8'($urandom);
    end
    messages_made++;
    return m;
  endfunction

  function automatic int random_length();
    int pick;
    pick = $urandom_range(0, 9);
    case (pick)
      0: return $urandom_range(0, 17);
      1: return 16 * $urandom_range(1, 8);
      2: return $urandom_range(60, 70);
      default: return $urandom_range(1, 300);
    endcase
  endfunction

  task automatic queue_messages(input int count);
    for (int i = 0; i < count; i++) begin
      to_send.push_back(make_message(random_length()));
    end
  endtask

  // link model, acting between rising edges
  Message sending;
  int     flit_index = 0;
  int     credits = 0;
  bit     link_hold = 1'b0;
  bit     ready_seen = 1'b0;

  function automatic logic [FLIT_BITS-1:0] flit_of(input Message m, input int index);
    logic [FLIT_BITS-1:0] flit;
    for (int b = 0; b < FLIT_BYTES; b++) begin
      flit[8*b +: 8] = 8'($urandom);
    end
    if (index == 0) begin
      flit[7:0]  = 8'(m.queue);
      flit[23:8] = 16'(m.length);
    end else begin
      for (int b = 0; b < FLIT_BYTES; b++) begin
        if (16 * (index - 1) + b < m.length) begin
          flit[8*b +: 8] = m.data[16 * (index - 1) + b];
        end
      end
    end
    return flit;
  endfunction

  always @(negedge rx_clk) begin
    if (rx_credit) begin
      check(rx_ready, "credit returned while rx_ready is low");
      credits++;
    end
    if (credits > BUFFER_DEPTH) begin
      check(1'b0, "more than 64 credits handed out");
      credits = BUFFER_DEPTH;
    end
    if (!rx_ready) begin
      credits = 0;
      sending = null;
      ready_seen = 1'b0;
    end else if (!ready_seen) begin
      ready_seen = 1'b1;
      session++;
    end

    rx_flit_valid <= 1'b0;
    if (rx_ready && rx_rst_n && !link_hold && credits > 0 && $urandom_range(0, 7) != 0) begin
      if (sending == null && to_send.size() > 0) begin
        sending = to_send.pop_front();
        flit_index = 0;
      end
      if (sending != null) begin
        rx_flit_valid <= 1'b1;
        rx_flit_data  <= flit_of(sending, flit_index);
        credits--;
        flits_accepted++;
        if (flit_index == 0) begin
          sending.session   = session;
          sending.rx_resets = rx_resets;
          headers_sent.push_back(sending);
        end else begin
          sending.flits_sent = flit_index;
        end
        flit_index++;
        if (flit_index > sending.flits()) begin
          sending = null;
        end
      end
    end
  end

  // top model, acting between rising edges
  int  core_cycle = 0;
  bit  top_hold = 1'b1;
  int  answer_delay = -1;
  int  request_stale = 0;
  int  available = 0;
  int  queue_tail[256];
  bit  answered_request = 1'b0;
  bit  pop_hold = 1'b0;

  typedef struct {
    Message m;
    int     pop;
    int     due;
  } expected_t;

  expected_t expected[$];

  initial begin
    foreach (queue_tail[q]) begin
      queue_tail[q] = $urandom_range(0, (1 << POINTER_BITS) - 1);
    end
  end

  function automatic Message match_request(input int queue, input int length);
    Message m;
    while (headers_sent.size() > 0) begin
      m = headers_sent.pop_front();
      if (m.queue == queue && m.length == length) begin
        return m;
      end
      check(m.session < session || m.rx_resets < rx_resets, "a header was skipped without a reset");
    end
    return null;
  endfunction

  task automatic answer();
    Message m;
    bit     grant;
    m = match_request(int'(alloc_req_queue), int'(alloc_req_length));
    check(m != null, $sformatf("request for queue %0d length %0d matches a sent header",
                               alloc_req_queue, alloc_req_length));
    grant = (alloc_req_queue % 8 != 3) && $urandom_range(0, 9) != 0;
    if (m != null && m.keep) begin
      grant = 1'b1;
    end
    if (m != null && m.drop) begin
      grant = 1'b0;
    end

    // Grants to other ports move a queue's tail as well, so the model may place a message at any offset.
    if (m != null && m.offset >= 0) begin
      queue_tail[alloc_req_queue] = (queue_tail[alloc_req_queue] & ~(LINE_BYTES - 1)) | m.offset;
    end

    // a drop carries the queue's unchanged tail offset too
    alloc_rsp_valid  <= 1'b1;
    alloc_rsp_grant  <= grant;
    alloc_rsp_offset <= 6'(queue_tail[alloc_req_queue]);
    if (grant && m != null) begin
      m.tail = queue_tail[alloc_req_queue];
      m.aborted_pop = new[m.pops()];
      granted.push_back(m);
      queue_tail[alloc_req_queue] = (queue_tail[alloc_req_queue] + m.length) % (1 << POINTER_BITS);
    end else begin
      drops++;
      drops_total++;
    end
  endtask

  task automatic issue_pop();
    Message m;
    expected_t e;
    foreach (granted[g]) begin
      if (granted[g].pops_issued < granted[g].pops()) begin
        m = granted[g];
        break;
      end
    end
    check(m != null, "an announced pop belongs to a granted message");
    if (m == null) begin
      return;
    end
    sched_pop <= 1'b1;
    e.m   = m;
    e.pop = m.pops_issued;
    e.due = core_cycle + 7;
    expected.push_back(e);
    m.pops_issued++;
  endtask

  always @(negedge core_clk) begin
    core_cycle++;
    alloc_rsp_valid <= 1'b0;
    sched_pop       <= 1'b0;

    // records
    if (line_valid) begin
      if (expected.size() > 0 && expected[0].due == core_cycle) begin
        check_record(expected.pop_front());
      end else begin
        check(1'b0, "a record with no pop six cycles before");
      end
    end else if (expected.size() > 0 && expected[0].due <= core_cycle) begin
      check(1'b0, "no record six cycles after a pop");
      void'(expected.pop_front());
    end

    if (!top_hold) begin
      // allocation
      if (request_stale > 0) begin
        request_stale--;
      end else if (answered_request) begin
        check(!alloc_req_valid, "alloc_req_valid falls two cycles after the answer");
        answered_request = 1'b0;
      end else if (alloc_req_valid && answer_delay < 0) begin
        answer_delay = $urandom_range(0, 5);
      end
      if (answer_delay == 0) begin
        answer();
        request_stale = 1;
        answered_request = 1'b1;
      end
      if (answer_delay >= 0) begin
        answer_delay--;
      end

      // pops
      if (sched_avail) begin
        available++;
      end
      if (available > 0 && !pop_hold && $urandom_range(0, 3) != 0 && !(sched_header && $urandom_range(0, 1) == 0)) begin
        available--;
        issue_pop();
      end
    end
  end

  // line records
  function automatic int first_byte(input logic [LINE_BYTES-1:0] mask);
    for (int b = 0; b < LINE_BYTES; b++) begin
      if (mask[b]) begin
        return b;
      end
    end
    return -1;
  endfunction

  function automatic void check_record(input expected_t e);
    Message m;
    int offset;
    int start;
    int count;
    bit last;
    bit completes;
    int line;
    logic [LINE_BYTES-1:0]    mask;
    logic [LINE_BITS-1:0]     data;
    logic [8*SPILL_BYTES-1:0] spill;

    m      = e.m;
    offset = m.tail % LINE_BYTES;
    start  = offset + FLIT_BYTES * e.pop;
    count  = (m.length == 0) ? 0 : ((m.length - FLIT_BYTES * e.pop < FLIT_BYTES) ? m.length - FLIT_BYTES * e.pop : FLIT_BYTES);
    last   = e.pop == m.pops() - 1;
    completes = count > 0 && (start % LINE_BYTES) + count >= LINE_BYTES;
    line   = start / LINE_BYTES;

    m.aborted_pop[e.pop] = line_abort;
    records_aborted += int'(line_abort);
    records_spilled += int'(line_spill != '0);
    records_full    += int'(line_mask == '1);
    if (line_abort) begin
      check(m.rx_resets < rx_resets, "a pop is aborted only after an rx reset");
    end else begin
      check(m.length == 0 || e.pop < m.flits_sent, "a pop that was never sent is aborted");
      check(e.pop == 0 || !m.aborted_pop[e.pop - 1], "an abort lasts to the end of the message");
    end

    mask  = '0;
    data  = '0;
    spill = '0;
    for (int k = 0; k < m.length; k++) begin
      if ((offset + k) / LINE_BYTES == line && k < start - offset + count && (completes || last)) begin
        mask[(offset + k) % LINE_BYTES] = 1'b1;
        data[8 * ((offset + k) % LINE_BYTES) +: 8] = m.aborted_pop[k / FLIT_BYTES] ? 8'h00 : m.data[k];
      end
      if ((offset + k) / LINE_BYTES == line + 1 && completes && last) begin
        spill[8 * ((offset + k) % LINE_BYTES) +: 8] = m.aborted_pop[k / FLIT_BYTES] ? 8'h00 : m.data[k];
      end
    end

    m.damaged |= !(line_mask == mask && line_data == data && line_spill == spill);
    check(line_mask == mask && line_data == data && line_spill == spill,
          $sformatf("record of pop %0d of a %0d-byte message at offset %0d: mask %h, expected %h",
                    e.pop, m.length, offset, line_mask, mask));

    // first byte of a sweep message
    if (m.probe && !m.probe_seen && line_mask != '0) begin
      string behind;
      behind = "grant";
      if (m.behind_drop) begin
        behind = "drop";
      end
      m.probe_seen = 1'b1;
      check(first_byte(line_mask) == offset && line_data[8 * offset +: 8] == m.data[0],
            $sformatf("first byte of a %0d-byte message granted at offset %0d behind a %s is at line byte %0d",
                      m.length, offset, behind, first_byte(line_mask)));
    end

    if (last) begin
      check(line_abort || e.pop < m.flits_sent || m.length == 0, "a message cut by a reset ends aborted");
      m.ended = 1'b1;
      check(granted[0] == m, "messages end in grant order");
      granted.delete(0);
    end
  endfunction


  // ring
  task automatic ring_send(input int node, input bit write, input int address, input int status,
                           output bit returned, output logic [1:0] status_out, output logic [31:0] data_out);
    @(negedge ring_clk);
    ring_in_valid  <= 1'b1;
    ring_in_write  <= write;
    ring_in_status <= 2'(status);
    ring_in_node   <= 3'(node);
    ring_in_addr   <= 12'(address);
    ring_in_data   <= 32'hdead_beef;
    @(negedge ring_clk);
    ring_in_valid <= 1'b0;
    for (int i = 0; i < 4; i++) begin
      if (ring_out_valid) begin
        break;
      end
      @(negedge ring_clk);
    end
    returned   = ring_out_valid && ring_out_node == 3'(node) && ring_out_addr == 12'(address)
                 && ring_out_write == write;
    status_out = ring_out_status;
    data_out   = ring_out_data;
  endtask

  task automatic ring_access(input int node, input bit write, input int address, input int status,
                             output logic [1:0] status_out, output logic [31:0] data_out);
    bit returned;
    ring_send(node, write, address, status, returned, status_out, data_out);
    check(returned, "a ring packet comes back whole");
  endtask

  task automatic ring_read(input int address, output logic [31:0] value);
    logic [1:0] status;
    for (int tries = 0; tries < 20; tries++) begin
      ring_access(int'(port_id) + 1, 1'b0, address, 0, status, value);
      if (status != 2'd2) begin
        break;
      end
    end
    check(status == 2'd1, $sformatf("ring read of %h is answered", address));
  endtask

  task automatic ring_checks();
    logic [1:0]  status;
    logic [31:0] value;

    ring_read(12'h000, value);
    check(value == 32'h5242_5031, "ID register");
    ring_read(12'h004, value);
    check(value[17:16] == port_id && value[0] == rx_ready, "STATUS register");
    ring_access(int'(port_id) + 1, 1'b1, 12'h004, 0, status, value);
    check(status == 2'd3, "a write to a read-only register");
    ring_access(int'(port_id) + 1, 1'b0, 12'h100, 0, status, value);
    check(status == 2'd3, "a read of no register");
    ring_access(0, 1'b0, 12'h000, 0, status, value);
    check(status == 2'd0 && value == 32'hdead_beef, "a packet for another node passes");
    ring_access(int'(port_id) + 1, 1'b0, 12'h000, 1, status, value);
    check(status == 2'd1 && value == 32'hdead_beef, "a packet already answered passes");
  endtask

  // sequences
  task automatic wait_core(input int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  function automatic Message probe_message(input int offset, input int length, input bit behind_drop);
    Message m;
    m = make_message(length);
    m.keep        = 1'b1;
    m.offset      = offset;
    m.probe       = 1'b1;
    m.behind_drop = behind_drop;
    return m;
  endfunction

  task automatic drain();
    int idle = 0;
    for (int i = 0; i < 20000 && idle < 64; i++) begin
      @(negedge core_clk);
      if (to_send.size() == 0 && sending == null && granted.size() == 0 && expected.size() == 0
          && !alloc_req_valid && answer_delay < 0) begin
        idle++;
      end else begin
        idle = 0;
      end
    end
    check(idle >= 64, $sformatf("traffic drains (%0d to send, %0d granted, %0d records due)",
                                to_send.size(), granted.size(), expected.size()));
  endtask

  // Every line offset is granted twice, once right behind a granted message and once right behind a
  // dropped one. The drop's answer carries another offset and its payload goes through the discard path.
  task automatic offset_sweep();
    int     lengths[8] = '{1, 15, 16, 17, 40, 64, 65, 130};
    Message dropped;
    Message m;
    for (int offset = 0; offset < LINE_BYTES; offset++) begin
      to_send.push_back(probe_message(offset, lengths[offset % 8], 1'b0));

      dropped = make_message($urandom_range(1, 100));
      dropped.drop   = 1'b1;
      dropped.offset = offset ^ 6'h21;
      to_send.push_back(dropped);

      m = probe_message(offset, lengths[(offset + 3) % 8], 1'b1);
      m.queue = (dropped.queue + 1) % 256;
      to_send.push_back(m);
    end
    drain();
  endtask

  task automatic rx_reset();
    link_hold = 1'b1;
    @(negedge rx_clk);
    rx_rst_n = 1'b0;
    rx_resets++;
    sending = null;
    repeat (4) @(negedge rx_clk);
    rx_rst_n = 1'b1;
    link_hold = 1'b0;
  endtask

  task automatic rx_reset_mid_message(input int length, input int flits);
    Message m;
    m = make_message(length);
    m.keep = 1'b1;
    to_send.push_back(m);
    queue_messages(20);
    for (int i = 0; i < 4000; i++) begin
      @(negedge rx_clk);
      if (sending == m && m.flits_sent >= flits) begin
        break;
      end
    end
    check(sending != null, "an rx reset lands in mid-message");
    rx_reset();
  endtask

  // Pops are held from the start of a long message until the buffer has restarted after the rx reset
  // and the messages behind it have filled the buffer. The cut message's zero-filled pops are then made
  // over those flits, and they must neither read them nor free their entries.
  task automatic rx_reset_pops_held(input int length, input int flits);
    Message m;
    Message behind[$];
    bit     was_granted;

    pop_hold = 1'b1;
    m = make_message(length);
    m.keep = 1'b1;
    to_send.push_back(m);
    for (int i = 0; i < 4000; i++) begin
      @(negedge rx_clk);
      was_granted = 1'b0;
      foreach (granted[g]) begin
        was_granted |= granted[g] == m;
      end
      if (sending == m && m.flits_sent >= flits && was_granted) begin
        break;
      end
    end
    check(sending == m && was_granted, "a granted message is cut by an rx reset");
    rx_reset();

    for (int i = 0; i < 6; i++) begin
      behind.push_back(make_message(16 * $urandom_range(10, 20) + $urandom_range(1, 15)));
      behind[i].keep = 1'b1;
      to_send.push_back(behind[i]);
    end
    for (int i = 0; i < 4000 && !(ready_seen && credits == 0 && sending != null); i++) begin
      @(negedge rx_clk);
    end
    check(credits == 0, "the messages behind an aborted one fill the buffer");
    pop_hold = 1'b0;
    drain();

    foreach (behind[i]) begin
      check(behind[i].ended && !behind[i].damaged,
            $sformatf("the %0d-byte message %0d behind an aborted one arrives whole", behind[i].length, i));
    end
  endtask

  task automatic core_reset();
    logic [1:0]  status;
    logic [31:0] value;

    // Step past the edge's own record check before the model forgets its messages.
    @(negedge core_clk);
    #1;
    core_rst_n = 1'b0;
    top_hold = 1'b1;
    alloc_enable = 1'b0;
    granted.delete();
    expected.delete();
    available = 0;
    drops = 0;
    answer_delay = -1;
    request_stale = 0;
    answered_request = 1'b0;
    wait_core(8);
    core_rst_n = 1'b1;
    ring_access(int'(port_id) + 1, 1'b0, 12'h000, 0, status, value);
    check(status == 2'd2, "the ring node is busy while the core side is held");
    check(!rx_ready, "rx_ready is low while the top clears its queues");
    wait_core(150);
    alloc_enable = 1'b1;
    top_hold = 1'b0;
  endtask

  // A packet sent while the reset synchroniser still holds the node is lost, as one in flight at
  // the reset is, and the controller sends it again.
  task automatic ring_reset();
    bit          returned;
    logic [1:0]  status;
    logic [31:0] value;
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (4) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_send(int'(port_id) + 1, 1'b0, 12'h000, 0, returned, status, value);
    check(!returned || status != 2'd1 || value == 32'h5242_5031, "a packet at the end of a ring reset");
    ring_read(12'h000, value);
    check(value == 32'h5242_5031, "ID register after a ring reset");
  endtask

  // the run
  logic [31:0] counter;

  initial begin
    repeat (10) @(negedge ring_clk);
    rx_rst_n   = 1'b1;
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    wait_core(150);
    alloc_enable = 1'b1;
    top_hold = 1'b0;

    // line offsets, behind grants and drops
    offset_sweep();
    if ($test$plusargs("sweep")) begin
      finish_run();
    end

    // plain traffic, with the longest lines and a message longer than the buffer
    to_send.push_back(make_message(0));
    to_send.push_back(make_message(1));
    to_send.push_back(make_message(64));
    to_send.push_back(make_message(1100));
    to_send.push_back(make_message(0));
    queue_messages(40);
    ring_checks();
    drain();

    ring_read(12'h018, counter);
    check(counter == 32'(drops), $sformatf("drop counter %0d against %0d", counter, drops));
    ring_read(12'h010, counter);
    check(counter == 32'(flits_accepted), $sformatf("flit counter %0d against %0d", counter, flits_accepted));

    // rx resets in mid-message, while it is popped and while its request waits
    rx_reset_mid_message(900, 24);
    drain();
    rx_reset_mid_message(600, 1);
    drain();
    rx_reset_mid_message(500, 6);
    drain();
    rx_reset_pops_held(2000, 3);
    queue_messages(10);
    drain();

    // a core reset in mid-traffic
    queue_messages(30);
    wait_core(300);
    core_reset();
    drain();
    queue_messages(10);
    drain();

    // a ring reset, then the first access after it
    ring_reset();
    ring_read(12'h018, counter);
    check(counter == 32'(drops), "drop counter after a ring reset");

    finish_run();
  end

  task automatic finish_run();
    $display("%0d messages made, %0d dropped, %0d full lines, %0d records with spill, %0d aborted records",
             messages_made, drops_total, records_full, records_spilled, records_aborted);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  initial begin
    #50_000_000;
    $display("BENCH FAIL: watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
