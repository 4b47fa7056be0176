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

# Mean arrival at the registers of each clock, the figure that the port
# budgets are counted from. The SRAMs are no sinks of the register tree.
set failures 0
foreach clock [all_clocks] {
    set name [get_name $clock]
    set sum 0.0
    set count 0
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        if {[get_property [get_cells -of_objects $pin] is_memory]} {
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
            continue
        }
        set sum [expr {$sum + $arrival}]
        incr count
    }
    if {$count == 0 || ![dict exists $stated $name]} {
        continue
    }
    set mean [expr {$sum / $count}]
    set figure [dict get $stated $name]
    puts [format "integration: %s %s %s mean register arrival %.1f ps over %d registers, constraints %.1f ps" \
            $mode $corner $name $mean $count $figure]
    if {abs($mean - $figure) > $::env(INSERTION_TOLERANCE)} {
        puts "integration: FAIL $mode $corner: $name insertion in the constraints is $figure ps, measured [format %.1f $mean] ps"
        incr failures
    }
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
