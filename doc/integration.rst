Masham-RBP integration notes
============================

Masham-RBP is handed to chip integration as one hard block, ``rbp_top``, with
its four ``rbp_port`` partitions inside. These notes give what the chip needs
to place, clock, constrain, power, test and reset it. The ports and their
behaviour are in the document "Masham-RBP interface", the reasons behind the
figures are in "Masham-RBP specification", and the hold figures of both levels
are in "Masham-RBP hold report".

Every figure here names the run that made it. The tables included from
``doc/tables`` are generated from the final layouts and name their commit.
``make hold-report`` and ``make integration-tables`` write them again, and
``make signoff`` runs both, so a new layout refreshes them. The layouts behind
this version are those of release 1.4, from its clean ``make signoff`` at
5688ae0, closed with core_clk at 0.8 ns and judged at both speed grades
(``runs/release_1_4.rst``). The block runs core_clk at 1.125 GHz or, in the
faster grade, at 1.25 GHz, on the same layouts, and only the period differs
between the grades' constraints. At 1.125 GHz these layouts passed the
sign-off command at both levels. At 1.25 GHz every check of the layouts passed
and the grade stays open for a fault of the locked testbench, so release 1.3
(525a83d) remains the signed-off release at 1.125 GHz.

Outline and pins
----------------

The link pins are on the west edge, in port order from port 0 at the south,
each port's pins (with its ``rx_clkN`` and ``rx_rst_nN``) over its partition
and level with the partition's own pins. A strip of 3.456 um between the west
edge and the partitions holds one buffer of the block beside every link pin
but the clocks, so each link input meets a buffer within about 2 um of its
pin and each link output leaves from one. The links must be routed to the
block from the west. The mesh stop's pins (``mesh_*``) are on the east edge.
The ring, core_clk, ring_clk, ``core_rst_n``, ``ring_rst_n`` and the test pins
enter on the south edge, east of the partition column; core_clk enters below
the middle of the die. The north edge has no pins. Signals and supply inside
the block stay at or below M7, so the chip may route over it from M8 up.

.. include:: tables/rbp_top_pins.rst

Clocks
------

Every clock enters at its own root pin. The rx clocks and ring_clk are
asynchronous to core_clk and to each other. In shift mode the six scan clocks
share one 10 ns waveform from one tester and are timed against each other.

.. list-table::
   :header-rows: 1

   * - root pin
     - functional clock
     - shift clock
     - uncertainty, setup and hold
   * - ``core_clk``
     - core_clk, 888.8 ps (1.125 GHz) or 800 ps (1.25 GHz) by speed grade, from the NIC clock generator, shared with
       the mesh stop
     - scan_clk_core, 10 ns
     - 25 ps and 8 ps (shift 200 ps and 8 ps)
   * - ``rx_clk0`` to ``rx_clk3``
     - rx_clk0 to rx_clk3, 1.0 ns, forwarded by each link with its data
     - scan_clk_rx0 to scan_clk_rx3, 10 ns
     - 30 ps and 8 ps (shift 200 ps and 8 ps)
   * - ``ring_clk``
     - ring_clk, 5.0 ns
     - scan_clk_ring, 10 ns
     - 100 ps and 8 ps (shift 200 ps and 8 ps)

The specification allows 350 ps of insertion from the pin to a top flop and
600 ps to a core_clk flop in a partition, 80 ps of skew within one clock at one
level, and 100 ps for core_clk over the flops of both levels. The clock path's
slew is held to 90 ps in the constraints. The table below gives the insertion
that the chip's clock tree must balance against, measured with the partitions
flat in the top, and it is the same at both speed grades. The hand-off Liberty views carry the same insertion as each
clock pin's ``max_clock_tree_path`` and ``min_clock_tree_path``.

.. include:: tables/clock_insertion.rst

Port budgets
------------

Each input is driven by a ``BUFx2_ASAP7_75t_R`` and each output sees 4 fF
(about 20 um of wire and one register input), in both modes. The link pins are
timed against their rx clock at the block's pin. The mesh, ring and chain pins
are timed against the clock's mean arrival at the block's registers, and the
hand-off SDC names the register pin that stands for it. An input figure is the
time after that edge at which the chip delivers the data, and an output figure
is what the chip needs outside the block before its next edge.

