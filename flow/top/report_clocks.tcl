# ============================================================================
# report_clocks.tcl    Top clock insertion and skew across the levels
# ============================================================================

foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $::env(STAGE_ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(RC_FILE)
if {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""} {
    read_spef $::env(SPEF_FILE)
    set parasitics spef
} elseif {$::env(PARASITICS) eq "global_routing"} {
    read_guides [file rootname $::env(STAGE_ODB)].guide
    estimate_parasitics -global_routing
    set parasitics "global route"
} else {
    estimate_parasitics -placement
    set parasitics placement
}
set corner $::env(CORNER)
set figures [open $::env(REPORT_DIR)/figures_$corner.txt w]

proc figure {name value} {
    puts $::figures [format "%-26s %s" $name $value]
}
figure corner $corner
figure parasitics $parasitics

# ============================================================================
# Slack, with the derates
# ============================================================================

figure setup_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]
figure setup_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
figure hold_wns_ps  [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]
figure hold_tns_ps  [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
report_checks -path_delay max -group_path_count 5 -format end -digits 1 > $::env(REPORT_DIR)/setup_$corner.rpt
report_checks -path_delay min -group_path_count 5 -format end -digits 1 > $::env(REPORT_DIR)/hold_$corner.rpt
report_checks -path_delay max -digits 1 -fields {slew cap fanout} >> $::env(REPORT_DIR)/setup_$corner.rpt
report_checks -path_delay min -digits 1 -fields {slew cap fanout} >> $::env(REPORT_DIR)/hold_$corner.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORT_DIR)/electrical_$corner.rpt

# ============================================================================
# Arrivals at the sinks, without derates
# ============================================================================

# Insertion and skew are nominal propagated arrivals: the derates are
# carried in the timing budgets
unset_timing_derate

proc spread {values} {
    set values [lsort -real $values]
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    return [list [lindex $values 0] [lindex $values end] [expr {$sum / [llength $values]}]]
}

# Registers and SRAMs of the top, and the lanes' clock pins
proc sink_arrivals {clock} {
    set groups [dict create own {} sram {} lane {}]
    foreach pin [all_registers -rise_clock $clock -clock_pins] {
        set pin_clocks [get_property $pin clocks]
        if {![llength $pin_clocks] || [lsearch -exact [get_property $pin_clocks name] $clock] < 0} {
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        switch -- [get_property [get_cells -of_objects $pin] ref_name] {
            orr_lane        { dict lappend groups lane $arrival }
            fakeram7_64x256 { dict lappend groups sram $arrival }
            default         { dict lappend groups own $arrival }
        }
    }
    return $groups
}

foreach clock {core_clk hclk} {
    set groups [sink_arrivals $clock]
    foreach group {own sram lane} {
        if {[llength [dict get $groups $group]] == 0} {
            continue
        }
        lassign [spread [dict get $groups $group]] low high mean
        set label [dict get {own registers sram sram_pins lane lane_pins} $group]
        figure ${clock}_${label}_ps [format "%.1f %.1f (mean %.1f, spread %.1f, %d)" $low $high $mean \
            [expr {$high - $low}] [llength [dict get $groups $group]]]
    }
}

# The lanes' registers: the lane pin arrival plus the insertion inside the
# lane from its view, read with the top's own registers cut off
with_output_to_variable everything { report_clock_latency -clock core_clk -include_internal_latency -digits 1 }
set_disable_timing [get_cells core_clk_mux]
with_output_to_variable lanes { report_clock_latency -clock core_clk -include_internal_latency -digits 1 }
unset_disable_timing [get_cells core_clk_mux]

proc latency_range {text} {
    foreach line [split $text "\n"] {
        if {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+latency\s*$} $line -> low high]} {
            return [list $low $high]
        }
    }
    return {}
}
lassign [latency_range $lanes] lane_low lane_high
lassign [latency_range $everything] all_low all_high
figure core_clk_lane_registers_ps [format "%.1f %.1f" $lane_low $lane_high]
figure core_clk_insertion_ps [format %.1f $all_high]
figure core_clk_skew_all_ps [format %.1f [expr {$all_high - $all_low}]]
puts $everything

# ============================================================================
# SRAM inputs
# ============================================================================

# Clock arrival of the registers that launch into the SRAM inputs, against
# the SRAM clock pins, and the hold buffers that the inputs carry
set launch_arrivals {}
set hold_cells {}
set sram_inputs 0
foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == fakeram7_64x256"] -filter "direction == input"] {
    if {[get_property $pin is_clock]} {
        continue
    }
    incr sram_inputs
    foreach start [get_fanin -to $pin -startpoints_only -trace_arcs timing] {
        if {[get_property $start is_clock]} {
            dict set launch_arrivals [get_full_name $start] [get_property $start arrival_max_rise]
        }
    }
    foreach cell [get_fanin -to $pin -only_cells -trace_arcs timing] {
        if {[string match hold* [get_full_name $cell]]} {
            dict set hold_cells [get_full_name $cell] 1
        }
    }
}
if {[dict size $launch_arrivals]} {
    lassign [spread [dict values $launch_arrivals]] low high mean
    figure sram_launch_registers_ps [format "%.1f %.1f (mean %.1f, %d)" $low $high $mean [dict size $launch_arrivals]]
}
figure sram_input_hold_buffers [format "%d on %d inputs" [dict size $hold_cells] $sram_inputs]
close $figures
