# ============================================================================
# orr_top_integration.sdc    ORR block constraints for chip integration
# ============================================================================
# Times in ps. Set ::orr_mode to func or shift and ::orr_corner to SS or FF
# before reading; they default to func and SS.

if {![info exists ::orr_mode]} {
    set ::orr_mode func
}
if {![info exists ::orr_corner]} {
    set ::orr_corner SS
}

set core_period 909
set lane_period 909
set ahb_period  2500
set scan_period 10000
set lanes       {0 1 2 3 4 5 6 7}

# ----------------------------------------------------------------------------
# Insertion inside the block
# ----------------------------------------------------------------------------

# Mean propagated arrival at the block's registers, from an ideal edge at
# the pin and without derates, measured by make check-integration-sdc on the
# routed top of run T46. The output, AHB and scan budgets count from these
# registers, so they are moved to the pin below.
set core_insertion [dict get {SS 418.9 FF 267.2} $::orr_corner]
set ahb_insertion  [dict get {SS 134.6 FF  75.0} $::orr_corner]
set scan_insertion [dict get {SS 430.1 FF 275.8} $::orr_corner]

if {$::orr_mode eq "func"} {

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

set_case_analysis 0 [get_ports {test_mode scan_en scan_clk scan_in[*]}]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name core_clk -period $core_period [get_ports core_clk]
foreach lane $lanes {
    create_clock -name lane_clk$lane -period $lane_period [get_ports lane_clk$lane]
}
create_clock -name hclk -period $ahb_period [get_ports hclk]
set_propagated_clock [all_clocks]

set_clock_uncertainty -setup 30 [get_clocks {core_clk lane_clk*}]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold  8  [all_clocks]

# Every lane clock drifts against core_clk and the other lanes, and hclk
# comes from the fabric. The block crosses between them only through Gray
# pointers, two-flop synchronizers and held payloads, so no path between
# two of these clocks is timed.
set groups {}
foreach clock [concat core_clk [lmap lane $lanes { string cat lane_clk $lane }] hclk] {
    lappend groups -group [get_clocks $clock]
}
set_clock_groups -asynchronous {*}$groups

# ----------------------------------------------------------------------------
# Lane interfaces (south edge)
# ----------------------------------------------------------------------------

# Source-synchronous words, against the forwarded clock at the pin
foreach lane $lanes {
    set inputs [get_ports [list lane${lane}_data[*] lane${lane}_marker]]
    set_input_delay -clock lane_clk$lane -max 340 $inputs
    set_input_delay -clock lane_clk$lane -min 60  $inputs
}

# The trim codes are levels that the front end's delay lines follow at their
# own pace, so only the wire from the lane register is bounded and hold is
# not checked.
set_max_delay 700 -ignore_clock_latency -to [get_ports lane*_trim[*]]
set_false_path -hold -to [get_ports lane*_trim[*]]

# ----------------------------------------------------------------------------
# Channelizer output bus (north edge)
# ----------------------------------------------------------------------------

# 65 % of the period lies outside the block, counted from the mean core_clk
# arrival at the output registers, so the pin sees it less that insertion.
set outputs [get_ports {out_sample[*] out_overrange[*] out_valid}]
set_output_delay -clock core_clk -max [expr {0.65 * $core_period - $core_insertion}] $outputs
set_output_delay -clock core_clk -min [expr {-$core_insertion}] $outputs

# ----------------------------------------------------------------------------
# AHB-Lite (west edge)
# ----------------------------------------------------------------------------

# 1.1 ns outside on each side, counted from the mean hclk arrival at the
# AHB registers. hresetn is released synchronously to hclk and is timed as
# an AHB input.
set inputs  [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hwdata[*] hready hresetn}]
set outputs [get_ports {hrdata[*] hreadyout hresp}]
set_input_delay  -clock hclk -max [expr {1100 + $ahb_insertion}] $inputs
set_input_delay  -clock hclk -min $ahb_insertion $inputs
set_output_delay -clock hclk -max [expr {1100 - $ahb_insertion}] $outputs
set_output_delay -clock hclk -min [expr {-$ahb_insertion}] $outputs

# ----------------------------------------------------------------------------
# Resets (west and south edges)
# ----------------------------------------------------------------------------

# core_rst_n and the lane resets assert asynchronously and are released
# through reset synchronizers inside the block, so only their wires are
# bounded.
set resets [get_ports {core_rst_n lane*_rst_n}]
set_max_delay 700 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# The chain ends are not sampled in the functional mode, so only their
# wires are bounded, by one core period.
set_max_delay $core_period -ignore_clock_latency -to [get_ports scan_out[*]]
set_false_path -hold -to [get_ports scan_out[*]]

} else {

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# test_mode turns every root clock multiplexer to scan_clk. The tester stops
# the functional clocks and holds the functional inputs and released resets.
set_case_analysis 1 [get_ports {test_mode scan_en}]
set_case_analysis 0 [get_ports {core_clk hclk lane_clk*}]
set_case_analysis 0 [get_ports {lane*_data[*] lane*_marker hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hwdata[*] hready}]
set_case_analysis 1 [get_ports {core_rst_n hresetn lane*_rst_n}]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name scan_clk -period $scan_period [get_ports scan_clk]
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold  8  [get_clocks scan_clk]

# ----------------------------------------------------------------------------
# Scan chains (west edge)
# ----------------------------------------------------------------------------

# Half the shift period outside on each side, counted from the mean
# scan_clk arrival at the chain flops
set_input_delay  -clock scan_clk -max [expr {0.5 * $scan_period + $scan_insertion}] [get_ports scan_in[*]]
set_input_delay  -clock scan_clk -min $scan_insertion [get_ports scan_in[*]]
set_output_delay -clock scan_clk -max [expr {0.5 * $scan_period - $scan_insertion}] [get_ports scan_out[*]]
set_output_delay -clock scan_clk -min [expr {-$scan_insertion}] [get_ports scan_out[*]]

# ----------------------------------------------------------------------------
# Functional outputs
# ----------------------------------------------------------------------------

# The functional outputs toggle with shift data that nobody samples, so
# only their wires are bounded and hold is not checked.
set functional_outputs [get_ports {lane*_trim[*] out_sample[*] out_overrange[*] out_valid hrdata[*] hreadyout hresp}]
set_max_delay $scan_period -to $functional_outputs
set_false_path -hold -to $functional_outputs

}
