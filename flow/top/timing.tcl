# ============================================================================
# timing.tcl    Slow-corner timing of the placed top
# ============================================================================

foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $::env(PLACED_ODB)
read_sdc $::env(SDC_FILE)
source $::env(RC_FILE)
set_wire_rc -clock -layers {M4 M5}
estimate_parasitics -placement

# Summary
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Worst endpoints of each group, and the worst paths in full
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1

# ----------------------------------------------------------------------------
# Strip utilization
# ----------------------------------------------------------------------------

# The top's own cells (taps aside) and the SRAMs over the strip's core area;
# the strip runs from the lanes' north edge to the core's north edge.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set strip_y0 [$core yMin]
set cell_area 0.0
set sram_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master getName] eq "orr_lane"} {
        set strip_y0 [expr {max($strip_y0, [[$inst getBBox] yMax])}]
    } elseif {[$master isBlock]} {
        set sram_area [expr {$sram_area + $area}]
    } elseif {![string match TAPCELL* [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}
set strip_area [expr {double([$core xMax] - [$core xMin]) * ([$core yMax] - $strip_y0) / $dbu / $dbu}]
puts [format "own cells %d, cell area %.1f um2, SRAM area %.1f um2, strip %.1f um2, utilization %.1f %%" \
    $cells $cell_area $sram_area $strip_area [expr {100.0 * ($cell_area + $sram_area) / $strip_area}]]
