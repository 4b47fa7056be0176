# ============================================================================
# orr_top_func.sdc    Functional mode constraints of the top
# ============================================================================
# Times in ps, capacitances in fF.

source /opt/signoff/sdc.tcl

set core_period 909
set lane_period 909
set ahb_period  2500
set lanes       {0 1 2 3 4 5 6 7}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode: both scan controls are low, so every root clock mux
# selects its functional clock and every scan flop takes its D input.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The tester is away in functional mode and the board holds its scan clock
# and scan inputs low, so no shift data moves.
set_case_analysis 0 [get_ports scan_clk]
set_case_analysis 0 [get_ports scan_in[*]]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

foreach lane $lanes {
    create_clock -name lane_clk$lane -period $lane_period [get_ports lane_clk$lane]
}
set_clock_uncertainty -setup 30 [get_clocks lane_clk*]
set_clock_uncertainty -hold  8  [get_clocks lane_clk*]

create_clock -name hclk -period $ahb_period [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold  8  [get_clocks hclk]

# ----------------------------------------------------------------------------
# Variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The snapshot SRAM has a typical view only, so its own delays carry 10 %.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeram7_64x256]

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ----------------------------------------------------------------------------
# Lane interfaces (south edge)
# ----------------------------------------------------------------------------

# Source-synchronous data, timed at the partition pin against its own clock
foreach lane $lanes {
    set inputs [get_ports [list lane${lane}_data[*] lane${lane}_marker]]
    set_input_delay -clock lane_clk$lane -max 340 $inputs
    set_input_delay -clock lane_clk$lane -min 60  $inputs
}

# The trim codes are quasi-static levels that the analog delay lines
# follow at their own pace, so only the wire from the lane register is bounded.
set_max_delay 700 -ignore_clock_latency -to [get_ports lane*_trim[*]]
set_false_path -hold -to [get_ports lane*_trim[*]]

# ----------------------------------------------------------------------------
# Channelizer output bus (north edge)
# ----------------------------------------------------------------------------

# 65 % of the period lies outside, counted from the mean core_clk arrival
set outside [at_mean_arrival core_clk]
set outputs [get_ports {out_sample[*] out_overrange[*] out_valid}]
set_output_delay {*}$outside -max [expr {0.65 * $core_period}] $outputs
set_output_delay {*}$outside -min 0 $outputs

# ----------------------------------------------------------------------------
# AHB-Lite (west edge)
# ----------------------------------------------------------------------------

# The bus releases hresetn synchronously to hclk and the slave uses it as a
# synchronous reset, so it is timed like the other AHB inputs.
set outside [at_mean_arrival hclk]
set inputs  [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hwdata[*] hready hresetn}]
set outputs [get_ports {hrdata[*] hreadyout hresp}]
set_input_delay  {*}$outside -max 1100 $inputs
set_input_delay  {*}$outside -min 0    $inputs
set_output_delay {*}$outside -max 1100 $outputs
set_output_delay {*}$outside -min 0    $outputs

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------

# Register bus handshake and CTRL bits: request, acknowledge and CTRL pass
# two-flop synchronizers and the data they qualify is held, so the wire and
# logic up to the capturing flop are bounded below one core period and hold
# is not checked. The lockup latch of scan chain 16, on hclk, feeds a
# core_clk scan input and is bounded by the same line.
set_max_delay 700 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
set_max_delay 700 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# Asynchronous resets assert at once and are released through the reset
# synchronizers (the lane resets inside each partition), so only their wires
# are bounded.
set resets [get_ports {core_rst_n lane*_rst_n}]
set_max_delay 700 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# The scan outputs show the last flop of each chain, which nobody samples in
# functional mode, so only their wires are bounded, by one core period: the
# chains of lane 7 end 420 um from their west edge pins.
set_max_delay $core_period -ignore_clock_latency -to [get_ports scan_out[*]]
set_false_path -hold -to [get_ports scan_out[*]]
