# East-edge registers and link buffers beside their pins, once the rows are cut

source $::env(FLOORPLAN_TCL)
source [file join [file dirname [file dirname [info script]]] edge_registers.tcl]
source [file join [file dirname [file dirname [info script]]] link_buffers.tcl]
