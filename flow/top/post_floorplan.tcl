# ============================================================================
# post_floorplan.tcl    Top scan swap after the floorplan
# ============================================================================

source $::env(PROJECT_DIR)/flow/common/scan_swap.tcl

# Exceptions on the replaced flops went with them, so the constraints are
# read again for the scan flops of the same names
read_sdc $::env(FUNC_SDC)
