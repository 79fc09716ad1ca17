# Clock wires priced on M5, where the tree is routed

set_wire_rc -clock -layer M5

# The tree is built to a tighter slew than the constraints ask where CTS_MAX_SLEW is set (ps): a gated tree's
# long nets came out of routing a few ps over the limit that the tree builder had aimed at.
if {[info exists ::env(CTS_MAX_SLEW)]} {
  set_max_transition $::env(CTS_MAX_SLEW) -clock_path [all_clocks]
}

# The top's own clock structure (flow/clock_structure.tcl)
if {[info exists ::env(CLOCK_STRUCTURE_TCL)]} {
  source $::env(CLOCK_STRUCTURE_TCL)
}
