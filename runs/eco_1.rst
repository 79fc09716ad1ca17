Functional ECO 1: the pop scheduler's read-edge priority
========================================================

ECO 1 puts the pop scheduler's new priority (the specification, "Pop
scheduler") into release 1.1's routed top, so that the released RTL, scripts
and layout stay as they are and ``make`` still rebuilds release 1.1. The change
is ``eco/rtl.patch``, whose reason is the pop flood unit test's miss on release
1.1, and ``make eco-layout`` runs the whole stage from it. The partitions are
not touched.

How the stage works
-------------------

The patched RTL is synthesized with the top's own script and settings.
``flow/eco_netlist.py`` then compares the release's and the new synthesized
netlists with the routed netlist. Registers are matched by name, gates and
nets are not. An endpoint (register D pin, macro input or output port) is
unchanged when its cone is the same, or when it gives the same value on 4,096
random patterns over the same leaves. A changed endpoint gets the new
netlist's cone, built from released nets of the same cone or value and from
copies of the new gates (``eco1_`` names). ``flow/eco_edit.tcl`` adds the new
registers as scan flops on the clock net of a nearby scheduler register,
stitches them into the scheduler's chains, and sweeps every gate left driving
nothing. The new cells are legalized into the space of the fill with every
other cell held, only the touched nets are routed again, and setup, slew and
hold are repaired before fill.

The new priority changes only where the turning order starts, from
``first_port`` to the lead port, so the patch keeps the lead port as a named
net and the stage is told to take it as a cut: the released decision logic,
which read ``first_port``'s output, reads the lead port instead, and only the
lead port's logic, the new registers' cones and ``first_port``'s own next state
are copied. These cones are copied whole. The stage first built them from
released nets of the same cone or the same value on random patterns where it
could. The sign-off command's equivalence check then found 24 of the new
registers (those of ports 2 and 3) differing from the patched netlist on
patterns that random ones never set, while the stage's own comparison on 1,024
random patterns found none. Copied whole (``--no-reuse``), they pass. The first form of the stage copied every changed cone from the new
synthesis. For a service-order priority that was 635 endpoints, 3,463 cells in
and 1,830 out, and setup missed by 8.8 ps, since the copied logic had none of
the release's repair. For the first form of this priority it missed by 70.7
ps.

Two settings of the repair were tried on the final patch. With sizing allowed,
setup came to +19.6 ps, but legalization moved 122 released cells that the
repair had made wider. Held to Vt swaps and buffers, which keep every released
cell's width and place, setup came to +7.6 ps with no released cell moved, and
that is the stage's setting (``flow/eco_repair.tcl``). With the cones copied
whole (above) it is +2.7 ps.

The new scan flops first left a fork in chain 9. The register behind which a
new flop went passed its chain on through a buffer that also drove logic, and
that buffer stayed on the old output, so 573 flops fell off the chains (the own
floorplan and scan check). The first fix followed the chain through such
buffers and inverters but counted a net as the chain's own wrongly, and moved
inverters that drive logic: 383 registers' next state changed while every
layout check passed. A comparison of every register's next state with the
patched synthesized netlist on random patterns found it, and is now a step of
the stage (``flow/eco_compare.py``). With the count fixed, every chain runs
from its scan input to its scan output and no register differs.

Results
-------

