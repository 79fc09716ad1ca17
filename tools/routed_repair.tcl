# Routed repair: the router's own loop of extraction, repair_design, hold and setup repair and detailed
# routing, which undoes a round that makes things worse. Hold is aimed 5 ps above zero, since sign-off's
# extraction reads a few ps apart from the router's.
define_process_corner -ext_model_index 0 X
if {![info exists ::routed_hold_args]} {
  set ::routed_hold_args {}
}
set hold_margin 5
if {[info exists ::env(ROUTED_HOLD_MARGIN)]} {
  set hold_margin $::env(ROUTED_HOLD_MARGIN)
}
repair_routed_timing -hold_margin $hold_margin -hold_args $::routed_hold_args -extract_args [list -ext_model_file $::env(RCX_RULES)]
