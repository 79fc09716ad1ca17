# Scan flops before placement

source [file join [file dirname [file dirname [info script]]] scan_swap.tcl]
