# ============================================================================
# spare_cells.tcl    Spare-cell clusters for metal-only changes
# ============================================================================

# The level's hook sets spare_grid (columns and rows of clusters over the
# logic area), spare_grid_cells (the cells of one grid cluster) and
# spare_hubs, and sources scan_stitch.tcl after this file, so that the
# spare flops join their clock's chain. Every instance and net made here is
# named spare_*, by which reports count spares apart from the logic.
set spare_block [ord::get_db_block]
set spare_core  [$spare_block getCoreArea]
set spare_row   [lindex [$spare_block getRows] 0]
set ::spare_site       [[$spare_row getSite] getWidth]
set ::spare_row_height [[$spare_row getSite] getHeight]
set spare_dbu [$spare_block getDbUnitsPerMicron]

# ============================================================================
# Cells
# ============================================================================

# Flops are the design's own scan flop. Gates are LVT, because the paths
# that a change is most likely to touch are the tight control paths. The
# kit has no 2:1 mux cell, so AO22 with a spare inverter on the select
# stands in for one.
array set ::spare_master {
    dff    SDFHx1_ASAP7_75t_R
    and2   AND2x2_ASAP7_75t_L
    nand2  NAND2x1_ASAP7_75t_L
    or2    OR2x2_ASAP7_75t_L
    nor2   NOR2x1_ASAP7_75t_L
    ao21   AO21x1_ASAP7_75t_L
    ao22   AO22x1_ASAP7_75t_L
    inv1   INVx1_ASAP7_75t_L
    inv2   INVx2_ASAP7_75t_L
    buf2   BUFx2_ASAP7_75t_L
    buf4   BUFx4_ASAP7_75t_L
    tie    TIELOx1_ASAP7_75t_R
}
foreach kind [array names ::spare_master] {
    if {[[ord::get_db] findMaster $::spare_master($kind)] eq "NULL"} {
        utl::error FLW 981 "spare_cells.tcl: no master $::spare_master($kind)"
    }
}

# The constraints set no fanout limit. One tie cell serves at most eight
# inputs, which keeps each tie net inside its cluster.
set ::spare_tie_fanout 8

# ============================================================================
# Clocks and registers
# ============================================================================

# The root of each scan clock is the net that its clock mux drives
proc spare_clock_root {block port} {
    set roots {}
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getType] ne "CORE"} continue
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                dict set roots [[$output getNet] getName] [$output getNet]
            }
        }
    }
    if {[dict size $roots] != 1} {
        utl::error FLW 982 "spare_cells.tcl: $port drives [dict size $roots] cells, not one clock mux"
    }
    return [lindex [dict values $roots] 0]
}

# Scan flops of every chain clock, with their centres
set ::spare_registers {}
foreach clock $::env(SCAN_CHAINS) {
    set root [spare_clock_root $spare_block $clock]
    set rooted 0
    foreach cell [all_registers -clock [get_clocks $clock] -cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {![string match SDF* [[$inst getMaster] getName]]} continue
        set box [$inst getBBox]
        set on_root [expr {[[$inst findITerm CLK] getNet] eq $root}]
        lappend ::spare_registers [list [expr {([$box xMin] + [$box xMax]) / 2}] \
                                      [expr {([$box yMin] + [$box yMax]) / 2}] $clock $inst $on_root]
        incr rooted $on_root
    }
    if {$rooted == 0} {
        utl::error FLW 983 "spare_cells.tcl: [$root getName] clocks no $clock register"
    }
    set ::spare_root($clock) $root
    utl::info FLW 984 "spare_cells.tcl: $clock spares on [$root getName], beside $rooted registers"
}

# ============================================================================
# Row space
# ============================================================================

# Row pieces by height, and the spans in them that spares must not take:
# fixed cells, blockages, and a keep-out around every macro and partition.
# The keep-out holds the SRAM pin edges for their hold cells, and the rows
# just above the lanes for the freeze register and the core_clk tree nodes.
set spare_keep_out [expr {3 * $spare_dbu}]
array unset ::spare_pieces
array unset ::spare_taken
foreach row [$spare_block getRows] {
    set box [$row getBBox]
    lappend ::spare_pieces([$box yMin]) [list [$box xMin] [$box xMax] [$row getOrient]]
    set ::spare_taken([$box yMin]) {}
}
set ::spare_row_base [tcl::mathfunc::min {*}[array names ::spare_pieces]]

