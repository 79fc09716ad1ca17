Mutants of the top
==================

The first pass's draw on ``rbp_top`` caught 25 of 30 mutants against 26, with
survivors 2, 5, 12, 16 and 18, and 94, 95 and 105 in the control-logic draw:

::

  OPEN  mutants      1 of 2 items passed
        fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
        note: survivor 12 (all): rtl/port/event_counter.sv:20: bit 9 of a constant inverted in
              'count[15:0] == 16'hfffe', in the logic of u_port3.u_framer.u_dropped.lower_full
        note: survivor 16 (all): rtl/common/rbp_reset_sync.sv:13: u_port0.u_rx_reset.stage1 is never reset

Each survivor got a test aimed at it, written from the specification:

* 12 and 95 (a drop counter's carry): ``+test=drop_counts`` sends 65,535
  messages to a queue of size 0 on every port, reads every drop counter over the
  ring at 65,535 and again after one more drop. It caught both (the counter read
  131,071 at 65,535).
* 16 (a reset synchroniser's first stage never reset): ``rx_reset`` released a
  long link reset at a known phase and required the ready to rise at exactly the
  low end of the window. It caught the mutant on the RTL of that time (ready at 6
  against 7).
* 105 (the release buffer's match): ``releases`` sends four releases in
  consecutive cycles with a second release of one queue, checking every head
  after each burst. Copies of the fault on entry 1 and on every entry are
  caught; the draw's fault on entry 0 only leaves a duplicate entry whose only
  effect is on ``mesh_rel_ready``'s timing, which the interface does not fix.
* 94 (the ring's request base): ring commands, reads and base writes
  interleaved in ``ring``. The core side takes the base within a few cycles of
  a request and the next packet for the node comes a full ring trip later, so
  the fault shows at no pin.
* 2, 5 and 18 change a record the top never reads, a response that a partition
  reads only in its own valid cycle, and a counter copy that differs only under
  metastability.

A draw with every one of these tests caught 27 of 30, and 18 of 20 in control
logic (the bench's sign-off run of the testbench branch). Two things then took
survivors back out of the release:

* ``drop_counts`` takes about 590 us of simulation. On the final netlist the
  workload's 52 us took 435 s a run, so ``drop_counts`` would take about 80
  minutes a run, and the command repeats every run eight times on the netlists.
  It stays in ``make bench`` and in CI, and is left out of the command's list.
* The elastic buffer's reset change makes the handshake take a trip to the core
  side and back after the release, so a long link reset's ready rises 8 or 9
  rx cycles after it by core_clk's phase, and the exact check became the
  interface's 8 to 15 cycle window, which survivor 16 stays inside.

The release run's draw caught 25 of 30 against 26 (control logic 18 of 20,
met):

::

  OPEN  mutants      1 of 2 items passed, 5713 s
        fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
        note: survivor 2 (all): rtl/port/line_assembler.sv:44: u_port0.u_assembler.emit stuck at 1
        note: survivor 4 (all): rtl/top/free_space.sv:132: bit 1 of a constant inverted in
              'if (entry_match[i]) begin', in the logic of u_free_space.merge_index
        note: survivor 5 (all): rtl/top/slot_allocator.sv:431: ... u_allocator.alloc_rsp_tail
        note: survivor 12 (all): rtl/port/event_counter.sv:20: ... u_port3.u_framer.u_dropped.lower_full
        note: survivor 18 (all): rtl/port/snapshot_crossing.sv:36: ... u_port2.u_ring.u_core_counters.held

Survivor 16 was caught in the release draw all the same, and survivor 4, which
the testbench branch's draw caught, survived the merged bench.

Survivor 4: the release buffer's fourth entry
---------------------------------------------

Survivor 4 inverts bit 1 of the constant 3 in the free-space tracker's merge
index, so a release that meets its queue's head in entry 3 of the release
buffer is written into entry 1. Entry 3 then keeps the older head, and entry 1,
if it holds another queue, takes this queue's head. The fault shows at the
pins as a wrong head in the queue's context, which the ``releases`` run reads
back over the ring after each burst.

We put the fault into a copy of the RTL by hand and traced the buffer in that
run. Entry 3 is filled only when entries 0 to 2 are all waiting, and the
lowest entry drains first, so it fills last and drains last. The run's
redirected merges (88 of them) all came in the release flood, where every
release repeats the head already released and changes nothing, or in the
rounds that advance the heads one line at a time, where a later release of
the same queue wrote the right head again before the run read it. The burst
of four releases and a repeat never reached entry 3: the allocator leaves the
head macro free in every other cycle, so the buffer drained one entry in two
cycles while it filled one a cycle.

The test now ends with four bursts of five rounds over the four queues, in
consecutive cycles, each release one line past its queue's last, and reads
every head after each burst (commit c275dc5). The queue whose release lands in
entry 3 gets its next release while the entry waits, and that release is the
queue's last in the burst only in the final round. On the RTL with the fault
the run failed at six of six bench seeds (random starts 0 to 2): three at the
new rounds, one at the earlier bursts and two in the run's first part, whose
timing the 16 messages a queue (8 before) shift. Without the fault the run
passed at the same seeds, in 49 us of simulation against 43. A variant of three
rounds missed the fault at one of five seeds, where entry 3 was filled only by
the last round's releases.

.. list-table::
   :header-rows: 1

   * - draw
     - caught, all
     - caught, control logic
   * - first pass (e0a1ffd)
     - 25 of 30
     - met
   * - testbench branch, every new test in the list
     - 27 of 30
     - 18 of 20
   * - release (71b39b8)
     - 25 of 30
     - 18 of 20


With the release rounds in the bench, the draw at the top caught 26 of 30
(survivors 2, 5, 12 and 18) and 17 of 20 in control logic (survivors 94, 95
and 106), in CI's run of the sign-off command's function groups at af13f80:

::

  PASS  mutants      2 of 2 items passed, 939 s

The pending row of the top's mutant draw was taken out (a68c5d2), because the
command fails a row under which nothing fails. Survivors 12 and 95 (the drop
counters' carry) are still caught only by ``drop_counts``, which stays out of
the command's list, and 2, 5, 18 and 94 change nothing at the top's pins, as
above. 106 (a release buffer entry's queue match stuck at 0) was not analysed.

Survivor 105 of release 1.3
---------------------------

Release 1.3's draw at the top caught 27 of 30, and 17 of 20 in control logic,
with survivors 94, 95 and 105 in control logic:

::

  PASS  mutants      2 of 2 items passed, 5949 s
        note: survivor 105 (control): rtl/top/free_space.sv:130: 'entry_queue[i] == capture_queue' stuck at 0,
              in the logic of u_free_space.entry_match

The draw puts the fault on entry 0 of the release buffer only (the netlist's
compare of entry 0 with the capture register), so entries 1 to 3 still merge.
A release to the queue that waits in entry 0 no longer replaces that entry.
It takes a free entry instead, and the buffer then holds the older and the
newer head of one queue. This is the duplicate entry that the first pass
found, and the tracker's own duplicate-entry assertion fires on it in RTL
simulation.

No head goes wrong. Entry 0 is the lowest entry, so it drains first, and the
older head reaches the macro before the newer one. A read takes the highest
matching entry, which holds the newer head, and a pointer reset discards both
entries. What changes is the number of entries in use. The duplicate takes an
entry and one more drain cycle, so ``mesh_rel_ready`` falls earlier and
stays low longer. Nothing overflows, because the ready already keeps a new
entry for every release it lets in. We ran the RTL and a copy with the fault side by side under random
traffic, in which the mesh offered a release only while both copies were
ready, so both took the same releases. Over 2.4 million cycles and about 1.2
million reads, with 2 to 16 queues and reads in every cycle or every other
cycle, ``head_value``, ``event_release`` and ``head_ready`` never differed,
and ``mesh_rel_ready`` differed in 1,700 to 82,000 cycles a run. That
side-by-side bench is not kept.

The interface ("The mesh") says that a later release to a queue replaces an
earlier one, and that ``mesh_rel_ready`` is low while the four-entry buffer is
full. It does not say exactly when the ready is high. The new unit test in
``tests/unit/free_space`` takes the buffer's room as the only reason to hold
the mesh off. Releases of two queues use at most two entries, so they must be
taken in every cycle. The test offers a release in every cycle over two queues
in five orders (AB, AABB, AAB, ABBB and a random one) from either phase of the
allocator's slots, with a read in every other cycle. It also checks that the
ready is low while the heads are cleared, that eight queues fill the buffer
and are held off without losing a head, one release event per release, and
that a pointer reset discards a drained and a waiting release. Every read is
compared with the newest head taken at an earlier edge.

.. list-table::
   :header-rows: 1

   * - copy of the tracker
     - unit test, seed 1
   * - RTL
     - 1137 passed, 0 failed
   * - entry 0's compare at 0 (``bad-match``)
     - 1133 passed, 4 failed, held off 1 cycle (AABB), 47 (AAB), 3 and 7 (random)

Seeds 1 to 12 gave the same verdicts, and AABB and AAB fail the same way at
every seed. Each of the test's other checks failed once on a copy made by hand
(no read-through, ready always high, no release event, ready high while the
heads are cleared, a reset that keeps the captured release, ready never high).
Those copies are not in the makefile.

The unit test runs outside the draw, which runs the bench at the top, so 105
stays a survivor of that draw until the bench checks the release handshake
this way. The test ran with Verilator only, not with the four-state simulator.
