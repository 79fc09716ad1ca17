# One mode at one corner of the whole hierarchy, flat; flat_timing.py sets the variables and reads what this prints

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

# slack
if {"slack" in $measures} {
    foreach {side name} {max setup min hold} {
        set slack [sta::time_sta_ui [sta::worst_slack_cmd $side]]
        puts "RESULT $name $slack"
        report_checks -path_delay $side -group_path_count 3 -digits 1
    }
}

# clock arrival at every register, midway between early and late
if {"clocks" in $measures} {
    foreach clock [all_clocks] {
        foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
            if {[get_property [$pin instance] is_macro]} continue
            set early [get_property $pin arrival_min_rise]
            set late [get_property $pin arrival_max_rise]
            if {$early eq "" || $late eq ""} continue
            puts "ARRIVAL [get_name $clock] [get_full_name $pin] [expr {($early + $late) / 2.0}]"
        }
    }
    foreach pin [get_pins -hierarchical *] {
        if {![sta::is_clock $pin]} continue
        set worst 0.0
        foreach which {slew_max_rise slew_max_fall} {
            set slew [get_property $pin $which]
            if {$slew ne "" && $slew > $worst} { set worst $slew }
        }
        puts "SLEW [get_full_name $pin] $worst"
    }
}
puts "SESSION DONE"
