# ============================================================================
# flat_timing.tcl    Flat timing across the levels and Gray pointer table
# ============================================================================

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc check_files {files} {
  foreach file $files {
    if {![file isfile $file]} {
      puts "flat_timing: FAIL missing input $file"
      exit 1
    }
  }
}

set failures {}

proc fail {text} {
  global failures
  lappend failures $text
}

proc is_time {value} {
  expr {[string is double -strict $value] && abs($value) < 1e30}
}

proc finish {} {
  global failures
  foreach text $failures {
    puts "flat_timing: FAIL $text"
  }
  exit [expr {[llength $failures] ? 1 : 0}]
}

# ============================================================================
# Table of the Gray pointer buses from the results of every corner
# ============================================================================

if {[env_or GRAY_TABLE ""] ne ""} {
  set delay_limit [env_or GRAY_DELAY_PS 700]
  set skew_limit  [env_or GRAY_SKEW_PS 120]
  set expected    [env_or GRAY_BUSES 16]
  check_files $::env(GRAY_RESULTS)

  set rows {}
  foreach file $::env(GRAY_RESULTS) {
    set channel [open $file r]
    set count 0
    while {[gets $channel line] >= 0} {
      if {[regexp {^gray (\S+) (\S+) (\S+) bits (\d) delay_ps (\S+) skew_ps (\S+)$} $line -> lane bus corner bits delay skew]} {
        if {$bits != 4 || ![is_time $delay] || ![is_time $skew]} {
          fail "$file: unparsed line: $line"
          continue
        }
        lappend rows [list $lane $bus $corner $delay $skew]
        incr count
      } elseif {[string match "gray *" $line]} {
        fail "$file: unparsed line: $line"
      }
    }
    close $channel
    if {$count != $expected} {
      fail "$file has $count Gray pointer buses, expected $expected"
    }
  }

  set lines {}
  lappend lines ".. [string repeat = 75]"
  lappend lines ".. gray_table.rst    Gray pointer buses from flat timing"
  lappend lines ".. [string repeat = 75]"
  lappend lines ""
  lappend lines "Each row gives the latest launch-to-capture delay of the four bits and the"
  lappend lines "spread of their latest arrivals at the first synchronizer stage."
  lappend lines ""
  set rule "=======  ======  ======  ========  ========  ======="
  lappend lines $rule
  lappend lines "Lane     Bus     Corner  Delay ps  Skew ps   Result"
  lappend lines $rule
  set worst_delay 0.0
  set worst_skew 0.0
  foreach row [lsort -index 0 [lsort -index 1 -decreasing [lsort -index 2 -decreasing $rows]]] {
    lassign $row lane bus corner delay skew
    set result "pass"
    if {$delay > $delay_limit || $skew > $skew_limit} {
      set result "FAIL"
      fail [format "%s %s at %s: delay %.1f ps (limit %s), skew %.1f ps (limit %s)" \
              $lane $bus $corner $delay $delay_limit $skew $skew_limit]
    }
    set worst_delay [expr {max($worst_delay, $delay)}]
    set worst_skew  [expr {max($worst_skew, $skew)}]
    lappend lines [format "%-7s  %-6s  %-6s  %8.1f  %8.1f  %s" $lane $bus $corner $delay $skew $result]
  }
  lappend lines $rule
  lappend lines ""
  lappend lines [format "Limits: %s ps delay and %s ps skew. Worst: %.1f ps delay and %.1f ps skew over %d buses at %d corners." \
                   $delay_limit $skew_limit $worst_delay $worst_skew $expected [llength $::env(GRAY_RESULTS)]]

  file mkdir [file dirname $::env(GRAY_TABLE)]
  set channel [open $::env(GRAY_TABLE) w]
  puts $channel [join $lines "\n"]
  close $channel
  puts [join $lines "\n"]
  if {[llength $failures] == 0} {
    puts "flat_timing: PASS Gray pointer table, $expected buses at [llength $::env(GRAY_RESULTS)] corners"
  }
  finish
}

# ============================================================================
# Design
# ============================================================================