From ``build/rbp_top_eco1/eco_report.txt`` of commit 26237ef, against release
1.1's routed top (logic cells, fill and taps apart). The stage gives the same
layout when it is run again, and in a clean checkout: the final DEF of the
release run at dd7bbd3 has the same SHA-256 sum as at 26237ef.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - endpoints changed
     - 2 (``first_port``'s next state); 12,177 of equal value kept
   * - registers added, removed
     - 40, 0
   * - gates copied, loads moved to the lead port
     - 1,140, 12
   * - cells added
     - 1,591: 1,140 copied gates (36 tie cells among them), 40 scan flops, 2 inverters for the lead port, and 409 from the repair (335 of them buffers of the setup repair, the rest hold buffers)
   * - cells removed
     - 2 (``first_port``'s next-state gates, which also fed the decision logic)
   * - cells resized
     - 505 released cells, all in place
   * - released cells moved
     - 0
   * - nets rerouted
     - 2,212, with no routing violation
   * - next state of every register against the patched synthesized netlist
     - 0 of 18,291 differ on 1,024 random patterns

Worst slack from each layout's own extraction, read per corner (ps):

.. list-table::
   :header-rows: 1

   * - mode, corner, check
     - release 1.1
     - ECO 1
   * - func, slow, setup
     - 27.3
     - 2.7
   * - func, slow, hold
     - 33.2
     - 33.4
   * - func, fast, setup
     - 216.3
     - 216.0
   * - func, fast, hold
     - 13.8
     - 13.8
   * - shift, slow, setup and hold
     - 5,198.9 and 33.2
     - 5,198.8 and 33.4
   * - shift, fast, setup and hold
     - 5,450.2 and 13.8
     - 5,450.1 and 13.8

The worst setup ends are the scheduler's registers behind the grant, as in
release 1.1, now a few gates later through the lead port, and the new
registers, whose copied cones read the grant too.

Function
--------

The pop flood unit test passes on the patched RTL for two, three and four ports
(6, 10 and 14 cycles), for the sets of ports 0 and 3, 0, 1 and 3, and 0, 2 and
3 (6, 10 and 10 cycles), and for three and four ports with no snoop (16 cycles,
bound 18), and fails on release 1.1. The workload reads at all 48 seeds exactly
as on release 1.1 (511.71 to 512.06 Gb/s). Every bench run passes, and the
bench's new ``snoop_flood`` run gives a worst wait of 14 cycles.

Survivor 30 of the sign-off command's mutant draw
-------------------------------------------------

The first sign-off run of ECO 1 caught 25 of its 30 drawn mutants, against 26.
The new survivor was ``u_scheduler.waited_longer[0][3]`` stuck at 0: port 0
never counts as having waited longer than port 3, so while both are urgent
neither leads and the order falls back to ``first_port``, which under the flood
stands at the same port at every free edge. The mutant was put into a copy of
the patched RTL by hand and run:

* The pop flood unit test's four-port run fails on it: ports 0, 2 and 3 make
  0, 1 and 0 pops in 2,000 cycles while port 1 makes 499. The sign-off
  command's draw runs only the top-level bench, whose runs it lists.
* The bench's ``snoop_flood`` run passed on it. In each of its floods the
  ports settle within the first 200 cycles, which it does not judge, into a
  turning order that never has port 3 waiting right behind port 0, and the
  mutant changes nothing after that. Floods of ports 0 and 3, of ports 0 and
  3 with port 1 or 2 started a few cycles later, and floods in which one port
  stopped sending for about 100 cycles in every 300 passed on it too: its
  backlog in the partition kept that port popping through the pauses.
* A flood that starts with the ports joining two cycles apart, judged from
  each port's first tail update on, fails on it. Run in all 24 orders of the
  four ports, ports 0 and 3 posted tail updates up to 36 cycles apart (order
  0, 3, 2, 1 or 0, 3, 1, 2; 44 in order 1, 2, 0, 3 at seed 2) against a
  limit of 32, at each of the Verilator seeds 1 to 6, from a zero and from a
  random initial state, while the patched RTL keeps them at most 24 cycles
  apart in all twelve of those runs.

The last is now the end of the bench's ``snoop_flood`` run (``eco/tests.patch``).
The limit of 32 cycles is the port's share of the free read edges (16 cycles),
the bound (14) and the 2 cycles from a decision to the next offer: it rests on
the same assumption as the run's steady floods, that the allocation round trip
that paces a port is shorter than its share. The unit test also gained the sets
of ports 0 and 3 and of 0 and 3 with port 1 or 2 (``+members``), which passed on
the mutant as well; they stay as runs of port sets that the turning order
treats least evenly.

Open and unchecked
------------------

* The equivalence run of the tools' own checker (``make eco-equivalence``) ended
  inconclusive on the first form of this patch, twice: it found no relation
  between the registers within its budget of 1,200 s, with and without the
  resets named, because the layout's decision logic is the release's and not
  the new synthesis's. It was not run on the final layout. The stage's own
  comparison of every register's next state (above) is a simulation, not a
  proof. The sign-off command's equivalence check is the proof of record.
* The new registers are stitched into the scheduler's chains behind several of
  its registers, so chain lengths change. The scan shift simulation of the
  finished top checks every chain.
* The first sign-off run of ECO 1 passed 28 checks and failed the mutant draw,
  25 of 30 against 26. Survivor 30 is answered by the bench's flood starts
  (above): in release 1.2's sign-off run at dd7bbd3 the draw caught 26 of 30
  and 17 of 20, and the command passed ECO 1's top (``runs/release_1_2.rst``).
* The flood starts' limit of 32 cycles is not derived from the specification's
  bound alone: it also takes the allocation round trip to be shorter than a
  port's share, as the steady floods do. The make-only wrapper that counts
  waits at the partitions' pins (``tb_pop_pins`` in ``eco/tests.patch``) fails from a random
  initial state (Verilator's ``+verilator+rand+reset+1``), since it counts pops
  before the reset has acted; make runs it from a zero state only.
