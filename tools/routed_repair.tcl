# ============================================================================
# routed_repair.tcl    Timing repair on extracted wires, router hook
# ============================================================================

# Runs as the flow's POST_DETAIL_ROUTE_TCL. REPAIR_SETUP_TCL, if given, sets
# the modes and cells of the repair once the extracted wires are seen.
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
if {[info exists ::env(REPAIR_SETUP_TCL)] && $::env(REPAIR_SETUP_TCL) ne ""} {
    source $::env(REPAIR_SETUP_TCL)
}
repair_routed_timing -setup_margin $::env(ROUTED_SETUP_MARGIN) -hold_margin $::env(ROUTED_HOLD_MARGIN) \
    -all_gains -extract_args [list -ext_model_file $::env(RCX_RULES)]
