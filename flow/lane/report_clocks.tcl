# ============================================================================
# report_clocks.tcl    Lane clock and timing figures at one corner
# ============================================================================

foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $::env(STAGE_ODB)
source [file dirname [info script]]/parasitics.tcl

set corner $::env(CORNER)
set report_dir $::env(REPORT_DIR)

# Wires from the placement, the global routes or extraction
proc annotate_wires {} {
    global corner report_dir
    if {$::env(PARASITICS) ne "extracted"} {
        estimate_parasitics -$::env(PARASITICS)
    } elseif {![file exists $report_dir/orr_lane_$corner.spef]} {
        extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
        write_spef $report_dir/orr_lane_$corner.spef
    }
    if {$::env(PARASITICS) eq "extracted"} {
        read_spef $report_dir/orr_lane_$corner.spef
    }
}
annotate_wires

# The constraints as sign-off reads them, on the built tree and its wires.
# Port loads are timed right only once the wires are read again.
set ::clock_tree_built 1
foreach sdc $::env(SDC_FILES) {
    read_sdc $sdc
}
annotate_wires

proc ps {value} {
    return [format %.1f [expr {$value * 1e12}]]
}

# ============================================================================
# Timing
# ============================================================================

report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 \
    > $report_dir/setup_$corner.rpt
report_checks -path_delay min -group_path_count 10 -fields {fanout cap slew} -digits 1 \
    > $report_dir/hold_$corner.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical_$corner.rpt

set figures [open $report_dir/figures_$corner.txt w]
puts $figures "corner          $corner"
puts $figures "setup_wns_ps    [ps [sta::worst_slack_cmd max]]"
puts $figures "setup_tns_ps    [ps [sta::total_negative_slack_cmd max]]"
puts $figures "hold_wns_ps     [ps [sta::worst_slack_cmd min]]"
puts $figures "hold_tns_ps     [ps [sta::total_negative_slack_cmd min]]"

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
puts $figures "cells           $cells"
puts $figures "slvt_pct        [format %.1f [expr {100.0 * $slvt / $cells}]]"
puts $figures "cell_area_um2   [format %.1f $area]"
puts $figures "utilization_pct [format %.1f [expr {100.0 * $area * $dbu * $dbu / ([$core dx] * [$core dy])}]]"

# ============================================================================
# Clock trees
# ============================================================================

# Insertion and skew are measured without the derates, which the budgets
# carry as slack
unset_timing_derate
report_clock_latency -digits 1 > $report_dir/latency_$corner.rpt
report_clock_skew -digits 1 > $report_dir/skew_$corner.rpt

# Rising-edge latency at the register clock pins, as in the first block of
# report_clock_latency for each clock
foreach clock [all_clocks] {
    set name [get_name $clock]
    set text ""
    with_output_to_variable text { report_clock_latency -clock $clock -digits 1 }
    if {![regexp {\n\s*([-\d.]+)\s+([-\d.]+)\s+latency\n} $text -> earliest latest]} continue
    puts $figures [format "%-15s %s" ${name}_min_ps $earliest]
    puts $figures [format "%-15s %s" ${name}_max_ps $latest]
    puts $figures [format "%-15s %.1f" ${name}_skew_ps [expr {$latest - $earliest}]]
    puts $figures [format "%-15s %.1f" ${name}_mean_ps [mean_clock_arrival $name]]
}
close $figures
