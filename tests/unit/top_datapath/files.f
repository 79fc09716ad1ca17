rtl/rbp_pkg.sv
rtl/common/rbp_icg.sv
rtl/common/rbp_sram_64x256.sv
rtl/common/rbp_sram_128x64.sv
sim/cells/ICGx1_ASAP7_75t_R.sv
sim/macros/fakeram7_64x256.sv
sim/macros/fakeram7_128x64.sv
rtl/top/pop_scheduler.sv
rtl/top/staging_bank.sv
rtl/top/staging_cache.sv
rtl/top/snoop_unit.sv
rtl/top/east_egress.sv
tests/unit/top_datapath/top_datapath_tb.sv
