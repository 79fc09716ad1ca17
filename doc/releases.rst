Masham-RBP releases
===================

A release of Masham-RBP is one ``make signoff SIGNOFF_FLAGS=--record`` run
from a clean checkout of its commit, with an empty build folder. The run
rebuilds every result from the committed files, and its figures are those of
the release. Each release stays reproducible from its commit, and its run
record in ``runs/`` gives the verdicts and figures in full. Releases 1.0 to 1.3
have core_clk at 1.125 GHz (888.8 ps). Release 1.4 closes the same outlines at
0.8 ns and judges them at 1.125 GHz and at 1.25 GHz, and release 1.5 judges
the same layouts again with the mended testbench.

.. list-table::
   :header-rows: 1

   * - release
     - commit
     - core_clk
     - verdict
     - run record
   * - 1.5
     - a5997b9
     - 1.125 GHz and 1.25 GHz (0.8 ns)
     - ``SIGNOFF PASS`` on ``rbp_port`` (27 checks) and ``rbp_top`` (28 checks) at 1.125 GHz; ``SIGNOFF OPEN`` on ``rbp_port_1250`` for its draw of mutants and on ``rbp_top_1250`` for that run alone
     - "Release 1.5: both grades judged with the mended testbench, from a clean checkout"
   * - 1.4
     - 5688ae0
     - 1.125 GHz and 1.25 GHz (0.8 ns)
     - ``SIGNOFF PASS`` on ``rbp_port`` (27 checks) and ``rbp_top`` (28 checks) at 1.125 GHz; ``SIGNOFF OPEN`` on ``rbp_port_1250`` and ``rbp_top_1250`` for a fault of the locked testbench
     - "Release 1.4: both levels closed at 0.8 ns, from a clean checkout"
   * - 1.3
     - 525a83d
     - 1.125 GHz
     - ``SIGNOFF PASS`` on ``rbp_port`` (27 checks) and ``rbp_top`` (28 checks)
     - "Release 1.3: the recovery pass, from a clean checkout"
   * - 1.2
     - dd7bbd3
     - 1.125 GHz
     - ``SIGNOFF PASS`` on the partition, on release 1.1's top rebuilt bit for bit and on the top with ECO 1
     - "Release 1.2: release 1.1 with ECO 1, from a clean checkout"
   * - 1.1
     - af13f80
     - 1.125 GHz
     - ``SIGNOFF PASS`` on ``rbp_port`` (27 checks) and ``rbp_top`` (28 checks)
     - "Release 1.1: one make signoff from a clean checkout"
   * - 1.0
     - 71b39b8
     - 1.125 GHz
     - ``SIGNOFF PASS`` on ``rbp_port`` (27 checks), ``SIGNOFF FAIL`` on ``rbp_top`` (levels and goals failed,
       mutants open)
     - "Release 1.0: one make signoff from a clean checkout"

Release 1.5
-----------

Release 1.5 judges release 1.4's layouts at both grades with two changes that
do not reach synthesis: the locked testbench's ``rx_reset`` run now finds a
release phase at 0.8 ns, and the egress's order check judges a booked line
only against tail updates of its own or a later message, so that a reset of a
queue's pointers with messages in flight no longer stops a simulation. Both
levels' netlists and final DEFs are bit for bit release 1.4's. ``make signoff
SIGNOFF_FLAGS=--record`` from a clean checkout of a5997b9, with an empty build
folder, ran in 4 hours 38 minutes, beside a CI run for half an hour. At 1.125 GHz it gave ``SIGNOFF PASS`` on
``rbp_port`` (27 checks) and ``rbp_top`` (28 checks), so release 1.5 is the
signed-off release at that grade. At 1.25 GHz the partition's draw of mutants caught 25 of 30, one short of its bar, so ``rbp_port_1250`` ends ``SIGNOFF OPEN``, and ``rbp_top_1250``, whose own checks all passed with ``rx_reset`` among its runs, is open only through it. The 1.25 GHz grade is therefore not signed off. The run record is "Release
1.5: both grades judged with the mended testbench, from a clean checkout".

CI now runs the bench, coverage and mutant checks of both levels at 1.125 GHz
and the top's bench at 1.25 GHz. CI at e5421e7, in a fresh clone with an empty home
folder and beside this release run at a lower priority, passed 24 of 24 steps
in 26 minutes 57 seconds. On an idle machine it later took 24 minutes 41
seconds at 69dcf75 (run record "CI time on an idle machine"), which stands as
a miss against its 20-minute aim.

