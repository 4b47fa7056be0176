# ============================================================================
# orr_lane_func.sdc    Lane partition constraints, functional mode
# ============================================================================

# Times in ps, capacitances in fF
set period      909
set north_inner 150
set north_early 25

# ============================================================================
# Mode
# ============================================================================

# The root muxes pass lane_clk and core_clk
set_case_analysis 0 [get_ports test_mode]

# Every scan flop takes its functional input
set_case_analysis 0 [get_ports scan_en]

# The tester holds scan_clk low outside shift, and the root muxes block it
set_case_analysis 0 [get_ports scan_clk]

# ============================================================================
# Clocks
# ============================================================================

create_clock -name lane_clk -period $period [get_ports lane_clk]
create_clock -name core_clk -period $period [get_ports core_clk]

set_clock_uncertainty -setup 30 [get_clocks {lane_clk core_clk}]
set_clock_uncertainty -hold  8  [get_clocks {lane_clk core_clk}]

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
# lane_clk: south interface
# ============================================================================

# Source-synchronous sample word, timed against lane_clk at the partition pin
set lane_inputs [get_ports {lane_data[*] lane_marker}]
set_input_delay -clock lane_clk -max 340 $lane_inputs
set_input_delay -clock lane_clk -min 60  $lane_inputs

# lane_rst_n is asynchronous and only reaches the reset synchronizer, so it
# is bounded like a crossing
set_max_delay 700 -ignore_clock_latency -from [get_ports lane_rst_n]

# The synchronizer retimes the release, so the pin has no hold check
set_false_path -hold -from [get_ports lane_rst_n]

# ============================================================================
# core_clk: north interface
# ============================================================================

# Every north port is registered inside the partition and keeps 150 ps of the
# period there, counted from the mean clock arrival at the lane registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

# A repair that loads several corners at once picks one register for all of
# them. The ECO names the register that each corner alone picks.
if {[info exists ::port_reference]} {
    set core_outside [list -clock core_clk -reference_pin [get_pins $::port_reference]]
}

set north_inputs [get_ports {core_rst_n frz_hold nbr_data[*] snap_take snap_load
                             snap_rdata[*] reg_sel reg_wr reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$core_outside -max [expr {$period - $north_inner}] $north_inputs

# The top launches every north input at least 48 ps after the mean lane
# register clock at FF (flat timing of release 1.2, doc/timing.rst section
# 4), so the hold budget counts 25 ps outside and leaves the rest for a new
# top layout
set_input_delay {*}$core_outside -min $north_early $north_inputs

set north_outputs [get_ports {smp_data[*] smp_clip[*] smp_marker smp_valid frz_req
                              snap_wdata[*] reg_rdata[*]}]
set_output_delay {*}$core_outside -max [expr {$period - $north_inner}] $north_outputs
set_output_delay {*}$core_outside -min 0 $north_outputs

# ============================================================================
# core_clk: south trim outputs
# ============================================================================

# trim_code sets the front end's analog delay lines, which take it at no
# clock edge, so the register output is bounded like a crossing
set_max_delay 700 -ignore_clock_latency -to [get_ports {trim_code[*]}]

# The delay lines settle long after a trim step, so no hold is needed
set_false_path -hold -to [get_ports {trim_code[*]}]

# ============================================================================
# Crossings between lane_clk and core_clk
# ============================================================================

# Write pointer, Gray coded, into core_clk. Every bit is held to 700 ps from
# launch to capture pin, which keeps the bus skew within one bit change.
set_max_delay 700 -ignore_clock_latency \
    -from [get_cells {u_ebuf.wr_gray*}] -to [get_cells {u_ebuf.u_sync_wr_gray.meta*}]

# A hold miss into the synchronizer's first stage only delays the new value
# by one cycle, which the Gray code tolerates
set_false_path -hold \
    -from [get_cells {u_ebuf.wr_gray*}] -to [get_cells {u_ebuf.u_sync_wr_gray.meta*}]

# Read pointer, Gray coded, back into lane_clk for the overrun check, bounded
# as the write pointer
set_max_delay 700 -ignore_clock_latency \
    -from [get_cells {u_ebuf.rd_gray*}] -to [get_cells {u_ebuf.u_sync_rd_gray.meta*}]

# No hold check into the synchronizer, as for the write pointer
set_false_path -hold \
    -from [get_cells {u_ebuf.rd_gray*}] -to [get_cells {u_ebuf.u_sync_rd_gray.meta*}]

# Single-bit levels through two-flop synchronizers: the write side's run
# state and overrun flag into core_clk, and the core reset state into
# lane_clk. Each stays for many cycles and is bounded as the pointers.
set lane_flags [get_cells {u_ebuf.u_sync_wr_run.meta* u_ebuf.u_sync_overrun.meta*}]
set core_flags [get_cells {u_ebuf.u_sync_core_run.meta*}]
set_max_delay 700 -ignore_clock_latency -from [get_clocks lane_clk] -to $lane_flags

# Core reset state into lane_clk, bounded as the pointers
set_max_delay 700 -ignore_clock_latency -from [get_clocks core_clk] -to $core_flags

# A hold miss into a synchronizer only moves the level by one cycle
set_false_path -hold -from [get_clocks lane_clk] -to $lane_flags

# The same holds for the core reset state
set_false_path -hold -from [get_clocks core_clk] -to $core_flags

# Buffer entries read on core_clk. The read pointer reaches an entry at least
# two core cycles after it was written, so the word is stable when it is
# taken, and the path is bounded like the pointers.
set_max_delay 700 -ignore_clock_latency \
    -from [get_cells {u_ebuf.mem*}] -to [get_cells {u_ebuf.rd_word*}]

# An entry does not change while it is read, so it has no hold check
set_false_path -hold \
    -from [get_cells {u_ebuf.mem*}] -to [get_cells {u_ebuf.rd_word*}]

# ============================================================================
# Scan lockup latch
# ============================================================================

# Chain 0 passes from the lane_clk flops into the core_clk flops through a
# lockup latch on lane_clk, which the layout adds. scan_en is 0 here, so the
# core_clk flop takes its D input, but its scan input is still timed. The
# path is bounded as the crossings are, because a false path would drop the
# bound, and it has no hold check.
set lockup_latches [get_cells -quiet {scan_lockup_*}]
if {[llength $lockup_latches]} {
    set_max_delay 700 -ignore_clock_latency -from $lockup_latches
    set_false_path -hold -from $lockup_latches
}

# ============================================================================
# Scan ports
# ============================================================================

# scan_en is 0 here, so nothing reads what the chain ports carry. Each
# scan_in is clocked by its chain's clock, so that the first flop's scan
# input counts as timed.
set_input_delay -clock lane_clk 0 [get_ports {scan_in[0]}]
set_input_delay -clock core_clk 0 [get_ports {scan_in[1]}]

# The chain ports are bounded like the asynchronous ports, because chain 0
# lies at the south edge and cannot meet the north budget
set chain_inputs  [get_ports {scan_in[*]}]
set chain_outputs [get_ports {scan_out[*]}]
set_max_delay 700 -ignore_clock_latency -from $chain_inputs

# The same bound to the chain outputs
set_max_delay 700 -ignore_clock_latency -to $chain_outputs

# The chain inputs are idle in this mode, so they have no hold check
set_false_path -hold -from $chain_inputs

# Nothing reads the chain outputs in this mode, so they have no hold check
set_false_path -hold -to $chain_outputs
