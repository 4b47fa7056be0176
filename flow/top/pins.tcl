# ============================================================================
# pins.tcl    Top ports by edge
# ============================================================================

source $::env(TOP_FLOORPLAN_TCL)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_width  [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

# North pins on M5 tracks, west pins on M4 tracks
proc on_track {value offset pitch} {
    return [format %.3f [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]]
}

# Lane pin that a port reaches, directly or through one buffer
proc lane_pin {bterm} {
    set net [$bterm getNet]
    foreach hop {0 1} {
        set next {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] getName] eq $::floorplan::lane_master} {
                return $iterm
            }
            if {$hop == 0 && [llength [$inst getITerms]] <= 4} {
                foreach other [$inst getITerms] {
                    if {[$other isOutputSignal] || [$other isInputSignal]} {
                        if {[$other getNet] ne "NULL" && [$other getNet] ne $net} {
                            lappend next [$other getNet]
                        }
                    }
                }
            }
        }
        if {[llength $next] != 1} {
            return ""
        }
        set net [lindex $next 0]
    }
    return ""
}

set south {}
set north {}
set west  {}

# ----------------------------------------------------------------------------
# South edge: each lane port under its own lane pin
# ----------------------------------------------------------------------------

foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {[regexp {^lane} $name]} {
        set iterm [lane_pin $bterm]
        if {$iterm eq ""} {
            utl::warn FLW 1 "$name reaches no lane pin; it goes to the west edge"
            lappend west $name
            continue
        }
        set index  [::floorplan::lane_index [$iterm getInst]]
        set origin [lindex $::floorplan::lane_origins $index]
        set shape  [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
        set x [expr {[lindex $origin 0] + ([$shape xMin] + [$shape xMax]) / 2.0 / $dbu}]
        lappend south [list $name [format %.3f $x] [[$shape getTechLayer] getName]]
    } elseif {[regexp {^out_} $name]} {
        lappend north $name
    } else {
        lappend west $name
    }
}

# Lane origins lie on the common grid of all tracks, so each port lands on
# the track and layer of its lane pin
foreach pin $south {
    lassign $pin name x layer
    place_pin -pin_name $name -layer $layer -location [list $x 0] -force_to_die_boundary
}

# ----------------------------------------------------------------------------
# North edge: output bus in lane order, sample s above lane s/2
# ----------------------------------------------------------------------------

set lane_width [expr {[[[ord::get_db] findMaster $::floorplan::lane_master] getWidth] / double($dbu)}]
set slots_per_lane 26

foreach name $north {
    if {[regexp {^out_sample\[(\d+)\]$} $name -> bit]} {
        set sample [expr {$bit / 12}]
        set slot   [expr {($sample % 2) * 13 + $bit % 12}]
    } elseif {[regexp {^out_overrange\[(\d+)\]$} $name -> sample]} {
        set slot   [expr {($sample % 2) * 13 + 12}]
    } else {
        set x [on_track [expr {$die_width / 2}] 0.012 0.048]
        place_pin -pin_name $name -layer M5 -location [list $x $die_height] -force_to_die_boundary
        continue
    }
    set origin [lindex $::floorplan::lane_origins [expr {$sample / 2}]]
    set x [expr {[lindex $origin 0] + ($slot + 0.5) * $lane_width / $slots_per_lane}]
    place_pin -pin_name $name -layer M5 -location [list [on_track $x 0.012 0.048] $die_height] -force_to_die_boundary
}

# ----------------------------------------------------------------------------
# West edge: AHB, clocks, resets and scan, north to south over the strip
# ----------------------------------------------------------------------------

set order {hclk hsel htrans* hwrite hsize* hburst* hprot* hready haddr* hwdata* hrdata* hreadyout hresp hresetn
           core_rst_n core_clk test_mode scan_en scan_clk scan_in* scan_out*}
set ranked {}
foreach name $west {
    set rank [llength $order]
    foreach pattern $order {
        if {[string match $pattern $name]} {
            set rank [lsearch -exact $order $pattern]
            break
        }
    }
    lappend ranked [list $rank $name]
}
set ranked [lsort -dictionary -index 1 $ranked]
set ranked [lsort -integer -index 0 $ranked]

set top    [expr {[lindex $::floorplan::core 3] - 1.0}]
set bottom [expr {$::floorplan::strip_y0 + 1.0}]
set step   [expr {($top - $bottom) / max(1, [llength $ranked] - 1)}]
set y $top
foreach pair $ranked {
    place_pin -pin_name [lindex $pair 1] -layer M4 -location [list 0 [on_track $y 0.012 0.048]] -force_to_die_boundary
    set y [expr {$y - $step}]
}
