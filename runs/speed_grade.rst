The 1.25 GHz speed grade
========================

The block gets a second speed grade with core_clk at 1.25 GHz (0.8 ns). Every
other clock, port budget, corner and limit stays, and so do both outlines. We
lay out each level once, closed at 0.8 ns, and sign the same layouts off at
both grades (``rbp_port`` and ``rbp_top`` at 0.8888 ns, ``rbp_port_1250`` and
``rbp_top_1250`` at 0.8 ns). The constraints take the core period from
``CORE_PERIOD_PS``, which the layout flow sets to 800 and each sign-off mode
to its grade's period.

Trial at 0.8 ns, before any fix
-------------------------------

Trial ``trial800`` laid out both levels from the RTL of release 1.3 (ce9b0f2)
with the constraints at 800 ps and nothing else changed. The slack of each
path class was read at the slow corner at every saved stage
(``make timing-classes``, ``flow/timing_classes.tcl``): placement and the
tree with placement parasitics, global route with its own, and the finished
layout with its SPEF. No class fails at global route or later, so no count or
total negative slack is left to give there; the table gives the worst slack
in ps and, in brackets, the ends within 25 ps.

.. list-table::
   :header-rows: 1

   * - level, class
     - placement
     - tree
     - global route
     - finished
   * - partition, register file outputs
     - +176.8
     - +159.4
     - +163.6
     - +162.8
   * - partition, register file inputs
     - +287.8
     - +183.7
     - +173.5
     - +180.9
   * - partition, east-edge inputs (port registers)
     - +216.2
     - +2.4 (10)
     - +1.7 (10)
     - +7.5 (9)
   * - partition, east-edge outputs
     - +148.0
     - +94.1
     - +96.3
     - +121.9
   * - top, SRAM outputs (into the allocator)
     - +27.6
     - +7.5 (3)
     - +19.4 (1)
     - +25.4
   * - top, SRAM inputs
     - +114.5
     - +77.2
     - +76.6
     - +55.5
   * - top, partition line outputs into the line registers
     - +299.8
     - +257.1
     - +232.1
     - +227.9
   * - top, merge loop
     - +284.7
     - +275.8
     - +251.4
     - +280.6
   * - top, allocator
     - +27.6
     - +7.5 (3)
     - +19.4 (2)
     - +25.4
   * - top, pop scheduler
     - -10.1 (4 failing, -24.9 total)
     - -39.0 (87 failing, -1,312 total)
     - +9.4 (29)
     - +12.0 (15)
   * - top, east-edge outputs
     - +13.4 (2)
     - -17.3 (11 failing, -70.0 total)
     - +7.9 (77)
     - +29.3
   * - top, east-edge inputs
     - -4.3 (1 failing)
     - -6.9 (7 failing, -28.4 total)
     - +17.1 (12)
     - +42.0

The pop scheduler's and the east edge's classes close at the repair after
global route, and every other class meets from placement on. The worst paths
at global route:

::

  mesh_wr_data[403] (output)                        623.06  615.20    7.86 (MET)
  u_scheduler.slot_end[55]$_DFFE_PP_/D             1086.52 1077.08    9.44 (MET)
  u_allocator.s3_occupied[18]$_DFFE_PP_/D          (SRAM read data)     19.4
  alloc_enable_q$_SDFF_PP0_/D (partition)           928.75  927.08    1.67 (MET)

The partition's worst ends are its east-edge input registers, which get half
the period outside and so keep a few ps whatever the period. The port
registers' clock window, 5% of the period (40 ps at 0.8 ns), read 40.0 ps at
the top at global route, whose clock wires are estimates, and 22.0 ps on the
finished layout (partition 3.9 ps).

The own checks on the finished trial (``make signoff-checks-top``) passed
every item: flat setup +12.0 ps at the slow corner, hold +31.9 ps in
functional mode, core_clk insertion 331.8 ps at the top's latest register
(a north-bank line register) and 309 to 311 ps at partition flops, skew
39.4 ps at the top and across levels. Global route overflowed by 2 tracks in
the partition and by none at the top after repair.

Cells by origin on the finished trial (``flow/cell_growth.py``), against
release 1.3:

.. list-table::
   :header-rows: 1

   * - origin
     - partition
     - top
   * - synthesis
     - 12,835
     - 50,436
   * - setup and slew repair
     - 469
     - 11,069
   * - hold repair
     - 663
     - 710
   * - clock tree
     - 103
     - 639
   * - port buffers
     - 973
     - 1,798
   * - total (release 1.3)
     - 15,193 (15,217)
     - 65,461 (65,679)

