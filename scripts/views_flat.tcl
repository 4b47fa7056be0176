# ============================================================================
# views_flat.tcl    Top Liberty view against flat timing at the ports
# ============================================================================

# One session times the ports either through the top's Liberty view
# (SOURCE=model) or through the flat netlists with their parasitics
# (SOURCE=flat), from the same port constraints. A third call (TABLE=FILE)
# sets the two side by side.

proc fail {text} {
    puts "views_flat: FAIL $text"
    exit 1
}

proc check_files {files} {
    foreach file $files {
        if {![file isfile $file]} {
            fail "missing input $file"
        }
    }
}

# Port groups: name, direction and the period of their clock (ps)
set groups {
    lane_in  in  909
    ahb_in   in  2500
    out      out 909
    ahb_out  out 2500
}
set group_ports {
    lane_in  {lane*_data[*] lane*_marker}
    ahb_in   {hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hwdata[*] hready hresetn}
    out      {out_sample[*] out_overrange[*] out_valid}
    ahb_out  {hrdata[*] hreadyout hresp}
}

# ============================================================================
# Table of both sources at every corner
# ============================================================================

# A port's view figure may stand off flat timing by any amount on the safe
# side, and by at most TOLERANCE ps on the other: less setup or hold time
# on an input, a shorter latest or a longer earliest delay on an output.
if {[info exists ::env(TABLE)]} {
    set corners $::env(CORNERS)
    set tolerance $::env(TOLERANCE)
    set unsafe_sign {setup -1 hold -1 max -1 min 1}
    set misses 0
    set checks {
        lane_in setup "``laneK_data``, ``laneK_marker``"  "setup"         max
        lane_in hold  "``laneK_data``, ``laneK_marker``"  "hold"          max
        ahb_in  setup "AHB inputs"                        "setup"         max
        ahb_in  hold  "AHB inputs"                        "hold"          max
        out     max   "``out_*``"                         "clock to out"  max
        out     min   "``out_*``"                         "clock to out, min" min
        ahb_out max   "AHB outputs"                       "clock to out"  max
        ahb_out min   "AHB outputs"                       "clock to out, min" min
    }
    foreach corner $corners {
        foreach source {model flat} {
            set file $::env(OUT_DIR)/${source}_$corner.txt
            check_files [list $file]
            set channel [open $file r]
            while {[gets $channel line] >= 0} {
                if {[regexp {^port (\S+) (\S+) (\S+) (-?[0-9.]+)$} $line -> name group check value]} {
                    dict set values $corner $source $group $check $name $value
                }
            }
            close $channel
        }
    }

    set rule "==================================  =================  [join [lrepeat [llength $corners] {========  ========  ========}] {  }]"
    set head [format "%-34s  %-17s" "Ports" "Figure"]
    foreach corner $corners {
        append head [format "  %-8s  %-8s  %-8s" "$corner lib" "$corner flat" "Diff"]
    }
    set lines [list $rule [string trimright $head] $rule]
    foreach {group check label figure worst} $checks {
        set row [format "%-34s  %-17s" $label $figure]
        foreach corner $corners {
            if {![dict exists $values $corner model $group $check] || ![dict exists $values $corner flat $group $check]} {
                fail "$corner: no $group $check figures"
            }
            set model [dict get $values $corner model $group $check]
            set flat  [dict get $values $corner flat $group $check]
            set model_worst [tcl::mathfunc::$worst {*}[dict values $model]]
            set flat_worst  [tcl::mathfunc::$worst {*}[dict values $flat]]
            # Largest difference of one port, model less flat
            set diff 0.0
            set compared 0
            set sign [dict get $unsafe_sign $check]
            dict for {name value} $model {
                if {![dict exists $flat $name]} {
                    puts "views_flat: FAIL $corner $group $check: $name timed in the view alone"
                    incr misses
                    continue
                }
                set delta [expr {$value - [dict get $flat $name]}]
                if {abs($delta) >= abs($diff)} {
                    set diff $delta
                }
                if {$sign * $delta > $tolerance} {
                    puts [format "views_flat: FAIL %s %s %s: %s view %.1f ps, flat %.1f ps" \
                            $corner $group $check $name $value [dict get $flat $name]]
                    incr misses
                }
                incr compared
            }
            if {$compared == 0} {
                fail "$corner $group $check: no port in both sources"
            }
            if {$compared != [dict size $flat]} {
                puts "views_flat: FAIL $corner $group $check: [expr {[dict size $flat] - $compared}] ports timed flat alone"
                incr misses
            }
            puts "views_flat: $corner $group $check ports $compared model [dict size $model] flat [dict size $flat]"
            append row [format "  %8.1f  %8.1f  %+8.1f" $model_worst $flat_worst $diff]
        }
        lappend lines $row
    }
    lappend lines $rule
    set channel [open $::env(TABLE) w]
    puts $channel [join $lines "\n"]
    close $channel
    if {$misses} {
        fail "table: $misses ports off flat timing on the unsafe side by more than $tolerance ps, or timed in one source"
    }
    puts "views_flat: PASS table"
    exit 0
}

