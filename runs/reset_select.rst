Reset select: the raw core reset off the functional tree
========================================================

The top's placement at dabaa3b missed core_clk by 183 ps at partition 3's
``core_rst_n`` pin, and the crossings check had already found the raw core
reset on 1,031 partition flops and 2,622 top flops with ``test_mode`` held at 0.
Both have one cause. The reset synchroniser's test-mode select was written as a
mux, and synthesis built it as an OA222 whose consensus term passes the raw pin
whatever ``test_mode`` is. The pin then drove the whole reset tree, and its
budget at the partition (about 775 ps of setup to core_clk) left about 115 ps
for 300 um of wire from the south pin, which no buffer meets. The placer's own
repairs chased that path and added 38% of cell area before they were turned off.

The select is now an inverter and an AO22 from the kit, instantiated in
``rbp_reset_sync``. Synthesis keeps both cells, so with ``test_mode`` held at 0
the raw pin reaches only the two synchroniser flops. The bench (ten runs), both
unit benches and the partition's equivalence check passed on the change.

Both levels were then placed from 0d00b60 with the floorplan of that commit
(``make place-top`` in a build folder of its own), at the slow corner with scan,
clock gates, 5% OCV and the setup uncertainty, and ideal clocks::

   u_port3/core_rst_n (rbp_port)         640.42  454.57  185.85 (MET)
   scan_out[6] (output)                  508.30  528.02  -19.72 (VIOLATED)
   u_scheduler.available[41]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)  827.18  830.96   -3.78 (VIOLATED)
   tns max -25.61
   wns max -19.72

.. list-table::
   :header-rows: 1

   * - figure
     - before (dabaa3b)
     - after (0d00b60)
   * - partition 3 ``core_rst_n``, top, slow corner
     - -183 ps
     - +186 ps
   * - top worst setup slack
     - -183 ps
     - -19.7 ps (2.2% of the period)
   * - top worst functional register path
     - -9.1 ps (``u_scheduler.available[13]``)
     - -3.8 ps (``u_scheduler.available[41]``)
   * - partition worst setup slack
     - +116 ps (424e655)
     - +94 ps (``u_framer.header_available``)

The top's worst path is still partition 3's core scan chain to the south edge,
timed in functional mode at 40% of the period. The placed instance counts
include taps and the buffers that repair put on the long wires of the wider die.
Not run: the crossings check on a layout with the new select, so its two open
items stay until the next whole sign-off run.
