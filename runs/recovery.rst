Recovery of repair area and power
=================================

Release 1.2 breakdown
---------------------

Release 1.2 is four hardened ``rbp_port`` partitions under the top of ECO 1
(``rbp_top_eco1``), timed at 1.125 GHz on ``core_clk``. Before we change the
flow we want to know where its added cells, wire delay, power and hold cells
come from. Every figure below was read by ``make recovery-report``
(``flow/recovery.mk``) from the layouts and sign-off runs of the clean ``make
signoff`` at dd7bbd3 (release 1.2). The same target reads any other build
named by ``RECOVERY_BUILD`` and ``RECOVERY_SIGNOFF``, so later attempts can be
put beside these.

Cells and area by origin
~~~~~~~~~~~~~~~~~~~~~~~~

Cells are sorted by name as ``flow/cell_growth.py`` sorts them, with area from
each master's LEF and without fill, decap or taps (``flow/repair_breakdown.py``).
The cells that only the ECO's own synthesis names are counted as ECO logic.

========================================  ===========  =========  ===========  =========
Origin                                    Port cells   Port um2   Top cells    Top um2
========================================  ===========  =========  ===========  =========
synthesis                                 12,730       2,253.1    50,150       9,848.0
ECO logic                                 0            0          1,180        123.0
setup and slew repair                     662          56.6       12,012       992.7
hold repair                               948          70.6       5,494        334.8
port buffers                              977          105.3      1,806        187.9
clock tree                                91           18.5       706          151.6
scan chain buffers and lockup latches     3            0.4        676          49.3
partition output repeaters                0            0          332          48.4
ties                                      145          6.3        236          10.3
SRAM macros                               2            468.2      13           14,926.7
partitions                                0            0          4            23,266.1
========================================  ===========  =========  ===========  =========

The top's standard cells add up to 11,746 um2, as the sign-off run's
``cell_area_um2`` has it. Setup and slew repair is 8.5% of that area and 17%
of its 72,592 cells, against 2.3% of the area in the partition.

Setup and slew repair at the top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The repair cells are named after the step that placed them: 5,904
``load_slew``, 5,477 ``rebuffer`` and 631 ``remap`` cells. Of the 12,012,
11,446 are buffers and inverters that we can trace back to one original
driver (a synthesized cell, a partition pin or an input port). A buffer tree
behind one driver counts as one repaired net, which gives 6,260 repaired nets.
The other 566 are logic gates that the repair remapped.

=================  =====  ============  ===================
Original driver    Nets   Repair cells  Nets with 1-3 loads
=================  =====  ============  ===================
SDFHx1             2,977  4,619         1,129
partition pin      920    1,451         920
input port         9      1,175         7
INVx1              326    639           166
SDFHx2             428    537           173
INVx2              160    327           84
NAND2xp33          209    314           209
AND2x2             89     307           38
=================  =====  ============  ===================

The weakest scan flop (SDFHx1) drives 40% of the repair buffers. Most of its
repaired nets have four loads (1,712 nets) or three (890). Its scan link is
seldom the far load (45 of 2,560 nets with one), so the length comes from the
functional loads. These nets start in ``u_staging`` (1,455) and in the top's
``g_line`` registers (1,160). Of the 1,175 buffers behind input ports, 1,156 drive
``scan_en`` to its 18,149 loads.

The table of lengths gives each net's reach from the driver to its farthest
original load (Manhattan, pin to pin) and its routed length (all of its wires
in the DEF, buffered segments included).

========  ==================  ============  ==================
Length    Nets by reach       Repair cells  Nets by routed
========  ==================  ============  ==================
<25 um    283                 348           198
25-50     210                 333           109
50-100    1,659               2,095         1,322
100-200   3,350               5,541         3,457
>200      758                 3,129         1,174
========  ==================  ============  ==================

Most of the repair sits on nets of 50 to 200 um. The router gave them much
the same layers as the rest, with more on M7 (21% against 16%).

===============  ====  ====  ====  ====  ====  ====  =========
Share of length  M2    M3    M4    M5    M6    M7    Routed um
===============  ====  ====  ====  ====  ====  ====  =========
repaired nets    5.2   16.8  15.5  25.5  15.6  21.4  955,817
all signal nets  7.8   17.2  18.8  23.3  17.0  15.9  1,682,152
===============  ====  ====  ====  ====  ====  ====  =========

