# Scan flops in place of plain flops, before placement

set block [ord::get_db_block]
set db [ord::get_db]

# Both stages of rbp_sync2 and rbp_reset_sync keep their plain flops.
set synchroniser_pattern {\.stage[12](\\?\[[0-9]+\\?\])?\$}

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable == "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master -> drive vt]} {
    continue
  }
  if {[regexp $synchroniser_pattern [$inst getName]]} {
    incr kept
    continue
  }

  # The scan twin has more pins, so it replaces the flop under the same name.
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  set group [$inst getGroup]
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_${vt}] $name]
  foreach {pin net} $nets {
    if {$net != "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  if {$group != "NULL"} {
    $group addInst $scan
  }
  [$scan findITerm SE] connect $scan_enable
  incr swapped
}

puts "scan swap: $swapped flops swapped, $kept synchroniser stages kept"
