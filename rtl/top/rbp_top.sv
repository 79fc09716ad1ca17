// Masham-RBP top. Four link-port partitions share the allocator, the queue
// context and free-space tracker, the pop scheduler, the staging cache, the
// snoop unit and the east egress. Every signal between a partition and the top
// is registered on the top's side, and the register ring runs from the top's
// node through the partitions in port order.

module rbp_top
  import rbp_pkg::*;
(
  // link 0
  input  logic                         rx_clk0,
  input  logic                         rx_rst_n0,
  input  logic                         rx0_flit_valid,
  input  logic [FLIT_BITS-1:0]         rx0_flit_data,
  output logic                         rx0_credit,
  output logic                         rx0_ready,

  // link 1
  input  logic                         rx_clk1,
  input  logic                         rx_rst_n1,
  input  logic                         rx1_flit_valid,
  input  logic [FLIT_BITS-1:0]         rx1_flit_data,
  output logic                         rx1_credit,
  output logic                         rx1_ready,

  // link 2
  input  logic                         rx_clk2,
  input  logic                         rx_rst_n2,
  input  logic                         rx2_flit_valid,
  input  logic [FLIT_BITS-1:0]         rx2_flit_data,
  output logic                         rx2_credit,
  output logic                         rx2_ready,

  // link 3
  input  logic                         rx_clk3,
  input  logic                         rx_rst_n3,
  input  logic                         rx3_flit_valid,
  input  logic [FLIT_BITS-1:0]         rx3_flit_data,
  output logic                         rx3_credit,
  output logic                         rx3_ready,
  // mesh stop
  input  logic                         mesh_snp_valid,
  input  logic [QUEUE_BITS-1:0]        mesh_snp_queue,
  input  logic [LINE_POINTER_BITS-1:0] mesh_snp_line,
  output logic                         mesh_snp_ready,
  input  logic                         mesh_rel_valid,
  input  logic [QUEUE_BITS-1:0]        mesh_rel_queue,
  input  logic [LINE_POINTER_BITS-1:0] mesh_rel_head,
  output logic                         mesh_rel_ready,
  output logic                         mesh_wr_valid,
  output logic [BASE_BITS-1:0]         mesh_wr_addr,
  output logic [LINE_BITS-1:0]         mesh_wr_data,
  output logic                         mesh_tail_valid,
  output logic [QUEUE_BITS-1:0]        mesh_tail_queue,
  output logic [POINTER_BITS-1:0]      mesh_tail_ptr,
  output logic                         mesh_tail_abort,
  output logic                         mesh_snp_rsp_valid,
  output logic                         mesh_snp_rsp_hit,
  output logic [QUEUE_BITS-1:0]        mesh_snp_rsp_queue,
  output logic [5:0]                   mesh_snp_rsp_fill,
  output logic [LINE_BITS-1:0]         mesh_snp_rsp_data,

  // clocks and resets
  input  logic                         core_clk,
  input  logic                         core_rst_n,
  input  logic                         ring_clk,
  input  logic                         ring_rst_n,

  // register ring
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
  input  logic                         scan_en,
  input  logic                         test_mode,
  input  logic [TOP_SCAN_CHAINS-1:0]   scan_in,
  output logic [TOP_SCAN_CHAINS-1:0]   scan_out
);

  localparam int PORTS = 4;

  // resets
  logic core_reset_n;
  logic ring_reset_n;

  // partition outputs
  logic [PORTS-1:0]                     port_req_valid;
  logic [PORTS-1:0][QUEUE_BITS-1:0]     port_req_queue;
  logic [PORTS-1:0][LENGTH_BITS-1:0]    port_req_length;
  logic [PORTS-1:0]                     port_avail;
  logic [PORTS-1:0]                     port_header;
  logic [PORTS-1:0]                     port_line_valid;
  logic [PORTS-1:0]                     port_line_abort;
  logic [PORTS-1:0][LINE_BYTES-1:0]     port_line_mask;
  logic [PORTS-1:0][LINE_BITS-1:0]      port_line_data;
  logic [PORTS-1:0][8*SPILL_BYTES-1:0]  port_line_spill;

  // input registers
  logic [PORTS-1:0]                     req_valid;
  logic [PORTS-1:0][QUEUE_BITS-1:0]     req_queue;
  logic [PORTS-1:0][LENGTH_BITS-1:0]    req_length;
  logic [PORTS-1:0]                     sched_avail;
  logic [PORTS-1:0]                     sched_header;
  logic [PORTS-1:0]                     line_valid;
  logic [PORTS-1:0]                     line_abort;
  logic [PORTS-1:0][LINE_BYTES-1:0]     line_mask;
  logic [PORTS-1:0][LINE_BITS-1:0]      line_data;
  logic [PORTS-1:0][8*SPILL_BYTES-1:0]  line_spill;
  logic [PORTS-1:0]                     line_clk;

  // partition inputs
  logic [PORTS-1:0]                     alloc_enable;
  logic [PORTS-1:0]                     alloc_rsp_valid;
  logic [PORTS-1:0]                     alloc_rsp_grant;
  logic [PORTS-1:0][5:0]                alloc_rsp_offset;
  logic [PORTS-1:0]                     sched_pop;

  // ring hops: 0 leaves the top's node, N + 1 leaves partition N
  logic [PORTS:0]                       hop_valid;
  logic [PORTS:0]                       hop_write;
  logic [PORTS:0][1:0]                  hop_status;
  logic [PORTS:0][RING_NODE_BITS-1:0]   hop_node;
  logic [PORTS:0][RING_ADDR_BITS-1:0]   hop_addr;
  logic [PORTS:0][RING_DATA_BITS-1:0]   hop_data;

  // queue state
  logic                    context_ready;
  logic                    head_ready;
  logic                    staging_ready;
  logic                    queue_ready;

  // allocator
  logic                    grant_valid;
  logic [1:0]              grant_port;
  logic [QUEUE_BITS-1:0]   grant_queue;
  logic [POINTER_BITS-1:0] grant_tail;
  logic [LENGTH_BITS-1:0]  grant_length;
  logic [SIZE_BITS-1:0]    grant_size;
  logic [BASE_BITS-1:0]    grant_base;
  logic                    clear_valid;
  logic [QUEUE_BITS-1:0]   clear_queue;
  logic                    clear_ready;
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

  // ring commands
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

  // counter events
  logic event_grant;
  logic event_drop_disabled;
  logic event_drop_length;
  logic event_tail_update;
  logic event_abort;
  logic event_snoop;
  logic event_snoop_hit;
  logic event_release;

  // scheduler to staging, snoop and egress
  logic                                       frame_phase;
  logic [STAGING_BANKS-1:0]                   frame_reserve_valid;
  logic [STAGING_BANKS-1:0]                   frame_reserve_clear;
  logic [STAGING_BANKS-1:0][1:0]              frame_reserve_port;
  logic [STAGING_BANKS-1:0][QUEUE_BITS-1:0]   frame_reserve_queue;
  logic [STAGING_BANKS-1:0]                   frame_reserve_read;
  logic [STAGING_BANKS-1:0]                   frame_reserve_write;
  logic [STAGING_BANKS-1:0]                   frame_reserve_spill;
  logic [STAGING_BANKS-1:0][POINTER_BITS-1:0] frame_reserve_index;
  logic [STAGING_BANKS-1:0]                   frame_reserve_join;
  logic [STAGING_BANKS-1:0][1:0]              frame_reserve_join_port;
  logic                                       snoop_reserve_valid;
  logic [QUEUE_BITS-1:0]                      snoop_reserve_queue;
  logic [LINE_POINTER_BITS-1:0]               snoop_reserve_line;
  logic [2:0]                                 line_reserve_valid;
  logic [2:0][2:0]                            line_reserve_source;
  logic [2:0][BASE_BITS-1:0]                  line_reserve_address;
  logic [2:0][QUEUE_BITS-1:0]                 line_reserve_queue;
  logic [2:0][LINE_POINTER_BITS-1:0]          line_reserve_line;
  logic                                       tail_reserve_valid;
  logic [1:0]                                 tail_reserve_port;
  logic [QUEUE_BITS-1:0]                      tail_reserve_queue;
  logic [POINTER_BITS-1:0]                    tail_reserve_pointer;
  logic [2:0][MESSAGE_SERIAL_BITS-1:0]        line_reserve_serial;
  logic [MESSAGE_SERIAL_BITS-1:0]             tail_reserve_serial;
  logic [PORTS-1:0]                           holder_load;
  logic [PORTS-1:0]                           held_load;
  logic [STAGING_BANKS-1:0][LINE_BITS-1:0]    merge_line;

  // snoops
  logic                         snoop_request_valid;
  logic [QUEUE_BITS-1:0]        snoop_request_queue;
  logic [LINE_POINTER_BITS-1:0] snoop_request_line;
  logic                         snoop_result_valid;
  logic [QUEUE_BITS-1:0]        snoop_result_queue;
  logic [LINE_POINTER_BITS-1:0] snoop_result_line;
  logic [LINE_POINTER_BITS-1:0] snoop_result_staged_line;
  logic [5:0]                   snoop_result_staged_fill;
  logic [LINE_BITS-1:0]         snoop_result_data;
  logic                         snoop_response_valid;
  logic                         snoop_response_hit;
  logic [QUEUE_BITS-1:0]        snoop_response_queue;
  logic [5:0]                   snoop_response_fill;
  logic [LINE_BITS-1:0]         snoop_response_data;

  // Resets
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

  // Partitions
  rbp_port u_port0 (
    .rx_clk           (rx_clk0),
    .rx_rst_n         (rx_rst_n0),
    .rx_flit_valid    (rx0_flit_valid),
    .rx_flit_data     (rx0_flit_data),
    .rx_credit        (rx0_credit),
    .rx_ready         (rx0_ready),
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .port_id          (2'd0),
    .alloc_enable     (alloc_enable[0]),
    .alloc_req_valid  (port_req_valid[0]),
    .alloc_req_queue  (port_req_queue[0]),
    .alloc_req_length (port_req_length[0]),
    .alloc_rsp_valid  (alloc_rsp_valid[0]),
    .alloc_rsp_grant  (alloc_rsp_grant[0]),
    .alloc_rsp_offset (alloc_rsp_offset[0]),
    .sched_avail      (port_avail[0]),
    .sched_header     (port_header[0]),
    .sched_pop        (sched_pop[0]),
    .line_valid       (port_line_valid[0]),
    .line_abort       (port_line_abort[0]),
    .line_mask        (port_line_mask[0]),
    .line_data        (port_line_data[0]),
    .line_spill       (port_line_spill[0]),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .ring_in_valid    (hop_valid[0]),
    .ring_in_write    (hop_write[0]),
    .ring_in_status   (hop_status[0]),
    .ring_in_node     (hop_node[0]),
    .ring_in_addr     (hop_addr[0]),
    .ring_in_data     (hop_data[0]),
    .ring_out_valid   (hop_valid[1]),
    .ring_out_write   (hop_write[1]),
    .ring_out_status  (hop_status[1]),
    .ring_out_node    (hop_node[1]),
    .ring_out_addr    (hop_addr[1]),
    .ring_out_data    (hop_data[1]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[1:0]),
    .scan_out         (scan_out[1:0])
  );

  rbp_port u_port1 (
    .rx_clk           (rx_clk1),
    .rx_rst_n         (rx_rst_n1),
    .rx_flit_valid    (rx1_flit_valid),
    .rx_flit_data     (rx1_flit_data),
    .rx_credit        (rx1_credit),
    .rx_ready         (rx1_ready),
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .port_id          (2'd1),
    .alloc_enable     (alloc_enable[1]),
    .alloc_req_valid  (port_req_valid[1]),
    .alloc_req_queue  (port_req_queue[1]),
    .alloc_req_length (port_req_length[1]),
    .alloc_rsp_valid  (alloc_rsp_valid[1]),
    .alloc_rsp_grant  (alloc_rsp_grant[1]),
    .alloc_rsp_offset (alloc_rsp_offset[1]),
    .sched_avail      (port_avail[1]),
    .sched_header     (port_header[1]),
    .sched_pop        (sched_pop[1]),
    .line_valid       (port_line_valid[1]),
    .line_abort       (port_line_abort[1]),
    .line_mask        (port_line_mask[1]),
    .line_data        (port_line_data[1]),
    .line_spill       (port_line_spill[1]),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .ring_in_valid    (hop_valid[1]),
    .ring_in_write    (hop_write[1]),
    .ring_in_status   (hop_status[1]),
    .ring_in_node     (hop_node[1]),
    .ring_in_addr     (hop_addr[1]),
    .ring_in_data     (hop_data[1]),
    .ring_out_valid   (hop_valid[2]),
    .ring_out_write   (hop_write[2]),
    .ring_out_status  (hop_status[2]),
    .ring_out_node    (hop_node[2]),
    .ring_out_addr    (hop_addr[2]),
    .ring_out_data    (hop_data[2]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[3:2]),
    .scan_out         (scan_out[3:2])
  );

  rbp_port u_port2 (
    .rx_clk           (rx_clk2),
    .rx_rst_n         (rx_rst_n2),
    .rx_flit_valid    (rx2_flit_valid),
    .rx_flit_data     (rx2_flit_data),
    .rx_credit        (rx2_credit),
    .rx_ready         (rx2_ready),
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .port_id          (2'd2),
    .alloc_enable     (alloc_enable[2]),
    .alloc_req_valid  (port_req_valid[2]),
    .alloc_req_queue  (port_req_queue[2]),
    .alloc_req_length (port_req_length[2]),
    .alloc_rsp_valid  (alloc_rsp_valid[2]),
    .alloc_rsp_grant  (alloc_rsp_grant[2]),
    .alloc_rsp_offset (alloc_rsp_offset[2]),
    .sched_avail      (port_avail[2]),
    .sched_header     (port_header[2]),
    .sched_pop        (sched_pop[2]),
    .line_valid       (port_line_valid[2]),
    .line_abort       (port_line_abort[2]),
    .line_mask        (port_line_mask[2]),
    .line_data        (port_line_data[2]),
    .line_spill       (port_line_spill[2]),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .ring_in_valid    (hop_valid[2]),
    .ring_in_write    (hop_write[2]),
    .ring_in_status   (hop_status[2]),
    .ring_in_node     (hop_node[2]),
    .ring_in_addr     (hop_addr[2]),
    .ring_in_data     (hop_data[2]),
    .ring_out_valid   (hop_valid[3]),
    .ring_out_write   (hop_write[3]),
    .ring_out_status  (hop_status[3]),
    .ring_out_node    (hop_node[3]),
    .ring_out_addr    (hop_addr[3]),
    .ring_out_data    (hop_data[3]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[5:4]),
    .scan_out         (scan_out[5:4])
  );

  rbp_port u_port3 (
    .rx_clk           (rx_clk3),
    .rx_rst_n         (rx_rst_n3),
    .rx_flit_valid    (rx3_flit_valid),
    .rx_flit_data     (rx3_flit_data),
    .rx_credit        (rx3_credit),
    .rx_ready         (rx3_ready),
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .port_id          (2'd3),
    .alloc_enable     (alloc_enable[3]),
    .alloc_req_valid  (port_req_valid[3]),
    .alloc_req_queue  (port_req_queue[3]),
    .alloc_req_length (port_req_length[3]),
    .alloc_rsp_valid  (alloc_rsp_valid[3]),
    .alloc_rsp_grant  (alloc_rsp_grant[3]),
    .alloc_rsp_offset (alloc_rsp_offset[3]),
    .sched_avail      (port_avail[3]),
    .sched_header     (port_header[3]),
    .sched_pop        (sched_pop[3]),
    .line_valid       (port_line_valid[3]),
    .line_abort       (port_line_abort[3]),
    .line_mask        (port_line_mask[3]),
    .line_data        (port_line_data[3]),
    .line_spill       (port_line_spill[3]),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .ring_in_valid    (hop_valid[3]),
    .ring_in_write    (hop_write[3]),
    .ring_in_status   (hop_status[3]),
    .ring_in_node     (hop_node[3]),
    .ring_in_addr     (hop_addr[3]),
    .ring_in_data     (hop_data[3]),
    .ring_out_valid   (hop_valid[4]),
    .ring_out_write   (hop_write[4]),
    .ring_out_status  (hop_status[4]),
    .ring_out_node    (hop_node[4]),
    .ring_out_addr    (hop_addr[4]),
    .ring_out_data    (hop_data[4]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[7:6]),
    .scan_out         (scan_out[7:6])
  );
  assign scan_out[TOP_SCAN_CHAINS-1:2*PORTS] = '0;

  assign ring_out_valid  = hop_valid[PORTS];
  assign ring_out_write  = hop_write[PORTS];
  assign ring_out_status = hop_status[PORTS];
  assign ring_out_node   = hop_node[PORTS];
  assign ring_out_addr   = hop_addr[PORTS];
  assign ring_out_data   = hop_data[PORTS];

  // Partition input registers
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      req_valid    <= '0;
      sched_avail  <= '0;
      sched_header <= '0;
      line_valid   <= '0;
      line_abort   <= '0;
    end else begin
      req_valid    <= port_req_valid;
      sched_avail  <= port_avail;
      sched_header <= port_header;
      line_valid   <= port_line_valid;
      line_abort   <= port_line_abort;
    end
  end

  always_ff @(posedge core_clk) begin
    req_queue  <= port_req_queue;
    req_length <= port_req_length;
  end

  // The wide line registers load only with a record, so each port's set runs
  // on a clock gated by that port's line_valid.
  for (genvar n = 0; n < PORTS; n++) begin : g_line
    rbp_icg u_line_gate (
      .clk         (core_clk),
      .enable      (port_line_valid[n]),
      .test_enable (test_mode),
      .gated_clk   (line_clk[n])
    );

    logic [LINE_BYTES-1:0]    mask;
    logic [LINE_BITS-1:0]     data;
    logic [8*SPILL_BYTES-1:0] spill;

    always_ff @(posedge line_clk[n]) begin
      mask  <= port_line_mask[n];
      data  <= port_line_data[n];
      spill <= port_line_spill[n];
    end

    assign line_mask[n]  = mask;
    assign line_data[n]  = data;
    assign line_spill[n] = spill;
  end

  // Partition output registers
  assign queue_ready = context_ready && staging_ready;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      alloc_enable <= '0;
    end else begin
      alloc_enable <= {PORTS{queue_ready}};
    end
  end

  // Queue state and allocation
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

  slot_allocator u_allocator (
    .clk                    (core_clk),
    .rst_n                  (core_reset_n),
    .queue_ready            (queue_ready),
    .alloc_req_valid        (req_valid),
    .alloc_req_queue        (req_queue),
    .alloc_req_length       (req_length),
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

  // Pops, staging and egress
  pop_scheduler u_scheduler (
    .clk                  (core_clk),
    .rst_n                (core_reset_n),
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
    .line_reserve_serial  (line_reserve_serial),
    .tail_reserve_serial  (tail_reserve_serial),
    .held_load            (held_load)
  );

  staging_cache u_staging (
    .clk                      (core_clk),
    .rst_n                    (core_reset_n),
    .test_mode                (test_mode),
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
    .clk                      (core_clk),
    .rst_n                    (core_reset_n),
    .context_ready            (context_ready),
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

  east_egress u_egress (
    .clk                  (core_clk),
    .rst_n                (core_reset_n),
    .test_mode            (test_mode),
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

  // Ring node 0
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
    .ring_out_valid         (hop_valid[0]),
    .ring_out_write         (hop_write[0]),
    .ring_out_status        (hop_status[0]),
    .ring_out_node          (hop_node[0]),
    .ring_out_addr          (hop_addr[0]),
    .ring_out_data          (hop_data[0]),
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

endmodule
