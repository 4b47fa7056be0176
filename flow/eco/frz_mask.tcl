# ============================================================================
# frz_mask.tcl    Freeze mask mapped onto spare cells
# ============================================================================

# Sourced by flow/eco/route.tcl and scripts/eco_estimate.tcl, after the
# routed top, its constraints and its parasitics are read. Only spare cells
# and existing pins are rewired: no cell is added, moved, resized or
# removed. The caller holds block, changed_nets and used_spares; this
# script also names the mask's flops and the clip-stage flops for the
# estimate's groups.
set eco_mask_flops {}
set eco_clip_flops {}

# A changed net longer than 40 um starts at a spare repeater and gets one
# more about every repeat_um. The repeaters are x2 and x4 buffers, which
# drive that length well within the slew limit.
set repeat_um 90.0

# ============================================================================
# Lookups and wiring
# ============================================================================

source [file join [file dirname [info script]] spares.tcl]

# AND of two nets on an AND2, or on an AND-OR cell whose OR inputs stay tied
# low. AO21 cells, which the read data need, serve only where no other is
# within 15 um.
proc spare_and {spot name a b} {
  set families {AND2x2 AO22x1}
  set nearest [nearest_spare $families $spot]
  if {$nearest eq "" || [distance [centre_of $nearest] $spot] > 8.0} {
    set families {AND2x2 AO22x1 AO21x1}
  }
  set gate [take_spare $families $spot]
  if {[string match AND2* [[$gate getMaster] getName]]} {
    set pins {A B}
  } else {
    set pins {A1 A2}
  }
  rewire $gate [lindex $pins 0] $a
  rewire $gate [lindex $pins 1] $b
  set out [new_net $name]
  rewire $gate Y $out
  return $out
}

# Carries NET from FROM to TO through spare repeaters, one at the start and
# one about every repeat_um after it. Inverters serve where no buffer is
# within 50 um, and a last inverter restores the sense. Returns the net at
# TO.
proc repeat_net {net from to name} {
  set length [distance $from $to]
  if {$length <= 40.0} {
    return $net
  }
  set count [expr {int(ceil($length / $::repeat_um))}]
  set inverted 0
  for {set step 0} {$step < $count} {incr step} {
    set share [expr {double($step) / $count}]
    set spot [list [expr {[lindex $from 0] + ([lindex $to 0] - [lindex $from 0]) * $share}] \
                   [expr {[lindex $from 1] + ([lindex $to 1] - [lindex $from 1]) * $share}]]
    set buffer ""
    foreach families {{BUFx4 BUFx2} {INVx2} {INVx1}} {
      set buffer [nearest_spare $families $spot]
      if {$buffer ne "" && [distance [centre_of $buffer] $spot] <= 50.0} break
    }
    set buffer [take_spare $families $spot]
    rewire $buffer A $net
    set net [new_net ${name}_$step]
    rewire $buffer Y $net
    if {[string match INV* [[$buffer getMaster] getName]]} {
      set inverted [expr {!$inverted}]
    }
  }
  if {$inverted} {
    set net [spare_gate {INVx2 INVx1} $to ${name}_sense [list A $net]]
  }
  return $net
}

# The next value of a register whose D is reached through a chain of hold
# buffers, taken after COUNT buffers of that chain, with a spare inverter
# beside it, an x1 where one stands within 8 um. Paths from the hclk
# payload into core_clk registers meet in shift mode on one clock, where
# the hclk tree runs about 100 ps ahead, and the flow gave its own such
# paths these buffers, which a metal-only change cannot add.
proc held_next_n {register count name} {
  set net [pin_net $register D]
  set chain {}
  while 1 {
    set driver [[$net getFirstOutput] getInst]
    if {![regexp {^BUF} [[$driver getMaster] getName]]} break
    set chain [linsert $chain 0 $net]
    set net [pin_net $driver A]
  }
  if {[llength $chain] == 0 || [llength $chain] < $count} {
    utl::error FLW 968 "frz_mask.tcl: fewer than $count hold buffers drive [$register getName]/D"
  }
  utl::info FLW 972 "frz_mask.tcl: next value of [$register getName] taken after $count of [llength $chain] hold buffers"
  set net [expr {$count ? [lindex $chain [expr {$count - 1}]] : [pin_net [[[lindex $chain 0] getFirstOutput] getInst] A]}]
  set spot [centre_of [[$net getFirstOutput] getInst]]
  set families {INVx1}
  set nearest [nearest_spare $families $spot]
  if {$nearest eq "" || [distance [centre_of $nearest] $spot] > 8.0} {
    set families {INVx1 INVx2}
  }
  return [spare_gate $families $spot $name [list A $net]]
}

