# ============================================================================
# orr_top_shift.sdc    Scan shift mode constraints of the top
# ============================================================================
# Times in ps, capacitances in fF.

source /opt/signoff/sdc.tcl

set scan_period 10000

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift mode: test_mode turns every root clock mux to scan_clk and holds the
# reset synchronizers inactive, and scan_en selects the scan input of every flop.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# The tester stops the functional clocks and holds every functional input
# steady while it shifts, with the resets released.
set_case_analysis 0 [get_ports {core_clk hclk lane_clk*}]
set_case_analysis 0 [get_ports {lane*_data[*] lane*_marker hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hwdata[*] hready}]
set_case_analysis 1 [get_ports {core_rst_n hresetn lane*_rst_n}]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name scan_clk -period $scan_period [get_ports scan_clk]

# Shift has a hold margin only; the setup figure of the functional clocks
# stands in, since a setup uncertainty of zero is not accepted.
set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold  8  [get_clocks scan_clk]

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
# Scan chains (west edge)
# ----------------------------------------------------------------------------

# The tester drives and strobes the chains at half the shift period
set outside [at_mean_arrival scan_clk]
set_input_delay  {*}$outside -max [expr {0.5 * $scan_period}] [get_ports scan_in[*]]
set_input_delay  {*}$outside -min 0 [get_ports scan_in[*]]
set_output_delay {*}$outside -max [expr {0.5 * $scan_period}] [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0 [get_ports scan_out[*]]

# ----------------------------------------------------------------------------
# Functional outputs
# ----------------------------------------------------------------------------

# The functional outputs show shift data that nobody samples during shift,
# so only their wires are bounded.
set functional_outputs [get_ports {lane*_trim[*] out_sample[*] out_overrange[*] out_valid hrdata[*] hreadyout hresp}]
set_max_delay $scan_period -to $functional_outputs
set_false_path -hold -to $functional_outputs

# The lanes' timing views carry no scan_clk arcs, so nothing launches the
# trim codes in shift. Like the other functional outputs, their top wire is
# bounded, here from the lane pin, which becomes the paths' start.
set_max_delay $scan_period -from [get_pins u_lane*/trim_code[*]] -to [get_ports lane*_trim[*]]
