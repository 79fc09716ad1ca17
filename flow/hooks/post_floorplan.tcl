# Layout settings of the tools, then scan flops before placement

if {[info exists ::env(LAYOUT_SETTINGS_TCL)]} {
  source $::env(LAYOUT_SETTINGS_TCL)
}

source [file join [file dirname [file dirname [info script]]] scan_swap.tcl]
