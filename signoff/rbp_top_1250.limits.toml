# rbp_top at the 1.25 GHz speed grade: the same top and outline, core_clk at 0.8 ns
kind = "block"
kit = "asap7"

# twice the planned 46,000 cells of the top's own logic, the estimate as corrected by the first synthesis
cells = 92000

# the top's share of the 3% static drop per rail
[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw.fakeram7_64x256 = 2.0
macro_mw.fakeram7_128x64 = 1.2
macro_mw.fakeram_256x64 = 1.2
macro_mw.fakeram7_256x32 = 1.2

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

# link ports, timed against the forwarded rx clock at its pin
[[timing.port]]
name = "rx*_flit_*"
modes = ["func"]
input_ns = [0.4, 0.4]
against = "pin"

[[timing.port]]
name = "rx*_credit"
modes = ["func"]
output_ns = [0.0, 0.4]
against = "pin"

# mesh stop on the east edge
[[timing.port]]
name = "mesh_*"
modes = ["func"]
input_ns = [0.44, 0.44]
output_ns = [0.0, 0.48]

# register ring on the south edge
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [2.0, 2.0]

# sustained workload, all four links at 1.0 GHz
[[goal]]
figure = "bench_rx_gbps"
min = 511.5

# outline at RTL freeze: the floorplan's 94,789 um2, within 5%
[[goal]]
figure = "die_area_um2"
max = 99500
