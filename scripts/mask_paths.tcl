# ============================================================================
# mask_paths.tcl    Slack on the paths of the freeze mask change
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
    puts "mask_paths: FAIL $text"
  }
  exit [expr {[llength $failures] ? 1 : 0}]
}

# ============================================================================
# Table of every mode and corner
# ============================================================================

# Rows come from the result files of the sessions below. The margin holds at
# the slow corner in the functional mode, where the change must fit.
if {[env_or MASK_TABLE ""] ne ""} {
  set margin [env_or MASK_MARGIN_PS 40]
  set rows {}
  foreach file $::env(MASK_RESULTS) {
    if {![file isfile $file]} {
      fail "missing result $file"
      continue
    }
    set channel [open $file r]
    set count 0
    while {[gets $channel line] >= 0} {
      if {[regexp {^path (\S+) mode (\S+) corner (\S+) setup_ps (\S+) hold_ps (\S+) endpoint (\S+)$} $line -> group mode corner setup hold endpoint]} {
        if {![string is double -strict $setup] || ![string is double -strict $hold]} {
          fail "$file: unparsed line: $line"
          continue
        }
        lappend rows [list $group $mode $corner $setup $hold $endpoint]
        incr count
      } elseif {[string match "path *" $line]} {
        fail "$file: unparsed line: $line"
      }
    }
    close $channel
    if {$count == 0} {
      fail "$file holds no path"
    }
  }

  set lines {}
  lappend lines ".. [string repeat = 75]"
  lappend lines ".. mask_paths.rst    Slack on the paths of the freeze mask"
  lappend lines ".. [string repeat = 75]"
  lappend lines ""
  lappend lines "Each row gives the worst setup and hold slack of one group of paths, from"
  lappend lines "the sign-off netlist and parasitics of the top with the lane views."
  lappend lines ""
  set rule "=========================  =====  ======  ========  =======  ======================================"
  lappend lines $rule
  lappend lines "Paths                      Mode   Corner  Setup ps  Hold ps  Worst setup endpoint"
  lappend lines $rule
  foreach row $rows {
    lassign $row group mode corner setup hold endpoint
    set note ""
    if {$mode eq "func" && $corner eq "SS" && $setup < $margin} {
      fail [format "%s at %s %s: setup %.1f ps under the margin of %s ps" $group $mode $corner $setup $margin]
    }
    if {$setup < 0 || $hold < 0} {
      fail [format "%s at %s %s: setup %.1f ps, hold %.1f ps" $group $mode $corner $setup $hold]
    }
    lappend lines [format "%-25s  %-5s  %-6s  %8.1f  %7.1f  %s" $group $mode $corner $setup $hold $endpoint]
  }
  lappend lines $rule
  lappend lines ""
  lappend lines "The margin of $margin ps applies to setup at SS in the functional mode."

  file mkdir [file dirname $::env(MASK_TABLE)]
  set channel [open $::env(MASK_TABLE) w]
  puts $channel [join $lines "\n"]
  close $channel
  puts [join $lines "\n"]
  if {[llength $failures] == 0} {
    puts "mask_paths: PASS [llength $rows] rows, setup at SS at least $margin ps"
  }
  finish
}

# ============================================================================
# Design
# ============================================================================

set mode   $::env(MODE)
set corner $::env(CORNER)

foreach file [concat $::env(LIB_FILES) $::env(TOP_NETLIST) $::env(TOP_SPEF) $::env(SDC_FILE)] {
  if {![file isfile $file]} {
    fail "missing input $file"
    finish
  }
}

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(TOP_NETLIST)
link_design orr_top
read_spef $::env(TOP_SPEF)

set clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# ============================================================================
# Path groups
# ============================================================================

proc cells_of {pattern} {
  set cells [get_cells -quiet $pattern]
  if {[llength $cells] == 0} {
    fail "no cell matches $pattern"
  }
  return $cells
}

proc data_pins {pattern} {
  set pins {}
  foreach cell [cells_of $pattern] {
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
      set name [get_property $pin lib_pin_name]
      if {$name in {D ENA}} {
        lappend pins $pin
      }
    }
  }
  if {[llength $pins] == 0} {
    fail "no data or enable pin on $pattern"
  }
  return $pins
}

set frz_req   [get_pins -quiet u_lane*/frz_req]
set freeze    [data_pins {u_freeze.frz_hold*}]
set clipped   [get_nets -quiet [env_or EVENT_NET u_snap.clipped]]
set staging   [data_pins {u_snap.ram_ce* u_snap.ram_we* u_snap.ram_addr*}]
set gates     [data_pins {u_snap.u_event_gate.u_icg u_snap.u_slot_gate.u_icg}]
set read_data [data_pins {u_ahb.u_regbus.rdata*}]

if {[llength $frz_req] != 8} {
  fail "[llength $frz_req] frz_req pins of the lanes, expected 8"
}
if {[llength $clipped] != 1} {
  fail "no net [env_or EVENT_NET u_snap.clipped]"
}
if {[llength $failures]} {
  finish
}

# One row a group: the worst path of each kind. A search frees the paths of
# the one before, so each path is read before the next search.
proc worst {group args} {
  set setup [find_timing_paths -path_delay max -group_path_count 1 {*}$args]
  if {[llength $setup] == 0} {
    fail "$group: no timed setup path"
    return
  }
  set setup_slack [get_property [lindex $setup 0] slack]
  set endpoint    [get_full_name [get_property [lindex $setup 0] endpoint]]
  set hold [find_timing_paths -path_delay min -group_path_count 1 {*}$args]
  if {[llength $hold] == 0} {
    fail "$group: no timed hold path"
    return
  }
  set hold_slack [get_property [lindex $hold 0] slack]
  puts $::out [format "path %s mode %s corner %s setup_ps %.1f hold_ps %.1f endpoint %s" \
                 $group $::mode $::corner $setup_slack $hold_slack $endpoint]
}

set out [open $::env(OUT_FILE) w]
worst freeze_from_frz_req -from $frz_req -to $freeze
worst freeze_from_event   -through $clipped -to $freeze
worst sram_staging        -through $clipped -to $staging
worst event_slot_gates    -through $clipped -to $gates
worst event_all           -through $clipped
worst register_read_data  -to $read_data
close $out

set channel [open $::env(OUT_FILE) r]
puts [read $channel]
close $channel
finish
