# rbp_top in scan shift mode, in ps and fF

source /opt/signoff/sdc.tcl

# Scan clocks, one on each root, with one waveform
create_clock -name scan_clk_core -period 10000.0 [get_ports core_clk]
foreach link {0 1 2 3} {
    create_clock -name scan_clk_rx$link -period 10000.0 [get_ports rx_clk$link]
}
create_clock -name scan_clk_ring -period 10000.0 [get_ports ring_clk]

set_clock_uncertainty -setup 200.0 [all_clocks]
set_clock_uncertainty -hold 8.0 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test pins
# Shift mode selects the chains, opens the clock gates and takes each reset from its pin,
# where the tester holds it inactive for the whole shift.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports {rx_rst_n* core_rst_n ring_rst_n}]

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

# Chains
# Chains 2N and 2N+1 pass through partition N: 2N holds its core_clk flops, and 2N+1 starts on its rx_clk
# flops and ends on its ring_clk flops. Chains 8 to 10 hold the top's core_clk flops and chain 11 its ring_clk flops.
# The tester gets 40% of the period on each side of a pin.
set core_edge [at_mean_arrival scan_clk_core]
set ring_edge [at_mean_arrival scan_clk_ring]
set core_chains [get_ports {scan_in[0] scan_in[2] scan_in[4] scan_in[6] scan_in[8] scan_in[9] scan_in[10]}]
set_input_delay {*}$core_edge -max 4000.0 $core_chains
set_input_delay {*}$core_edge -min 0.0 $core_chains
set core_chains [get_ports {scan_out[0] scan_out[2] scan_out[4] scan_out[6] scan_out[8] scan_out[9] scan_out[10]}]
set_output_delay {*}$core_edge -max 4000.0 $core_chains
set_output_delay {*}$core_edge -min 0.0 $core_chains

foreach link {0 1 2 3} {
    set chain [expr {2 * $link + 1}]
    set rx_edge [at_mean_arrival scan_clk_rx$link]
    set_input_delay {*}$rx_edge -max 4000.0 [get_ports scan_in\[$chain\]]
    set_input_delay {*}$rx_edge -min 0.0 [get_ports scan_in\[$chain\]]
}

set ring_chains [get_ports {scan_out[1] scan_out[3] scan_out[5] scan_out[7] scan_out[11]}]
set_input_delay {*}$ring_edge -max 4000.0 [get_ports scan_in[11]]
set_input_delay {*}$ring_edge -min 0.0 [get_ports scan_in[11]]
set_output_delay {*}$ring_edge -max 4000.0 $ring_chains
set_output_delay {*}$ring_edge -min 0.0 $ring_chains

# Functional ports, 40% of the period each side, the links against their clocks at the pin as in functional mode
foreach link {0 1 2 3} {
    set link_inputs [get_ports "rx${link}_flit_valid rx${link}_flit_data*"]
    set link_outputs [get_ports "rx${link}_credit rx${link}_ready"]
    set_input_delay -clock scan_clk_rx$link -max 4000.0 $link_inputs
    set_input_delay -clock scan_clk_rx$link -min 0.0 $link_inputs
    set_output_delay -clock scan_clk_rx$link -max 4000.0 $link_outputs
    set_output_delay -clock scan_clk_rx$link -min 0.0 $link_outputs
}

set mesh_inputs [get_ports {mesh_snp_valid mesh_snp_queue* mesh_snp_line* mesh_rel_valid mesh_rel_queue* mesh_rel_head*}]
set mesh_outputs [get_ports {mesh_snp_ready mesh_rel_ready mesh_wr_* mesh_tail_* mesh_snp_rsp_*}]
set_input_delay {*}$core_edge -max 4000.0 $mesh_inputs
set_input_delay {*}$core_edge -min 0.0 $mesh_inputs
set_output_delay {*}$core_edge -max 4000.0 $mesh_outputs
set_output_delay {*}$core_edge -min 0.0 $mesh_outputs

set_input_delay {*}$ring_edge -max 4000.0 [get_ports ring_in_*]
set_input_delay {*}$ring_edge -min 0.0 [get_ports ring_in_*]
set_output_delay {*}$ring_edge -max 4000.0 [get_ports ring_out_*]
set_output_delay {*}$ring_edge -min 0.0 [get_ports ring_out_*]

# Trees without a chain between them
# No chain passes between the core_clk and ring_clk trees, so their paths are functional crossings into unscanned
# synchroniser stages or into scan flops that take SI while scan_en is 1. Setup is still timed, but hold cannot
# fail a shift.
set_false_path -hold -from [get_clocks scan_clk_ring] -to [get_clocks scan_clk_core]
set_false_path -hold -from [get_clocks scan_clk_core] -to [get_clocks scan_clk_ring]