# ============================================================================
# Design
# ============================================================================

set source $::env(SOURCE)
set corner $::env(CORNER)
check_files [concat $::env(LIB_FILES) $::env(TOP_NETLIST)]

foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}

if {$source eq "model"} {
    # A wrapper with the top's ports around one instance of its view
    set channel [open $::env(TOP_NETLIST) r]
    set declarations {}
    set names {}
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);} $line -> direction range name]} {
            lappend declarations [string trim $line]
            lappend names $name
        } elseif {[regexp {^\s*wire\s} $line]} {
            break
        }
    }
    close $channel
    set wrapper $::env(OUT_DIR)/orr_top_wrapper_$corner.v
    set channel [open $wrapper w]
    puts $channel "module orr_top_wrapper ([join $names {, }]);"
    puts $channel [join $declarations "\n"]
    puts $channel "orr_top u_top ([join [lmap name $names { string cat . $name ( $name ) }] {, }]);"
    puts $channel "endmodule"
    close $channel
    read_verilog $wrapper
    link_design orr_top_wrapper
} else {
    check_files [list $::env(BLOCK_NETLIST) $::env(TOP_SPEF) $::env(BLOCK_SPEF)]
    read_verilog $::env(BLOCK_NETLIST)
    read_verilog $::env(TOP_NETLIST)
    link_design orr_top
    read_spef $::env(TOP_SPEF)
    foreach block [get_cells -filter "ref_name == $::env(BLOCK_MASTER)"] {
        read_spef -path [get_full_name $block] $::env(BLOCK_SPEF)
    }
}

# ============================================================================
# Port constraints
# ============================================================================

# Every port delay is 0 against its clock at the pin, so a slack reads
# directly as the setup or hold time of an input, or the delay to an output
create_clock -name core_clk -period 909 [get_ports core_clk]
create_clock -name hclk -period 2500 [get_ports hclk]
set clock_groups [list -group core_clk -group hclk]
foreach lane {0 1 2 3 4 5 6 7} {
    create_clock -name lane_clk$lane -period 909 [get_ports lane_clk$lane]
    lappend clock_groups -group lane_clk$lane
}
set_propagated_clock [all_clocks]
set_clock_groups -asynchronous {*}$clock_groups

set_case_analysis 0 [get_ports {test_mode scan_en scan_clk scan_in[*]}]
set_load 4 [all_outputs]

# The chip times the view with its own 5 % derate, as the block's constraints
# time the flat netlist. The view's setup and hold checks already hold the
# block's derate, and a derate does not scale a check.
set_timing_derate -early 0.95
set_timing_derate -late  1.05
if {$source eq "flat"} {
    set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_64x256]
    set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeram7_64x256]
}

foreach lane {0 1 2 3 4 5 6 7} {
    set_input_delay 0 -clock lane_clk$lane [get_ports [list lane${lane}_data[*] lane${lane}_marker]]
}
set_input_delay  0 -clock hclk [get_ports [dict get $group_ports ahb_in]]
set_output_delay 0 -clock core_clk [get_ports [dict get $group_ports out]]
set_output_delay 0 -clock hclk [get_ports [dict get $group_ports ahb_out]]

# ============================================================================
# Figures of every port
# ============================================================================

proc worst_slack {direction port delay} {
    set side [expr {$direction eq "in" ? "-from" : "-to"}]
    set paths [find_timing_paths $side $port -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
        return ""
    }
    sta::time_sta_ui [[lindex $paths 0] slack]
}

set out [open $::env(OUT_DIR)/${source}_$corner.txt w]
puts $out "views_flat source $source corner $corner"
foreach {group direction period} $groups {
    set count 0
    foreach port [get_ports [dict get $group_ports $group]] {
        set name [get_full_name $port]
        set setup [worst_slack $direction $port max]
        set hold  [worst_slack $direction $port min]
        if {$setup eq "" || $hold eq ""} {
            continue
        }
        if {$direction eq "in"} {
            puts $out [format "port %s %s setup %.1f" $name $group [expr {$period - $setup}]]
            puts $out [format "port %s %s hold %.1f" $name $group [expr {-$hold}]]
        } else {
            puts $out [format "port %s %s max %.1f" $name $group [expr {$period - $setup}]]
            puts $out [format "port %s %s min %.1f" $name $group $hold]
        }
        incr count
    }
    if {$count == 0} {
        fail "$source $corner: no timed port in $group"
    }
    puts "views_flat: $source $corner $group $count ports"
}
close $out
puts "views_flat: PASS $source $corner"
