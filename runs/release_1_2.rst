Release 1.2: release 1.1 with ECO 1, from a clean checkout
==========================================================

Release 1.2 is release 1.1 with functional ECO 1 on its top, the pop
scheduler's read-edge priority (``runs/eco_1.rst``). Its figures come from one
``make signoff SIGNOFF_FLAGS=--record`` at dd7bbd3, run in an empty folder
with an empty build folder, which ran through in 2 hours 24 minutes and ended
with exit status 0 (largest process 17.9 GB). It rebuilt release
1.1 from synthesis to GDS and ECO 1 on it, with the hand-off views of both,
ran the sign-off command on ``rbp_port``, then on ``rbp_top`` and
``rbp_top_eco1`` side by side, and ran every own check of the partition and of
ECO 1's top.

The rebuilt final DEFs have the same SHA-256 sums as in the first candidate
run of release 1.2 at 26237ef: the partition's (6457d750...), release 1.1's
top (ffe54a74..., bit for bit the release 1.1 layout) and ECO 1's top
(68761366...). Only the bench and the unit test changed since then.

The first candidate
-------------------

The first candidate ran at da24d30 and 26237ef in two steps, since its make
was stopped part way (memory limit with three sign-off runs side by side, and a
trial run that failed equivalence). In it ``rbp_port`` and release 1.1's top
passed, and ECO 1's top passed 28 checks and failed the mutant draw, 25 of 30
against 26: survivor 30, ``u_scheduler.waited_longer[0][3]`` stuck at 0,
passed every bench run. The bench's ``snoop_flood`` run now ends with flood
starts in all 24 orders of the four ports, which fail on that mutant
(``runs/eco_1.rst``), and the unit test gained runs of port sets. Nothing in
the RTL, the flow or the layouts changed.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - part
     - verdict
     - excerpt
   * - sign-off command, ``rbp_port``
     - SIGNOFF PASS: 27 checks passed
     - ``runs/signoff/release_1_2/rbp_port.txt``
   * - sign-off command, ``rbp_top``, release 1.1's top
     - SIGNOFF PASS: 28 checks passed
     - ``runs/signoff/release_1_2/rbp_top.txt``
   * - sign-off command, ``rbp_top_eco1``
     - SIGNOFF PASS: 29 checks passed
     - ``runs/signoff/release_1_2/rbp_top_eco1.txt``
   * - own checks of the partition and of ECO 1's top: floorplan and scan, cell shares, link buffers, flat timing with the four partitions
     - every item passed (89 flat timing items at the top, 26 in the partition)
     - ``runs/signoff/release_1_2/own_checks.txt``
   * - scan shift simulation of the finished partition and of ECO 1's top
     - passed, every chain (2 and 12), no mismatch
     - ``runs/signoff/release_1_2/own_checks.txt``
   * - four-state reset checks of the patched RTL, its synthesized top and ECO 1's finished netlist
     - passed, no unknown control output
     - ``runs/signoff/release_1_2/own_checks.txt``
   * - pop flood unit test and the workload at 48 seeds on the patched RTL
     - passed: 6, 10 and 14 cycles for two, three and four ports, the three port sets with ports 0 and 3, 16 with no snoop; lowest 511.71 Gb/s at seed 5, mean 511.98
     - ``runs/signoff/release_1_2/own_checks.txt``
   * - hold report, integration tables, hand-off views of ECO 1's top with the partition
     - written from ECO 1's layout; manifest made; the generated tables equal the committed ones but for the commit they name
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
     - SIGNOFF PASS rbp_top_eco1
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
     - 512.0 Gb/s; read-edge wait in the snoop flood run 14.0 cycles (goal at most 14)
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
     - 26 of 30 and 17 of 20 (survivors 2, 5, 12 and 18, as in release 1.1's top)
   * - DRC
     - clean on 36 of 70 windows
     - clean on 208 of 1,040 windows
     - clean on 208 of 1,040 windows
   * - frozen against release 1.1's routed top
     - not applicable
     - not applicable
     - pins, pin order, outline, placement and clock tree kept but the listed exceptions; cells_added 1,591, cells_removed 38, cells_resized 505, cells_moved 0, nets_rerouted 3,839

The command's own count of removed cells (38) and rerouted nets (3,839)
differs from the ECO stage's report (2 and 2,212, ``runs/eco_1.rst``), which
leaves fill and tap cells apart. The command's figures were not broken down
further.

Not run or not judged: the DRC deck ran on the windows the command drew, not
on the whole die; LVS on ASAP7 traces metal and vias only, as the kit has no
LVS deck; the macros' timing views are typical only, so paths through them are
estimates, derated by 10%. The tools' own equivalence run of ECO 1's layout
ended inconclusive, which is not a pass (``tools/README.rst``). The drop
counters' run is left out of the sign-off command's list, as in release 1.1.
