# ============================================================================
# clock_report.tcl    Clock insertion delay and skew at the registers
# ============================================================================

set level  $::env(LEVEL)
set corner $::env(CORNER)
set failures {}

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {text} {
  global failures
  lappend failures $text
}

proc say {text} {
  global report
  puts $report $text
  puts $text
}

proc check_files {files} {
  foreach file $files {
    if {![file isfile $file]} {
      puts "clock_report: FAIL missing input $file"
      exit 1
    }
  }
}

set spef_file [env_or SPEF_FILE ""]
check_files [concat $::env(LEF_FILES) $::env(LIB_FILES) $::env(DEF_FILE) $::env(SDC_FILE) $spef_file]

# ============================================================================
# Design
# ============================================================================

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_def $::env(DEF_FILE)
set clock_tree_built 1
read_sdc $::env(SDC_FILE)

# Insertion and skew are taken from nominal propagated arrivals, because the
# derates are carried in the timing budgets and not in the skew
unset_timing_derate
set_propagated_clock [all_clocks]

if {$spef_file ne ""} {
  read_spef $spef_file
  set parasitics "spef"
} else {
  check_files $::env(RC_FILE)
  source $::env(RC_FILE)
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

file mkdir [file dirname $::env(REPORT_FILE)]
set report [open $::env(REPORT_FILE) w]
say "clock_report level $level corner $corner parasitics $parasitics"

# ============================================================================
# Arrivals at the registers
# ============================================================================

proc is_block {pin} {
  set inst [sta::sta_to_db_inst [$pin instance]]
  expr {[[$inst getMaster] isBlock]}
}

# Rising-edge registers of one clock, macros left out. Returns
# {count min max min_pin max_pin macros}, arrivals in ps from the clock edge.
proc register_arrivals {clock} {
  set edge [sta::time_sta_ui [lindex [$clock waveform] 0]]
  set count 0
  set low  ""
  set high ""
  set low_pin  ""
  set high_pin ""
  set macros 0
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {[is_block $pin]} {
      incr macros
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
      fail "[get_name $clock]: no arrival at [get_full_name $pin]"
      continue
    }
    set early [expr {$early - $edge}]
    set late  [expr {$late - $edge}]
    incr count
    if {$low eq "" || $early < $low} {
      set low $early
      set low_pin [get_full_name $pin]
    }
    if {$high eq "" || $late > $high} {
      set high $late
      set high_pin [get_full_name $pin]
    }
  }
  return [list $count $low $high $low_pin $high_pin $macros]
}

proc limits_of {name clock} {
  set limits [env_or $name ""]
  if {[llength $limits] % 3 != 0} {
    fail "$name is not a list of clock, insertion and skew"
    return {}
  }
  foreach {limit_clock insertion skew} $limits {
    if {$limit_clock eq $clock} {
      return [list $insertion $skew]
    }
  }
  return {}
}

proc judge {label clock count low high limits} {
  global corner
  set skew [expr {$high - $low}]
  set verdict "INFO"
  set limit_insertion "-"
  set limit_skew "-"
  if {[llength $limits] == 2} {
    lassign $limits limit_insertion limit_skew
    set verdict "PASS"
    if {$high > $limit_insertion || $skew > $limit_skew} {
      set verdict "FAIL"
    }
  }
  say [format "%s %s corner %s registers %d insertion_min_ps %.1f insertion_max_ps %.1f skew_ps %.1f limit_insertion_ps %s limit_skew_ps %s %s" \
         $label $clock $corner $count $low $high $skew $limit_insertion $limit_skew $verdict]
  if {$verdict eq "FAIL"} {
    fail [format "%s %s at %s: insertion %.1f ps (limit %s), skew %.1f ps (limit %s)" \
            $label $clock $corner $high $limit_insertion $skew $limit_skew]
  }
}

