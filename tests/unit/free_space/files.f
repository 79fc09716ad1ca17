rtl/rbp_pkg.sv
sim/macros/fakeram7_256x32.sv
rtl/common/rbp_sram_256x32.sv
rtl/top/free_space.sv
tests/unit/free_space/free_space_tb.sv
