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
export SHIFT_SDC           = $(PROJECT_DIR)/constraints/orr_lane_shift.sdc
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

# Two scan chains of equal length on the north side's chain ports. Chain 0
# takes the lane_clk flops first and passes into core_clk through a lockup
# latch.
export SCAN_ENABLE      = scan_en
export SCAN_CHAINS      = lane_clk core_clk
export SCAN_CHAIN_COUNT = 2
export SCAN_PORT_EDGE   = north

# ============================================================================
# Timing
# ============================================================================

# Repairs see the slow and the fast corner at once, so hold is padded where
# the fast corner needs it
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES)

# The platform's clock wire estimate is twice the resistance of M4 and M5,
# where the tree is routed
export LAYER_PARASITICS_FILE = $(PROJECT_DIR)/flow/lane/parasitics.tcl

# Crosstalk cures by class, after global routing (flow/common/cure_classes.tcl)
export CURES_BY_CLASS = 1

# The stages' own metric reports are left out; the project's reports follow
# each stage
export SKIP_REPORT_METRICS = 1

# Hold keeps 2 ps at both corners, and the routed ECO 5 ps. The north inputs
# have about 2 ps between setup at SS and hold at FF in the shift mode, and
# hold cells padded to a larger margin took setup below 0 there once the
# spares and the reset cures moved the lane (sign-off -1.2 ps at 5 and 10
# ps, +0.7 ps at 2 and 5 ps, with hold +4.1 ps). Setup keeps none.
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN  = 2

# ============================================================================
# Later stages
# ============================================================================

include $(PROJECT_DIR)/flow/lane/cts.mk
include $(PROJECT_DIR)/flow/lane/route.mk
