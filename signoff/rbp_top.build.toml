# rbp_top as laid out, for both speed grades: files, macros, crossings and the budgets that the locked limits
# leave to the implementation. Included by rbp_top.toml (1.125 GHz) and rbp_top_1250.toml (1.25 GHz).

# One tester drives every scan clock with the same waveform.
related_clocks = [["scan_clk_core", "scan_clk_rx0", "scan_clk_rx1", "scan_clk_rx2", "scan_clk_rx3", "scan_clk_ring"]]

[files]
synth = "build/rbp_top/synth.v"
def = "build/rbp_top/final.def"
gds = "build/rbp_top/final.gds"

# the worst wait for a pop in the snoop flood run, against 4 (n - 1) + 2 cycles for four ports
[[goal]]
figure = "bench_pop_wait"
max = 14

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

# Scan chains in functional mode, where scan_en keeps every scan mux on its functional input: no register
# reads scan_in and the tester samples scan_out only in shift. The pins keep the shift budget's 40% of the
# period on each side, so that no port stays untimed and the chain's last wire is held to functional speed.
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
