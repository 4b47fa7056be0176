# ============================================================================
# rearm.tcl    Rollback re-armed at phase 9, on spare cells
# ============================================================================

# Sourced by flow/eco/route.tcl and scripts/eco_estimate.tcl on the routed
# top of ECO 1.2.1. The rollback phase counter's last-phase decode moves
# from phase 8 to phase 9, and the counter's next-state logic, which
# synthesis merged with that decode, follows. One spare gate and four
# rewired pins; no cell is added, moved, resized or removed.
set eco_mask_flops {}
set eco_clip_flops {}

source [file join [file dirname [info script]] spares.tcl]

# ============================================================================
# Lookups
# ============================================================================

# The gate that drives NET, behind any buffers
proc gate_behind {net} {
  set driver [$net getFirstOutput]
  while {$driver ne "NULL" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    set net [pin_net [$driver getInst] A]
    set driver [$net getFirstOutput]
  }
  if {$driver eq "NULL"} {
    utl::error FLW 973 "rearm.tcl: no driver of [$net getName]"
  }
  return [$driver getInst]
}

proc family {inst} {
  lindex [split [[$inst getMaster] getName] _] 0
}

# The one input pin of GATE whose driver, behind buffers, is of a family
# that matches PATTERN
proc input_from {gate pattern} {
  set found {}
  foreach iterm [$gate getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    if {[regexp $pattern [family [gate_behind [$iterm getNet]]]]} {
      lappend found [[$iterm getMTerm] getName]
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 974 "rearm.tcl: [llength $found] inputs of [$gate getName] from $pattern"
  }
  return [lindex $found 0]
}

proc expect_family {inst pattern what} {
  if {![regexp $pattern [family $inst]]} {
    utl::error FLW 975 "rearm.tcl: $what is [$inst getName] ([family $inst]), not $pattern"
  }
  utl::info FLW 976 "rearm.tcl: $what is [$inst getName] ([family $inst])"
}

# ============================================================================
# Counter
# ============================================================================

# Every register drives QN only, so each phase bit also has an inverter
# that gives its true value
set phase_regs [lmap bit {0 1 2 3} {register_inst "u_snap.roll_phase\[$bit\]"}]
set busy_reg   [register_inst u_snap.rollback_busy]
set phase_n    [lmap reg $phase_regs {pin_net $reg QN}]

proc true_value {net_n} {
  set found {}
  foreach iterm [$net_n getITerms] {
    if {[$iterm isInputSignal] && [regexp {^INV} [family [$iterm getInst]]]} {
      lappend found [pin_net [$iterm getInst] Y]
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 977 "rearm.tcl: [llength $found] inverters on [$net_n getName]"
  }
  return [lindex $found 0]
}

set phase_1 [true_value [lindex $phase_n 1]]

# The last-phase decode is an OR3 of (phase 0 | phase 1), phase 2 and the
# inverted phase 3, high in every phase but 8. It feeds the busy register's
# next value through an AO21 with the event, whose output is the counter's
# run condition (busy and not last, or an event).
set busy_and     [gate_behind [pin_net $busy_reg D]]
set run_or_event [gate_behind [pin_net $busy_and [input_from $busy_and {^AO21}]]]
expect_family $run_or_event {^AO21} "busy next value"
set decode       [gate_behind [pin_net $run_or_event [input_from $run_or_event {^OR3}]]]
expect_family $decode {^OR3} "last-phase decode"
set decode_pin   [input_from $decode {^OR2}]
expect_family [gate_behind [pin_net $decode $decode_pin]] {^OR2} "decode of phases 0 and 1"
set run_net      [pin_net $run_or_event Y]

# Bit 3 counts through an XOR of the carry and an AO32 that holds the
# phase-8 decode; bit 1 counts through an AND4 whose enable is the
# inverted hold condition, which also holds that decode.
set bit3_gate [gate_behind [pin_net [lindex $phase_regs 3] D]]
expect_family $bit3_gate {^AO32} "bit 3 next value"
set bit3_xor  [gate_behind [pin_net $bit3_gate [input_from $bit3_gate {^XOR2}]]]
expect_family $bit3_xor {^XOR2} "bit 3 carry"
set bit3_last [input_from $bit3_xor {^AO32}]
set bit3_busy {}
foreach iterm [$bit3_gate getITerms] {
  if {![$iterm isInputSignal]} continue
  set source [gate_behind [$iterm getNet]]
  if {[regexp {^INV} [family $source]] && [pin_net $source A] eq [pin_net $busy_reg QN]} {
    lappend bit3_busy [[$iterm getMTerm] getName]
  }
}
if {[llength $bit3_busy] != 1} {
  utl::error FLW 979 "rearm.tcl: [llength $bit3_busy] busy terms on [$bit3_gate getName]"
}

set bit1_gate [gate_behind [pin_net [lindex $phase_regs 1] D]]
expect_family $bit1_gate {^AO21} "bit 1 next value"
set bit1_and  [gate_behind [pin_net $bit1_gate [input_from $bit1_gate {^AND4}]]]
expect_family $bit1_and {^AND4} "bit 1 count term"
set bit1_hold [input_from $bit1_and {^INV}]

# ============================================================================
# Change
# ============================================================================

# The decode takes (not phase 0 | phase 1) in place of (phase 0 | phase 1)
# and so is high in every phase but 9. The spare stands by the decode.
set decode_spot [centre_of $decode]
set nine_low [spare_gate {OR2x2} $decode_spot rearm_decode_low [list A [lindex $phase_n 0] B $phase_1]]
rewire $decode $decode_pin $nine_low

# Bit 3 counts from the inverted phase 3 alone, so phase 8 counts on to 9,
# and both count terms take the run condition, which ends the count at 9
rewire $bit3_xor $bit3_last [lindex $phase_n 3]
rewire $bit3_gate $bit3_busy $run_net
rewire $bit1_and $bit1_hold $run_net

set changed_nets [lsort -unique $changed_nets]
utl::info FLW 978 "rearm.tcl: [llength $used_spares] spares used, [llength $changed_nets] nets changed"
