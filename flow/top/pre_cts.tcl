# ============================================================================
# pre_cts.tcl    Top clock roots, core_clk trunk and partition tree
# ============================================================================

# The flow sources this file inside a procedure, so the values that the
# procedures below share are global
set block [ord::get_db_block]
set ::dbu  [$block getDbUnitsPerMicron]
set ::core [$block getCoreArea]
set ::tree_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set tree_buffer $::tree_buffer
set core $::core
set dbu $::dbu

# Legal spot in the row piece nearest (x, y), on the site grid and
# clear of the taps, end caps and clock cells there, held while the rest of
# the design is legalized around it
proc place_clock_cell {inst x y} {
    set block [ord::get_db_block]
    set width [[$inst getMaster] getWidth]
    set candidates {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        set outside [expr {max(0, [$box xMin] - $x, $x + $width - [$box xMax])}]
        lappend candidates [list [expr {abs([$box yMin] - $y) + $outside}] $row]
    }
    foreach candidate [lrange [lsort -integer -index 0 $candidates] 0 19] {
        set row [lindex $candidate 1]
        set box [$row getBBox]
        set site [[$row getSite] getWidth]
        set taken {}
        foreach other [$block getInsts] {
            if {[$other getPlacementStatus] in {FIRM LOCKED FIXED} && $other ne $inst} {
                set other_box [$other getBBox]
                if {[$other_box yMin] == [$box yMin]} {
                    lappend taken [list [$other_box xMin] [$other_box xMax]]
                }
            }
        }
        set near [expr {min(max($x, [$box xMin]), [$box xMax] - $width)}]
        set start [expr {[$box xMin] + (($near - [$box xMin]) / $site) * $site}]
        foreach step {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8 9 -9 10 -10 12 -12 14 -14 16 -16 20 -20} {
            set spot [expr {$start + $step * $site}]
            set free [expr {$spot >= [$box xMin] && $spot + $width <= [$box xMax]}]
            foreach span $taken {
                if {$spot < [lindex $span 1] && $spot + $width > [lindex $span 0]} {
                    set free 0
                }
            }
            if {$free} {
                $inst setOrient [$row getOrient]
                $inst setLocation $spot [$box yMin]
                $inst setPlacementStatus FIRM
                return
            }
        }
    }
    utl::error FLW 941 "pre_cts.tcl: no free spot for [$inst getName] near $x $y"
}

# The output net is not named like its buffer: a parasitics file writes a
# wire's nodes as NET:N, which a reader takes for a pin of an instance of
# that name, and the net's wires are then lost
proc add_clock_buffer {name master input x y} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block ${name}_wire]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    place_clock_cell $buffer [expr {$x - [$master getWidth] / 2}] $y
    return $output
}

# ============================================================================
# Clock muxes
# ============================================================================

# Synthesis builds each root mux as OA222 with the clock on two inputs (the
# consensus term), so the timer takes a fast early and a slow late arc
# through it and port paths lose about 20 ps to that. Each mux is rebuilt as
# AO22, (test_mode & scan_clk) | (!test_mode & clk), and its output net gets
# a fixed name that the tree builder is given.
proc rebuild_clock_mux {port inst_name net_name} {
    set block [ord::get_db_block]
    set clock [[$block findBTerm $port] getNet]
    set mux ""
    foreach iterm [$clock getITerms] {
        if {[[[$iterm getInst] getMaster] getType] eq "CORE"} {
            set mux [$iterm getInst]
        }
    }
    set pins {}
    foreach iterm [$mux getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            dict set pins [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    # (A1 | A2) & (B1 | B2) & (C1 | C2) with A1 = !test_mode, A2 = C1 =
    # scan_clk (C1 may be behind a placement buffer), B1 = test_mode and
    # B2 = C2 = the functional clock
    if {![string match OA222* [[$mux getMaster] getName]] || [dict get $pins B2] ne $clock
        || [dict get $pins C2] ne $clock} {
        utl::error FLW 941 "pre_cts.tcl: [$mux getName] is not the OA222 clock mux of $port"
    }
    set output [dict get $pins Y]
    set location [$mux getLocation]
    set master [regsub {^OA222x2} [[$mux getMaster] getName] AO22x2]
    odb::dbInst_destroy $mux

    # A buffer that fed only the consensus term goes with it
    set consensus [dict get $pins C1]
    if {$consensus ne [dict get $pins A2] && [llength [$consensus getITerms]] == 1
        && [llength [$consensus getBTerms]] == 0} {
        set driver [[lindex [$consensus getITerms] 0] getInst]
        if {[string match BUF* [[$driver getMaster] getName]]} {
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $consensus
        }
    }

    set mux [odb::dbInst_create $block [[ord::get_db] findMaster $master] $inst_name]
    [$mux findITerm A1] connect [dict get $pins B1]
    [$mux findITerm A2] connect [dict get $pins A2]
    [$mux findITerm B1] connect [dict get $pins A1]
    [$mux findITerm B2] connect $clock
    [$mux findITerm Y]  connect $output
    $output rename $net_name
    $mux setLocation {*}$location
    $mux setPlacementStatus PLACED
    utl::info FLW 942 "pre_cts.tcl: $port mux rebuilt as $inst_name ($master), output net $net_name"
    return $mux
}

set core_mux [rebuild_clock_mux core_clk core_clk_mux core_clock]
set ahb_mux  [rebuild_clock_mux hclk hclk_mux ahb_clock]

# ============================================================================
# SRAM clock pins
# ============================================================================

# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well ahead of the registers that feed them. Their clock pins leave the net
# here and join the register tree once it stands (post_cts.tcl).
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
        set pin [$inst findITerm clk]
        lappend ::sram_clock_pins [list [$inst getName] [[$pin getNet] getName]]
        $pin disconnect
    }
}
utl::info FLW 943 "pre_cts.tcl: [llength $::sram_clock_pins] SRAM clock pins taken off the tree"