Of the 4,108 nets that reach over 100 um, 893 run from the partitions' line
outputs to the ``g_line`` registers, 851 stay inside ``u_staging``, 651 stay
among ``g_line`` registers and their gates, 470 run from unnamed top gates
into ``u_egress`` and 139 into the SRAMs (unnamed gates lost their module
name in synthesis).

Are the buffers still needed?
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We sampled 40 of the 3,667 repaired nets that have buffers alone (no
inverter, hold cell or output port behind them), with seed 12. Twenty reach
over 100 um and twenty are driven by an SDFHx1 and reach less.
``flow/unbuffer_sample.py`` takes their repair buffers out of the routed
netlist and joins each removed buffer's input and output node in the SPEF, so
every routed segment keeps its own R and C. Both forms are timed by the
router's timer at the slow corner in functional mode, with the partitions'
slow views and ``constraints/rbp_top_func.sdc``. A net still needs its buffers
when a load's setup slack turns negative or its slew passes the Liberty's
320 ps ``max_transition``.

=====================  ====  ======  =================  ===========  ===========
Nets                   Nets  Needed  Slack < 0 without  Slew > 320   Min slack
                                                                     with (ps)
=====================  ====  ======  =================  ===========  ===========
reach over 100 um      20    10      3                  10           174
SDFHx1, under 100 um   20    7       0                  7            120
=====================  ====  ======  =================  ===========  ===========

Buffers were still needed on 17 of the 40 nets, every one for slew, and only
three of them also failed setup (-115, -230 and -380 ps). The other 23 met
both limits without their buffers, among them all seven partition-pin nets
(slew 158 to 274 ps). No sampled net had less than 120 ps of setup slack with
its buffers. The method keeps the routing as it is, so a net that the router
would take another way without its buffers is not modelled, and hold is not
checked.

Wire model
~~~~~~~~~~

Placement-stage repair sees the wires through the platform's ``set_wire_rc
-signal`` (32.3 ohm/um and 0.173 fF/um). We compared that with the final SPEF
per um of routed length from the DEF, over the top's 77,944 routed signal
nets (clock nets left out). R is the sum of a net's resistors, vias
included, and C its total capacitance, coupling included.

===============  ======  =========  ========  =======  ============  ============
Nets             Count   Routed um  R ohm/um  C fF/um  Stock R err.  Stock C err.
===============  ======  =========  ========  =======  ============  ============
all signal       77,944  1,682,152  28.2      0.194    +14%          -11%
<25 um           56,102  252,890    51.5      0.187    -37%          -7%
25-50 um         7,224   270,492    28.6      0.193    +13%          -10%
50-100 um        12,181  879,364    22.8      0.195    +42%          -11%
100-200 um       2,436   279,204    23.9      0.198    +35%          -13%
mostly M5-M7     16,102  1,063,079  21.1      0.196    +53%          -12%
===============  ======  =========  ========  =======  ============  ============

The error is stock minus routed, over routed. On the nets over 50 um, which
carry the repair, the routed wire has 23.0 ohm/um and 0.195 fF/um. A
calibrated model for them is ``set_wire_rc -signal -resistance 2.30e-02
-capacitance 1.95e-01`` (kohm and fF per um). Over every signal net it would
be 2.82e-02 and 1.94e-01. The stock model puts 40% too much R and 11% too
little C on these nets, so their RC product comes out 24% high. We did not
measure the error of the placement-stage lengths themselves.

Power
~~~~~

The sign-off power check runs at the typical corner (TT Liberty and the TT
SPEF) in functional mode, with every pin's activity from the gate-level
simulation of the workload (``test=workload``, 60.8 us at the top) and no glitch
power. ``flow/power_groups.py`` sums its per-instance table
(``power/instances.tsv``) by group and adds what the check adds. These are the
stated macro power of the limits file (``macro_mw``) and, at the top, each
partition's 20.74 mW from its own run. The groups add up to the check's
``power_mw`` at both levels (20.743 and 160.779 mW). The clock network is the
tree's buffers, the clock gates and every cell whose output carries a clock.
The registers' clock-pin power cannot be told apart in the table, so it stays
with the registers.

