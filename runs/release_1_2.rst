Release 1.2: release 1.1 with ECO 1, from a clean checkout
==========================================================

Release 1.2 is release 1.1 with functional ECO 1 on its top, the pop
scheduler's read-edge priority (``runs/eco_1.rst``). Its figures come from one
clean checkout, in two steps.

1. ``make signoff SIGNOFF_FLAGS=--record`` at da24d30, in an empty folder with
   an empty build folder. It rebuilt release 1.1 from synthesis to GDS and ECO 1
   on it, with the hand-off views of both, and ran the partition's sign-off and
   every own check. The top's rebuilt final DEF is bit for bit release 1.1's
   (the same SHA-256 sum as in the release 1.1 run). The make ended after 1
   hour 12 minutes: the sign-off run of release 1.1's top was killed by the
   machine's memory limit, with three sign-off runs side by side, and the run
   of ECO 1's top was stopped, because a trial run of the same layout had
   failed the equivalence check (``runs/eco_1.rst``).
2. In the same checkout, brought to 26237ef, whose only change to the build is
   that the ECO stage copies changed cones whole, ``make VIEW_STAGE=6_final
   eco-layout eco-handoff`` redid ECO 1, and the sign-off command ran on
   ``rbp_top`` and ``rbp_top_eco1`` side by side with ``--record``, beside the
   own checks of ECO 1's layout (``make eco-checks-top eco-hold-report
   eco-integration-tables eco-scan eco-xcheck-final cell-growth``). The
   partition's sign-off run, the own checks of the partition, the 48 workload
   seeds, the pop flood unit test and the four-state checks of the patched RTL
   and its synthesized netlist come from step 1, whose RTL, patches and
   partition are the same.

So no single ``make signoff`` ran through at one commit. Each part of it ran
once, in the order the make runs them.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - part
     - verdict
     - excerpt
   * - sign-off command, ``rbp_port`` (step 1)
     - SIGNOFF PASS: 27 checks passed
     - ``runs/signoff/rbp_port.txt``
   * - sign-off command, ``rbp_top``, release 1.1's top (step 2)
     - SIGNOFF PASS: 28 checks passed
     - ``runs/signoff/rbp_top.txt``
   * - sign-off command, ``rbp_top_eco1`` (step 2)
     - SIGNOFF FAIL: 28 checks passed; failed: mutants
     - ``runs/signoff/rbp_top_eco1.txt``
   * - own checks of the partition (step 1) and of ECO 1's top (step 2): floorplan and scan, cell shares, link buffers, flat timing with the four partitions
     - every item passed (89 flat timing items at the top, 26 in the partition)
     - ``runs/signoff/own_checks.txt``
   * - scan shift simulation of the finished partition (step 1) and of ECO 1's top (step 2)
     - passed, every chain, no mismatch
     - ``runs/signoff/own_checks.txt``
   * - four-state reset checks of the patched RTL and its synthesized top (step 1), and of ECO 1's finished netlist (step 2)
     - passed, no unknown control output
     - ``runs/signoff/own_checks.txt``
   * - pop flood unit test and the workload at 48 seeds on the patched RTL (step 1)
     - passed: 6, 10 and 14 cycles, 16 with no snoop; lowest 511.71 Gb/s at seed 5, mean 511.98
     - ``runs/signoff/own_checks.txt``
   * - hold report, integration tables, hand-off views of ECO 1's top with the partition
     - written from ECO 1's layout; manifest made
     - ``doc/hold_report.rst``, ``doc/tables``

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - rbp_port
     - rbp_top (release 1.1's top)
     - rbp_top_eco1
   * - verdict
     - SIGNOFF PASS rbp_port
     - SIGNOFF PASS rbp_top
     - SIGNOFF FAIL rbp_top_eco1 (not signed off)
   * - cells routed
     - 15,556
     - 71,003
     - 72,592
   * - setup and hold slack, worst over modes and corners
     - +35.3 ps, +10.8 ps
     - +31.0 ps, +2.8 ps
     - +15.7 ps, +8.5 ps (req_length[46]$_DFF_P_/QN to g_line[0].data[83]$_DFF_P_/SI)
   * - clock slew at register clock pins, typical corner
     - 48.4 ps
     - 47.8 ps
     - 53.9 ps
   * - workload in the sign-off bench
     - 512.0 Gb/s
     - 512.0 Gb/s
     - 512.0 Gb/s; read-edge wait in the snoop flood run 14.0 cycles
   * - power, workload activity, typical corner
     - 20.7 mW
     - 160.7 mW for the block
     - 160.8 mW for the block
   * - static IR drop
     - 0.52%
     - 1.06% (VDD) and 1.46% (VSS)
     - 1.06% (VDD) and 1.47% (VSS)
   * - coverage, lines and branches
     - 98.7%, 98.2%
     - 99.5%, 99.4%
     - 99.5%, 99.2%
   * - mutants caught, all and control logic
     - 26 of 30 and 16 of 20
     - 26 of 30 and 17 of 20
     - 25 of 30 and 17 of 20
   * - DRC
     - clean on 36 of 70 windows
     - clean on 208 of 1,040 windows
     - clean on 208 of 1,040 windows
   * - frozen against release 1.1's routed top
     - not applicable
     - not applicable
     - pins, pin order, outline, placement and clock tree kept but the listed exceptions; cells_added 1,591, cells_removed 38, cells_resized 505, cells_moved 0, nets_rerouted 3,839


Not run or not judged: the DRC deck ran on the windows the command drew, not
on the whole die; LVS on ASAP7 traces metal and vias only, as the kit has no
LVS deck; the macros' timing views are typical only, so paths through them are
estimates, derated by 10%. The tools' own equivalence run of ECO 1's layout
ended inconclusive, which is not a pass (``tools/README.rst``). The drop
counters' run is left out of the sign-off command's list, as in release 1.1.
