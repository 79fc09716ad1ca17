# Cell area of one level's final database, with the hold buffers by name, for hold_report.py

read_db $database
set block [ord::get_db_block]
set scale [expr {double([$block getDbUnitsPerMicron])}]

# Logic cells only: macros, partitions, fill, decap, taps and end caps hold no logic.
set logic_count 0
set logic_area 0.0
set masters [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set type [$master getType]
    if {[string match BLOCK* $type]} {
        puts "CELLS_BLOCK $name"
        continue
    }
    if {$type in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* $type] || [regexp {^(FILLER|DECAP|TAPCELL)} $name]} continue
    set area [expr {[$master getWidth] * [$master getHeight] / $scale / $scale}]
    incr logic_count
    set logic_area [expr {$logic_area + $area}]
    set held [string match $pattern [$inst getName]]
    set delay [string match HB* $name]
    if {$held || $delay} {
        dict incr masters "$held $name $area"
    }
}
puts "CELLS_LOGIC $logic_count [format %.3f $logic_area]"

# Masters of the cells that the pattern names, and delay cells that it leaves out
dict for {key count} $masters {
    lassign $key held name area
    puts "CELLS_[expr {$held ? "HOLD" : "OTHER_DELAY"}] $name $count [format %.5f $area]"
}
puts "CELLS_DONE"
