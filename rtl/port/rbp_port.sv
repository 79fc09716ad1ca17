// One link-port partition. Flits cross from rx_clk to core_clk in the elastic buffer, the framer
// turns them into messages and pops, and the rotator and line assembler build the line records that
// leave on line_* six cycles after each pop. Every east-edge signal is registered on this side.

module rbp_port
  import rbp_pkg::*;
(
  // link
  input  logic                         rx_clk,
  input  logic                         rx_rst_n,
  input  logic                         rx_flit_valid,
  input  logic [FLIT_BITS-1:0]         rx_flit_data,
  output logic                         rx_credit,
  output logic                         rx_ready,

  // core
  input  logic                         core_clk,
  input  logic                         core_rst_n,
  input  logic [1:0]                   port_id,
  input  logic                         alloc_enable,

  // allocation
  output logic                         alloc_req_valid,
  output logic [QUEUE_BITS-1:0]        alloc_req_queue,
  output logic [LENGTH_BITS-1:0]       alloc_req_length,
  input  logic                         alloc_rsp_valid,
  input  logic                         alloc_rsp_grant,
  input  logic [5:0]                   alloc_rsp_offset,

  // pop scheduling
  output logic                         sched_avail,
  output logic                         sched_header,
  input  logic                         sched_pop,

  // line records
  output logic                         line_valid,
  output logic                         line_abort,
  output logic [LINE_BYTES-1:0]        line_mask,
  output logic [LINE_BITS-1:0]         line_data,
  output logic [8*SPILL_BYTES-1:0]     line_spill,

  // ring
  input  logic                         ring_clk,
  input  logic                         ring_rst_n,
  input  logic                         ring_in_valid,
  input  logic                         ring_in_write,
  input  logic [1:0]                   ring_in_status,
  input  logic [RING_NODE_BITS-1:0]    ring_in_node,
  input  logic [RING_ADDR_BITS-1:0]    ring_in_addr,
  input  logic [RING_DATA_BITS-1:0]    ring_in_data,
  output logic                         ring_out_valid,
  output logic                         ring_out_write,
  output logic [1:0]                   ring_out_status,
  output logic [RING_NODE_BITS-1:0]    ring_out_node,
  output logic [RING_ADDR_BITS-1:0]    ring_out_addr,
  output logic [RING_DATA_BITS-1:0]    ring_out_data,

  // scan, stitched after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                         scan_en,
  input  logic                         test_mode,
  input  logic [PORT_SCAN_CHAINS-1:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [PORT_SCAN_CHAINS-1:0]  scan_out
);

  assign scan_out = '0;

  // resets
  logic rx_reset_n;
  logic core_reset_n;
  logic ring_reset_n;

  rbp_reset_sync u_rx_reset (
    .clk       (rx_clk),
    .rst_n_in  (rx_rst_n),
    .test_mode (test_mode),
    .rst_n_out (rx_reset_n)
  );

  rbp_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_n)
  );

  // The core reset also reaches the link side, where it lowers rx_ready at once.
  logic core_reset_at_rx_n;

  rbp_reset_sync u_core_reset_at_rx (
    .clk       (rx_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_at_rx_n)
  );

  rbp_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_reset_n)
  );

  // east-edge input registers
  logic       alloc_enable_q;
  logic       alloc_rsp_valid_q;
  logic       alloc_rsp_grant_q;
  logic [5:0] alloc_rsp_offset_q;
  logic       sched_pop_q;
  logic       core_active;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      alloc_enable_q    <= 1'b0;
      alloc_rsp_valid_q <= 1'b0;
      sched_pop_q       <= 1'b0;
      core_active       <= 1'b0;
    end else begin
      alloc_enable_q    <= alloc_enable;
      alloc_rsp_valid_q <= alloc_rsp_valid;
      sched_pop_q       <= sched_pop;
      core_active       <= alloc_enable_q;
    end
  end

  always_ff @(posedge core_clk) begin
    alloc_rsp_grant_q  <= alloc_rsp_grant;
    alloc_rsp_offset_q <= alloc_rsp_offset;
  end

  // The core side stays in reset until the top has cleared its queue state.
  logic framer_reset_n;

  assign framer_reset_n = core_reset_n && alloc_enable_q;

  // link side
  logic                      buffer_write_valid;
  logic [FLIT_BITS-1:0]      buffer_write_data;
  logic                      ingress_ready;
  logic                      rx_run;
  logic [BUFFER_ADDR_BITS:0] rx_write_pointer;
  logic [BUFFER_ADDR_BITS:0] rx_read_pointer;
  logic [31:0]               flit_count;

  rx_ingress u_ingress (
    .clk           (rx_clk),
    .reset_n       (rx_reset_n),
    .core_reset_n  (core_reset_at_rx_n),
    .flit_valid    (rx_flit_valid),
    .flit_data     (rx_flit_data),
    .ready         (ingress_ready),
    .link_ready    (rx_ready),
    .credit        (rx_credit),
    .buffer_run    (rx_run),
    .write_pointer (rx_write_pointer),
    .read_pointer  (rx_read_pointer),
    .write_valid   (buffer_write_valid),
    .write_data    (buffer_write_data),
    .flit_count    (flit_count)
  );

  // elastic buffer
  logic                        buffer_read_enable;
  logic [BUFFER_ADDR_BITS-1:0] buffer_read_address;
  logic [FLIT_BITS-1:0]        buffer_read_data;
  logic [BUFFER_ADDR_BITS:0]   consumed_pointer;
  logic [BUFFER_ADDR_BITS:0]   written_pointer;
  logic [BUFFER_ADDR_BITS:0]   entries;
  logic                        buffer_run;
  logic                        buffer_abort;
  logic                        buffer_flush;

  elastic_buffer u_buffer (
    .rx_clk           (rx_clk),
    .rx_reset_n       (rx_reset_n),
    .write_valid      (buffer_write_valid),
    .write_data       (buffer_write_data),
    .rx_run           (rx_run),
    .rx_write_pointer (rx_write_pointer),
    .rx_read_pointer  (rx_read_pointer),
    .core_clk         (core_clk),
    .core_reset_n     (core_reset_n),
    .alloc_enable     (alloc_enable_q),
    .read_enable      (buffer_read_enable),
    .read_address     (buffer_read_address),
    .read_data        (buffer_read_data),
    .consumed_pointer (consumed_pointer),
    .written_pointer  (written_pointer),
    .entries          (entries),
    .buffer_run       (buffer_run),
    .buffer_abort     (buffer_abort),
    .buffer_flush     (buffer_flush)
  );

  // framing
  logic                 frame_valid;
  logic [FLIT_BITS-1:0] frame_data;
  logic [5:0]           frame_position;
  logic [FLIT_BYTES-1:0] frame_mask;
  logic                 frame_last;
  logic                 frame_abort;
  logic [31:0]          framed_count;
  logic [31:0]          dropped_count;
  logic [31:0]          aborted_count;

  framer u_framer (
    .clk              (core_clk),
    .reset_n          (framer_reset_n),
    .buffer_run       (buffer_run),
    .buffer_abort     (buffer_abort),
    .buffer_flush     (buffer_flush),
    .written_pointer  (written_pointer),
    .consumed_pointer (consumed_pointer),
    .read_enable      (buffer_read_enable),
    .read_address     (buffer_read_address),
    .read_data        (buffer_read_data),
    .alloc_req_valid  (alloc_req_valid),
    .alloc_req_queue  (alloc_req_queue),
    .alloc_req_length (alloc_req_length),
    .alloc_rsp_valid  (alloc_rsp_valid_q),
    .alloc_rsp_grant  (alloc_rsp_grant_q),
    .alloc_rsp_offset (alloc_rsp_offset_q),
    .sched_avail      (sched_avail),
    .sched_header     (sched_header),
    .pop              (sched_pop_q),
    .frame_valid      (frame_valid),
    .frame_data       (frame_data),
    .frame_position   (frame_position),
    .frame_mask       (frame_mask),
    .frame_last       (frame_last),
    .frame_abort      (frame_abort),
    .framed_count     (framed_count),
    .dropped_count    (dropped_count),
    .aborted_count    (aborted_count)
  );

  // line building
  logic                   rotated_valid;
  logic [LINE_BITS-1:0]   rotated_data;
  logic [LINE_BYTES-1:0]  rotated_current_mask;
  logic [SPILL_BYTES-1:0] rotated_next_mask;
  logic                   rotated_last;
  logic                   rotated_abort;

  rotator u_rotator (
    .clk                  (core_clk),
    .reset_n              (framer_reset_n),
    .frame_valid          (frame_valid),
    .frame_data           (frame_data),
    .frame_position       (frame_position),
    .frame_mask           (frame_mask),
    .frame_last           (frame_last),
    .frame_abort          (frame_abort),
    .rotated_valid        (rotated_valid),
    .rotated_data         (rotated_data),
    .rotated_current_mask (rotated_current_mask),
    .rotated_next_mask    (rotated_next_mask),
    .rotated_last         (rotated_last),
    .rotated_abort        (rotated_abort)
  );

  logic                     record_valid;
  logic                     record_abort;
  logic [LINE_BYTES-1:0]    record_mask;
  logic [LINE_BITS-1:0]     record_data;
  logic [8*SPILL_BYTES-1:0] record_spill;

  line_assembler u_assembler (
    .clk                  (core_clk),
    .reset_n              (framer_reset_n),
    .rotated_valid        (rotated_valid),
    .rotated_data         (rotated_data),
    .rotated_current_mask (rotated_current_mask),
    .rotated_next_mask    (rotated_next_mask),
    .rotated_last         (rotated_last),
    .rotated_abort        (rotated_abort),
    .record_valid         (record_valid),
    .record_abort         (record_abort),
    .record_mask          (record_mask),
    .record_data          (record_data),
    .record_spill         (record_spill)
  );

  // east-edge output registers
  always_ff @(posedge core_clk) begin
    if (!framer_reset_n) begin
      line_valid <= 1'b0;
      line_abort <= 1'b0;
      line_mask  <= '0;
    end else begin
      line_valid <= record_valid;
      line_abort <= record_abort;
      line_mask  <= record_mask;
    end
  end

  always_ff @(posedge core_clk) begin
    line_data  <= record_data;
    line_spill <= record_spill;
  end

  // ring node
  port_ring_node u_ring (
    .ring_clk        (ring_clk),
    .ring_reset_n    (ring_reset_n),
    .port_id         (port_id),
    .ring_in_valid   (ring_in_valid),
    .ring_in_write   (ring_in_write),
    .ring_in_status  (ring_in_status),
    .ring_in_node    (ring_in_node),
    .ring_in_addr    (ring_in_addr),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_write  (ring_out_write),
    .ring_out_status (ring_out_status),
    .ring_out_node   (ring_out_node),
    .ring_out_addr   (ring_out_addr),
    .ring_out_data   (ring_out_data),
    .rx_clk          (rx_clk),
    .rx_ready        (ingress_ready),
    .flit_count      (flit_count),
    .core_clk        (core_clk),
    .core_active     (core_active),
    .entries         (entries),
    .framed_count    (framed_count),
    .dropped_count   (dropped_count),
    .aborted_count   (aborted_count)
  );

endmodule
