rtl/rbp_pkg.sv
rtl/top/pop_scheduler.sv
rtl/top/snoop_unit.sv
tests/unit/pop_flood/pop_flood_tb.sv
