# rbp_top at the 1.25 GHz speed grade: core_clk at 0.8 ns, on the same layout as rbp_top, with the same partition views
include = ["signoff/rbp_top_1250.limits.toml", "signoff/rbp_top.power.toml", "signoff/rbp_top.build.toml"]
design = "designs/rbp_top_1250.json"

[[mode]]
name = "func"
sdc = ["constraints/rbp_top_func.sdc"]
vars = { CORE_PERIOD_PS = "800" }

[[mode]]
name = "shift"
sdc = ["constraints/rbp_top_shift.sdc"]
vars = { CORE_PERIOD_PS = "800" }

# power at 1.25 GHz: release 1.3's 118.30 mW scaled by the clock ratio
[[goal]]
figure = "power_mw"
max = 131.4

# the partition, hardened once and placed four times, judged by its own run at this grade
[[macro]]
name = "rbp_port"
lef = "build/rbp_port/views/rbp_port.lef"
gds = "build/rbp_port/final.gds"
lib = { slow = "build/rbp_port/views/rbp_port_slow.lib", typical = "build/rbp_port/views/rbp_port_typical.lib", fast = "build/rbp_port/views/rbp_port_fast.lib" }
report = "build/signoff/rbp_port_1250/report.json"
