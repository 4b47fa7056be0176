# ============================================================================
# config.mk    Top-level settings for the stock flow
# ============================================================================

# PROJECT_DIR, TOP_BUILD, LANE_BUILD and LANE_VIEWS come from flow/top/top.mk
export DESIGN_NAME     = orr_top
export DESIGN_NICKNAME = orr_top
export PLATFORM        = asap7

# ============================================================================
# Libraries and macros
# ============================================================================

# Setup is closed at SS. RVT comes first, so flops, taps and ties are RVT.
export CORNER       = WC
export ASAP7_USE_VT = RVT LVT SLVT

# The lanes stand in by their abstract, the SRAMs by the kit's views
export ADDITIONAL_LEFS = $(LANE_VIEWS)/orr_lane.lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib $(LANE_VIEWS)/orr_lane_SS.lib
export GDS_ALLOW_EMPTY = fakeram.*

# ============================================================================
# Synthesis
# ============================================================================

export SYNTH_NETLIST_FILES = $(TOP_BUILD)/synth/orr_top.v
export FUNC_SDC            = $(PROJECT_DIR)/constraints/orr_top_func.sdc
export SHIFT_SDC           = $(PROJECT_DIR)/constraints/orr_top_shift.sdc
export SDC_FILE            = $(FUNC_SDC)

# ============================================================================
# Floorplan
# ============================================================================

# DIE_AREA, CORE_AREA and the macro places from scripts/floorplan_top.py
include $(TOP_BUILD)/floorplan/floorplan_top.mk
export TOP_FLOORPLAN_TCL = $(TOP_BUILD)/floorplan/floorplan_top.tcl

export FOOTPRINT_TCL       = $(PROJECT_DIR)/flow/top/pins.tcl
export POST_FLOORPLAN_TCL  = $(PROJECT_DIR)/flow/top/post_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/top/macros.tcl
export PDN_TCL             = $(PROJECT_DIR)/flow/top/pdn.tcl

# Rows come up to half a micron of every macro: the channels between lanes
# are 8 um and hold repeaters, and the SRAM pin edge wants its hold buffers close.
export MACRO_ROWS_HALO_X = 0.54
export MACRO_ROWS_HALO_Y = 0.54

# Top signals run up to M7 and cross the partitions on M6 and M7 only
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

# ============================================================================
# Placement
# ============================================================================

export PLACE_DENSITY          = 0.66
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_TCL   = $(PROJECT_DIR)/flow/top/place.tcl
export POST_GLOBAL_PLACE_TCL  = $(PROJECT_DIR)/flow/top/post_place.tcl
export TNS_END_PERCENT        = 100

# Seven scan chains of equal length through the top's own flops, on scan_in
# and scan_out bits 16 to 22 at the west edge (bits 0 to 15 belong to the
# lanes). Chain 16 takes the hclk flops first and passes into core_clk
# through a lockup latch.
export SCAN_ENABLE      = scan_en
export SCAN_CHAINS      = hclk core_clk
export SCAN_CHAIN_COUNT = 7
export SCAN_PORT_EDGE   = west
export SCAN_FIRST_BIT   = 16

# ============================================================================
# Timing corners
# ============================================================================

# Repairs see the slow and the fast corner at once, so that hold into the
# SRAMs and the lanes is padded where the fast corner needs it. The SRAM has
# a typical view only; its derates come from the SDC.
export SRAM_LIB        = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(SRAM_LIB) $(LANE_VIEWS)/orr_lane_SS.lib
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(SRAM_LIB) $(LANE_VIEWS)/orr_lane_FF.lib

export LAYER_PARASITICS_FILE = $(PROJECT_DIR)/flow/top/parasitics.tcl

# Crosstalk cures by class, after global routing (flow/common/cure_classes.tcl)
export CURES_BY_CLASS = 1
export SKIP_REPORT_METRICS   = 1

# Setup keeps 20 ps in hand before routing, where the global routes read
# about 60 ps worse than the placement estimate. Hold keeps a few ps at both
# corners: flat timing across the hierarchy reads hold at the lane pins a
# little worse than the views do, and sign-off's extraction reads the lane
# pins up to 10 ps worse than the router's.
export SETUP_SLACK_MARGIN = 20
export HOLD_SLACK_MARGIN  = 10

# ============================================================================
# Later stages
# ============================================================================

include $(PROJECT_DIR)/flow/top/cts.mk
include $(PROJECT_DIR)/flow/top/route.mk
