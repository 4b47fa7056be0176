# ============================================================================
# post_cts.tcl    SRAM clocks, constraints on the tree, repair
# ============================================================================

set block [ord::get_db_block]
set core  [$block getCoreArea]

# ============================================================================
# SRAM clock pins
# ============================================================================

# Each SRAM clock pin gets its own copy of the register tree's leaf buffer
# nearest to it, fed from the net one level above that leaf, so the SRAM is
# clocked about one tree level ahead of the registers beside it. The staging
# registers that write it sit behind clock gates and share little of the
# tree with it, and clocked with them the SRAM model's 50 ps input hold took
# about 3,000 delay cells. Hung on the leaf net itself, the SRAM pin's 25 fF
# would slow the edges of that leaf's registers.
set tree_nets [list [$block findNet core_clock]]
set leaf_drivers {}
for {set index 0} {$index < [llength $tree_nets]} {incr index} {
    set net [lindex $tree_nets $index]
    set registers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] isSequential]} {
            incr registers
        } elseif {[string match BUF* [[$inst getMaster] getName]]} {
            lappend tree_nets [[$inst findITerm Y] getNet]
        }
    }
    set driver [$net getFirstOutput]
    if {$registers > 0 && $driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        lappend leaf_drivers [$driver getInst]
    }
}

# The copy hangs on the input net of the buffer that drives a leaf's input,
# at the arrival that most leaves see there. Branches of the register tree
# differ in depth, so the nearest leaf alone left the four SRAM clock pins
# up to 160 ps apart (run T41). Among the leaves within reach of the pin
# the one nearest that arrival is taken, each micron of distance counted as
# half a picosecond.
proc leaf_source {leaf} {
    set source [[$leaf findITerm A] getNet]
    set driver [$source getFirstOutput]
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set inst [$driver getInst]
        return [list [[$inst findITerm A] getNet] [get_pins [$inst getName]/A]]
    }
    return [list $source [get_pins [$leaf getName]/A]]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set leaf_arrivals {}
foreach leaf $leaf_drivers {
    lassign [leaf_source $leaf] source pin
    lappend leaf_arrivals [list $leaf $source [get_property $pin arrival_max_rise]]
}
set sorted [lsort -real -index 2 $leaf_arrivals]
set target [lindex $sorted [expr {[llength $sorted] / 2}] 2]
utl::info FLW 950 [format "post_cts.tcl: SRAM clocks aim at %.1f ps at the copy's input, the median of %d leaves" \
    $target [llength $sorted]]

set copies 0
foreach entry $::sram_clock_pins {
    lassign $entry name old_net
    set pin [[$block findInst $name] findITerm clk]
    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    foreach entry_leaf $leaf_arrivals {
        lassign $entry_leaf leaf source arrival
        lassign [$leaf getLocation] leaf_x leaf_y
        set distance [expr {(abs($leaf_x - $x) + abs($leaf_y - $y)) / 1000.0}]
        if {$distance > 60.0} continue
        set cost [expr {abs($arrival - $target) + 0.5 * $distance}]
        if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $leaf $source $distance]
        }
    }
    if {$best eq ""} {
        utl::error FLW 954 "post_cts.tcl: no register tree leaf within 60 um of $name"
    }
    lassign $best cost leaf source distance
    set copy [odb::dbInst_create $block [$leaf getMaster] sram_clock_buffer_$copies]
    set output [odb::dbNet_create $block sram_clock_$copies]
    $output setSigType CLOCK
    [$copy findITerm A] connect $source
    [$copy findITerm Y] connect $output
    $pin connect $output
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    utl::info FLW 951 [format "post_cts.tcl: %s clock from a copy of %s on %s, %.1f um away" \
        $name [$leaf getName] [$source getName] $distance]
    incr copies
}
global_connect
detailed_placement

# ============================================================================
# Register tree against the partition tree
# ============================================================================

# The tree builder balances the top's registers and SRAMs against the lane
# pins, not against the lanes' registers behind them. The branch that comes
# earlier at its registers is delayed at the centre, one buffer at a time,
# for as long as that brings the middles of the two arrival ranges at the
# slow corner closer. Nominal arrivals, as the skew target counts them. The
# SRAM clock pins are left out, because they are early on purpose.
proc latency_middle {cut} {
    set cells [get_cells [list $cut sram_clock_buffer_*]]
    set_disable_timing $cells
    with_output_to_variable text {
        report_clock_latency -clock core_clk -include_internal_latency -corner slow -digits 2
    }
    unset_disable_timing $cells
    foreach line [split $text "\n"] {
        if {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+latency\s*$} $line -> low high]} {
            return [expr {($low + $high) / 2.0}]
        }
    }
    utl::error FLW 952 "post_cts.tcl: no core_clk latency with $cut cut off"
}

