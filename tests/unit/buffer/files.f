rtl/rbp_pkg.sv
rtl/common/rbp_sync2.sv
rtl/common/rbp_reset_sync.sv
sim/cells/INVx1_ASAP7_75t_R.sv
sim/cells/AO22x1_ASAP7_75t_R.sv
rtl/common/rbp_icg.sv
sim/cells/ICGx1_ASAP7_75t_R.sv
rtl/common/rbp_regfile_64x64.sv
sim/macros/fakeregfile_64x64.sv
rtl/port/event_counter.sv
rtl/port/rx_ingress.sv
rtl/port/elastic_buffer.sv
tests/unit/buffer/buffer_tb.sv
