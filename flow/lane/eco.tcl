# ============================================================================
# eco.tcl    Lane timing ECO on the routed database
# ============================================================================

define_corners {*}$::env(ECO_CORNERS)
foreach corner $::env(ECO_CORNERS) {
    foreach lib $::env(LIB_FILES_$corner) {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(ECO_INPUT)
source $::env(PROJECT_DIR)/flow/lane/parasitics.tcl
set_routing_layers -signal M2-M5 -clock M4-M5
set_dont_use $::env(DONT_USE_CELLS)

# Repair on extracted wires. The modes are read by eco_modes.tcl once the
# wires are extracted, each corner as a mode of its own.
set ::env(REPAIR_SETUP_TCL) $::env(PROJECT_DIR)/flow/lane/eco_modes.tcl
set ::env(RCX_RULES) $::env(PLATFORM_DIR)/rcx_patterns.rules
source $::env(ROUTED_REPAIR_TCL)

# ============================================================================
# Figures
# ============================================================================

proc ps {value} {
    return [format %.1f [expr {$value * 1e12}]]
}

extract_parasitics -ext_model_file $::env(RCX_RULES)
set report_dir $::env(REPORT_DIR)
report_checks -path_delay min -group_path_count 5 -digits 1 > $report_dir/hold.rpt
report_checks -path_delay max -group_path_count 5 -digits 1 > $report_dir/setup.rpt
set figures [open $report_dir/figures.txt w]
puts $figures "setup_wns_ps    [ps [sta::worst_slack_cmd max]]"
puts $figures "hold_wns_ps     [ps [sta::worst_slack_cmd min]]"
puts $figures "cells           [llength [[ord::get_db_block] getInsts]]"
close $figures

write_db $::env(ECO_OUTPUT)
