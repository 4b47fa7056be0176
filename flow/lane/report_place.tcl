# ============================================================================
# report_place.tcl    Lane timing and cell figures after placement
# ============================================================================

foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $::env(PLACED_ODB)
foreach sdc $::env(SDC_FILES) {
    read_sdc $sdc
}
source $::env(RC_FILE)
estimate_parasitics -placement

set report_dir $::env(REPORT_DIR)

# ============================================================================
# Timing at SS
# ============================================================================

report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 \
    > $report_dir/setup.rpt
report_checks -path_delay min -group_path_count 10 -fields {fanout cap slew} -digits 1 \
    > $report_dir/hold.rpt
report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] \
    -sort_by_slack -group_path_count 5 -fields {fanout cap slew} -digits 1 > $report_dir/internal.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.rpt

# Slack in ps, from the library's time unit (seconds internally)
proc slack_ps {value} {
    return [format %.1f [expr {$value * 1e12}]]
}
set setup_wns [slack_ps [sta::worst_slack_cmd max]]
set hold_wns [slack_ps [sta::worst_slack_cmd min]]
set setup_tns [slack_ps [sta::total_negative_slack_cmd max]]
set hold_tns [slack_ps [sta::total_negative_slack_cmd min]]
set internal_wns "none"
set internal [find_timing_paths -sort_by_slack -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins]]
if {[llength $internal]} {
    set internal_wns [slack_ps [[lindex $internal 0] slack]]
}

# ============================================================================
# Cells
# ============================================================================

set block [ord::get_db_block]
set cells 0
set slvt 0
set area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    incr cells
    if {[string match *_SL [$master getName]]} {
        incr slvt
    }
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
}
set dbu [$block getDbUnitsPerMicron]
set area [expr {$area / double($dbu * $dbu)}]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]

set figures [open $report_dir/figures.txt w]
puts $figures "setup_wns_ps    $setup_wns"
puts $figures "setup_tns_ps    $setup_tns"
puts $figures "internal_wns_ps $internal_wns"
puts $figures "hold_wns_ps     $hold_wns"
puts $figures "hold_tns_ps     $hold_tns"
puts $figures "cells           $cells"
puts $figures "slvt_cells      $slvt"
puts $figures "slvt_pct        [format %.1f [expr {100.0 * $slvt / $cells}]]"
puts $figures "cell_area_um2   [format %.1f $area]"
puts $figures "utilization_pct [format %.1f [expr {100.0 * $area / $core_area}]]"
close $figures