# ============================================================================
# Partition tree
# ============================================================================

# core_clk reaches the eight lanes by a mirrored tree from the die centre:
# one node between the lane halves, one in each half, one over each lane
# pair, each pair node driving its two lanes' pins. Lanes 0 and 7 part at the
# root, so the clock path they share is the trunk.
proc lane_pins {port} {
    set block [ord::get_db_block]
    set pins {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "orr_lane"} {
            set iterm [$inst findITerm $port]
            set box [$iterm getBBox]
            lappend pins [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMax] $iterm]
        }
    }
    if {[llength $pins] != 8} {
        utl::error FLW 944 "pre_cts.tcl: [llength $pins] lane $port pins, not 8"
    }
    return [lsort -integer -index 0 $pins]
}

set clock_pins [lane_pins core_clk]
set pair_x {}
foreach {left right} $clock_pins {
    lappend pair_x [expr {([lindex $left 0] + [lindex $right 0]) / 2}]
}
set half_x [list [expr {([lindex $pair_x 0] + [lindex $pair_x 1]) / 2}] \
                 [expr {([lindex $pair_x 2] + [lindex $pair_x 3]) / 2}]]
set centre_x [expr {([lindex $half_x 0] + [lindex $half_x 1]) / 2}]
set ::pair_x $pair_x
set ::half_x $half_x
set ::centre_x $centre_x

# Tree nodes sit in the second row above the lanes, under the SRAMs; the
# freeze register takes the first at the centre
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set node_y [expr {[lindex $clock_pins 0 1] + 3 * $row_height}]
set ::row_height $row_height
set ::node_y $node_y

# Trunk from a west pin along the node row to the centre, a buffer about
# every 55 um (one lane pitch); returns the centre net
proc add_trunk {name source from_y shift} {
    global tree_buffer core node_y centre_x row_height dbu
    set net [add_clock_buffer ${name}_trunk_0 $tree_buffer $source \
                 [expr {[$core xMin] + 2 * [$tree_buffer getWidth] + $shift}] $from_y]
    set stops [expr {int(ceil(double($centre_x - [$core xMin]) / (55.0 * $dbu)))}]
    for {set stop 1} {$stop < $stops} {incr stop} {
        set x [expr {[$core xMin] + $stop * ($centre_x - [$core xMin]) / $stops + $shift}]
        set net [add_clock_buffer ${name}_trunk_$stop $tree_buffer $net $x $node_y]
    }
    return [add_clock_buffer ${name}_centre $tree_buffer $net [expr {$centre_x + $shift}] \
                [expr {$node_y + $row_height}]]
}

