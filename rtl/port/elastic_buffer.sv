// The elastic buffer carries flits from rx_clk to core_clk through two fakeregfile_64x64 side by side.
// Each side keeps its own 7-bit pointer and passes it to the other as a Gray code through two-flop
// synchronisers. A reset of either side, or the top's queue state still clearing, starts a flush: the
// rx side stops writing and reports it, the core side stops reading and raises a request, the rx side
// clears its pointer, the core side clears its own and drops the request, and the rx side runs again
// once it sees both pointers at zero. Each side's reset puts its own state machine in a fixed state,
// and the other side reaches a fixed state through the handshake.

module elastic_buffer
  import rbp_pkg::*;
(
  // rx side
  input  logic                        rx_clk,
  input  logic                        rx_reset_n,
  input  logic                        write_valid,
  input  logic [FLIT_BITS-1:0]        write_data,
  output logic                        rx_run,
  output logic [BUFFER_ADDR_BITS:0]   rx_write_pointer,
  output logic [BUFFER_ADDR_BITS:0]   rx_read_pointer,

  // core side
  input  logic                        core_clk,
  input  logic                        core_reset_n,
  input  logic                        alloc_enable,
  input  logic                        read_enable,
  input  logic [BUFFER_ADDR_BITS-1:0] read_address,
  output logic [FLIT_BITS-1:0]        read_data,
  input  logic [BUFFER_ADDR_BITS:0]   consumed_pointer,
  output logic [BUFFER_ADDR_BITS:0]   written_pointer,
  output logic [BUFFER_ADDR_BITS:0]   entries,
  output logic                        buffer_run,
  output logic                        buffer_abort,
  output logic                        buffer_flush
);

  localparam int BUFFER_POINTER_BITS = BUFFER_ADDR_BITS + 1;

  function automatic logic [BUFFER_POINTER_BITS-1:0] to_gray(input logic [BUFFER_POINTER_BITS-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [BUFFER_POINTER_BITS-1:0] from_gray(input logic [BUFFER_POINTER_BITS-1:0] value);
    logic [BUFFER_POINTER_BITS-1:0] result;
    result[BUFFER_POINTER_BITS-1] = value[BUFFER_POINTER_BITS-1];
    for (int i = BUFFER_POINTER_BITS - 2; i >= 0; i--) begin
      result[i] = result[i+1] ^ value[i];
    end
    return result;
  endfunction

  // storage
  rbp_regfile_64x64 u_low (
    .write_clk    (rx_clk),
    .write_enable (write_valid),
    .write_addr   (rx_write_pointer[BUFFER_ADDR_BITS-1:0]),
    .write_data   (write_data[63:0]),
    .read_clk     (core_clk),
    .read_enable  (read_enable),
    .read_addr    (read_address),
    .read_data    (read_data[63:0])
  );

  rbp_regfile_64x64 u_high (
    .write_clk    (rx_clk),
    .write_enable (write_valid),
    .write_addr   (rx_write_pointer[BUFFER_ADDR_BITS-1:0]),
    .write_data   (write_data[127:64]),
    .read_clk     (core_clk),
    .read_enable  (read_enable),
    .read_addr    (read_address),
    .read_data    (read_data[127:64])
  );

  // crossings
  logic                    rx_stopped;
  logic [BUFFER_POINTER_BITS-1:0] write_gray;
  logic                    flush_request;
  logic                    core_running;
  logic [BUFFER_POINTER_BITS-1:0] read_gray;

  logic                    request_at_rx;
  logic                    running_at_rx;
  logic [BUFFER_POINTER_BITS-1:0] read_gray_at_rx;
  logic                    stopped_at_core;
  logic [BUFFER_POINTER_BITS-1:0] write_gray_at_core;

  rbp_sync2 #(.WIDTH(1)) u_request_sync (
    .clk (rx_clk),
    .d   (flush_request),
    .q   (request_at_rx)
  );

  rbp_sync2 #(.WIDTH(1)) u_running_sync (
    .clk (rx_clk),
    .d   (core_running),
    .q   (running_at_rx)
  );

  rbp_sync2 #(.WIDTH(BUFFER_POINTER_BITS)) u_read_pointer_sync (
    .clk (rx_clk),
    .d   (read_gray),
    .q   (read_gray_at_rx)
  );

  rbp_sync2 #(.WIDTH(1)) u_stopped_sync (
    .clk (core_clk),
    .d   (rx_stopped),
    .q   (stopped_at_core)
  );

  rbp_sync2 #(.WIDTH(BUFFER_POINTER_BITS)) u_write_pointer_sync (
    .clk (core_clk),
    .d   (write_gray),
    .q   (write_gray_at_core)
  );

  assign rx_read_pointer = from_gray(read_gray_at_rx);

  // The decoded write pointer is registered, which only delays the flits it announces.
  always_ff @(posedge core_clk) begin
    written_pointer <= from_gray(write_gray_at_core);
  end

  // rx side states
  typedef enum logic [1:0] {
    RX_STOPPED = 2'd1,
    RX_CLEARED = 2'd2,
    RX_RUN     = 2'd3
  } rx_state_t;

  rx_state_t rx_state;
  rx_state_t rx_state_next;
  logic      rx_clear;

  // A reset never clears the write pointer directly, because the core side may still be reading
  // against it. It holds this side in RX_STOPPED, which clears the pointer once the core side requests
  // a flush. RX_STOPPED also moves on when the core side neither runs nor requests, which it does only
  // once it has stopped reading, so that a stop the core side missed cannot leave both sides waiting.
  always_comb begin
    case (rx_state)
      RX_RUN: begin
        if (request_at_rx) begin
          rx_state_next = RX_STOPPED;
        end else begin
          rx_state_next = RX_RUN;
        end
      end
      RX_CLEARED: begin
        if (!request_at_rx && rx_read_pointer == '0) begin
          rx_state_next = RX_RUN;
        end else begin
          rx_state_next = RX_CLEARED;
        end
      end
      RX_STOPPED: begin
        if (request_at_rx || !running_at_rx) begin
          rx_state_next = RX_CLEARED;
        end else begin
          rx_state_next = RX_STOPPED;
        end
      end
      default: begin
        rx_state_next = RX_STOPPED;
      end
    endcase
  end

  always_ff @(posedge rx_clk) begin
    if (!rx_reset_n) begin
      rx_state   <= RX_STOPPED;
      rx_stopped <= 1'b1;
    end else begin
      rx_state   <= rx_state_next;
      rx_stopped <= rx_state_next != RX_RUN;
    end
  end

  assign rx_clear = (rx_state == RX_CLEARED) || (rx_state == RX_STOPPED && request_at_rx);
  assign rx_run   = (rx_state == RX_RUN) && running_at_rx && !request_at_rx;

  // write pointer
  always_ff @(posedge rx_clk) begin
    if (rx_clear) begin
      rx_write_pointer <= '0;
      write_gray       <= '0;
    end else if (write_valid) begin
      rx_write_pointer <= rx_write_pointer + 1'b1;
      write_gray       <= to_gray(rx_write_pointer + 1'b1);
    end
  end

  // core side states
  typedef enum logic [1:0] {
    CORE_WAIT    = 2'd0,
    CORE_CLEARED = 2'd1,
    CORE_RELEASE = 2'd2,
    CORE_RUN     = 2'd3
  } core_state_t;

  core_state_t core_state;
  core_state_t core_state_next;
  logic        core_alive;
  logic        rx_side_cleared;

  assign core_alive      = core_reset_n && alloc_enable;
  assign rx_side_cleared = stopped_at_core && write_gray_at_core == '0;

  // A reset holds this side in CORE_WAIT, which clears the read pointer once the rx side has stopped
  // and cleared its own. The pointer is also held at zero in CORE_RELEASE, so that after a start in
  // that state the rx side cannot wait for ever on a pointer that no flush has cleared.
  always_comb begin
    case (core_state)
      CORE_RUN: begin
        if (!core_alive || stopped_at_core) begin
          core_state_next = CORE_WAIT;
        end else begin
          core_state_next = CORE_RUN;
        end
      end
      CORE_CLEARED: begin
        if (core_alive) begin
          core_state_next = CORE_RELEASE;
        end else begin
          core_state_next = CORE_CLEARED;
        end
      end
      CORE_RELEASE: begin
        if (!core_alive) begin
          core_state_next = CORE_WAIT;
        end else if (!stopped_at_core) begin
          core_state_next = CORE_RUN;
        end else begin
          core_state_next = CORE_RELEASE;
        end
      end
      default: begin
        if (rx_side_cleared) begin
          core_state_next = CORE_CLEARED;
        end else begin
          core_state_next = CORE_WAIT;
        end
      end
    endcase
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      core_state    <= CORE_WAIT;
      flush_request <= 1'b1;
      core_running  <= 1'b0;
    end else begin
      core_state    <= core_state_next;
      flush_request <= (core_state_next == CORE_WAIT) || (core_state_next == CORE_CLEARED);
      core_running  <= (core_state_next == CORE_RUN);
    end
  end

  assign buffer_flush = (core_state == CORE_CLEARED) || (core_state == CORE_RELEASE)
                     || (core_state == CORE_WAIT && rx_side_cleared);
  assign buffer_abort = (core_state == CORE_RUN) && core_alive && stopped_at_core;
  assign buffer_run   = (core_state == CORE_RUN) && core_alive && !stopped_at_core;

  // The read pointer follows the framer's consumed pointer one step a cycle, because a jump of
  // several entries would change several Gray bits at once.
  logic [BUFFER_POINTER_BITS-1:0] read_pointer;

  always_ff @(posedge core_clk) begin
    if (buffer_flush) begin
      read_pointer <= '0;
      read_gray    <= '0;
    end else if (core_state == CORE_RUN && read_pointer != consumed_pointer) begin
      read_pointer <= read_pointer + 1'b1;
      read_gray    <= to_gray(read_pointer + 1'b1);
    end
  end

  always_ff @(posedge core_clk) begin
    entries <= written_pointer - read_pointer;
  end

  // invariants
  rx_room: assert property (@(posedge rx_clk) disable iff (!rx_reset_n)
    write_valid |-> !rx_clear || rx_state == RX_STOPPED);

  rx_credit_kept: assert property (@(posedge rx_clk) disable iff (!rx_reset_n)
    write_valid && rx_state == RX_RUN |-> (rx_write_pointer - rx_read_pointer) < BUFFER_POINTER_BITS'(BUFFER_DEPTH));

  core_behind_writes: assert property (@(posedge core_clk) disable iff (!buffer_run)
    (written_pointer - consumed_pointer) <= BUFFER_POINTER_BITS'(BUFFER_DEPTH));

endmodule
