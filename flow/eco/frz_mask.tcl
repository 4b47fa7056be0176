# ============================================================================
# frz_mask.tcl    Freeze mask on spare cells of the routed top
# ============================================================================

# The change rewires spare cells and existing pins only. No cell is added,
# moved, resized or removed, so only the wiring layers change.
set eco_threads $::env(ECO_THREADS)
set_thread_count $eco_threads
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(BASE_ODB)

# The detailed router spreads its changes by timing. Without the
# constraints loaded it tore up the crowded rows along the lanes' pin edge
# around the changed nets and left 1,300 to 27,000 violations; with them
# the same change routes clean.
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set changed_nets {}
set used_spares {}

# Global routing as in the flow, incremental from here on
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(PLATFORM_DIR)/fastroute.tcl
set_global_routing_layer_adjustment M6-M7 0.15
global_route -start_incremental

# ============================================================================
# Lookups
# ============================================================================

proc inst_of {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 951 "frz_mask.tcl: no instance $name"
  }
  return $inst
}

proc net_of {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 952 "frz_mask.tcl: no net $name"
  }
  return $net
}

# Net on the output of a register, by the register name that synthesis gave.
# The database keeps brackets in instance names escaped.
proc register_output {name} {
  set name [string map {[ \\[ ] \\]} $name]
  set matches {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string first "${name}\$" [$inst getName]] == 0} {
      lappend matches $inst
    }
  }
  if {[llength $matches] != 1} {
    utl::error FLW 953 "frz_mask.tcl: [llength $matches] registers named $name"
  }
  set net [[lindex $matches 0] findITerm QN]
  if {$net eq "NULL" || [$net getNet] eq "NULL"} {
    utl::error FLW 954 "frz_mask.tcl: register $name has no QN net"
  }
  return [$net getNet]
}

proc register_inst {name} {
  set name [string map {[ \\[ ] \\]} $name]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string first "${name}\$" [$inst getName]] == 0} {
      return $inst
    }
  }
  utl::error FLW 955 "frz_mask.tcl: no register named $name"
}

# Centre of an instance in microns
proc centre_of {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Nearest unused spare of a master family to a spot, so that each gate
# sits by the logic that it serves. The mask's flops come from the register
# block's own cluster, whose flops are on the core_clk tree.
proc take_spare {family x y {pattern spare_*}} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set best ""
  set best_distance 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $pattern [$inst getName]]} continue
    if {![regexp "^${family}_ASAP7" [[$inst getMaster] getName]]} continue
    if {[lsearch -exact $::used_spares [$inst getName]] >= 0} continue
    lassign [centre_of $inst] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 956 "frz_mask.tcl: no spare $family left near $x $y"
  }
  lappend ::used_spares [$best getName]
  $best setDoNotTouch 0
  utl::info FLW 957 [format "frz_mask.tcl: %s for %s at %.1f %.1f, %.1f um away" \
                       [$best getName] $family $x $y $best_distance]
  return $best
}

# Moves PIN of INST onto NET, and notes both nets for rerouting
# Tie nets of the spares and the cells of the status decode's cone are held;
# they are let go for the change and held again after it.
proc rewire {inst pin net} {
  set inst_held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    set held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $held
    lappend ::changed_nets $old
  }
  $iterm connect $net
  $inst setDoNotTouch $inst_held
  lappend ::changed_nets $net
}

# A spare gate on the given input nets, driving a new net NAME
proc spare_gate {family x y name inputs} {
  set gate [take_spare $family $x $y]
  foreach {pin net} $inputs {
    rewire $gate $pin $net
  }
  set out [odb::dbNet_create [ord::get_db_block] $name]
  rewire $gate Y $out
  return $out
}

# ============================================================================
# Mask register in the core-domain register block
# ============================================================================