Release 1.4
-----------

Release 1.4 lays out both levels once, closed with core_clk at 0.8 ns, and
signs the same layouts off at both speed grades: ``rbp_port`` and ``rbp_top``
at 1.125 GHz, ``rbp_port_1250`` and ``rbp_top_1250`` at 1.25 GHz. ``make signoff
SIGNOFF_FLAGS=--record`` from a clean checkout of 5688ae0, with an empty build
folder, ran the four sign-off runs two at a time beside every own check in
2 hours 46 minutes. At 1.125 GHz it gave ``SIGNOFF PASS`` on ``rbp_port`` (27 checks) and ``rbp_top`` (28 checks). At 1.25 GHz both runs end
``SIGNOFF OPEN``: every check of the layouts passed, and the open items are one
fault of the locked testbench, whose ``rx_reset`` run can't find its clock
phase at 0.8 ns, and the coverage and mutant draws that this fault stops. The
1.25 GHz grade is therefore not signed off, and release 1.3 stays the
signed-off release at 1.125 GHz. The run record is "Release 1.4: both levels
closed at 0.8 ns, from a clean checkout", and the trials before it are in "The
1.25 GHz speed grade". CI passed 24 of 24 steps in 18 minutes 13 seconds at
c3f8d21, the commit that recorded the release.

The constraints take the core period from the configuration that reads them,
so each grade's runs and hand-off SDC differ only in it. Every path class met
at 0.8 ns without an RTL change. The SRAM clocks stay ungated, because no
clock structure tried kept the top's insertion under its 335 ps target with
them, and the top's clock gates take the SLVT cell of their footprint before
the tree. The release was first recorded at a9733c9 with RVT clock gates
(flat insertion 331.8 ps, flat setup +12.0 ps, block power 127.24 mW), and
that record did not land. The targets that differ between the grades:

.. list-table::
   :header-rows: 1

   * - target
     - 1.125 GHz
     - 1.25 GHz
     - release 1.4 at 1.25 GHz
   * - flat timing, setup
     - slack at least 0 at 888.8 ps
     - slack at least 0 at 0.8 ns
     - +22.2 ps
   * - block power (``power_mw`` of the top)
     - at most 154 mW
     - at most 131.4 mW
     - 126.82 mW
   * - partition, ``power_mw``
     - not above release 1.2's (20.74 mW)
     - at most 11.43 mW
     - 10.99 mW
   * - core_clk insertion delay at the top's flops
     - 350 ps
     - at most 335 ps (limit 350)
     - 329.5 ps

Release 1.3
-----------

Release 1.3 is signed off at both levels: ``make signoff
SIGNOFF_FLAGS=--record`` from a clean checkout of 525a83d, with an empty build
folder, gave ``SIGNOFF PASS`` on ``rbp_port`` (27 checks) and ``rbp_top`` (28
checks) in 2 hours 27 minutes, and every own check passed or is listed open in
``signoff/pending``. The run record is "Release 1.3: the recovery pass, from a
clean checkout", and excerpts of the reports are in ``runs/signoff/``. It
replaces release 1.2 (dd7bbd3).

Release 1.3 is a recovery pass on area and power, with release 1.2's function.
ECO 1 is folded into the design: its read-edge priority is in the RTL, its
snoop flood run is in the testbench (now held in the lock with the rest of the
top-level bench) and its pop wait is a goal of the top. Every change below was
made at a cause that the run record "Recovery of repair area and power"
measured on release 1.2's layouts.

* The allocation answer carries only what the partition reads: a 6-bit
  ``alloc_rsp_offset`` in place of the 19-bit tail and 4-bit size, whose 17
  unread bits reached every partition (the interface, "Ports of rbp_port").
* Each partition's register files are clocked through a clock gate for each
  of their clocks, opened by the port's own enable (the specification,
  "Register file clocks"). The power check's macro models draw their energy on
  every clock edge, and the workload uses the register files in about 10% of
  their cycles.
* The scan chains are stitched after the clock tree, with each leaf's flops
  together and leaves in order of arrival, which took most of the hold cells
  off the top's scan links.
* The top places at a density of 0.65 instead of 0.40, its long clock nets run
  on M6 and M7, scan flops may be resized, the partition's hold repair mends
  only ends under its margin, and the partition's placer keeps none of its own
  buffers.

