Masham-RBP integration notes
============================

Masham-RBP is handed to chip integration as one hard block, ``rbp_top``, with
its four ``rbp_port`` partitions inside. These notes give what the chip needs
to place, clock, power, test and reset it. The ports and their behaviour are in
the document "Masham-RBP interface", and the reasons behind the figures below
are in "Masham-RBP specification".

Views
-----

Each level is handed over from its final layout. ``make handoff`` collects the
views of both levels in ``build/handoff``. They exist for the layouts of this
pass, which are not signed off at the top (see the README).

.. list-table::
   :header-rows: 1

   * - view
     - rbp_top
     - rbp_port
   * - GDS
     - yes, with the four partitions merged in
     - yes
   * - LEF
     - not written yet
     - yes (used inside rbp_top)
   * - Liberty timing views
     - not written yet
     - slow, typical and fast corners, each written in a session of its own, from
       constraints without the input driver, with the tree's latency
   * - netlist
     - yes, partitions as instances
     - yes
   * - SPEF
     - one extraction, which the sign-off command uses at every corner
     - as for rbp_top
   * - SDC
     - functional and scan shift modes, written out resolved
     - functional and scan shift modes, written out resolved
   * - hold report
     - the sign-off command's hold reports for each mode and corner, and the flat
       timing check's R10 items
     - the sign-off command's hold reports

Placement
---------

The block is 240.6 um wide and 393.9 um tall. The link pins are on the west
edge, in port order from port 0 at the south, each port's pins over its
partition. The partitions' west edges are the block's west edge, so the link
pins sit directly on the partitions' own pins and the links must be routed to
the block from the west. The mesh stop's pins (``mesh_*``) are on the east
edge. The ring, the clocks, the resets and the test pins enter on the south
edge. Signals and supply inside the block stay at or below M7, so the chip may
route over it from M8 up.

Clocks
------

.. list-table::
   :header-rows: 1

   * - root pin
     - functional clock
     - shift clock
     - inside the block
   * - core_clk
     - 1.125 GHz from the NIC clock generator, shared with the mesh stop
     - scan_clk_core, 100 MHz
     - every core_clk flop at 300 to 360 ps from the pin at the slow corner, 350 ps at most at the top's flops
   * - rx_clk0 to rx_clk3
     - 1.0 GHz, forwarded by each link with its data
     - scan_clk_rx0 to scan_clk_rx3, 100 MHz
     - a local tree of under 150 ps in its partition
   * - ring_clk
     - 200 MHz, asynchronous
     - scan_clk_ring, 100 MHz
     - a spine up the partition column, 80 ps of skew at most

The rx clocks and ring_clk are asynchronous to core_clk and to each other. In
shift mode all six scan clocks have one waveform and are timed against each
other. The link times its flits and credits against the rx clock at the
block's pin, and the mesh stop times ``mesh_*`` against the mean arrival of
core_clk at the block's registers.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - budget
   * - ``rxN_flit_valid``, ``rxN_flit_data``
     - rx_clkN at the pin
     - input 400 ps
   * - ``rxN_credit``, ``rxN_ready``
     - rx_clkN at the pin
     - output 400 ps
   * - ``mesh_snp_*``, ``mesh_rel_*`` requests
     - core_clk, mean arrival
     - input 440 ps
   * - ``mesh_wr_*``, ``mesh_tail_*``, ``mesh_snp_rsp_*``, ``mesh_snp_ready``, ``mesh_rel_ready``
     - core_clk, mean arrival
     - output 480 ps
   * - ``ring_in_*``
     - ring_clk, mean arrival
     - input 2.0 ns
   * - ``ring_out_*``
     - ring_clk, mean arrival
     - output 2.0 ns
   * - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - the scan clock of the chain's root
     - 40% of the period each side

The constraints assume a ``BUFx2_ASAP7_75t_R`` driving each input and a load
of 4 fF (about 20 um of wire and one register input) on each output.

Power
-----

The block's supply ends on M7 straps, which run north to south at a pitch of
10.8 um for each net (0.544 um wide). The chip feeds it where its own M8
straps cross them. We take a chip M8 pitch of 40 um for each net, with VDD
straps at y = 20 + 40k um and VSS straps at y = 40 + 40k um from the block's
origin. Each M8 strap joins every M7 strap of its net that it crosses.

