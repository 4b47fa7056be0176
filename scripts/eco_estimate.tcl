# ============================================================================
# eco_estimate.tcl    Pre-route timing estimate of an ECO mapping
# ============================================================================

# The routed top keeps its extracted parasitics. The mapping script rewires
# the spares in this session, and every net that it changed gets a wire
# estimated from placement: a rectilinear spanning tree over its pins, with
# the kit's signal wire resistance and capacitance scaled by WIRE_FACTOR
# for the detours of a routed ECO net. The router takes nets of this length
# on M4 and M5, so the resistance is theirs (about 20 ohm/um); with M2's
# value the estimate of ECO E2 read twice the resistance that sign-off
# extracted. Nothing is written back.

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set failures {}

proc fail {text} {
  global failures
  lappend failures $text
}

proc finish {} {
  global failures
  foreach text $failures {
    puts "eco_estimate: FAIL $text"
  }
  exit [expr {[llength $failures] ? 1 : 0}]
}

foreach name {LIB_FILES BASE_ODB BASE_SPEF SDC_FILE ECO_MAPPING OUT_FILE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "no $name given"
  }
}
if {[llength $failures]} {
  finish
}
foreach file [concat $::env(LIB_FILES) $::env(BASE_ODB) $::env(BASE_SPEF) $::env(SDC_FILE) $::env(ECO_MAPPING)] {
  if {![file isfile $file]} {
    fail "missing input $file"
  }
}
if {[llength $failures]} {
  finish
}

set margin_ps     [env_or MARGIN_PS 20]
set check         [env_or CHECK setup]
if {$check ni {setup hold}} {
  fail "CHECK is $check, not setup or hold"
  finish
}
set path_delay [expr {$check eq "setup" ? "max" : "min"}]
set wire_factor   [env_or WIRE_FACTOR 1.15]
set wire_r_per_um [env_or WIRE_R_OHM_PER_UM 20.0]
set wire_c_per_um [env_or WIRE_C_FF_PER_UM 0.173]
set base_event    u_snap.clipped
set event_net     [env_or EVENT_NET $base_event]
set group_registers [env_or GROUP_REGISTERS {}]

# ============================================================================
# Routed top
# ============================================================================

