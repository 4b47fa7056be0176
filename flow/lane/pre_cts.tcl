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

# ============================================================================
# Clock port buffers
# ============================================================================

# lane_clk feeds its root mux and later the capture branch's copy of it
# (post_cts.tcl), and scan_clk both root muxes and that copy. So that no
# clock port meets logic bare, lane_clk gets one buffer beside its pin for
# all its loads, and scan_clk one beside its pin for the loads on the
# lane_clk side, as the tree of release 1.0 had them. core_clk, and scan_clk
# into core_clk's mux, keep the mux beside the pin as their one load: a
# buffer there would add its delay to the insertion of every core_clk
# register, and the derates on both clock paths of a north port take 10%
# of that insertion from the port's few picoseconds between setup at SS
# and hold at FF. The tree builder starts below the buffers.
set dbu [$block getDbUnitsPerMicron]
set lane_mux [$block findInst $::clock_mux(lane_clk)]
set port_loads [dict create lane_clk {} scan_clk {}]
foreach iterm [$lane_mux getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getName] eq "scan_clk"} {
        dict lappend port_loads scan_clk [$lane_mux getName]/[[$iterm getMTerm] getName]
    }
}
if {[llength [dict get $port_loads scan_clk]] != 1} {
    utl::error FLW 937 "pre_cts.tcl: scan_clk does not reach the lane_clk mux [$lane_mux getName] on one pin"
}
foreach port {lane_clk scan_clk} {
    set bterm [$block findBTerm $port]
    set pin_box [$bterm getBBox]
    set north [expr {[$pin_box yMin] > ([$core yMin] + [$core yMax]) / 2}]
    set x [expr {double([$pin_box xMin] + [$pin_box xMax]) / 2 / $dbu}]
    set y [expr {double($north ? [$core yMax] - 2 * $row_height : [$core yMin] + $row_height) / $dbu}]
    set loads [dict get $port_loads $port]
    set target [expr {[llength $loads] ? [list -load_pins [get_pins $loads]] : [list -net $port]}]
    set buffer [insert_buffer {*}$target -buffer_cell BUFx12f_ASAP7_75t_SL -location [list $x $y] \
                    -buffer_name ${port}_port_buf -net_name ${port}_port]
    utl::info FLW 936 "pre_cts.tcl: $port buffered at its pin by [get_full_name $buffer]"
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