proc spare_take {x0 y0 x1 y1} {
    set first [expr {max(0, ($y0 - $::spare_row_base) / $::spare_row_height)}]
    for {set y [expr {$::spare_row_base + $first * $::spare_row_height}]} {$y < $y1} {incr y $::spare_row_height} {
        if {$y + $::spare_row_height > $y0 && [info exists ::spare_taken($y)]} {
            lappend ::spare_taken($y) [list $x0 $x1]
        }
    }
}

foreach inst [$spare_block getInsts] {
    if {![$inst isFixed]} continue
    set box [$inst getBBox]
    set margin [expr {[[$inst getMaster] getType] eq "BLOCK" ? $spare_keep_out : 0}]
    spare_take [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
               [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
}
foreach blockage [$spare_block getBlockages] {
    set box [$blockage getBBox]
    spare_take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Logic area: the core above the partitions that abut its south edge
set spare_area [list [$spare_core xMin] [$spare_core yMin] [$spare_core xMax] [$spare_core yMax]]
foreach inst [$spare_block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] getType] eq "BLOCK" && [$box yMin] <= [$spare_core yMin]} {
        lset spare_area 1 [expr {max([lindex $spare_area 1], [$box yMax])}]
    }
}
set ::spare_area_rows {}
foreach y [lsort -integer [array names ::spare_pieces]] {
    if {$y >= [lindex $spare_area 1] && $y + $::spare_row_height <= [lindex $spare_area 3]} {
        lappend ::spare_area_rows $y
    }
}

# Free legal spot of WIDTH nearest (x, y) in the logic area's rows: on the
# site grid, in a row piece, clear of every taken span. Returns x, y and
# the row's orientation.
proc spare_spot {width x y} {
    set best ""
    set rows [lsort -integer -index 0 [lmap row_y $::spare_area_rows {list [expr {abs($row_y - $y)}] $row_y}]]
    foreach entry $rows {
        lassign $entry dy row_y
        if {$best ne "" && $dy >= [lindex $best 0]} break
        set spans [lsort -integer -index 0 $::spare_taken($row_y)]
        foreach piece $::spare_pieces($row_y) {
            lassign $piece piece_x0 piece_x1 orient
            set cursor $piece_x0
            foreach span [concat $spans [list [list $piece_x1 $piece_x1]]] {
                lassign $span start end
                set low [expr {$piece_x0 + (($cursor - $piece_x0 + $::spare_site - 1) / $::spare_site) * $::spare_site}]
                set high [expr {$piece_x0 + ((min($start, $piece_x1) - $width - $piece_x0) / $::spare_site) * $::spare_site}]
                if {$low <= $high} {
                    set near [expr {$piece_x0 + round(double($x - $piece_x0) / $::spare_site) * $::spare_site}]
                    set spot [expr {min(max($near, $low), $high)}]
                    set cost [expr {abs($spot - $x) + $dy}]
                    if {$best eq "" || $cost < [lindex $best 0]} {
                        set best [list $cost $spot $row_y $orient]
                    }
                }
                set cursor [expr {max($cursor, $end)}]
                if {$cursor >= $piece_x1} break
            }
        }
    }
    if {$best eq ""} {
        utl::error FLW 985 "spare_cells.tcl: no free row space near $x $y"
    }
    return [lrange $best 1 3]
}

# ============================================================================
# Clusters
# ============================================================================

# Clocks of COUNT flops at (x0, y0)-(x1, y1): shared in proportion to the
# scan flops of each clock there, each clock with a tenth of them getting
# at least one. An area without flops takes the clock with the most.
proc spare_flop_clocks {count x0 y0 x1 y1} {
    set counts {}
    foreach register $::spare_registers {
        lassign $register x y clock
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
            dict incr counts $clock
        }
    }
    if {![dict size $counts]} {
        foreach register $::spare_registers {
            dict incr counts [lindex $register 2]
        }
    }
    set total [tcl::mathop::+ {*}[dict values $counts]]
    set ranked [lsort -integer -decreasing -stride 2 -index 1 $counts]
    set clocks {}
    foreach {clock number} [lrange $ranked 2 end] {
        if {10 * $number >= $total} {
            set share [expr {max(1, round(double($count) * $number / $total))}]
            lappend clocks {*}[lrepeat [expr {min($share, $count - [llength $clocks] - 1)}] $clock]
        }
    }
    return [concat [lrepeat [expr {$count - [llength $clocks]}] [lindex $ranked 0]] $clocks]
}

