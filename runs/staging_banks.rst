Staging banks: trial synthesis and choice
=========================================

The number of staging banks is set by ``STAGING_BANKS`` in the RTL package
(1, 2 or 4). The rule is to count cells at the first synthesis of each level
and take the value that brings four partitions and the top nearest 109,000
cells. ``make staging-trials`` synthesizes the top three times from a copy of
the package with the value changed; the partition does not depend on it.

Counts
------

Standard cells at the slow corner, registers kept, macros and partitions not
counted. The partition is its first synthesis (RTL dca8006), the top its first
synthesis (RTL 44a512b).

.. list-table::
   :header-rows: 1

   * - banks
     - top cells
     - top macros
     - partition cells
     - all (4 partitions + top)
     - from 109,000
   * - 1
     - 37,908
     - 13
     - 13,014
     - 89,964
     - 19,036
   * - 2
     - 45,624
     - 13
     - 13,014
     - 97,680
     - 11,320
   * - 4
     - 61,870
     - 15
     - 13,014
     - 113,926
     - 4,926

Four banks come nearest 109,000 by count, but they do not fit the other
bars. The top then has 61,870 cells, over its size bar of 1.5 x 34,000 =
51,000 cells, and each bank needs its own index macro, which makes 23 macros
against the 21 that the requirements name. Two banks meet both, at 97,680 cells
in all (11,320 under the estimate), and the workload reaches 511.81 Gb/s with
them, because the east edge and not the merge rate sets the throughput. So we
keep ``STAGING_BANKS = 2``. The partitions came out about 10,000 cells under
their estimate each, and the top's own logic about 28,000 over its 17,000, so
the split of the estimate between the levels was off while the total is near.

Synthesis's own layout estimate misses the clock at every bank count::

   1 bank:  the clock of 889 ps is missed by 13 ps ... from u_core_reset_sync.stage2 to mesh_snp_ready
   2 banks: the clock of 889 ps is missed by 38 ps ... from u_scheduler.slot_remaining[116] to u_scheduler.slot_needs[59]
   4 banks: the clock of 889 ps is missed by 44 ps ... from u_scheduler.slot_remaining[52] to u_scheduler.slot_needs[29]

Placement at four banks
-----------------------

The top was then placed with the four-bank package and the partition's views
from its own placement. The outline grew to 226.1 x 393.9 um: the channels
between the macro columns widen to hold the larger logic at the density the
floorplan aims at (22.8, 17.1 and 17.1 um), and the four index macros sit
beside the middle of their banks. At the slow corner, with scan, 5% OCV, the
setup uncertainty and ideal clocks, the worst path was a scan output::

   scan_out[6] (output)                  508.30  516.30   -8.00 (VIOLATED)
   mesh_snp_ready (output)               408.80  356.81   51.99 (MET)
   tns max -9.83
   wns max -8.00

That is 0.9% of the core period. ``scan_out[6]`` carries partition 3's core
chain to the south edge, about 390 um, against a functional-mode budget that the
shift mode does not need.

The four-bank placement was a trial only; every later run is of two banks.