# ============================================================================
# Read data plan
# ============================================================================

# The D of each read data register is driven by an AND-OR or OR gate of the
# read multiplexer, directly or through hold buffers. The mask joins one
# AND term of that gate, the one whose inputs have the most slack: each
# input of the term is ORed with the read term, since
# (a | r) & (b | r) = a & b | r, and the gate's paths through its other
# terms stay as they are. Where every term holds the register's tightest
# input, the read term joins at D instead.
proc and_terms {master} {
  set letters {A B C D E F}
  set family [lindex [split $master _] 0]
  set terms {}
  if {[regexp {^AO(\d+)x} $family -> sizes]} {
    foreach size [split $sizes ""] letter $letters {
      if {$size eq ""} break
      if {$size == 1} {
        lappend terms [list $letter]
      } else {
        set pins {}
        for {set index 1} {$index <= $size} {incr index} {
          lappend pins $letter$index
        }
        lappend terms $pins
      }
    }
  } elseif {[regexp {^OR(\d)x} $family -> count]} {
    foreach letter [lrange $letters 0 [expr {$count - 1}]] {
      lappend terms [list $letter]
    }
  }
  return $terms
}

proc pin_slack {inst pin} {
  get_property [get_pins "[$inst getName]/$pin"] slack_max
}

# The gate of the read multiplexer that drives a register's D, through the
# register's hold buffers if it has any, and the net that it drives
proc read_gate {rdata} {
  set net [pin_net $rdata D]
  while 1 {
    set driver [[$net getFirstOutput] getInst]
    if {[llength [$net getITerms]] != 2} {
      return [list "" $net]
    }
    if {![regexp {^BUF} [[$driver getMaster] getName]]} {
      return [list $driver $net]
    }
    set net [pin_net $driver A]
  }
}

proc plan_rdata_terms {} {
  set terms {}
  for {set bit 0} {$bit < 8} {incr bit} {
    set rdata  [register_inst "u_ahb.u_regbus.rdata\[$bit\]"]
    set driver [lindex [read_gate $rdata] 0]
    set d_slack [pin_slack $rdata D]
    set best_term {}
    set best_slack $d_slack
    if {$driver ne ""} {
      foreach term [and_terms [[$driver getMaster] getName]] {
        set term_slack [tcl::mathfunc::min {*}[lmap pin $term {pin_slack $driver $pin}]]
        if {$term_slack > $best_slack} {
          set best_term $term
          set best_slack $term_slack
        }
      }
    }
    lappend terms $best_term
    utl::info FLW 970 [format "frz_mask.tcl: rdata\[%d\] D %.1f ps, term {%s} %.1f ps" $bit $d_slack $best_term $best_slack]
  }
  return $terms
}

# ============================================================================
# Clip-stage flops
# ============================================================================

# The event start reads u_snap.clipped, the OR of the 16 asm_clip registers
# built by synthesis from AND gates of their QN. Its leaves move to 16
# clip-stage flops, each loading its asm_clip register's own next value
# under the mask bit of its lane, so that the cone, its buffers and the
# gate enables stay as routed. Each leaf pin is found by tracing the cone's
# inputs back through buffers to an asm_clip register.
set clip_regs {}
for {set sample 0} {$sample < 16} {incr sample} {
  lappend clip_regs [register_inst "u_assemble.asm_clip\[$sample\]"]
}

