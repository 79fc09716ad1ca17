# Partition pins: link west, core side east, ring in south and out north

source [file join [file dirname [info script]] pin_edges.tcl]

set west [ports_matching rx_*]
set east [concat [ports_matching core_*] [ports_matching port_id*] [ports_matching alloc_*] \
  [ports_matching sched_*] [ports_matching line_*]]

# Ring buses in the same order on both edges, so each hop to the next partition is straight.
set ring [lsort -dictionary [lmap name [ports_matching ring_in_*] {string range $name 8 end}]]
set south [concat [lmap bit $ring {string cat ring_in_ $bit}] ring_clk ring_rst_n scan_en test_mode \
  [ports_matching scan_in*]]
set north [concat [lmap bit $ring {string cat ring_out_ $bit}] [ports_matching scan_out*]]

set placed [llength [concat $west $east $south $north]]
set ports [llength [ports_matching *]]
if {$placed != $ports} {
  utl::error FLW 910 "partition pins: $placed of $ports ports have an edge"
}

lassign [dict get $floorplan_spans west] low high
place_edge_pins west {M4} $west $low $high
lassign [dict get $floorplan_spans east] low high
place_edge_pins east {M4} $east $low $high

# south and north share one pitch, set by the longer list
lassign [dict get $floorplan_spans south] low high
set pitch [expr {($high - $low) / max([llength $south], [llength $north])}]
place_edge_pins south {M5} $south $low [expr {$low + $pitch * [llength $south]}]
place_edge_pins north {M5} $north $low [expr {$low + $pitch * [llength $north]}]
