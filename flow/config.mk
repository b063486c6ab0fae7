# Calypso-MCRS in OpenROAD-flow-scripts, ASAP7
CALYPSO_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/..)
FLOW_SCRIPTS = $(CALYPSO_ROOT)/flow

export PLATFORM = asap7
export DESIGN_NAME = calypso
export DESIGN_NICKNAME = calypso

# Netlist from synthesis, run outside the flow
export SYNTH_NETLIST_FILES = $(CALYPSO_NETLIST)
export SDC_FILE = $(CALYPSO_ROOT)/constraints/flow.sdc

# Libraries
# LVT is the default threshold and gives the flip-flops and clock buffers. RVT holds the
# port driver and the clock gate cell that the RTL instantiates. Repair may take SLVT on late
# paths; the share, at most 28% of the cells, is reported with the timing at each stage.
export ASAP7_USE_VT = LVT RVT SLVT
MACRO_NAMES = fakeram_256x64 fakeram7_256x32 fakeram7_64x28
export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# Corners
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan
# Die and core come from the synthesized area (flow/outline.py).
include $(CALYPSO_OUTLINE)
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/pre_floorplan.tcl
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macro_place.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.08
export MACRO_PLACE_HALO = 1.0 1.08

export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl

# Routing layers
# M8 and M9 carry only the power mesh.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export PLACE_DENSITY = 0.64
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/pre_global_place.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/post_place.tcl
export SCAN_CHAINS = 12

# Clock tree
# LVT buffers from x4 to x16, with skew bounded so that the port registers on all four edges
# stay near the mean arrival. The constraints limit clock-path slew to 60 ps, which the tree
# must meet at the slow corner. The tree aims at 55 ps at register pins, because with 60 a few
# hundred pins and the trunk inputs came out at 61 to 94 ps once extracted. Tree cells stand
# at most 60 um apart, because a trunk of 183 um from one BUFx12f reached 62 ps at the slow
# corner once extracted.
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/pre_cts.tcl
export CTS_ARGS = -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -root_buf BUFx16f_ASAP7_75t_L -max_skew 40 -max_slew 60 -max_sink_slew 55 -distance_between_buffers 60
export MIN_CLK_ROUTING_LAYER = M4

# Port budgets follow the built tree, so the constraints are read again before repair.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/post_cts.tcl
export CALYPSO_SDC = $(SDC_FILE)
# Hold is repaired with 20 ps in hand: with 10 ps, the extracted wires of the routed layout
# left one path 0.4 ps short at the slow corner.
export HOLD_SLACK_MARGIN = 20
export TNS_END_PERCENT = 100

# Global route
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/pre_global_route.tcl

# Final report
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/pre_final_report.tcl
