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
     - kept

The hold repairs of 5a215cb put in 2,490 delay cells after the tree, 804 on
global routes and 11 in the routed repair. The clean checkout of 5a215cb that
the sign-off run rebuilt came out cell for cell the same.

.. list-table:: Top, before and after (own checks on the finished layouts)
   :header-rows: 1

   * - figure
     - c275dc5
     - 5a215cb
   * - cells routed
     - 74,763
     - 69,428
   * - added after synthesis
     - 24,561
     - 19,276
   * - cells of the hold repair (``make cell-growth``)
     - 9,001
     - 3,698
   * - hold buffers, share of cell area (own cell share check)
     - 8,610, 4.93%
     - 3,305, 1.80%
   * - hold buffers that drive only scan inputs
     - 6,636
     - 3,007
   * - flat setup slack, slow corner
     - +45.6 ps
     - +27.2 ps
   * - flat hold slack, fast corner, func and shift
     - +10.9 ps, +4.0 ps
     - +5.0 ps, +5.0 ps
   * - core_clk insertion at the top's last flop
     - 335.5 ps
     - 334.7 ps
   * - core_clk skew over 32,357 flops
     - 46.1 ps
     - 45.3 ps

The worst setup path moved from the pop scheduler (+45.6 ps) to the tail
macro's read into the allocator (+27.2 ps). Flat hold is now +5.0 ps at the
fast corner in both modes, the routed repair's aim, where the padding had left
+10.9 ps in functional mode.

Not done
--------

* The partition keeps the padding. Its layout was signed off before this
  change, and its hold cells are 2.8% of its cell area.
* The scan links' hold cells would go at their cause if the chains were
  stitched again after the tree, in the order of their clock arrival within
  each stretch of the chain. That was not tried.
* The 12,069 setup and slew repair cells were not recovered. The slew buffers
  serve the slew limit; which of the setup buffers the routed layout could do
  without was not measured.
