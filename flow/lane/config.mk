# ============================================================================
# config.mk    Lane partition settings for the stock flow
# ============================================================================

# PROJECT_DIR and LANE_BUILD come from the root Makefile
export DESIGN_NAME     = orr_lane
export DESIGN_NICKNAME = orr_lane
export PLATFORM        = asap7

# ============================================================================
# Libraries
# ============================================================================

# Setup is closed at SS. RVT comes first, so flops, taps and ties are RVT.
export CORNER       = WC
export ASAP7_USE_VT = RVT LVT SLVT

# ============================================================================
# Synthesis
# ============================================================================

export SYNTH_NETLIST_FILES = $(LANE_BUILD)/synth/orr_lane.v
# The flow drops SDC_FILE after synthesis, so hooks read FUNC_SDC
export FUNC_SDC            = $(PROJECT_DIR)/constraints/orr_lane_func.sdc
export SDC_FILE            = $(FUNC_SDC)

# ============================================================================
# Floorplan
# ============================================================================

# DIE_AREA and CORE_AREA from scripts/floorplan_lane.py
include $(LANE_BUILD)/floorplan/floorplan.mk

export FOOTPRINT_TCL      = $(PROJECT_DIR)/flow/lane/pins.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/lane/post_floorplan.tcl
export PDN_TCL            = $(PROJECT_DIR)/flow/lane/pdn.tcl

export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M5

# ============================================================================
# Placement
# ============================================================================

export PLACE_DENSITY          = 0.66
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT        = 100
export POST_GLOBAL_PLACE_TCL  = $(PROJECT_DIR)/flow/lane/post_global_place.tcl

# Scan chains, one per clock domain, in scan_in bit order
export SCAN_ENABLE = scan_en
export SCAN_CHAINS = lane_clk core_clk
