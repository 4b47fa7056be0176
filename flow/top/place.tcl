# ============================================================================
# place.tcl    Placement settings of orr_top
# ============================================================================

set block [ord::get_db_block]

# ============================================================================
# South ports
# ============================================================================

# Every south port lies on the lane pin that it reaches, and the lane has its
# own port buffer behind that pin. The net is held as it is, so that no top
# buffer is added on it, which would have to stand in the strip.
set direct 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {![string match lane* [$bterm getName]] || $net eq "NULL"} {
        continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] == 1 && [[[[lindex $iterms 0] getInst] getMaster] getName] eq "orr_lane"} {
        $net setDoNotTouch 1
        incr direct
    }
}
utl::info FLW 961 "place.tcl: $direct ports held straight on their lane pins"

# ============================================================================
# Lane band
# ============================================================================

# The band of the lanes is closed to placement, so logic and the repeaters
# of long nets stay in the strip. Each row piece there keeps its end caps
# clear of the blockage.
set core  [$block getCoreArea]
set band_y0 [$core yMax]
set band_y1 [$core yMin]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "orr_lane"} {
        set band_y0 [expr {min($band_y0, [[$inst getBBox] yMin])}]
        set band_y1 [expr {max($band_y1, [[$inst getBBox] yMax])}]
    }
}
set cap_width [[[ord::get_db] findMaster $::env(TAP_CELL_NAME)] getWidth]
set channels {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $band_y0 && [$box yMax] <= $band_y1} {
        dict set channels [list [$box xMin] [$box xMax]] 1
    }
}
foreach span [dict keys $channels] {
    lassign $span x0 x1
    odb::dbBlockage_create $block [expr {$x0 + $cap_width}] $band_y0 [expr {$x1 - $cap_width}] $band_y1
}

# The freeze register ORs a request from every lane and returns the freeze to
# all of them in fixed latency, so it sits at the die centre just above the
# lanes, where the farthest lane is half the die away.
set site_width  [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height  [[[lindex [$block getRows] 0] getSite] getHeight]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set freeze_y [expr {[$core yMin] + (($band_y1 - [$core yMin]) / $row_height + 2) * $row_height}]
foreach row [$block getRows] {
    if {[[$row getBBox] yMin] == $freeze_y} {
        set freeze_orient [$row getOrient]
    }
}
# Taps already stand in that row; the registers go between them
set taken {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box yMin] == $freeze_y && [$inst isPlaced]} {
        lappend taken [list [$box xMin] [$box xMax]]
    }
}
foreach inst [$block getInsts] {
    if {[string match u_freeze.* [$inst getName]] && [[$inst getMaster] isSequential]} {
        set width [[$inst getMaster] getWidth]
        set x [expr {[$core xMin] + (($centre_x - [$core xMin]) / $site_width) * $site_width}]
        foreach span [lsort -integer -index 0 $taken] {
            lassign $span x0 x1
            if {$x < $x1 && $x + $width > $x0} {
                set x [expr {[$core xMin] + (($x1 - [$core xMin] + $site_width - 1) / $site_width) * $site_width}]
            }
        }
        $inst setOrient $freeze_orient
        $inst setLocation $x $freeze_y
        $inst setPlacementStatus FIRM
        lappend taken [list $x [expr {$x + $width}]]
        set centre_x [expr {$x + $width + 3 * $site_width}]
    }
}

# The rows between the lanes and each SRAM carry the escape wires of the lane
# pins below the SRAM, which have no room above on M1 to M4. A soft blockage
# keeps logic out of them during global placement; the clock tree's nodes and
# later repair cells may still be legalized there.
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
        set box [$inst getBBox]
        set blockage [odb::dbBlockage_create $block [expr {[$box xMin] - 2 * $dbu}] $band_y1 \
                          [expr {[$box xMax] + 2 * $dbu}] [$box yMin]]
        $blockage setSoft
    }
}
