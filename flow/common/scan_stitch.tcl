# ============================================================================
# scan_stitch.tcl    Balanced scan chains, stitched by location
# ============================================================================

# SCAN_CHAINS lists the clock domains in chain order and SCAN_CHAIN_COUNT
# the number of chains, on scan_in and scan_out bits from SCAN_FIRST_BIT up.
# The flops of all domains are shared out in equal counts, domain by domain,
# so that a chain changes domain at most once. There a lockup latch
# (SCAN_LOCKUP_CELL) clocked by the last flop's clock is placed beside that
# flop. SCAN_PORT_EDGE (north or west) is the edge of the chain ports. Each
# domain is cut into bands across that edge, one band a chain, and a chain
# runs away from the edge through one half of its band and back through the
# other, in columns SCAN_BAND um wide. SCAN_FIRST_STAGES matches
# synchronizer first stages, which never end a chain or a domain's part.
# SCAN_PORT_BUFFER is the cell between each chain port and its chain.
set stitch_block [ord::get_db_block]
set stitch_dbu [$stitch_block getDbUnitsPerMicron]
set stitch_band [expr {[info exists ::env(SCAN_BAND)] ? $::env(SCAN_BAND) : 2.16}]
set ::stitch_first_stages [expr {[info exists ::env(SCAN_FIRST_STAGES)] ? $::env(SCAN_FIRST_STAGES) : {*u_sync*.meta*}}]
set stitch_first_bit [expr {[info exists ::env(SCAN_FIRST_BIT)] ? $::env(SCAN_FIRST_BIT) : 0}]
set stitch_count $::env(SCAN_CHAIN_COUNT)
set ::stitch_edge $::env(SCAN_PORT_EDGE)
set ::stitch_lockup [expr {[info exists ::env(SCAN_LOCKUP_CELL)] ? $::env(SCAN_LOCKUP_CELL) : "DLLx1_ASAP7_75t_R"}]
set ::stitch_port_buffer [expr {[info exists ::env(SCAN_PORT_BUFFER)] ? $::env(SCAN_PORT_BUFFER) : "BUFx2_ASAP7_75t_R"}]
set ::stitch_core [$stitch_block getCoreArea]

if {$::stitch_edge ni {north west}} {
    utl::error FLW 925 "scan_stitch.tcl: SCAN_PORT_EDGE is $::stitch_edge, not north or west"
}

# ============================================================================
# Order
# ============================================================================

# Distance from the port edge (depth) and place along it (across), in DBU
proc scan_axes {flop} {
    set box [$flop getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$::stitch_edge eq "north"} {
        return [list [expr {[$::stitch_core yMax] - $y}] $x]
    }
    return [list [expr {$x - [$::stitch_core xMin]}] $y]
}

# FLOPS sorted along the port edge
proc scan_by_across {flops} {
    set keyed [lmap flop $flops {list [lindex [scan_axes $flop] 1] $flop}]
    return [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]
}

# Serpentine through FLOPS in columns COLUMN_DBU deep, away from the edge
# (outward) or towards it
proc scan_columns {flops column_dbu outward} {
    set keyed {}
    foreach flop $flops {
        lassign [scan_axes $flop] depth across
        lappend keyed [list [expr {$depth / $column_dbu}] $across $flop]
    }
    set columns [lsort -integer -unique [lmap item $keyed {lindex $item 0}]]
    if {!$outward} {
        set columns [lreverse $columns]
    }
    set order {}
    set rising 1
    foreach column $columns {
        set members [lsearch -all -inline -index 0 -integer $keyed $column]
        set members [lsort -integer -index 1 [expr {$rising ? "-increasing" : "-decreasing"}] $members]
        lappend order {*}[lmap item $members {lindex $item 2}]
        set rising [expr {!$rising}]
    }
    return $order
}

# One domain's part of a chain: out through the half nearer the band's
# start and back through the other half
proc scan_loop {flops column_dbu} {
    set sorted [scan_by_across $flops]
    set half [expr {[llength $sorted] / 2}]
    return [concat [scan_columns [lrange $sorted 0 [expr {$half - 1}]] $column_dbu 1] \
                   [scan_columns [lrange $sorted $half end] $column_dbu 0]]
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

# ORDER with a flop that may end it moved to its end: the last one that is
# no synchronizer first stage and drives no port. A first stage can go
# metastable, and a flop that drives a port already carries its load.
proc scan_end_with_eligible {order what} {
    for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
        set flop [lindex $order $index]
        if {![string match $::stitch_first_stages [$flop getName]] && ![scan_drives_port $flop]} {
            return [concat [lreplace $order $index $index] [list $flop]]
        }
    }
    utl::error FLW 922 "scan_stitch.tcl: no flop can end $what"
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

# Lockup latch from FLOP's scan output, on FLOP's clock net and beside it.
# It holds the last bit of one domain for half a period, so the next
# domain's first flop takes it at its own edge whatever the skew between
# the two trees.
proc scan_lockup_latch {block flop name} {
    set master [[ord::get_db] findMaster $::stitch_lockup]
    if {$master eq "NULL"} {
        utl::error FLW 926 "scan_stitch.tcl: no cell $::stitch_lockup"
    }
    set latch [odb::dbInst_create $block $master $name]
    [$latch findITerm D] connect [scan_pin_net $block $flop QN]
    [$latch findITerm CLK] connect [[$flop findITerm CLK] getNet]
    set box [$flop getBBox]
    $latch setLocation [$box xMax] [$box yMin]
    $latch setOrient [$flop getOrient]
    $latch setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_q]
    [$latch findITerm Q] connect $net
    return $net
}

