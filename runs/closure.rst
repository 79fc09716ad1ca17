First full pass: both levels routed and signed off in full
===========================================================

This pass took both levels from the placed netlists of 0d00b60 to GDS, ran the
sign-off command in full on each, and fixed what each run showed before the
next. The flow runs from synthesis to GDS in about four minutes for both
levels, so each try below is a whole layout. A whole sign-off run takes about
25 minutes for the partition and 70 minutes for the top, most of it the
testbench on the netlists, the mutant draw and the top's DRC windows.

Partition
---------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
   * - ``port-5``
     - every output leaves through a BUFx4f that later repairs keep. Hold repair
       had left an HB1xp67 delay cell driving 732 of the 780 outputs, and the top
       buffered each of those long nets four times over (about 9,000 buffers).
     - flow setup +41 ps
   * - ``port-6``
     - LVT clock trees held to 40 ps of skew; timing views written from the
       extracted wires with the tree built, so that they carry the tree's
       latency (the earlier views had ideal clocks and 0 ps of insertion)
     - core_clk tree 168 ps, skew 6 ps; sign-off: IR drop 1.05% against 1%,
       shift-mode hold -119 ps on 129 link inputs, 138 inputs without a buffer
   * - ``port-7``
     - input buffers kept through the placer's own buffer removal; the link
       inputs' hold repaired for shift mode, where the tester gives them no
       hold at the pin; M5 straps 0.216 um wide
     - sign-off: everything met but the record row; the top's DRC later found
       76 M4.W.3 markers at the register files' supply vias, in windows the
       partition's own run had not drawn
   * - ``port-8``
     - M5 straps back to 0.12 um, at half the pitch (2.7 um)
     - the sign-off run at the end of this record

Top
---

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
   * - ``top-12``
     - partition views with the tree's latency
     - global route failed after its repair put 20,232 buffers into the
       channel in front of the data column (``RSZ-9972``: nets into or over
       macros buffered against neighbour noise)
   * - ``top-13``
     - that noise repair turned off, since no limit asks for it
       (``tools/layout_settings.tcl``)
     - routed: 4 router violations, all on partition 3's south edge, flow
       setup +27 ps, 67,539 cells with 9,161 hold buffers
   * - ``top-14``
     - the tree built only on the core_clk and ring_clk nets
     - stopped: the 20 clock gates' outputs got no tree, latency 2.8 to 5.3 ns
   * - ``top-15``
     - rx clocks without a root buffer (it took each clock 65 um east of its
       partition and back, 141 ps); delay cells free for hold repair
     - 76 clock slew misses, 7 hold misses, 3 router violations
   * - ``top-16``
     - partitions stacked at 95.04 um, a multiple of the 8.64 um over which the
       rows and the M4 and M6 tracks repeat (partition 3's edge had fallen
       4 nm from an M6 track); tree buffers at most 60 um apart
     - router DRC 0, 16 slew misses, setup +19 ps; the first whole sign-off
       run, below
   * - ``top-17``
     - core_clk pin at the middle of the south edge
     - latency 60 ps shorter, 44 slew misses
   * - ``top-18``
     - SRAM clock pins left on their leaves (see "R10" below)
     - no slew miss, 11 hold misses, setup +14 ps
   * - ``top-19``
     - port buffers kept through placement; ring inputs' hold repaired for
       shift mode; the router's routed repair before the fill
     - setup -65 ps: the kept port buffers were HB1xp67, since the platform's
       barred cells are read only after the hook that places them
   * - ``top-20``
     - BUFx4f port buffers
     - flow setup +24 ps, no slew, hold or router violation
   * - ``top-21``
     - the flow of aec59db with the partition's new supply straps (``port-8``)
     - 12 hold misses of up to 6 ps at the fast corner on scan links between
       record registers, which neither a 20 ps hold margin nor the routed
       repair mended
   * - ``top-22``
     - registers reached by both of the merge loop's cones left out of the
       loop: their nets had been kept from repair
     - flow setup +15.8 ps, no hold, slew or router violation; the sign-off
       run at the end of this record