.. list-table:: Functional mode
   :header-rows: 1

   * - ports
     - reference
     - input, latest and earliest
     - output, setup and hold outside
   * - ``rxN_flit_valid``, ``rxN_flit_data``
     - rx_clkN at the pin
     - 400 ps, 400 ps
     -
   * - ``rxN_credit``, ``rxN_ready``
     - rx_clkN at the pin
     -
     - 400 ps, 0
   * - ``mesh_snp_valid``, ``mesh_snp_queue``, ``mesh_snp_line``, ``mesh_rel_valid``, ``mesh_rel_queue``, ``mesh_rel_head``
     - core_clk, mean arrival
     - 440 ps, 440 ps
     -
   * - ``mesh_wr_*``, ``mesh_tail_*``, ``mesh_snp_rsp_*``, ``mesh_snp_ready``, ``mesh_rel_ready``
     - core_clk, mean arrival
     -
     - 480 ps, 0
   * - ``ring_in_*``
     - ring_clk, mean arrival
     - 2.0 ns, 2.0 ns
     -
   * - ``ring_out_*``
     - ring_clk, mean arrival
     -
     - 2.0 ns, 0
   * - ``scan_in[0,2,4,6,8,9,10]``, ``scan_out[0,2,4,6,8,9,10]``
     - core_clk, mean arrival
     - 40% of the core period (355.5 ps, or 320 ps at 1.25 GHz), 0
     - the same, 0
   * - ``scan_in[1,3,5,7]``
     - rx_clkN, mean arrival
     - 400 ps, 0
     -
   * - ``scan_in[11]``, ``scan_out[1,3,5,7,11]``
     - ring_clk, mean arrival
     - 2.0 ns, 0
     - 2.0 ns, 0
   * - ``rx_rst_nN``, ``core_rst_n``, ``ring_rst_n``
     - none (asynchronous)
     - at most one period of the reset's own clock to its synchroniser (core_clk's at the grade), with no hold
       or removal check
     -
   * - ``scan_en``, ``test_mode``
     - held low
     - constant
     -

.. list-table:: Scan shift mode
   :header-rows: 1

   * - ports
     - reference
     - input and output
   * - link pins of port N
     - scan_clk_rxN at the pin
     - 4.0 ns latest, 0 earliest; 4.0 ns setup and 0 hold outside
   * - mesh pins, core chains
     - scan_clk_core, mean arrival
     - as above
   * - ring pins, ring chains
     - scan_clk_ring, mean arrival
     - as above
   * - ``scan_in[1,3,5,7]``
     - scan_clk_rxN, mean arrival
     - as above
   * - ``scan_en``, ``test_mode``, every reset
     - held high
     - constant

The shift budgets are 40% of the 10 ns period on each side of a pin. The
sign-off command holds the same budgets (``signoff/rbp_top.toml`` and its
limits file).

Resets
------

Each domain has its own active-low reset. Each is asserted asynchronously and
released through a two-stage synchroniser in its own domain, and may be
released in any order. A reset must stay asserted, with its clock running, for
at least the minimum length below, which the specification derives in its
section "Resets".

.. list-table::
   :header-rows: 1

   * - reset
     - domain
     - pin
     - minimum length
   * - ``rx_rst_n0`` to ``rx_rst_n3``
     - rx_clkN, link N
     - west edge, with its link
     - 4 rx_clk cycles
   * - ``core_rst_n``
     - core_clk, the top and the core side of every partition
     - south edge
     - 8 core_clk cycles
   * - ``ring_rst_n``
     - ring_clk, the ring nodes
     - south edge
     - 4 ring_clk cycles

At power-up:

#. Assert every reset and start the clocks.
#. Release ``ring_rst_n`` and ``core_rst_n``. The top clears all 256 queues,
   which takes 260 core cycles. ``mesh_snp_ready`` and
   ``mesh_rel_ready`` rise, and ``STATUS`` bit 0 of ring node 0 reads 1.
#. Set each queue up through the ring (``QSEL``, ``CTX_BASE_LO``,
   ``CTX_BASE_HI``, then ``CTX_CMD`` with bits 0 and 1).
#. Release the ``rx_rst_nN``. Each ``rxN_ready`` rises when its port is ready,
   and the link then receives 64 credits.

A core reset at any later time loses every message in flight and every queue's
setup, and software must set the queues up again. An rx reset aborts only its
own port's messages, and a ring reset only the ring packet in flight. In shift
mode ``test_mode`` makes each domain's reset follow its pin directly, and the
tester holds every reset high for the whole shift.

Scan
----

The block has twelve chains, each from ``scan_in[n]`` to ``scan_out[n]``.
Scan flops replace every flop but the synchroniser stages.

.. list-table::
   :header-rows: 1

   * - chain
     - flops
     - scan clock
   * - 2N
     - partition N's core_clk flops
     - scan_clk_core
   * - 2N + 1
     - partition N's rx_clk flops, then its ring_clk flops behind a lockup latch
     - scan_clk_rxN, then scan_clk_ring
   * - 8, 9, 10
     - the top's core_clk flops
     - scan_clk_core
   * - 11
     - the top's ring_clk flops
     - scan_clk_ring