set reset_low  [register_output core_rst_top_n]
set state_n    [lmap bit {0 1 2} {register_output "u_ahb.u_regbus.state\[$bit\]"}]
set request_n  [register_output u_ahb.u_regbus.u_req_sync.q]
set lane_n     [register_output u_ahb.payload_lane]
set write_n    [register_output u_ahb.payload_write]
set reg_n      [lmap bit {0 1} {register_output "u_ahb.payload_reg\[$bit\]"}]

# The decode's gates stand among the registers that they read, so that each
# of these carries one short load more
set decode_x 0.0
set decode_y 0.0
set decode_registers {u_ahb.u_regbus.state[0] u_ahb.u_regbus.state[1] u_ahb.u_regbus.state[2]
                      u_ahb.u_regbus.u_req_sync.q u_ahb.payload_lane u_ahb.payload_write
                      u_ahb.payload_reg[0] u_ahb.payload_reg[1]}
foreach name $decode_registers {
  lassign [centre_of [register_inst $name]] x y
  set decode_x [expr {$decode_x + $x / [llength $decode_registers]}]
  set decode_y [expr {$decode_y + $y / [llength $decode_registers]}]
}

# Status access to offset 0xC in IDLE with the request seen: the qualifier
# of the status read, with payload_reg[1:0] = 3. IDLE is state 1.
set idle_request [spare_gate NOR2x1 $decode_x $decode_y frz_mask_idle_request \
                    [list A [lindex $state_n 0] B $request_n]]
set offset_c     [spare_gate NOR2x1 $decode_x $decode_y frz_mask_offset_c \
                    [list A [lindex $reg_n 0] B [lindex $reg_n 1]]]
set state_high   [spare_gate AND2x2 $decode_x $decode_y frz_mask_state_high \
                    [list A [lindex $state_n 1] B [lindex $state_n 2]]]
set access_low   [spare_gate AND2x2 $decode_x $decode_y frz_mask_access_low \
                    [list A $idle_request B $offset_c]]
set access_high  [spare_gate AND2x2 $decode_x $decode_y frz_mask_access_high \
                    [list A $state_high B $lane_n]]
set access_n     [spare_gate NAND2x1 $decode_x $decode_y frz_mask_access_n \
                    [list A $access_low B $access_high]]
set access       [spare_gate INVx1 $decode_x $decode_y frz_mask_access \
                    [list A $access_n]]
set read_mask    [spare_gate AND2x2 $decode_x $decode_y frz_mask_read \
                    [list A $access B $write_n]]
set write_mask   [spare_gate NOR2x1 $decode_x $decode_y frz_mask_write \
                    [list A $access_n B $write_n]]
set keep_mask    [spare_gate OR2x2 $decode_x $decode_y frz_mask_keep \
                    [list A $access_n B $write_n]]

# The reset register stands in the strip's middle and drives the whole
# synchronous reset tree: it gets one buffer, which carries the mask's
# eight loads
lassign [centre_of [register_inst core_rst_top_n]] reset_x reset_y
set reset_far [spare_gate BUFx2 $reset_x $reset_y frz_mask_reset [list A $reset_low]]

# The mask's flops come from the freeze register's cluster in the strip's
# middle, beside the event detection that they gate, whose paths into the
# clock gates' enables leave no time for a wire across the strip. Their
# next-value logic stands at the west end, by the payload and the spare
# AND-OR cells of the register block's cluster, and each bit crosses the
# strip twice, through a spare buffer each way. The westward copy of each
# bit also serves the read data.
set clipped [net_of u_snap.clipped]
lassign [centre_of [[lindex [$clipped getITerms] 0] getInst]] event_x event_y

proc far_buffer {net x y name} {
  return [spare_gate BUFx4 $x $y $name [list A $net]]
}

