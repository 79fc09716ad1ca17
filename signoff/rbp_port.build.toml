# rbp_port as laid out, for both speed grades: files, macros, crossings and the partition's own port budgets
# that do not follow the core period. Included by rbp_port.toml (1.125 GHz) and rbp_port_1250.toml (1.25 GHz).

# One tester drives every scan clock with the same waveform.
related_clocks = [["scan_clk_core", "scan_clk_rx", "scan_clk_ring"]]

[files]
synth = "build/rbp_port/synth.v"
def = "build/rbp_port/final.def"
gds = "build/rbp_port/final.gds"

# area of the recovery pass: no more than release 1.2's
[[goal]]
figure = "cell_area_um2"
max = 2510.8

# elastic buffer, two per partition
[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib"
model = ["sim/macros/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added after synthesis, and scan_out is tied low in the RTL"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where chain 1 passes from the rx_clk tree to the ring_clk tree"

# Crossings between rx_clk, core_clk and ring_clk, and the asynchronous pins
[[crossing]]
scheme = "reset"
from = ["rx_rst_n", "core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through the two-flop reset synchroniser of its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["port_id"]
reason = "the port number strap, tied at the top, enters the ring node through a two-flop synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["u_buffer.write_gray", "u_buffer.read_gray"]
reason = "the elastic buffer's write and read pointers cross as Gray codes, one bit changing at a time"

[[crossing]]
scheme = "synchroniser"
from = ["u_buffer.flush_request", "u_buffer.core_running", "u_buffer.rx_stopped"]
reason = "the elastic buffer's flush handshake, whose levels are held until the other side answers"

[[crossing]]
scheme = "synchroniser"
from = ["core_active", "u_ingress.ready"]
reason = "status levels that the ring node reports"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_rx_counters.request", "u_ring.u_rx_counters.acknowledge", "u_ring.u_core_counters.request", "u_ring.u_core_counters.acknowledge"]
reason = "request and acknowledge levels of the counter snapshots, one exchange at a time"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_rx_counters.held", "u_ring.u_core_counters.held"]
reason = "counter snapshots, held still by the source until the synchronised acknowledge lets the ring node copy them"

# Link on the west edge: the top's 400 ps at its pins, widened by 50 ps for its port buffers and the wire to ours
[[timing.port]]
name = ["rx_flit_*"]
modes = ["func"]
input_ns = [0.35, 0.45]
against = "pin"

[[timing.port]]
name = ["rx_credit", "rx_ready"]
modes = ["func"]
output_ns = [0.0, 0.45]
against = "pin"

# Register ring: half the period each side, and 80 ps of ring_clk skew
[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [-0.06, 2.5]
output_ns = [0.0, 2.5]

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
name = ["rx_flit_*", "rx_credit", "rx_ready"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
against = "pin"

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
