# Clock wires priced on M5, where the tree is routed

set_wire_rc -clock -layer M5

# The tree is built to a tighter slew than the constraints ask where CTS_MAX_SLEW is set (ps): a gated tree's
# long nets came out of routing a few ps over the limit that the tree builder had aimed at.
if {[info exists ::env(CTS_MAX_SLEW)]} {
  set_max_transition $::env(CTS_MAX_SLEW) -clock_path [all_clocks]
}

# Clock gates in the tree's own Vt: synthesis maps them to the RVT ICGx1, which was the slowest cell of the
# top's gated branches (51 ps at the slow corner against 25 to 35 ps for each SLVT tree buffer), and the gated
# branches set the tree's latest arrival, to which the builder pads the rest. Only the Vt changes, so the
# footprint stays.
if {[info exists ::env(CLOCK_GATE_MASTER)]} {
  set gate_master [[ord::get_db] findMaster $::env(CLOCK_GATE_MASTER)]
  if {$gate_master == "NULL"} {
    error "clock gates: no cell $::env(CLOCK_GATE_MASTER)"
  }
  set gates 0
  set swapped 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![string match ICG* [$master getName]]} {
      continue
    }
    incr gates
    if {[$master getName] == [$gate_master getName]} {
      continue
    }
    if {[$master getWidth] != [$gate_master getWidth] || [$master getHeight] != [$gate_master getHeight]} {
      error "clock gates: [$inst getName] is a [$master getName], whose footprint differs from $::env(CLOCK_GATE_MASTER)"
    }
    if {![$inst swapMaster $gate_master]} {
      error "clock gates: [$inst getName] could not take $::env(CLOCK_GATE_MASTER)"
    }
    incr swapped
  }
  if {$gates == 0} {
    error "clock gates: none found"
  }
  puts "clock gates: $swapped of $gates swapped to $::env(CLOCK_GATE_MASTER)"
}

# The top's own clock structure (flow/clock_structure.tcl)
if {[info exists ::env(CLOCK_STRUCTURE_TCL)]} {
  source $::env(CLOCK_STRUCTURE_TCL)
}
