Masham-RBP design review
========================

The plan was reviewed against the requirements by reviewers who had no part in
it. Each row below is a failing case they worked through, as it held for the
plan at the time, with the fix that the specification now carries and the test
or run that covers it. R1 to R11 and S1 to S6 are serious, M1 to M7 minor. S1
to S6 come from a second review of the fixed plan.

Bench runs are named by their plusarg (for example ``+test=rx_reset``). Layout
runs marked "to come" have not been run yet, and until they have, the row is
covered only by the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Port 0 has popped 20 of the 64 payload flits of a message for queue 7 when its rx reset comes. The message never ends, queue 7 keeps a tail already advanced past it, and every port that later sends to queue 7 stops.
     - serious
     - The core side completes every granted pop with zero data and posts the tail update with the abort flag.
     - +test=rx_reset, the protocol model
   * - R2
     - An rx reset moves the write pointer's Gray code through several bits at once, so the core side can read a count larger than the buffer and pop stale flits. A core reset alone replays old flits and returns credits the buffer cannot hold.
     - serious
     - A reset of either side freezes its pointer, and both pointers are cleared through a synchronised handshake. Credits come back only when both sides are out of reset.
     - +test=rx_reset, +test=core_reset, +test=reset_min
   * - R3
     - The single-port context macro needs a read and a write per grant, so it cannot grant every cycle. A grant that read enable = 1 writes the word back after a ring write of enable = 0 and undoes it.
     - serious
     - Tails sit in a macro written only by the allocator, base, size and enable in another. Ring commands pass through the allocator's slots. The short-message limit is derived at one grant every two cycles.
     - +test=ring, +test=workload
   * - R4
     - The last partial line of a queue cannot be released while it is staged, so a message a few bytes shorter than the queue never fits and its port stops. With the tail on a line boundary a full queue also reads as empty.
     - serious
     - Pointers carry a wrap bit, and a message longer than the queue size less 64 bytes is dropped and counted.
     - +test=lengths, the protocol model
   * - R5
     - A zero-length message is granted but pops nothing, so its tail update never comes and its queue locks.
     - serious
     - A zero-length message makes one empty pop and posts its tail update.
     - +test=lengths, the protocol model
   * - R6
     - With 8 bytes staged, the last flit of a 64-byte message completes one line and opens the next. Both want the same write edge, in about 12% of the workload's messages.
     - serious
     - The line record carries a spill field of up to 15 bytes, and a completing merge gives its write edge to the new tail.
     - +test=shared_queue, the merge pipeline model
   * - R7
     - With one message per queue in flight, back-to-back messages of one port to one queue waited for the whole allocation round trip (80% of link rate at 256 bytes), and the merge bypass was never used.
     - serious
     - The allocator grants at once and advances the tail at the grant. The scheduler keeps a queue's pops in grant order, at least two cycles apart.
     - +test=shared_queue, +test=workload, the protocol model
   * - R8
     - Fixed offsets for the bank's even edge, the east slot and a snoop edge kept free cost about 5.2 cycles per message against 4.4 spare, about 502 Gb/s.
     - serious
     - The bank read falls at pop + 8 or pop + 9 and the east slot at pop + 12 to 14. Snoops take an edge only when one is waiting.
     - +test=workload (511.87 Gb/s)
   * - R9
     - With four data macros per bank, one bank held 128 lines for 256 queues, and four banks needed 16 data macros and a column taller than the die.
     - serious
     - The eight data macros are shared out among 1, 2 or 4 banks. Three banks are not allowed.
     - the trial synthesis at 1, 2 and 4 banks
   * - R10
     - Hold repair was planned on the SRAM outputs, which have over 100 ps of slack, while the 2,400 SRAM inputs at the top need 50 ps each. Delay on the write data before its branch would have sat in the merge loop.
     - serious
     - SRAM clock pins were first moved ahead of their writers; that saved no hold buffers and broke the clock slew limit, so they stay balanced and the SRAM inputs take hold delay on their own branches after the bypass tap, with the merge loop's nets kept from repair.
     - runs ``top-15`` to ``top-22`` (record "First full pass"), and the flat timing check's R10 items on the routed top
   * - R11
     - One scan clock on all six roots gave about 400 ps of insertion against 350 and 250 ps of skew between rx and core trees against 80.
     - serious
     - Each root carries its own scan clock in shift mode, all with one waveform and timed together.
     - the sign-off runs of both routed levels in shift mode (record "First full pass"), and the flat timing check in shift mode
   * - S1
     - A core reset alone left the link holding credits from before the reset and in the middle of a message, so after the reset it sent payload where a header was expected, with more credits than the buffer has room for.
     - serious
     - Each port has ``rxN_ready``, which falls on either reset. On ready low the link drops its credits and its unfinished message.
     - +test=core_reset, +test=reset_min, the protocol model
   * - S2
     - Snoops to one bank could take every read edge and keep a waiting merge out for ever.
     - serious
     - While a merge waits, snoops take at most every other read edge, and ``mesh_snp_ready`` holds further snoops back.
     - +test=snoops, the merge pipeline model (flood runs of two, three and four ports)
   * - S3
     - After a completing merge with spill, the bypass gave the next merge to the same queue the completed line instead of the new tail.
     - serious
     - A separate new-tail register holds the spill, and the bypass selects it after such a merge.
     - +test=shared_queue, the merge pipeline model
   * - S4
     - A large message that failed the space check could wait for ever while other ports' small messages took the space as it was freed.
     - serious
     - A request that fails the space check holds its queue, and other ports' requests for that queue wait until it is granted or dropped.
     - +test=releases, the protocol model
   * - S5
     - An rx reset could clear one pointer before the other domain had stopped using it, so an empty buffer looked full of old flits.
     - serious
     - Each side freezes its pointer, and a pointer is cleared only after the other domain has acknowledged.
     - +test=rx_reset, +test=reset_min
   * - S6
     - A core reset did not clear the queue state held in SRAM, so tails, heads and staged fills from before the reset came back.
     - serious
     - After a core reset the top clears all 256 queues before it returns credits or raises the mesh ready signals. Software sets the queues up again.
     - +test=core_reset
   * - M1
     - Releases at about 0.85 a cycle and grants share the free-space macro's single port.
     - minor
     - Releases carry the new head, wait in a small buffer that grants read through, and hold off the mesh with ``mesh_rel_ready``.
     - +test=releases
   * - M2
     - A snoop or release in the first cycle after a core reset met logic still in reset and was lost.
     - minor
     - ``mesh_snp_ready`` and ``mesh_rel_ready`` stay low while the logic behind them is in reset.
     - +test=core_reset
   * - M3
     - The promised snoop wait did not hold for two snoops to one bank, and edges kept free for snoops cut merges to three in eight cycles.
     - minor
     - Snoops take an edge only when one is waiting, ahead of new reservations, and are answered a fixed time later.
     - +test=snoops
   * - M4
     - With 7-bit pointers, a 2,048-byte message put the next header on its own first payload entry.
     - minor
     - The framer's read-ahead counters span the longest message.
     - +test=lengths
   * - M5
     - Header reads share the elastic buffer's read port with pops, and without free cycles the round trip would no longer overlap the payload.
     - minor
     - The scheduler leaves a port a pop-free cycle within four cycles of ``sched_header``.
     - +test=workload
   * - M6
     - Top flops at 300 to 350 ps with partition flops near 400 ps used the whole 100 ps cross-level window.
     - minor
     - Every core_clk flop aims at 300 to 360 ps at the slow corner.
     - the clock-tree run's cross-level skew (to come)
   * - M7
     - A supply mesh on M8 and M9 went beyond the top's M7.
     - minor
     - Supply ends at M7 (M6 in the partitions), and the chip feeds the top where its M8 straps cross the top's M7 straps.
     - the static IR-drop run (to come)