set mask_n {}
for {set bit 0} {$bit < 8} {incr bit} {
  set flop [take_spare SDFHx1 $event_x $event_y spare_hub_freeze_dff_*]
  set flop_n [[$flop findITerm QN] getNet]
  if {$flop_n eq "NULL"} {
    set flop_n [odb::dbNet_create $block frz_mask_n_$bit]
    rewire $flop QN $flop_n
  }
  lassign [centre_of $flop] flop_x flop_y
  lappend mask_n $flop_n
  set west_n [far_buffer $flop_n $flop_x $flop_y frz_mask_west_n_$bit]

  # Next value in true form, cleared by the reset; the flop's QN is the
  # inverted mask
  set data   [register_inst "u_ahb.payload_wdata\[$bit\]"]
  lassign [centre_of $data] data_x data_y
  set next_n [spare_gate AO22x1 $data_x $data_y frz_mask_next_n_$bit \
                [list A1 $write_mask A2 [[$data findITerm QN] getNet] B1 $keep_mask B2 $west_n]]
  set next   [spare_gate NOR2x1 $data_x $data_y frz_mask_next_$bit \
                [list A $next_n B $reset_far]]
  rewire $flop D [far_buffer $next $data_x $data_y frz_mask_next_far_$bit]

  # Read data gains the mask where the offset 0xC read selects it and the
  # old logic gives 0
  set rdata  [register_inst "u_ahb.u_regbus.rdata\[$bit\]"]
  lassign [centre_of $rdata] rdata_x rdata_y
  set mask   [spare_gate INVx1 $rdata_x $rdata_y frz_mask_$bit [list A $west_n]]
  set old_d  [[$rdata findITerm D] getNet]
  set read_d [spare_gate AO21x1 $rdata_x $rdata_y frz_mask_rdata_$bit \
                [list A1 $read_mask A2 $mask B $old_d]]
  rewire $rdata D $read_d

}

# ============================================================================
# Freeze requests
# ============================================================================

# A lane's frz_req feeds only the freeze OR, through a chain of repair
# buffers and inverters from the lane's pin. The mask is applied at the end
# of the chain, beside the OR and the mask's flops: an AND with the
# inverted mask where the chain keeps the request's sense, an OR with the
# mask where it inverts it.
for {set lane 0} {$lane < 8} {incr lane} {
  set net [[[inst_of u_lane$lane] findITerm frz_req] getNet]
  set inverted 0
  while 1 {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    set next ""
    if {[llength $loads] == 1} {
      set load [[lindex $loads 0] getInst]
      set master [[$load getMaster] getName]
      if {[regexp {^(BUF|HB|INV)} $master]} {
        set next [[$load findITerm Y] getNet]
        if {[string match INV* $master]} {
          set inverted [expr {!$inverted}]
        }
      }
    }
    if {$next eq ""} break
    set net $next
  }
  lassign [centre_of [[lindex $loads 0] getInst]] load_x load_y
  if {$inverted} {
    set mask [spare_gate INVx1 $load_x $load_y frz_req_mask_$lane [list A [lindex $mask_n $lane]]]
    set masked [spare_gate OR2x2 $load_x $load_y frz_req_masked_$lane [list A $net B $mask]]
  } else {
    set masked [spare_gate AND2x2 $load_x $load_y frz_req_masked_$lane \
                  [list A $net B [lindex $mask_n $lane]]]
  }
  foreach iterm $loads {
    rewire [$iterm getInst] [[$iterm getMTerm] getName] $masked
  }
}

# ============================================================================
# Clips that start an event
# ============================================================================

# u_snap.clipped keeps its own driver cone from synthesis. A new OR of the
# lanes' clips, each under its mask bit, takes over its loads. QN of each
# asm_clip register is the inverted clip. Each lane's OR sits by its two
# registers; the masks are applied beside the loads of u_snap.clipped, next
# to the mask's flops.
set clipped_loads [$clipped getITerms]

