Release 1.0: one make signoff from a clean checkout
===================================================

Release 1.0 is commit 71b39b8. It was cloned into an empty folder with an empty
build folder, and ``make signoff SIGNOFF_FLAGS=--record`` rebuilt both levels
from synthesis to GDS with their hand-off views, ran the own checks, the hold
report, the integration tables, the scan shift simulations and the four-state
reset checks beside the top's sign-off run, and then ran the partition's. It
took 2 hours 22 minutes on this machine. ``--record`` wrote the runs' figures to
``runs/signoff.csv``, which is committed from that run.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - part
     - verdict
     - excerpt
   * - sign-off command, ``rbp_port``
     - SIGNOFF PASS: 27 checks passed
     - ``runs/signoff/rbp_port.txt``
   * - sign-off command, ``rbp_top``
     - SIGNOFF FAIL: 25 checks passed; failed: levels, goals; open: mutants
     - ``runs/signoff/rbp_top.txt``
   * - own checks (floorplan and scan, cell shares, link buffers, flat timing of both levels)
     - every item passed (89 flat timing items at the top, 26 in the partition)
     - ``runs/signoff/own_checks.txt``
   * - hold report, integration tables, cell growth
     - written
     - ``doc/hold_report.rst``, ``doc/tables``, ``runs/signoff/cell_growth.txt``
   * - scan shift simulation of both finished levels
     - passed, every chain
     - ``runs/signoff/own_checks.txt``
   * - four-state reset check of the RTL, the synthesized and the finished netlists
     - passed, 3,783 checks each, no unknown control output
     - ``runs/signoff/own_checks.txt``

The top failed three items:

* ``levels``: "rbp_port: no run of its own has judged this GDS". ``make
  signoff`` ran the top's sign-off before the partition's, to overlap the
  longest run with the own checks. The check wants the partition's run first.
  ``make signoff`` now runs the partition's first (commit 6ab7576). A run of the ``levels`` group alone on the release layouts, after the partition's run, passed: ``PASS levels 1 of 1 items passed``.
* ``goals``: "die_area_um2: 99618 (at most 99500)". The order rule's held lines
  added about 5,000 cells to the top, and the floorplan derives the channels
  from the cell area at a fixed logic density, so the outline grew 3.5% past
  the earlier 96,150 um2 trial to 0.12% over its goal. Commit f5f84f1 sets that
  density to 0.31; the top then comes out at 98,511 um2 and passed every own
  check in a trial layout (``runs/closure_2.rst``), but has had no sign-off run.
* ``mutants`` (open): 25 of 30 caught against 26 (``runs/mutants.rst``).

Everything else passed at the top, among them the testbench on the RTL and on
both netlists (the workload at 511.58 to 512.06 Gb/s on the final netlist from
four starts), coverage, equivalence, the RTL and structure checks, crossings,
setup +28.0 ps and hold +10.3 ps over both modes and every corner, clocks,
electrical (with the port buffers), power (77.4 mW) and static IR drop (1.31%
on VDD, 1.52% on VSS, against 2%), DRC on 208 of 1,040 windows and LVS.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - rbp_port
     - rbp_top
   * - cells at synthesis
     - 12,928
     - 50,807 (the command's count)
   * - cells routed
     - 15,556
     - 74,739
   * - die
     - 62.26 x 93.42 um
     - 252.88 x 393.93 um
   * - setup and hold slack, worst over modes and corners
     - +35.3 ps, +10.8 ps
     - +28.0 ps, +10.3 ps
   * - power, workload activity
     - 20.7 mW (IR 0.52% VDD, 0.50% VSS, against 1%)
     - 77.4 mW
   * - hold buffers, share of cell area
     - 2.76%
     - 4.61%
