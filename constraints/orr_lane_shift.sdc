# ============================================================================
# orr_lane_shift.sdc    Lane partition constraints, scan shift mode
# ============================================================================

# Times in ps, capacitances in fF
set period      10000
set north_inner 150
set north_late  5000
set north_early 25

# ============================================================================
# Mode
# ============================================================================

# Both root muxes pass scan_clk, and the reset synchronizer outputs are held
# inactive
set_case_analysis 1 [get_ports test_mode]

# Every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]

# The tester stops the core and sub-ADC clocks while it shifts, and the root
# muxes block them
set_case_analysis 0 [get_ports core_clk]

# The sub-ADC pair's clock is stopped and blocked in the same way
set_case_analysis 0 [get_ports lane_clk]

# ============================================================================
# Clocks
# ============================================================================

create_clock -name scan_clk -period $period [get_ports scan_clk]

set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold  8  [get_clocks scan_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -late  1.05 -net_delay

# ============================================================================
# Drivers and loads
# ============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# ============================================================================
# scan_clk: south interface
# ============================================================================

set lane_inputs [get_ports {lane_data[*] lane_marker}]
set_input_delay -clock scan_clk -max 340 $lane_inputs
set_input_delay -clock scan_clk -min 60  $lane_inputs

# trim_code drives the front end's analog delay lines, which take it at no
# clock edge, so it is bounded as in the functional mode
set_max_delay 700 -ignore_clock_latency -to [get_ports {trim_code[*]}]

# The delay lines settle long after a trim step, so no hold is needed
set_false_path -hold -to [get_ports {trim_code[*]}]

# ============================================================================
# scan_clk: north interface and chains
# ============================================================================

# Top registers are on scan_clk too. The north outputs keep the same share of
# the period inside the lane as in the functional mode.
source /opt/signoff/sdc.tcl
set scan_outside [at_mean_arrival scan_clk]

# A repair that loads several corners at once picks one register for all of
# them. The ECO names the register that each corner alone picks.
if {[info exists ::port_reference]} {
    set scan_outside [list -clock scan_clk -reference_pin [get_pins $::port_reference]]
}

set north_inputs [get_ports {core_rst_n frz_hold nbr_data[*] snap_take snap_load
                             snap_rdata[*] reg_sel reg_wr reg_addr[*] reg_wdata[*]}]

# The top's shift paths into the lane end within 679 ps of the mean lane
# register clock at SS and start at least 57 ps after it at FF (flat timing
# of release 1.2, doc/timing.rst section 3). The inputs take half the scan
# period outside, as the chain ports do, and 25 ps for hold, so that setup
# no longer limits the hold repair at these pins.
set_input_delay {*}$scan_outside -max $north_late $north_inputs
set_input_delay {*}$scan_outside -min $north_early $north_inputs

set north_outputs [get_ports {smp_data[*] smp_clip[*] smp_marker smp_valid frz_req
                              snap_wdata[*] reg_rdata[*]}]
set_output_delay {*}$scan_outside -max [expr {$period - $north_inner}] $north_outputs
set_output_delay {*}$scan_outside -min 0 $north_outputs

# The chain ports reach the tester through the top's west edge, which takes
# half the period. The lane_clk chain lies at the south edge, so its ports
# need the other half for the wire across the partition.
set chain_inputs  [get_ports {scan_in[*]}]
set chain_outputs [get_ports {scan_out[*]}]
set_input_delay  {*}$scan_outside -max [expr {$period / 2}] $chain_inputs
set_input_delay  {*}$scan_outside -min 0 $chain_inputs
set_output_delay {*}$scan_outside -max [expr {$period / 2}] $chain_outputs
set_output_delay {*}$scan_outside -min 0 $chain_outputs
