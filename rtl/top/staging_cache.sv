// Staging cache: STAGING_BANKS banks sharing the eight data macros, with the
// index macros, the clearing of every queue's staged fill after reset and
// each port's held line

module staging_cache
  import rbp_pkg::*;
#(
  parameter int BANKS = STAGING_BANKS
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                test_mode,
  input  logic                                frame_phase,

  // reservations from the scheduler
  input  logic [BANKS-1:0]                    frame_reserve_valid,
  input  logic [BANKS-1:0]                    frame_reserve_clear,
  input  logic [BANKS-1:0][1:0]               frame_reserve_port,
  input  logic [BANKS-1:0][QUEUE_BITS-1:0]    frame_reserve_queue,
  input  logic [BANKS-1:0]                    frame_reserve_read,
  input  logic [BANKS-1:0]                    frame_reserve_write,
  input  logic [BANKS-1:0]                    frame_reserve_spill,
  input  logic [BANKS-1:0][18:0]              frame_reserve_index,
  input  logic [BANKS-1:0]                    frame_reserve_join,
  input  logic [BANKS-1:0][1:0]               frame_reserve_join_port,
  input  logic                                snoop_reserve_valid,
  input  logic [QUEUE_BITS-1:0]               snoop_reserve_queue,
  input  logic [LINE_POINTER_BITS-1:0]        snoop_reserve_line,

  // line records, after the top's input registers
  input  logic [3:0][LINE_BYTES-1:0]          line_mask,
  input  logic [3:0][LINE_BITS-1:0]           line_data,
  input  logic [3:0][8*SPILL_BYTES-1:0]       line_spill,
  input  logic [3:0]                          held_load,

  output logic [BANKS-1:0][LINE_BITS-1:0]     merge_line,
  output logic                                staging_ready,

  output logic                                snoop_result_valid,
  output logic [QUEUE_BITS-1:0]               snoop_result_queue,
  output logic [LINE_POINTER_BITS-1:0]        snoop_result_line,
  output logic [LINE_POINTER_BITS-1:0]        snoop_result_staged_line,
  output logic [5:0]                          snoop_result_staged_fill,
  output logic [LINE_BITS-1:0]                snoop_result_data
);

  logic [1:0]                               snoop_bank;
  logic [BANKS-1:0]                         clearing_done;
  logic [BANKS-1:0]                         snoop_valid;
  logic [BANKS-1:0][QUEUE_BITS-1:0]         snoop_queue;
  logic [BANKS-1:0][LINE_POINTER_BITS-1:0]  snoop_line;
  logic [BANKS-1:0][LINE_POINTER_BITS-1:0]  snoop_staged_line;
  logic [BANKS-1:0][5:0]                    snoop_staged_fill;
  logic [BANKS-1:0][LINE_BITS-1:0]          snoop_data;
  logic [BANKS-1:0]                         held_wanted;
  logic [BANKS-1:0]                         held_take;
  logic [LINE_BITS-1:0]                     held_line;
  logic [BANKS-1:0][1:0]                    held_take_port;
  logic [BANKS-1:0][1:0]                    held_take_owner;
  logic [3:0][LINE_BITS-1:0]                held_data;
  logic [3:0][LINE_BYTES-1:0]               held_mask;
  logic [3:0]                               held_valid;

  // held lines, loaded from the top's input register at pop cycle 7
  for (genvar p = 0; p < 4; p++) begin : g_held
    logic                 gated_clk;
    logic [LINE_BITS-1:0] data_register;

    rbp_icg u_icg (
      .clk         (clk),
      .enable      (held_load[p]),
      .test_enable (test_mode),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      data_register <= line_data[p];
    end

    assign held_data[p] = data_register;
  end

  // A completing write needs the fixed east slot at read + 4, so at most one
  // bank joins a held line at each read edge and the banks share one select.
  always_comb begin
    held_line = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (held_wanted[b]) begin
        held_line = held_data[held_take_port[b]];
      end
    end
  end

  assign snoop_bank = snoop_reserve_queue[1:0] & 2'(BANKS - 1);

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    staging_bank #(
      .BANKS (BANKS)
    ) u_bank (
      .clk                 (clk),
      .rst_n               (rst_n),
      .test_mode           (test_mode),
      .frame_phase         (frame_phase),
      .frame_reserve_valid (frame_reserve_valid[b]),
      .frame_reserve_clear (frame_reserve_clear[b]),
      .frame_reserve_port  (frame_reserve_port[b]),
      .frame_reserve_queue (frame_reserve_queue[b]),
      .frame_reserve_read  (frame_reserve_read[b]),
      .frame_reserve_write (frame_reserve_write[b]),
      .frame_reserve_spill (frame_reserve_spill[b]),
      .frame_reserve_index (frame_reserve_index[b]),
      .frame_reserve_join  (frame_reserve_join[b]),
      .frame_reserve_join_port (frame_reserve_join_port[b]),
      .snoop_reserve_valid (snoop_reserve_valid && (snoop_bank == 2'(b))),
      .snoop_reserve_queue (snoop_reserve_queue),
      .snoop_reserve_line  (snoop_reserve_line),
      .line_mask           (line_mask),
      .line_data           (line_data),
      .line_spill          (line_spill),
      .held_line           (held_line),
      .merge_line          (merge_line[b]),
      .held_wanted         (held_wanted[b]),
      .held_take           (held_take[b]),
      .held_take_port      (held_take_port[b]),
      .held_take_owner     (held_take_owner[b]),
      .clearing_done       (clearing_done[b]),
      .snoop_valid         (snoop_valid[b]),
      .snoop_queue         (snoop_queue[b]),
      .snoop_line          (snoop_line[b]),
      .snoop_staged_line   (snoop_staged_line[b]),
      .snoop_staged_fill   (snoop_staged_fill[b]),
      .snoop_data          (snoop_data[b])
    );
  end

  // Snoops are at least three cycles apart, so one bank at most has a result.
  always_comb begin
    snoop_result_valid       = 1'b0;
    snoop_result_queue       = '0;
    snoop_result_line        = '0;
    snoop_result_staged_line = '0;
    snoop_result_staged_fill = '0;
    snoop_result_data        = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (snoop_valid[b]) begin
        snoop_result_valid       = 1'b1;
        snoop_result_queue       = snoop_queue[b];
        snoop_result_line        = snoop_line[b];
        snoop_result_staged_line = snoop_staged_line[b];
        snoop_result_staged_fill = snoop_staged_fill[b];
        snoop_result_data        = snoop_data[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staging_ready <= 1'b0;
    end else begin
      staging_ready <= &clearing_done;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n)
    $onehot0(snoop_valid));

  // Held lines are kept for the checks: each is loaded into an empty register
  // and taken exactly once, by its predecessor's completing write, whose own
  // bytes are exactly those the held line lacks.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        if (held_load[p]) begin
          held_valid[p] <= 1'b1;
          held_mask[p]  <= line_mask[p];
        end
        for (int b = 0; b < BANKS; b++) begin
          if (held_take[b] && (held_take_port[b] == 2'(p))) begin
            held_valid[p] <= 1'b0;
          end
        end
      end
    end
  end

  for (genvar p = 0; p < 4; p++) begin : g_held_check
    assert property (@(posedge clk) disable iff (!rst_n)
      held_load[p] |-> !held_valid[p]);
  end

  assert property (@(posedge clk) disable iff (!rst_n)
    $onehot0(held_wanted));

  for (genvar b = 0; b < BANKS; b++) begin : g_take_check
    assert property (@(posedge clk) disable iff (!rst_n)
      held_take[b] |-> held_valid[held_take_port[b]]
                       && ((held_mask[held_take_port[b]] | line_mask[held_take_owner[b]]) == '1)
                       && ((held_mask[held_take_port[b]] & line_mask[held_take_owner[b]]) == '0));
  end

endmodule
