# ============================================================================
# post_cts.tcl    Lane capture branch, constraints on the tree, repair
# ============================================================================

# ============================================================================
# Capture branch
# ============================================================================

# The flops that capture lane_data and lane_marker get a branch of their
# own, ahead of the balanced tree: a copy of the lane_clk root mux beside
# them, with the mux's own inputs, and a buffer. Their input delay cells are
# sized to this short insertion, so the hold padding on the sample word
# stays small at both corners. The copy keeps scan_clk on the branch in
# shift, and being fed like the mux it stays clear of the tree's loads.
set block [ord::get_db_block]
set capture {}
foreach cell [get_fanout -from [get_ports {lane_data[*] lane_marker}] -endpoints_only -only_cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst ne "NULL" && [$inst findITerm CLK] ne "NULL"} {
        lappend capture $inst
    }
}
set mux [$block findInst $::clock_mux(lane_clk)]
set copy [odb::dbInst_create $block [$mux getMaster] capture_clock_mux]
foreach pin {A1 A2 B1 B2} {
    [$copy findITerm $pin] connect [[$mux findITerm $pin] getNet]
}
set copy_net [odb::dbNet_create $block capture_clock_root]
$copy_net setSigType CLOCK
[$copy findITerm Y] connect $copy_net

set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx8_ASAP7_75t_R] capture_clock_buffer]
set branch [odb::dbNet_create $block capture_clock]
$branch setSigType CLOCK
[$buffer findITerm A] connect $copy_net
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
$copy setLocation [expr {$x_sum / [llength $capture] - [[$copy getMaster] getWidth]}] $y_min
$copy setPlacementStatus PLACED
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