There are four lockup latches, one in each partition
(``u_portN/scan_lockup_1_ring_clk``, a ``DLLx1_ASAP7_75t_R``), each passing
chain 2N + 1 from the rx tree to the ring tree. The latch passes its bit on the
falling edge of the rx scan clock, half a period after the ring flops sample.
Its hold figures at every corner are in the document "Masham-RBP hold
report", section "Lockup latches". No other chain crosses from one tree to
another.

For shift, ``test_mode`` and ``scan_en`` are high and every root pin carries
its scan clock. ``scan_en`` drives a buffer tree in each level. ``test_mode``
opens every clock gate (the test enable of each ICG cell) and makes each
domain's reset follow its pin. In functional mode ``test_mode`` and
``scan_en`` must be held low.

Capture (``scan_en`` low, ``test_mode`` high) is not a timed mode of the
block, since the specification names functional and shift modes only. The
core, rx and ring trees are not balanced against each other, so a path from
a ring or rx scan flop into a core_clk scan flop has no hold budget in
capture. The test program must pulse one clock domain at a time in capture,
or mask the captures that cross domains.

The scan flops give only an inverted output (``SDFHx1``), so a chain may invert
its data. The chip's pattern generator must take each chain's length and
polarity from the final netlist, as in this table:

.. include:: tables/scan_chains.rst

Power
-----

The block has one supply, ``VDD`` and ``VSS`` at 0.7 V. Its grid has rails on
M1 and M2 and straps on M5, M6 and M7, and ends on M7 straps that run north to
south at a pitch of 10.8 um for each net. The M7 straps are the block's supply
pins. The chip feeds them where its own M8 straps cross them. We assume a chip
M8 pitch of 40 um for each net, with VDD straps at y = 20 + 40k um and VSS
straps at y = 40 + 40k um from the block's origin, each M8 strap joining every
M7 strap of its net that it crosses. The IR analysis takes its feed points at
those crossings (``flow/power_sources.py`` writes them from the final DEF into
``signoff/rbp_top.power.toml``).

.. include:: tables/supply.rst