=======================  ======  ==========  =======  ==========
Group (mW)               Port    Port cells  Top      Top cells
=======================  ======  ==========  =======  ==========
clock network            1.823   91          4.038    730
registers                5.369   4,115       7.724    18,291
combinational logic      0.129   8,616       0.753    31,875
ECO logic                0       0           0.029    1,140
setup and slew repair    0.063   662         1.935    12,012
hold repair              0.023   948         0.034    5,494
port buffers             0.039   977         0.106    1,806
scan, partition buffers  0.000   2           0.009    1,008
SRAM macros              13.297  2           63.181   13
partitions (4 x 20.743)  n/a     n/a         82.972   4
total                    20.743              160.779
=======================  ======  ==========  =======  ==========

The SRAMs' figure is their Liberty power (11.7 and 41.2 mW) plus the stated
1.6 and 22.0 mW. The top's own standard cells draw 14.6 mW, of which setup and
slew repair is 13% (1.64 mW of it switching). Across the standard cells of
the top, internal, switching and leakage power are 9.37, 5.16 and 0.10 mW.
By Vt they are 9.10 mW on RVT, 4.72 mW on SLVT and 0.81 mW on LVT. The
partition's standard cells draw 7.45 mW, as 5.79, 1.65 and 0.006 mW.

Hold cells on scan links
~~~~~~~~~~~~~~~~~~~~~~~~

A scan link runs from a scan flop's QN (or a lockup latch, partition pin or
scan input) to the next scan input. ``flow/scan_link_hold.py`` traces every
link back through its buffers in the DEF, counts the hold repair cells on it
and walks the chains from their scan inputs. The clock arrivals are the
fast-corner, shift-mode ``ARRIVAL`` lines of the top's own flat timing check
on the routed layout (``eco1/checks/rbp_top/timing/shift_FF.log``). The
difference is the capture flop's earliest arrival minus the launch flop's. Top
chains 0 to 7 are two links each, between the scan ports and a partition, and
have no arrival at the ports.

==================  =====  ==========  =====  =====  =====  =====  =====  =====  =====
Chain               Links  Hold cells  Same   Other  <-10   -10-0  0-5    5-10   10-20
                                       leaf   leaf   ps     ps     ps     ps     ps
==================  =====  ==========  =====  =====  =====  =====  =====  =====  =====
top 8               5,926  1,451       46     1,401  4      404    610    338    91
top 9               5,966  1,884       36     1,845  1      521    880    430    49
top 10              5,926  1,351       57     1,290  2      410    616    282    37
top 11 (ring_clk)   331    9           0      6      0      1      5      0      0
top 0 to 7          16     3           n/a    n/a    n/a    n/a    n/a    n/a    n/a
port chain 0        3,592  15          1      12     0      0      13     0      0
port chain 1        467    3           0      1      0      0      1      0      0
==================  =====  ==========  =====  =====  =====  =====  =====  =====  =====

The columns after the links count hold cells, by leaf and by bin of the
arrival difference. Cells on links without an arrival at both ends (lockup
latches, ports) are in the total only, and the partition's chains are the same
in each copy. Chain 8's links fall into the bins as 68, 2,287, 3,089, 408 and
72 (from -20 to 20 ps), and chains 9 and 10 alike. The top's scan links carry
4,698 of its 5,494 hold cells. On chains 8 to 11, launch and capture share a
leaf buffer on 7,914 links, which carry 139 hold cells, and sit on different
leaves on 10,227, which carry 4,542. The median difference on links with hold
cells is only 1.9 ps. We read this as the timing derates (0.95 early and 1.05
late) acting on the part of the clock path that two flops on different leaves
do not share, on top of the routed repair's 15 ps hold margin
(``ROUTED_HOLD_MARGIN``). The derated hold figures were not read, so this is
not measured.

What was not measured
~~~~~~~~~~~~~~~~~~~~~

