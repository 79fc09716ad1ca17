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
# The timer lists an endpoint reached only under set_max_delay (such as a tied strap without an input delay) as
# unconstrained. It is bounded, so it is counted apart. An input port that drives nothing ends no path, although
# some timers list it, so it is counted apart too.
with_output_to_variable text { check_setup -verbose -unconstrained_endpoints }
set count 0
regexp {There (?:are|is) (\d+) unconstrained endpoint} $text -> count
set free {}
set bounded {}
set unread {}
foreach line [split $text "\n"] {
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
        lappend free $name
        continue
    }
    if {[string first / $name] < 0 && [get_property $pin direction] eq "input"} {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq "" || ![llength [get_pins -quiet -of_objects $net]]} {
            lappend unread $name
            continue
        }
    }
    set limited 0
    foreach end [find_timing_paths -to $pin -path_delay max -group_path_count 1 -endpoint_path_count 1] {
        if {[$end is_path_delay]} { set limited 1 }
    }
    if {$limited} { lappend bounded $name } else { lappend free $name }
}
puts "LISTED $count [expr {[llength $free] + [llength $bounded] + [llength $unread]}]"
puts "UNREAD [llength $unread] [join [lrange $unread 0 4]]"
puts "UNCONSTRAINED [llength $free]"
foreach name [lrange $free 0 4] {
    puts "UNCONSTRAINED_PIN $name"
}
puts "BOUNDED [llength $bounded] [join [lrange $bounded 0 4]]"

# Slack
if {"slack" in $measures} {
    foreach {side name} {max setup min hold} {
        puts "RESULT $name [expr {[sta::worst_slack_cmd $side] * 1e12}]"
        report_checks -path_delay $side -group_path_count 3 -digits 1
    }
}

# Hold at every SRAM input
# An input that no path reaches (such as one tied to a constant) is counted as not timed.
if {"sram_hold" in $measures} {
    set srams [get_cells -hierarchical -quiet -filter "ref_name =~ fakeram*" *]
    set inputs {}
    foreach pin [get_pins -quiet -of_objects $srams -filter "direction == input"] {
        if {[get_property $pin lib_pin_name] ne "clk"} { lappend inputs $pin }
    }
    set slacks [dict create]
    if {[llength $inputs]} {
        foreach end [find_timing_paths -to $inputs -path_delay min -group_path_count [llength $inputs] -endpoint_path_count 1] {
            set name [get_full_name [$end pin]]
            set slack [expr {[$end slack] * 1e12}]
            if {![dict exists $slacks $name] || $slack < [dict get $slacks $name]} { dict set slacks $name $slack }
        }
    }
    set worst none
    set worst_pin ""
    dict for {name slack} $slacks {
        if {$worst eq "none" || $slack < $worst} {
            set worst $slack
            set worst_pin $name
        }
    }
    puts "SRAM_HOLD [llength $srams] [llength $inputs] [dict size $slacks] $worst $worst_pin"
    set untimed {}
    foreach pin $inputs {
        set name [get_full_name $pin]
        if {![dict exists $slacks $name] && [llength [lappend untimed $name]] >= 3} break
    }
    puts "SRAM_UNTIMED [join $untimed]"
}

# Merge loop of the staging banks
if {"merge_loop" in $measures} {
    set loop_registers [get_cells -hierarchical -quiet {*.u_bank.merge_register* *.u_bank.new_tail_register*}]
    set merge_inputs {}
    foreach pin [get_pins -quiet -of_objects [get_cells -hierarchical -quiet *.u_bank.merge_register*] -filter "direction == input"] {
        if {[get_property $pin lib_pin_name] eq "D"} { lappend merge_inputs $pin }
    }
    set reached [dict create]
    set worst none
    set worst_pin ""
    if {[llength $loop_registers] && [llength $merge_inputs]} {
        set ends [find_timing_paths -from $loop_registers -to $merge_inputs -path_delay max \
                      -group_path_count [llength $merge_inputs] -endpoint_path_count 1]
        foreach end $ends {
            if {![$end is_check]} continue
            set name [get_full_name [$end pin]]
            dict set reached $name 1
            set slack [expr {[$end slack] * 1e12}]
            if {$worst eq "none" || $slack < $worst} {
                set worst $slack
                set worst_pin $name
            }
        }
    }
    puts "MERGE_LOOP_SETUP [llength $loop_registers] [llength $merge_inputs] [dict size $reached] $worst $worst_pin"

    # Cells in the fanout of the loop's registers and in the fanin of the merge registers' D pins
    set outputs [get_pins -quiet -of_objects $loop_registers -filter "direction == output"]
    set downstream [dict create]
    if {[llength $outputs]} {
        foreach cell [get_fanout -from $outputs -only_cells -flat] { dict set downstream [get_full_name $cell] 1 }
    }
    set inside {}
    set held {}
    if {[llength $merge_inputs]} {
        foreach cell [get_fanin -to $merge_inputs -only_cells -flat] {
            set name [get_full_name $cell]
            if {$name eq "" || ![dict exists $downstream $name]} continue
            lappend inside $name
            if {[regexp {^hold[0-9]} [lindex [split $name /] end]]} { lappend held $name }
        }
    }
    puts "MERGE_LOOP_HOLD_CELLS [llength $inside] [llength $held] [join [lrange $held 0 4]]"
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

# Hold figures for the hold report
if {"hold" in $measures} {
    source [file join [file dirname [info script]] hold_figures.tcl]
}
puts "SESSION DONE"