The static IR-drop limit of 3% per rail is shared between the levels, because
their drops add: 1% inside a partition (from its M6 supply pins) and 2% at the
top (from the feed points to the partition pins and the top's own cells). At
0.7 V the top's share is 14 mV, and the 40 um pitch follows from it.

* A segment of M7 strap between two feeds is 40 um long. At about
  0.74 ohm per um for a 0.544 um strap (0.40 ohm per square), it has
  R = 29.5 ohm.
* Fed from both ends and loaded evenly, its worst drop is in the middle,
  I R / 8, where I is the current of the 10.8 um by 40 um area (432 um2) it
  serves.
* We give the M7 segment half of the top's share, 7 mV, and leave the other
  half for the M6 and M5 straps and the rails down to each cell. Then
  I = 8 x 7 mV / 29.5 ohm = 1.9 mA, or 4.4 uA per um2, which at 0.7 V is
  3.1 uW per um2.
* The block's estimated power is about 160 mW over 82,200 um2, about 1.9 uW
  per um2 on average. That is 28.4 mW for the macros at the powers the
  requirements give for IR analysis, and about 130 mW for the standard cells,
  from about 32,000 flops at 1.125 GHz with their logic and clock tree. The
  densest area, a staging data macro of 2.0 mW on 1,556 um2 with its merge
  logic beside it, stays under the 3.1 uW per um2.

The drop grows with the square of the pitch. At 80 um the M7 segment would
allow only 0.8 uW per um2, below the block's mean, and at 20 um it would use
only a quarter of its share. The sign-off command's IR check of release 1.3
measured the top's drop from these feed points at 1.06% on VDD and
1.47% on VSS, of the 2% that the top may use, with 118.30 mW for the
block from the workload's activity on its final netlist. The partition's own
drop, 0.17% (VDD), 0.18% (VSS), is in the release record (``runs/release_1_3.rst``).

Hand-off views
--------------

Release 1.4's views are in ``build/handoff``, written by ``make handoff``
(part of ``make signoff``), with the constraints of both modes at both speed
grades. Release 1.2's were in ``build/handoff_eco1``: ECO 1's top beside
release 1.1's partition.

``make handoff`` finishes both levels to GDS where their inputs changed and
collects the views of both in ``build/handoff``. ``make handoff-views``
collects them from finished layouts as they stand, without redoing a layout
stage, and writes the top's own LEF and Liberty anew. The partition's views
must come from its finished layout, so ``make VIEW_STAGE=6_final handoff`` (as
``make signoff`` runs it) writes them from there, and the target fails if they
come from the placed partition. ``LAYOUT_COMMIT`` names the layouts' commit
and defaults to the current one.

.. list-table::
   :header-rows: 1

   * - file, for each of ``rbp_top`` and ``rbp_port``
     - contents
   * - ``LEVEL.gds``
     - the layout; the top's has the four partitions merged in
   * - ``LEVEL.lef``
     - the abstract, with every layer it uses blocked over its area (the top's up to M7)
   * - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - timing models at SS, TT and FF, each written in a session with only its corner loaded, from the extracted
       layout with the clock tree's latency, and from constraints without the input driver; the top's model takes
       the partitions from their own views
   * - ``LEVEL.v``
     - the final netlist; the top's has the partitions as instances
   * - ``LEVEL.spef``
     - the extracted parasitics, one set for every corner, because the kit's extraction rules hold a single corner
   * - ``LEVEL_func_1125.sdc``, ``LEVEL_shift_1125.sdc``, ``LEVEL_func_1250.sdc``, ``LEVEL_shift_1250.sdc``
     - the constraints of each mode at each speed grade (core_clk at 888.8 ps or 800 ps), written out resolved,
       with the input driver and the output load, in ps and fF
   * - ``MANIFEST``
     - every file above with its size, its SHA-256 sum and the commit of the layouts

``flow/handoff_manifest.py`` writes the manifest only when every view is
there, the three Liberty views differ, and every SDC file holds nothing but SDC
commands. On the layouts of release 1.1, on release 1.2's partition and
ECO 1's top, and on both levels of releases 1.3 and 1.4, all views were written and
the manifest was made. On those of release 1.0 both of the top's SDC files were
also read in the open timer, with the kit's Liberty, the partition's view and
the top's netlist, without this repository's scripts and without a warning;
that reading was not repeated for release 1.1. The timing models leave out path exceptions that name
``-through`` or ``-to`` points, so they may be tighter than the block itself,
as the layout tool warns when it writes them.

Hold
----

The hold figures of both levels, per clock pair, lockup latch and macro type at
every corner and mode, and the hold buffers' share of each level's cell area,
are in the document "Masham-RBP hold report", which ``make hold-report``
writes from the final layouts.

Open items
----------

In release 1.4 (``make signoff`` at 5688ae0) both levels passed the sign-off
command at 1.125 GHz, and both runs at 1.25 GHz were open for the locked
testbench's ``rx_reset`` run, which can't find its clock phase at 0.8 ns, and
for the coverage and mutant draws that it stops. These items stay open beside
it:

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - target
     - run
   * - read edges of a staging bank under a continuous snoop flood, for a port that wants its next edge in the
       cycle right after its pop
     - 4 n - 1 cycles with n ports on the bank (7, 11 and 15); every other port within 4 (n - 1) + 2
     - each port within 4 (n - 1) + 2 cycles, which no order meets in that case
     - ``doc/design_review.rst``, row P2
   * - read edges without a continuous flood
     - up to 16 cycles with three or four ports on a bank and no snoop, about 20 with snoops at random
     - none stated
     - ``doc/design_review.rst``, rows P3 to P5
   * - cell count
     - 126,365 routed (top 65,593, partition 15,193)
     - about 109,000 in the requirements, and 62,000 at the top and 15,000 a partition for the recovery pass;
       the locked ceilings are met
     - release 1.4 sign-off, ``make cell-growth``
   * - the top's standard-cell area
     - 11,288.4 um2
     - 11,000 um2 for the recovery pass
     - release 1.4 sign-off (``cell_area_um2``)
   * - the partition's hold in shift mode, rx-side ``u_ingress.ready`` into the ring's ready synchroniser
     - +0.26 ps at the fast corner (+11.4 ps in release 1.3)
     - at least 0
     - release 1.4 sign-off of ``rbp_port``
   * - SRAM clocks
     - not gated; the block draws 126.82 mW at 1.25 GHz and 118.30 mW at 1.125 GHz
     - gated where the top's insertion leaves room (at most 335 ps at 1.25 GHz)
     - run record "The 1.25 GHz speed grade"

Estimates
---------

The SRAM and register-file views of the kit have typical-corner timing only
(218 ps clock to output, 50 ps setup and hold on every input). Every figure that
rests on them is an estimate, and the constraints derate them by 10% at every
corner. The hold report marks its macro figures so. The partition's timing
views at the top come from its own layout, so the top's own Liberty view is as
good as that layout's extraction, and the one extraction serves all three
corners. The cell power above is an estimate from the flop count. Cell counts,
outlines, insertion, hold and the routed timing are measured.