We did not time the sampled nets at hold or at the fast corner, nor route them
again without buffers. The power check's activity has no glitches, and the
SRAMs' and partitions' power is only what their Liberty, the limits file and
the partition's own run state. The clock arrivals come from the checks' run,
where lockup latches have none, and the hold slack of each scan link was not
read.

Causes
~~~~~~

- Much of the repair is not needed on the routed RC. Buffers on 23 of 40
  sampled nets could go, and the 17 that stay are there for slew, not setup.
- The stock wire model puts 40% too much R on nets over 50 um.
- SDFHx1 scan flops drive 2,977 datapath nets of 50 to 200 um in
  ``u_staging`` and ``g_line``, which take 4,619 buffers.
- ``scan_en`` alone takes 1,156 repair buffers.
- Scan links carry 4,698 hold cells, almost all between flops on different
  clock leaves with next to no skew.
- Power is 91% SRAMs and partitions. Setup and slew repair draws 1.9 mW, or
  1.2% of the top's 160.8 mW.

Attempts
--------

Each attempt below was laid out from synthesis in a build folder of its own
(``build-aN`` under the build disk), with the partition's views from its
finished layout, as the release flow builds the top. The top was judged after
global routing and the routed repair (``routed.def``), a few after the clock
tree (``cts.def``). Cells by origin come from ``flow/cell_growth.py``, area from
the LEF sizes of the same cells, slack from the routed repair's last round
(``RCX-0911``) and overflow from the global router's final report. Power was
not measured for the attempts: the power check needs a finished layout and its
gate-level workload run, which takes about half an hour a level, so it was run
on release 1.2 (above) and on release 1.3 (below) only.

Top
~~~

===========  ===========================================  =======  ======  =====  ======  ======  ======  ========  ======  ========
Run          Change (on the run before, unless said)      Stage    Cells   Hold   Setup   Clock   Scan    Area um2  Setup   Overflow
                                                                                  slew    tree    cells             ps
===========  ===========================================  =======  ======  =====  ======  ======  ======  ========  ======  ========
rel. 1.1     release 1.1's top, for scale                 CTS      68,607  2,948  11,784  706     676     n/a       n/a     n/a
a1           ECO 1 folded in, scan flops may be resized   CTS      69,705  3,673  11,524  708     670     n/a       n/a     n/a
s1           a1, chains stitched after the tree           CTS      66,141  512    11,650  692     287     n/a       n/a     n/a
a3           s1, narrow interface, wire RC calibrated     CTS      65,783  467    11,708  660     291     n/a       n/a     n/a
a4           a3, forecast wires, slack spent on area      CTS      67,147  684    13,069  725     296     n/a       n/a     n/a
a6           a3 with the platform's wire RC               routed   66,545  1,725  10,960  676     285     n/a       +33.3   0
a7           a6, placement density 0.55                   routed   65,216  727    10,713  700     285     11,214.7  +23.3   2
a9           a7, placement repair sizes only              routed   65,710  1,083  10,987  n/a     n/a     n/a       +29.1   0
a10          a6, placement density 0.65                   routed   64,723  759    9,936   657     281     11,173.6  +26.0   1
a12          a6, placement density 0.75                   routed   65,364  1,139  10,375  735     285     11,257.4  +46.8   0
a15          a10 with partition a11                       routed   65,209  765    10,499  666     291     11,236.8  +18.3   0
a13          a15, area priced at 5% a 1% of period        routed   66,144  1,587  10,688  685     280     11,341.6  +35.4   3
a14          a15, scan_en tree by place (fanout 48)       routed   66,592  1,807  10,441  720     605     11,333.3  +31.7   0
===========  ===========================================  =======  ======  =====  ======  ======  ======  ========  ======  ========

Scan flops that repair may resize (a1) took 260 repair cells off the top
after the tree against release 1.1. Repair grew 1,472 of them to SDFHx2 and
95 to SDFHx3, but still buffered the nets that are long: a wire of 150 um and
more degrades the slew past 320 ps whatever drives it, and resizing only fixes
the driver's own edge.

