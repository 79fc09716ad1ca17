# Top macros and pins, from the generated floorplan

set flow_dir [file dirname [file dirname [info script]]]
source $::env(FLOORPLAN_TCL)
source $flow_dir/place_macros.tcl
source $flow_dir/rbp_top_pins.tcl