The static IR-drop limit of 3% per rail is shared between the levels, because
their drops add: 1% inside a partition (from its M6 supply pins) and 2% at the
top (from the feed points to the partition pins and the top's own cells). At
0.7 V the top's share is 14 mV, and the 40 um pitch follows from it.

* A segment of M7 strap between two feeds is 40 um long. At about
  0.74 ohm per um for a 0.544 um strap (0.40 ohm per square), it has
  R = 29.5 ohm.
* Fed from both ends and loaded evenly, its worst drop is in the middle,
  I R / 8, where I is the current of the 10.8 um by 40 um area (432 um2) it
  serves.
* We give the M7 segment half of the top's share, 7 mV, and leave the other
  half for the M6 and M5 straps and the rails down to each cell. Then
  I = 8 x 7 mV / 29.5 ohm = 1.9 mA, or 4.4 uA per um2, which at 0.7 V is
  3.1 uW per um2.
* The block's estimated power is about 160 mW over 82,200 um2, about 1.9 uW
  per um2 on average. That is 28.4 mW for the macros at the powers the
  requirements give for IR analysis, and about 130 mW for the standard cells,
  from about 32,000 flops at 1.125 GHz with their logic and clock tree. The
  densest area, a staging data macro of 2.0 mW on 1,556 um2 with its merge
  logic beside it, stays under the 3.1 uW per um2.

The drop grows with the square of the pitch. At 80 um the M7 segment would
allow only 0.8 uW per um2, below the block's mean, and at 20 um it would use
only a quarter of its share. The cell power is an estimate. The static IR-drop
run of the routed block, still to come, measures the drop from these feed
points.

Scan
----

The block has twelve chains. The chip's pattern generator takes each chain's
length and polarity from the final netlist, because the scan flops give only
an inverted output and a chain may invert its data.

.. list-table::
   :header-rows: 1

   * - chain
     - flops
     - scan clock
   * - 2N
     - partition N's core_clk flops (3,522 each at the first placement)
     - scan_clk_core
   * - 2N + 1
     - partition N's rx_clk flops, then its ring_clk flops behind a lockup latch (464 each at the first placement)
     - scan_clk_rxN, then scan_clk_ring
   * - 8, 9, 10
     - the top's core_clk flops
     - scan_clk_core
   * - 11
     - the top's ring_clk flops
     - scan_clk_ring

For shift, ``test_mode`` and ``scan_en`` are high and every root pin carries
its scan clock. ``test_mode`` also opens every clock gate and makes each
domain's reset follow its pin directly. Synchroniser stages are not scanned.
In functional mode ``test_mode`` and ``scan_en`` must be held low.

Reset sequence
--------------

Each domain's reset is asserted asynchronously and may be released in any
order, after at least the minimum length that the specification gives in its
section "Resets", with the clock running. At power-up:

#. Assert every reset and start the clocks.
#. Release ``ring_rst_n`` and ``core_rst_n``. The top clears all 256 queues,
   which takes 260 core cycles. ``mesh_snp_ready`` and
   ``mesh_rel_ready`` rise, and ``STATUS`` bit 0 of ring node 0 reads 1.
#. Set each queue up through the ring (``QSEL``, ``CTX_BASE_LO``,
   ``CTX_BASE_HI``, then ``CTX_CMD`` with bits 0 and 1).
#. Release the ``rx_rst_nN``. Each ``rxN_ready`` rises when its port is ready,
   and the link then receives 64 credits.

A core reset at any later time loses every message in flight and every queue's
setup, and software must set the queues up again. An rx reset aborts only its
own port's messages, and a ring reset only the ring packet in flight.

Estimates
---------

The SRAM and register-file views of the kit have typical-corner timing only
(218 ps clock to output, 50 ps setup and hold on every input). Every figure that
rests on them is an estimate, and sign-off derates them by 10%. The partition's
timing views at the top come from its own layout, so the top's timing through
a partition is as good as that layout's extraction. The cell power above is an
estimate from the flop count. Cell counts, outlines and placed timing are
measured, and the routed figures are still to come.
