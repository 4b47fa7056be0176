# ============================================================================
# macros.tcl    Lane and SRAM placement
# ============================================================================

source $::env(TOP_FLOORPLAN_TCL)
::floorplan::place_macros
