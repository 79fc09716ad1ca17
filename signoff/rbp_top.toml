# rbp_top as built: modes, files, macros and the budgets that the locked limits leave to the implementation
include = "signoff/rbp_top.limits.toml"
design = "design.json"

# One tester drives every scan clock with the same waveform.
related_clocks = [["scan_clk_core", "scan_clk_rx0", "scan_clk_rx1", "scan_clk_rx2", "scan_clk_rx3", "scan_clk_ring"]]

[[mode]]
name = "func"
sdc = ["constraints/rbp_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rbp_top_shift.sdc"]

[files]
synth = "build/rbp_top/synth.v"
def = "build/rbp_top/final.def"
gds = "build/rbp_top/final.gds"

# the partition, hardened once and placed four times
[[macro]]
name = "rbp_port"
lef = "build/rbp_port/views/rbp_port.lef"
gds = "build/rbp_port/final.gds"
lib = { slow = "build/rbp_port/views/rbp_port_slow.lib", typical = "build/rbp_port/views/rbp_port_typical.lib", fast = "build/rbp_port/views/rbp_port_fast.lib" }

# elastic buffer, inside each partition
[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib"
model = ["sim/macros/fakeregfile_64x64.sv"]

# staging data
[[macro]]
name = "fakeram7_64x256"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib"
model = ["sim/macros/fakeram7_64x256.sv"]

# staging index and fill
[[macro]]
name = "fakeram7_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_128x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_128x64.lib"
model = ["sim/macros/fakeram7_128x64.sv"]

# queue context and tails
[[macro]]
name = "fakeram_256x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib"
model = ["sim/macros/fakeram_256x64.sv"]

# released heads
[[macro]]
name = "fakeram7_256x32"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_256x32.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_256x32.lib"
model = ["sim/macros/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after synthesis, and scan_out is tied low in the RTL"

# Crossings between ring_clk and core_clk, and the asynchronous pins
# The partitions synchronise their own resets, so the raw resets that reach them are listed first.
[[crossing]]
scheme = "other"
from = ["rx_rst_n*", "core_rst_n", "ring_rst_n"]
to = ["u_port*.rx_rst_n", "u_port*.core_rst_n", "u_port*.ring_rst_n"]
modes = ["func"]
reason = "each partition takes its resets through reset synchronisers of its own, which the partition's sign-off holds to their structure"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through the two-flop reset synchroniser of its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.request", "u_ring.u_core_side.acknowledge", "u_ring.u_core_side.active", "u_ring.u_core_side.ready"]
reason = "the ring node's request and acknowledge levels, one exchange at a time, and the core side's status levels"

[[crossing]]
scheme = "qualified"
from = ["u_ring.request_counter", "u_ring.request_size", "u_ring.request_kind", "u_ring.request_queue", "u_ring.request_command", "u_ring.request_base"]
reason = "context commands and reads, held still by the ring side while its request is up, and taken by the core side when the synchronised request rises"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_core_side.return_data"]
reason = "values read back, held still by the core side until the ring side takes them on the synchronised acknowledge"

# rxN_ready leaves with the credits, so it takes their budget. The top has no rx_clk register of its own, so the
# budget counts from the clock's edge at the pin, as the credits' does, without naming the reference here.
[[timing.port]]
name = ["rx*_ready"]
modes = ["func"]
output_ns = [0.0, 0.4]

# The ring controller takes ring_out_* with the 2.0 ns that it needs to drive ring_in_*
[[timing.port]]
name = ["ring_out_*"]
modes = ["func"]
output_ns = [0.0, 2.0]

# Scan chains in functional mode, where they carry no data: 40% of the period on each side of a pin
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Scan shift: the tester gets 40% of the period on each side of a pin
[[timing.port]]
name = ["rx*_flit_*", "rx*_credit", "rx*_ready"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Drivers and loads at every port: a mid-size buffer outside, and 20 um of wire with a register's input
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# IR feed points: where the chip's M8 straps cross the top's M7 straps. The chip's VDD straps run at y = 20 + 40k um
# and its VSS straps at y = 40 + 40k um, over the top's M7 straps at a 10.8 um pitch.
[power]
sources.VDD = [
    ["M7", 5.884, 20.0], ["M7", 16.684, 20.0], ["M7", 27.484, 20.0], ["M7", 38.284, 20.0], ["M7", 49.084, 20.0], ["M7", 59.884, 20.0], ["M7", 70.684, 20.0], ["M7", 81.484, 20.0], ["M7", 92.284, 20.0], ["M7", 103.084, 20.0], ["M7", 113.884, 20.0], ["M7", 124.684, 20.0], ["M7", 135.484, 20.0], ["M7", 146.284, 20.0], ["M7", 157.084, 20.0], ["M7", 167.884, 20.0], ["M7", 178.684, 20.0], ["M7", 189.484, 20.0], ["M7", 200.284, 20.0],
    ["M7", 5.884, 60.0], ["M7", 16.684, 60.0], ["M7", 27.484, 60.0], ["M7", 38.284, 60.0], ["M7", 49.084, 60.0], ["M7", 59.884, 60.0], ["M7", 70.684, 60.0], ["M7", 81.484, 60.0], ["M7", 92.284, 60.0], ["M7", 103.084, 60.0], ["M7", 113.884, 60.0], ["M7", 124.684, 60.0], ["M7", 135.484, 60.0], ["M7", 146.284, 60.0], ["M7", 157.084, 60.0], ["M7", 167.884, 60.0], ["M7", 178.684, 60.0], ["M7", 189.484, 60.0], ["M7", 200.284, 60.0],
    ["M7", 5.884, 100.0], ["M7", 16.684, 100.0], ["M7", 27.484, 100.0], ["M7", 38.284, 100.0], ["M7", 49.084, 100.0], ["M7", 59.884, 100.0], ["M7", 70.684, 100.0], ["M7", 81.484, 100.0], ["M7", 92.284, 100.0], ["M7", 103.084, 100.0], ["M7", 113.884, 100.0], ["M7", 124.684, 100.0], ["M7", 135.484, 100.0], ["M7", 146.284, 100.0], ["M7", 157.084, 100.0], ["M7", 167.884, 100.0], ["M7", 178.684, 100.0], ["M7", 189.484, 100.0], ["M7", 200.284, 100.0],
    ["M7", 5.884, 140.0], ["M7", 16.684, 140.0], ["M7", 27.484, 140.0], ["M7", 38.284, 140.0], ["M7", 49.084, 140.0], ["M7", 59.884, 140.0], ["M7", 70.684, 140.0], ["M7", 81.484, 140.0], ["M7", 92.284, 140.0], ["M7", 103.084, 140.0], ["M7", 113.884, 140.0], ["M7", 124.684, 140.0], ["M7", 135.484, 140.0], ["M7", 146.284, 140.0], ["M7", 157.084, 140.0], ["M7", 167.884, 140.0], ["M7", 178.684, 140.0], ["M7", 189.484, 140.0], ["M7", 200.284, 140.0],
    ["M7", 5.884, 180.0], ["M7", 16.684, 180.0], ["M7", 27.484, 180.0], ["M7", 38.284, 180.0], ["M7", 49.084, 180.0], ["M7", 59.884, 180.0], ["M7", 70.684, 180.0], ["M7", 81.484, 180.0], ["M7", 92.284, 180.0], ["M7", 103.084, 180.0], ["M7", 113.884, 180.0], ["M7", 124.684, 180.0], ["M7", 135.484, 180.0], ["M7", 146.284, 180.0], ["M7", 157.084, 180.0], ["M7", 167.884, 180.0], ["M7", 178.684, 180.0], ["M7", 189.484, 180.0], ["M7", 200.284, 180.0],
    ["M7", 5.884, 220.0], ["M7", 16.684, 220.0], ["M7", 27.484, 220.0], ["M7", 38.284, 220.0], ["M7", 49.084, 220.0], ["M7", 59.884, 220.0], ["M7", 70.684, 220.0], ["M7", 81.484, 220.0], ["M7", 92.284, 220.0], ["M7", 103.084, 220.0], ["M7", 113.884, 220.0], ["M7", 124.684, 220.0], ["M7", 135.484, 220.0], ["M7", 146.284, 220.0], ["M7", 157.084, 220.0], ["M7", 167.884, 220.0], ["M7", 178.684, 220.0], ["M7", 189.484, 220.0], ["M7", 200.284, 220.0],
    ["M7", 5.884, 260.0], ["M7", 16.684, 260.0], ["M7", 27.484, 260.0], ["M7", 38.284, 260.0], ["M7", 49.084, 260.0], ["M7", 59.884, 260.0], ["M7", 70.684, 260.0], ["M7", 81.484, 260.0], ["M7", 92.284, 260.0], ["M7", 103.084, 260.0], ["M7", 113.884, 260.0], ["M7", 124.684, 260.0], ["M7", 135.484, 260.0], ["M7", 146.284, 260.0], ["M7", 157.084, 260.0], ["M7", 167.884, 260.0], ["M7", 178.684, 260.0], ["M7", 189.484, 260.0], ["M7", 200.284, 260.0],
    ["M7", 5.884, 300.0], ["M7", 16.684, 300.0], ["M7", 27.484, 300.0], ["M7", 38.284, 300.0], ["M7", 49.084, 300.0], ["M7", 59.884, 300.0], ["M7", 70.684, 300.0], ["M7", 81.484, 300.0], ["M7", 92.284, 300.0], ["M7", 103.084, 300.0], ["M7", 113.884, 300.0], ["M7", 124.684, 300.0], ["M7", 135.484, 300.0], ["M7", 146.284, 300.0], ["M7", 157.084, 300.0], ["M7", 167.884, 300.0], ["M7", 178.684, 300.0], ["M7", 189.484, 300.0], ["M7", 200.284, 300.0],
    ["M7", 5.884, 340.0], ["M7", 16.684, 340.0], ["M7", 27.484, 340.0], ["M7", 38.284, 340.0], ["M7", 49.084, 340.0], ["M7", 59.884, 340.0], ["M7", 70.684, 340.0], ["M7", 81.484, 340.0], ["M7", 92.284, 340.0], ["M7", 103.084, 340.0], ["M7", 113.884, 340.0], ["M7", 124.684, 340.0], ["M7", 135.484, 340.0], ["M7", 146.284, 340.0], ["M7", 157.084, 340.0], ["M7", 167.884, 340.0], ["M7", 178.684, 340.0], ["M7", 189.484, 340.0], ["M7", 200.284, 340.0],
    ["M7", 5.884, 380.0], ["M7", 16.684, 380.0], ["M7", 27.484, 380.0], ["M7", 38.284, 380.0], ["M7", 49.084, 380.0], ["M7", 59.884, 380.0], ["M7", 70.684, 380.0], ["M7", 81.484, 380.0], ["M7", 92.284, 380.0], ["M7", 103.084, 380.0], ["M7", 113.884, 380.0], ["M7", 124.684, 380.0], ["M7", 135.484, 380.0], ["M7", 146.284, 380.0], ["M7", 157.084, 380.0], ["M7", 167.884, 380.0], ["M7", 178.684, 380.0], ["M7", 189.484, 380.0], ["M7", 200.284, 380.0],
]
sources.VSS = [
    ["M7", 4.860, 40.0], ["M7", 15.660, 40.0], ["M7", 26.460, 40.0], ["M7", 37.260, 40.0], ["M7", 48.060, 40.0], ["M7", 58.860, 40.0], ["M7", 69.660, 40.0], ["M7", 80.460, 40.0], ["M7", 91.260, 40.0], ["M7", 102.060, 40.0], ["M7", 112.860, 40.0], ["M7", 123.660, 40.0], ["M7", 134.460, 40.0], ["M7", 145.260, 40.0], ["M7", 156.060, 40.0], ["M7", 166.860, 40.0], ["M7", 177.660, 40.0], ["M7", 188.460, 40.0], ["M7", 199.260, 40.0],
    ["M7", 4.860, 80.0], ["M7", 15.660, 80.0], ["M7", 26.460, 80.0], ["M7", 37.260, 80.0], ["M7", 48.060, 80.0], ["M7", 58.860, 80.0], ["M7", 69.660, 80.0], ["M7", 80.460, 80.0], ["M7", 91.260, 80.0], ["M7", 102.060, 80.0], ["M7", 112.860, 80.0], ["M7", 123.660, 80.0], ["M7", 134.460, 80.0], ["M7", 145.260, 80.0], ["M7", 156.060, 80.0], ["M7", 166.860, 80.0], ["M7", 177.660, 80.0], ["M7", 188.460, 80.0], ["M7", 199.260, 80.0],
    ["M7", 4.860, 120.0], ["M7", 15.660, 120.0], ["M7", 26.460, 120.0], ["M7", 37.260, 120.0], ["M7", 48.060, 120.0], ["M7", 58.860, 120.0], ["M7", 69.660, 120.0], ["M7", 80.460, 120.0], ["M7", 91.260, 120.0], ["M7", 102.060, 120.0], ["M7", 112.860, 120.0], ["M7", 123.660, 120.0], ["M7", 134.460, 120.0], ["M7", 145.260, 120.0], ["M7", 156.060, 120.0], ["M7", 166.860, 120.0], ["M7", 177.660, 120.0], ["M7", 188.460, 120.0], ["M7", 199.260, 120.0],
    ["M7", 4.860, 160.0], ["M7", 15.660, 160.0], ["M7", 26.460, 160.0], ["M7", 37.260, 160.0], ["M7", 48.060, 160.0], ["M7", 58.860, 160.0], ["M7", 69.660, 160.0], ["M7", 80.460, 160.0], ["M7", 91.260, 160.0], ["M7", 102.060, 160.0], ["M7", 112.860, 160.0], ["M7", 123.660, 160.0], ["M7", 134.460, 160.0], ["M7", 145.260, 160.0], ["M7", 156.060, 160.0], ["M7", 166.860, 160.0], ["M7", 177.660, 160.0], ["M7", 188.460, 160.0], ["M7", 199.260, 160.0],
    ["M7", 4.860, 200.0], ["M7", 15.660, 200.0], ["M7", 26.460, 200.0], ["M7", 37.260, 200.0], ["M7", 48.060, 200.0], ["M7", 58.860, 200.0], ["M7", 69.660, 200.0], ["M7", 80.460, 200.0], ["M7", 91.260, 200.0], ["M7", 102.060, 200.0], ["M7", 112.860, 200.0], ["M7", 123.660, 200.0], ["M7", 134.460, 200.0], ["M7", 145.260, 200.0], ["M7", 156.060, 200.0], ["M7", 166.860, 200.0], ["M7", 177.660, 200.0], ["M7", 188.460, 200.0], ["M7", 199.260, 200.0],
    ["M7", 4.860, 240.0], ["M7", 15.660, 240.0], ["M7", 26.460, 240.0], ["M7", 37.260, 240.0], ["M7", 48.060, 240.0], ["M7", 58.860, 240.0], ["M7", 69.660, 240.0], ["M7", 80.460, 240.0], ["M7", 91.260, 240.0], ["M7", 102.060, 240.0], ["M7", 112.860, 240.0], ["M7", 123.660, 240.0], ["M7", 134.460, 240.0], ["M7", 145.260, 240.0], ["M7", 156.060, 240.0], ["M7", 166.860, 240.0], ["M7", 177.660, 240.0], ["M7", 188.460, 240.0], ["M7", 199.260, 240.0],
    ["M7", 4.860, 280.0], ["M7", 15.660, 280.0], ["M7", 26.460, 280.0], ["M7", 37.260, 280.0], ["M7", 48.060, 280.0], ["M7", 58.860, 280.0], ["M7", 69.660, 280.0], ["M7", 80.460, 280.0], ["M7", 91.260, 280.0], ["M7", 102.060, 280.0], ["M7", 112.860, 280.0], ["M7", 123.660, 280.0], ["M7", 134.460, 280.0], ["M7", 145.260, 280.0], ["M7", 156.060, 280.0], ["M7", 166.860, 280.0], ["M7", 177.660, 280.0], ["M7", 188.460, 280.0], ["M7", 199.260, 280.0],
    ["M7", 4.860, 320.0], ["M7", 15.660, 320.0], ["M7", 26.460, 320.0], ["M7", 37.260, 320.0], ["M7", 48.060, 320.0], ["M7", 58.860, 320.0], ["M7", 69.660, 320.0], ["M7", 80.460, 320.0], ["M7", 91.260, 320.0], ["M7", 102.060, 320.0], ["M7", 112.860, 320.0], ["M7", 123.660, 320.0], ["M7", 134.460, 320.0], ["M7", 145.260, 320.0], ["M7", 156.060, 320.0], ["M7", 166.860, 320.0], ["M7", 177.660, 320.0], ["M7", 188.460, 320.0], ["M7", 199.260, 320.0],
    ["M7", 4.860, 360.0], ["M7", 15.660, 360.0], ["M7", 26.460, 360.0], ["M7", 37.260, 360.0], ["M7", 48.060, 360.0], ["M7", 58.860, 360.0], ["M7", 69.660, 360.0], ["M7", 80.460, 360.0], ["M7", 91.260, 360.0], ["M7", 102.060, 360.0], ["M7", 112.860, 360.0], ["M7", 123.660, 360.0], ["M7", 134.460, 360.0], ["M7", 145.260, 360.0], ["M7", 156.060, 360.0], ["M7", 166.860, 360.0], ["M7", 177.660, 360.0], ["M7", 188.460, 360.0], ["M7", 199.260, 360.0],
]
