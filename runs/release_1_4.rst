Release 1.4: both levels closed at 0.8 ns, from a clean checkout
================================================================

Release 1.4 lays out both levels once, closed with core_clk at 0.8 ns, and
judges the same layouts at both speed grades (``runs/speed_grade.rst``). Its
figures come from one ``make signoff SIGNOFF_FLAGS=--record`` at 5688ae0, in a
clean checkout with an empty build folder, which ran through in 2 hours 46 minutes and
ended with exit status 0, using at most 35 GB of memory. It synthesized and laid out both levels, wrote
their hand-off views with the constraints of both modes at both grades, ran
the sign-off command on ``rbp_port`` and ``rbp_top`` (1.125 GHz) beside
``rbp_port_1250`` and ``rbp_top_1250`` (1.25 GHz), and ran every own check
beside them. The final DEFs have the SHA-256 prefixes d8a98139 (partition) and
808f94ab (top). The partition's is that of the first record of this release
at a9733c9 (below), and the top's that of trial N, which differs from it by
the SLVT clock gates. The routed picture of the top was drawn from this run's
DEF.

The release was first recorded at a9733c9, whose run gave the same verdicts
on the same partition and a top with RVT clock gates (flat insertion 331.8 ps,
flat setup +12.0 ps, block power 127.24 mW at 1.25 GHz and 118.68 mW at
1.125 GHz). That record did not land, since CI then failed on a full disk. The
run at 5688ae0 replaces it, and the trials between the two are in the run
record "The 1.25 GHz speed grade", section "Clock gates and the partition's
shift-mode hold".

Verdicts
--------

* ``SIGNOFF PASS rbp_port``: 27 checks passed (``runs/signoff/rbp_port.txt``).
* ``SIGNOFF PASS rbp_top``: 28 checks passed (``runs/signoff/rbp_top.txt``).
* ``SIGNOFF OPEN rbp_port_1250``: 23 checks passed, and bench, coverage,
  mutants and gatesim open (``runs/signoff/rbp_port_1250.txt``).
* ``SIGNOFF OPEN rbp_top_1250``: 23 checks passed, and bench, coverage,
  mutants, gatesim and levels open, levels because the partition's run at this
  grade is open (``runs/signoff/rbp_top_1250.txt``).
* Own checks (``runs/signoff/own_checks.txt``): the floorplan and scan, cell
  share, link buffer and flat timing checks of both levels passed, the scan
  shift simulations of both finished levels and the four-state reset checks
  of the RTL, the synthesized and the final netlists passed, the pop flood
  unit test passed, and the workload at seeds 1 to 48 gave 511.71 to 512.06
  Gb/s at 0.8888 ns and 511.94 to 512.10 Gb/s at 0.8 ns (mean 511.98 and
  512.00). The routed cell targets of both levels are open (``cell_growth``,
  listed in ``signoff/pending``).

CI at c3f8d21, the commit that recorded this run, in a fresh clone with an
empty home folder: 24 of 24 steps in 18 minutes 13 seconds.

The runs at 1.25 GHz are open, not failed, and every open item is the one
fault of the locked testbench: its ``rx_reset`` run can't find the clock
phase that it looks for when core_clk runs at 0.8 ns against the 1.0 ns link
clocks (``runs/speed_grade.rst``). That run fails on the RTL and on both
netlists, and because it fails the command measures no coverage and draws no
mutants at that grade. The 1.25 GHz grade is therefore not signed off, and
release 1.3 (525a83d) stays the signed-off release. The coverage and mutants
of the same RTL are those of the 1.125 GHz runs.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - partition, 1.125 GHz
     - partition, 1.25 GHz
     - top, 1.125 GHz
     - top, 1.25 GHz
   * - power (``power_mw``), typical corner, workload activity
     - 10.28 mW
     - 10.99 mW
     - 118.30 mW
     - 126.82 mW
   * - worst setup and hold slack over modes and corners
     - +53.4 ps and +0.3 ps
     - +9.0 ps and +0.3 ps
     - +119.7 ps and +10.8 ps
     - +30.9 ps and +10.8 ps
   * - static IR drop, VDD and VSS
     - 0.16% and 0.17%
     - 0.18% and 0.18%
     - 1.06% and 1.46%
     - 1.15% (VDD) and 1.58% (VSS)
   * - line and branch coverage
     - 98.7% and 98.2%
     - not measured
     - 99.5% and 99.2%
     - not measured
   * - mutants caught
     - 26 of 30, and 16 of 20 in control logic
     - not drawn
     - 27 of 30, and 17 of 20 in control logic
     - not drawn

The grades share these figures of the layouts:

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - top
   * - routed cells (``make cell-growth``)
     - 15,193
     - 65,593
   * - standard-cell area (``cell_area_um2``)
     - 2,436.1 um2
     - 11,288.4 um2
   * - flat timing at 0.8 ns (own check)
     -
     - setup +22.2 ps at the slow corner; hold +12.8 ps in both modes at the fast corner, with the rx-to-ring pairs
       left out in shift mode (the partition's sign-off times them)
   * - core_clk insertion and skew (own check, slow corner)
     - 313.2 to 316.4 ps at the partitions' flops, 7.5 ps within each
     - 329.5 ps at the top's latest flop, 33.0 ps across both levels
   * - port registers' clock window (sign-off, slow corner)
     - 3.9 ps from the mean, at most 40 ps at 0.8 ns
     - 19.3 ps from the mean, at most 40 ps at 0.8 ns
   * - hold buffers' share of cell area, SLVT share of cells
     - 2.29%, 1.25%
     - 0.23%, 8.95% (5.25% over all levels)

At 1.125 GHz the block's power is 118.30 mW, as in release 1.3 on the same
workload (target 154 mW). The first record at a9733c9 read 118.68 mW, with
more SLVT cells at the top (9.39% of its cells against 8.95% here).

The partition's worst hold, +0.26 ps, is in shift mode at the fast corner,
from ``u_ingress.ready`` into the first stage of the ring's ready synchroniser.
The flow repairs hold in functional mode, where that crossing has no hold
check, so the margin there comes from the rx and ring trees alone. It was
+11.4 ps in release 1.3, and it is listed among the open items. An ECO stage
mends it (``make SHIFT_HOLD_ECO=1``), but the top laid out again on the
partition's changed views missed its insertion target (341.2 and 335.7 ps in
trials L and O), so the release leaves it off.

Not run or not judged
---------------------

The DRC deck ran on the windows that the command drew, not on the whole
layout, and ASAP7 has no LVS deck, so the command traced the GDS's metal and
vias to the cells' pins. The macros' timing views are typical only, so paths
through them are estimates. The power check's activity comes from a run
without cell delays, so glitch power is left out, and the macros' power is
what their Liberty and the limits file state. The own flat timing check ran
at 0.8 ns only, which bounds setup at 0.8888 ns, and hold does not depend on
the period. The partition's coverage and mutants at 1.25 GHz were not
measured, for the testbench fault above.