proc cone_leaves {clipped clip_regs} {
  set leaves {}
  set cone [list $clipped]
  for {set index 0} {$index < [llength $cone] && $index < 64} {incr index} {
    set driver [[[lindex $cone $index] getFirstOutput] getInst]
    foreach iterm [$driver getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set net [$iterm getNet]
      set source $net
      set source_driver [[$source getFirstOutput] getInst]
      while {[regexp {^BUF} [[$source_driver getMaster] getName]]} {
        set source [pin_net $source_driver A]
        set source_driver [[$source getFirstOutput] getInst]
      }
      set sample [lsearch -exact $clip_regs $source_driver]
      if {$sample >= 0} {
        lappend leaves [list $sample $driver [[$iterm getMTerm] getName]]
        continue
      }
      if {[regexp {^(INV|BUF|SDFH|DFF)} [[$driver getMaster] getName]]} {
        utl::error FLW 963 "frz_mask.tcl: cone of [$clipped getName] holds [$driver getName], not an AND or NAND"
      }
      lappend cone $net
    }
  }

  # A cone gate that also feeds other logic would carry the mask there
  foreach net [lrange $cone 1 end] {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [lsearch -exact $cone [pin_net [$iterm getInst] Y]] < 0} {
        utl::error FLW 964 "frz_mask.tcl: [$net getName] leaves the cone of [$clipped getName]"
      }
    }
  }
  if {[llength $leaves] != 16} {
    utl::error FLW 965 "frz_mask.tcl: [llength $leaves] leaves in the cone of [$clipped getName], expected 16"
  }
  return $leaves
}

set leaves [cone_leaves [net_of u_snap.clipped] $clip_regs]

# Each clip-stage flop is the spare flop of core_clk nearest to its leaf
# whose clock arrives no later than its asm_clip register's. The earliest
# registers choose first, as they have the fewest candidates. The mask's
# own flops come from the register block's cluster, 150 um away, and are
# left out here.
proc plan_clip_flops {leaves clip_regs} {
  set order {}
  foreach leaf $leaves {
    lassign $leaf sample gate pin
    lappend order [list $sample [clock_arrival [lindex $clip_regs $sample]] $gate $pin]
  }
  set chosen {}
  foreach entry [lsort -real -index 1 $order] {
    lassign $entry sample arrival gate pin
    set leaf_spot [centre_of $gate]
    set best ""
    set best_distance 0
    foreach inst [[ord::get_db_block] getInsts] {
      set name [$inst getName]
      if {![string match spare_*_dff_* $name] || [string match spare_hub_regbus_* $name]} continue
      if {[dict exists $chosen $name]} continue
      if {![string match *core_clock [[pin_net $inst CLK] getName]]} continue
      if {[clock_arrival $inst] > $arrival} continue
      set flop_distance [distance [centre_of $inst] $leaf_spot]
      if {$best eq "" || $flop_distance < $best_distance} {
        set best $inst
        set best_distance $flop_distance
      }
    }
    if {$best eq ""} {
      utl::error FLW 966 "frz_mask.tcl: no spare flop clocked by $arrival ps or earlier for asm_clip\[$sample\]"
    }
    dict set chosen [$best getName] $sample
    utl::info FLW 967 [format "frz_mask.tcl: asm_clip\[%d\] clock %.1f ps, %s clock %.1f ps, %.1f um from %s/%s" \
                         $sample $arrival [$best getName] [clock_arrival $best] $best_distance [$gate getName] $pin]
  }
  set flops [lrepeat 16 ""]
  dict for {name sample} $chosen {
    lset flops $sample $name
  }
  return [list [dict keys $chosen] $flops]
}

# ============================================================================
# Plan
# ============================================================================

# The choices that rest on timing, the read data terms, the clip-stage
# flops and the order of the written data's taps, are made from the routed top's slack and clock arrivals
# at SS in the functional mode, before any change, and kept in ECO_PLAN.
# A session of another corner or mode, and the layout session, read them
# from there, so that every session maps alike.
if {[info exists ::env(ECO_PLAN)] && [file exists $::env(ECO_PLAN)]} {
  source $::env(ECO_PLAN)
  utl::info FLW 971 "frz_mask.tcl: plan read from $::env(ECO_PLAN)"
} else {
  set plan_rdata [plan_rdata_terms]
  set plan_data_order [lsort -command {apply {{a b} {
    expr {[pin_slack [register_inst "u_ahb.u_regbus.access_wdata\[$a\]"] D] <
          [pin_slack [register_inst "u_ahb.u_regbus.access_wdata\[$b\]"] D] ? -1 : 1}}}} {0 1 2 3 4 5 6 7}]
  lassign [plan_clip_flops $leaves $clip_regs] plan_clip_order plan_clip_flops
  if {[info exists ::env(ECO_PLAN)]} {
    set channel [open $::env(ECO_PLAN) w]
    puts $channel "# ECO plan written by frz_mask.tcl at SS in the functional mode"
    puts $channel [list set plan_rdata $plan_rdata]
    puts $channel [list set plan_clip_order $plan_clip_order]
    puts $channel [list set plan_clip_flops $plan_clip_flops]
    puts $channel [list set plan_data_order $plan_data_order]
    close $channel
  }
}