The first whole run on the top (``top-16``) failed on these items, each
fixed by the runs above or left open with its cause::

   fail port_buffers: 583 ports meet logic with no buffer or pad between
   fail hold/func/FF: -0.008263 ns, ...g_record[1].data_register[106] to ...g_record[1].data_register[50]/SI
   fail hold/shift/SS: -0.057215 ns (at least 0), ring_in_node[1] to u_ring.in_node[1]$_DFF_P_/D
   fail port_skew/func/SS/core_clk: 0.074537 ns (at most 0.04444), u_egress.mesh_tail_queue[6]
   fail final/test=workload: fails from seed1, ones: workload accepted 511.42 Gb/s, under the 511.5 Gb/s bar
   fail rule/M4.W.3: 76 of 'M4 vertical width may not be an even integer multiple of its minimum width'
   error run: the workload test=workload fails on the final netlist (power and ir)

R10: hold into the SRAMs and the merge loop
-------------------------------------------

The plan was to clock each SRAM a little ahead of its writers. The flow moved
each SRAM clock pin up the tree to the first net 40 ps ahead of the median of
its writers (``top-15`` and ``top-16``). It saved no hold buffers (3,309 after
the tree against 3,283 without it, ``top-17`` and ``top-18``) and the long
branches to the SRAMs broke the 90 ps clock slew limit at 28 pins, so the pins
stay balanced on their leaves. The SRAM inputs take their hold delay on their
own branches, after the bypass tap, and the merge loop's nets are kept from
every repair. The flat timing check's R10 items judge both on the routed top;
their figures are in the table at the end.

R11: shift mode with one scan clock per root
--------------------------------------------

Both levels are timed in shift mode by the sign-off command with a scan clock
on each root. Setup and hold in shift were met on the partition from
``port-7`` on. At the top the ring inputs missed hold by up to 57 ps in shift
(``top-16``), because the tester gives them no hold budget where functional
mode gives 2 ns; they are now repaired for that case.

Final runs of this pass
-----------------------

Both levels were built by make from e0a1ffd and run whole with ``--record``
(``runs/signoff/``, ``runs/signoff.csv``).

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - what failed or stays open
   * - rbp_port (``port-8``)
     - SIGNOFF PASS
     - nothing
   * - rbp_top (``top-22``)
     - SIGNOFF FAIL
     - the workload on the final netlist from the all-ones start (511.42 Gb/s), and with it power and IR drop;
       open: 1.3 ps of setup on ``scan_out[6]``, three clock pins 0.4 ps over 60 ps at the typical corner, the
       link ports' buffers, which the command can't see inside the partitions, and the mutant draw

The top's timing was judged twice. In the whole run, the constraints file was
edited for a trial while the run was still reading it, and its exceptions check
then matched the exceptions by line numbers that had moved by three, and
reported eight of them as matching no path. The timing group was run again on
the same layout with the committed constraints (``--only timing``); its
verdicts are the ones above.

Tried and not kept on the top, each on a layout of its own after ``top-22``:
a limit of 320 ps on output slew with a top buffer on each output that a
partition drives (53 outputs then broke the limit, since the repair leaves
those nets as they are), a 20 ps setup margin for the routed repair (the
router reads the scan output path at +29 ps, so it changed nothing), and a
150 um limit on unbuffered wire after the tree (124 buffers on other nets, the
scan output's wire unchanged).

The project's own checks on the same layouts (``make signoff-checks``) pass
but for the top's clock insertion (362 ps against 350) and the rx_ready buffer
distance in ``link_buffers``, both listed as open. The scan shift simulation of
both finished levels passes, and so does the four-state reset check of the RTL;
the same check on the synthesized netlists fails, as the README explains.
