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
