# gatesyn script for one level, driven by the variables that tools/tools.mk exports

set out $env(SYNTH_OUT)
set_thread_count $env(SYNTH_THREADS)

# libraries: standard cells of every Vt first, macros last
foreach lib $env(SYNTH_LIBERTY) {
  read_liberty $lib
}
foreach lib $env(SYNTH_MACRO_LIBERTY) {
  read_liberty $lib
}
read_lef $env(SYNTH_LEF)

# scan flops and clock gates come from the flow and the RTL, never from mapping
set_dont_use $env(SYNTH_DONT_USE)

# registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# sources
set rtl_options [list -top $env(SYNTH_TOP)]
foreach box $env(SYNTH_BLACKBOXES) {
  lappend rtl_options -blackbox $box
}
foreach parameter $env(SYNTH_PARAMETERS) {
  lappend rtl_options -parameter $parameter
}
read_rtl {*}$rtl_options {*}$env(SYNTH_SOURCES)
link_design

# An ICG whose enable is tied high is otherwise removed as a plain clock buffer.
set clock_gates [get_cells -hier * -filter {ref_name =~ ICG*}]
if {[llength $clock_gates] > 0} {
  set_dont_touch $clock_gates
}

read_sdc -read_dir $env(SYNTH_SDC_DIR) $env(SYNTH_SDC)

synthesize -stages $out/stages

report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
write_register_record $out/registers.tsv
write_reference $out/reference.v
write_netlist $out/netlist.v

# inputs of the equivalence check
set clocks {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clocks '[get_name $source]'
  }
}
foreach {file text} [list sources.txt "SYNTH_SOURCES=$env(SYNTH_SOURCES)" blackboxes.txt $env(SYNTH_BLACKBOXES) \
    macro_liberty.txt $env(SYNTH_MACRO_LIBERTY) clocks.txt [join [lsort -unique $clocks] {, }]] {
  set channel [open $out/$file w]
  puts $channel $text
  close $channel
}
