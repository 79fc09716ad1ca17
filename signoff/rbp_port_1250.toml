# rbp_port at the 1.25 GHz speed grade: core_clk at 0.8 ns, on the same layout as rbp_port
include = ["signoff/rbp_port_1250.limits.toml", "signoff/rbp_port.build.toml"]
design = "designs/rbp_port_1250.json"

[[mode]]
name = "func"
sdc = ["constraints/rbp_port_func.sdc"]
vars = { CORE_PERIOD_PS = "800" }

[[mode]]
name = "shift"
sdc = ["constraints/rbp_port_shift.sdc"]
vars = { CORE_PERIOD_PS = "800" }

# power at 1.25 GHz: release 1.3's 10.29 mW scaled by the clock ratio
[[goal]]
figure = "power_mw"
max = 11.43

# East edge, registered on both sides: half the period each side of the pin, and inputs as early as
# the 100 ps core_clk skew limit less the top's 20 ps clock-to-output at the fast corner
[[timing.port]]
name = ["alloc_*", "sched_*", "line_*"]
modes = ["func"]
input_ns = [-0.08, 0.4]
output_ns = [0.0, 0.4]
