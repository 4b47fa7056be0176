# ============================================================================
# route.mk    Lane routing settings for the stock flow
# ============================================================================

# The kit's technology LEF has no antenna rules, so there is nothing to
# repair. check_antennas still runs after the detailed route.
export SKIP_ANTENNA_REPAIR          = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# Repair on the global routes sees the functional and the shift mode
export PRE_GLOBAL_ROUTE_TCL  = $(PROJECT_DIR)/flow/lane/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/common/cure_classes.tcl

# A last repair of both modes on extracted wires, with its own routing. The
# north ports keep a window of a few ps between setup at SS and hold at FF,
# and the global-route estimate misses the extracted wires by about as much.
export REPAIR_SETUP_TCL      = $(PROJECT_DIR)/flow/lane/repair_setup.tcl
export POST_DETAIL_ROUTE_TCL = $(ROUTED_REPAIR_TCL)

# The route stage drops the other stages' margins, so they pass under names
# of the project's own
export ROUTED_SETUP_MARGIN = $(SETUP_SLACK_MARGIN)
export ROUTED_HOLD_MARGIN  = $(HOLD_SLACK_MARGIN)
