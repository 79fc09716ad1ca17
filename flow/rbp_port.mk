# rbp_port: the link-port partition

export DESIGN_NAME = rbp_port
export DESIGN_NICKNAME = rbp_port

export MACRO_SLOW_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export MACRO_FAST_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export MACRO_TYPICAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef

include $(dir $(lastword $(MAKEFILE_LIST)))common.mk

export SDC_FILE = $(PROJECT_DIR)/constraints/rbp_port_func.sdc
export SYNTH_NETLIST_FILES = $(FLOW_BUILD)/synth.v

# chain 0 core_clk, chain 1 rx_clk then ring_clk
export SCAN_CHAINS = 0:core_clk 1:rx_clk,ring_clk

export MAX_ROUTING_LAYER = M6

# port buffers by the hook, strong ones on the outputs
export DONT_BUFFER_PORTS = 1
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/hooks/rbp_port_pre_global_place.tcl

# link inputs repaired for hold in shift mode, where they have no budget at the pin (flow/hooks/post_cts.tcl)
export SHIFT_HOLD_INPUTS = rx_flit_valid rx_flit_data*
export SHIFT_HOLD_CLOCK = rx_clk
export SHIFT_HOLD_REFERENCE = pin
# the link clock's first buffer beside its pin (flow/hooks/post_cts.tcl)
export PIN_CLOCK_BUFFERS = rx_clk
# Hold repair mends only the ends under the margin, as at the top. Inside the top the partition's hold reads a
# few ps lower than alone (flat timing), so the routed repair aims at 12 ps.
export HOLD_PADDING = 0
export ROUTED_HOLD_MARGIN = 12
# The timing-driven placer kept its own buffers (1,255 after global placement, 595 of them to the end) on a
# partition whose placed setup slack was 58 ps, so repair is left to the steps after it, as at the top.
export GPL_KEEP_OVERFLOW = 0
