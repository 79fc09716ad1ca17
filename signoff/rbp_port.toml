# rbp_port at the 1.125 GHz speed grade: core_clk at 0.8888 ns, on the layout closed at 0.8 ns
include = ["signoff/rbp_port.limits.toml", "signoff/rbp_port.build.toml"]
design = "designs/rbp_port.json"

[[mode]]
name = "func"
sdc = ["constraints/rbp_port_func.sdc"]
vars = { CORE_PERIOD_PS = "888.8" }

[[mode]]
name = "shift"
sdc = ["constraints/rbp_port_shift.sdc"]
vars = { CORE_PERIOD_PS = "888.8" }

# power of the recovery pass: no more than release 1.2's
[[goal]]
figure = "power_mw"
max = 20.743

# East edge, registered on both sides: half the period each side of the pin, and inputs as early as
# the 100 ps core_clk skew limit less the top's 20 ps clock-to-output at the fast corner
[[timing.port]]
name = ["alloc_*", "sched_*", "line_*"]
modes = ["func"]
input_ns = [-0.08, 0.4444]
output_ns = [0.0, 0.4444]