set mode   $::env(MODE)
set corner $::env(CORNER)
set master $::env(BLOCK_MASTER)

check_files [concat $::env(LIB_FILES) $::env(TOP_NETLIST) $::env(BLOCK_NETLIST) \
               $::env(TOP_SPEF) $::env(BLOCK_SPEF) $::env(SDC_FILE)]

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(BLOCK_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design $::env(TOP_DESIGN)

set blocks [lsort [lmap cell [get_cells -filter "ref_name == $master"] { get_full_name $cell }]]
if {[llength $blocks] == 0} {
  fail "no instances of $master in $::env(TOP_DESIGN)"
  finish
}

read_spef $::env(TOP_SPEF)
foreach block $blocks {
  read_spef -path $block $::env(BLOCK_SPEF)
}

# Port delays count from the mean clock arrival once the tree is built
set clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# ============================================================================
# Crossings inside the blocks
# ============================================================================

# The top SDC sees each lane through its abstract, where the crossings
# between lane_clk and core_clk are hidden. Flat, they are bounded here as in
# constraints/orr_lane_func.sdc, so that an asynchronous path is not timed as
# a single-cycle one. In shift both pins carry scan_clk and nothing is added.
proc cell_clock {block pattern} {
  set cells [get_cells $block/$pattern]
  set clocks {}
  if {[llength $cells]} {
    foreach pin [get_pins -of_objects [lindex $cells 0]] {
      if {[get_property $pin is_register_clock]} {
        set clocks [get_property $pin clocks]
      }
    }
  }
  if {[llength $clocks] != 1} {
    fail "$block/$pattern: [llength $clocks] clocks at the first register"
    return ""
  }
  get_name [lindex $clocks 0]
}

proc block_cells {block patterns} {
  set cells [get_cells [lmap pattern $patterns { string cat $block / $pattern }]]
  if {[llength $cells] == 0} {
    fail "$block: no cells match $patterns"
  }
  return $cells
}

foreach block $blocks {
  set lane_clock [cell_clock $block u_ebuf.wr_gray*]
  set core_clock [cell_clock $block u_ebuf.rd_gray*]
  if {$lane_clock eq "" || $core_clock eq "" || $lane_clock eq $core_clock} {
    continue
  }

  # Gray pointers, both ways
  foreach {launch capture} {u_ebuf.wr_gray* u_ebuf.u_sync_wr_gray.meta*
                            u_ebuf.rd_gray* u_ebuf.u_sync_rd_gray.meta*} {
    set from [block_cells $block $launch]
    set to   [block_cells $block $capture]
    set_max_delay 700 -ignore_clock_latency -from $from -to $to
    set_false_path -hold -from $from -to $to
  }

  # Single-bit levels into their synchronizers
  set lane_flags [block_cells $block {u_ebuf.u_sync_wr_run.meta* u_ebuf.u_sync_overrun.meta*}]
  set core_flags [block_cells $block {u_ebuf.u_sync_core_run.meta*}]
  set_max_delay 700 -ignore_clock_latency -from [get_clocks $lane_clock] -to $lane_flags
  set_max_delay 700 -ignore_clock_latency -from [get_clocks $core_clock] -to $core_flags
  set_false_path -hold -from [get_clocks $lane_clock] -to $lane_flags
  set_false_path -hold -from [get_clocks $core_clock] -to $core_flags

  # Buffer entries, stable while read
  set from [block_cells $block {u_ebuf.mem*}]
  set to   [block_cells $block {u_ebuf.rd_word*}]
  set_max_delay 700 -ignore_clock_latency -from $from -to $to
  set_false_path -hold -from $from -to $to
}

# ============================================================================
# Worst slack
# ============================================================================

set out [open $::env(OUT_FILE) w]

proc say {text} {
  global out
  puts $out $text
  puts $text
}

say "flat_timing mode $mode corner $corner blocks [llength $blocks]"

foreach {check delay} {setup max hold min} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    fail "$mode $corner: no $check path"
    continue
  }
  set path  [lindex $paths 0]
  set slack [sta::time_sta_ui [$path slack]]
  if {![is_time $slack]} {
    fail "$mode $corner: $check slack $slack"
    continue
  }
  say [format "wns %s mode %s corner %s slack_ps %.1f endpoint %s" $check $mode $corner $slack \
         [get_full_name [[$path vertex] pin]]]
}

