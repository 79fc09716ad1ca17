# Settings shared by both levels

export PLATFORM = asap7
export FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

# cells: every Vt, the slow corner for timing and the fast one for hold
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_SLOW_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_FAST_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(MACRO_TYPICAL_LIBS)
export ADDITIONAL_LIBS = $(MACRO_SLOW_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# floorplan, generated from the synthesized area
include $(FLOW_BUILD)/floorplan/floorplan.mk
export FLOORPLAN_TCL = $(FLOW_BUILD)/floorplan/floorplan.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/hooks/$(DESIGN_NAME)_footprint.tcl
export PDN_TCL = $(FLOW_DIR)/$(DESIGN_NAME)_pdn.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08

# scan: flops swapped after the floorplan, chains stitched after the clock tree (flow/hooks/post_cts.tcl)
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/hooks/post_floorplan.tcl

# placement, with setup repair once it is legal
export PLACE_DENSITY = 0.60
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/hooks/post_detail_place.tcl

# clock tree, with timing repair after the constraints are read again
export FLOW_SDC = $(SDC_FILE)
export PRE_CTS_TCL = $(FLOW_DIR)/hooks/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/hooks/post_cts.tcl

# hold margin in ps, the library's unit
export HOLD_SLACK_MARGIN = 10

# routing
export MIN_ROUTING_LAYER = M2

# Clock trees of low-Vt buffers with a strong root, held to 40 ps of skew: the stock tree
# reached the top's flops at 425 to 520 ps against the 300 to 360 ps planned.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 40 -root_buf BUFx24_ASAP7_75t_L \
  -buf_list "BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L"

# repair on the routed design, before the fill
export PRE_FILLCELL_TCL = $(FLOW_DIR)/hooks/pre_fillcell.tcl
