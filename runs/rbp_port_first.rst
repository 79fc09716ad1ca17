rbp_port: first synthesis and placement
=======================================

The first committed RTL of the partition (dca8006) was synthesized at the slow
corner with every register kept, then taken through the floorplan, the scan
swap, global placement with the chains stitched, repair and detailed placement
(``make place-port``). This run fixed the partition's outline and the cell count
that the staging-bank choice starts from.

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - figure
     - planned
     - measured
   * - standard cells
     - 23,000
     - 13,014
   * - flops (of them synchroniser stages, not scanned)
     -
     - 4,036 (50)
   * - cell area
     -
     - 1,939 um2
   * - SLVT share
     - at most 28%
     - 1.3%

The partition comes out about 10,000 cells under the plan. Synthesis met
core_clk with 4 ps to spare by its own estimate of the layout.

Floorplan
---------

The outline follows from the measured area. After the scan swap (3,986 flops
become SDFH, 290.6 um2 more) the cells and the two register files need
2,698 um2. At 50% that is a core of 5,397 um2, which at 3:2 with a 1.08 um
margin gives a die of 61.83 x 92.61 um (core 59.67 x 90.45 um). The two
fakeregfile_64x64 sit against the west core edge, turned (``MY``) so that their
M4 pin edge faces the logic, one above the other with two rows between them;
the 133 link pins run along the west edge over the height of that stack.

Placement
---------

Timing with placement parasitics, scan flops in, 5% OCV, the setup uncertainty
of each clock and ideal clocks::

   core_clk period_min = 818.88 fmax = 1221.18
   u_framer.announce_seq[1]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  828.14  758.22   69.92 (MET)
   u_ingress.flit_count[31]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)  938.90  787.12  151.77 (MET)
   Design area 2852 um^2 53% utilization.
   scan stitch: chain 0 (core_clk) holds 3522 flops
   scan stitch: chain 1 (rx_clk,ring_clk) holds 464 flops
   scan stitch: 1 lockup latches, 50 synchroniser flops left out

.. list-table::
   :header-rows: 1

   * - clock
     - worst slack, slow corner
     - share of the period
   * - core_clk
     - +69.9 ps
     - 7.9%
   * - rx_clk
     - +151.8 ps
     - 15.2%
   * - ring_clk
     - +2,205 ps
     - 44%

The worst core_clk paths all run in the framer, from ``tail`` to
``announce_seq`` and ``read_seq`` through 18 gates. The floorplan and scan
check passes all nine of its items on this placement, and the placed netlist
was proved equal to the RTL (``scan_en`` held at 0, scan outputs removed).

Checks seen to fail
-------------------

The placement check was run once with a constraint added that names a port
the partition lacks; it reported
``[WARNING STA-0366] port 'alloc_req_bogus' not found`` and exited non-zero.
The equivalence check was run once on the placed netlist with one AND2 turned
into an OR2; it ended ``NOT-EQUIVALENT (exit 1)``.

Not checked here: hold, which needs the clock tree, and anything after
routing.
