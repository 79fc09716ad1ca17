# Placed design against its constraints, macros and supply

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CHECK_STAGE).odb
set block [ord::get_db_block]
set faults 0

# constraints that match nothing
sta::redirect_string_begin
read_sdc $::env(CHECK_SDC)
set messages [sta::redirect_string_end]
foreach line [split $messages \n] {
  if {[regexp {not found|does nothing|matched nothing} $line]} {
    puts "check: constraint: $line"
    incr faults
  }
}

# The timer lists an endpoint reached only under set_max_delay, such as the tied port_id strap's synchroniser,
# as unconstrained, though the maximum delay bounds it.
proc bounded_by_max_delay {name} {
  set pin [sta::find_pin $name]
  if {$pin == "NULL" || $pin == ""} {
    return 0
  }
  foreach path [find_timing_paths -to $pin -path_delay max -group_path_count 1 -endpoint_path_count 1] {
    if {[$path is_path_delay]} {
      return 1
    }
  }
  return 0
}

# Endpoints left open by this mode, as "kind name" lines of check_setup
proc open_endpoints {report} {
  check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks > $report
  set channel [open $report]
  set kind ""
  set found {}
  foreach line [split [read $channel] \n] {
    if {[regexp {^Warning: There (is|are) [0-9]+ (.*)\.$} $line -> verb kind]} {
      continue
    }
    if {[regexp {^Warning} $line] || [regexp {^\[} $line]} {
      set kind ""
      continue
    }
    if {$kind != "" && [string trim $line] != ""} {
      set name [string trim $line]
      if {[string match "unconstrained endpoint*" $kind] && [bounded_by_max_delay $name]} {
        continue
      }
      lappend found "$kind: $name"
    }
  }
  close $channel
  return $found
}

# An endpoint fails only if no mode times it; other gaps fail in every mode.
set mode $::env(CHECK_MODE)
set found [open_endpoints $::env(REPORTS_DIR)/check_setup_$mode.rpt]
set listing $::env(REPORTS_DIR)/open_endpoints_$mode.txt
set channel [open $listing w]
puts $channel [join $found \n]
close $channel
if {[info exists ::env(CHECK_OTHER_MODES)]} {
  set elsewhere {}
  foreach other $::env(CHECK_OTHER_MODES) {
    set channel [open $::env(REPORTS_DIR)/open_endpoints_$other.txt]
    lappend elsewhere {*}[split [read $channel] \n]
    close $channel
  }
  foreach item $found {
    if {[string match "unconstrained endpoint*" $item] && [lsearch -exact $elsewhere $item] < 0} {
      continue
    }
    puts "check: timing setup: $item"
    incr faults
  }
}

# macros inside the core, on the grid, apart, and fixed
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] != "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "check: macro $name lies outside the core"
    incr faults
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    puts "check: macro $name is off the manufacturing grid"
    incr faults
  }
  if {[lsearch {FIRM LOCKED COVER} [$inst getPlacementStatus]] < 0} {
    puts "check: macro $name is not fixed ([$inst getPlacementStatus])"
    incr faults
  }
  foreach other $boxes {
    lassign $other other_name xl yl xh yh
    if {[$box xMin] < $xh && $xl < [$box xMax] && [$box yMin] < $yh && $yl < [$box yMax]} {
      puts "check: macros $name and $other_name overlap"
      incr faults
    }
  }
  lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# every supply pin on a supply net, and the grid whole
set open_supply 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type == "POWER" || $type == "GROUND") && [$iterm getNet] == "NULL"} {
      if {$open_supply < 10} {
        puts "check: [$inst getName]/[[$iterm getMTerm] getName] has no supply net"
      }
      incr open_supply
    }
  }
}
set faults [expr {$faults + $open_supply}]
# Cells off their rows after global placement touch no rail yet.
set grid_options {}
if {[string match 3_3* $::env(CHECK_STAGE)]} {
  lappend grid_options -floorplanning
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net {*}$grid_options -error_file $::env(REPORTS_DIR)/grid_$net.rpt} message]} {
    puts "check: grid $net: $message"
    incr faults
  }
}

puts "check: [llength $boxes] macros, $open_supply open supply pins, $faults faults"
if {$faults > 0} {
  exit 1
}