Against release 1.2
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - target
     - release 1.3
   * - top, routed cells (``make cell-growth``)
     - 72,592
     - at most 62,000
     - 65,679, open
   * - top, standard-cell area (``cell_area_um2``)
     - 11,746 um2
     - at most 11,000 um2
     - 11,239.7 um2, open
   * - partition, routed cells
     - 15,556
     - at most 15,000
     - 15,217, open
   * - partition, ``cell_area_um2``
     - 2,510.8 um2
     - not above release 1.2's
     - 2,438.6 um2
   * - partition, ``power_mw``
     - 20.74 mW
     - not above release 1.2's
     - 10.29 mW
   * - block power (``power_mw`` of the top)
     - 160.78 mW
     - at most 154 mW
     - 118.30 mW
   * - sign-off
     - SIGNOFF PASS on both levels
     - SIGNOFF PASS on both levels
     - SIGNOFF PASS on both levels
   * - workload, 48 seeds
     - 511.71 to 512.06 Gb/s
     - at least 511.5 Gb/s
     - 511.71 to 512.06 Gb/s
   * - worst pop wait in the snoop flood run (``bench_pop_wait``)
     - 14 cycles
     - at most 14
     - 14 cycles
   * - pop flood unit test
     - passes
     - passes
     - passes

The three open targets stay in ``signoff/pending`` with their figures and
causes after the attempts recorded in "Recovery of repair area and power".
Most of the top's remaining repair is the buffering of register outputs that
cross 100 to 250 um from the staging column and the partitions to the east
edge and the line registers, which no placement density, wire model, sizing or
pricing setting tried took out. The partition met its cell target (14,887)
until its register files' clocks were gated. The gates cost it about 330
cells, most of them hold delay at the register files' inputs, and halved its
power.

Against the specification
~~~~~~~~~~~~~~~~~~~~~~~~~

Every target of the specification below is measured on release 1.3's
layouts in its release run, unless the row names another run.

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - measured
     - run
   * - sustained workload
     - at least 511.5 Gb/s
     - 512.0 Gb/s in the sign-off bench, whose runs pass on both final netlists too; 48 seeds of the RTL
       511.71 to 512.06 Gb/s (mean 511.98), exactly as release 1.2
     - release sign-off of ``rbp_top`` (bench, gatesim); ``make seeds`` in the release run
   * - read-edge wait under a continuous snoop flood, n ports on one bank
     - at most 4 (n - 1) + 2 cycles (6, 10, 14)
     - 6, 10 and 14 cycles in the pop flood unit test; 14.0 cycles in the bench's snoop_flood run
       (goal 14), and its flood starts within 24 cycles between tail updates (limit 32); 16 with three or
       four ports and no snoop (bound 18)
     - release sign-off of ``rbp_top`` (bench); ``make unit-pop-flood`` in the release run
   * - timing of the partition, every corner and mode
     - setup and hold slack at least 0
     - setup +10.4 ps, hold +11.4 ps (worst over modes and corners)
     - release sign-off of ``rbp_port``
   * - timing of the top, every corner and mode
     - setup and hold slack at least 0
     - setup +17.9 ps, hold +6.5 ps (worst over modes and corners)
     - release sign-off of ``rbp_top``
   * - flat timing, four partition copies in the top
     - setup and hold slack at least 0, both modes, every corner
     - setup +12.2 ps (slow corner), hold +8.8 ps in functional mode and +3.8 ps in shift mode at the fast corner
     - own flat timing check, release
   * - skew
     - 80 ps in a domain, 100 ps for core_clk across levels
     - core_clk 46.8 ps flat over 32,329 flops, 6.3 ps in each partition
     - own flat timing check, release
   * - insertion delay
     - 350 ps, 600 ps for core_clk at partition flops
     - core_clk 347.2 ps at the top (its long clock nets on M6 and M7), 313.1 to 316.3 ps at partition flops; rx
       clocks 138.8 ps; ring_clk 259.3 ps
     - own flat timing check, release
   * - clock slew at register clock pins, typical corner
     - at most 60 ps
     - partition 50.6 ps, top 49.9 ps, in both modes
     - release sign-off (clocks)
   * - port buffers
     - a buffer at each port of every level
     - met; each link port meets a top buffer within 2.2 um of its pin
     - release sign-off (electrical); own ``link_buffers`` check
   * - hold-buffer area
     - under 8% per partition, 10% at the top
     - partition 2.45%, top 0.33%
     - hold report and own cell share check, release
   * - SLVT share
     - at most 28% of cells
     - 2.52% of 126,547 cells
     - own cell share check, release
   * - R10: hold into the SRAM inputs, merge loop after hold repair
     - hold slack at least 0 at every corner; loop setup at least 0, no delay cell inside
     - SRAM inputs +90.8 ps (slow), +16.1 ps (fast); loop setup +311.2 ps; no delay cell among 3,086 loop cells
     - own flat timing check, release
   * - static IR drop
     - 1% in the partition, 2% at the top
     - partition 0.18%, from 10.3 mW; top 1.06% (VDD) and 1.47% (VSS), from 118.3 mW for the block
     - release sign-off (power, ir)
   * - cells, four partitions and the top
     - about 109,000
     - 126,547 routed (partition 15,217, top 65,679)
     - own cell share check, release
   * - SRAM macros
     - 21
     - 21 (8 in the partitions, 13 at the top)
     - release layouts
   * - partition outline
     - 50% utilisation, 3:2 taller than wide; 5,500 to 6,100 um2
     - 62.32 x 93.42 um (1.50), 53.5%, 5,822 um2
     - own floorplan check, release
   * - top outline
     - at most 99,500 um2
     - 98,575 um2
     - release sign-off (goals)
   * - channels between partitions
     - at most 12 um
     - 1.62 um between partitions, 5.62 um from the west edge
     - own floorplan check, release
   * - coverage
     - 90% of lines and branches
     - partition 98.7% of lines and 98.2% of branches; top 99.5% and 99.2%
     - release sign-off (coverage)
   * - mutants caught
     - 26 of 30, and 14 of 20 in control logic
     - partition 26 of 30 and 16 of 20; top 27 of 30 and 17 of 20
     - release sign-off (mutants)
   * - DRC, LVS
     - clean
     - clean on both levels, on the windows the deck drew (36 of 70 in the partition, 208 of 1,040 at the top); LVS clean
     - release sign-off (drc, lvs)

