Release 1.3: the recovery pass, from a clean checkout
======================================================

Release 1.3 is release 1.2's function with ECO 1 folded into the design and a
recovery pass on area and power (``runs/recovery.rst``). Its figures come from
one ``make signoff SIGNOFF_FLAGS=--record`` at 525a83d, in a clean checkout
with an empty build folder, which ran through in 2 hours 27 minutes and ended with exit
status 0. It synthesized and laid out both levels, wrote their hand-off
views, ran the sign-off command on ``rbp_port`` and then on ``rbp_top``, and
ran every own check beside them. The final DEFs have the SHA-256 prefixes
9edfc2e3 (partition) and 146fa7a1 (top), the same as trial ``build-x10``'s.

A first release run of the same commit was stopped after its layouts. A make
call for the layout pictures in that checkout, without ``VIEW_STAGE=6_final``,
wrote the partition's views from its placed layout and began to lay out the
top again while the sign-off runs read them. The run was thrown away and
started again in a new checkout, and the pictures were drawn from the trial's
identical DEFs outside it.

Verdicts
--------

* ``SIGNOFF PASS rbp_port``: 27 checks passed (``runs/signoff/rbp_port.txt``).
* ``SIGNOFF PASS rbp_top``: 28 checks passed (``runs/signoff/rbp_top.txt``).
* Own checks (``runs/signoff/own_checks.txt``): the floorplan and scan, cell
  share, link buffer and flat timing checks of both levels passed, the scan
  shift simulations of both finished levels and the four-state reset checks
  of the RTL, the synthesized and the final netlists passed, the pop flood
  unit test passed (6, 10 and 14 cycles with two, three and four ports), and
  the workload at seeds 1 to 48 gave 511.71 to 512.06 Gb/s. The routed cell targets of both
  levels are open (``cell_growth``, listed in ``signoff/pending``).
* CI at 525a83d in a fresh clone with an empty home folder: 20 of 20 steps in
  18 minutes 57 seconds.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - top
   * - routed cells (``make cell-growth``)
     - 15,217
     - 65,679
   * - standard-cell area (``cell_area_um2``)
     - 2,438.6 um2
     - 11,239.7 um2
   * - power (``power_mw``), typical corner, workload activity
     - 10.29 mW
     - 118.30 mW, the block with its four partitions
   * - worst setup and hold slack over modes and corners
     - +10.4 ps and +11.4 ps
     - +17.9 ps and +6.5 ps
   * - static IR drop
     - 0.17% (VDD), 0.18% (VSS)
     - 1.06% (VDD), 1.47% (VSS)
   * - line and branch coverage
     - 98.7% and 98.2%
     - 99.5% and 99.2%
   * - mutants caught
     - 26 of 30, and 16 of 20 in control logic
     - 27 of 30, and 17 of 20 in control logic
   * - flat timing (own check), slow and fast corners
     -
     - setup +12.2 ps; hold +8.8 ps (functional) and +3.8 ps (shift) at the fast corner
   * - core_clk insertion and skew (own check, slow corner)
     - 313.1 to 316.3 ps at the partitions' flops, 6.3 ps within each
     - 347.2 ps at the top's latest flop, 46.8 ps across both levels
   * - hold buffers' share of cell area, SLVT share of cells
     - 2.45%, 0.30%
     - 0.33%, 4.59% (2.52% over all levels)

Not run or not judged
---------------------

The DRC deck ran on the windows that the command drew, not on the whole
layout, and ASAP7 has no LVS deck, so the command traced the GDS's metal and
vias to the cells' pins. The macros' timing views are typical only, so paths
through them are estimates. The power check's activity comes from a run
without cell delays, so glitch power is left out, and the macros' power is
what their Liberty and the limits file state.
