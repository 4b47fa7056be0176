# ============================================================================
# scan_stitch.tcl    Stitch scan chains by location, one per clock
# ============================================================================

# SCAN_CHAINS lists one clock per chain, on scan_in and scan_out bits from
# SCAN_FIRST_BIT up. A chain takes every scan flop of its clock, the west half
# from north to south and the east half from south to north, in bands
# SCAN_BAND um tall that alternate direction. SCAN_FIRST_STAGES matches
# synchronizer first stages, which never end a chain. SCAN_PORT_BUFFER is
# the cell between each chain port and its chain.
set stitch_block [ord::get_db_block]
set stitch_dbu [$stitch_block getDbUnitsPerMicron]
set stitch_band [expr {[info exists ::env(SCAN_BAND)] ? $::env(SCAN_BAND) : 2.16}]
set stitch_first_stages [expr {[info exists ::env(SCAN_FIRST_STAGES)] ? $::env(SCAN_FIRST_STAGES) : {*u_sync*.meta*}}]
set stitch_first_bit [expr {[info exists ::env(SCAN_FIRST_BIT)] ? $::env(SCAN_FIRST_BIT) : 0}]
set ::stitch_port_buffer [expr {[info exists ::env(SCAN_PORT_BUFFER)] ? $::env(SCAN_PORT_BUFFER) : "BUFx2_ASAP7_75t_R"}]
set stitch_middle [expr {([[$stitch_block getCoreArea] xMin] + [[$stitch_block getCoreArea] xMax]) / 2}]

# ============================================================================
# Order
# ============================================================================

# Serpentine order of FLOPS, bands from north to south or (up) south to north
proc scan_serpentine {flops band_dbu up} {
    set keyed {}
    foreach flop $flops {
        set box [$flop getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set band [expr {$y / $band_dbu}]
        lappend keyed [list $band $x $flop]
    }
    set bands [lsort -integer -unique [lmap item $keyed {lindex $item 0}]]
    if {!$up} {
        set bands [lreverse $bands]
    }
    set order {}
    set west_to_east 1
    foreach band $bands {
        set members [lsearch -all -inline -index 0 -integer $keyed $band]
        set members [lsort -integer -index 1 [expr {$west_to_east ? "-increasing" : "-decreasing"}] $members]
        lappend order {*}[lmap item $members {lindex $item 2}]
        set west_to_east [expr {!$west_to_east}]
    }
    return $order
}

# Net on PIN of INST, made if the pin is open
proc scan_pin_net {block inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_$pin"]
        $iterm connect $net
    }
    return $net
}

# True if the flop's output reaches a port, straight or through one buffer
proc scan_drives_port {flop} {
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    if {[llength [$net getBTerms]]} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
        foreach output [[$iterm getInst] getITerms] {
            if {[[$output getMTerm] getIoType] ne "OUTPUT"} continue
            set next [$output getNet]
            if {$next ne "NULL" && [llength [$next getBTerms]]} {
                return 1
            }
        }
    }
    return 0
}

# Buffer between a chain port and the chain, placed in the core row next to
# the pin, so that no flop meets a port directly. FROM_NET drives the new
# buffer, whose output net is returned.
proc scan_port_buffer {block bterm from_net} {
    set core [$block getCoreArea]
    set master [[ord::get_db] findMaster $::stitch_port_buffer]
    set name [string map {[ _ ] {}} [$bterm getName]]
    set buffer [odb::dbInst_create $block $master ${name}_buffer]
    set net [odb::dbNet_create $block ${name}_buffered]
    [$buffer findITerm A] connect $from_net
    [$buffer findITerm Y] connect $net
    set pin [$bterm getBBox]
    set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $net
}

# ============================================================================
# Chains
# ============================================================================

set chain 0
array unset stitched
foreach clock $::env(SCAN_CHAINS) {
    set west {}
    set east {}
    foreach cell [all_registers -clock [get_clocks $clock] -cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {![string match SDF* [[$inst getMaster] getName]]} continue
        if {[info exists stitched([$inst getName])]} continue
        set stitched([$inst getName]) $chain
        set box [$inst getBBox]
        if {([$box xMin] + [$box xMax]) / 2 < $stitch_middle} {
            lappend west $inst
        } else {
            lappend east $inst
        }
    }
    set band_dbu [expr {int($stitch_band * $stitch_dbu)}]
    set order [concat [scan_serpentine $west $band_dbu 0] [scan_serpentine $east $band_dbu 1]]
    if {![llength $order]} {
        utl::error FLW 921 "scan_stitch.tcl: no scan flop on clock $clock"
    }

    # The chain ends at the flop nearest its scan_out pin. A synchronizer's
    # first stage can go metastable and never ends a chain, and a flop that
    # drives a port already carries the port's load and timing.
    set bit [expr {$stitch_first_bit + $chain}]
    set scan_out [$stitch_block findBTerm "scan_out\[$bit\]"]
    set pin_box [$scan_out getBBox]
    set tail ""
    set best 0
    foreach flop $order {
        if {[string match $stitch_first_stages [$flop getName]] || [scan_drives_port $flop]} continue
        set box [$flop getBBox]
        set distance [expr {abs([$box xMin] - [$pin_box xMin]) + abs([$box yMin] - [$pin_box yMin])}]
        if {$tail eq "" || $distance < $best} {
            set tail $flop
            set best $distance
        }
    }
    if {$tail eq ""} {
        utl::error FLW 922 "scan_stitch.tcl: no flop of chain $chain can end it"
    }
    set position [lsearch -exact $order $tail]
    set order [concat [lreplace $order $position $position] [list $tail]]

    # scan_in to the first flop
    set scan_in [$stitch_block findBTerm "scan_in\[$bit\]"]
    set scan_in_net [$scan_in getNet]
    if {$scan_in_net eq "NULL"} {
        set scan_in_net [odb::dbNet_create $stitch_block "scan_in_$bit"]
        $scan_in connect $scan_in_net
    }
    set previous_net [scan_port_buffer $stitch_block $scan_in $scan_in_net]

    # QN to SI along the chain
    foreach flop $order {
        [$flop findITerm SI] connect $previous_net
        set previous_net [scan_pin_net $stitch_block $flop QN]
    }

    # Last flop to scan_out, in place of the RTL's constant
    set old_net [$scan_out getNet]
    if {$old_net ne "NULL"} {
        $scan_out disconnect
        set iterms [$old_net getITerms]
        if {[llength [$old_net getBTerms]] == 0 && [llength $iterms] <= 1} {
            foreach iterm $iterms {
                set driver [$iterm getInst]
                if {[string match TIE* [[$driver getMaster] getName]]} {
                    odb::dbInst_destroy $driver
                }
            }
            odb::dbNet_destroy $old_net
        } elseif {[$old_net getName] eq [$scan_out getName]} {
            # The constant also feeds other pins and stays. Its net must not
            # keep the port's name, or a netlist written from the layout
            # joins it to the chain's last flop.
            $old_net rename "scan_out_${bit}_constant"
        }
    }
    $scan_out connect [scan_port_buffer $stitch_block $scan_out $previous_net]

    utl::info FLW 923 "scan_stitch.tcl: chain $chain on $clock, [llength $order] flops, ends at [$tail getName]"
    incr chain
}

# Every scan flop must be on a chain
foreach inst [$stitch_block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && ![info exists stitched([$inst getName])]} {
        utl::error FLW 924 "scan_stitch.tcl: [$inst getName] is on no chain"
    }
}

# The port buffers join the supply nets
global_connect
