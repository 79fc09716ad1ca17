# rbp_top at the 1.125 GHz speed grade: core_clk at 0.8888 ns, on the layout closed at 0.8 ns
include = ["signoff/rbp_top.limits.toml", "signoff/rbp_top.power.toml", "signoff/rbp_top.build.toml"]
design = "design.json"

[[mode]]
name = "func"
sdc = ["constraints/rbp_top_func.sdc"]
vars = { CORE_PERIOD_PS = "888.8" }

[[mode]]
name = "shift"
sdc = ["constraints/rbp_top_shift.sdc"]
vars = { CORE_PERIOD_PS = "888.8" }

# power of the recovery pass, against release 1.2's 160.78 mW (its area target of 11,000 um2 of cells is
# listed open in signoff/pending)
[[goal]]
figure = "power_mw"
max = 154

# the partition, hardened once and placed four times, judged by its own run at this grade
[[macro]]
name = "rbp_port"
lef = "build/rbp_port/views/rbp_port.lef"
gds = "build/rbp_port/final.gds"
lib = { slow = "build/rbp_port/views/rbp_port_slow.lib", typical = "build/rbp_port/views/rbp_port_typical.lib", fast = "build/rbp_port/views/rbp_port_fast.lib" }
report = "build/signoff/rbp_port/report.json"
