Release 1.1: one make signoff from a clean checkout
===================================================

Release 1.1 is commit af13f80. It was cloned into an empty folder with an empty
build folder, and ``make signoff SIGNOFF_FLAGS=--record`` rebuilt both levels
from synthesis to GDS with their hand-off views, ran the own checks, the hold
report, the integration tables, the scan shift simulations and the four-state
reset checks beside the partition's sign-off run, and then the top's. It took
2 hours 2 minutes on this machine. ``--record`` wrote the runs' figures to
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
     - SIGNOFF PASS: 28 checks passed
     - ``runs/signoff/rbp_top.txt``
   * - own checks (floorplan and scan, cell shares, link buffers, flat timing of both levels)
     - every item passed (89 flat timing items at the top, 26 in the partition)
     - ``runs/signoff/own_checks.txt``
   * - hold report, integration tables, cell growth
     - written
     - ``doc/hold_report.rst``, ``doc/tables``, ``runs/signoff/cell_growth.txt``
   * - scan shift simulation of both finished levels
     - passed, every chain, no mismatch
     - ``runs/signoff/own_checks.txt``
   * - four-state reset check of the RTL, the synthesized and the finished netlists
     - passed, 3,783 checks each, no unknown control output
     - ``runs/signoff/own_checks.txt``

The lock check was not applicable in this run, since the clean checkout has no
locked limits beside it to compare; ``signoff lock`` in the working
repository compares them, and CI runs it.

How it got here
---------------

Two earlier sign-off runs of this session were stopped or failed, and are
kept here because they decided the last two changes:

* 5a215cb, whose bench still had the top's pending mutant row: CI's run of the
  function groups showed the draw at 26 of 30 and failed the row ("nothing
  fails under the pending row"). The run was stopped, and a68c5d2 took the row
  out.
* a68c5d2: ``rbp_port`` passed; ``rbp_top`` failed ``slack`` at the fast
  corner by 2.7 ps on a scan link into a gated line register, after the hold
  padding had been taken out (``runs/closure_3.rst``). The run was stopped
  after that result. af13f80 aims the top's routed repair at 15 ps, and a run
  of the slack group alone on that layout passed before this release run.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - rbp_port
     - rbp_top
   * - cells at synthesis
     - 12,926
     - 50,807 (the command's count)
   * - cells routed
     - 15,556
     - 71,003
   * - die
     - 62.26 x 93.42 um, 5,816 um2
     - 250.07 x 393.93 um, 98,512 um2
   * - setup and hold slack, worst over modes and corners
     - +35.3 ps, +10.8 ps
     - +31.0 ps, +2.8 ps (hold at ``scan_in[8]``, against its input delay)
   * - clock slew at register clock pins, typical corner
     - 48.4 ps
     - 47.8 ps
   * - workload on the final netlist, four starts
     - 512.00 Gb/s in the bench
     - 511.58 to 512.06 Gb/s (synthesized netlist 512.00 to 512.06)
   * - power, workload activity, typical corner
     - 20.7 mW
     - 160.7 mW for the block, each partition counted at its own run's 20.74 mW
   * - static IR drop
     - 0.52%
     - 1.06% on VDD, 1.46% on VSS (at most 2%)
   * - coverage, lines and branches
     - 98.7%, 98.2%
     - 99.5%, 99.4%
   * - mutants caught, all and control logic
     - 26 of 30, 16 of 20
     - 26 of 30, 17 of 20
   * - DRC
     - clean on 36 of 70 windows
     - clean on 208 of 1,040 windows
   * - LVS
     - clean (metal and vias traced to the cells' pins)
     - clean (metal and vias traced to the cells' pins)

Not run or not judged: the DRC deck ran on the windows the command drew, not
on the whole die; 105,946 markers at the top lie in 14 rules that stock blocks
break too, which the command does not judge; LVS on ASAP7 traces metal and vias
only, as the kit has no LVS deck; the macros' timing views are typical only, so
paths through them are estimates, derated by 10%.
