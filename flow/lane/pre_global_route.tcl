# ============================================================================
# pre_global_route.tcl    Lane modes for repair on the global routes
# ============================================================================

estimate_parasitics -placement
source $::env(PROJECT_DIR)/flow/lane/repair_setup.tcl
