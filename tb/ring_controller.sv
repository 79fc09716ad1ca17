// Register ring controller: one packet at a time, sent again on busy or when it does not return

module ring_controller (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  output logic        ring_in_valid,
  output logic        ring_in_write,
  output logic [1:0]  ring_in_status,
  output logic [2:0]  ring_in_node,
  output logic [11:0] ring_in_addr,
  output logic [31:0] ring_in_data,
  input  logic        ring_out_valid,
  input  logic        ring_out_write,
  input  logic [1:0]  ring_out_status,
  input  logic [2:0]  ring_out_node,
  input  logic [11:0] ring_out_addr,
  input  logic [31:0] ring_out_data
);

  import rbp_tb_pkg::*;

  localparam int TIMEOUT_CYCLES = 40;
  localparam int BUSY_LIMIT = 100;

  bit active = 0;
  bit trace = 0;
  bit outstanding = 0;
  bit lost_allowed = 0;
  int timeouts = 0;
  int busy_answers = 0;
  int accesses = 0;

  // staged registers as last written, so that unchanged ones are not written again
  int selected_queue = -1;
  longint staged_base_high = -1;

  initial begin
    trace = $test$plusargs("ring_trace");
    ring_in_valid = 0;
    ring_in_write = 0;
    ring_in_status = '0;
    ring_in_node = '0;
    ring_in_addr = '0;
    ring_in_data = '0;
  end

  always @(posedge ring_clk) begin
    if (active && ring_rst_n) begin
      if ($isunknown(ring_out_valid)) fail("ring output valid unknown");
      if (ring_out_valid && trace)
        $display("ring %0t out: node %0d write %b status %0d addr %h data %h", $time, ring_out_node, ring_out_write, ring_out_status, ring_out_addr, ring_out_data);
      if (ring_out_valid) begin
        if (!outstanding && !lost_allowed) fail($sformatf("ring packet returned with none outstanding (node %0d addr %h)", ring_out_node, ring_out_addr));
        outstanding = 0;
      end
    end
  end

  task automatic access(input int node, input bit write, input int addr, input int unsigned data_in,
                        output int status, output int unsigned data_out);
    int busy = 0;
    accesses++;
    forever begin
      bit returned = 0;
      @(posedge ring_clk);
      ring_in_valid <= 1;
      ring_in_write <= write;
      ring_in_status <= 2'd0;
      ring_in_node <= 3'(node);
      ring_in_addr <= 12'(addr);
      ring_in_data <= data_in;
      outstanding = 1;
      if (trace) $display("ring %0t in: node %0d write %b addr %h data %h", $time, node, write, addr, data_in);
      @(posedge ring_clk);
      ring_in_valid <= 0;
      for (int i = 0; i < TIMEOUT_CYCLES; i++) begin
        @(posedge ring_clk);
        if (ring_out_valid && ring_rst_n) begin
          returned = 1;
          break;
        end
      end
      if (!returned) begin
        outstanding = 0;
        timeouts++;
        if (!lost_allowed) fail($sformatf("ring packet to node %0d addr %h did not return", node, addr));
        continue;
      end
      if (ring_out_node != 3'(node) || ring_out_addr != 12'(addr) || ring_out_write != write)
        fail($sformatf("ring packet returned as node %0d addr %h write %b, sent as node %0d addr %h write %b",
                       ring_out_node, ring_out_addr, ring_out_write, node, addr, write));
      status = int'(ring_out_status);
      data_out = ring_out_data;
      if (status != 2) break;
      busy_answers++;
      if (++busy > BUSY_LIMIT) begin
        fail($sformatf("ring node %0d busy for %0d tries at addr %h", node, busy, addr));
        break;
      end
    end
  endtask

  // An ID read of node 0 that reaches the node at the given edge after a ring reset's release, called
  // before the first of those edges. The packet is not sent again.
  task automatic probe(input int edge_after_release, output bit returned, output int status, output int unsigned value);
    // Driven on the falling edge, so the node's input register takes it at exactly the edge asked for.
    repeat (edge_after_release - 1) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_in_valid <= 1;
    ring_in_write <= 0;
    ring_in_status <= 2'd0;
    ring_in_node <= 3'd0;
    ring_in_addr <= 12'(REG_ID);
    ring_in_data <= 0;
    outstanding = 1;
    if (trace) $display("ring %0t in: node 0 read of ID, to reach the node at edge %0d after a ring reset", $time, edge_after_release);
    @(posedge ring_clk);
    @(negedge ring_clk);
    ring_in_valid <= 0;
    returned = 0;
    for (int i = 0; i < TIMEOUT_CYCLES && !returned; i++) begin
      @(posedge ring_clk);
      returned = ring_out_valid && ring_rst_n;
    end
    status = int'(ring_out_status);
    value = ring_out_data;
    outstanding = 0;
  endtask

  task automatic write_register(input int node, input int addr, input int unsigned value);
    int status;
    int unsigned ignored;
    access(node, 1, addr, value, status, ignored);
    if (status != 1) fail($sformatf("ring write of node %0d addr %h answered status %0d", node, addr, status));
  endtask

  task automatic read_register(input int node, input int addr, output int unsigned value);
    int status;
    access(node, 0, addr, 0, status, value);
    if (status != 1) fail($sformatf("ring read of node %0d addr %h answered status %0d", node, addr, status));
  endtask

  function void forget();
    selected_queue = -1;
    staged_base_high = -1;
  endfunction

  task automatic select(input int q);
    if (q != selected_queue) write_register(0, REG_QSEL, q);
    selected_queue = q;
  endtask

  // Messages near a context command may see either context, so the scoreboard allows both for a while.
  task automatic command(input int q, input int value);
    select(q);
    board.unsettle(q, core_cycle + 1000);
    write_register(0, REG_CMD, value);
    board.unsettle(q, core_cycle + 200);
  endtask

  task automatic configure(input int q, input bit [33:0] base, input int size, input bit enable);
    int unsigned base_high = (size << 8) | int'(base[33:32]);
    select(q);
    write_register(0, REG_BASE_LO, base[31:0]);
    if (longint'(base_high) != staged_base_high) write_register(0, REG_BASE_HI, base_high);
    staged_base_high = base_high;
    board.set_context(q, base, size, enable);
    command(q, enable ? CMD_WRITE_CONTEXT | CMD_SET_ENABLE : CMD_WRITE_CONTEXT);
  endtask

  task automatic read_context(input int q, output bit [33:0] base, output int size, output bit enable,
                              output int unsigned tail, output int unsigned head);
    int unsigned low;
    int unsigned high;
    int tries = 0;
    select(q);
    write_register(0, REG_CTX_READ, 1);
    do begin
      read_register(0, REG_RD_HI, high);
      tries++;
    end while (!high[31] && tries < 100);
    if (!high[31]) fail($sformatf("context read of queue %0d never became valid", q));
    read_register(0, REG_RD_LO, low);
    read_register(0, REG_RD_TAIL, tail);
    read_register(0, REG_RD_HEAD, head);
    base = {high[1:0], low};
    size = int'(high[11:8]);
    enable = high[16];
  endtask

endmodule
