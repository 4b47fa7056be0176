# ============================================================================
# post_cts.tcl    Lane capture branch, constraints on the tree, repair
# ============================================================================

# ============================================================================
# Capture branch
# ============================================================================

# The flops that capture lane_data and lane_marker get their own buffer
# straight from the lane_clk mux, ahead of the balanced tree. Their input
# delay cells are sized to this short insertion, so the hold padding on the
# sample word stays small at both corners.
set block [ord::get_db_block]
set capture {}
foreach cell [get_fanout -from [get_ports {lane_data[*] lane_marker}] -endpoints_only -only_cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst ne "NULL" && [$inst findITerm CLK] ne "NULL"} {
        lappend capture $inst
    }
}
# The mux that pre_cts.tcl rebuilt. The tree may have put a root buffer
# between the pin and the mux, and the branch must come after the mux, or
# the capture flops never see scan_clk.
set mux [$block findInst $::clock_mux(lane_clk)]
set mux_net [[$mux findITerm Y] getNet]

set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx8_ASAP7_75t_R] capture_clock_buffer]
set branch [odb::dbNet_create $block capture_clock]
$branch setSigType CLOCK
[$buffer findITerm A] connect $mux_net
[$buffer findITerm Y] connect $branch

set x_sum 0
set y_min ""
foreach flop $capture {
    set clock_pin [$flop findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $branch
    set box [$flop getBBox]
    incr x_sum [expr {([$box xMin] + [$box xMax]) / 2}]
    set y_min [expr {$y_min eq "" ? [$box yMin] : min($y_min, [$box yMin])}]
}
$buffer setLocation [expr {$x_sum / [llength $capture]}] $y_min
$buffer setPlacementStatus PLACED
global_connect
detailed_placement
utl::info FLW 932 "post_cts.tcl: [llength $capture] capture flops on capture_clock_buffer"

# ============================================================================
# Constraints on the tree
# ============================================================================

estimate_parasitics -placement
source $::env(PROJECT_DIR)/flow/lane/repair_setup.tcl
estimate_parasitics -placement

# ============================================================================
# Setup and hold repair
# ============================================================================

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