# Centre of the register on CLOCK's root net nearest (x, y). A spare flop
# goes there, so that it joins a leaf of the ungated tree and never draws
# that tree out of its own area.
proc spare_near_register {clock x y} {
    set best ""
    foreach register $::spare_registers {
        lassign $register register_x register_y register_clock inst on_root
        if {$register_clock ne $clock || !$on_root} continue
        set distance [expr {abs($register_x - $x) + abs($register_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $register_x $register_y]
        }
    }
    return [lrange $best 1 2]
}

# Spare cluster NAME at (x, y): CELLS lists kinds and counts, CLOCKS the
# clock of each flop. Gates and ties are locked (FIXED in DEF) on a legal
# spot from the start and kept from every repair, so detailed placement
# moves the logic around them. Flops stay PLACED and free for the
# legalizer and the tree builder, which stops on a kept flop (ODB-0370).
proc spare_cluster {name x y cells clocks} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set made {}
    set inputs {}
    set flops 0
    foreach {kind count} $cells {
        set master [$db findMaster $::spare_master($kind)]
        for {set index 0} {$index < $count} {incr index} {
            set inst [odb::dbInst_create $block $master [format "spare_%s_%s_%02d" $name $kind $index]]
            lappend made $inst
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"
                    && [$mterm getName] ni {CLK SE SI}} {
                    lappend inputs [$inst findITerm [$mterm getName]]
                }
            }
            if {$kind eq "dff"} {
                set clock [lindex $clocks $flops]
                [$inst findITerm CLK] connect $::spare_root($clock)
                incr flops
            }
        }
    }

    # Ties, a few inputs each
    set tie_master [$db findMaster $::spare_master(tie)]
    set ties {}
    for {set first 0} {$first < [llength $inputs]} {incr first $::spare_tie_fanout} {
        set index [llength $ties]
        set tie [odb::dbInst_create $block $tie_master [format "spare_%s_tie_%02d" $name $index]]
        set net [odb::dbNet_create $block [format "spare_%s_low_%02d" $name $index]]
        [$tie findITerm L] connect $net
        foreach iterm [lrange $inputs $first [expr {$first + $::spare_tie_fanout - 1}]] {
            $iterm connect $net
        }
        lappend ties $tie
        set_dont_touch [get_nets [$net getName]]
    }

    # Gates and ties first, nearest the centre, then the flops
    set placed {}
    foreach inst [concat $made $ties] {
        if {[[$inst getMaster] isSequential]} continue
        lappend placed $inst
    }
    foreach inst $made {
        if {[[$inst getMaster] isSequential]} {
            lappend placed $inst
        }
    }
    set area 0
    set flop_index 0
    foreach inst $placed {
        set master [$inst getMaster]
        set width [$master getWidth]
        set target [list $x $y]
        if {[$master isSequential]} {
            set target [spare_near_register [lindex $clocks $flop_index] $x $y]
            incr flop_index
        }
        lassign [spare_spot $width [expr {[lindex $target 0] - $width / 2}] \
                     [expr {[lindex $target 1] - $::spare_row_height / 2}]] spot_x spot_y orient
        spare_take $spot_x $spot_y [expr {$spot_x + $width}] [expr {$spot_y + 1}]
        $inst setOrient $orient
        $inst setLocation $spot_x $spot_y
        if {[$master isSequential]} {
            $inst setPlacementStatus PLACED
        } else {
            $inst setPlacementStatus LOCKED
            set_dont_touch [get_cells [$inst getName]]
        }
        set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    }

    set flop_text {}
    foreach clock [lsort -unique $clocks] {
        lappend flop_text "[llength [lsearch -all -exact $clocks $clock]] $clock"
    }
    lassign [spare_centre $placed] centre_x centre_y
    utl::info FLW 986 [format "spare_cells.tcl: %s at %.1f %.1f um, %s flops, %d gates, %d ties, %.2f um2" \
        $name [expr {$centre_x / 1000.0}] [expr {$centre_y / 1000.0}] [join $flop_text " and "] \
        [expr {[llength $placed] - $flops - [llength $ties]}] [llength $ties] [expr {$area / 1e6}]]
    return $placed
}

