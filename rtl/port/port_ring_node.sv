// The partition's node on the register ring answers packets addressed to node port_id + 1 and passes
// all others on. Its counters live in the rx_clk and core_clk domains and are copied across
// continuously by two snapshot exchanges, so a read is answered in the packet's own pass.

module port_ring_node
  import rbp_pkg::*;
(
  input  logic                      ring_clk,
  input  logic                      ring_reset_n,
  input  logic [1:0]                port_id,

  // ring
  input  logic                      ring_in_valid,
  input  logic                      ring_in_write,
  input  logic [1:0]                ring_in_status,
  input  logic [RING_NODE_BITS-1:0] ring_in_node,
  input  logic [RING_ADDR_BITS-1:0] ring_in_addr,
  input  logic [RING_DATA_BITS-1:0] ring_in_data,
  output logic                      ring_out_valid,
  output logic                      ring_out_write,
  output logic [1:0]                ring_out_status,
  output logic [RING_NODE_BITS-1:0] ring_out_node,
  output logic [RING_ADDR_BITS-1:0] ring_out_addr,
  output logic [RING_DATA_BITS-1:0] ring_out_data,

  // rx side
  input  logic                      rx_clk,
  input  logic                      rx_ready,
  input  logic [31:0]               flit_count,

  // core side
  input  logic                      core_clk,
  input  logic                      core_active,
  input  logic [BUFFER_ADDR_BITS:0] entries,
  input  logic [31:0]               framed_count,
  input  logic [31:0]               dropped_count,
  input  logic [31:0]               aborted_count
);

  localparam logic [31:0] PORT_ID_VALUE = 32'h5242_5031;

  localparam logic [1:0] STATUS_DONE   = 2'd1;
  localparam logic [1:0] STATUS_BUSY   = 2'd2;
  localparam logic [1:0] STATUS_NO_REG = 2'd3;

  // crossings
  logic [1:0] port_number;
  logic       rx_ready_at_ring;
  logic       core_active_at_ring;

  rbp_sync2 #(.WIDTH(2)) u_port_sync (
    .clk (ring_clk),
    .d   (port_id),
    .q   (port_number)
  );

  rbp_sync2 #(.WIDTH(1)) u_ready_sync (
    .clk (ring_clk),
    .d   (rx_ready),
    .q   (rx_ready_at_ring)
  );

  rbp_sync2 #(.WIDTH(1)) u_active_sync (
    .clk (ring_clk),
    .d   (core_active),
    .q   (core_active_at_ring)
  );

  localparam int CORE_WIDTH = 1 + (BUFFER_ADDR_BITS + 1) + 3 * 32;

  logic                      rx_copy_valid;
  logic [31:0]               flit_copy;
  logic                      core_copy_valid;
  logic                      active_copy;
  logic [BUFFER_ADDR_BITS:0] entries_copy;
  logic [31:0]               framed_copy;
  logic [31:0]               dropped_copy;
  logic [31:0]               aborted_copy;

  snapshot_crossing #(.WIDTH(32)) u_rx_counters (
    .source_clk          (rx_clk),
    .source_value        (flit_count),
    .destination_clk     (ring_clk),
    .destination_reset_n (ring_reset_n),
    .destination_valid   (rx_copy_valid),
    .destination_value   (flit_copy)
  );

  snapshot_crossing #(.WIDTH(CORE_WIDTH)) u_core_counters (
    .source_clk          (core_clk),
    .source_value        ({core_active, entries, framed_count, dropped_count, aborted_count}),
    .destination_clk     (ring_clk),
    .destination_reset_n (ring_reset_n),
    .destination_valid   (core_copy_valid),
    .destination_value   ({active_copy, entries_copy, framed_copy, dropped_copy, aborted_copy})
  );

  // input register
  logic                      in_valid;
  logic                      in_write;
  logic [1:0]                in_status;
  logic [RING_NODE_BITS-1:0] in_node;
  logic [RING_ADDR_BITS-1:0] in_addr;
  logic [RING_DATA_BITS-1:0] in_data;

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      in_valid  <= 1'b0;
      in_write  <= 1'b0;
      in_status <= '0;
      in_node   <= '0;
    end else begin
      in_valid  <= ring_in_valid;
      in_write  <= ring_in_write;
      in_status <= ring_in_status;
      in_node   <= ring_in_node;
    end
  end

  always_ff @(posedge ring_clk) begin
    in_addr <= ring_in_addr;
    in_data <= ring_in_data;
  end

  // register read
  logic                      addressed;
  logic                      busy;
  logic                      known;
  logic [RING_DATA_BITS-1:0] read_value;

  // The core copy carries its own activity flag, so counters from before a core reset are never
  // returned once the synchronised flag rises again. The rx copy does not make the node busy, because
  // an unused link may have no clock.
  assign addressed = in_valid && in_status == '0 && in_node == RING_NODE_BITS'(port_number) + 1'b1;
  assign busy      = !core_active_at_ring || !core_copy_valid || !active_copy;

  always_comb begin
    known      = 1'b1;
    read_value = '0;
    case (in_addr)
      12'h000: read_value = PORT_ID_VALUE;
      12'h004: read_value = {14'd0, port_number, 1'b0, entries_copy, 7'd0, rx_ready_at_ring};
      12'h010: read_value = rx_copy_valid ? flit_copy : '0;
      12'h014: read_value = framed_copy;
      12'h018: read_value = dropped_copy;
      12'h01C: read_value = aborted_copy;
      default: known = 1'b0;
    endcase
  end

  // output register
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      ring_out_valid  <= 1'b0;
      ring_out_write  <= 1'b0;
      ring_out_status <= '0;
      ring_out_node   <= '0;
    end else begin
      ring_out_valid <= in_valid;
      ring_out_write <= in_write;
      ring_out_node  <= in_node;
      if (!addressed) begin
        ring_out_status <= in_status;
      end else if (busy) begin
        ring_out_status <= STATUS_BUSY;
      end else if (in_write || !known) begin
        ring_out_status <= STATUS_NO_REG;
      end else begin
        ring_out_status <= STATUS_DONE;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    ring_out_addr <= in_addr;
    if (addressed && !busy && !in_write && known) begin
      ring_out_data <= read_value;
    end else begin
      ring_out_data <= in_data;
    end
  end

endmodule
