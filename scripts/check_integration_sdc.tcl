# ============================================================================
# check_integration_sdc.tcl    Integration constraints read on the final top
# ============================================================================

foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $::env(STAGE_ODB)
read_spef $::env(SPEF_FILE)

set mode   $::env(MODE)
set corner $::env(CORNER)
set ::orr_mode   $mode
set ::orr_corner $corner

# Objects that match nothing are reported by the reader and counted from the
# log by the caller
if {[catch {read_sdc $::env(SDC_FILE)} message]} {
    puts "integration: FAIL $mode: $message"
    exit 1
}

set text ""
with_output_to_variable text { check_setup -verbose -unconstrained_endpoints }
set unconstrained 0
regexp {There (?:are|is) (\d+) unconstrained endpoint} $text -> unconstrained

# The insertion figures that the constraints hold for this corner
set channel [open $::env(SDC_FILE) r]
set text [read $channel]
close $channel
set stated {}
foreach {line name table} [regexp -all -inline {set (\w+)_insertion +\[dict get \{([^\}]*)\}} $text] {
    if {[dict exists $table $corner]} {
        dict set stated [dict get {core core_clk ahb hclk scan scan_clk} $name] [dict get $table $corner]
    }
}

if {[dict size $stated] == 0} {
    puts "integration: FAIL $mode $corner: no insertion figure read from the constraints"
    exit 1
}

# Mean arrival at the registers of each clock, the figure that the port
# budgets are counted from. The SRAMs and the lanes' clock pins are no
# registers of the top.
set failures 0
set compared 0
foreach clock [all_clocks] {
    set name [get_name $clock]
    set sum 0.0
    set count 0
    set arrivals {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_memory] || [get_property $cell is_macro]} {
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
            continue
        }
        set sum [expr {$sum + $arrival}]
        lappend arrivals $arrival
        incr count
    }
    if {![dict exists $stated $name]} {
        continue
    }
    if {$count == 0} {
        puts "integration: FAIL $mode $corner: $name reaches no timed register"
        incr failures
        continue
    }
    set mean [expr {$sum / $count}]
    set figure [dict get $stated $name]
    puts [format "integration: %s %s %s mean register arrival %.1f ps over %d registers (%.1f to %.1f), constraints %.1f ps" \
            $mode $corner $name $mean $count [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $figure]
    if {abs($mean - $figure) > $::env(INSERTION_TOLERANCE)} {
        puts "integration: FAIL $mode $corner: $name insertion in the constraints is $figure ps, measured [format %.1f $mean] ps"
        incr failures
    }
    incr compared
}
if {$compared == 0} {
    puts "integration: FAIL $mode $corner: no clock of the mode has an insertion figure"
    incr failures
}

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
report_checks -path_delay max -group_path_count 3 -format end -digits 1
report_checks -path_delay min -group_path_count 3 -format end -digits 1
if {$failures} {
    exit 1
}
puts [format "integration: PASS %s %s clocks %d setup %.1f ps hold %.1f ps unconstrained endpoints %d" \
        $mode $corner [llength [all_clocks]] $setup $hold $unconstrained]
