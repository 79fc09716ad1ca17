Second pass: port buffers, scan outputs, clock trees and hold
=============================================================

The first pass left the top with four classes of layout miss: no buffer of the
top at its link ports (the command's ``port_buffers`` item), a 1.3 ps setup
miss on ``scan_out[6]`` with a 670 ps edge, three register clock pins at
60.4 ps against 60 at the typical corner, and core_clk at 362 ps against the
350 ps insertion limit at the top's last flop. Each was fixed at its cause in
the floorplan and clock scripts, and judged on whole layouts in a build of
their own (``build/exp``), each about five minutes from floorplan to GDS, with
the project's own checks and trial runs of the sign-off command's ``clocks``,
``slack`` and ``electrical`` groups. The RTL of these trials is that of the
frozen design with the elastic buffer's reset change.

Port buffers
------------

The partitions stood flush with the west edge, so the link ports ran 2 um
straight into the partitions, and the command's check counts a partition's pin
as logic. The top now has a strip of 3.456 um between the west edge and the
partitions, and ``flow/link_buffers.tcl`` buffers each of the 528 link ports
and fixes the buffer at the free site nearest its pin, before placement
(``flow/pin_buffers.tcl``). The partition fixes its own link buffers beside its
pins the same way; the placer had drawn ``rx_ready``'s 51 um toward its driver.
The own check ``link_buffers`` now follows a port through the top's buffer to
the partition's.

.. list-table::
   :header-rows: 1

   * - figure
     - before (e0a1ffd)
     - after (trial ``exp6``)
   * - link ports with a top buffer
     - 0 of 528
     - 528, at most 2.2 um from the pin
   * - partition link buffer farthest from its pin
     - 51 um (``rx_ready``)
     - 11.6 um
   * - top die
     - 240.6 x 393.9 um
     - 244.1 x 393.9 um (96,150 um2 against at most 99,500)

Scan and ring outputs
---------------------

``scan_out[6]`` left partition 3's north edge and ran about 550 um unbuffered
to a pin at the east end of the south edge. No repair buffers a net that a
hardened block drives. The south pins now start east of the partition column,
the chains through the partitions and the ring's outputs first, and
``flow/partition_outputs.tcl`` lays a chain of buffers every 75 um along each
of the 59 such nets, down the lane east of the partitions. The first try put
the chains on the low layers, where repair added inverter pairs between the
buffers, and the path missed by 45.7 ps (flow report):

::

  u_port3/scan_out[0] (rbp_port)           333.07  495.64 v
  repeater_scan_out_6__0/Y (BUFx4f)         31.17  526.90 v
  rebuffer82336/Y (INVx6)                   10.91  538.38 ^
  ...
  scan_out[6] (out)                                848.23 v
  slack (VIOLATED)                                 -45.72

The chains are now LVT BUFx6f routed on M5 to M7 (the router's layer range
for a net, ``tools/upper_layer_nets.tcl``), and the flat setup of the top is
+34.9 ps with no scan output among the worst paths.

Clock trees
-----------

core_clk's pin was judged on both edges that the architecture allows, with the
same placement and the tree builder's own report of latency:

.. list-table::
   :header-rows: 1

   * - pin
     - buffer spacing
     - latency of the tree (min to max)
   * - middle of the east edge
     - 60 um
     - 227 to 395 ps
   * - middle of the east edge
     - free
     - 197 to 371 ps
   * - middle of the south edge
     - free
     - 157 to 325 ps

From the east the trunk has to cross the staging data column, and the strip
beside the pin is filled with the east-edge registers. The pin stays on the
south edge, now below the middle of the die, and the tree builder spaces its
own buffers: the 60 um limit of the first pass cost 24 ps at the last
register. A limit of 100 um between buffers left a register at 96.5 ps.

The three register clock pins over 60 ps at the typical corner were leaves that
the tree had built to the constraints' 90 ps at the slow corner. Register
clock pins are now aimed at 64 ps at the slow corner (``-max_sink_slew 80``,
about 45 ps at the typical corner). An aim of 56 ps (``-max_sink_slew 70``)
passed the command's ``clocks`` group, but in a later layout it left the
builder short of rows for its leaves: the tree came out 40 ps later, with a
register at 102 ps. With the constraints' limit tightened to 80 ps for the
whole tree, a clock gate's tree ran one 360 um net along the east edge and
reached a leaf buffer at 82 to 83 ps once routed. Buffering long clock nets
after the tree (``repair_clock_nets`` at 120 um) took the top's last flop to
367 ps and was dropped. The constraints keep 90 ps, and the tree is built to
80 ps (``CTS_MAX_SLEW``) to leave room for routing.

.. list-table::
   :header-rows: 1

   * - figure
     - before (e0a1ffd)
     - trial ``exp6``
     - trial ``exp3-9``
   * - core_clk at the top's last flop, slow corner
     - 362.0 ps
     - 341.5 ps
     - 328.2 ps
   * - core_clk skew over both levels
     - 39.9 ps
     - 45.8 ps
     - 49.2 ps
   * - register clock pins over 60 ps at the typical corner
     - 3 of 16,049
     - none (the command's ``clocks`` group, 18 of 18 items)
     - not run
   * - slew at any clock pin, slow corner (own check, at most 90)
     - not recorded
     - 74.1 ps
     - 70.1 ps

Hold
----

The later tree cut the top's hold buffers from 8,626 to 6,343 (5.61% to 4.29%
of cell area, trial ``exp6``). With the partition laid out again from the
reset change (``exp7``), the flat hold at the fast corner fell to -1.4 ps, and
the command's ``slack`` group read -2.0 ps, on a merge register's scan link to
the next flop:

::

  fail hold/func/FF: -0.001999 ns (at least 0),
    u_staging.g_bank[1].u_bank.merge_register[479]$_DFFE_PP_/QN to
    u_staging.g_bank[1].u_bank.sram_line[455]$_DFF_P_/SI

That net is part of the merge loop, which is kept from repair. The scan links
now leave the loop's nets through a buffer of their own (``flow/merge_loop.tcl``,
608 links), where hold repair can pad them. A ring input then missed shift-mode
hold by 1.1 ps at the fast corner, because the routed repair ran without the
shift-mode input hold that the repair after the tree applies; it now keeps it.

