// Four-state reset check of rbp_top: no control output is unknown after reset

module tb_xcheck;

  localparam int LINKS = 4;
  localparam int CHECK_CORE_CYCLES = 400;
  localparam int MESH_READY_CYCLES = 260;
  localparam int CREDITS = 64;

  // minimum reset lengths, in cycles of each domain's clock
  localparam int RX_RESET_CYCLES = 4;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int RING_RESET_CYCLES = 4;

  // clocks: core 1.125 GHz, links 1.0 GHz each with its own phase, ring 200 MHz
  logic             core_clk = 1'b0;
  logic             ring_clk = 1'b0;
  logic [LINKS-1:0] rx_clk = '0;

  always #0.4444 core_clk = !core_clk;
  always #2.5 ring_clk = !ring_clk;
  for (genvar link = 0; link < LINKS; link++) begin : g_rx_clock
    initial begin
      #(0.13 * (link + 1));
      forever #0.5 rx_clk[link] = !rx_clk[link];
    end
  end

  // resets, asserted from the start
  logic             core_rst_n = 1'b0;
  logic             ring_rst_n = 1'b0;
  logic [LINKS-1:0] rx_rst_n = '0;

  // Idle inputs. With +data_x the data beside a low valid is unknown instead of zero.
  logic data_x;
  initial data_x = $test$plusargs("data_x");

  logic [LINKS-1:0] rx_flit_valid = '0;
  logic [127:0]     rx_flit_data;
  logic [7:0]       mesh_snp_queue;
  logic [12:0]      mesh_snp_line;
  logic [7:0]       mesh_rel_queue;
  logic [12:0]      mesh_rel_head;
  logic [1:0]       ring_in_status;
  logic [2:0]       ring_in_node;
  logic [11:0]      ring_in_addr;
  logic [31:0]      ring_in_data;
  logic             ring_in_write;

  initial begin
    #0;
    {rx_flit_data, mesh_snp_queue, mesh_snp_line, mesh_rel_queue, mesh_rel_head, ring_in_status, ring_in_node,
     ring_in_addr, ring_in_data, ring_in_write} = data_x ? 'x : '0;
  end

  // outputs
  logic [LINKS-1:0] rx_credit;
  logic [LINKS-1:0] rx_ready;
  logic             mesh_snp_ready;
  logic             mesh_rel_ready;
  logic             mesh_wr_valid;
  logic [33:0]      mesh_wr_addr;
  logic [511:0]     mesh_wr_data;
  logic             mesh_tail_valid;
  logic [7:0]       mesh_tail_queue;
  logic [18:0]      mesh_tail_ptr;
  logic             mesh_tail_abort;
  logic             mesh_snp_rsp_valid;
  logic             mesh_snp_rsp_hit;
  logic [7:0]       mesh_snp_rsp_queue;
  logic [5:0]       mesh_snp_rsp_fill;
  logic [511:0]     mesh_snp_rsp_data;
  logic             ring_out_valid;
  logic             ring_out_write;
  logic [1:0]       ring_out_status;
  logic [2:0]       ring_out_node;
  logic [11:0]      ring_out_addr;
  logic [31:0]      ring_out_data;
  logic [11:0]      scan_out;

  rbp_top dut (
    .rx_clk0            (rx_clk[0]),
    .rx_rst_n0          (rx_rst_n[0]),
    .rx0_flit_valid     (rx_flit_valid[0]),
    .rx0_flit_data      (rx_flit_data),
    .rx0_credit         (rx_credit[0]),
    .rx0_ready          (rx_ready[0]),
    .rx_clk1            (rx_clk[1]),
    .rx_rst_n1          (rx_rst_n[1]),
    .rx1_flit_valid     (rx_flit_valid[1]),
    .rx1_flit_data      (rx_flit_data),
    .rx1_credit         (rx_credit[1]),
    .rx1_ready          (rx_ready[1]),
    .rx_clk2            (rx_clk[2]),
    .rx_rst_n2          (rx_rst_n[2]),
    .rx2_flit_valid     (rx_flit_valid[2]),
    .rx2_flit_data      (rx_flit_data),
    .rx2_credit         (rx_credit[2]),
    .rx2_ready          (rx_ready[2]),
    .rx_clk3            (rx_clk[3]),
    .rx_rst_n3          (rx_rst_n[3]),
    .rx3_flit_valid     (rx_flit_valid[3]),
    .rx3_flit_data      (rx_flit_data),
    .rx3_credit         (rx_credit[3]),
    .rx3_ready          (rx_ready[3]),
    .mesh_snp_valid     (1'b0),
    .mesh_snp_queue     (mesh_snp_queue),
    .mesh_snp_line      (mesh_snp_line),
    .mesh_snp_ready     (mesh_snp_ready),
    .mesh_rel_valid     (1'b0),
    .mesh_rel_queue     (mesh_rel_queue),
    .mesh_rel_head      (mesh_rel_head),
    .mesh_rel_ready     (mesh_rel_ready),
    .mesh_wr_valid      (mesh_wr_valid),
    .mesh_wr_addr       (mesh_wr_addr),
    .mesh_wr_data       (mesh_wr_data),
    .mesh_tail_valid    (mesh_tail_valid),
    .mesh_tail_queue    (mesh_tail_queue),
    .mesh_tail_ptr      (mesh_tail_ptr),
    .mesh_tail_abort    (mesh_tail_abort),
    .mesh_snp_rsp_valid (mesh_snp_rsp_valid),
    .mesh_snp_rsp_hit   (mesh_snp_rsp_hit),
    .mesh_snp_rsp_queue (mesh_snp_rsp_queue),
    .mesh_snp_rsp_fill  (mesh_snp_rsp_fill),
    .mesh_snp_rsp_data  (mesh_snp_rsp_data),
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .ring_clk           (ring_clk),
    .ring_rst_n         (ring_rst_n),
    .ring_in_valid      (1'b0),
    .ring_in_write      (ring_in_write),
    .ring_in_status     (ring_in_status),
    .ring_in_node       (ring_in_node),
    .ring_in_addr       (ring_in_addr),
    .ring_in_data       (ring_in_data),
    .ring_out_valid     (ring_out_valid),
    .ring_out_write     (ring_out_write),
    .ring_out_status    (ring_out_status),
    .ring_out_node      (ring_out_node),
    .ring_out_addr      (ring_out_addr),
    .ring_out_data      (ring_out_data),
    .scan_en            (1'b0),
    .test_mode          (1'b0),
    .scan_in            ('0),
    .scan_out           (scan_out)
  );

  // Each reset is held for exactly its minimum number of edges and released between edges.
  bit [LINKS-1:0] rx_released;
  bit             core_released;
  bit             ring_released;

  for (genvar link = 0; link < LINKS; link++) begin : g_rx_reset
    initial begin
      repeat (RX_RESET_CYCLES) @(posedge rx_clk[link]);
      @(negedge rx_clk[link]);
      rx_rst_n[link] = 1'b1;
      rx_released[link] = 1'b1;
    end
  end

  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    core_released = 1'b1;
  end

  initial begin
    repeat (RING_RESET_CYCLES) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_released = 1'b1;
  end

  wire checking = &rx_released && core_released && ring_released;

  // Checks at both edges of each output's clock. A data field is named by one member of its group.
  int errors;
  int checks;

  int unknown_edges [string];

  task automatic unknown(string name, string value, string domain);
    unknown_edges[name]++;
    if (errors++ < 10) begin
      $display("ERROR %t: %s is %s at a %s edge", $realtime, name, value, domain);
    end
  endtask

  for (genvar link = 0; link < LINKS; link++) begin : g_link_check
    always @(rx_clk[link]) begin
      if (checking) begin
        checks++;
        if ($isunknown(rx_ready[link])) begin
          unknown($sformatf("rx%0d_ready", link), $sformatf("%b", rx_ready[link]), "rx");
        end
        if ($isunknown(rx_credit[link])) begin
          unknown($sformatf("rx%0d_credit", link), $sformatf("%b", rx_credit[link]), "rx");
        end
      end
    end
  end

  always @(core_clk) begin
    if (checking) begin
      checks++;
      if ($isunknown(mesh_snp_ready)) unknown("mesh_snp_ready", $sformatf("%b", mesh_snp_ready), "core");
      if ($isunknown(mesh_rel_ready)) unknown("mesh_rel_ready", $sformatf("%b", mesh_rel_ready), "core");
      if ($isunknown(mesh_wr_valid)) unknown("mesh_wr_valid", $sformatf("%b", mesh_wr_valid), "core");
      if ($isunknown(mesh_tail_valid)) unknown("mesh_tail_valid", $sformatf("%b", mesh_tail_valid), "core");
      if ($isunknown(mesh_snp_rsp_valid)) unknown("mesh_snp_rsp_valid", $sformatf("%b", mesh_snp_rsp_valid), "core");
      if (mesh_wr_valid === 1'b1 && $isunknown({mesh_wr_addr, mesh_wr_data})) begin
        unknown("mesh_wr_addr", $sformatf("%b", mesh_wr_addr), "core");
      end
      if (mesh_tail_valid === 1'b1 && $isunknown({mesh_tail_queue, mesh_tail_ptr, mesh_tail_abort})) begin
        unknown("mesh_tail_ptr", $sformatf("%b", mesh_tail_ptr), "core");
      end
      if (mesh_snp_rsp_valid === 1'b1 &&
          $isunknown({mesh_snp_rsp_hit, mesh_snp_rsp_queue, mesh_snp_rsp_fill, mesh_snp_rsp_data})) begin
        unknown("mesh_snp_rsp_fill", $sformatf("%b", mesh_snp_rsp_fill), "core");
      end
    end
  end

  always @(ring_clk) begin
    if (checking) begin
      checks++;
      if ($isunknown(ring_out_valid)) unknown("ring_out_valid", $sformatf("%b", ring_out_valid), "ring");
      if (ring_out_valid === 1'b1 &&
          $isunknown({ring_out_write, ring_out_status, ring_out_node, ring_out_addr, ring_out_data})) begin
        unknown("ring_out_data", $sformatf("%b", ring_out_data), "ring");
      end
    end
  end

  // The run must also see the ready signals rise and every link's credits come back, or the check has not
  // reached the end of the queue clearing.
  int credits [LINKS];
  int mesh_ready_cycle = -1;
  int core_cycle;

  always @(posedge core_clk) begin
    if (core_released) begin
      core_cycle++;
      if (mesh_ready_cycle < 0 && mesh_snp_ready === 1'b1 && mesh_rel_ready === 1'b1) begin
        mesh_ready_cycle = core_cycle;
      end
    end
  end

  for (genvar link = 0; link < LINKS; link++) begin : g_credit_count
    always @(posedge rx_clk[link]) begin
      if (rx_credit[link] === 1'b1) credits[link]++;
    end
  end

  initial begin
    realtime start;
    wait (checking);
    start = $realtime;
    repeat (CHECK_CORE_CYCLES) @(posedge core_clk);
    $display("%0d checks from %t to %t, mesh ready %0d core cycles after the core reset's release",
             checks, start, $realtime, mesh_ready_cycle);
    if (mesh_ready_cycle < 0 || mesh_ready_cycle > MESH_READY_CYCLES + 8) begin
      $display("ERROR: mesh_snp_ready and mesh_rel_ready did not rise within %0d core cycles",
               MESH_READY_CYCLES + 8);
      errors++;
    end
    for (int link = 0; link < LINKS; link++) begin
      if (rx_ready[link] !== 1'b1 || credits[link] != CREDITS) begin
        $display("ERROR: link %0d ready %b with %0d credits back, not %0d", link, rx_ready[link], credits[link],
                 CREDITS);
        errors++;
      end
    end
    foreach (unknown_edges[name]) begin
      $display("ERROR: %s unknown at %0d edges", name, unknown_edges[name]);
    end
    if (errors == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL: %0d errors", errors);
      $error("reset check");
    end
    $finish;
  end

endmodule
