rbp_top: first attempts at a routed top
=======================================

These runs took the top from its placement through the clock tree into global
routing, with the partition's views written from its finished layout, as
``make signoff`` does. The partition itself went to GDS in its first run
(router DRC 0, worst setup +55.9 ps and worst hold +2.1 ps at the flow's
corners, 543 hold buffers). The top has not yet passed global routing; each try
below changed one thing for a cause read from the router's report.

.. list-table::
   :header-rows: 1

   * - try
     - change
     - global route
     - what the router reported
   * - 1
     - first run: logic at 50% density, a port buffer on every port
     - failed (GRT-0116)
     - 792 link nets cross the 2.3 um strip west of partitions 0 to 2; the placer had put the link ports'
       buffers in the channels between partitions
   * - 2
     - west core edge on the die edge
     - failed
     - congestion 13 tracks over capacity in those channels, still from the link buffers
   * - 3
     - link ports left unbuffered (the partition buffers each link inside its edge)
     - failed, 4,324 tracks over
     - 22,285 nets across a band around the allocator macros; hot spots in front of partitions 1 and 2
       and along the data column's pin face
   * - 4
     - logic at 35% density, which widens every channel
     - failed, 2,916 over
     - 4,336 nets must cross into the east strip, where the east-edge registers sat at other heights
       than their pins
   * - 5
     - each east-edge flop placed level with its pin, after the taps (placed before them, they kept
       rows uncut under partition 3)
     - failed, 172 over
     - 9,378 nets against 9,004 tracks in the merge channel
   * - 6
     - merge channel half the logic width
     - failed, 437 over
     - crowding moved to the bank 1 index macro
   * - 7
     - index macros moved into the allocator's column
     - failed, 4,223 over
     - they blocked the buses in front of partition 3, so this was undone
   * - 8
     - logic at 30% density
     - failed, 704 over
     - 10,685 nets against 10,164 tracks in the merge channel
   * - 9
     - data macros that share write data placed next to each other (the two rows of a half line),
       so each write bit spans two neighbours, not three macro heights
     - first route passed; failed after the repair that follows (GRT-0232)
     - 6% of the die over what detailed routing can fill, up to 156% near (167.6, 221.2) um
   * - 10
     - the placer's own repairs off, placement density 0.40 so that the logic fills the wider channels
     - failed after repair, 493 congestion markers
     - up to 148% near (173.3, 150.5) um, in the merge channel beside the middle data macros

   * - 11
     - the global router holds back 10% of each layer's tracks, not the kit's 25%
     - passed; detailed routing ended with 23 violations (9 shorts, 8 end-of-line keep-outs,
       2 each of corner, metal and end-of-line spacing), all within 6 um of one data macro's
       pin face near (182, 229) um
     - worst setup slack after the global-route repair -16.5 ps; the final report's extraction
       refused the 14 shorts (RCX-0577), so no routed timing

What the tries show
-------------------

The top's crowding is in its wide buses: four 700-bit line records from the
partitions, two 512-bit bank lines in and out of four data macros each, and
1,100 east-edge registers. Three causes were found and fixed (link buffers in
the channels, east-edge registers away from their pins, twin data macros apart).
What is left is one pin face in the middle of the data column, where 23 router
violations remain. The placement that these changes leave on main (logic at
30%, placement density 0.40, the placer's repairs off, 10% of the tracks held
back) is recorded in the runs table as ``top-3``: worst slack -19.7 ps on
``scan_out[6]``, -3.8 ps on the worst functional path
(``u_scheduler.available[41]``).

The price is cell count. The wider die (240.6 um) puts long wires between the
partitions, the banks and the east edge, and the repairs buffer them: the top
places 82,757 cells from a netlist of 45,805, most of the growth in max-length
and slew buffers. Over four partitions (14,611 each) and the top that is
141,201 placed cells against the 109,000 planned, which the next floorplan has
to bring down (a narrower die with the routing room put where the report shows
it is needed, beside the data column).

Not done: a clean routed top, so no hold, clock skew, DRC or IR figures for it
yet. The next steps are a wider gap between the data macros, so that the bank
lines cross the column at more heights and the crowded pin face gets room, and
a narrower die elsewhere to take back the buffers.