Power forecast. In release 1.3 the power check read 118.30 mW for the block.
Of that, the stated macro powers (22.0 mW at the top, 1.6 mW a partition)
and the leakage (about 0.13 mW) do not follow the clock, and the rest
(89.8 mW) does, so at 1.25 GHz we expected about 89.8 x 1.111 + 28.5 =
128.3 mW against the target of 131.4 mW, and about 11.26 mW a partition
against 11.43 mW, with almost no room for the larger cells that a faster
clock takes.

The trial's sign-off at 0.8 ns (``rbp_port_1250`` whole, ``rbp_top_1250``
until its power check) read 127.2 mW for the block and 10.99 mW for the
partition, under the targets of 131.4 and 11.43 mW. It passed slack, clocks
(the port registers' window included), electrical and the constraint checks
at both levels. Its ``rtl`` item of the top failed because the RTL in the
working tree had meanwhile been given the SRAM clock gates of the trials
below; run again on the trial's own RTL it passed (6 of 6). The partition's
worst hold in that run was +0.26 ps, in shift mode at the fast corner, from
``u_ingress.ready`` (rx_clk) into the ring synchroniser's first stage
``u_ring.u_ready_sync.stage1``. The flow repairs hold in functional mode,
where that crossing is no hold path, so its hold in shift comes from the two
trees alone (+11.4 ps was the partition's worst hold in release 1.3).

The locked testbench's ``rx_reset`` run fails at 0.8 ns with "no rx edge of
port 0 found with the core edge close behind". The run looks for an rx edge
that a core_clk edge follows within 20 to 150 ps. At 0.8888 ns against 1.0 ns
the phase between the clocks moves in steps of 111 ps, which always land in
that window, but at 0.8 ns against 1.0 ns it takes four values 200 ps apart,
and the clocks' offset of at most 200 ppm moves them only 20 ps over the 100
edges searched. This is a fault of the testbench, which is locked, so it is
listed in ``signoff/pending`` and not mended. Because of it the sign-off
command can't measure coverage or draw mutants at 0.8 ns, and those of the
same RTL are judged at 1.125 GHz.

Design review
-------------

The plan (SRAM clock gates, a trunk from the core_clk pin, no other RTL
change) was reviewed before any change, and its rows B1 to B12 are in the
design review's section "Speed grade of release 1.4". The review predicted
that a trunk would not remove the tree's padding (B1), that the port
registers' window had no margin at global route (B2), and that the east edge
moves with any change of insertion (B3). The trials below bore out B1. B2 and
B3 did not bite on the finished layouts (22.0 ps, +29.3 ps and +42.0 ps).

Clock structure and SRAM clock gates
------------------------------------

The latest register of the trial is a line register of the north staging
bank. Its clock passes five tree levels (158 ps) to the bank's region and then
five more small buffers, two of them driving a single load, which the tree
builder adds so that the bank's ungated registers arrive with its gated ones.
Those sit behind one clock gate for each 512-bit register, whose own tree is
three levels deep. With the SRAMs gated, the gated merge registers set the
latest arrival:

::

  clkbuf_leaf_4_core_clk/Y (BUFx16f_ASAP7_75t_SL)                      966.11
  u_staging.g_bank[1].u_bank.u_merge_icg.u_cell/GCLK (ICGx1_ASAP7_75t_R) 1010.73
  clkbuf_0__023625_/Y (BUFx24_ASAP7_75t_SL)                             1038.62
  clkbuf_2_2__f__023625_/Y (BUFx12f_ASAP7_75t_SL)                       1065.09
  clkbuf_leaf_19__023625_/Y (BUFx4_ASAP7_75t_SL)                        1113.80
  u_staging.g_bank[1].u_bank.merge_register[133]$_DFFE_PP_/CLK          1119.61

Each structure was laid out from the same RTL with the SRAM clock gates of
``runs/patches/sram_clock_gates.patch`` (one gate for each SRAM, opened by the
macro's own enable) and read by the flat timing check. The script is
``flow/clock_structure.tcl``, which finds the SRAMs, the clock gates and the
core_clk sinks by query, and runs before the tree when
``CLOCK_STRUCTURE_TCL`` names it.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - insertion (ps)
     - setup (ps)
     - worst hold (ps)
   * - trial800
     - none (SRAM clocks free)
     - 331.8
     - +12.0
     - +6.7
   * - A
     - SRAM clocks gated, each gate beside its macro's clock pin
     - 347.2
     - +17.3
     - +3.9
   * - C
     - A, and a trunk of four BUFx16f from the pin to the centre of the sinks, with the tree built on the trunk's
       end and each gate's net
     - 600.8
     - -137.7
     - -37.4
   * - D
     - A, and the same trunk held, with the tree built below its end
     - 435.7
     - +5.5
     - -1.0
   * - E
     - A, and a copy of each clock gate for every 64 registers, by strips
     - 404.3
     - -3.8
     - -3.2
   * - F
     - A with a skew limit of 60 ps
     - 347.2
     - +17.3
     - +3.9
   * - H
     - A with tree buffers of BUFx8 and up
     - 338.4
     - +13.9
     - +2.6
   * - I
     - trial800 with tree buffers of BUFx8 and up
     - 334.2
     - +16.0
     - -2.9
   * - J
     - only the eight staging data macros gated, H's tree buffers
     - 349.5
     - +12.5
     - -1.0

The trunk is pure addition. The tree builder builds the same depth of
clusters below a root at the centre as below one at the pin, so D is about
90 ps later than A, and with the tree built on listed nets (C) the branches
behind the clock gates are not balanced against the rest at all. Copies of
the wide gates (E) put 182 more gates on the main tree, each with two levels
of its own, and made it later too. The builder's own skew limit changed
nothing, and larger leaf buffers gained 9 ps with the gates but lost 2.4 ps
and shift-mode hold without them, so the results move by about 10 ps with
small changes and no setting gave room. No structure brought the gated top
under the target of 335 ps, so the SRAM clocks stay ungated and the tree stays
the tree builder's, as in release 1.3. Gating took about 40 mW off the top in
release 1.3's trial at 1.125 GHz, and the block draws 127.24 mW at 1.25 GHz
without it.

No RTL change was needed for timing. Every path class met at global route,
so no path report gave a reason to retime, and the pipeline in core cycles,
the merge loop and the read-edge waits stay as they were.

Clock gates and the partition's shift-mode hold
-----------------------------------------------

Release 1.4 was first recorded at a9733c9 with the partition's worst hold at
+0.26 ps, in shift mode at the fast corner, on the crossing from
``u_ingress.ready`` (rx_clk) into ``u_ring.u_ready_sync.stage1`` (ring_clk).
Shift times the rx and ring trees together because chain 1 passes from one
to the other, and the flow repaired hold under the functional constraints
only, where that crossing has no hold check. At the clock tree stage it read
-5.9 ps in shift. Five trials followed, each read by the partition's sign-off
timing at 0.8 ns and the flat timing check.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - partition hold at the fast corner, func and shift (ps)
     - flat insertion, slow corner (ps)
     - flat setup at the slow corner, hold func and shift at the fast corner (ps)
   * - release at a9733c9
     - none
     - +7.2, +0.26
     - 331.8
     - +12.0, +12.8, +6.7
   * - K
     - hold repaired in shift mode after the tree as well (the partition laid out again)
     - +6.9, +11.5
     - 356.0, and two clock pins at 93.9 ps of slew (limit 90)
     - +17.4, +9.0, +9.0
   * - L
     - an ECO on the routed partition in shift mode (``flow/shift_hold_eco.tcl``), the top laid out again
     - not read (the ECO left no end under 10 ps)
     - 341.2
     - +15.0, +12.8, +4.9
   * - M
     - the flow with the ECO left off
     - the release's DEFs, bit for bit
     - 331.8
     - as the release
   * - N
     - the top's 24 clock gates in SLVT before the tree (``CLOCK_GATE_MASTER``), release partition
     - +7.2, +0.26 (the same partition)
     - 329.5
     - +22.2, +12.8, +12.8
   * - O
     - L and N together
     - as L
     - 335.7
     - +16.4, +7.2, +7.2

The ECO of trial L found one end under 10 ps in the flow's extraction (the
crossing at 1.64 ps), added one ``HB1xp67`` and routed two nets again, and
left no end under 10 ps. The partition's timing views changed only in the
second decimal of a few arcs and in the area, but the top laid out again on
them moved its whole tree about 10 ps later (partition flops 278 to 286 ps
in the release, 288 to 295 ps in L, raw arrivals at the slow corner). The
top's insertion moves by 10 to 25 ps whenever its inputs change at all, which
trials K and L show.

The latest top registers in trials N and O sit behind clock gates, with the
tree builder padding the ungated branches to them. The gate was the one RVT
cell in those branches, at 51 ps against 25 to 35 ps for each SLVT tree
buffer. Trial N gives the gates the SLVT cell of the same footprint:

::

  clkbuf_leaf_4_core_clk/Y (BUFx8_ASAP7_75t_SL)                   979.22
  u_staging.g_bank[0].u_bank.u_merge_icg.u_cell/GCLK (ICGx1_ASAP7_75t_SL)  1003.37
  clkbuf_0__023619_/Y (BUFx24_ASAP7_75t_SL)                      1029.46
  clkbuf_2_2__f__023619_/Y (BUFx12f_ASAP7_75t_SL)                1059.32
  clkbuf_leaf_12__023619_/Y (BUFx4_ASAP7_75t_SL)                 1106.57
  u_staging.g_bank[0].u_bank.merge_register[268]$_DFFE_PP_/CLK   1109.42

(trial O, capture side at the slow corner). Trials M and N share one placed
database (the same placed DEF), so they compare the tree alone. There the
swap did not make the gated branches earlier. The gated merge registers came
out later (292.0 to 302.9 ps raw at the slow corner) and the new-tail
registers earlier (305.8 to 298.1 ps), as the tree builder balanced the tree
anew, and the latest register moved from 306.0 to 302.9 ps. The gain of
2.3 ps is within the 10 to 25 ps that the tree moves with any change, so the
swap is kept for trial N's figures rather than for a shown cause. The flat
shift hold leaves the rx-to-ring pairs out at the top (the partition's own
sign-off times them), which is why it reads above the partition's shift end.
The SLVT gates are in the release flow. The ECO is not, since with it the top missed the 335 ps target in both
L and O, and the crossing's +0.26 ps stays listed as open. ``make
SHIFT_HOLD_ECO=1`` runs it.

Release 1.4
-----------

The release run at 5688ae0 reproduced trial N bit for bit (the same final
DEFs, the partition also the same as the first record's at a9733c9) and gave
``SIGNOFF PASS`` on ``rbp_port`` and ``rbp_top`` at 1.125 GHz and ``SIGNOFF
OPEN`` on ``rbp_port_1250`` and ``rbp_top_1250``, open only for the
testbench's fault and what it stops (run record "Release 1.4: both levels
closed at 0.8 ns, from a clean checkout"). Against the targets of the grade:

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - release 1.4
   * - flat setup at 0.8 ns, slow corner
     - at least 0
     - +22.2 ps
   * - flat hold, both modes, every corner
     - at least 0
     - +12.8 ps in both modes at the fast corner (rx-to-ring pairs left out in shift)
   * - core_clk insertion at the top's flops
     - at most 335 ps
     - 329.5 ps
   * - core_clk insertion at the partitions' flops
     - at most 600 ps
     - 313.2 to 316.4 ps
   * - skew within a domain, across levels
     - 80 ps, 100 ps
     - 33.0 ps at the top and across levels, 7.5 ps in each partition
   * - workload at 0.8 ns, 48 seeds
     - at least 511.5 Gb/s
     - 511.94 to 512.10 Gb/s
   * - ``bench_pop_wait`` at 0.8 ns
     - at most 14
     - 14, and the pop flood unit test passed
   * - block power at 1.25 GHz
     - at most 131.4 mW
     - 126.82 mW
   * - partition power at 1.25 GHz
     - at most 11.43 mW
     - 10.99 mW
   * - hold buffers' share of cell area
     - under 8% a partition, 10% at the top
     - 2.29%, 0.23%
   * - SLVT share of cells
     - at most 28%
     - 1.25% in the partition, 8.95% at the top, 5.25% over all levels
   * - static IR drop at 1.25 GHz
     - 1% in the partition, 2% at the top
     - 0.18% and 0.18%, 1.15% and 1.58%
   * - sign-off
     - SIGNOFF PASS on all four configurations
     - PASS at 1.125 GHz, OPEN at 1.25 GHz (testbench fault)

Only the sign-off target is missed, and only for the locked testbench's fault.
The SRAM clocks stay ungated. The top's insertion keeps 5.5 ps under its
target, and trials K, L and O showed it moving by 10 to 25 ps whenever the
top's inputs change.