set_thread_count [env_or ECO_THREADS 4]
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(BASE_ODB)
set clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(BASE_SPEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Groups
# ============================================================================

# Pins by name pattern; an empty pattern list gives no pins
proc pins_named {pins} {
  if {[llength $pins] == 0} {
    return {}
  }
  return [get_pins -quiet $pins]
}

proc data_pins {pattern} {
  set pins {}
  foreach cell [get_cells -quiet $pattern] {
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
      if {[get_property $pin lib_pin_name] in {D ENA}} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

# Worst path of a group for the check: {slack_ps endpoint startpoint}, or
# {} when the group has no timed path
proc worst_path {args} {
  set paths [find_timing_paths -path_delay $::path_delay -group_path_count 1 -sort_by_slack {*}$args]
  if {[llength $paths] == 0} {
    return {}
  }
  set path [lindex $paths 0]
  list [get_property $path slack] [get_full_name [get_property $path endpoint]] \
       [get_full_name [get_property $path startpoint]]
}

# The groups of make check-mask-paths, and those of the mapping itself:
# the mask's flops, the clip-stage flops, the assembly clip registers and
# the registers that GROUP_REGISTERS names
proc group_table {} {
  set groups {}
  set frz_req  [get_pins -quiet u_lane*/frz_req]
  set freeze   [data_pins {u_freeze.frz_hold*}]
  set event    [get_nets -quiet $::group_event_net]
  set staging  [data_pins {u_snap.ram_ce* u_snap.ram_we* u_snap.ram_addr*}]
  set gates    [data_pins {u_snap.u_event_gate.u_icg u_snap.u_slot_gate.u_icg}]
  set rdata    [data_pins {u_ahb.u_regbus.rdata*}]
  set asm_clip [data_pins {u_assemble.asm_clip*}]

  lappend groups [list freeze_from_frz_req -from $frz_req -to $freeze]
  if {[llength $event] == 1} {
    lappend groups [list freeze_from_event -through $event -to $freeze]
    lappend groups [list sram_staging -through $event -to $staging]
    lappend groups [list event_slot_gates -through $event -to $gates]
    lappend groups [list event_all -through $event]
  }
  lappend groups [list register_read_data -to $rdata]
  if {[llength $::group_registers]} {
    lappend groups [list mapped_registers -to [data_pins $::group_registers]]
  }
  lappend groups [list asm_clip_data -to $asm_clip]

  set mask_d   [pins_named [lmap flop $::eco_mask_flops {string cat $flop /D}]]
  set mask_clk [pins_named [lmap flop $::eco_mask_flops {string cat $flop /CLK}]]
  set clip_d   [pins_named [lmap flop $::eco_clip_flops {string cat $flop /D}]]
  set clip_clk [pins_named [lmap flop $::eco_clip_flops {string cat $flop /CLK}]]
  if {[llength $mask_d]} {
    lappend groups [list mask_next_value -to $mask_d]
    lappend groups [list mask_fanout -from $mask_clk]
  }
  if {[llength $clip_d]} {
    lappend groups [list clip_stage_data -to $clip_d]
    lappend groups [list clip_stage_to_enables -from $clip_clk]
  }
  lappend groups [list whole_top]
  return $groups
}

proc evaluate {} {
  set result {}
  foreach group [group_table] {
    set name [lindex $group 0]
    set worst [worst_path {*}[lrange $group 1 end]]
    if {[llength $worst] == 0} {
      fail "$name: no timed $::check path"
      continue
    }
    dict set result $name $worst
  }
  return $result
}

# ============================================================================
# Before the change
# ============================================================================

set ::eco_mask_flops {}
set ::eco_clip_flops {}
set ::group_event_net $base_event
set before [evaluate]
set before_wns [worst_slack -$path_delay]

# ============================================================================
# Mapping
# ============================================================================

set changed_nets {}
set used_spares  {}
source $::env(ECO_MAPPING)
set changed_nets [lsort -unique $changed_nets]

# Mappings that name no mask flops of their own use the spare flops they took
if {[llength $::eco_mask_flops] == 0} {
  foreach name $used_spares {
    if {[string match SDFH* [[[$block findInst $name] getMaster] getName]]} {
      lappend ::eco_mask_flops $name
    }
  }
}
foreach flop $::eco_clip_flops {
  if {[lsearch -exact $::eco_mask_flops $flop] >= 0} {
    set ::eco_mask_flops [lsearch -all -inline -not -exact $::eco_mask_flops $flop]
  }
}

# ============================================================================
# Estimated wires of the changed nets
# ============================================================================

proc spef_name {name} {
  return $name
}

# Pin location in microns: the pin shape's centre, else the cell's
proc iterm_xy {iterm} {
  set xy [$iterm getAvgXY]
  if {[lindex $xy 0]} {
    return [list [expr {[lindex $xy 1] / double($::dbu)}] [expr {[lindex $xy 2] / double($::dbu)}]]
  }
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

set spef_file [file rootname $::env(OUT_FILE)].spef
set spef [open $spef_file w]
puts $spef "*SPEF \"ieee 1481-1999\""
puts $spef "*DESIGN \"[$block getName]\""
puts $spef "*DATE \"estimate\""
puts $spef "*VENDOR \"estimate\""
puts $spef "*PROGRAM \"eco_estimate.tcl\""
puts $spef "*VERSION \"1\""
puts $spef "*DESIGN_FLOW \"NAME_SCOPE LOCAL\" \"PIN_CAP NONE\""
puts $spef "*DIVIDER /"
puts $spef "*DELIMITER :"
puts $spef "*BUS_DELIMITER \[\]"
puts $spef "*T_UNIT 1 NS"
puts $spef "*C_UNIT 1 PF"
puts $spef "*R_UNIT 1 OHM"
puts $spef "*L_UNIT 1 HENRY"
puts $spef ""

set net_lengths {}
foreach net $changed_nets {
  set nodes {}
  set directions {}
  set points {}
  foreach iterm [$net getITerms] {
    lappend nodes "[[$iterm getInst] getName]:[[$iterm getMTerm] getName]"
    lappend directions [expr {[$iterm isOutputSignal] ? "O" : "I"}]
    lappend points [iterm_xy $iterm]
  }
  set count [llength $nodes]
  if {$count < 2} {
    continue
  }

  # Spanning tree by Prim's method on Manhattan distance
  set in_tree [lrepeat $count 0]
  set best    [lrepeat $count 1e30]
  set parent  [lrepeat $count -1]
  lset best 0 0
  set edges {}
  set length 0.0
  for {set step 0} {$step < $count} {incr step} {
    set pick -1
    for {set index 0} {$index < $count} {incr index} {
      if {![lindex $in_tree $index] && ($pick < 0 || [lindex $best $index] < [lindex $best $pick])} {
        set pick $index
      }
    }
    lset in_tree $pick 1
    if {[lindex $parent $pick] >= 0} {
      lappend edges [list [lindex $parent $pick] $pick [lindex $best $pick]]
      set length [expr {$length + [lindex $best $pick]}]
    }
    lassign [lindex $points $pick] pick_x pick_y
    for {set index 0} {$index < $count} {incr index} {
      if {[lindex $in_tree $index]} continue
      lassign [lindex $points $index] x y
      set distance [expr {abs($x - $pick_x) + abs($y - $pick_y)}]
      if {$distance < [lindex $best $index]} {
        lset best $index $distance
        lset parent $index $pick
      }
    }
  }
  dict set net_lengths [$net getName] [expr {$length * $wire_factor}]

  set node_cap [lrepeat $count 0.0]
  foreach edge $edges {
    lassign $edge from to distance
    set cap [expr {$distance * $wire_factor * $wire_c_per_um * 1e-3 / 2.0}]
    lset node_cap $from [expr {[lindex $node_cap $from] + $cap}]
    lset node_cap $to [expr {[lindex $node_cap $to] + $cap}]
  }
  set total 0.0
  foreach cap $node_cap {
    set total [expr {$total + $cap}]
  }

  puts $spef "*D_NET [spef_name [$net getName]] [format %.6f $total]"
  puts $spef "*CONN"
  foreach node $nodes direction $directions {
    puts $spef "*I $node $direction"
  }
  puts $spef "*CAP"
  set index 1
  foreach node $nodes cap $node_cap {
    puts $spef "$index $node [format %.6f $cap]"
    incr index
  }
  puts $spef "*RES"
  set index 1
  foreach edge $edges {
    lassign $edge from to distance
    set resistance [expr {max($distance * $wire_factor * $wire_r_per_um, 0.01)}]
    puts $spef "$index [lindex $nodes $from] [lindex $nodes $to] [format %.3f $resistance]"
    incr index
  }
  puts $spef "*END"
  puts $spef ""
}
close $spef
read_spef $spef_file

# ============================================================================
# After the change
# ============================================================================

set ::group_event_net $event_net
set after [evaluate]
set after_wns [worst_slack -$path_delay]

# Slew and capacitance on the changed nets: the worst pin of each, and
# every limit that the change breaks anywhere
set worst_slew 0.0
set worst_slew_pin ""
foreach net $changed_nets {
  foreach iterm [$net getITerms] {
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {[llength $pin] != 1} continue
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_slew_pin [get_full_name $pin]
    }
  }
}
with_output_to_variable limits { report_check_types -max_slew -max_capacitance -max_fanout -violators }
set violators {}
foreach line [split $limits "\n"] {
  if {[regexp {^(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+\(VIOLATED\)} $line -> pin limit value slack]} {
    lappend violators [list $pin $limit $value $slack]
  }
}

# ============================================================================
# Report
# ============================================================================

set lines {}
lappend lines ".. Generated by scripts/eco_estimate.tcl through make eco-estimate. Do not edit."
lappend lines ""
set rule "=========================  ==========  ==========  ==========================================="
lappend lines "Estimate of [file tail $::env(ECO_MAPPING)]: $check at [env_or CORNER SS] in mode [env_or MODE func]"
lappend lines ""
lappend lines $rule
lappend lines "Group                      Base ps     Mapped ps   Worst endpoint (mapped)"
lappend lines $rule
dict for {name worst} $after {
  lassign $worst slack endpoint startpoint
  set base "-"
  if {[dict exists $before $name]} {
    set base [format %.1f [lindex [dict get $before $name] 0]]
  }
  lappend lines [format "%-25s  %10s  %10.1f  %s" $name $base $slack $endpoint]
  if {$slack < $margin_ps} {
    fail [format "%s: estimated %s %.1f ps under the margin of %s ps (from %s)" $name $check $slack $margin_ps $startpoint]
  }
}
lappend lines $rule
lappend lines ""
lappend lines [format "Worst %s of the whole top: base %.1f ps, mapped %.1f ps" $check \
                 $before_wns $after_wns]
set total_length 0.0
set longest 0.0
dict for {name length} $net_lengths {
  set total_length [expr {$total_length + $length}]
  set longest [expr {max($longest, $length)}]
}
lappend lines [format "Changed nets: %d, estimated wire %.0f um in all, longest %.0f um" \
                 [llength $changed_nets] $total_length $longest]
lappend lines [format "Worst slew on a changed net: %.1f ps at %s" $worst_slew $worst_slew_pin]
lappend lines "Slew, capacitance or fanout over the limit: [llength $violators] pins"
foreach violator [lrange $violators 0 19] {
  lappend lines "  [join $violator {  }]"
}
if {$after_wns < $margin_ps} {
  fail [format "worst %s of the top %.1f ps under the margin of %s ps" $check $after_wns $margin_ps]
}
if {[llength $violators]} {
  fail "[llength $violators] pins over their slew, capacitance or fanout limit"
}

set channel [open $::env(OUT_FILE) w]
puts $channel [join $lines "\n"]
close $channel
puts [join $lines "\n"]

# Worst paths of the mapped groups, for the record
foreach name [dict keys $after] {
  lassign [dict get $after $name] slack endpoint startpoint
  puts "\n== $name"
  catch {report_checks -path_delay $path_delay -from [get_pins -quiet $startpoint] -to [get_pins -quiet $endpoint] \
           -fields {slew cap fanout} -digits 1}
}
if {[llength $failures] == 0} {
  puts "eco_estimate: PASS $check of every group at least $margin_ps ps, no limit broken"
}
finish
