# rbp_top in functional mode, in ps and fF

source /opt/signoff/sdc.tcl

# Core period of the speed grade, in ps: 888.8 at 1.125 GHz, 800 at 1.25 GHz. The layout flow and each
# sign-off mode set CORE_PERIOD_PS; nothing else in the constraints depends on the grade.
if {[info exists ::CORE_PERIOD_PS]} {
    set core_period $::CORE_PERIOD_PS
} elseif {[info exists ::env(CORE_PERIOD_PS)]} {
    set core_period $::env(CORE_PERIOD_PS)
} else {
    error "CORE_PERIOD_PS is not set: the core period of the speed grade, in ps"
}

# Clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
foreach link {0 1 2 3} {
    create_clock -name rx_clk$link -period 1000.0 [get_ports rx_clk$link]
}
create_clock -name ring_clk -period 5000.0 [get_ports ring_clk]

set_clock_uncertainty -setup 25.0 [get_clocks core_clk]
set_clock_uncertainty -setup 30.0 [get_clocks rx_clk*]
set_clock_uncertainty -setup 100.0 [get_clocks ring_clk]
set_clock_uncertainty -hold 8.0 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test pins
# Functional mode holds scan shift off, and the clock gates and reset synchronisers in their normal paths.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM views are typical only, so they are derated by 10% at every corner.
foreach macro {fakeram7_64x256 fakeram7_128x64 fakeram_256x64 fakeram7_256x32} {
    set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$macro]
    set_timing_derate -cell_delay -late 1.10 [get_lib_cells */$macro]
}

# Drivers and loads
# The driver is left out while the block's timing views are written, or every arc of the view would include it.
if {![info exists ::timing_views] || !$::timing_views} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs]
}
set_load 4.0 [all_outputs]
set_max_transition 90.0 -clock_path [all_clocks]

# Links on the west edge, each against its forwarded clock at the pin
foreach link {0 1 2 3} {
    set link_inputs [get_ports "rx${link}_flit_valid rx${link}_flit_data*"]
    set link_outputs [get_ports "rx${link}_credit rx${link}_ready"]
    set_input_delay -clock rx_clk$link -max 400.0 $link_inputs
    set_input_delay -clock rx_clk$link -min 400.0 $link_inputs
    set_output_delay -clock rx_clk$link -max 400.0 $link_outputs
    set_output_delay -clock rx_clk$link -min 0.0 $link_outputs
}

# Mesh stop on the east edge
set mesh_inputs [get_ports {mesh_snp_valid mesh_snp_queue* mesh_snp_line* mesh_rel_valid mesh_rel_queue* mesh_rel_head*}]
set mesh_outputs [get_ports {mesh_snp_ready mesh_rel_ready mesh_wr_* mesh_tail_* mesh_snp_rsp_*}]
set core_edge [at_mean_arrival core_clk]
set_input_delay {*}$core_edge -max 440.0 $mesh_inputs
set_input_delay {*}$core_edge -min 440.0 $mesh_inputs
set_output_delay {*}$core_edge -max 480.0 $mesh_outputs
set_output_delay {*}$core_edge -min 0.0 $mesh_outputs

# Register ring on the south edge
# The controller takes ring_out_* with the same 2.0 ns that it needs to drive ring_in_*, which leaves
# 2.9 ns after uncertainty for the return wire from the last partition at the north end of the column.
set ring_edge [at_mean_arrival ring_clk]
set_input_delay {*}$ring_edge -max 2000.0 [get_ports ring_in_*]
set_input_delay {*}$ring_edge -min 2000.0 [get_ports ring_in_*]
set_output_delay {*}$ring_edge -max 2000.0 [get_ports ring_out_*]
set_output_delay {*}$ring_edge -min 0.0 [get_ports ring_out_*]

# Resets
# Each reset is asserted asynchronously and released through a synchroniser of its own domain,
# so its pin is bounded by that clock's period, without latency, and has no removal check.
foreach link {0 1 2 3} {
    set_max_delay -ignore_clock_latency 1000.0 -from [get_ports rx_rst_n$link]
}
set_max_delay -ignore_clock_latency $core_period -from [get_ports core_rst_n]
set_max_delay -ignore_clock_latency 5000.0 -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports {rx_rst_n* core_rst_n ring_rst_n}]

# Scan chains
# Chains 2N and 2N+1 pass through partition N: 2N holds its core_clk flops, and 2N+1 starts on its rx_clk
# flops and ends on its ring_clk flops. Chains 8 to 10 hold the top's core_clk flops and chain 11 its ring_clk flops.
# In functional mode scan_en holds every scan mux on its functional input, so no register reads scan_in, and
# scan_out shows the last flop of its chain, which the tester samples only in shift. The pins still keep the
# shift mode's 40% of the period on each side, so that no port is left untimed and each chain's last stage and
# its wire to the pin stay as fast as a functional output of the same clock.
set core_chains_in [get_ports {scan_in[0] scan_in[2] scan_in[4] scan_in[6] scan_in[8] scan_in[9] scan_in[10]}]
set core_chains_out [get_ports {scan_out[0] scan_out[2] scan_out[4] scan_out[6] scan_out[8] scan_out[9] scan_out[10]}]
set_input_delay {*}$core_edge -max [expr {0.4 * $core_period}] $core_chains_in
set_input_delay {*}$core_edge -min 0.0 $core_chains_in
set_output_delay {*}$core_edge -max [expr {0.4 * $core_period}] $core_chains_out
set_output_delay {*}$core_edge -min 0.0 $core_chains_out

foreach link {0 1 2 3} {
    set chain [expr {2 * $link + 1}]
    set rx_edge [at_mean_arrival rx_clk$link]
    set_input_delay {*}$rx_edge -max 400.0 [get_ports scan_in\[$chain\]]
    set_input_delay {*}$rx_edge -min 0.0 [get_ports scan_in\[$chain\]]
}

set ring_chains_out [get_ports {scan_out[1] scan_out[3] scan_out[5] scan_out[7] scan_out[11]}]
set_input_delay {*}$ring_edge -max 2000.0 [get_ports scan_in[11]]
set_input_delay {*}$ring_edge -min 0.0 [get_ports scan_in[11]]
set_output_delay {*}$ring_edge -max 2000.0 $ring_chains_out
set_output_delay {*}$ring_edge -min 0.0 $ring_chains_out

# Crossings between ring_clk and core_clk
# The two clocks are asynchronous. The ring node's paths into core_clk end at a synchroniser or at data that its
# handshake holds still, and so do the counters read back, so each is bounded by the core period without clock latency.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