set measured {}
foreach clock [all_clocks] {
  if {[$clock is_virtual]} {
    continue
  }
  set name [get_name $clock]
  lassign [register_arrivals $clock] count low high low_pin high_pin macros
  if {$count == 0} {
    if {[llength [limits_of CLOCK_LIMITS $name]] || [llength [limits_of ACROSS_LIMITS $name]]} {
      fail "$name: no registers"
    }
    continue
  }
  dict set measured $name [list $count $low $high]
  judge "clock" $name $count $low $high [limits_of CLOCK_LIMITS $name]
  say "  earliest $low_pin"
  say "  latest   $high_pin"
  if {$macros} {
    say "  macro clock pins left out: $macros"
  }
}

foreach {name insertion skew} [env_or CLOCK_LIMITS ""] {
  if {![dict exists $measured $name] && [llength [get_clocks -quiet $name]] == 0} {
    fail "$name: no such clock"
  }
}

# ============================================================================
# Across the levels
# ============================================================================

# A block's own report gives its internal insertion, which is added to the
# arrival at the block's clock pin
proc block_insertion {file clock} {
  global corner
  if {![file isfile $file]} {
    fail "missing block report $file"
    return {}
  }
  set channel [open $file r]
  set text [read $channel]
  close $channel
  set pattern "(?n)^clock $clock corner (\\S+) registers (\\d+) insertion_min_ps (\\S+) insertion_max_ps (\\S+) skew_ps"
  set matches [regexp -all -inline $pattern $text]
  if {[llength $matches] != 5} {
    fail "$file has no single line for clock $clock"
    return {}
  }
  lassign $matches line block_corner count low high
  if {$block_corner ne $corner} {
    fail "$file is for corner $block_corner, not $corner"
    return {}
  }
  if {![string is double -strict $low] || ![string is double -strict $high]} {
    fail "$file: unparsed line: $line"
    return {}
  }
  return [list $count $low $high]
}

set across [env_or ACROSS_LIMITS ""]
if {[llength $across]} {
  set master    $::env(BLOCK_MASTER)
  set block_pin $::env(BLOCK_CLOCK_PIN)
  set blocks    [get_cells -hierarchical -filter "ref_name == $master"]
  if {[llength $blocks] == 0} {
    fail "no instances of $master"
  }
  foreach {name limit_insertion limit_skew} $across {
    if {![dict exists $measured $name]} {
      fail "$name: no registers at this level"
      continue
    }
    set inside [block_insertion $::env(BLOCK_REPORT) $name]
    if {![llength $inside]} {
      continue
    }
    lassign $inside block_count block_low block_high
    lassign [dict get $measured $name] count low high
    set edge [sta::time_sta_ui [lindex [[get_clocks $name] waveform] 0]]
    set pin_low ""
    set pin_high ""
    foreach block $blocks {
      set pin [get_pins -quiet [get_full_name $block]/$block_pin]
      if {[llength $pin] != 1} {
        fail "[get_full_name $block] has no pin $block_pin"
        continue
      }
      set early [get_property $pin arrival_min_rise]
      set late  [get_property $pin arrival_max_rise]
      if {![string is double -strict $early] || ![string is double -strict $late]} {
        fail "$name: no arrival at [get_full_name $pin]"
        continue
      }
      set early [expr {$early - $edge}]
      set late  [expr {$late - $edge}]
      say [format "block %s pin %s corner %s arrival_min_ps %.1f arrival_max_ps %.1f register_min_ps %.1f register_max_ps %.1f" \
             [get_full_name $block] $block_pin $corner $early $late [expr {$early + $block_low}] [expr {$late + $block_high}]]
      if {$pin_low eq "" || $early < $pin_low} {
        set pin_low $early
      }
      if {$pin_high eq "" || $late > $pin_high} {
        set pin_high $late
      }
      set low  [expr {min($low, $early + $block_low)}]
      set high [expr {max($high, $late + $block_high)}]
      incr count $block_count
    }
    if {$pin_low ne ""} {
      say [format "pins %s corner %s arrival_min_ps %.1f arrival_max_ps %.1f spread_ps %.1f" \
             $name $corner $pin_low $pin_high [expr {$pin_high - $pin_low}]]
    }
    judge "across" $name $count $low $high [list $limit_insertion $limit_skew]
  }
}

foreach text $failures {
  say "clock_report: FAIL $text"
}
if {[llength $failures]} {
  close $report
  exit 1
}
say "clock_report: PASS $level $corner"
close $report
