rtl/rbp_pkg.sv
sim/cells/ICGx1_ASAP7_75t_R.sv
sim/macros/fakeram_256x64.sv
sim/macros/fakeram7_256x32.sv
rtl/common/rbp_sync2.sv
rtl/common/rbp_reset_sync.sv
sim/cells/INVx1_ASAP7_75t_R.sv
sim/cells/AO22x1_ASAP7_75t_R.sv
rtl/common/rbp_sram_256x64.sv
rtl/common/rbp_sram_256x32.sv
rtl/top/queue_context.sv
rtl/top/free_space.sv
rtl/top/slot_allocator.sv
rtl/top/ring_core_side.sv
rtl/top/top_ring_node.sv
tests/unit/top_control/top_control_tb.sv