# Mirrored tree from the centre net to one pin of every lane
proc add_lane_tree {name source pins shift} {
    global tree_buffer node_y centre_x half_x pair_x
    set root [add_clock_buffer ${name}_lanes $tree_buffer $source [expr {$centre_x + $shift}] $node_y]
    foreach half {0 1} {
        set half_net [add_clock_buffer ${name}_half_$half $tree_buffer $root \
                          [expr {[lindex $half_x $half] + $shift}] $node_y]
        foreach pair [list [expr {2 * $half}] [expr {2 * $half + 1}]] {
            set pair_net [add_clock_buffer ${name}_pair_$pair $tree_buffer $half_net \
                              [expr {[lindex $pair_x $pair] + $shift}] $node_y]
            foreach lane [list [expr {2 * $pair}] [expr {2 * $pair + 1}]] {
                set iterm [lindex $pins $lane 2]
                $iterm disconnect
                $iterm connect $pair_net
            }
        }
    }
}

set clock [[$block findBTerm core_clk] getNet]
set centre [add_trunk core_clk $clock [[[$block findBTerm core_clk] getBBox] yMin] 0]
add_lane_tree core_clk $centre $clock_pins 0

# The register tree hangs off the centre too: the core_clk mux moves there,
# and the tree builder balances it against the partition branch, whose lanes
# bring their own insertion from their views
[$core_mux findITerm B2] disconnect
[$core_mux findITerm B2] connect $centre
place_clock_cell $core_mux [expr {$centre_x - 3 * [$tree_buffer getWidth]}] $node_y
$core_mux setPlacementStatus PLACED

# ============================================================================
# Shift clock
# ============================================================================

# In shift every register runs on scan_clk, so it follows core_clk's paths:
# a trunk of its own to the centre, where it enters the core_clk mux, and a
# mirrored tree to the lanes' scan_clk pins, beside core_clk's. The hclk mux
# takes it from a trunk back west from the centre, so that the AHB registers
# shift about as late as the core ones. The placement's buffers on the
# scan_clk wire go.
set scan [[$block findBTerm scan_clk] getNet]
set old_buffers {}
set nets [list $scan]
while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
            lappend old_buffers $inst
            lappend nets [[$inst findITerm Y] getNet]
        }
    }
}
foreach inst $old_buffers {
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    foreach iterm [$output getITerms] {
        if {$iterm ne [$inst findITerm Y]} {
            $iterm disconnect
            $iterm connect $input
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}

set shift [expr {4 * [$tree_buffer getWidth]}]
set scan_centre [add_trunk scan_clk $scan [[[$block findBTerm scan_clk] getBBox] yMin] $shift]
add_lane_tree scan_clk $scan_centre [lane_pins scan_clk] $shift
[$core_mux findITerm A2] disconnect
[$core_mux findITerm A2] connect $scan_centre

# Trunk back west to the hclk mux, on the trunk's stops
set ahb_mux_x [lindex [$ahb_mux getLocation] 0]
set net $scan_centre
set stops [expr {int(ceil(double($centre_x - [$core xMin]) / (55.0 * $dbu)))}]
for {set stop [expr {$stops - 1}]} {$stop >= 0} {incr stop -1} {
    set x [expr {$ahb_mux_x + $stop * ($centre_x - $ahb_mux_x) / $stops + 2 * $shift}]
    set net [add_clock_buffer scan_clk_return_$stop $tree_buffer $net $x $node_y]
}
[$ahb_mux findITerm A2] disconnect
[$ahb_mux findITerm A2] connect $net

foreach net [list $scan $centre $scan_centre] {
    $net setSigType CLOCK
}
global_connect
detailed_placement
utl::info FLW 945 "pre_cts.tcl: core_clk and scan_clk trunks and lane trees from [expr {$centre_x / double($dbu)}] um,\
    [llength $old_buffers] placement buffers taken off scan_clk"

# ============================================================================
# Gated branches
# ============================================================================

# The trees behind the clock gates are built first, in a call of their own,
# so that the register tree sees the delay behind each gate and feeds the
# gate that much earlier. Built in the same call, each gated tree was timed
# on its own and its registers came up to 200 ps later than the free ones.
set gated {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set net [[$inst findITerm GCLK] getNet]
        set name gated_clock_[llength $gated]
        $net rename $name
        $net setSigType CLOCK
        lappend gated $name
    }
}
if {[llength $gated] > 0} {
    set gated_args {}
    if {![regsub -- {-clk_nets \{([^\}]*)\}} $::env(CTS_ARGS) "-clk_nets {$gated}" gated_args]} {
        utl::error FLW 946 "pre_cts.tcl: CTS_ARGS names no -clk_nets list"
    }
    # The stock step sets its excluded cells only after this hook
    set_dont_use $::env(DONT_USE_CELLS)
    clock_tree_synthesis {*}$gated_args
}
utl::info FLW 947 "pre_cts.tcl: trees built behind [llength $gated] clock gates"
