// Pop scheduler. Each port keeps up to two granted messages here, with the
// needs of the next pop worked out ahead: a bank frame for a merge or a new
// tail, an east-edge slot for a completed line and the tail-update slot for a
// last pop. A port pops only when all of them are free at their fixed offsets
// after the pop, so the datapath behind the pop never stalls; the staging cache
// and the egress keep the reservations in tables indexed by time. A message
// pops ahead of its predecessor on the queue except where it needs the queue:
// its completing pop of a shared line is then held at the top and joined by
// the predecessor's last pop, and its last pop waits.

module pop_scheduler
  import rbp_pkg::*;
#(
  parameter int BANKS = STAGING_BANKS
) (
  input  logic                                 clk,
  input  logic                                 rst_n,

  // grant records from the allocator
  input  logic                                 grant_valid,
  input  logic [1:0]                           grant_port,
  input  logic [QUEUE_BITS-1:0]                grant_queue,
  input  logic [POINTER_BITS-1:0]              grant_tail,
  input  logic [LENGTH_BITS-1:0]               grant_length,
  input  logic [SIZE_BITS-1:0]                 grant_size,
  input  logic [BASE_BITS-1:0]                 grant_base,

  // staged fill clearing
  input  logic                                 clear_valid,
  input  logic [QUEUE_BITS-1:0]                clear_queue,
  output logic                                 clear_ready,

  // partitions, after the top's input registers
  input  logic [3:0]                           sched_avail,
  input  logic [3:0]                           sched_header,
  input  logic [3:0]                           line_valid,
  output logic [3:0]                           sched_pop,

  // snoops taken by the snoop unit
  input  logic                                 snoop_request_valid,
  input  logic [QUEUE_BITS-1:0]                snoop_request_queue,
  input  logic [LINE_POINTER_BITS-1:0]         snoop_request_line,

  // bank frames
  output logic                                 frame_phase,
  output logic [BANKS-1:0]                     frame_reserve_valid,
  output logic [BANKS-1:0]                     frame_reserve_clear,
  output logic [BANKS-1:0][1:0]                frame_reserve_port,
  output logic [BANKS-1:0][QUEUE_BITS-1:0]     frame_reserve_queue,
  output logic [BANKS-1:0]                     frame_reserve_read,
  output logic [BANKS-1:0]                     frame_reserve_write,
  output logic [BANKS-1:0]                     frame_reserve_spill,
  output logic [BANKS-1:0][18:0]               frame_reserve_index,
  output logic [BANKS-1:0]                     frame_reserve_join,
  output logic [BANKS-1:0][1:0]                frame_reserve_join_port,
  output logic                                 snoop_reserve_valid,
  output logic [QUEUE_BITS-1:0]                snoop_reserve_queue,
  output logic [LINE_POINTER_BITS-1:0]         snoop_reserve_line,

  // east-edge slots, 14, 15 and 16 cycles after the decision
  output logic [2:0]                           line_reserve_valid,
  output logic [2:0][2:0]                      line_reserve_source,
  output logic [2:0][BASE_BITS-1:0]            line_reserve_address,
  output logic [2:0][QUEUE_BITS-1:0]           line_reserve_queue,
  output logic [2:0][LINE_POINTER_BITS-1:0]    line_reserve_line,
  output logic                                 tail_reserve_valid,
  output logic [1:0]                           tail_reserve_port,
  output logic [QUEUE_BITS-1:0]                tail_reserve_queue,
  output logic [POINTER_BITS-1:0]              tail_reserve_pointer,
  output logic [3:0]                           holder_load,
  output logic [2:0][MESSAGE_SERIAL_BITS-1:0]  line_reserve_serial,
  output logic [MESSAGE_SERIAL_BITS-1:0]       tail_reserve_serial,
  output logic [3:0]                           held_load
);

  localparam int PORTS = 4;
  localparam int SLOTS = 2 * PORTS;
  localparam logic [1:0] BANK_MASK = 2'(BANKS - 1);

  // A partition may announce every pop of its two granted messages ahead,
  // zero-filled pops of an aborted message among them: 2 x 4,096 at most.
  localparam int AVAILABLE_BITS = 14;

  // The decision in cycle D is the pop in D+2; line_* reaches the top's input
  // register in D+9, which is when the port's line holder is loaded.
  localparam int DECISION_TO_RECORD = 9;

  // A port that lost a read edge becomes urgent at the third cycle after it,
  // when a snoop has held the bank's edge between, and after 16 in any case.
  localparam logic [3:0] SNOOPED_WAIT_AGE = 4'd2;
  localparam logic [3:0] LONG_WAIT_AGE = 4'd15;

  typedef struct packed {
    logic last;
    logic complete;
    logic frame;
    logic read;
    logic write;
    logic spill;
    logic east_bank;
    logic east_holder;
  } needs_t;

  // Needs of the pop whose first byte sits at line position `position` with
  // `remaining` bytes of the message left. `first` marks the message's first
  // line when the message does not start on a line boundary.
  function automatic needs_t pop_needs(
    input logic [LENGTH_BITS-1:0] remaining,
    input logic [5:0]             position,
    input logic                   first
  );
    needs_t     needs;
    logic       last;
    logic [4:0] count;
    logic [6:0] sum;
    logic       complete;
    logic       empty;
    logic       merge;
    logic       spill;
    logic       new_tail;

    last     = remaining <= LENGTH_BITS'(FLIT_BYTES);
    count    = last ? remaining[4:0] : 5'(FLIT_BYTES);
    sum      = {1'b0, position} + {2'b00, count};
    complete = sum[6];
    empty    = count == 5'd0;
    merge    = first && (complete || (last && !empty));
    spill    = last && complete && (sum[5:0] != 6'd0);
    new_tail = last && !complete && !first && !empty;

    needs.last        = last;
    needs.complete    = complete;
    needs.frame       = merge || spill || new_tail;
    needs.read        = merge;
    needs.write       = spill || (merge && !complete) || new_tail;
    needs.spill       = spill;
    needs.east_bank   = complete && first;
    needs.east_holder = complete && !first;
    return needs;
  endfunction

  // message slots, two per port
  logic [SLOTS-1:0]                          slot_valid;
  logic [SLOTS-1:0]                          slot_before_valid;
  logic [SLOTS-1:0][2:0]                     slot_before;
  logic [SLOTS-1:0]                          slot_plain_end;
  logic [SLOTS-1:0]                          slot_joins;
  logic [SLOTS-1:0][1:0]                     slot_join_port;
  logic [SLOTS-1:0]                          slot_finishing;
  logic [SLOTS-1:0]                          slot_fresh;
  logic [SLOTS-1:0][SLOTS-1:0]               slot_wait;
  logic [SLOTS-1:0][QUEUE_BITS-1:0]          slot_queue;
  logic [SLOTS-1:0][BASE_BITS-1:0]           slot_base;
  logic [SLOTS-1:0][SIZE_BITS-1:0]           slot_size;
  logic [SLOTS-1:0][POINTER_BITS-1:0]        slot_end;
  logic [SLOTS-1:0][LENGTH_BITS-1:0]         slot_remaining;
  logic [SLOTS-1:0][5:0]                     slot_position;
  logic [SLOTS-1:0]                          slot_first;
  logic [SLOTS-1:0][LINE_POINTER_BITS-1:0]   slot_line;
  needs_t [SLOTS-1:0]                        slot_needs;
  needs_t [SLOTS-1:0]                        slot_next_needs;
  logic [SLOTS-1:0][BASE_BITS-1:0]           slot_address;

  // per-port state
  logic [PORTS-1:0]                          head;
  logic [PORTS-1:0][AVAILABLE_BITS-1:0]      available;
  logic [PORTS-1:0][2:0]                     idle_history;
  logic [PORTS-1:0][2:0]                     holder_wait;
  logic [1:0]                                first_port;
  logic [PORTS-1:0]                          edge_waiting;
  logic [PORTS-1:0]                          edge_snooped;
  logic [PORTS-1:0][3:0]                     edge_wait_age;
  logic [PORTS-1:0]                          urgent;
  logic [PORTS-1:0][PORTS-1:0]               waited_longer;
  logic [PORTS-1:0]                          wait_stays;
  logic [PORTS-1:0]                          wait_starts;
  logic [PORTS-1:0]                          wait_snoop;
  logic [PORTS-1:0][3:0]                     wait_age_next;
  // The lead port stays a named net, so that the released decision logic
  // takes it in place of first_port's output.
  (* keep *) logic [1:0]                     lead_port;

  // occupancy of the next frame edges and east slots
  logic [BANKS-1:0]                          horizon_busy;
  logic [BANKS-1:0]                          beyond_busy;
  logic                                      east_busy_14;
  logic                                      east_busy_15;

  logic                                      clear_pending;
  logic [QUEUE_BITS-1:0]                     clear_held_queue;

  // head of each port
  logic [SLOTS-1:0]                          slot_free;
  logic [SLOTS-1:0]                          slot_hold;
  logic [SLOTS-1:0]                          slot_ready;
  logic [PORTS-1:0][2:0]                     head_slot;
  needs_t [PORTS-1:0]                        head_needs;
  logic [PORTS-1:0][QUEUE_BITS-1:0]          head_queue;
  logic [PORTS-1:0][1:0]                     head_bank;
  logic [PORTS-1:0][BASE_BITS-1:0]           head_address;
  logic [PORTS-1:0][LINE_POINTER_BITS-1:0]   head_line;
  logic [PORTS-1:0][18:0]                    head_index;
  logic [PORTS-1:0][POINTER_BITS-1:0]        head_end;
  logic [PORTS-1:0]                          head_hold;
  logic [PORTS-1:0]                          head_join;
  logic [PORTS-1:0][1:0]                     head_join_port;

  // decision
  logic [PORTS-1:0]                          want;
  logic [PORTS-1:0]                          feasible;
  logic [PORTS-1:0][PORTS-1:0]               ahead;
  logic [PORTS-1:0]                          claim_frame;
  logic [PORTS-1:0]                          claim_tail;
  logic [PORTS-1:0]                          claim_fixed;
  logic [PORTS-1:0]                          claim_holder;
  logic [PORTS-1:0][1:0]                     holder_rank;
  logic [PORTS-1:0][2:0]                     holder_offset;
  logic [PORTS-1:0]                          grant;
  logic [BANKS-1:0]                          clear_place;
  logic [3:0]                                bank_open;
  logic [1:0]                                clear_bank;
  logic [1:0]                                snoop_bank;
  logic                                      fixed_claimed;
  logic                                      open_14;
  logic                                      open_15;
  logic [2:0]                                fixed_offset;

  // grant target slot
  logic [2:0]                                grant_slot;
  logic [SLOTS-1:0]                          grant_wait;
  logic                                      grant_before_valid;
  logic [2:0]                                grant_before;
  logic                                      grant_plain_end;
  needs_t                                    grant_needs;

  // reservations, one cycle after the decision
  logic [BANKS-1:0]                        frame_next_valid;
  logic [BANKS-1:0][1:0]                   frame_next_port;
  logic [BANKS-1:0][QUEUE_BITS-1:0]        frame_next_queue;
  logic [BANKS-1:0]                        frame_next_read;
  logic [BANKS-1:0]                        frame_next_write;
  logic [BANKS-1:0]                        frame_next_spill;
  logic [BANKS-1:0][18:0]                  frame_next_index;
  logic [BANKS-1:0]                        frame_next_join;
  logic [BANKS-1:0][1:0]                   frame_next_join_port;
  logic [2:0]                              line_next_valid;
  logic [2:0][2:0]                         line_next_source;
  logic [2:0][BASE_BITS-1:0]               line_next_address;
  logic [2:0][QUEUE_BITS-1:0]              line_next_queue;
  logic [2:0][LINE_POINTER_BITS-1:0]       line_next_line;
  logic                                    tail_next_valid;
  logic [1:0]                              tail_next_port;
  logic [QUEUE_BITS-1:0]                   tail_next_queue;
  logic [POINTER_BITS-1:0]                 tail_next_pointer;

  // registered decisions
  logic [PORTS-1:0][DECISION_TO_RECORD-1:0]  pop_pipe;
  logic [PORTS-1:0][DECISION_TO_RECORD-1:0]  holder_pipe;
  logic [PORTS-1:0][DECISION_TO_RECORD-1:0]  held_pipe;

  // Readiness is found for every slot and then selected by the head, to
  // keep the head select off the front of the decision. A pop that needs
  // nothing of the queue goes at once. A completing pop of the first line
  // is held when the message before it on the queue will end in a plain new
  // tail and its next pop is not that one, so the two are never decided in
  // one cycle. Every other pop waits for all earlier messages of the queue.
  always_comb begin
    for (int j = 0; j < SLOTS; j++) begin
      logic [2:0] earlier;
      logic       before_open;

      earlier     = slot_before[j];
      before_open = slot_before_valid[j] && slot_valid[earlier] && !slot_finishing[earlier]
                 && slot_plain_end[earlier] && !slot_needs[earlier].last && !slot_joins[earlier];

      slot_free[j]  = !slot_needs[j].frame && !slot_needs[j].last;
      slot_hold[j]  = (slot_wait[j] != '0) && slot_needs[j].read && slot_needs[j].complete && !slot_needs[j].last
                   && before_open;
      slot_ready[j] = slot_valid[j] && !slot_finishing[j] && !slot_fresh[j]
                   && ((slot_wait[j] == '0) || slot_free[j] || slot_hold[j])
                   && !(clear_pending && (slot_queue[j] == clear_held_queue));
    end
  end

  // Head of each port. A held pop takes no frame and no east slot. A last
  // pop that joins its successor's held bytes completes the line without a
  // read or a data write, goes east from the bank and leaves fill 0.
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      head_slot[p]      = 3'(2 * p) + {2'b00, head[p]};
      head_hold[p]      = slot_hold[head_slot[p]];
      head_join[p]      = slot_joins[head_slot[p]] && slot_needs[head_slot[p]].last;
      head_join_port[p] = slot_join_port[head_slot[p]];
      head_queue[p]     = slot_queue[head_slot[p]];
      head_bank[p]      = head_queue[p][1:0] & BANK_MASK;
      head_line[p]      = slot_line[head_slot[p]];
      head_end[p]       = slot_end[head_slot[p]];
      head_address[p]   = slot_address[head_slot[p]];

      head_needs[p]           = slot_needs[head_slot[p]];
      head_needs[p].frame     = head_needs[p].frame && !head_hold[p];
      head_needs[p].east_bank = (head_needs[p].east_bank && !head_hold[p]) || head_join[p];
      head_needs[p].read      = head_needs[p].read && !head_hold[p];
      head_needs[p].write     = head_needs[p].write && !head_join[p];

      head_index[p] = (head_needs[p].last && !head_join[p]) ? {head_end[p][5:0], head_end[p][POINTER_BITS-1:6]} : 19'd0;
    end
  end

  // what each port could take on its own
  always_comb begin
    clear_bank = clear_held_queue[1:0] & BANK_MASK;
    bank_open = 4'b0000;
    for (int b = 0; b < BANKS; b++) begin
      clear_place[b] = clear_pending && (clear_bank == 2'(b)) && !horizon_busy[b];
      bank_open[b]   = !horizon_busy[b] && !clear_place[b];
    end

    fixed_offset = frame_phase ? 3'b010 : 3'b001;

    for (int p = 0; p < PORTS; p++) begin
      logic header_gap;

      header_gap = sched_header[p] && (idle_history[p] == 3'b000);
      want[p]    = slot_ready[head_slot[p]] && (available[p] != '0) && !header_gap;

      feasible[p] = want[p]
                 && (!head_needs[p].frame || bank_open[head_bank[p]])
                 && (!head_needs[p].east_bank || (frame_phase ? !east_busy_15 : !east_busy_14))
                 && (!head_needs[p].east_holder || (holder_wait[p] == 3'd0));
    end
  end

  // Priority. The order turns every cycle, from first_port. Under a snoop
  // flood a bank's free read edges come every fourth cycle, in step with it,
  // so the same port would lead at each of them. A port that claimed a read
  // edge and did not pop therefore becomes urgent, and the urgent port that
  // has waited longest leads the order in place of first_port.
  always_comb begin
    logic [PORTS-1:0] longest;

    lead_port = first_port;
    for (int p = 0; p < PORTS; p++) begin
      longest[p] = urgent[p];
      for (int q = 0; q < PORTS; q++) begin
        if ((q != p) && urgent[q] && !waited_longer[p][q]) begin
          longest[p] = 1'b0;
        end
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      if (longest[p]) begin
        lead_port = 2'(p);
      end
    end

    // ahead[p][q] when port q is served before port p
    for (int p = 0; p < PORTS; p++) begin
      for (int q = 0; q < PORTS; q++) begin
        ahead[p][q] = (2'(q) - lead_port) < (2'(p) - lead_port);
      end
    end
  end

  // Read-edge waits. A wait ends when the port pops or stops wanting to.
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      wait_stays[p]    = want[p] && !grant[p];
      wait_starts[p]   = wait_stays[p] && !edge_waiting[p] && claim_frame[p];
      wait_snoop[p]    = snoop_request_valid && (snoop_bank == head_bank[p]);
      wait_age_next[p] = (edge_wait_age[p] == LONG_WAIT_AGE) ? LONG_WAIT_AGE : edge_wait_age[p] + 4'd1;
    end
  end

  // urgent and waited_longer are registers, so that the lead port comes
  // only a few gates after first_port.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      edge_waiting  <= '0;
      edge_snooped  <= '0;
      edge_wait_age <= '0;
      urgent        <= '0;
      waited_longer <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        if (!wait_stays[p]) begin
          edge_waiting[p]  <= 1'b0;
          edge_snooped[p]  <= 1'b0;
          edge_wait_age[p] <= '0;
          urgent[p]        <= 1'b0;
        end else if (edge_waiting[p]) begin
          edge_snooped[p]  <= edge_snooped[p] || wait_snoop[p];
          edge_wait_age[p] <= wait_age_next[p];
          urgent[p]        <= ((edge_snooped[p] || wait_snoop[p]) && (wait_age_next[p] >= SNOOPED_WAIT_AGE))
                           || (wait_age_next[p] == LONG_WAIT_AGE);
        end else if (wait_starts[p]) begin
          edge_waiting[p] <= 1'b1;
          edge_snooped[p] <= wait_snoop[p] || beyond_busy[head_bank[p]];
        end

        // A port that starts waiting is behind every port already waiting,
        // and ports that start together are taken in port order.
        for (int q = 0; q < PORTS; q++) begin
          if (wait_starts[p] && wait_starts[q]) begin
            waited_longer[p][q] <= p < q;
          end else if (wait_starts[p]) begin
            waited_longer[p][q] <= 1'b0;
          end else if (wait_starts[q]) begin
            waited_longer[p][q] <= 1'b1;
          end
        end
      end
    end
  end

  // Each shared resource goes to the first claimant. A port that wins one
  // resource but loses another does not pop, and its claim is not passed on.
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      claim_frame[p]  = feasible[p] && head_needs[p].frame;
      claim_tail[p]   = feasible[p] && head_needs[p].last;
      claim_fixed[p]  = feasible[p] && head_needs[p].east_bank;
      claim_holder[p] = feasible[p] && head_needs[p].east_holder;
    end

    fixed_claimed = |claim_fixed;
    open_14       = !east_busy_14 && !(fixed_claimed && !frame_phase);
    open_15       = !east_busy_15 && !(fixed_claimed && frame_phase);

    for (int p = 0; p < PORTS; p++) begin
      logic lose_frame;
      logic lose_tail;
      logic lose_fixed;
      logic holder_fits;

      lose_frame     = 1'b0;
      lose_tail      = 1'b0;
      lose_fixed     = 1'b0;
      holder_rank[p] = 2'd0;
      for (int q = 0; q < PORTS; q++) begin
        if (ahead[p][q]) begin
          lose_frame     = lose_frame || (claim_frame[q] && (head_bank[q] == head_bank[p]));
          lose_tail      = lose_tail || claim_tail[q];
          lose_fixed     = lose_fixed || claim_fixed[q];
          holder_rank[p] = holder_rank[p] + {1'b0, claim_holder[q]};
        end
      end

      // the rank'th open slot among 14, 15 and 16 (16 is always open)
      case (holder_rank[p])
        2'd0:    holder_offset[p] = open_14 ? 3'b001 : (open_15 ? 3'b010 : 3'b100);
        2'd1:    holder_offset[p] = (open_14 && open_15) ? 3'b010 : ((open_14 || open_15) ? 3'b100 : 3'b000);
        2'd2:    holder_offset[p] = (open_14 && open_15) ? 3'b100 : 3'b000;
        default: holder_offset[p] = 3'b000;
      endcase
      holder_fits = holder_offset[p] != 3'b000;

      grant[p] = feasible[p]
              && !(head_needs[p].frame && lose_frame)
              && !(head_needs[p].last && lose_tail)
              && !(head_needs[p].east_bank && lose_fixed)
              && !(head_needs[p].east_holder && !holder_fits);
    end
  end

  // Host address of each slot's current line. It is worked out for every slot
  // rather than for each port's head, to keep the head select out of the adder.
  always_comb begin
    for (int j = 0; j < SLOTS; j++) begin
      logic [LINE_POINTER_BITS-1:0] line_offset;

      line_offset     = slot_line[j] & ~({LINE_POINTER_BITS{1'b1}} << slot_size[j]);
      slot_address[j] = slot_base[j] + BASE_BITS'(line_offset);
    end
  end

  // next pop of every slot, in case it pops now
  always_comb begin
    for (int j = 0; j < SLOTS; j++) begin
      slot_next_needs[j] = pop_needs(slot_remaining[j] - LENGTH_BITS'(FLIT_BYTES),
                                     slot_position[j] + 6'(FLIT_BYTES),
                                     slot_first[j] && !slot_needs[j].complete);
    end
  end

  // grant target: the head slot if it is empty, else the other one
  always_comb begin
    logic head_taken;

    head_taken = slot_valid[3'(2 * int'(grant_port)) + {2'b00, head[grant_port]}];
    grant_slot = 3'(2 * int'(grant_port)) + {2'b00, head[grant_port] ^ head_taken};
    // A finishing slot clears its waiters at this very edge, so it is left
    // out. Its successor cannot pop before its first sched_avail, which is
    // several cycles after the grant.
    for (int j = 0; j < SLOTS; j++) begin
      grant_wait[j] = slot_valid[j] && !slot_finishing[j] && (slot_queue[j] == grant_queue);
    end
    grant_needs = pop_needs(grant_length, grant_tail[5:0], grant_tail[5:0] != 6'd0);

    // the message just before on the queue: the one no other waits behind
    grant_before_valid = 1'b0;
    grant_before       = 3'd0;
    for (int k = 0; k < SLOTS; k++) begin
      logic youngest;

      youngest = grant_wait[k];
      for (int m = 0; m < SLOTS; m++) begin
        if (grant_wait[m] && slot_wait[m][k]) begin
          youngest = 1'b0;
        end
      end
      if (youngest) begin
        grant_before_valid = 1'b1;
        grant_before       = 3'(k);
      end
    end
  end

  // A message ends in a plain new tail when its last flit carries at least one
  // byte, stays inside a line it did not start inside and does not complete it.
  always_comb begin
    logic [5:0] finish;
    logic [4:0] last_count;
    logic       leaves_first;

    finish          = grant_tail[5:0] + grant_length[5:0];
    last_count      = (grant_length[3:0] == 4'd0) ? 5'd16 : {1'b0, grant_length[3:0]};
    leaves_first    = (grant_tail[5:0] == 6'd0) || (grant_length[LENGTH_BITS-1:6] != '0)
                   || (({1'b0, grant_tail[5:0]} + {1'b0, grant_length[5:0]}) >= 7'd64);
    grant_plain_end = (grant_length != '0) && (finish != 6'd0) && (finish >= {1'b0, last_count}) && leaves_first;
  end

  // Slot control. A slot whose last pop was decided in D is kept, finishing,
  // through D+1, so that a later message of its queue waits on it until D+2.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid        <= '0;
      slot_finishing    <= '0;
      slot_fresh        <= '0;
      slot_wait         <= '0;
      slot_before_valid <= '0;
      slot_before       <= '0;
      slot_plain_end    <= '0;
      slot_joins        <= '0;
      slot_join_port    <= '0;
      head              <= '0;
    end else begin
      slot_fresh <= '0;

      for (int j = 0; j < SLOTS; j++) begin
        if (slot_finishing[j]) begin
          slot_valid[j]     <= 1'b0;
          slot_finishing[j] <= 1'b0;
          slot_joins[j]     <= 1'b0;
        end
        for (int k = 0; k < SLOTS; k++) begin
          if (slot_finishing[k]) begin
            slot_wait[j][k] <= 1'b0;
          end
        end
        if (slot_finishing[slot_before[j]]) begin
          slot_before_valid[j] <= 1'b0;
        end
      end

      for (int p = 0; p < PORTS; p++) begin
        if (grant[p] && head_needs[p].last) begin
          slot_finishing[head_slot[p]] <= 1'b1;
          head[p]                      <= !head[p];
        end
        if (grant[p] && head_hold[p]) begin
          slot_joins[slot_before[head_slot[p]]]     <= 1'b1;
          slot_join_port[slot_before[head_slot[p]]] <= 2'(p);
        end
      end

      if (grant_valid) begin
        slot_valid[grant_slot]        <= 1'b1;
        slot_fresh[grant_slot]        <= 1'b1;
        slot_wait[grant_slot]         <= grant_wait;
        slot_before_valid[grant_slot] <= grant_before_valid;
        slot_before[grant_slot]       <= grant_before;
        slot_plain_end[grant_slot]    <= grant_plain_end;
        slot_joins[grant_slot]        <= 1'b0;
      end
    end
  end

  // slot contents
  always_ff @(posedge clk) begin
    for (int j = 0; j < SLOTS; j++) begin
      logic popped;

      popped = grant[j / 2] && (head[j / 2] == j[0]);
      if (grant_valid && (grant_slot == 3'(j))) begin
        slot_queue[j]     <= grant_queue;
        slot_base[j]      <= grant_base;
        slot_size[j]      <= grant_size;
        slot_remaining[j] <= grant_length;
        slot_position[j]  <= grant_tail[5:0];
        slot_first[j]     <= grant_tail[5:0] != 6'd0;
        slot_line[j]      <= grant_tail[POINTER_BITS-1:6];
        slot_needs[j]     <= grant_needs;
      end else if (slot_fresh[j]) begin
        // the end pointer one cycle after the grant, before any pop
        slot_end[j] <= {slot_line[j], slot_position[j]} + POINTER_BITS'(slot_remaining[j]);
      end else if (popped && !slot_needs[j].last) begin
        slot_remaining[j] <= slot_remaining[j] - LENGTH_BITS'(FLIT_BYTES);
        slot_position[j]  <= slot_position[j] + 6'(FLIT_BYTES);
        slot_first[j]     <= slot_first[j] && !slot_needs[j].complete;
        slot_line[j]      <= slot_line[j] + LINE_POINTER_BITS'(slot_needs[j].complete);
        slot_needs[j]     <= slot_next_needs[j];
      end
    end
  end

  // per-port counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      available    <= '0;
      idle_history <= '1;
      holder_wait  <= '0;
      first_port   <= 2'd0;
      frame_phase  <= 1'b0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        available[p]    <= available[p] + AVAILABLE_BITS'(sched_avail[p]) - AVAILABLE_BITS'(grant[p]);
        idle_history[p] <= {idle_history[p][1:0], !grant[p]};
        // A line booked 15 or 16 cycles ahead keeps the port's holder until
        // then, past the load of a full line popped four cycles later. Full
        // lines of one port are at least four pops apart, so slot 14 needs
        // no wait.
        if (grant[p] && head_needs[p].east_holder) begin
          case (holder_offset[p])
            3'b010:  holder_wait[p] <= 3'd4;
            3'b100:  holder_wait[p] <= 3'd5;
            default: holder_wait[p] <= 3'd0;
          endcase
        end else if (holder_wait[p] != 3'd0) begin
          holder_wait[p] <= holder_wait[p] - 3'd1;
        end
      end
      first_port  <= first_port + 2'd1;
      frame_phase <= !frame_phase;
    end
  end

  // Occupancy. A pop decided in D reads its bank at the even edge of D+10 and
  // D+11 (the horizon); a snoop taken by the snoop unit reads at the even edge
  // after that. With frame_phase high the horizon stays the same edge in D+1.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      horizon_busy <= '0;
      beyond_busy  <= '0;
      east_busy_14 <= 1'b0;
      east_busy_15 <= 1'b0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        logic taken;
        logic snooped;

        taken   = clear_place[b];
        for (int p = 0; p < PORTS; p++) begin
          taken = taken || (grant[p] && head_needs[p].frame && (head_bank[p] == 2'(b)));
        end
        snooped = snoop_request_valid && (snoop_bank == 2'(b));

        if (frame_phase) begin
          horizon_busy[b] <= horizon_busy[b] || taken;
          beyond_busy[b]  <= beyond_busy[b] || snooped;
        end else begin
          horizon_busy[b] <= beyond_busy[b] || snooped;
          beyond_busy[b]  <= 1'b0;
        end
      end
      east_busy_14 <= east_busy_15 || line_next_valid[1];
      east_busy_15 <= line_next_valid[2];
    end
  end

  assign snoop_bank = snoop_request_queue[1:0] & BANK_MASK;

  // clearing requests
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_pending <= 1'b0;
    end else if (clear_valid && !clear_pending) begin
      clear_pending <= 1'b1;
    end else if (|clear_place) begin
      clear_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (clear_valid && !clear_pending) begin
      clear_held_queue <= clear_queue;
    end
  end

  assign clear_ready = !clear_pending;

  // reservation payloads
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      frame_next_valid[b] = clear_place[b];
      frame_next_port[b]  = 2'd0;
      frame_next_queue[b] = clear_place[b] ? clear_held_queue : '0;
      frame_next_read[b]  = 1'b0;
      frame_next_write[b] = 1'b0;
      frame_next_spill[b] = 1'b0;
      frame_next_index[b] = 19'd0;
      frame_next_join[b]      = 1'b0;
      frame_next_join_port[b] = 2'd0;
      for (int p = 0; p < PORTS; p++) begin
        if (grant[p] && head_needs[p].frame && (head_bank[p] == 2'(b))) begin
          frame_next_join[b]      = head_join[p];
          frame_next_join_port[b] = head_join_port[p];
          frame_next_valid[b] = 1'b1;
          frame_next_port[b]  = 2'(p);
          frame_next_queue[b] = head_queue[p];
          frame_next_read[b]  = head_needs[p].read;
          frame_next_write[b] = head_needs[p].write;
          frame_next_spill[b] = head_needs[p].spill;
          frame_next_index[b] = head_index[p];
        end
      end
    end

    for (int i = 0; i < 3; i++) begin
      line_next_valid[i]   = 1'b0;
      line_next_source[i]  = 3'd0;
      line_next_address[i] = '0;
      line_next_queue[i]   = '0;
      line_next_line[i]    = '0;
      for (int p = 0; p < PORTS; p++) begin
        logic from_bank;
        logic from_holder;

        from_bank   = head_needs[p].east_bank && fixed_offset[i];
        from_holder = head_needs[p].east_holder && holder_offset[p][i];
        if (grant[p] && (from_bank || from_holder)) begin
          line_next_valid[i]   = 1'b1;
          line_next_source[i]  = from_bank ? {1'b1, head_bank[p]} : {1'b0, 2'(p)};
          line_next_address[i] = head_address[p];
          line_next_queue[i]   = head_queue[p];
          line_next_line[i]    = head_line[p];
        end
      end
    end

    tail_next_valid   = 1'b0;
    tail_next_port    = 2'd0;
    tail_next_queue   = '0;
    tail_next_pointer = '0;
    for (int p = 0; p < PORTS; p++) begin
      if (grant[p] && head_needs[p].last) begin
        tail_next_valid   = 1'b1;
        tail_next_port    = 2'(p);
        tail_next_queue   = head_queue[p];
        tail_next_pointer = head_end[p];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sched_pop           <= '0;
      frame_reserve_valid <= '0;
      frame_reserve_clear <= '0;
      snoop_reserve_valid <= 1'b0;
      line_reserve_valid  <= '0;
      tail_reserve_valid  <= 1'b0;
      pop_pipe            <= '0;
      holder_pipe         <= '0;
      held_pipe           <= '0;
    end else begin
      sched_pop           <= grant;
      frame_reserve_valid <= frame_next_valid;
      frame_reserve_clear <= clear_place;
      snoop_reserve_valid <= snoop_request_valid;
      line_reserve_valid  <= line_next_valid;
      tail_reserve_valid  <= tail_next_valid;
      for (int p = 0; p < PORTS; p++) begin
        pop_pipe[p]    <= {pop_pipe[p][DECISION_TO_RECORD-2:0], grant[p]};
        holder_pipe[p] <= {holder_pipe[p][DECISION_TO_RECORD-2:0], grant[p] && head_needs[p].east_holder};
        held_pipe[p]   <= {held_pipe[p][DECISION_TO_RECORD-2:0], grant[p] && head_hold[p]};
      end
    end
  end

  always_ff @(posedge clk) begin
    frame_reserve_port      <= frame_next_port;
    frame_reserve_queue     <= frame_next_queue;
    frame_reserve_read      <= frame_next_read;
    frame_reserve_write     <= frame_next_write;
    frame_reserve_spill     <= frame_next_spill;
    frame_reserve_index     <= frame_next_index;
    frame_reserve_join      <= frame_next_join;
    frame_reserve_join_port <= frame_next_join_port;
    snoop_reserve_queue     <= snoop_request_queue;
    snoop_reserve_line      <= snoop_request_line;
    line_reserve_source     <= line_next_source;
    line_reserve_address    <= line_next_address;
    line_reserve_queue      <= line_next_queue;
    line_reserve_line       <= line_next_line;
    tail_reserve_port       <= tail_next_port;
    tail_reserve_queue      <= tail_next_queue;
    tail_reserve_pointer    <= tail_next_pointer;
  end

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      holder_load[p] = holder_pipe[p][DECISION_TO_RECORD-1];
      held_load[p]   = held_pipe[p][DECISION_TO_RECORD-1];
    end
  end

  // checks

  // Allocation order of the message that makes each booking. Pointers of a
  // queue alias across a reset of its pointers, so the egress tells the
  // messages apart by this number.
  logic [MESSAGE_SERIAL_BITS-1:0]            grant_serial;
  logic [SLOTS-1:0][MESSAGE_SERIAL_BITS-1:0] slot_serial;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_serial <= '0;
    end else if (grant_valid) begin
      grant_serial <= grant_serial + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (grant_valid) begin
      slot_serial[grant_slot] <= grant_serial;
    end
  end

  always_ff @(posedge clk) begin
    tail_reserve_serial <= '0;
    for (int p = 0; p < PORTS; p++) begin
      if (grant[p] && head_needs[p].last) begin
        tail_reserve_serial <= slot_serial[head_slot[p]];
      end
    end
    for (int i = 0; i < 3; i++) begin
      line_reserve_serial[i] <= '0;
      for (int p = 0; p < PORTS; p++) begin
        if (grant[p] && ((head_needs[p].east_bank && fixed_offset[i]) || (head_needs[p].east_holder && holder_offset[p][i]))) begin
          line_reserve_serial[i] <= slot_serial[head_slot[p]];
        end
      end
    end
  end

  // A partition has at most two granted messages not fully popped.
  assert property (@(posedge clk) disable iff (!rst_n)
    grant_valid |-> !slot_valid[grant_slot]);

  // Every pop comes back as one line record, exactly at pop cycle 7.
  for (genvar p = 0; p < PORTS; p++) begin : g_record_check
    assert property (@(posedge clk) disable iff (!rst_n)
      line_valid[p] == pop_pipe[p][DECISION_TO_RECORD-1]);

    assert property (@(posedge clk) disable iff (!rst_n)
      !(sched_avail[p] && !grant[p] && (available[p] == '1)));
  end

  // A tail update never leaves ahead of an earlier message's on its queue:
  // a last pop is made only once every earlier message has made its own.
  for (genvar p = 0; p < PORTS; p++) begin : g_order_check
    assert property (@(posedge clk) disable iff (!rst_n)
      grant[p] && head_needs[p].last |-> (slot_wait[head_slot[p]] == '0));

    // A held pop has a predecessor that will join it with its last pop.
    assert property (@(posedge clk) disable iff (!rst_n)
      grant[p] && head_hold[p] |-> slot_before_valid[head_slot[p]] && !slot_joins[slot_before[head_slot[p]]]
                                   && !slot_needs[slot_before[head_slot[p]]].last);

    // A message with its successor's bytes held ends in a plain new tail.
    assert property (@(posedge clk) disable iff (!rst_n)
      grant[p] && head_join[p] |-> !slot_needs[head_slot[p]].complete && !slot_needs[head_slot[p]].read
                                   && slot_plain_end[head_slot[p]]);
  end

  // Snoops are spaced by the snoop unit so that their edge is always free.
  assert property (@(posedge clk) disable iff (!rst_n)
    snoop_request_valid |-> !beyond_busy[int'(snoop_bank) % BANKS]);

endmodule
