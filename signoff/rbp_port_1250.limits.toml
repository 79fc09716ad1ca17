# rbp_port at the 1.25 GHz speed grade: the same partition and outline, core_clk at 0.8 ns
kind = "block"
kit = "asap7"

# twice the planned 13,000 cells, the estimate as corrected by the first synthesis
cells = 26000

# the partition's share of the 3% static drop per rail
[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_64x64 = 0.8

# functional mode, core_clk at 1.25 GHz
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.8
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "rx_clk*"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.100]

# scan shift, one scan clock on each root
[[timing.clock]]
name = "scan_clk*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.200]

# outline at RTL freeze: 50% utilisation of about 2,900 um2 of cells and macros, within 5%
[[goal]]
figure = "die_area_um2"
min = 5500
max = 6100
