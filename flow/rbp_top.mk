# rbp_top: the shared logic and staging cache around four partitions

export DESIGN_NAME = rbp_top
export DESIGN_NICKNAME = rbp_top

SRAMS = fakeram7_64x256 fakeram7_128x64 fakeram_256x64 fakeram7_256x32
PARTITION_VIEWS = $(FLOW_BUILD)/../rbp_port/views
export MACRO_SLOW_LIBS = $(foreach m,$(SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib) $(PARTITION_VIEWS)/rbp_port_slow.lib
export MACRO_FAST_LIBS = $(foreach m,$(SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib) $(PARTITION_VIEWS)/rbp_port_fast.lib
export MACRO_TYPICAL_LIBS = $(foreach m,$(SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib) $(PARTITION_VIEWS)/rbp_port_typical.lib
export ADDITIONAL_LEFS = $(foreach m,$(SRAMS),$(PLATFORM_DIR)/lef/$(m).lef) $(PARTITION_VIEWS)/rbp_port.lef
export ADDITIONAL_GDS = $(FLOW_BUILD)/../rbp_port/final.gds

include $(dir $(lastword $(MAKEFILE_LIST)))common.mk

export SDC_FILE = $(PROJECT_DIR)/constraints/rbp_top_func.sdc
export SYNTH_NETLIST_FILES = $(FLOW_BUILD)/synth.v

# chains 8 to 10 core_clk, 11 ring_clk; chains 0 to 7 pass through the partitions
export SCAN_CHAINS = 8:core_clk 9:core_clk 10:core_clk 11:ring_clk

export MAX_ROUTING_LAYER = M7

# core_clk pin edge (flow/rbp_top_pins.tcl)
export CORE_CLOCK_EDGE = south

# ports buffered by the hook, links left out
export DONT_BUFFER_PORTS = 1
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/hooks/rbp_top_pre_global_place.tcl
export POST_TAPCELL_TCL = $(FLOW_DIR)/hooks/rbp_top_post_tapcell.tcl

# repeaters on the outputs that partitions drive (flow/partition_outputs.tcl)
export REPEATER_SPACING = 75

# The timing-driven placer kept its own repairs, 38% more cell area chasing the reset input of
# partition 3, which no buffer can meet; repair is left to the steps after it.
export GPL_KEEP_OVERFLOW = 0

# The channels were sized at 30% logic density for routing, and at a placement density of 0.40 the placer
# spread the logic to fill them: nets grew, and slew repair and hold repair on global routes took 1,300 cells
# more than at 0.65, which routes with an overflow of one track (runs/recovery.rst).
export PLACE_DENSITY = 0.65

# Hold repair mends only the ends under the margin. Its default also pads ends that meet it narrowly, which
# on global routes took 4,709 delay cells against 694 ends under the 10 ps margin, most of them on scan links.
export HOLD_PADDING = 0

# The routed repair aims hold at 15 ps in place of 5. Without padding, the sign-off run's own extraction read
# the fast corner's hold up to 11 ps below the layout's on ends under 15 ps, most of them scan links into the
# line registers behind their clock gates, and one such end missed by 2.7 ps.
export ROUTED_HOLD_MARGIN = 15
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/hooks/pre_global_route.tcl

# routing
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl

# clock tree: the top's core_clk crosses the whole die from its south pin, so its tree is built of SLVT buffers.
# The tree builder spaces its own buffers: a limit of 60 um between them made the tree 24 ps later at its last
# register. Register clock pins are aimed at 64 ps at the slow corner (4/5 of -max_sink_slew), about 45 ps at
# the typical corner where they must meet 60; an aim of 56 ps left the builder short of rows for its leaves,
# and the tree came out 40 ps later with a register at 102 ps. The rest of the tree is built to 80 ps
# (flow/hooks/pre_cts.tcl), 10 ps inside the constraints' limit, which routing took a gated tree's long nets up to.
export CTS_MAX_SLEW = 80
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 40 -max_sink_slew 80 \
  -root_buf BUFx24_ASAP7_75t_SL -buf_list "BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL"

# clock gates swapped to the SLVT cell before the tree (flow/hooks/pre_cts.tcl)
export CLOCK_GATE_MASTER = ICGx1_ASAP7_75t_SL

# Each rx clock runs 2 um from its pin to its partition's. The tree's root buffer, which cannot stand inside
# the partition, took it 65 um east and back (141 ps), so it is taken out after the tree (flow/hooks/post_cts.tcl).
export UNBUFFERED_CLOCKS = rx_clk0 rx_clk1 rx_clk2 rx_clk3
# clock nets that span more than 60 um are routed on M6 and M7 (flow/hooks/post_cts.tcl)
export CLOCK_TRUNK_LAYERS = M6-M7
export CLOCK_TRUNK_SPAN = 60


# merge loop of each staging bank, kept free of repair cells (flow/merge_loop.tcl)
export MERGE_LOOP_REGISTERS = *.u_bank.merge_register* *.u_bank.new_tail_register*
export MERGE_LOOP_ENDS = *.u_bank.merge_register*

# ring inputs repaired for hold in shift mode, where they have no budget at the mean arrival (flow/hooks/post_cts.tcl)
export SHIFT_HOLD_INPUTS = ring_in_*
export SHIFT_HOLD_CLOCK = ring_clk
export SHIFT_HOLD_REFERENCE = mean