# ============================================================================
# Flops of each domain
# ============================================================================

array unset stitched
set domains {}
set total 0
foreach clock $::env(SCAN_CHAINS) {
    set flops {}
    foreach cell [all_registers -clock [get_clocks $clock] -cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {![string match SDF* [[$inst getMaster] getName]]} continue
        if {[info exists stitched([$inst getName])]} continue
        set stitched([$inst getName]) $clock
        lappend flops $inst
    }
    if {![llength $flops]} {
        utl::error FLW 921 "scan_stitch.tcl: no scan flop on clock $clock"
    }
    lappend domains $clock $flops
    incr total [llength $flops]
}

# ============================================================================
# Shares
# ============================================================================

# Chain k holds total / count flops, one more for the first total % count.
# Each domain, across the port edge, fills the chains in turn.
set quota {}
for {set k 0} {$k < $stitch_count} {incr k} {
    lappend quota [expr {$total / $stitch_count + ($k < $total % $stitch_count)}]
}
array unset parts
set chain 0
set room [lindex $quota 0]
foreach {clock flops} $domains {
    set sorted [scan_by_across $flops]
    while {[llength $sorted]} {
        if {$room == 0} {
            incr chain
            set room [lindex $quota $chain]
        }
        set take [expr {min($room, [llength $sorted])}]
        lappend parts($chain) $clock [lrange $sorted 0 [expr {$take - 1}]]
        set sorted [lrange $sorted $take end]
        incr room -$take
    }
}

# ============================================================================
# Chains
# ============================================================================

set column_dbu [expr {int($stitch_band * $stitch_dbu)}]
for {set chain 0} {$chain < $stitch_count} {incr chain} {
    set segments $parts($chain)
    if {[llength $segments] > 4} {
        utl::error FLW 927 "scan_stitch.tcl: chain $chain would change clock domain more than once"
    }
    set bit [expr {$stitch_first_bit + $chain}]

    # scan_in to the first flop
    set scan_in [$stitch_block findBTerm "scan_in\[$bit\]"]
    set scan_in_net [$scan_in getNet]
    if {$scan_in_net eq "NULL"} {
        set scan_in_net [odb::dbNet_create $stitch_block "scan_in_$bit"]
        $scan_in connect $scan_in_net
    }
    set previous_net [scan_port_buffer $stitch_block $scan_in $scan_in_net]

    # QN to SI along each domain's part, with a lockup latch between parts
    set length 0
    set clocks {}
    set last_segment [expr {[llength $segments] / 2 - 1}]
    set segment 0
    foreach {clock flops} $segments {
        set order [scan_end_with_eligible [scan_loop $flops $column_dbu] "the $clock part of chain $chain"]
        if {$segment > 0} {
            set latch_name "scan_lockup_$bit"
            set previous_net [scan_lockup_latch $stitch_block $tail $latch_name]
            utl::info FLW 928 "scan_stitch.tcl: chain $chain lockup latch $latch_name after [$tail getName]"
        }
        foreach flop $order {
            [$flop findITerm SI] connect $previous_net
            set previous_net [scan_pin_net $stitch_block $flop QN]
        }
        set tail [lindex $order end]
        incr length [llength $order]
        lappend clocks "$clock [llength $order]"
        incr segment
    }

    # Last flop to scan_out, in place of the RTL's constant
    set scan_out [$stitch_block findBTerm "scan_out\[$bit\]"]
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

    utl::info FLW 923 "scan_stitch.tcl: chain $chain on bit $bit, $length flops ([join $clocks {, }]), ends at [$tail getName]"
}

# Every scan flop must be on a chain
foreach inst [$stitch_block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && ![info exists stitched([$inst getName])]} {
        utl::error FLW 924 "scan_stitch.tcl: [$inst getName] is on no chain"
    }
}

# The port buffers and latches join the supply nets
global_connect
