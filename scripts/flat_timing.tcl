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
# North input budgets against flat timing
# ============================================================================

# NORTH_BUDGETS gives, for each mode, the lane's north input budget as its
# latest and earliest delay outside (ps). Every timed north input must
# arrive within it: the latest at SS and the earliest at FF.
if {[env_or NORTH_TABLE ""] ne ""} {
  check_files $::env(NORTH_RESULTS)
  set budgets $::env(NORTH_BUDGETS)
  set extremes {}
  foreach file $::env(NORTH_RESULTS) {
    set channel [open $file r]
    set count 0
    while {[gets $channel line] >= 0} {
      if {[regexp {^north (\S+) (\S+) mode (\S+) corner (\S+) outside_late_ps (\S+) outside_early_ps (\S+)$} \
             $line -> block pin mode corner late early]} {
        if {![is_time $late] || ![is_time $early] || ![dict exists $budgets $mode]} {
          fail "$file: unparsed line: $line"
          continue
        }
        incr count
        lassign [dict get $budgets $mode] latest earliest
        regsub {\[.*} $pin {} group
        set key [list $mode $group]
        if {![dict exists $extremes $key]} {
          dict set extremes $key [list -1e9 "" 1e9 "" 0]
        }
        lassign [dict get $extremes $key] worst_late late_pin worst_early early_pin pins
        if {$corner eq "SS" && $late > $worst_late} {
          set worst_late $late
          set late_pin "$block/$pin"
        }
        if {$corner eq "FF" && $early < $worst_early} {
          set worst_early $early
          set early_pin "$block/$pin"
        }
        dict set extremes $key [list $worst_late $late_pin $worst_early $early_pin [expr {$pins + ($corner eq "SS")}]]
        if {$corner eq "SS" && $late > $latest} {
          fail [format "%s %s %s at SS: %.1f ps outside, over the budget of %s ps" $mode $block $pin $late $latest]
        }
        if {$corner eq "FF" && $early < $earliest} {
          fail [format "%s %s %s at FF: %.1f ps outside, under the budget of %s ps" $mode $block $pin $early $earliest]
        }
      } elseif {[string match "north *" $line]} {
        fail "$file: unparsed line: $line"
      }
    }
    close $channel
    if {$count == 0} {
      fail "$file has no timed north input"
    }
  }

  set lines {}
  lappend lines ".. [string repeat = 75]"
  lappend lines ".. north_budgets.rst    Lane north inputs in flat timing"
  lappend lines ".. [string repeat = 75]"
  lappend lines ""
  lappend lines "Each row gives, over the eight lanes, the latest delay outside the lane at"
  lappend lines "SS and the earliest at FF, against the mean lane register clock."
  lappend lines ""
  set rule "=====  ==========  =====  ==========  ==========  ==========  ==========  ======"
  lappend lines $rule
  lappend lines "Mode   Group       Pins   Latest ps   Budget ps   Earliest    Budget ps   Result"
  lappend lines $rule
  foreach key [lsort [dict keys $extremes]] {
    lassign $key mode group
    lassign [dict get $extremes $key] worst_late late_pin worst_early early_pin pins
    lassign [dict get $budgets $mode] latest earliest
    set result [expr {$worst_late <= $latest && $worst_early >= $earliest ? "pass" : "FAIL"}]
    lappend lines [format "%-5s  %-10s  %5d  %10.1f  %10s  %10.1f  %10s  %s" $mode $group $pins \
                     $worst_late $latest $worst_early $earliest $result]
  }
  lappend lines $rule
  file mkdir [file dirname $::env(NORTH_TABLE)]
  set channel [open $::env(NORTH_TABLE) w]
  puts $channel [join $lines "\n"]
  close $channel
  puts [join $lines "\n"]
  if {[llength $failures] == 0} {
    puts "flat_timing: PASS north input budgets, [dict size $extremes] groups"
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

# ============================================================================
# North input arrivals of the blocks
# ============================================================================

# For each north input of each block, the latest and earliest data arrival
# at the block's pin and the mean clock arrival at the block registers that
# the pins feed, all from the same ideal edge at the top's clock pin. Their
# difference is the delay outside the block that the block's port budget
# counts from its mean register arrival.
set north_inputs {core_rst_n frz_hold nbr_data* snap_take snap_load snap_rdata* reg_sel reg_wr reg_addr* reg_wdata*}

# Clock pins of the registers that PIN feeds, straight or through up to
# three buffers or inverters
proc fed_register_clocks {pin} {
  set found {}
  set nets [get_nets -quiet [get_full_name $pin]]
  for {set level 0} {$level < 4 && [llength $nets]} {incr level} {
    set following {}
    foreach net $nets {
      foreach load [get_pins -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $load]
        set clock_pin [pin_of $cell is_clock_pin]
        if {$clock_pin ne ""} {
          lappend found $clock_pin
        } elseif {[regexp {^(BUF|INV|HB)} [get_property $cell ref_name]]} {
          foreach output [get_pins -of_objects $cell -filter "direction == output"] {
            lappend following {*}[get_nets -of_objects $output]
          }
        }
      }
    }
    set nets $following
  }
  return [lsort -unique $found]
}

# Latest and earliest arrival over the transitions that have one
proc latest_any {pin} {
  set times [lmap edge {rise fall} { get_property $pin arrival_max_$edge }]
  set times [lmap time $times { expr {[is_time $time] ? $time : [continue]} }]
  expr {[llength $times] ? [tcl::mathfunc::max {*}$times] : ""}
}

proc earliest_any {pin} {
  set times [lmap edge {rise fall} { get_property $pin arrival_min_$edge }]
  set times [lmap time $times { expr {[is_time $time] ? $time : [continue]} }]
  expr {[llength $times] ? [tcl::mathfunc::min {*}$times] : ""}
}

if {[env_or NORTH ""] eq "1"} {
  foreach block $blocks {
    set pins [get_pins [lmap name $north_inputs { string cat $block / $name }]]
    if {[llength $pins] == 0} {
      fail "$block: no north input pins"
      continue
    }
    set clock_late {}
    set clock_early {}
    set rows {}
    foreach pin $pins {
      set registers 0
      foreach clock_pin [fed_register_clocks $pin] {
        set late  [get_property $clock_pin arrival_max_rise]
        set early [get_property $clock_pin arrival_min_rise]
        if {[is_time $late] && [is_time $early]} {
          lappend clock_late $late
          lappend clock_early $early
          incr registers
        }
      }
      # A pin between levels has no arrival of its own. The latest arrival
      # is taken at the block's first loads, after a few um of the block's
      # wire, and the earliest at the top's driver, before the top's wire,
      # so that both err towards the tighter budget.
      set late_times {}
      foreach load [get_pins -quiet -of_objects [get_nets -quiet [get_full_name $pin]] -filter "direction == input"] {
        set time [latest_any $load]
        if {$time ne ""} {
          lappend late_times $time
        }
      }
      set early_times {}
      foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
        set time [earliest_any $driver]
        if {$time ne ""} {
          lappend early_times $time
        }
      }
      set data_late  [expr {[llength $late_times] ? [tcl::mathfunc::max {*}$late_times] : ""}]
      set data_early [expr {[llength $early_times] ? [tcl::mathfunc::min {*}$early_times] : ""}]
      # An unread pin, or one that case analysis holds constant, has no
      # arrival and is listed as untimed
      if {$registers == 0 || $data_late eq "" || $data_early eq ""} {
        say [format "north_untimed %s %s mode %s corner %s" $block \
               [string map [list "$block/" ""] [get_full_name $pin]] $mode $corner]
        continue
      }
      lappend rows [list [string map [list "$block/" ""] [get_full_name $pin]] $data_late $data_early]
    }
    if {[llength $rows] == 0} {
      fail "$block $mode $corner: no north input with an arrival"
      continue
    }
    set mean_late  [expr {[::tcl::mathop::+ {*}$clock_late] / [llength $clock_late]}]
    set mean_early [expr {[::tcl::mathop::+ {*}$clock_early] / [llength $clock_early]}]
    say [format "north_clock %s mode %s corner %s mean_late_ps %.1f mean_early_ps %.1f registers %d" \
           $block $mode $corner $mean_late $mean_early [llength $clock_late]]
    foreach row $rows {
      lassign $row name data_late data_early
      say [format "north %s %s mode %s corner %s outside_late_ps %.1f outside_early_ps %.1f" \
             $block $name $mode $corner [expr {$data_late - $mean_late}] [expr {$data_early - $mean_early}]]
    }
  }
}

close $out
finish
