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
  output logic [FLIT_BYTES-1:0]       frame_mask,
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
  typedef logic [INDEX_BITS-1:0]    index_t;

  function automatic logic in_buffer(input sequence_t written, input sequence_t position);
    sequence_t distance;
    distance = written - position - 1'b1;
    return distance < sequence_t'(BUFFER_DEPTH);
  endfunction

  // message slots
  index_t     slot_last_index  [SLOTS];
  logic [4:0] slot_last_count  [SLOTS];
  sequence_t  slot_payload_seq [SLOTS];
  logic [5:0] slot_offset      [SLOTS];
  logic [SLOTS-1:0] slot_has_payload;
  logic [SLOTS-1:0] slot_decided;
  logic [SLOTS-1:0] slot_granted;
  logic [SLOTS-1:0] slot_aborted;

  slot_pointer_t head;
  slot_pointer_t tail;
  slot_pointer_t announce;
  slot_pointer_t newest;
  slot_pointer_t head_next;
  slot_pointer_t head_plus_one;
  slot_pointer_t announce_plus_one;
  logic [SLOT_BITS-1:0] head_slot;
  logic [SLOT_BITS-1:0] announce_slot;
  logic [SLOT_BITS-1:0] newest_slot;
  logic [SLOT_BITS-1:0] tail_slot;

  assign newest            = tail - 1'b1;
  assign head_plus_one     = head + 1'b1;
  assign announce_plus_one = announce + 1'b1;
  assign head_slot         = head[SLOT_BITS-1:0];
  assign announce_slot     = announce[SLOT_BITS-1:0];
  assign newest_slot       = newest[SLOT_BITS-1:0];
  assign tail_slot         = tail[SLOT_BITS-1:0];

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
  sequence_t consumed_q;

  // The consumed position is registered before it frees entries, which only delays their credits.
  assign consumed_seq     = queue_empty ? header_seq : read_seq;
  assign consumed_pointer = consumed_q[BUFFER_ADDR_BITS:0];

  always_ff @(posedge clk) begin
    if (!reset_n || buffer_flush) begin
      consumed_q <= '0;
    end else begin
      consumed_q <= consumed_seq;
    end
  end

  // The written pointer is at most the buffer depth ahead of the consumed one.
  logic [BUFFER_ADDR_BITS:0] buffered;

  assign buffered = written_pointer - consumed_pointer;

  always_ff @(posedge clk) begin
    written_seq <= consumed_q + sequence_t'(buffered);
  end

  // header reads
  logic header_fetch;
  logic header_parse;
  logic header_wanted;
  logic header_read;
  logic header_available;
  logic header_moved;
  logic create;

  // Availability is registered, so it is not used in the cycle after the header position moves.
  assign header_wanted = buffer_run && !header_fetch && !header_parse && !header_moved && !undecided
                         && !queue_full && header_available;
  assign header_read   = header_wanted && !pop;
  assign create        = header_parse && buffer_run;

  // The payload flit count is formed as the header is fetched, and the next header lies one past the
  // payload.
  sequence_t  header_flits;
  logic       header_has_payload;
  index_t     header_last_index;
  logic [4:0] header_last_count;
  sequence_t  header_seq_next;

  assign header_has_payload = alloc_req_length != '0;
  assign header_last_index  = header_has_payload ? index_t'(header_flits - 1'b1) : '0;
  assign header_last_count  = !header_has_payload          ? 5'd0
                            : alloc_req_length[3:0] == '0 ? 5'd16
                            : {1'b0, alloc_req_length[3:0]};
  assign header_seq_next    = header_seq + header_flits + 1'b1;

  // head of the queue
  index_t     head_left;
  logic [1:0] head_block;
  logic       head_exists;
  logic       head_last;
  logic       head_granted;
  logic       pop_reads;
  logic       read_available;
  logic       read_moved;
  logic       head_discardable;
  logic       head_skippable;
  logic       discard;
  logic       skip;
  logic       head_remove;
  logic       head_load;

  assign head_exists  = !queue_empty;
  assign head_granted = head_exists && slot_decided[head_slot] && slot_granted[head_slot];
  assign pop_reads    = pop && slot_has_payload[head_slot] && !slot_aborted[head_slot];

  // A dropped head is judged from registered flags, which stand only while the head and its read
  // position have not moved since, so discards and skips take every other cycle at most.
  assign discard = buffer_run && head_discardable && read_available && !read_moved;
  assign skip    = head_skippable && !read_moved;

  assign head_remove = ((pop || discard) && head_last) || skip;
  assign head_next   = head + head_remove;
  assign head_load   = create && tail == head_next;

  // announcements
  index_t announce_left;
  logic   announce_started;
  logic   announce_last;
  logic   announce_fire;
  logic   announce_behind;
  logic   announce_advance;
  logic   announce_available;
  logic   announce_granted;
  logic   announce_waiting;
  logic   announce_answered;
  logic   announce_free;

  // The cursor's slot is granted, and its pops need no flit in the buffer (aborted or empty). The
  // flags are registered from the slots' next state at the cursor's next place.
  assign announce_fire = (announce_granted || announce_answered)
                         && (announce_free || (buffer_run && announce_available));

  // A grant for the slot under the cursor starts its announcements in the cycle it arrives, because
  // the first pop of a message waits on this turnaround. Only the newest slot can wait for an answer.
  assign announce_answered = announce_waiting && alloc_rsp_valid && alloc_rsp_grant;

  // A dropped slot is passed in the cycle after it leaves the head, and a granted one once all its pops
  // are announced.
  assign announce_behind  = announce_plus_one == head;
  assign announce_advance = (announce_fire && announce_last) || announce_behind;

  // requests
  logic [1:0] granted_count;
  logic       request_start;
  logic       granted_in;
  logic       granted_out;

  // A request leaves with the header's parse, or later while two granted messages are unfinished.
  assign request_start = (parked || create) && granted_count < 2'd2 && buffer_run;
  assign granted_in    = alloc_rsp_valid && alloc_rsp_grant;
  assign granted_out   = pop && head_last;

  // queue pointers
  slot_pointer_t        tail_next;
  slot_pointer_t        announce_next;
  logic [SLOT_BITS-1:0] announce_next_slot;

  assign tail_next          = create ? tail + 1'b1 : (buffer_abort && parked) ? newest : tail;
  assign announce_next      = announce_advance ? announce_plus_one : announce;
  assign announce_next_slot = announce_next[SLOT_BITS-1:0];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      announce_granted <= 1'b0;
      announce_waiting <= 1'b0;
      announce_free    <= 1'b0;
    end else begin
      announce_granted <= announce_next != tail_next && slot_decided_next[announce_next_slot]
                          && slot_granted_next[announce_next_slot];
      announce_waiting <= announce_next != tail_next && !slot_decided_next[announce_next_slot];
      announce_free    <= slot_aborted_next[announce_next_slot] || !slot_has_payload_next[announce_next_slot];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head            <= '0;
      tail            <= '0;
      announce        <= '0;
      granted_count   <= '0;
      alloc_req_valid <= 1'b0;
    end else begin
      head          <= head_next;
      tail          <= tail_next;
      announce      <= announce_next;
      granted_count <= granted_count + granted_in - granted_out;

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
      slot_last_index[tail_slot]  <= header_last_index;
      slot_last_count[tail_slot]  <= header_last_count;
      slot_payload_seq[tail_slot] <= header_seq + 1'b1;
    end

    if (alloc_rsp_valid) begin
      slot_offset[newest_slot] <= alloc_rsp_offset;
    end
  end

  logic [SLOTS-1:0] slot_has_payload_next;
  logic [SLOTS-1:0] slot_decided_next;
  logic [SLOTS-1:0] slot_granted_next;
  logic [SLOTS-1:0] slot_aborted_next;

  always_comb begin
    slot_has_payload_next = slot_has_payload;
    slot_decided_next     = slot_decided;
    slot_granted_next     = slot_granted;
    slot_aborted_next     = slot_aborted;
    for (int i = 0; i < SLOTS; i++) begin
      if (create && tail_slot == SLOT_BITS'(i)) begin
        slot_has_payload_next[i] = header_has_payload;
        slot_decided_next[i]     = 1'b0;
        slot_aborted_next[i]     = 1'b0;
      end else begin
        if (alloc_rsp_valid && newest_slot == SLOT_BITS'(i)) begin
          slot_decided_next[i] = 1'b1;
          slot_granted_next[i] = alloc_rsp_grant;
        end
        if (buffer_abort) begin
          slot_aborted_next[i] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    slot_has_payload <= slot_has_payload_next;
    slot_decided     <= slot_decided_next;
    slot_granted     <= slot_granted_next;
    slot_aborted     <= slot_aborted_next;
  end

  // head cursor: pops or discards left after the next one, and the 16-byte block within the line
  // The last flags are kept beside the counts so that no pop waits on a zero test.
  always_ff @(posedge clk) begin
    if (head_load) begin
      head_left  <= header_last_index;
      head_last  <= header_last_index == '0;
      head_block <= '0;
    end else if (head_remove) begin
      head_left  <= slot_last_index[head_plus_one[SLOT_BITS-1:0]];
      head_last  <= slot_last_index[head_plus_one[SLOT_BITS-1:0]] == '0;
      head_block <= '0;
    end else if (pop || discard) begin
      head_left  <= head_left - 1'b1;
      head_last  <= head_left == index_t'(1);
      head_block <= head_block + 1'b1;
    end
  end

  // announcement cursor, reloaded from its slot until the first pop of the slot is announced
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      announce_started <= 1'b0;
    end else if (announce_advance) begin
      announce_started <= 1'b0;
    end else if (announce_fire) begin
      announce_started <= 1'b1;
    end
  end

  // The availability of the next announcement is found for each position the cursor can take, in
  // parallel, so that the announcement itself starts from a register.
  always_ff @(posedge clk) begin
    if (announce_advance) begin
      announce_left      <= slot_last_index[announce_plus_one[SLOT_BITS-1:0]];
      announce_last      <= slot_last_index[announce_plus_one[SLOT_BITS-1:0]] == '0;
      announce_seq       <= slot_payload_seq[announce_plus_one[SLOT_BITS-1:0]];
      announce_available <= in_buffer(written_seq, slot_payload_seq[announce_plus_one[SLOT_BITS-1:0]]);
    end else if (announce_fire) begin
      announce_left      <= announce_left - 1'b1;
      announce_last      <= announce_left == index_t'(1);
      announce_seq       <= announce_seq + 1'b1;
      announce_available <= in_buffer(written_seq, announce_seq + 1'b1);
    end else if (!announce_started) begin
      announce_left      <= slot_last_index[announce_slot];
      announce_last      <= slot_last_index[announce_slot] == '0;
      announce_seq       <= slot_payload_seq[announce_slot];
      announce_available <= in_buffer(written_seq, slot_payload_seq[announce_slot]);
    end else begin
      announce_available <= in_buffer(written_seq, announce_seq);
    end
  end

  // buffer positions
  always_ff @(posedge clk) begin
    if (!reset_n || buffer_flush) begin
      header_seq <= '0;
      read_seq   <= '0;
    end else begin
      if (create) begin
        header_seq <= header_seq_next;
      end

      // An aborted slot keeps the position where the new stream starts after the flush.
      if (head_load) begin
        read_seq <= header_seq + 1'b1;
      end else if (head_remove) begin
        if (head_plus_one != tail && !slot_aborted[head_plus_one[SLOT_BITS-1:0]]) begin
          read_seq <= slot_payload_seq[head_plus_one[SLOT_BITS-1:0]];
        end
      end else if (pop_reads || discard) begin
        read_seq <= read_seq + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      header_available <= 1'b0;
      header_moved     <= 1'b1;
      read_available   <= 1'b0;
      read_moved       <= 1'b1;
      head_discardable <= 1'b0;
      head_skippable   <= 1'b0;
    end else begin
      head_discardable <= head_exists && slot_decided[head_slot] && !slot_granted[head_slot]
                          && slot_has_payload[head_slot] && !slot_aborted[head_slot];
      head_skippable   <= head_exists && slot_decided[head_slot] && !slot_granted[head_slot]
                          && (!slot_has_payload[head_slot] || slot_aborted[head_slot]);
      header_available <= in_buffer(written_seq, header_seq);
      header_moved     <= create || buffer_flush;
      read_available   <= in_buffer(written_seq, read_seq);
      read_moved       <= head_remove || pop_reads || discard || create || buffer_flush;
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
      header_flits     <= sequence_t'(read_data[23:12]) + (read_data[11:8] != '0);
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
    pop_position <= {slot_offset[head_slot][5:4] + head_block, slot_offset[head_slot][3:0]};
    pop_count    <= head_last ? slot_last_count[head_slot] : 5'd16;
    pop_last     <= head_last;
    pop_abort    <= slot_aborted[head_slot];
    pop_empty    <= !slot_has_payload[head_slot] || slot_aborted[head_slot];
  end

  logic [FLIT_BYTES-1:0] pop_mask;

  always_comb begin
    for (int b = 0; b < FLIT_BYTES; b++) begin
      pop_mask[b] = 5'(b) < pop_count;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < FLIT_BYTES; b++) begin
      frame_data[8*b +: 8] <= (!pop_empty && pop_mask[b]) ? read_data[8*b +: 8] : 8'h00;
    end
    frame_position <= pop_position;
    frame_mask     <= pop_mask;
    frame_last     <= pop_last;
    frame_abort    <= pop_abort;
  end

  // counters
  event_counter u_framed (
    .clk       (clk),
    .reset_n   (reset_n),
    .increment (create),
    .count     (framed_count)
  );

  event_counter u_dropped (
    .clk       (clk),
    .reset_n   (reset_n),
    .increment (alloc_rsp_valid && !alloc_rsp_grant),
    .count     (dropped_count)
  );

  event_counter u_aborted (
    .clk       (clk),
    .reset_n   (reset_n),
    .increment (granted_out && slot_aborted[head_slot]),
    .count     (aborted_count)
  );

  // invariants
  pop_granted: assert property (@(posedge clk) disable iff (!reset_n)
    pop |-> head_granted);

  pop_announced: assert property (@(posedge clk) disable iff (!reset_n)
    pop |-> announce != head || (announce_started && announce_left < head_left));

  pop_in_run: assert property (@(posedge clk) disable iff (!reset_n)
    pop_reads |-> buffer_run || buffer_abort);

  answer_asked: assert property (@(posedge clk) disable iff (!reset_n)
    alloc_rsp_valid |-> alloc_req_valid && undecided);

  two_granted: assert property (@(posedge clk) disable iff (!reset_n)
    granted_count <= 2'd2);

endmodule
