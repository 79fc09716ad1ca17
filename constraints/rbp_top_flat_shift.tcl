# Partition crossings for flat timing of rbp_top in shift mode, read after rbp_top_shift.sdc

# No chain passes between a partition's rx_clk and core_clk trees, so their paths are functional crossings into
# unscanned synchroniser stages or into scan flops that take SI while scan_en is 1, as in the partition's constraints.
foreach link {0 1 2 3} {
    set_false_path -hold -from [get_clocks scan_clk_rx$link] -to [get_clocks scan_clk_core]
    set_false_path -hold -from [get_clocks scan_clk_core] -to [get_clocks scan_clk_rx$link]
}