# ============================================================================
# Sources
# ============================================================================

set reg_state   [lmap bit {0 1 2} {register_inst "u_ahb.u_regbus.state\[$bit\]"}]
set reg_request [register_inst u_ahb.u_regbus.u_req_sync.q]
set reg_lane    [register_inst u_ahb.payload_lane]
set reg_write   [register_inst u_ahb.payload_write]
set reg_offset  [lmap bit {0 1} {register_inst "u_ahb.payload_reg\[$bit\]"}]
set reg_reset   [register_inst core_rst_top_n]

# Every register drives QN only: each net below is the inverted register
set state_n   [lmap reg $reg_state {pin_net $reg QN}]
set request_n [pin_net $reg_request QN]
set lane_n    [pin_net $reg_lane QN]
set write_n   [pin_net $reg_write QN]
set offset_n  [lmap reg $reg_offset {pin_net $reg QN}]

# ============================================================================
# Access decode
# ============================================================================

# Status access to offset 0xC in IDLE with the request seen: IDLE is state
# 1, payload_reg[1:0] = 3 and payload_lane low. The decode stands among the
# state, request and payload registers at the west end, on the one cluster
# there, which has a gate of each kind: every register QN takes one short
# branch, and the payload's paths to the read data stay short.
set decode_spot [centroid [lmap reg [concat $reg_state $reg_request $reg_lane $reg_offset] {centre_of $reg}]]
set offset_c     [spare_gate NOR2x1 $decode_spot frz_mask_offset_c \
                    [list A [lindex $offset_n 0] B [lindex $offset_n 1]]]
set state_low    [spare_gate AO21x1 $decode_spot frz_mask_state_low \
                    [list A1 [lindex $state_n 1] A2 [lindex $state_n 2]]]
set lane_state   [spare_gate AO22x1 $decode_spot frz_mask_lane_state [list A1 $state_low A2 $lane_n]]
set access_high  [spare_gate AND2x2 $decode_spot frz_mask_access_high [list A $offset_c B $lane_state]]
set idle_n       [spare_gate OR2x2 $decode_spot frz_mask_idle_n [list A [lindex $state_n 0] B $request_n]]
set idle_request [spare_gate {INVx1 INVx2} $decode_spot frz_mask_idle_request [list A $idle_n]]
set access_n     [spare_gate NAND2x1 $decode_spot frz_mask_access_n \
                    [list A $idle_request B $access_high]]

# The written data's taps take the inverters nearest to their chains before
# any other gate here, the chains with the least setup slack first, so that
# those carry the shortest branches
set data_n [lrepeat 8 ""]
foreach bit $plan_data_order {
  lset data_n $bit [held_next_n [register_inst "u_ahb.u_regbus.access_wdata\[$bit\]"] 1 frz_mask_data_n_$bit]
}

# The write qualifier stands by payload_write, whose QN feeds the read
# data's tight paths and so takes only short branches here. The read term
# passes two buffers, which drive its 15 loads and hold its paths from the
# hclk payload in shift mode. The write term reads the next value of
# access_wdata's neighbour access_write instead, for the same reason: it
# equals payload_write whenever the mask is written, and the reset clears
# the mask in any other case.
set write_spot [centre_of $reg_write]
set access_n_west [repeat_net $access_n $decode_spot $write_spot frz_mask_access_west]
set access       [spare_gate {INVx1 INVx2} $write_spot frz_mask_access [list A $access_n_west]]
set read_early   [spare_and $write_spot frz_mask_read_early $access $write_n]
set read_late    [spare_gate {BUFx2 BUFx4} $write_spot frz_mask_read_late [list A $read_early]]
set read_mask    [spare_gate {BUFx2 BUFx4} $write_spot frz_mask_read [list A $read_late]]
set write_late_n [held_next_n [register_inst u_ahb.u_regbus.access_write] 0 frz_mask_write_late_n]
set write_late_n [repeat_net $write_late_n $decode_spot $write_spot frz_mask_write_west]
set write_mask   [spare_gate NOR2x1 $write_spot frz_mask_write [list A $access_n_west B $write_late_n]]
set keep_mask    [spare_gate OR2x2 $write_spot frz_mask_keep [list A $access_n_west B $write_late_n]]