# Lane registers later than the top's is a positive difference
proc branch_difference {} {
    estimate_parasitics -placement
    set lanes [latency_middle core_clk_mux]
    set registers [latency_middle core_clk_lanes]
    utl::info FLW 953 [format "post_cts.tcl: middles at lane registers %.1f ps, top registers %.1f ps" \
        $lanes $registers]
    return [expr {$lanes - $registers}]
}

set pad_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set core_mux   [$block findInst core_clk_mux]
set lanes_root [$block findInst core_clk_lanes]
unset_timing_derate
set difference [branch_difference]
set pads 0
while {$pads < 12} {
    set sink [expr {$difference > 0 ? [$core_mux findITerm B2] : [$lanes_root findITerm A]}]
    set source_net [$sink getNet]
    set pad [odb::dbInst_create $block $pad_master core_clk_pad_$pads]
    set pad_net [odb::dbNet_create $block core_clk_pad_${pads}_wire]
    $pad_net setSigType CLOCK
    $sink disconnect
    [$pad findITerm A] connect $source_net
    [$pad findITerm Y] connect $pad_net
    $sink connect $pad_net
    $pad setLocation {*}[[$sink getInst] getLocation]
    $pad setPlacementStatus PLACED
    set now [branch_difference]
    if {abs($now) >= abs($difference)} {
        $sink disconnect
        $sink connect $source_net
        odb::dbInst_destroy $pad
        odb::dbNet_destroy $pad_net
        break
    }
    set difference $now
    incr pads
}
utl::info FLW 955 "post_cts.tcl: $pads pad buffers at the centre"
detailed_placement

# ============================================================================
# Port buffers
# ============================================================================

# The placement buffers every port but those under case analysis, which are
# the chain inputs; a chain that starts in a lane meets the lane's pin
# straight from the port. Each such input gets a buffer beside its pin. The
# south ports, held straight on their lane pins, keep none.
# test_mode and scan_en hold one value in each mode and switch in none.
set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set hand_made {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {[regexp {^(core_clk|hclk|scan_clk|lane_clk\d+|test_mode|scan_en)$} $name]} {
        continue
    }
    set net [$bterm getNet]
    if {[$net isDoNotTouch]} {
        continue
    }
    set bare 0
    foreach iterm [$net getITerms] {
        if {![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
            set bare 1
        }
    }
    if {!$bare} {
        continue
    }
    set safe [regsub -all {[^A-Za-z0-9_]} $name _]
    set buffer [odb::dbInst_create $block $port_buffer ${safe}_port_buffer]
    set output [odb::dbNet_create $block ${safe}_port_buffered]
    # Cells held for an ECO point are let go for the move alone
    foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        set held [$load isDoNotTouch]
        $load setDoNotTouch 0
        $iterm disconnect
        $iterm connect $output
        $load setDoNotTouch $held
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    set box [$bterm getBBox]
    $buffer setLocation [expr {max([$box xMin], [$core xMin])}] [expr {max([$box yMin], [$core yMin])}]
    $buffer setPlacementStatus PLACED
    lappend hand_made $buffer
}
global_connect
detailed_placement
utl::info FLW 956 "post_cts.tcl: [llength $hand_made] input ports given a buffer"

# The trunks, lane trees, muxes, pads and port buffers stay as built
foreach inst [$block getInsts] {
    if {[regexp {^(core_clk|scan_clk)_(trunk|centre|lanes|half|pair|pad|return)|_clk_mux$|^hclk_mux$|^sram_clock_buffer} \
             [$inst getName]]} {
        lappend hand_made $inst
    }
}
foreach inst $hand_made {
    set_dont_touch [get_cells [$inst getName]]
}

# ============================================================================
# Constraints on the tree
# ============================================================================

# Port budgets count from the mean clock arrival at the registers, which the
# constraints find only once the tree stands
estimate_parasitics -placement
source $::env(PROJECT_DIR)/flow/top/repair_modes.tcl
estimate_parasitics -placement

# ============================================================================
# Setup and hold repair
# ============================================================================

# The tree's new cells leave some long data wires
repair_design_helper
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
