rtl/rbp_pkg.sv
rtl/common/rbp_icg.sv
sim/cells/ICGx1_ASAP7_75t_R.sv
rtl/top/east_egress.sv
tests/unit/top_datapath/egress_order_tb.sv
