# ============================================================================
# pre_cts.tcl    Lane clock roots and port flops before the tree
# ============================================================================

set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# ============================================================================
# Clock muxes
# ============================================================================

# Synthesis builds each root mux as OA222 with the clock on two inputs (the
# consensus term). The timer then takes the fast arc for early and the slow
# one for late arrivals, about 20 ps apart after the tree, and port paths get
# no pessimism removal for it. The mux is rebuilt as AO22 with the same
# nets, so that the functional and the scan clock pass one arc each.
proc rebuild_clock_mux {block mux clock} {
    set nets {}
    foreach iterm [$mux getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    set expected [list B2 $clock C2 $clock]
    foreach {pin net} $expected {
        if {![dict exists $nets $pin] || [dict get $nets $pin] ne $net} {
            utl::error FLW 933 "pre_cts.tcl: [$mux getName] is not the OA222 clock mux this step rebuilds"
        }
    }
    set name [$mux getName]
    set master [regsub {^OA222x2} [[$mux getMaster] getName] AO22x2]
    set location [$mux getLocation]
    odb::dbInst_destroy $mux

    # (test_mode & scan_clk) | (!test_mode & clk)
    set mux [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    [$mux findITerm A1] connect [dict get $nets B1]
    [$mux findITerm A2] connect [dict get $nets A2]
    [$mux findITerm B1] connect [dict get $nets A1]
    [$mux findITerm B2] connect $clock
    [$mux findITerm Y] connect [dict get $nets Y]
    $mux setLocation {*}$location
    $mux setPlacementStatus PLACED
    return $mux
}

# Next to its pin the root drives the trunk itself; the placer leaves
# core_clk's mux near the die centre, and the tree then buffers 30 um of
# wire ahead of the root.
foreach port {core_clk lane_clk} {
    set bterm [$block findBTerm $port]
    set clock [$bterm getNet]
    set iterms [$clock getITerms]
    set mux [[lindex $iterms 0] getInst]
    if {[llength $iterms] > 1} {
        set mux [rebuild_clock_mux $block $mux $clock]
        utl::info FLW 934 "pre_cts.tcl: $port mux [$mux getName] rebuilt as [[$mux getMaster] getName]"
    }
    set ::clock_mux($port) [$mux getName]
    set pin_box [$bterm getBBox]
    set north [expr {[$pin_box yMin] > ([$core yMin] + [$core yMax]) / 2}]
    set x [expr {([$pin_box xMin] + [$pin_box xMax] - [[$mux getMaster] getWidth]) / 2}]
    set y [expr {$north ? [$core yMax] - $row_height : [$core yMin]}]
    $mux setLocation $x $y
    utl::info FLW 931 "pre_cts.tcl: [$mux getName] of $port moved beside its pin"
}
global_connect

# ============================================================================
# North port flops
# ============================================================================

# A north port has 150 ps inside the lane. Without pessimism removal between
# the reference register and the port flop, the 5% derates on both clock
# paths take about 35 ps of that at SS, and the scan flop's setup time and
# clock-to-output most of the rest. SLVT scan flops are about 13 ps quicker
# in both, which leaves the hold padding at FF room within the setup budget.
set north_inputs [get_ports {core_rst_n frz_hold nbr_data[*] snap_take snap_load snap_rdata[*]
                             reg_sel reg_wr reg_addr[*] reg_wdata[*]}]
set north_outputs [get_ports {smp_data[*] smp_clip[*] smp_marker smp_valid frz_req
                              snap_wdata[*] reg_rdata[*]}]
set port_cells [concat [get_fanout -from $north_inputs -endpoints_only -only_cells] \
                       [get_fanin -to $north_outputs -startpoints_only -only_cells]]
set swapped 0
foreach cell $port_cells {
    set flop [sta::sta_to_db_inst $cell]
    if {$flop eq "NULL" || [$flop findITerm CLK] eq "NULL"} continue
    set master [regsub {_ASAP7_75t_\w+$} [[$flop getMaster] getName] _ASAP7_75t_SL]
    if {$master ne [[$flop getMaster] getName]} {
        $flop swapMaster [$db findMaster $master]
        incr swapped
    }
}
utl::info FLW 935 "pre_cts.tcl: $swapped north port flops set to SLVT"

detailed_placement