The calibrated wire RC (a3: 23.0 ohm and 0.195 fF per um) found more slew
misses on the placement, not fewer (5,975 against 5,522 with the platform's
figures), because the slew at a weak driver follows the load, and the routed
capacitance per um is 11% above the platform's. The router's forecast of
routed wires, with slack beyond the target given to area (a4), gave 1,361
more repair cells. We went back to the platform's estimate. The sampled nets
that met their limits on the routed RC without buffers (see the breakdown)
therefore owe that to the places and drives of the finished layout rather
than to a wire model that is off.

The placement density was the cause that paid. At 0.40 the placer spread the
logic over the channels, which the picture shows as an even grey field, and
both the slew repair on the placement and the hold repair on global routes
(1,144 cells in a6) followed the longer nets. At 0.65 the logic gathers
around its macros and ports. The top lost 1,822 cells against a6, 1,024 of
them slew and setup repair and 966 hold cells, and global routing ended with
an overflow of one track. At 0.75 global routing needed four extra passes (overflow 488 tracks
after the second) and the cells rose again.

.. image:: images/recovery_placed_a6.png
   :width: 220

.. image:: images/recovery_placed_a10.png
   :width: 220

Placed top at a density of 0.40 (a6, left) and 0.65 (a10, right).

Three more ideas did not pay. Sizing alone in the placement's setup repair
(a9) left the buffering to the tree's repair, which added more. A higher price
of speed in area (a13) and a scan-enable tree built by place (a14, 380 leaves
of BUFx8 and 25 of BUFx16f, against about 1,000 small buffers of repair) each
ended with 400 to 1,000 more hold cells on global routes than a15, more than
they saved, and were dropped. Runs a13 to a15 use the partition of a11.
Against a10 the top then took 563 more slew and setup repair cells (a15), a
difference we did not trace.

Partition
~~~~~~~~~

===========  ===========================================  ======  =====  ======  ========  ======
Run          Change                                       Cells   Hold   Setup   Area um2  Setup
                                                                         slew              ps
===========  ===========================================  ======  =====  ======  ========  ======
rel. 1.2     release 1.2                                  15,556  948    662     2,510.8   +35.3
a1           hold repair without padding, routed aim 12   15,374  682    701     n/a       n/a
a3           narrow interface, stitched after the tree    15,134  596    629     n/a       +30.3
a6           a3 with the platform's wire RC               15,202  581    575     n/a       +29.5
a8           a6, no hold margin before routing            15,209  589    574     n/a       +29.4
a11          a6, the placer keeps none of its buffers     14,887  559    423     2,415.3   +28.2
a16          a11, scan_en tree by place (fanout 48)       14,889  558    323     2,418.7   +25.8
===========  ===========================================  ======  =====  ======  ========  ======

Of the partition's hold cells, 259 are on the link inputs, which shift mode
gives no hold budget at the pin (``SHIFT_HOLD_INPUTS``), and stay. Without
padding and with the routed repair aiming at 12 ps (a1), 266 cells went. A
margin of 0 before routing (a8) changed nothing, since the ends that the tree's
repair mends miss hold outright. The timing-driven placer had kept its own
buffers (1,255 after global placement, 595 to the end) although the placed
partition had 58 ps of setup slack; with ``GPL_KEEP_OVERFLOW = 0``, as at the
top, 152 repair cells and 95 um2 went (a11).

Scan chains stitched after the clock tree
-----------------------------------------

