# Hold repair without padding
# laypnr's repair_timing also pads ends that already meet the hold margin by default. On the top's global
# routes that took 4,709 delay cells for 694 ends under the 10 ps margin. With this file sourced, every hold
# repair of the stage mends only the ends under the margin (-hold_missed_only), the routed repair as well.
if {[info commands ::repair_timing_padded] == ""} {
  rename ::repair_timing ::repair_timing_padded
  proc ::repair_timing {args} {
    if {"-setup" ni $args && "-recover_power" ni $args} {
      lappend args -hold_missed_only
    }
    uplevel 1 [list ::repair_timing_padded {*}$args]
  }
}
set ::routed_hold_args {-hold_missed_only}