Tests and pictures
~~~~~~~~~~~~~~~~~~

The test command, ``make test``, runs the sign-off command's lock, design,
bench, coverage and mutant checks on both levels, the partition through its
clock tree with its checks of unconstrained endpoints, unmatched constraints,
illegal macros and unconnected supplies, equivalence of that netlist with the
RTL, the early sign-off of both levels, the floorplan and scan target check
and the scan shift simulation of the partition after its clock tree, where the
chains are stitched, with its bad case, the four-state reset check of the RTL
with its bad case, the elastic buffer's reset testbench, the drop counters'
long run, the pop flood unit test, the partition's and the top control's unit
tests with their bad copies, the snoop flood run under the wrapper that counts
waits at the partitions' pins, the reference model's tests and the project's
own check cases. A run in a fresh clone with an empty home folder passed 20 of
20 steps in 18 minutes 57 seconds at 525a83d, beside the clean ``make
signoff`` of release 1.3. The commits between 525a83d and the release record
change records and documents only.

The routed pictures were drawn from the trial layouts whose final DEFs are
identical to the release run's. The top has the four partitions on the west
edge behind the strip of link buffers, port 0 at the south, the context and
free-space macros in the middle and the staging data column on the east edge.

.. image:: images/rbp_top_routed.png
   :width: 240
   :alt: the routed top of release 1.3

.. image:: images/rbp_port_routed.png
   :width: 160
   :alt: the routed partition of release 1.3

Release 1.2
-----------

Release 1.2 (dd7bbd3) was release 1.1 with functional ECO 1 on its top, which
puts the urgent port that has waited longest at the head of the pop
scheduler's turning priority. Its clean ``make signoff`` gave ``SIGNOFF PASS``
on the partition, on release 1.1's top rebuilt bit for bit and on the top
with ECO 1. The run records are "Release 1.2: release 1.1 with ECO 1, from a
clean checkout" and "Functional ECO 1: the pop scheduler's read-edge
priority".

Releases 1.0 and 1.1
--------------------

Release 1.1 (af13f80) gave ``SIGNOFF PASS`` on both levels in 2 hours 2
minutes. Release 1.0 (71b39b8) took 2 hours 22 minutes and gave ``SIGNOFF
PASS`` on the partition only. The top failed ``levels``, because its run came
before the partition's, and ``goals``, with the outline at 99,618 um2 against
at most 99,500, and its mutant draw stayed open at 25 of 30 against 26.

Functional ECOs
---------------