The chains used to be stitched by place right after the first global
placement, before any tree existed, so a link's launch and capture flops often
hung on different leaves. The stitch now runs in the tree's step
(``flow/hooks/post_cts.tcl``, before the tree's timing repair). Within each
stretch of a chain that stays on one clock root, the flops of one leaf stay
together, the leaves go latest arrival first (so a link never captures later
than it launches by more than the leaves' spread), and leaves within 8 ps of
each other are toured by place. Chain count, membership, lengths (5,938,
5,938, 5,939 and 330 at the top, 3,591 and 465 in the partition), lockup
latches at every change of clock and the scan ports are as before. The
arrivals are read at the slow corner, since the tree is the same in shift
mode and a session with both corners keeps only the slow corner's clock paths
at the registers.

At the top, after the tree and its repair, the hold cells went from 3,673 to
512 (a1 against s1). In a first comparison built against the placed
partition's views (which have no tree latency, so both runs there needed
thousands of hold cells across the partition boundary), the hold cells on scan
links fell from 3,971 to 257, the largest capture-minus-launch difference on
chains 8 to 10 at the fast corner from 13.4, 13.8 and 19.6 ps to 8.7, 11.8 and
12.5 ps, the links capturing more than 8 ps late from 163 to 19, and the scan
wiring from 68,181 to 63,888 um. CI now takes the partition through its tree,
where the floorplan and scan check, the scan shift simulation with its bad
cases, the equivalence check and the early sign-off read it. On the placed
partition the floorplan and scan check now fails, as it must: its chains end
nowhere.

Partition hold and interface
----------------------------

The partition's hold repair mends only the ends under its margin, as the
top's does, and its routed repair aims at 12 ps. The flat timing check of
trial a11's partition inside the top read 13.1 ps (functional) and 12.9 ps
(shift) of hold at the fast corner across both levels, so the margin is
enough. The 259 delay cells on the link inputs for shift mode stay, since
shift mode gives those inputs no hold budget at the pin.

The 17 partition inputs that drove nothing are gone from the interface: the
partition takes a 6-bit ``alloc_rsp_offset``. At the top, the allocator's
answer registers for those bits, their four times 17 pins, port buffers and
wires went with them (1,806 port buffers at the top to 1,798, 977 in the
partition to 973).

Power
-----

The breakdown put 91% of the block's 160.78 mW in SRAMs and partitions, and
the partitions' own power is again mostly their two register files. Three
attempts followed.

Repair taken out at its causes (the layout changes above) cannot reach the
target alone: setup and slew repair drew 1.9 mW of the top, and leakage at the
typical corner of the power check is 0.1 mW.

A stage after routing (``flow/power.mk``, ``flow/power_recovery.tcl``) swaps
cells to a higher Vt where setup slack allows and downsizes cells on paths with
slack, checks setup at the slow corner and hold at the fast corner after each
batch, routes again only the nets whose pins moved, and fails if a floor (the
level's own slack less 5 ps, and its routed hold margin) is broken. On release
1.2's routed layouts it took the partition from 20.743 to 20.709 mW and the
top from 77.81 to 77.71 mW (each level's power check run alone), 160.55 mW for
the block, and 76 um2 off the partition. At the top the repair's downsizing
took back all of its 9,000 changes because each cost the worst end a ps or
more, so only the Vt swaps stood. On the recovery's own partition the stage
missed its setup floor by 0.5 ps after rerouting (``build-trial``), and since
it pays so little it is not part of the release flow; ``make power-port`` and
``make power-top`` run it.

The power check reads the SRAMs' and register files' Liberty models, which
charge 1.345 pJ for every edge at a clock pin, accessed or not, and the
bench's workload accesses them seldom. Counted in the RTL bench's workload run
(``test=workload``, 63,409 core cycles, with counters in scratch copies of the
macros' simulation models that the project does not keep), a staging data macro is enabled in
256 to 288 cycles (0.4%), an index macro in about 720, the context and tail
macros in 1,442 and 1,799 (2 to 3%), and each register file writes in 5,500
of 56,350 rx cycles and reads in 5,500 core cycles (10%). So each SRAM wrapper
was given a clock gate that the macro's own enable opens (the register file
one gate for each clock). The macros' models state that read data is valid
only after a read, so the gates change nothing that the design sees, and the
test enable of these gates is tied low since the macros hold no scan flop. In
trial ``build-gate``, with every macro gated, the partition's power check read
10.29 mW against 20.69 mW without the gates (``build-trial``), and the top's,
run alone, 37.91 mW against 77.81 mW in release 1.2, about 79 mW for the
block. But the 13 gates at the top raised the top's core_clk insertion, which
the flat timing check holds to 350 ps, from 332.3 ps (``build-trial``) to
363.5 ps, so only the partitions' register files keep their gates. Four
times the partition's 10.4 mW saving alone brings the block under 154 mW. The
gates cost the partition about 330 cells (15,217 against 14,887), most of them
hold delay at the register files' inputs, whose clocks now come one gate
later.

Clock insertion at the top
--------------------------

The top's insertion limit of 350 ps (own flat timing check, slow corner) had
335 ps behind it in release 1.2. In the recovery's layouts the tree builder
reached its latest register, in the north staging bank, at 342 to 360 ps by
its own estimate after the tree (runs a10, a15, ``build-trial``), and at 352.0
ps in the flat check of trial ``build-trial2``, with the same tree at
placement densities of 0.40, 0.50 and 0.55 (354 to 361 ps). A skew limit of
60 or 70 ps, a sink slew of 86 or 88 ps and stronger tree buffers did not
change it or made it later, and core_clk on the east edge instead of the
south (which the architecture allows, and which a review accepted with
conditions) made it 383 ps. The trunk from the south pin runs about 400 um to
the north bank on M4 and M5. Clock nets that span more than 60 um now go to
M6 and M7, whose resistance is about 60% of M5's (``CLOCK_TRUNK_LAYERS`` in
``flow/rbp_top.mk``), and the flat check then read 347.2 ps (trial
``build-x10``), with every other flat item passing. The margin is small.

Release 1.3 against release 1.2
-------------------------------

Release 1.3's layouts are those of its clean ``make signoff`` at 525a83d
(``runs/release_1_3.rst``). The partition's and the top's final DEFs are the
same, bit for bit, as those of trial ``build-x10``. Cells by origin:

=====================================  ========  ========  ========  ========
Origin                                 Port 1.2  Port 1.3  Top 1.2   Top 1.3
=====================================  ========  ========  ========  ========
synthesis                              12,730    12,756    51,330    50,432
setup and slew repair                  662       504       12,012    11,151
hold repair                            948       731       5,494     842
port buffers                           977       973       1,806     1,798
clock tree                             91        102       706       643
scan buffers and lockup latches        3         3         676       287
partition output repeaters             0         0         332       327
ties                                   145       148       236       199
total                                  15,556    15,217    72,592    65,679
standard-cell area (um2)               2,510.8   2,438.6   11,746.0  11,239.7
=====================================  ========  ========  ========  ========

The top's synthesis row of release 1.2 is its 50,150 cells and ECO 1's 1,180.
The top's hold cells on scan links fell from 4,698 to 265 (chains 8 to 11:
55, 121, 82 and 5, the rest through the partitions), and 17,464 of its 18,073
timed core_clk and ring_clk links now join flops on one leaf
(``make recovery-scan`` on the release layouts). Of the setup and slew repair,
3,768 cells stand behind SDFHx1 scan flops (4,619 in release 1.2) and 811
behind partition pins (1,451), and ``scan_en``'s tree still takes 1,145
(``make recovery-breakdown``).

Power by group, from the power check of each level's release run (``make
recovery-power``; the groups add up to each check's ``power_mw``):

=======================  ========  ========  =========  =========
Group (mW)               Port 1.2  Port 1.3  Top 1.2    Top 1.3
=======================  ========  ========  =========  =========
clock network            1.823     1.774     4.038      3.546
registers                5.369     5.368     7.724      7.576
combinational logic      0.129     0.113     0.753      0.732
setup and slew repair    0.063     0.055     1.935      1.996
hold repair              0.023     0.015     0.034      0.013
port buffers             0.039     0.039     0.106      0.094
SRAM macros              13.297    2.925     63.181     63.182
four partitions          n/a       n/a       82.972     41.155
total                    20.743    10.289    160.779    118.302
=======================  ========  ========  =========  =========

The top's ECO logic and scan buffers of release 1.2 (0.038 mW) are in its total
only. The partition's register files drew 11.7 mW of Liberty power in release
1.2 and 1.3 mW behind their clock gates; the stated 1.6 mW per partition
stays.

The worst paths of the release run, from its sign-off and flat timing checks:

* partition: setup +10.4 ps and hold +11.4 ps, worst over modes and corners
  (sign-off slack check);
* top: setup +17.9 ps and hold +6.5 ps (sign-off slack check), and in the flat check
  with the four partitions setup +12.2 ps at the slow corner, hold +8.8 ps in
  functional and +3.8 ps in shift mode at the fast corner, core_clk insertion
  347.2 ps and flat skew 46.8 ps.
