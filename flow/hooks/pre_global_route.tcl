# Hold repair on global routes without padding, where the level asks for it
if {[info exists ::env(HOLD_PADDING)] && !$::env(HOLD_PADDING)} {
  source $::env(HOLD_REPAIR_TCL)
}
