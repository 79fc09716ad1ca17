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
