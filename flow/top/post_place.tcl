# ============================================================================
# post_place.tcl    Top scan chains after global placement
# ============================================================================

source $::env(PROJECT_DIR)/flow/common/scan_stitch.tcl
estimate_parasitics -placement