# Centre of the cells INSTS
proc spare_centre {insts} {
    set x_sum 0.0
    set y_sum 0.0
    foreach inst $insts {
        set box [$inst getBBox]
        set x_sum [expr {$x_sum + ([$box xMin] + [$box xMax]) / 2.0}]
        set y_sum [expr {$y_sum + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    return [list [expr {$x_sum / [llength $insts]}] [expr {$y_sum / [llength $insts]}]]
}

# Scan enable of every spare flop from the nearest scan flop, whose enable
# net is a leaf of the buffered scan_en tree
proc spare_scan_enable {flop} {
    set box [$flop getBBox]
    set best ""
    foreach register $::spare_registers {
        lassign $register x y clock inst
        set distance [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $inst]
        }
    }
    [$flop findITerm SE] connect [[[lindex $best 1] findITerm SE] getNet]
}

# ============================================================================
# Grid and hubs
# ============================================================================

set spare_insts {}
set spare_clusters {}
lassign $spare_area area_x0 area_y0 area_x1 area_y1
lassign $spare_grid columns rows
set flop_count [dict get $spare_grid_cells dff]
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set x0 [expr {$area_x0 + $column * ($area_x1 - $area_x0) / $columns}]
        set x1 [expr {$area_x0 + ($column + 1) * ($area_x1 - $area_x0) / $columns}]
        set y0 [expr {$area_y0 + $row * ($area_y1 - $area_y0) / $rows}]
        set y1 [expr {$area_y0 + ($row + 1) * ($area_y1 - $area_y0) / $rows}]
        set name [format c%02d [expr {$row * $columns + $column}]]
        set cells [spare_cluster $name [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] $spare_grid_cells \
                       [spare_flop_clocks $flop_count $x0 $y0 $x1 $y1]]
        lappend spare_insts {*}$cells
        lappend spare_clusters $cells
    }
}

# A hub stands at the centre of its unit's placed instances, less those of
# the patterns left out, with every flop on the unit's clock
foreach {name clock patterns left_out contents} $spare_hubs {
    set x_sum 0
    set y_sum 0
    set members 0
    foreach inst [$spare_block getInsts] {
        set inst_name [$inst getName]
        set match 0
        foreach pattern $patterns {
            if {[string match $pattern $inst_name]} { set match 1 }
        }
        foreach pattern $left_out {
            if {[string match $pattern $inst_name]} { set match 0 }
        }
        if {!$match} continue
        set box [$inst getBBox]
        incr x_sum [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y_sum [expr {([$box yMin] + [$box yMax]) / 2}]
        incr members
    }
    if {$members == 0} {
        utl::error FLW 987 "spare_cells.tcl: no instance of hub $name ($patterns)"
    }
    set cells [spare_cluster hub_$name [expr {$x_sum / $members}] [expr {$y_sum / $members}] $contents \
                   [lrepeat [dict get $contents dff] $clock]]
    lappend spare_insts {*}$cells
    lappend spare_clusters $cells
}

foreach inst $spare_insts {
    if {[[$inst getMaster] isSequential]} {
        spare_scan_enable $inst
    }
}
global_connect

# ============================================================================
# Reach
# ============================================================================

# Farthest point of the logic area's rows from a cluster's centre, on a
# grid of about 1 um, leaving out blockages, where no logic is placed
set centres [lmap cells $spare_clusters {spare_centre $cells}]
set obstacles {}
foreach inst [$spare_block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        set box [$inst getBBox]
        lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach blockage [$spare_block getBlockages] {
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set farthest {0 0 0}
foreach row_y $::spare_area_rows {
    if {($row_y - $::spare_row_base) % (4 * $::spare_row_height) != 0} continue
    set y [expr {$row_y + $::spare_row_height / 2}]
    foreach piece $::spare_pieces($row_y) {
        for {set x [lindex $piece 0]} {$x <= [lindex $piece 1]} {incr x $spare_dbu} {
            set inside 0
            foreach obstacle $obstacles {
                lassign $obstacle x0 y0 x1 y1
                if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} { set inside 1 }
            }
            if {$inside} continue
            set nearest ""
            foreach centre $centres {
                set distance [expr {hypot($x - [lindex $centre 0], $y - [lindex $centre 1])}]
                if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
            }
            if {$nearest > [lindex $farthest 0]} {
                set farthest [list $nearest $x $y]
            }
        }
    }
}

set spare_area_um2 0
set spare_flops 0
foreach inst $spare_insts {
    set master [$inst getMaster]
    set spare_area_um2 [expr {$spare_area_um2 + [$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isSequential]} { incr spare_flops }
}
lassign $farthest distance far_x far_y
utl::info FLW 988 [format "spare_cells.tcl: %d spare cells in %d clusters, %d flops, %.2f um2" \
    [llength $spare_insts] [llength $spare_clusters] $spare_flops $spare_area_um2]
utl::info FLW 989 [format "spare_cells.tcl: every point within %.1f um of a cluster, the farthest at %.1f %.1f um" \
    [expr {$distance / $spare_dbu}] [expr {double($far_x) / $spare_dbu}] [expr {double($far_y) / $spare_dbu}]]