report_checks -path_delay max -group_path_count 1 -format full_clock -digits 1 > [file rootname $::env(OUT_FILE)]_setup.rpt
report_checks -path_delay min -group_path_count 1 -format full_clock -digits 1 > [file rootname $::env(OUT_FILE)]_hold.rpt

# ============================================================================
# Gray pointer buses
# ============================================================================

# Bit number of a register whose name matches a pattern, read from the name
# without escapes
proc bit_cells {block pattern} {
  set found {}
  foreach cell [get_cells $block/*] {
    set name [string map {\\ {}} [get_full_name $cell]]
    if {[regexp "^[string map {. \\. [ \\[ ] \\]} $block]/$pattern" $name -> bit]} {
      dict lappend found $bit $cell
    }
  }
  return $found
}

proc pin_of {cell test} {
  foreach pin [get_pins -of_objects $cell] {
    if {[{*}$test $pin]} {
      return $pin
    }
  }
  return ""
}

proc is_clock_pin {pin} {
  expr {[get_property $pin is_register_clock]}
}

proc is_data_pin {pin} {
  expr {[get_property $pin lib_pin_name] eq "D"}
}

proc latest {pin} {
  set rise [get_property $pin arrival_max_rise]
  set fall [get_property $pin arrival_max_fall]
  if {![is_time $rise] || ![is_time $fall]} {
    return ""
  }
  expr {max($rise, $fall)}
}

# Write pointer from lane_clk into core_clk, read pointer back
set gray_buses {
  wr {u_ebuf\.wr_gray\[(\d)\]}  {u_ebuf\.u_sync_wr_gray\.meta\[(\d)\]}
  rd {u_ebuf\.rd_gray\[(\d)\]}  {u_ebuf\.u_sync_rd_gray\.meta\[(\d)\]}
}

if {[env_or GRAY ""] eq "1"} {
  foreach block $blocks {
    foreach {bus launch_pattern capture_pattern} $gray_buses {
      set launch  [bit_cells $block $launch_pattern]
      set capture [bit_cells $block $capture_pattern]
      set delays {}
      set arrivals {}
      foreach bit {0 1 2 3} {
        if {![dict exists $launch $bit] || [llength [dict get $launch $bit]] != 1
            || ![dict exists $capture $bit] || [llength [dict get $capture $bit]] != 1} {
          fail "$block $bus bit $bit: no single launch and capture register"
          continue
        }
        set clock_pin [pin_of [dict get $launch $bit] is_clock_pin]
        set data_pin  [pin_of [dict get $capture $bit] is_data_pin]
        if {$clock_pin eq "" || $data_pin eq ""} {
          fail "$block $bus bit $bit: no clock pin at launch or D pin at capture"
          continue
        }
        set clock_arrival [get_property $clock_pin arrival_max_rise]
        set data_arrival  [latest $data_pin]
        if {![is_time $clock_arrival] || $data_arrival eq ""} {
          fail "$block $bus bit $bit: no arrival at [get_full_name $clock_pin] or [get_full_name $data_pin]"
          continue
        }
        lappend delays [expr {$data_arrival - $clock_arrival}]
        lappend arrivals $data_arrival
        say [format "bit %s %s %d corner %s launch_clock_ps %.1f capture_d_ps %.1f delay_ps %.1f" \
               $block $bus $bit $corner $clock_arrival $data_arrival [expr {$data_arrival - $clock_arrival}]]
      }
      if {[llength $delays] == 4} {
        say [format "gray %s %s %s bits 4 delay_ps %.1f skew_ps %.1f" $block $bus $corner \
               [tcl::mathfunc::max {*}$delays] \
               [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]]
      }
    }
  }
}

close $out
finish
