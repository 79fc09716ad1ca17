# rbp_port in scan shift mode, in ps and fF

source /opt/signoff/sdc.tcl

# Scan clocks, one on each root, with one waveform
create_clock -name scan_clk_core -period 10000.0 [get_ports core_clk]
create_clock -name scan_clk_rx -period 10000.0 [get_ports rx_clk]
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
set_case_analysis 1 [get_ports {rx_rst_n core_rst_n ring_rst_n}]

# Variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The register file has a typical view only, so it is derated by 10% at every corner.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_64x64]

# Drivers and loads
# The driver is left out while the partition's timing views are written, or every arc of the view would include it.
if {![info exists ::timing_views] || !$::timing_views} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs]
}
set_load 4.0 [all_outputs]
set_max_transition 90.0 -clock_path [all_clocks]

# Chains
# Chain 0 holds the core_clk flops. Chain 1 starts on the rx_clk flops and ends on the ring_clk flops.
# The tester gets 40% of the period on each side of a pin.
set core_edge [at_mean_arrival scan_clk_core]
set_input_delay {*}$core_edge -max 4000.0 [get_ports scan_in[0]]
set_input_delay {*}$core_edge -min 0.0 [get_ports scan_in[0]]
set_output_delay {*}$core_edge -max 4000.0 [get_ports scan_out[0]]
set_output_delay {*}$core_edge -min 0.0 [get_ports scan_out[0]]

set rx_edge [at_mean_arrival scan_clk_rx]
set_input_delay {*}$rx_edge -max 4000.0 [get_ports scan_in[1]]
set_input_delay {*}$rx_edge -min 0.0 [get_ports scan_in[1]]

set ring_edge [at_mean_arrival scan_clk_ring]
set_output_delay {*}$ring_edge -max 4000.0 [get_ports scan_out[1]]
set_output_delay {*}$ring_edge -min 0.0 [get_ports scan_out[1]]

# Functional ports, 40% of the period each side, the link against rx_clk at its pin as in functional mode
set_input_delay -clock scan_clk_rx -max 4000.0 [get_ports {rx_flit_valid rx_flit_data*}]
set_input_delay -clock scan_clk_rx -min 0.0 [get_ports {rx_flit_valid rx_flit_data*}]
set_output_delay -clock scan_clk_rx -max 4000.0 [get_ports {rx_credit rx_ready}]
set_output_delay -clock scan_clk_rx -min 0.0 [get_ports {rx_credit rx_ready}]

set east_inputs [get_ports {alloc_enable alloc_rsp_* sched_pop}]
set east_outputs [get_ports {alloc_req_* sched_avail sched_header line_*}]
set_input_delay {*}$core_edge -max 4000.0 $east_inputs
set_input_delay {*}$core_edge -min 0.0 $east_inputs
set_output_delay {*}$core_edge -max 4000.0 $east_outputs
set_output_delay {*}$core_edge -min 0.0 $east_outputs

set ring_inputs [get_ports ring_in_*]
set ring_outputs [get_ports ring_out_*]
set_input_delay {*}$ring_edge -max 4000.0 $ring_inputs
set_input_delay {*}$ring_edge -min 0.0 $ring_inputs
set_output_delay {*}$ring_edge -max 4000.0 $ring_outputs
set_output_delay {*}$ring_edge -min 0.0 $ring_outputs

# The top ties port_id, and the ring node takes it through a synchroniser, as in functional mode.
set_max_delay -ignore_clock_latency 10000.0 -from [get_ports port_id*]
set_false_path -hold -from [get_ports port_id*]

# Trees without a chain between them
# Chain 1 passes from the rx_clk tree to the ring_clk tree and nowhere else. The other pairs carry only functional
# crossings into unscanned synchroniser stages or into scan flops that take SI while scan_en is 1, so setup is
# still timed but hold cannot fail a shift.
set_false_path -hold -from [get_clocks scan_clk_rx] -to [get_clocks scan_clk_core]
set_false_path -hold -from [get_clocks scan_clk_core] -to [get_clocks scan_clk_rx]
set_false_path -hold -from [get_clocks scan_clk_ring] -to [get_clocks scan_clk_core]
set_false_path -hold -from [get_clocks scan_clk_core] -to [get_clocks scan_clk_ring]
set_false_path -hold -from [get_clocks scan_clk_ring] -to [get_clocks scan_clk_rx]