# ============================================================================
# Mask register
# ============================================================================

# The reset comes from the synchronous reset's buffer tree: its nearest net
# in the sense of core_rst_top_n's QN (high in reset)
proc reset_tap {register spot} {
  set queue [list [list [pin_net $register QN] 0]]
  set best ""
  set best_distance 0
  while {[llength $queue]} {
    lassign [lindex $queue 0] net inverted
    set queue [lrange $queue 1 end]
    set driver [[$net getFirstOutput] getInst]
    if {!$inverted} {
      set tap_distance [distance [centre_of $driver] $spot]
      if {$best eq "" || $tap_distance < $best_distance} {
        set best $net
        set best_distance $tap_distance
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[regexp {^(BUF|INV)} $master]} {
        lappend queue [list [pin_net $load Y] [expr {[string match INV* $master] ? !$inverted : $inverted}]]
      }
    }
  }
  return $best
}

set mask_flops {}
set mask_n {}
set hub_spot [centroid [lmap bit {0 1 2 3 4 5 6 7} {centre_of [register_inst "u_ahb.payload_wdata\[$bit\]"]}]]
for {set bit 0} {$bit < 8} {incr bit} {
  set flop [take_spare SDFHx1 $hub_spot spare_hub_regbus_dff_*]
  lappend mask_flops $flop
  lappend eco_mask_flops [$flop getName]
  lappend mask_n [pin_net $flop QN]
}
set mask_spot [centroid [lmap flop $mask_flops {centre_of $flop}]]
set reset_net [reset_tap $reg_reset $mask_spot]
set reset_spot [centre_of [[$reset_net getFirstOutput] getInst]]
set reset_local [repeat_net $reset_net $reset_spot $mask_spot frz_mask_reset]

# Next value: the written data on a write, else the mask itself, cleared in
# reset. QN of the flop is the inverted mask, so the AND-OR gives the
# inverted next value and the NOR both restores it and applies the reset.
# The written data comes from the next value of access_wdata, which equals
# payload_wdata whenever the mask is written (IDLE with the request seen,
# out of reset), taken behind one of its hold buffers.
for {set bit 0} {$bit < 8} {incr bit} {
  set flop [lindex $mask_flops $bit]
  set spot [centre_of $flop]
  set next_n [spare_gate AO22x1 $spot frz_mask_next_n_$bit \
                [list A1 $write_mask A2 [lindex $data_n $bit] B1 $keep_mask B2 [lindex $mask_n $bit]]]
  set next   [spare_gate NOR2x1 $spot frz_mask_next_$bit [list A $next_n B $reset_local]]
  rewire $flop D $next
}

# Read data: the mask joins where the offset 0xC read selects it and the
# old logic gives 0, on the term of the plan above or at D
for {set bit 0} {$bit < 8} {incr bit} {
  set rdata  [register_inst "u_ahb.u_regbus.rdata\[$bit\]"]
  set driver [lindex [read_gate $rdata] 0]
  set best_term [lindex $plan_rdata $bit]
  set spot  [centre_of $rdata]
  set mask  [spare_gate {INVx1 INVx2} $spot frz_mask_$bit [list A [lindex $mask_n $bit]]]
  if {[llength $best_term]} {
    foreach pin $best_term {
      set joined [spare_gate AO21x1 [centre_of $driver] frz_mask_rdata_${bit}_$pin \
                    [list A1 $read_mask A2 $mask B [pin_net $driver $pin]]]
      rewire $driver $pin $joined
    }
    utl::info FLW 969 "frz_mask.tcl: rdata\[$bit\] takes the mask on [$driver getName]/[join $best_term ,]"
    continue
  }
  set read_d [spare_gate AO21x1 $spot frz_mask_rdata_$bit [list A1 $read_mask A2 $mask B [pin_net $rdata D]]]
  rewire $rdata D $read_d
}

# ============================================================================
# Clip stage
# ============================================================================

