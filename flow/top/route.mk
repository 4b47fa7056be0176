# ============================================================================
# route.mk    Top routing and finishing settings for the stock flow
# ============================================================================

# ============================================================================
# Global route
# ============================================================================

# Capacity of M6 and M7, and both modes in the repair
export PRE_GLOBAL_ROUTE_TCL  = $(PROJECT_DIR)/flow/top/pre_grt.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/common/cure_classes.tcl
export CURE_BLOCK            = orr_lane
export CURE_OVER_LAYERS      = M6 M7

# The east-west nets of the strip cross the SRAMs on M6 alone; more rounds
# than the stock 30 for the few gcells at the SRAM edges
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -congestion_report_iter_step 10 -verbose

# The kit's technology LEF has no antenna rules, so there is nothing to
# repair. check_antennas still runs after the detailed route.
export SKIP_ANTENNA_REPAIR          = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# ============================================================================
# Detailed route
# ============================================================================

# A last repair of both modes on extracted wires, with its own routing
export REPAIR_SETUP_TCL      = $(PROJECT_DIR)/flow/top/repair_modes.tcl
export POST_DETAIL_ROUTE_TCL = $(ROUTED_REPAIR_TCL)
export ROUTED_SETUP_MARGIN   = 0
export ROUTED_HOLD_MARGIN    = $(HOLD_SLACK_MARGIN)

# ============================================================================
# Finishing
# ============================================================================

# The final report's own drop analysis stops where M8 and M9 have no
# resistance
export PRE_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/top/pre_final.tcl

# The lanes' layout joins the top's GDS once the lane is routed; the SRAM
# has no layout in the kit and stays an empty cell
export ADDITIONAL_GDS = $(wildcard $(LANE_BUILD)/final/orr_lane.gds)
