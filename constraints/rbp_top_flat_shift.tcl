# Partition crossings for flat timing of rbp_top in shift mode, read after rbp_top_shift.sdc

# A partition's chain 1 passes from its rx_clk tree to the ring_clk tree and nowhere else. The other pairs carry
# only functional crossings into unscanned synchroniser stages or into scan flops that take SI while scan_en is 1,
# as in the partition's constraints.
foreach link {0 1 2 3} {
    set_false_path -hold -from [get_clocks scan_clk_rx$link] -to [get_clocks scan_clk_core]
    set_false_path -hold -from [get_clocks scan_clk_core] -to [get_clocks scan_clk_rx$link]
    set_false_path -hold -from [get_clocks scan_clk_ring] -to [get_clocks scan_clk_rx$link]
}

# Chain 1's own crossing from the rx_clk tree to the ring_clk tree passes a lockup latch. The other rx-to-ring
# paths end at the first stage of a synchroniser, which is on no chain and which a shift never reads; at the top
# the ring tree reaches a partition about 200 ps after its rx tree, so their hold is left out as in the partition.
foreach link {0 1 2 3} {
    set_false_path -hold -from [get_clocks scan_clk_rx$link] -to [get_pins -hierarchical *_sync.stage1*/D]
}