# The leaves move to the clip-stage flops' QN, repeated when far, in the
# order of the plan
set clip_flops [lmap name $plan_clip_flops {inst_of $name}]
set clip_ands  [lrepeat 16 ""]
foreach name $plan_clip_order {
  set flop [inst_of $name]
  lappend used_spares $name
  $flop setDoNotTouch 0
  lappend eco_clip_flops $name
  set sample [lsearch -exact $plan_clip_flops $name]
  set leaf [lsearch -inline -index 0 $leaves $sample]
  lassign $leaf sample gate pin
  set leaf_net [repeat_net [pin_net $flop QN] [centre_of $flop] [centre_of $gate] event_clip_leaf_$sample]
  rewire $gate $pin $leaf_net
}

# The mask's AND stands by each flop; the asm_clip register's next value
# reaches it, repeated where the register is far
for {set sample 0} {$sample < 16} {incr sample} {
  set flop [lindex $clip_flops $sample]
  set reg  [lindex $clip_regs $sample]
  set flop_spot [centre_of $flop]
  set data [repeat_net [pin_net $reg D] [centre_of $reg] $flop_spot event_clip_data_$sample]
  lset clip_ands $sample [list $data $flop]
}

# ============================================================================
# Freeze requests
# ============================================================================

# A lane's frz_req feeds only the freeze OR, through a chain of repair
# buffers and inverters from the lane's pin. The mask is applied at the end
# of the chain, beside the OR: an AND with the inverted mask where the chain
# keeps the request's sense, an OR with the mask where it inverts it.
set frz_ends {}
for {set lane 0} {$lane < 8} {incr lane} {
  set net [pin_net [inst_of u_lane$lane] frz_req]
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
        set next [pin_net $load Y]
        if {[string match INV* $master]} {
          set inverted [expr {!$inverted}]
        }
      }
    }
    if {$next eq ""} break
    set net $next
  }
  lappend frz_ends [list $net $inverted $loads]
}

# ============================================================================
# Mask bits to the clip stage and the freeze OR
# ============================================================================

# Each bit leaves its flop once and is repeated along the strip, first to
# its lane's freeze request gate, whose path through the freeze OR is the
# tighter, and from there to the middle of its lane's two clip-stage ANDs.
# The farthest lanes take their repeaters first.
set request_mask_n [lrepeat 8 ""]
foreach lane {7 6 5 4 3 2 1 0} {
  lassign [lindex $frz_ends $lane] request inverted loads
  set request_spot [centre_of [[lindex $loads 0] getInst]]
  set flop_spot [centre_of [lindex $mask_flops $lane]]
  set lane_mask_n [repeat_net [lindex $mask_n $lane] $flop_spot $request_spot frz_mask_request_$lane]
  lset request_mask_n $lane $lane_mask_n
  if {$inverted} {
    set lane_mask [spare_gate {INVx1 INVx2} $request_spot frz_req_mask_$lane [list A $lane_mask_n]]
    set masked [spare_gate OR2x2 $request_spot frz_req_masked_$lane [list A $request B $lane_mask]]
  } else {
    set masked [spare_and $request_spot frz_req_masked_$lane $request $lane_mask_n]
  }
  foreach iterm $loads {
    rewire [$iterm getInst] [[$iterm getMTerm] getName] $masked
  }
}

foreach lane {0 1 2 3 4 5 6 7} {
  lassign [lindex $frz_ends $lane] request inverted loads
  set request_spot [centre_of [[lindex $loads 0] getInst]]
  set even_spot [centre_of [lindex $clip_flops [expr {2 * $lane}]]]
  set odd_spot  [centre_of [lindex $clip_flops [expr {2 * $lane + 1}]]]
  set clip_mask_n [repeat_net [lindex $request_mask_n $lane] $request_spot \
                     [centroid [list $even_spot $odd_spot]] frz_mask_clip_$lane]
  foreach sample [list [expr {2 * $lane}] [expr {2 * $lane + 1}]] {
    lassign [lindex $clip_ands $sample] data flop
    set masked [spare_and [centre_of $flop] event_clip_next_$sample $data $clip_mask_n]
    rewire $flop D $masked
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
set changed_nets [lsort -unique $changed_nets]
utl::info FLW 960 "frz_mask.tcl: [llength $used_spares] spares used, [llength $changed_nets] nets changed"
