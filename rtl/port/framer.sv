// The framer reads each header from the elastic buffer ahead of the payload before it, asks the top for
// a slot, and keeps the messages it has read in a four-slot queue in buffer order. Pops from the top take
// the payload of granted messages in order, a dropped message's payload is skipped once it is in the
// buffer, and one sched_avail pulse announces each pop that can be made. After an rx reset every message
// in the queue that is granted, or still waiting for its answer, is completed with zero-filled pops.

module framer
  import rbp_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset_n,

  // elastic buffer
  input  logic                        buffer_run,
  input  logic                        buffer_abort,
  input  logic                        buffer_flush,
  input  logic [BUFFER_ADDR_BITS:0]   written_pointer,
  output logic [BUFFER_ADDR_BITS:0]   consumed_pointer,
  output logic                        read_enable,
  output logic [BUFFER_ADDR_BITS-1:0] read_address,
  input  logic [FLIT_BITS-1:0]        read_data,

  // allocation
  output logic                        alloc_req_valid,
  output logic [QUEUE_BITS-1:0]       alloc_req_queue,
  output logic [LENGTH_BITS-1:0]      alloc_req_length,
  input  logic                        alloc_rsp_valid,
  input  logic                        alloc_rsp_grant,
  input  logic [5:0]                  alloc_rsp_offset,

  // pop scheduling
  output logic                        sched_avail,
  output logic                        sched_header,
  input  logic                        pop,

  // popped flit, two cycles after the pop
  output logic                        frame_valid,
  output logic [FLIT_BITS-1:0]        frame_data,
  output logic [5:0]                  frame_position,
  output logic [4:0]                  frame_count,
  output logic                        frame_last,
  output logic                        frame_abort,

  // counters
  output logic [31:0]                 framed_count,
  output logic [31:0]                 dropped_count,
  output logic [31:0]                 aborted_count
);

  // Buffer sequence numbers span the longest message (4,096 payload flits) plus the buffer depth.
  localparam int SEQUENCE_BITS = 13;
  localparam int INDEX_BITS    = 12;
  localparam int SLOTS         = 4;
  localparam int SLOT_BITS     = 2;

  typedef logic [SEQUENCE_BITS-1:0] sequence_t;
  typedef logic [SLOT_BITS:0]       slot_pointer_t;

  function automatic logic in_buffer(input sequence_t written, input sequence_t position);
    sequence_t distance;
    distance = written - position - 1'b1;
    return distance < sequence_t'(BUFFER_DEPTH);
  endfunction

  // message slots
  logic [INDEX_BITS-1:0] slot_last_index  [SLOTS];
  logic [4:0]            slot_last_count  [SLOTS];
  logic                  slot_has_payload [SLOTS];
  sequence_t             slot_payload_seq [SLOTS];
  logic [5:0]            slot_offset      [SLOTS];
  logic [SLOTS-1:0]      slot_decided;
  logic [SLOTS-1:0]      slot_granted;
  logic [SLOTS-1:0]      slot_aborted;

  slot_pointer_t head;
  slot_pointer_t tail;
  slot_pointer_t announce;
  slot_pointer_t newest;
  slot_pointer_t head_next;
  slot_pointer_t announce_next;
  logic [SLOT_BITS-1:0] head_slot;
  logic [SLOT_BITS-1:0] announce_slot;
  logic [SLOT_BITS-1:0] newest_slot;

  assign newest        = tail - 1'b1;
  assign head_slot     = head[SLOT_BITS-1:0];
  assign announce_slot = announce[SLOT_BITS-1:0];
  assign newest_slot   = newest[SLOT_BITS-1:0];

  logic queue_empty;
  logic queue_full;
  logic undecided;
  logic parked;

  assign queue_empty = head == tail;
  assign queue_full  = (tail - head) == slot_pointer_t'(SLOTS);
  assign undecided   = !queue_empty && !slot_decided[newest_slot];
  assign parked      = undecided && !alloc_req_valid;

  // buffer positions
  sequence_t header_seq;
  sequence_t read_seq;
  sequence_t announce_seq;
  sequence_t written_seq;
  sequence_t consumed_seq;

  assign consumed_seq     = queue_empty ? header_seq : read_seq;
  assign consumed_pointer = consumed_seq[BUFFER_ADDR_BITS:0];

  // The written pointer is at most the buffer depth ahead of the consumed one.
  logic [BUFFER_ADDR_BITS:0] buffered;

  assign buffered = written_pointer - consumed_pointer;

  always_ff @(posedge clk) begin
    written_seq <= consumed_seq + sequence_t'(buffered);
  end

  // header reads
  logic header_fetch;
  logic header_parse;
  logic header_wanted;
  logic header_read;
  logic create;

  assign header_wanted = buffer_run && !header_fetch && !header_parse && !undecided && !queue_full
                         && in_buffer(written_seq, header_seq);
  assign header_read   = header_wanted && !pop;
  assign create        = header_parse && buffer_run;

  logic [INDEX_BITS-1:0] header_last_index;
  logic [4:0]            header_last_count;
  logic                  header_has_payload;
  logic [LENGTH_BITS-1:0] header_length_less_one;

  assign header_has_payload     = alloc_req_length != '0;
  assign header_length_less_one = alloc_req_length - 1'b1;
  assign header_last_index      = header_has_payload ? header_length_less_one[LENGTH_BITS-1:4] : '0;
  assign header_last_count      = header_has_payload ? {1'b0, header_length_less_one[3:0]} + 5'd1 : 5'd0;

  // head of the queue
  logic [INDEX_BITS-1:0] head_done;
  logic head_exists;
  logic head_last;
  logic head_granted;
  logic pop_reads;
  logic discard;
  logic skip;
  logic head_remove;

  assign head_exists  = !queue_empty;
  assign head_last    = head_done == slot_last_index[head_slot];
  assign head_granted = head_exists && slot_decided[head_slot] && slot_granted[head_slot];
  assign pop_reads    = pop && slot_has_payload[head_slot] && !slot_aborted[head_slot];

  assign discard = buffer_run && head_exists && slot_decided[head_slot] && !slot_granted[head_slot]
                   && slot_has_payload[head_slot] && !slot_aborted[head_slot]
                   && in_buffer(written_seq, read_seq);
  assign skip    = head_exists && slot_decided[head_slot] && !slot_granted[head_slot]
                   && (!slot_has_payload[head_slot] || slot_aborted[head_slot]);

  assign head_remove = ((pop || discard) && head_last) || skip;
  assign head_next   = head + head_remove;

  // announcements
  logic [INDEX_BITS-1:0] announce_done;
  logic [INDEX_BITS-1:0] announce_done_next;
  logic announce_exists;
  logic announce_last;
  logic announce_fire;
  logic announce_advance;

  assign announce_exists = announce != tail;
  assign announce_last   = announce_done == slot_last_index[announce_slot];
  assign announce_fire   = announce_exists && slot_decided[announce_slot] && slot_granted[announce_slot]
                           && (slot_aborted[announce_slot] || !slot_has_payload[announce_slot]
                               || (buffer_run && in_buffer(written_seq, announce_seq)));

  // A dropped slot is passed once it leaves the head, and a granted one once all its pops are announced.
  assign announce_advance   = (announce_fire && announce_last) || (announce == head && head_remove);
  assign announce_next      = announce + announce_advance;
  assign announce_done_next = announce_advance ? '0 : announce_done + announce_fire;

  // requests
  logic [1:0] granted_count;
  logic       request_start;
  logic       granted_in;
  logic       granted_out;

  assign request_start = parked && granted_count < 2'd2 && buffer_run;
  assign granted_in    = alloc_rsp_valid && alloc_rsp_grant;
  assign granted_out   = pop && head_last;

  // queue pointers and counts
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head            <= '0;
      tail            <= '0;
      announce        <= '0;
      head_done       <= '0;
      announce_done   <= '0;
      granted_count   <= '0;
      alloc_req_valid <= 1'b0;
    end else begin
      head          <= head_next;
      announce      <= announce_next;
      announce_done <= announce_done_next;
      granted_count <= granted_count + granted_in - granted_out;

      if (create) begin
        tail <= tail + 1'b1;
      end else if (buffer_abort && parked) begin
        tail <= newest;
      end

      if (head_remove) begin
        head_done <= '0;
      end else if (pop || discard) begin
        head_done <= head_done + 1'b1;
      end

      if (alloc_rsp_valid) begin
        alloc_req_valid <= 1'b0;
      end else if (request_start) begin
        alloc_req_valid <= 1'b1;
      end
    end
  end

  // slot contents
  always_ff @(posedge clk) begin
    if (create) begin
      slot_last_index[tail[SLOT_BITS-1:0]]  <= header_last_index;
      slot_last_count[tail[SLOT_BITS-1:0]]  <= header_last_count;
      slot_has_payload[tail[SLOT_BITS-1:0]] <= header_has_payload;
      slot_payload_seq[tail[SLOT_BITS-1:0]] <= header_seq + 1'b1;
    end

    if (alloc_rsp_valid) begin
      slot_granted[newest_slot] <= alloc_rsp_grant;
      slot_offset[newest_slot]  <= alloc_rsp_offset;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      if (create && tail[SLOT_BITS-1:0] == SLOT_BITS'(i)) begin
        slot_decided[i] <= 1'b0;
        slot_aborted[i] <= 1'b0;
      end else begin
        if (alloc_rsp_valid && newest_slot == SLOT_BITS'(i)) begin
          slot_decided[i] <= 1'b1;
        end
        if (buffer_abort) begin
          slot_aborted[i] <= 1'b1;
        end
      end
    end
  end

  // buffer positions
  always_ff @(posedge clk) begin
    if (!reset_n || buffer_flush) begin
      header_seq <= '0;
      read_seq   <= '0;
    end else begin
      if (create) begin
        header_seq <= header_seq + (header_has_payload ? sequence_t'(header_last_index) + sequence_t'(2) : sequence_t'(1));
      end

      // An aborted slot keeps the position where the new stream starts after the flush.
      if (create && tail == head_next) begin
        read_seq <= header_seq + 1'b1;
      end else if (head_remove) begin
        if (head_next != tail && !slot_aborted[head_next[SLOT_BITS-1:0]]) begin
          read_seq <= slot_payload_seq[head_next[SLOT_BITS-1:0]];
        end
      end else if (pop_reads || discard) begin
        read_seq <= read_seq + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (announce_done_next == '0) begin
      announce_seq <= slot_payload_seq[announce_next[SLOT_BITS-1:0]];
    end else if (announce_fire) begin
      announce_seq <= announce_seq + 1'b1;
    end
  end

  // header pipeline
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      header_fetch <= 1'b0;
      header_parse <= 1'b0;
      sched_header <= 1'b0;
    end else begin
      header_fetch <= header_read;
      header_parse <= header_fetch && buffer_run;
      sched_header <= header_wanted && pop;
    end
  end

  // The request fields are loaded only while no slot waits for an answer, so they hold while it is asked.
  always_ff @(posedge clk) begin
    if (header_fetch) begin
      alloc_req_queue  <= read_data[7:0];
      alloc_req_length <= read_data[23:8];
    end
  end

  // read port
  assign read_enable  = pop_reads || header_read;
  assign read_address = pop ? read_seq[BUFFER_ADDR_BITS-1:0] : header_seq[BUFFER_ADDR_BITS-1:0];

  // pop pipeline
  logic       pop_valid;
  logic [5:0] pop_position;
  logic [4:0] pop_count;
  logic       pop_last;
  logic       pop_abort;
  logic       pop_empty;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pop_valid   <= 1'b0;
      frame_valid <= 1'b0;
      sched_avail <= 1'b0;
    end else begin
      pop_valid   <= pop;
      frame_valid <= pop_valid;
      sched_avail <= announce_fire;
    end
  end

  always_ff @(posedge clk) begin
    pop_position <= {slot_offset[head_slot][5:4] + head_done[1:0], slot_offset[head_slot][3:0]};
    pop_count    <= head_last ? slot_last_count[head_slot] : 5'd16;
    pop_last     <= head_last;
    pop_abort    <= slot_aborted[head_slot];
    pop_empty    <= !slot_has_payload[head_slot] || slot_aborted[head_slot];
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < FLIT_BYTES; b++) begin
      frame_data[8*b +: 8] <= (!pop_empty && 5'(b) < pop_count) ? read_data[8*b +: 8] : 8'h00;
    end
    frame_position <= pop_position;
    frame_count    <= pop_count;
    frame_last     <= pop_last;
    frame_abort    <= pop_abort;
  end

  // counters
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      framed_count  <= '0;
      dropped_count <= '0;
      aborted_count <= '0;
    end else begin
      if (create) begin
        framed_count <= framed_count + 1'b1;
      end
      if (alloc_rsp_valid && !alloc_rsp_grant) begin
        dropped_count <= dropped_count + 1'b1;
      end
      if (granted_out && slot_aborted[head_slot]) begin
        aborted_count <= aborted_count + 1'b1;
      end
    end
  end

  // invariants
  pop_granted: assert property (@(posedge clk) disable iff (!reset_n)
    pop |-> head_granted);

  pop_announced: assert property (@(posedge clk) disable iff (!reset_n)
    pop |-> announce != head || announce_done > head_done);

  pop_in_run: assert property (@(posedge clk) disable iff (!reset_n)
    pop_reads |-> buffer_run || buffer_abort);

  answer_asked: assert property (@(posedge clk) disable iff (!reset_n)
    alloc_rsp_valid |-> alloc_req_valid && undecided);

  two_granted: assert property (@(posedge clk) disable iff (!reset_n)
    granted_count <= 2'd2);

endmodule
