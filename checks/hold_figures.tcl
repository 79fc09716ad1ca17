# Hold figures of one mode at one corner, sourced by flat_session.tcl once the design is timed
# Each line is a figure for hold_report.py: slack in ps, then the worst path's start and end point.

# The worst of the path ends: slack, start point, end point, launch and capture clock
proc hold_worst {ends} {
    set worst {}
    foreach end $ends {
        if {[$end is_unconstrained]} continue
        set slack [expr {[$end slack] * 1e12}]
        if {$worst eq {} || $slack < [lindex $worst 0]} {
            set worst [list [format %.1f $slack] [get_full_name [$end startpoint]] [get_full_name [$end endpoint]] \
                           [get_name [$end startpoint_clock]] [get_name [$end endpoint_clock]]]
        }
    }
    if {$worst eq {}} { return none }
    return $worst
}

set clock_names [lsort [lmap clock [all_clocks] {get_name $clock}]]
puts "HOLD_CLOCKS [join $clock_names]"

# Clock pairs, launch to capture
foreach launch $clock_names {
    foreach capture $clock_names {
        set ends [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay min \
                      -group_path_count 1 -endpoint_path_count 1]
        puts "HOLD_PAIR $launch $capture [join [lrange [hold_worst $ends] 0 2]]"
    }
}

# Macro inputs by type, the register file by its write and read sides
set macro_groups {
    fakeregfile_64x64 write w* fakeregfile_64x64 read r*
    fakeram7_64x256 all * fakeram7_128x64 all * fakeram_256x64 all * fakeram7_256x32 all *
}
foreach {macro side pattern} $macro_groups {
    set cells [get_cells -hierarchical -quiet -filter "ref_name == $macro" *]
    set inputs {}
    foreach pin [get_pins -quiet -of_objects $cells -filter "direction == input"] {
        set name [get_property $pin lib_pin_name]
        if {![string match *clk $name] && [string match $pattern $name]} { lappend inputs $pin }
    }
    set timed [dict create]
    set worst none
    if {[llength $inputs]} {
        set ends [find_timing_paths -to $inputs -path_delay min -group_path_count [llength $inputs] -endpoint_path_count 1]
        foreach end $ends {
            if {![$end is_unconstrained]} { dict set timed [get_full_name [$end endpoint]] 1 }
        }
        set worst [hold_worst $ends]
    }

    # Inputs that no path reaches must be tied, or they have no figure.
    set loose {}
    foreach pin $inputs {
        if {[dict exists $timed [get_full_name $pin]]} continue
        set tied 0
        foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
            if {[string match TIE* [get_property [get_cells -of_objects $driver] ref_name]]} { set tied 1 }
        }
        if {!$tied} { lappend loose [get_full_name $pin] }
    }
    puts "HOLD_MACRO $macro $side [llength $cells] [llength $inputs] [dict size $timed] [llength $loose] [join [lrange $worst 0 2]]"
    if {[llength $loose]} { puts "HOLD_LOOSE $macro $side [lindex $loose 0]" }
}

# Lockup latches
# A lockup latch joins two trees on one chain, and every shift passes it, so the hold exceptions between clocks are
# taken back here, after the pairs above are written, and only the paths through the latches are read.
if {"lockup" in $measures} {
    foreach launch $clock_names {
        foreach capture $clock_names {
            if {$launch ne $capture} {
                unset_path_exceptions -hold -from [get_clocks $launch] -to [get_clocks $capture]
            }
        }
    }
    foreach latch [get_cells -hierarchical -quiet -filter "ref_name =~ DLL*" *] {
        set name [get_full_name $latch]
        foreach side {in out} direction {input output} {
            set pins [get_pins -of_objects $latch -filter "direction == $direction"]
            if {$side eq "in"} {
                set ends [find_timing_paths -to $pins -path_delay min -group_path_count 1 -endpoint_path_count 1]
            } else {
                set ends [find_timing_paths -through $pins -path_delay min -group_path_count 1 -endpoint_path_count 1]
            }
            set worst [hold_worst $ends]
            if {$worst eq "none"} {
                puts "HOLD_LOCKUP $name $side none"
            } else {
                puts "HOLD_LOCKUP $name $side [join [lrange $worst 3 4]] [join [lrange $worst 0 2]]"
            }
        }
    }
}
puts "HOLD_DONE"
