# ============================================================================
# pins.tcl    Lane pin placement on the north and south edges
# ============================================================================

# West to east on each edge. The clock pin sits at the middle of its edge, so
# that the tree root is central, and every bus runs from bit 0 at the west.
# North follows the top's strip: register bus and snapshot on the side of the
# AHB block (west), samples, freeze and neighbours on the side of the assembly
# registers. South keeps each sub-ADC's word and trim together.
set pin_layer M3

set north_west {scan_clk scan_en test_mode scan_in scan_out
                reg_sel reg_wr reg_addr reg_wdata reg_rdata
                snap_take snap_load snap_rdata snap_wdata core_rst_n}
set north_clock core_clk
set north_east {frz_req frz_hold smp_valid smp_marker smp_clip smp_data nbr_data}

set south_west {trim_code[7:0] lane_data[11:0] lane_marker}
set south_clock lane_clk
set south_east {lane_rst_n lane_data[23:12] trim_code[15:8]}

# ============================================================================
# Port lists
# ============================================================================

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Bits of NAME, or of NAME[HIGH:LOW], in ascending order
proc port_bits {block name} {
    set low -1
    set high -1
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $name -> name high low]} {}
    set bits {}
    foreach bterm [$block getBTerms] {
        set bterm_name [$bterm getName]
        if {$bterm_name eq $name} {
            lappend bits [list 0 $bterm_name]
        } elseif {[regexp "^${name}\\\[(\\d+)\\\]\$" $bterm_name -> index]} {
            if {$low < 0 || ($index >= $low && $index <= $high)} {
                lappend bits [list $index $bterm_name]
            }
        }
    }
    if {![llength $bits]} {
        utl::error FLW 901 "pins.tcl: no port matches $name"
    }
    return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

proc edge_pins {block groups} {
    set pins {}
    foreach group $groups {
        lappend pins {*}[port_bits $block $group]
    }
    return $pins
}

# ============================================================================
# Placement
# ============================================================================

set core [$block getCoreArea]
set die [$block getDieArea]
set x_low [expr {[$core xMin] / double($dbu) + 0.5}]
set x_high [expr {[$core xMax] / double($dbu) - 0.5}]
set x_middle [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set clock_gap 1.0

# Spread PINS evenly from X0 to X1 on the edge at Y
proc spread_pins {pins x0 x1 y layer} {
    set count [llength $pins]
    set step [expr {$count > 1 ? ($x1 - $x0) / ($count - 1) : 0}]
    set index 0
    foreach pin $pins {
        place_pin -pin_name $pin -layer $layer -force_to_die_boundary \
            -location [list [expr {$x0 + $index * $step}] $y]
        incr index
    }
}

foreach edge {north south} y [list [expr {[$die yMax] / double($dbu)}] [expr {[$die yMin] / double($dbu)}]] {
    set west [edge_pins $block [set ${edge}_west]]
    set east [edge_pins $block [set ${edge}_east]]
    set clock [set ${edge}_clock]
    spread_pins $west $x_low [expr {$x_middle - $clock_gap}] $y $pin_layer
    place_pin -pin_name $clock -layer $pin_layer -force_to_die_boundary -location [list $x_middle $y]
    spread_pins $east [expr {$x_middle + $clock_gap}] $x_high $y $pin_layer
}

# Every signal port must have a place
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        utl::error FLW 902 "pins.tcl: port [$bterm getName] has no edge"
    }
}
