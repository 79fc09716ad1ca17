# One mode at one corner of a level with its partitions flat, set up and read by flat_timing.py

foreach lib $libs {
    read_liberty $lib
}
foreach netlist $netlists {
    read_verilog $netlist
}
link_design $top

foreach pair $parasitics {
    lassign $pair file instance
    if {$instance eq ""} {
        read_spef $file
    } else {
        read_spef -path $instance $file
    }
}

set ::clock_tree_built 1
foreach file $constraints {
    read_sdc $file
}
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max

# Drivers without parasitics
# An output that drives nothing (such as an adder's unused carry) has no parasitics, and is left out.
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set bare {}
foreach line [split $text "\n"] {
    if {![regexp {^\s+(\S+)\s*$} $line -> name]} continue
    if {[string first / $name] < 0} {
        set net [get_nets -quiet $name]
        set ends 1
    } else {
        set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
        set ends 2
    }
    if {$net eq "" || $net eq "NULL" || [llength [get_pins -quiet -of_objects $net]] < $ends} continue
    lappend bare $name
}
puts "UNANNOTATED [llength $bare] [lrange $bare 0 4]"

# Unconstrained endpoints
with_output_to_variable text { check_setup -verbose -unconstrained_endpoints }
set count 0
regexp {There (?:are|is) (\d+) unconstrained endpoint} $text -> count
puts "UNCONSTRAINED $count"
set listed 0
foreach line [split $text "\n"] {
    if {[regexp {^\s+(\S+)$} $line -> name] && [incr listed] <= 5} {
        puts "UNCONSTRAINED_PIN $name"
    }
}

# Slack
if {"slack" in $measures} {
    foreach {side name} {max setup min hold} {
        puts "RESULT $name [expr {[sta::worst_slack_cmd $side] * 1e12}]"
        report_checks -path_delay $side -group_path_count 3 -digits 1
    }
}

# Clock latency at every flop, from the clock's edge at its port
# The path's tag names the clock and its edge, such as "... core_clk ^ (clock prop) ...".
if {"clocks" in $measures} {
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set cell [get_name [[$pin instance] cell]]
        if {[lsearch -exact $skip_cells $cell] >= 0 || [string match ICG* $cell]} continue
        set vertex [lindex [$pin vertices] 0]
        set late [sta::vertex_worst_arrival_path_rf $vertex rise max]
        set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
        if {$late eq "NULL" || $early eq "NULL" || ![regexp {\s(\S+) ([v^]) \(clock prop\)} [$late tag] -> clock mark]} {
            puts "UNCLOCKED [get_full_name $pin]"
            continue
        }
        set waveform [[sta::find_clock $clock] waveform]
        set edge [lindex $waveform [expr {$mark eq "^" ? 0 : 1}]]
        set late_ps [expr {([$late arrival] - $edge) * 1e12}]
        set early_ps [expr {([$early arrival] - $edge) * 1e12}]
        puts "ARRIVAL $clock [get_full_name $pin] $early_ps $late_ps"
    }

    # Slew at every pin of the clock network, the worse of rise and fall
    foreach pin [get_pins -hierarchical *] {
        set vertices [$pin vertices]
        if {![llength $vertices] || ![sta::is_clock $pin]} continue
        set worst 0.0
        foreach vertex $vertices {
            foreach transition {rise fall} {
                set worst [expr {max($worst, [$vertex slew $transition max] * 1e12)}]
            }
        }
        puts "SLEW [get_full_name $pin] $worst"
    }
}
puts "SESSION DONE"
