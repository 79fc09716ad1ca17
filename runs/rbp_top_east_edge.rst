rbp_top: east-edge registers fenced beside their pins
=====================================================

The first placement of the committed top (two banks, the package as it stands)
missed core_clk by 319 ps. The setup repair after legal placement ran, found it
made things worse when timed in full, and was taken back::

   scan_out[6] (output)                  508.30  826.83 -318.53 (VIOLATED)
   mesh_wr_valid (output)                383.80  550.34 -166.54 (VIOLATED)
   mesh_snp_rsp_data[112] (output)       383.80  503.22 -119.42 (VIOLATED)
   u_staging.g_bank[0].u_bank.g_row[0].u_left.u_macro/wd_in[114] (fakeram7_64x256)  813.80  892.40  -78.60 (VIOLATED)
   [INFO RSZ-9930] The repair is taken back (WNS -124.352, TNS -6689.2, area +11.2%)

Cause
-----

The mesh outputs have 480 ps of output delay, so a register driving one has
about 380 ps for its clock-to-output and the wire. The floorplan puts the
staging data column between the logic and the east edge, and the placer pulled
the egress and snoop-response registers west of the column, toward the logic
that feeds them. Each output then crossed the 33 um column and the strip beyond
it, and repair could not buffer its way out.

Fix
---

The floorplan now fences the east-edge registers into the strip between the
column and the pins. The cells are found by query: from each ``mesh_*`` port,
through buffers and inverters, to the flops that launch or capture it (2,210
cells). The strip is sized from the egress logic's area plus the macro halo, so
the die widened from 208.0 to 208.7 um. The scan swap keeps each flop in its
fence.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - worst setup slack, slow corner
     - -318.5 ps
     - -4.7 ps
   * - total negative slack
     - -1,399.7 ps
     - -4.7 ps
   * - worst mesh output
     - -166.5 ps (mesh_wr_valid)
     - +37.1 ps (mesh_snp_ready)
   * - worst register-to-register
     - -78.6 ps (data macro wd_in)
     - +10.3 ps (u_scheduler.slot_end[18])

The one path left is ``scan_out[6]`` (partition 3's core chain to the south
edge, -4.7 ps, 0.5% of the period), which the functional-mode constraints time
at 40% of the period although the chain carries nothing in that mode. Placed
cells: 44,215, of which 3.4% SLVT, with 8,627 um2 of standard cells and 64% of
the core used by cells, macros and partitions together.

The partition, placed from the same commit: 12,651 cells, worst slack
+115.8 ps on core_clk (``u_framer.read_seq[3]``), TNS 0.

Not checked: hold and clock skew (no clock tree yet), and the orientation item
of the floorplan check, which fails on the two context macros because its
centroid includes the core_clk net.
