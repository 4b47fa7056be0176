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
# Capture branch delay
# ============================================================================

# Sign-off holds a port register's clock within 45 ps of its clock's mean
# register arrival. The tree's insertion follows the placement (the mean was
# 11 ps later in the first layouts of release 1.3 than in release 1.2),
# while the branch's is fixed, so buffers go in at the branch's root until
# its flops are within CAPTURE_GAP_PS of the mean at the slow corner.
set capture_gap_ps [expr {[info exists ::env(CAPTURE_GAP_PS)] ? $::env(CAPTURE_GAP_PS) : 35}]

proc capture_clock_gap {capture} {
    set capture_names [lmap flop $capture {string map {\\ {}} [$flop getName]}]
    set all {}
    set branch {}
    foreach cell [all_registers -clock [get_clocks lane_clk] -cells] {
        foreach pin [get_pins -of_objects $cell] {
            if {[get_property $pin is_register_clock]} {
                set arrival [get_property $pin arrival_max_rise]
            }
        }
        lappend all $arrival
        if {[string map {\\ {}} [get_full_name $cell]] in $capture_names} {
            lappend branch $arrival
        }
    }
    if {[llength $branch] != [llength $capture]} {
        utl::error FLW 939 "post_cts.tcl: [llength $branch] of [llength $capture] capture flops found on lane_clk"
    }
    set mean [expr {[::tcl::mathop::+ {*}$all] / [llength $all]}]
    return [expr {$mean - [tcl::mathfunc::max {*}$branch]}]
}

set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
for {set added 0} {$added < 4} {incr added} {
    set gap [capture_clock_gap $capture]
    utl::info FLW 938 [format "post_cts.tcl: capture flops %.1f ps before the mean lane_clk arrival" $gap]
    if {$gap <= $capture_gap_ps} break
    set delay [odb::dbInst_create $block $delay_master capture_clock_delay_$added]
    set delay_net [odb::dbNet_create $block capture_clock_delayed_$added]
    $delay_net setSigType CLOCK
    set buffer_input [$buffer findITerm A]
    set feed [$buffer_input getNet]
    $buffer_input disconnect
    [$delay findITerm A] connect $feed
    [$delay findITerm Y] connect $delay_net
    $buffer_input connect $delay_net
    set location [$buffer getLocation]
    $delay setLocation [expr {[lindex $location 0] - [$delay_master getWidth]}] [lindex $location 1]
    $delay setPlacementStatus PLACED
    global_connect
    detailed_placement
    estimate_parasitics -placement
}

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