The test_mode net, held constant by the constraints, was skipped by repair and
reached 367 ps at the slow corner against the libraries' 320 ps at the clock
gates' test enables and the reset bypass muxes (14 pins in the timing reports of
the trial ``clocks`` run on ``exp6``). The flow now leaves test_mode free for
its repairs, as it does scan_en, and the ``electrical`` group then passed 13 of
13 items on ``exp7``.

.. list-table:: Trial ``exp3-9``, the settings of the release
   :header-rows: 1

   * - figure
     - value
     - limit
   * - flat setup, slow corner
     - +36.1 ps
     - 0
   * - flat hold, fast corner, func / shift
     - +10.7 / +10.0 ps
     - 0
   * - hold buffers of the top
     - 7,728, 5.09% of cell area
     - under 10%
   * - hold buffers of the partition
     - 681, 2.20% of cell area
     - under 8%
   * - merge loop setup
     - +309.4 ps (trial ``exp3-8``)
     - 0, no delay cell inside

Cells added after synthesis
---------------------------

``make cell-growth`` counts each finished level's cells by where they came
from (``runs/signoff/cell_growth.txt``). In the release layouts of 71b39b8 the
top has 74,739 cells against 50,824 synthesized (24,342 added): 8,611 by hold
repair, 694 in the clock tree, 1,806 port buffers, 332 repeaters on the
partition-driven outputs, 632 scan buffers and lockup latches (608 of them the
merge loop's scan taps), 12,069 by setup and slew repair and 198 ties. The
partition has 15,556 against 12,928 (2,826 added, 977 of them port buffers and
948 by hold repair). Each kind serves a limit: hold, the clock trees, port
buffers, the partition outputs' edges, the scan chains, the libraries' slew
and capacitance limits, and setup. In the first pass's layout (e0a1ffd) 21,969
cells were added to the top, 8,925 of them by hold repair, against 45,822
synthesized. No recovery of cells was tried in this pass.