One reviewer also read the shipped Liberty files as the missing models. The
plan meant the simulation models, which are empty for ``fakeram7_64x256`` and
``fakeram7_128x64`` and single-port for ``fakeregfile_64x64``. The project
writes its own simulation models of all five macros.

Order rule
----------

The rule that lets a message's pops run ahead of the message granted before
it on its queue (see the specification, "Pop scheduler") was reviewed against
the requirements, the specification and the interface document. O1 to O4 are
serious, O5 and O6 minor.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - O1
     - A is 1,024 bytes on port 0, and B is 64 bytes on port 1, granted next from byte 8 of the shared line. A's last flit arrives 85 core cycles after B's. B's pop 4 completes the line and is its last, so it waits for A's last pop, and port 1's link goes without credit for 30 rx cycles. The rule does not remove the stall for any B whose last flit arrives more than 51 core cycles before A's, and a B whose pop that completes the shared line cannot be held waits from that pop on.
     - serious
     - None in the design. The throughput budget counts max(0, T_A + 21 - T_B - 72) core cycles per such message, with B's completing flit in place of its last where that pop waits, and the stall stays open. The workload meets its figure with it: over 48 seeds the minimum is 511.71 Gb/s and the mean 511.98, none under 511.5.
     - +test=workload at seeds 1 to 48, with the scoreboard matching lines by line pointer
   * - O2
     - Four 512-bit held-line registers and their select push the top past a size limit of 51,000 cells.
     - serious
     - None needed. The limit read was stale. The top's locked limit is 92,000 cells, twice the corrected planned 46,000, and the top synthesizes to 50,824 cells.
     - top synthesis (50,824 cells)
   * - O3
     - The interface document still said that lines of a queue leave in byte order and that a message's first pop comes two cycles after the last pop of the message before it, which the rule breaks.
     - serious
     - The interface document now lets lines of a queue leave out of byte order, each once and no later than the tail update that covers it, and keeps only shared-line merges and tail updates in allocation order, with the outcome for each case of two messages on one queue.
     - top datapath unit test (+test=order). The top-level bench's scoreboard still checks byte order and is open.
   * - O4
     - With the read at pop + 9, a join that took its own bytes from the top input register at the read edge would find the record of the port's next pop there, and no model held the held-line registers.
     - serious
     - None in the RTL, which loads every record register at the end of pop cycle 7, one edge before a read at pop + 9. The specification said "at the read edge" and now gives the edge. The merge pipeline model now carries the top input registers and the held-line registers. Loading at the read edge fails in it, and so does a hold allowed when the predecessor's next pop is its last.
     - top datapath unit test (+test=order: joins in both alignments followed at once by the port's next pop, and a hold refused beside a last pop), the merge pipeline model's held-line runs (without and with a snoop) and its bad variants for the capture and the next pop
   * - O5
     - The six-cycle wait for a read edge under a snoop flood holds for two ports on one bank, not for three or four (10 and 14 cycles).
     - minor
     - The bound is stated as 4 (n - 1) + 2 cycles for n ports on one bank. Release 1.1's priority turned every cycle and missed it under a flood. ECO 1 (release 1.2) makes a port that lost a read edge urgent, and the longest-waiting urgent port leads the priority (the specification, "Pop scheduler"). Closed.
     - the pop flood unit test (6, 10 and 14 cycles under the flood, 16 with no snoop against 18), the snoop_flood run of ECO 1's bench (figure pop_wait, goal 14 in its sign-off), and the merge pipeline model's flood runs of two, three and four ports with the turning priority as a bad variant that fails
   * - O6
     - A held line leaves 14 cycles after the predecessor's last pop, which can be many cycles after the successor's pop that completed it, against a rule counted from the completing pop.
     - minor
     - The rule is counted from the pop that delivers the last of the line's bytes to arrive.
     - top datapath unit test (a held line expected 13 to 15 cycles after the predecessor's last pop)

Read-edge priority of ECO 1
---------------------------

The priority of ECO 1 was reviewed against the requirements, the
specification and the patch, by a reviewer new to the design, who ran the
scheduler alone in testbenches of its own and the top-level bench on both
versions. Rows P1 to P11 are its findings. P12 came afterwards from the merge
pipeline model.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - row
     - case
     - verdict
     - outcome
     - covered by
   * - P1
     - Two, three and four ports on one bank under a continuous snoop flood, every port subset and two flood alignments.
     - no problem
     - Longest waits exactly 6, 10 and 14 cycles, pops shared evenly. Release 1.1 starved all but one port.
     - the pop flood unit test
   * - P2
     - A port whose next pop that needs a frame is announced already, so it wants the edge again in the cycle after its pop, and a core reset in mid-flood.
     - problem against the bound as stated
     - Waits of 7, 11 and 15 cycles (4 n - 1). n ports share one free edge in four cycles, so no order can do better. The specification states both figures, and the item stays open in the README.
     - reviewer's testbench only
   * - P3
     - Three or four ports on one bank with no snoop, including at the allocator's rate of one grant in two cycles.
     - problem, now bounded
     - Release 1.1 let one port starve. ECO 1 bounds the wait at 16 cycles (17 with three pops announced) through its 16-cycle limit, and shares stay uneven (444, 445 and 111 pops).
     - the pop flood unit test's runs without snoops (bound 18)
   * - P4
     - Snoops at random (5 to 90%), in bursts, or flooding the other bank.
     - open question
     - Longest waits up to 20 cycles. Release 1.1 starved most of these.
     - reviewer's testbench only
   * - P5
     - An urgent port of a flooded bank while two ports contend for the other bank.
     - problem
     - The urgent port leads for every need, so the other bank's ports are served in the order that follows it: 8,333 and 1,666 pops against 5,000 each, and a longest wait of 16 cycles against 3. The specification states it.
     - reviewer's testbench only
   * - P6
     - The workload at seeds 1 to 64 on both versions.
     - no problem
     - Identical figures at every seed (lowest 511.52 Gb/s at seed 49, 0.02 above the bar on both versions).
     - +test=workload at seeds 1 to 48 (``make eco-seeds``)
   * - P7
     - One frame per bank and edge, one tail slot, one line per east slot, every cycle, with held pops and joins, with and without snoops.
     - no problem
     - No violation and no assertion failure. The order stays strict, so every need has exactly one winner, and the merge loop and the 14-cycle rule are untouched.
     - the design's assertions, every bench run
   * - P8
     - Urgency state after a reset, a clear, a held pop, a header gap and a port that stops wanting.
     - no problem
     - The state is clear after every reset. A clear of another queue takes free edges ahead of pops (waits of 18 and 38 cycles with clears every 20 and 7 cycles), which the bound does not cover.
     - reviewer's testbench only
   * - P9
     - Single-edit mutants of the new logic against the pop flood unit test.
     - problem, partly fixed
     - Without the 16-cycle limit, with urgency a cycle earlier (SNOOPED_WAIT_AGE of 2) and without the booked-edge term the unit test passed. The unit test now has runs without snoops, which catch the first. The merge pipeline model then showed the earlier urgency to be needed (P12), and the design now has it. Without the booked-edge term every test still passes; it made no difference in any case run.
     - the pop flood unit test's runs without snoops
   * - P10
     - The documents.
     - fixed
     - The specification and the interface document described the old priority. Both now give the new one and its bounds.
     - reading
   * - P11
     - Lint and timing of the new path.
     - open question at review
     - One width warning at the booked-edge index, correct for two banks. The timing of the lead port through the priority to the grant was not checked at review. The ECO's layout meets setup (``runs/eco_1.rst``).
     - the ECO's sign-off run
   * - P12
     - The merge pipeline model with the reviewed rule, every numbering of the ports and every start of the turning order.
     - problem, fixed
     - A port that lost its claim in the second of the two cycles in which an edge can be claimed saw the next free edge one cycle before it turned urgent, and waited 7 and 11 cycles with two and three ports. Urgency now starts a cycle earlier, at the third cycle after the lost claim, and the model's flood runs reach exactly 6, 10 and 14.
     - the merge pipeline model's flood runs

Recovery pass of release 1.3
----------------------------

Before the recovery pass changed the interface between the partition and the
top, the scan stitching and the placement settings, the plan of those changes
was reviewed against the requirements alone by a reviewer new to the design.
Rows A1 to A18 are its findings, with what the design now does and the test or
run that covers each.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - row
     - case
     - verdict
     - outcome
     - covered by
   * - A1
     - The offset of an answer could be taken from the tail before or after the grant, and its value on a drop and with two ports granted one queue in a row was not defined.
     - accepted with a condition
     - The interface document defines ``alloc_rsp_offset`` as bits 5:0 of the queue's tail as the allocator read it for the request, before the grant advances it, on grants and drops alike. Two ports on one queue are granted in turn, each with the tail that the other's grant left.
     - partition unit test (offsets 0 to 63, behind a grant and behind a drop, with its bad copies), top control unit test (offset of every answer, with its bad copies), +test=shared_queue
   * - A2
     - Dropping the wrap bit is safe only if every queue is a whole number of lines.
     - no problem
     - Queues are 2^size lines (128 bytes at the smallest size), so a byte's place in its line is the pointer modulo 64. The top keeps the whole start pointer in its own copy of the grant.
     - +test=lengths, partition unit test (lengths up to 130 bytes at every offset)
   * - A3
     - The removed register bits might feed the top's copy of each grant, a ring register or a monitor.
     - no problem
     - They fed only the partitions. The top's copy of the grant keeps its full-width register.
     - sign-off equivalence and gate-level bench of both levels
   * - A4
     - The removed bits were the only boundary check of the pointer arithmetic in the unit tests.
     - accepted
     - The mutant draws of both levels run as before. A survivor gets a better test, never a design change.
     - sign-off mutants of both levels
   * - A5
     - Reset state of the offset register, and an answer in flight during a reset of one level.
     - no problem
     - The register is loaded only with an answer and read only on ``alloc_rsp_valid``, which is reset, as before the change.
     - four-state reset check of the RTL, the synthesized and the final netlists, +test=rx_reset, +test=core_reset
   * - A6
     - Pins, views, constraints and budgets of the partition all change with its ports.
     - no problem
     - Pins, constraints and budgets match the ports by pattern (``alloc_*``, ``alloc_rsp_*``), the remaining pins keep their edge, and make builds the views anew before the top.
     - sign-off of both levels, the flat timing check (no undriven partition input listed)
   * - A7
     - Scan links from the top into a partition would have no lockup latch while the partition's clock arrives later.
     - no problem
     - Chains 0 to 7 hold no flop of the top: each runs from a top scan input into one partition and back to a top scan output, so no link joins a top flop to a partition flop.
     - flat timing in shift mode at every corner
   * - A8
     - A lockup latch added after the tree must be clocked from the launching flop's leaf.
     - accepted
     - The stitch clocks each latch from the leaf net of the flop that launches into it.
     - flat timing in shift mode, sign-off clocks and electrical checks
   * - A9
     - The order must follow the arrival in shift mode, and close leaves could swap between corners.
     - accepted with a condition
     - Shift mode uses the same trees, so the flow orders by the tree's arrival at the slow corner. Leaves within 8 ps (the hold uncertainty) are taken as one group and ordered by place. The arrival differences behind the remaining hold cells are measured at the fast corner by the recovery report.
     - flat timing in shift mode at the fast corner, the recovery report's scan-link figures
   * - A10
     - Ordering by arrival could make the scan wires long.
     - accepted with a condition
     - Groups of leaves within 8 ps are toured nearest first, and each leaf's flops nearest first.
     - scan wire length and overflow in the recovery record
   * - A11
     - Scan inputs stay open through placement, and the checks that CI runs on the placed partition see no chains.
     - accepted
     - Scan enable and test mode are connected at the swap, before the tree. CI takes the partition through its tree and runs the floorplan and scan check, the scan shift simulation, the equivalence check and the early sign-off there.
     - CI steps floorplan_scan, scan_shift, equivalence and early_rbp_port
   * - A12
     - The scan input's load joins functional nets after placement's setup repair.
     - accepted
     - The stitch comes before the tree's timing repair, which sees every load.
     - sign-off setup timing, flat timing at the slow corner
   * - A13
     - Chain membership, length, inversion and the exclusion of synchroniser stages must survive the new order.
     - accepted
     - Chains keep their members and lengths, and synchroniser stages stay out.
     - scan shift simulation through every chain of both finished levels
   * - A14
     - The partition's hold margin must cover what the top adds to its hold.
     - accepted with a condition
     - The partition's routed repair aims at 12 ps. Its hold is read inside the top by the flat timing check at every corner in both modes.
     - flat timing check, hold-buffer share check
   * - A15
     - Faster drivers and higher wires take delay off hold paths into the SRAMs and across levels.
     - accepted with a condition
     - Hold into the SRAMs and across levels is timed flat as before.
     - flat timing (SRAM hold at every corner), hold cell counts in the recovery record
   * - A16
     - Pulling registers toward their loads would move port and boundary registers.
     - rejected for those registers
     - No register was pulled by script. The east-edge and port registers stay where the floorplan puts them.
     - floorplan and scan check, port budget and skew checks of sign-off
   * - A17
     - A wire model calibrated on release 1.2 may not hold for release 1.3.
     - accepted
     - The calibrated estimate gave more repair, not less, and the platform's estimate stays (recovery record).
     - the recovery record's attempts
   * - A18
     - Downsizing and threshold swaps after routing spend setup margin and can worsen hold and clock slew.
     - accepted with a condition
     - The stage leaves clock cells and the merge loop alone and fails where a setup or hold floor is broken. It paid 0.23 mW on release 1.2's layouts and missed its setup floor by 0.5 ps on the recovery's partition, so it is not part of the release flow.
     - the recovery record's power section; the release's sign-off, which ran without it

Speed grade of release 1.4
--------------------------

The plan for the 1.25 GHz grade (the same layouts closed at 0.8 ns; each SRAM
clock gated by the macro's own enable; a trunk of large buffers from the
core_clk pin to the centre of its sinks; no other RTL change) was reviewed
against the requirements before any change. The trials that answered the
rows are in the run record "The 1.25 GHz speed grade". After them the SRAM
clocks stay ungated and the tree stays the tree builder's, so rows B4 to B6,
B8, B10 and B11 hold for the trials only.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - B1
     - The latest top register arrives at 341.6 ps in the tree's own report, mostly as small buffers that pad ungated branches to the depth of the gated ones. Gating the SRAMs added 31.5 ps in release 1.3's trial, and a trunk that only shortens the way from the pin does not remove the padding.
     - serious
     - Confirmed by trials: with the SRAMs gated the flat check read 347.2 ps (gates beside their macros), 338.4 ps with leaf buffers of BUFx8 and up, 349.5 ps with only the data macros gated; the trunk read 600.8 ps (tree built on listed nets) and 435.7 ps (trunk held), copies of the wide clock gates 404.3 ps. The SRAM clocks stay ungated and the tree stays the builder's (331.8 ps in the trial).
     - flat timing check, insertion item; the run record's trials
   * - B2
     - The farthest port register was 40.0 ps from the mean arrival at global route, against a window of 40 ps at 0.8 ns.
     - serious
     - The global route's clock wires are estimates. On the finished trial the farthest was 22.0 ps at the top and 3.9 ps in the partition, and the sign-off clock checks at 0.8 ns passed on both levels.
     - sign-off clocks check of rbp_top_1250 and rbp_port_1250
   * - B3
     - East-edge output slack falls one for one with any added insertion at the output registers, and east-edge input slack with any removed.
     - serious
     - No change moves the tree. On the finished trial the east-edge outputs met by 29.3 ps and the inputs by 42.0 ps at the slow corner.
     - flat timing check; sign-off slack at 0.8 ns; timing by class in the run record
   * - B4
     - Each SRAM enable must meet the gate's setup one gate delay earlier than the macro's own enable setup.
     - serious
     - The gates are not taken. In the gated trials the flat setup, which includes the gates' enables, met by 13.9 to 17.3 ps.
     - the run record's trials A and H
   * - B5
     - Gating every SRAM wrapper would also gate the partitions' two-clock macros and worsen hold at their write side.
     - minor
     - The partitions' register files have a wrapper of their own, gated since release 1.3, and the SRAM wrappers serve only the top.
     - hold report; partition hold-buffer share
   * - B6
     - Gated SRAM clocks balanced to the padded branches leave hold into the staging macros to be bought with buffers.
     - accepted with a condition
     - No gates are taken. SRAM input hold is timed flat at every corner.
     - flat timing check, SRAM hold items
   * - B7
     - The power targets are release 1.3's figures scaled exactly by the clock, with no margin for the faster cells.
     - minor
     - On the trial's layouts the power check read 127.2 mW for the block and 10.99 mW for the partition at 1.25 GHz. IR drop is judged at both grades by the sign-off command.
     - sign-off power and IR checks of all four configurations
   * - B8
     - In shift the gated SRAMs are clocked at random by shifting enables.
     - accepted with a condition
     - No gates are taken.
     - scan shift simulation of both finished levels
   * - B9
     - The 14-cycle bound and the two-cycle merge loop must hold in core cycles at 0.8 ns.
     - accepted with a condition
     - The pipeline is unchanged. The bench runs at 0.8 ns, and the merge loop keeps its setup and no delay cell.
     - bench of rbp_top_1250 (workload, order, snoop flood); flat merge loop items
   * - B10
     - A trunk from the centre changes the partitions' arrival and the hold across levels.
     - accepted with a condition
     - No trunk is taken. Cross-level skew and hold are read flat at every corner in both modes.
     - flat timing check
   * - B11
     - A gated macro holds its output while its clock is stopped, and an unknown enable before reset reaches the macro's clock.
     - accepted with a condition
     - No gates are taken.
     - four-state reset checks of the RTL and the netlists
   * - B12
     - The 1.125 GHz grade needs its own constraints and hand-off SDC, not only those at 0.8 ns.
     - minor
     - Each mode's constraints take the core period from the configuration that reads them, make signoff runs all four configurations, and the hand-off holds both modes at both grades.
     - sign-off of rbp_port, rbp_top, rbp_port_1250 and rbp_top_1250; hand-off manifest

Clock gates and shift-mode hold
-------------------------------

Two flow changes after the grade's closure were reviewed against the
requirements, with the plan and the change: the top's 24 clock gates given the
SLVT cell of the same footprint before the tree, which the release flow takes,
and an ECO on the routed partition that repairs hold in shift mode, which it
does not. The trials behind them are in the run record "The 1.25 GHz speed
grade", section "Clock gates and the partition's shift-mode hold".

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - B13
     - The open shift-mode end (``u_ingress.ready`` into ``u_ring.u_ready_sync.stage1``, +0.26 ps at the fast corner) ends on an unscanned synchroniser stage and cannot corrupt a shift, but the flow's extraction reads it 1.4 ps above sign-off, so a later run may fail sign-off on it. A hold-only false path with a shift simulation that forces unknowns into the synchroniser stages was proposed.
     - serious
     - Not taken in this release. The end meets hold in sign-off at every corner, and the partition keeps timing the rx-to-ring pair, which its chain link needs. The end stays listed among the open items, and ``make SHIFT_HOLD_ECO=1`` mends it where the top has room.
     - sign-off timing of rbp_port and rbp_port_1250 in shift mode
   * - B14
     - The top's insertion moves more with unrelated changes than the gate swap moves it (331.8, 329.5, 341.2 and 335.7 ps in trials M, N, L and O), so the swap's gain is within the noise.
     - serious
     - Confirmed. M and N share one placed database (the same placed DEF), and on it the swap made the gated merge registers later (292.0 to 302.9 ps, raw at the slow corner) while the latest register moved from 306.0 to 302.9 ps, so the tree builder's balancing, not the gate, sets the result. The swap is kept for the trial's figures, the spread is in the run record, and each view set was rebuilt twice to the same DEF (M against the release, N after the hook's hardening).
     - flat timing check, insertion item; run record trials K to O
   * - B15
     - The flat shift hold (+12.8 ps) is better than the partition's own shift end (+0.26 ps), which a flat check of the same constraints cannot be.
     - serious
     - The flat shift constraints leave every rx-to-ring pair out at the top, since the ring tree reaches a partition about 200 ps after its rx tree, and the partition's sign-off times that pair with both trees. The run record now names the mode, corner and pairs of each hold figure.
     - flat timing check; sign-off timing of the partition in shift mode
   * - B16
     - A failed second ECO run could leave the previous run's database to be copied over the routed one, the stage passed with ends still under its margin or with routing violations, and its margin was not in the route stamp.
     - serious where the ECO is on
     - The stage deletes its old database first, chains its steps, stops on routing violations and on any end left under the margin, and its margin is stamped. ``make shift-hold-check-bad`` sees the check fail on the routed partition before repair.
     - make shift-hold-check-bad
   * - B17
     - The ECO read the shift constraints on top of the functional ones, whose exceptions on pins stayed in force, and it checks neither functional timing nor the typical corner after the repair.
     - minor while the ECO is off
     - It now reads the shift constraints alone (the crossing still reads 1.64 ps). A partition sign-off in both modes at every corner stays the acceptance of any run with the ECO on.
     - sign-off of rbp_port_1250 on a build with SHIFT_HOLD_ECO=1
   * - B18
     - Capture (``scan_en`` low, ``test_mode`` high) is timed in no mode, and a path from a ring or rx scan flop into a core_clk scan flop has no hold budget there.
     - accepted with a condition
     - The specification names functional and shift modes only. The integration notes now say that capture must pulse one clock domain at a time, or mask captures across domains.
     - integration notes, section "Scan"
   * - B19
     - The gate swap matched only ICGx1 cells and checked neither footprint nor count, so a wider target or a gate of another size would pass unseen.
     - minor
     - The hook takes every ICG cell, stops on a cell of another footprint or on a block with none, and reports the count (24 of 24). It stopped with ``ICGx2_ASAP7_75t_SL`` as the target, and with the hardened hook the top's DEF is unchanged.
     - the top's clock tree log; flat timing check
   * - B20
     - The SLVT share before and after the swap was not given, and the ECO's delay cells may be of any Vt.
     - accepted with a condition
     - The top's SLVT share fell from 9.39% to 8.95% in trial N (5.47% to 5.25% over all levels), since the repair took fewer SLVT cells. The ECO takes the same delay cells as the flow's own hold repair, and added one RVT ``HB1xp67``.
     - own SLVT share check of each level
