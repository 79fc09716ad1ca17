# rbp_port in functional mode, in ps and fF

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
create_clock -name rx_clk -period 1000.0 [get_ports rx_clk]
create_clock -name ring_clk -period 5000.0 [get_ports ring_clk]

set_clock_uncertainty -setup 25.0 [get_clocks core_clk]
set_clock_uncertainty -setup 30.0 [get_clocks rx_clk]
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

# Link on the west edge, against rx_clk at its pin
# The top's 400 ps either way, widened by 50 ps for the top's port buffers and the wire to this pin.
set link_inputs [get_ports {rx_flit_valid rx_flit_data*}]
set link_outputs [get_ports {rx_credit rx_ready}]
set_input_delay -clock rx_clk -max 450.0 $link_inputs
set_input_delay -clock rx_clk -min 350.0 $link_inputs
set_output_delay -clock rx_clk -max 450.0 $link_outputs
set_output_delay -clock rx_clk -min 0.0 $link_outputs

# East edge to the top, registered on both sides
# Half the period lies on each side of the pin. The top's register may be clocked up to 100 ps ahead of ours,
# less its 20 ps clock-to-output at the fast corner, so its data can arrive 80 ps before our mean edge.
set east_inputs [get_ports {alloc_enable alloc_rsp_* sched_pop}]
set east_outputs [get_ports {alloc_req_* sched_avail sched_header line_*}]
set core_edge [at_mean_arrival core_clk]
set_input_delay {*}$core_edge -max [expr {$core_period / 2.0}] $east_inputs
set_input_delay {*}$core_edge -min -80.0 $east_inputs
set_output_delay {*}$core_edge -max [expr {$core_period / 2.0}] $east_outputs
set_output_delay {*}$core_edge -min 0.0 $east_outputs

# Register ring, south in and north out, registered at every node
# Half the period on each side, and 80 ps of ring_clk skew less 20 ps of clock-to-output for the earliest arrival.
set ring_inputs [get_ports ring_in_*]
set ring_outputs [get_ports ring_out_*]
set ring_edge [at_mean_arrival ring_clk]
set_input_delay {*}$ring_edge -max 2500.0 $ring_inputs
set_input_delay {*}$ring_edge -min -60.0 $ring_inputs
set_output_delay {*}$ring_edge -max 2500.0 $ring_outputs
set_output_delay {*}$ring_edge -min 0.0 $ring_outputs

# Resets
# Each reset is asserted asynchronously and released through a synchroniser of its own domain,
# so its pin is bounded by that clock's period, without latency, and has no removal check.
set_max_delay -ignore_clock_latency 1000.0 -from [get_ports rx_rst_n]
set_max_delay -ignore_clock_latency $core_period -from [get_ports core_rst_n]
set_max_delay -ignore_clock_latency 5000.0 -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports {rx_rst_n core_rst_n ring_rst_n}]

# Port number strap
# The top ties port_id, and the ring node takes it through a synchroniser, so it is bounded by the ring period.
set_max_delay -ignore_clock_latency 5000.0 -from [get_ports port_id*]
set_false_path -hold -from [get_ports port_id*]

# Scan chains
# Chain 0 holds the core_clk flops, and chain 1 starts on the rx_clk flops and ends on the ring_clk flops.
# In functional mode scan_en holds every scan mux on its functional input, so no register reads scan_in, and
# scan_out shows the last flop of its chain, which the tester samples only in shift. The pins still keep the
# shift mode's 40% of the period on each side, so that no port is left untimed and each chain's last stage and
# its wire to the pin stay as fast as a functional output of the same clock.
set_input_delay {*}$core_edge -max [expr {0.4 * $core_period}] [get_ports scan_in[0]]
set_input_delay {*}$core_edge -min 0.0 [get_ports scan_in[0]]
set_output_delay {*}$core_edge -max [expr {0.4 * $core_period}] [get_ports scan_out[0]]
set_output_delay {*}$core_edge -min 0.0 [get_ports scan_out[0]]

set rx_edge [at_mean_arrival rx_clk]
set_input_delay {*}$rx_edge -max 400.0 [get_ports scan_in[1]]
set_input_delay {*}$rx_edge -min 0.0 [get_ports scan_in[1]]

set_output_delay {*}$ring_edge -max 2000.0 [get_ports scan_out[1]]
set_output_delay {*}$ring_edge -min 0.0 [get_ports scan_out[1]]

# Crossings between rx_clk, core_clk and ring_clk
# The three clocks are asynchronous. Every path between them ends at a synchroniser or at data that a synchronised
# handshake holds still, so each is bounded by the shorter period, without clock latency, and has no hold check.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks rx_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks rx_clk]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_max_delay -ignore_clock_latency 1000.0 -from [get_clocks rx_clk] -to [get_clocks ring_clk]
set_max_delay -ignore_clock_latency 1000.0 -from [get_clocks ring_clk] -to [get_clocks rx_clk]
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks rx_clk]