The ECO stage (``eco/eco.mk``, ``eco/verify.mk`` and ``flow/eco_*``) stays for
the next ECO. It takes a patch of ``rtl/`` and a routed top, synthesizes the
patched RTL as the top is, patches the changed logic into the routed database,
places the new cells in free space with every other cell held, routes and
repairs the touched nets, and writes the GDS, netlist, SPEF and views::

   make ECO=eco2 ECO_RTL_PATCH=eco/rtl.patch ECO_TESTS_PATCH=eco/tests.patch \
        ECO_BASE_RESULTS=<routed top folder> ECO_BASE_SYNTH=<its synthesized netlist> eco-layout eco-handoff
   make ECO=eco2 ECO_RTL_PATCH=... eco-bench eco-unit eco-seeds eco-checks

The routed top folder holds ``6_final.odb``, ``.sdc`` and ``.v``, and by
default is the flow's own routed top. An ECO also needs a sign-off
configuration of its own with a ``[frozen]`` table, as ``rbp_top_eco1`` had
in release 1.2. The stage last ran for release 1.2.

Make targets of a release run
-----------------------------

``make signoff`` runs the whole release. Its parts, the recovery reports, the
ECO stage and the design trials have targets of their own.

.. list-table::
   :header-rows: 1

   * - target
     - what it makes
   * - ``make signoff``
     - both levels to GDS, their hand-off views, the sign-off command on ``rbp_port`` and ``rbp_top``, the own
       target checks (the routed cell targets among them), the hold report and the integration tables, the
       scan shift simulations, the four-state reset checks, the pop flood unit test and the 48 workload seeds;
       it fails if any part fails
   * - ``make signoff-layouts``, ``make handoff``
     - both levels to GDS, and the hand-off views of both levels with their manifest in ``build/handoff``
   * - ``make handoff-views``
     - the hand-off views collected from the finished layouts as they stand, without redoing a stage
   * - ``make hold-report``
     - the hold report and the clock insertion table, from the final layouts of both levels
   * - ``make integration-tables``
     - the outline, pin, supply and chain tables of the integration notes, from the top's final layout
   * - ``make signoff-checks``
     - the own target checks on the finished layouts (``checks/README.rst``)
   * - ``make scan-sim-port``, ``make scan-sim-top`` (``STAGE=cts`` or ``final``), ``make xcheck``, ``make xcheck-synth``,
       ``make xcheck-final``
     - the scan shift simulation and the four-state reset check of the RTL, the synthesized and the finished
       netlists (``XCHECK_FINAL_BUILD`` reads the finished netlists from another build folder)
   * - ``make recovery-report``, ``make power-port``, ``make power-top``
     - the recovery record's figures of a build (``flow/recovery.mk``), and the power recovery stage after
       routing (``flow/power.mk``), which is not part of the release flow
   * - ``make eco-layout``, ``make eco-handoff``, ``make eco-equivalence``
     - a functional ECO on a routed top (``eco/eco.mk``, ``build/rbp_top_$(ECO)``), its hand-off folder with the
       partition, and the tools' own equivalence run of its layout
   * - ``make eco-sources``, ``make eco-bench``, ``make eco-unit``, ``make eco-seeds``, ``make eco-checks``
     - a functional ECO's patched copies of ``rtl/``, ``tb/`` and ``tests/`` (``eco/verify.mk``), their bench
       runs, unit test and seeds, and the own checks of the ECO's layout
   * - ``make staging-trials``
     - the top synthesized at one, two and four staging banks
   * - ``make model``
     - the two protocol models (outside CI; needs the ``rumur`` package)

Repository layout
-----------------

.. list-table::
   :header-rows: 1

   * - folder
     - contents
   * - ``rtl/``
     - the RTL: ``common`` (wrappers of SRAMs, clock gates and synchronisers), ``port`` (the partition), ``top``
   * - ``sim/``
     - simulation models of the five SRAM macros and of the clock-gate cell
   * - ``tb/``, ``design.json``, ``designs/``
     - the top-level testbench and the design descriptions of both levels
   * - ``model/``
     - the reference model (``reference``) and the protocol models (``protocol``)
   * - ``tests/``
     - unit testbenches, the reference model's tests, and the cases in ``tests/cases``
   * - ``constraints/``
     - SDC of both levels in functional and shift mode
   * - ``flow/``
     - floorplan generator, hooks, pins, grid, scan and clock scripts
   * - ``tools/``
     - everything that names a tool
   * - ``eco/``
     - the make targets of a functional ECO
   * - ``checks/``
     - the project's own target checks
   * - ``signoff/``
     - the sign-off configurations, the locked limits and the open items
   * - ``runs/``
     - the runs table and the record of each run that decided something
