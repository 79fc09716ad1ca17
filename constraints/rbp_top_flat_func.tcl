# Partition crossings for flat timing of rbp_top in functional mode, read after rbp_top_func.sdc

# Core period of the speed grade, in ps: 888.8 at 1.125 GHz, 800 at 1.25 GHz. The layout flow and each
# sign-off mode set CORE_PERIOD_PS; nothing else in the constraints depends on the grade.
if {[info exists ::CORE_PERIOD_PS]} {
    set core_period $::CORE_PERIOD_PS
} elseif {[info exists ::env(CORE_PERIOD_PS)]} {
    set core_period $::env(CORE_PERIOD_PS)
} else {
    error "CORE_PERIOD_PS is not set: the core period of the speed grade, in ps"
}

# Each partition crosses its own rx clock with core_clk and ring_clk as in the partition's constraints:
# through synchronisers or handshake-held data, bounded by the shorter period, without latency or hold check.
foreach link {0 1 2 3} {
    set_max_delay -ignore_clock_latency $core_period -from [get_clocks rx_clk$link] -to [get_clocks core_clk]
    set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks rx_clk$link]
    set_max_delay -ignore_clock_latency 1000.0 -from [get_clocks rx_clk$link] -to [get_clocks ring_clk]
    set_max_delay -ignore_clock_latency 1000.0 -from [get_clocks ring_clk] -to [get_clocks rx_clk$link]
    set_false_path -hold -from [get_clocks rx_clk$link] -to [get_clocks core_clk]
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk$link]
    set_false_path -hold -from [get_clocks rx_clk$link] -to [get_clocks ring_clk]
    set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks rx_clk$link]
}
