# First global placement, then the scan chains

# With every pin placed by the floorplan the flow skips this placement.
set unplaced 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  global_placement -density [place_density_with_lb_addon]
}

source [file join [file dirname [file dirname [info script]]] scan_stitch.tcl]
