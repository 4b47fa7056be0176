# ============================================================================
# north_window.tcl    Setup and hold window at the lane's north inputs
# ============================================================================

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
    puts "north_window: FAIL $text"
  }
  exit [expr {[llength $failures] ? 1 : 0}]
}

proc is_time {value} {
  expr {[string is double -strict $value] && abs($value) < 1e30}
}

# ============================================================================
# Window table from the slack files of both corners
# ============================================================================

# Each north input's setup slack at SS and hold slack at FF, in each mode,
# against the sum and hold targets
if {[env_or WINDOW_TABLE ""] ne ""} {
  set sum_target  [env_or WINDOW_SUM_PS 10]
  set hold_target [env_or WINDOW_HOLD_PS 6]
  set slacks {}
  foreach file $::env(WINDOW_RESULTS) {
    if {![file isfile $file]} {
      fail "missing result $file"
      continue
    }
    set channel [open $file r]
    while {[gets $channel line] >= 0} {
      if {[regexp {^port (\S+) mode (\S+) corner (\S+) setup_ps (\S+) hold_ps (\S+)$} $line -> port mode corner setup hold]} {
        if {![is_time $setup] || ![is_time $hold]} {
          fail "$file: unparsed line: $line"
          continue
        }
        dict set slacks [list $mode $port] $corner [list $setup $hold]
      } elseif {[string match "port *" $line]} {
        fail "$file: unparsed line: $line"
      }
    }
    close $channel
  }
  if {[dict size $slacks] == 0} {
    fail "no north input slack read"
    finish
  }

  # Worst port of each mode and group
  set worst {}
  foreach key [dict keys $slacks] {
    lassign $key mode port
    set corners [dict get $slacks $key]
    if {![dict exists $corners SS] || ![dict exists $corners FF]} {
      fail "$mode $port: no slack at SS or at FF"
      continue
    }
    set setup [lindex [dict get $corners SS] 0]
    set hold  [lindex [dict get $corners FF] 1]
    set sum   [expr {$setup + $hold}]
    if {$sum < $sum_target || $hold < $hold_target} {
      fail [format "%s %s: setup %.1f ps at SS, hold %.1f ps at FF, window %.1f ps" $mode $port $setup $hold $sum]
    }
    regsub {\[.*} $port {} group
    set group_key [list $mode $group]
    if {![dict exists $worst $group_key] || $sum < [lindex [dict get $worst $group_key] 2]} {
      dict set worst $group_key [list $port $setup $sum $hold]
    }
    if {![dict exists $worst [list $mode hold_$group]] || $hold < [lindex [dict get $worst [list $mode hold_$group]] 3]} {
      dict set worst [list $mode hold_$group] [list $port $setup $sum $hold]
    }
  }

  set lines {}
  lappend lines ".. [string repeat = 75]"
  lappend lines ".. north_window.rst    Lane north input window"
  lappend lines ".. [string repeat = 75]"
  lappend lines ""
  lappend lines "Each row gives the port of its group with the narrowest window, setup at SS"
  lappend lines "plus hold at FF, in the lane's own timing with its port budgets."
  lappend lines ""
  set rule "=====  ==========  ===============  ========  ========  ========  ======"
  lappend lines $rule
  lappend lines "Mode   Group       Port             Setup SS  Hold FF   Window    Result"
  lappend lines $rule
  foreach key [lsort [dict keys $worst]] {
    lassign $key mode group
    if {[string match hold_* $group]} continue
    lassign [dict get $worst $key] port setup sum hold
    set result [expr {$sum >= $sum_target && $hold >= $hold_target ? "pass" : "FAIL"}]
    lappend lines [format "%-5s  %-10s  %-15s  %8.1f  %8.1f  %8.1f  %s" $mode $group $port $setup $hold $sum $result]
  }
  lappend lines $rule
  lappend lines ""
  foreach mode [lsort -unique [lmap key [dict keys $worst] {lindex $key 0}]] {
    set least ""
    foreach key [dict keys $worst] {
      if {[lindex $key 0] ne $mode || ![string match hold_* [lindex $key 1]]} continue
      set row [dict get $worst $key]
      if {$least eq "" || [lindex $row 3] < [lindex $least 3]} {
        set least $row
      }
    }
    lappend lines [format "Least hold at FF in %s: %.1f ps at %s." $mode [lindex $least 3] [lindex $least 0]]
  }
  lappend lines ""
  lappend lines "Targets: window at least $sum_target ps and hold at FF at least $hold_target ps at every port."
  file mkdir [file dirname $::env(WINDOW_TABLE)]
  set channel [open $::env(WINDOW_TABLE) w]
  puts $channel [join $lines "\n"]
  close $channel
  puts [join $lines "\n"]
  if {[llength $failures] == 0} {
    puts "north_window: PASS [dict size $slacks] north inputs in [llength [lsort -unique [lmap key [dict keys $slacks] {lindex $key 0}]]] modes"
  }
  finish
}

# ============================================================================
# Slack of each north input, one mode and corner
# ============================================================================

set mode   $::env(MODE)
set corner $::env(CORNER)
foreach file [concat $::env(LIB_FILES) $::env(NETLIST) $::env(SPEF) $::env(SDC_FILE)] {
  if {![file isfile $file]} {
    fail "missing input $file"
    finish
  }
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design orr_lane
read_spef $::env(SPEF)
set clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set north_inputs {core_rst_n frz_hold nbr_data* snap_take snap_load snap_rdata* reg_sel reg_wr reg_addr* reg_wdata*}
set out [open $::env(OUT_FILE) w]
set timed 0
# An unread input (reg_wdata above bit 19) has no load and is listed as
# untimed
foreach port [get_ports $north_inputs] {
  set loads [get_pins -quiet -of_objects [get_nets -quiet [get_full_name $port]] -filter "direction == input"]
  set setup [get_property $port slack_max]
  set hold  [get_property $port slack_min]
  if {[llength $loads] == 0 || ![is_time $setup] || ![is_time $hold]} {
    puts $out "untimed [get_full_name $port] mode $mode corner $corner"
    continue
  }
  puts $out [format "port %s mode %s corner %s setup_ps %.1f hold_ps %.1f" [get_full_name $port] $mode $corner $setup $hold]
  incr timed
}
close $out
if {$timed == 0} {
  fail "$mode $corner: no north input is timed"
}
puts "north_window: $timed north inputs timed in $mode at $corner"
finish
