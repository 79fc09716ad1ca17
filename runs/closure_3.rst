Cells added after synthesis: hold padding at the top
=====================================================

The narrower top of f5f84f1 (layout of c275dc5) had 74,763 cells once routed,
24,561 of them added after synthesis (``make cell-growth``). We counted them by the step that added
them, from the layout logs, to find those that no limit needs.

.. list-table:: Cells added to the top, by step (layout of c275dc5)
   :header-rows: 1

   * - step
     - cells
     - what it answered
   * - repair after global placement
     - 8,311 buffers in 5,610 nets
     - 5,765 slew and 224 capacitance misses
   * - setup repair on the legal placement
     - 4,555 buffers
     - 4,125 ends under setup
   * - setup repair after the tree
     - 1,470 buffers
     - 78 ends under setup
   * - hold repair after the tree
     - 2,613 + 129 delay cells
     - ends under the 10 ps margin
   * - hold repair on global routes
     - 4,709 delay cells
     - 694 ends under the 10 ps margin, the worst at -7.6 ps
   * - routed repair
     - 1,159 delay cells
     - ends under its 5 ps aim

Slew repair
-----------

The slew misses were read on the global placement with estimated wires. Of
the 5,765 nets, 2,657 are driven by scan flops (SDFHx1, whose only output is
QN, at its weakest drive) with one to three loads, and 3,874 span more than
100 um (most of them 100 to 250 um). They are register outputs that cross the
die from the staging column and the allocator to the east edge and the
macros. Each buffer answers the libraries' 320 ps slew limit, so we kept them.

Hold cells
----------

A short script over the finished DEF followed each hold buffer to the pins it
drives, through any hold buffers after it: 6,636 of the 8,610 hold buffers
drove only scan inputs (SI), 54 scan inputs among other pins, and 1,920 other
pins. The scan chains are stitched by
place before the tree is built. Four of these scan links read at the fast
corner in shift mode had their capture flop clocked 28 to 37 ps after their
launch flop, on another leaf of the tree, against 24 to 39 ps of clock to
output.

On global routes the hold repair found 694 ends under the 10 ps margin. By its
tenth pass, with 2,384 cells, the worst end stood at +9.9 ps. The passes after
it put in 2,325 more cells and moved the worst end to +10.1 ps, because the
repair by default also pads ends that meet the margin narrowly (see the tools'
README).

Attempts
--------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - hold cells
     - cells
     - outcome
   * - top-30 (trial ``rec_r1``)
     - hold margin 5 ps at the top instead of 10
     - 8,339
     - not counted
     - 271 fewer hold cells; the margin was not the cause, not kept
   * - top-31 (trial ``rec_r2``, then 5a215cb)
     - hold repair mends only the ends under the margin (``HOLD_PADDING = 0``), at the tree, on global routes
       and in the routed repair
     - 3,305
     - 69,428
     - every own check passed; the sign-off run of a68c5d2 (the same layout) failed hold by 2.7 ps
   * - top-33 (trial ``rec_r3``, then af13f80)
     - as top-31, with the routed repair aiming hold at 15 ps in place of 5 (``ROUTED_HOLD_MARGIN``)
     - 4,880
     - 71,003
     - kept; the sign-off command's slack group passed alone (hold +2.8 ps)

The hold repairs of 5a215cb put in 2,490 delay cells after the tree, 804 on
global routes and 11 in the routed repair. The clean checkout of 5a215cb that
a sign-off run rebuilt came out cell for cell the same.

Hold at sign-off
----------------

The sign-off run of a68c5d2, whose layouts are those of 5a215cb, failed the
slack group at the fast corner in both modes:

::

  FAIL  slack        37 of 39 items passed, 1401 s
  g_line[0].data[179]$_DFF_P_/SI   -0.0027 slack (VIOLATED)

The end is a scan link from ``req_valid[0]`` into a line register behind its
clock gate. The layout's own extraction, timed flat in the open timer with the
same netlists and constraints, gives that end +5.4 ps. The capture clock
arrives 227.0 ps after the pin there and 235.8 ps in the sign-off run, whose
own extraction reads the gated branch's long nets slower. Over the 36,340 ends
that both timers list, the sign-off run read hold 1.2 ps lower on average, and
up to 11.1 ps lower on ends under 15 ps at sign-off (mostly scan links into
the gated line registers). The hold padding had covered this difference at
the release of 71b39b8 (sign-off +10.3 ps against +10.8 ps flat).

The fix keeps the repair unpadded and aims the top's routed repair at 15 ps
(af13f80), which covers the largest difference seen with 4 ps to spare. It
added 1,586 delay cells in the routed repair. Alone, the command's slack group
then passed on that layout, with hold +2.8 ps at a scan input port (timed
against its input delay, so untouched by the difference), +7.8 ps at the worst
register end, and setup +31.0 ps.

.. list-table:: Top, before and after (own checks on the finished layouts)
   :header-rows: 1

   * - figure
     - c275dc5
     - 5a215cb
     - af13f80
   * - cells routed
     - 74,763
     - 69,428
     - 71,003
   * - added after synthesis
     - 24,561
     - 19,276
     - 20,851
   * - cells of the hold repair (``make cell-growth``)
     - 9,001
     - 3,698
     - 5,273
   * - hold buffers, share of cell area (own cell share check)
     - 8,610, 4.93%
     - 3,305, 1.80%
     - 4,880, 2.58%
   * - hold buffers that drive only scan inputs
     - 6,636
     - 3,007
     - not counted
   * - flat setup slack, slow corner
     - +45.6 ps
     - +27.2 ps
     - +27.3 ps
   * - flat hold slack, fast corner, func and shift
     - +10.9 ps, +4.0 ps
     - +5.0 ps, +5.0 ps
     - +5.0 ps, +5.0 ps (both at scan input ports)
   * - core_clk insertion at the top's last flop
     - 335.5 ps
     - 334.7 ps
     - 334.7 ps
   * - core_clk skew over 32,357 flops
     - 46.1 ps
     - 45.3 ps
     - 45.2 ps

The worst setup path moved from the pop scheduler (+45.6 ps) to the tail
macro's read into the allocator (+27.2 ps). Flat hold reads +5.0 ps at the
fast corner in both modes, at the scan input ports, which meet their own
5 ps aim.

Not done
--------

* The partition keeps the padding. Its layout was signed off before this
  change, its hold cells are 2.8% of its cell area, and a block's hold reads a
  few ps lower inside the top than alone, which the padding covers.
* The scan links' hold cells would go at their cause if the chains were
  stitched again after the tree, in the order of their clock arrival within
  each stretch of the chain. That was not tried.
* The 12,069 setup and slew repair cells were not recovered. The slew buffers
  serve the slew limit; which of the setup buffers the routed layout could do
  without was not measured.