set lane_clip {}
for {set lane 0} {$lane < 8} {incr lane} {
  set even   [register_inst "u_assemble.asm_clip\[[expr {2 * $lane}]\]"]
  set odd    [register_inst "u_assemble.asm_clip\[[expr {2 * $lane + 1}]\]"]
  lassign [centre_of $even] even_x even_y
  lassign [centre_of $odd] odd_x odd_y
  set x [expr {($even_x + $odd_x) / 2}]
  set y [expr {($even_y + $odd_y) / 2}]
  lappend lane_clip [spare_gate NAND2x1 $x $y event_clip_$lane \
                       [list A [[$even findITerm QN] getNet] B [[$odd findITerm QN] getNet]]]
}
set pair_clip {}
for {set pair 0} {$pair < 4} {incr pair} {
  set low [expr {2 * $pair}]
  set high [expr {2 * $pair + 1}]
  lappend pair_clip [spare_gate AO22x1 $event_x $event_y \
                       event_clip_pair_$pair \
                       [list A1 [lindex $lane_clip $low] A2 [lindex $mask_n $low] \
                             B1 [lindex $lane_clip $high] B2 [lindex $mask_n $high]]]
}
set half_low  [spare_gate OR2x2 $event_x $event_y event_clip_low \
                 [list A [lindex $pair_clip 0] B [lindex $pair_clip 1]]]
set half_high [spare_gate OR2x2 $event_x $event_y event_clip_high \
                 [list A [lindex $pair_clip 2] B [lindex $pair_clip 3]]]
set masked_clipped [spare_gate OR2x2 $event_x $event_y event_clipped_masked \
                      [list A $half_low B $half_high]]
foreach iterm $clipped_loads {
  if {[$iterm isInputSignal]} {
    rewire [$iterm getInst] [[$iterm getMTerm] getName] $masked_clipped
  }
}

# ============================================================================
# Status decode
# ============================================================================

# u_ahb.hit_status keeps its own driver cone from synthesis. Its AND-OR gate
# on haddr[3:2] adds the term that excludes offset 0xC: the OR input of that
# gate takes its place, so that the decode covers 0x100 to 0x10C.
proc behind_buffers {net} {
  set driver [$net getFirstOutput]
  while {$driver ne "NULL" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    set net [[[$driver getInst] findITerm A] getNet]
    set driver [$net getFirstOutput]
  }
  return $net
}

set address_2 [[$block findBTerm {haddr[2]}] getNet]
set address_3 [[$block findBTerm {haddr[3]}] getNet]
set status [net_of u_ahb.hit_status]
set cone [list $status]
set term ""
for {set index 0} {$index < [llength $cone] && $index < 64} {incr index} {
  set driver [[lindex $cone $index] getFirstOutput]
  if {$driver eq "NULL"} continue
  set gate [$driver getInst]
  set inputs {}
  foreach iterm [$gate getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      dict set inputs [[$iterm getMTerm] getName] [behind_buffers [$iterm getNet]]
      lappend cone [$iterm getNet]
    }
  }
  if {[regexp {^AO21} [[$gate getMaster] getName]]
      && [lsort [list [dict get $inputs A1] [dict get $inputs A2]]] eq [lsort [list $address_2 $address_3]]} {
    set term $gate
    break
  }
}
if {$term eq ""} {
  utl::error FLW 958 "frz_mask.tcl: no AND-OR gate on haddr\[3:2\] in the cone of u_ahb.hit_status"
}
set term_out [[$term findITerm Y] getNet]
set term_or  [[$term findITerm B] getNet]
foreach iterm [$term_out getITerms] {
  if {[$iterm isInputSignal]} {
    rewire [$iterm getInst] [[$iterm getMTerm] getName] $term_or
  }
}
utl::info FLW 959 "frz_mask.tcl: [$term getName] bypassed in the status decode"

# ============================================================================
# Routing of the changed nets
# ============================================================================

set changed_nets [lsort -unique $changed_nets]
set report [open $::env(ECO_NETS) w]
foreach net $changed_nets {
  puts $report [$net getName]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
close $report
utl::info FLW 960 "frz_mask.tcl: [llength $used_spares] spares used, [llength $changed_nets] nets changed"

global_route -end_incremental -congestion_report_file $::env(ECO_REPORTS)/congestion.rpt

detailed_route -output_drc $::env(ECO_REPORTS)/route_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $::env(ECO_REPORTS)/antenna.rpt

write_db $::env(ECO_ODB)
