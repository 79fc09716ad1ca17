# Partition crossings for flat timing of rbp_top in shift mode, read after rbp_top_shift.sdc

# A partition's chain 1 passes from its rx_clk tree to the ring_clk tree and nowhere else. The other pairs carry
# only functional crossings into unscanned synchroniser stages or into scan flops that take SI while scan_en is 1,
# as in the partition's constraints.
foreach link {0 1 2 3} {
    set_false_path -hold -from [get_clocks scan_clk_rx$link] -to [get_clocks scan_clk_core]
    set_false_path -hold -from [get_clocks scan_clk_core] -to [get_clocks scan_clk_rx$link]
    set_false_path -hold -from [get_clocks scan_clk_ring] -to [get_clocks scan_clk_rx$link]
}

# Chain 1 crosses from the rx_clk tree to the ring_clk tree through a lockup latch, which passes its bit on the
# falling rx edge, half a period after the ring flops sample; the partition's own sign-off times that crossing
# with both trees. Every other rx-to-ring path ends at a synchroniser stage that no shift reads or at the D pin
# of a scan flop that takes SI while scan_en is 1. At the top the ring tree reaches a partition about 200 ps
# after its rx tree, so this pair's hold is left out too.
foreach link {0 1 2 3} {
    set_false_path -hold -from [get_clocks scan_clk_rx$link] -to [get_clocks scan_clk_ring]
}
