// Core side of the top ring node: request/acknowledge crossing and counters

module ring_core_side
  import rbp_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      queue_ready,
  output logic                      ready,

  // crossing from ring_clk, held stable while request is high
  input  logic                      request,
  input  logic [1:0]                request_kind,
  input  logic [QUEUE_BITS-1:0]     request_queue,
  input  logic [3:0]                request_command,
  input  logic [SIZE_BITS-1:0]      request_size,
  input  logic [BASE_BITS-1:0]      request_base,
  input  logic [2:0]                request_counter,
  output logic                      active,
  output logic                      acknowledge,
  output logic [76:0]               return_data,

  // allocator
  output logic                      command_valid,
  output logic [QUEUE_BITS-1:0]     command_queue,
  output logic                      command_write_context,
  output logic                      command_set_enable,
  output logic                      command_clear_enable,
  output logic                      command_reset_pointers,
  output logic                      command_read,
  output logic [SIZE_BITS-1:0]      command_size,
  output logic [BASE_BITS-1:0]      command_base,
  input  logic                      command_done,
  input  logic                      read_valid,
  input  logic                      read_enabled,
  input  logic [SIZE_BITS-1:0]      read_size,
  input  logic [BASE_BITS-1:0]      read_base,
  input  logic [POINTER_BITS-1:0]   read_tail,
  input  logic [POINTER_BITS-1:0]   read_head,

  // counter events
  input  logic [7:0]                events
);

  localparam int COUNTERS = 8;
  localparam logic [1:0] KIND_READ = 2'd1;
  localparam logic [1:0] KIND_COUNTER = 2'd2;

  typedef enum logic [1:0] {
    IDLE,
    START,
    WAIT,
    ANSWER
  } state_t;

  state_t                     state;
  logic                       request_sync;
  logic [1:0]                 kind;
  logic [2:0]                 counter_index;
  logic [COUNTERS-1:0][RING_DATA_BITS-1:0] counters;

  rbp_sync2 #(
    .WIDTH (1)
  ) u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= queue_ready;
    end
  end

  // Request handshake
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state         <= IDLE;
      active        <= 1'b0;
      acknowledge   <= 1'b0;
      command_valid <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (request_sync && ready) begin
            state  <= START;
            active <= 1'b1;
          end
        end
        START: begin
          if (kind == KIND_COUNTER) begin
            state       <= ANSWER;
            acknowledge <= 1'b1;
          end else begin
            state         <= WAIT;
            command_valid <= 1'b1;
          end
        end
        WAIT: begin
          if (command_done || read_valid) begin
            state         <= ANSWER;
            acknowledge   <= 1'b1;
            command_valid <= 1'b0;
          end
        end
        ANSWER: begin
          if (!request_sync) begin
            state       <= IDLE;
            active      <= 1'b0;
            acknowledge <= 1'b0;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Fields taken from the ring side once its request is seen
  always_ff @(posedge clk) begin
    if (state == IDLE && request_sync && ready) begin
      kind                   <= request_kind;
      counter_index          <= request_counter;
      command_queue          <= request_queue;
      command_write_context  <= request_command[0];
      command_set_enable     <= request_command[1];
      command_clear_enable   <= request_command[2];
      command_reset_pointers <= request_command[3];
      command_read           <= request_kind == KIND_READ;
      command_size           <= request_size;
      command_base           <= request_base;
    end
  end

  // Returned data
  always_ff @(posedge clk) begin
    if (state == START && kind == KIND_COUNTER) begin
      return_data <= 77'(counters[counter_index]);
    end
    if (state == WAIT && read_valid) begin
      return_data <= {read_head, read_tail, read_base, read_size, read_enabled};
    end
  end

  // Counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counters <= '0;
    end else begin
      for (int i = 0; i < COUNTERS; i++) begin
        if (events[i]) begin
          counters[i] <= counters[i] + 1'b1;
        end
      end
    end
  end

endmodule
