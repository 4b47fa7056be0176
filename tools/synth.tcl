# ============================================================================
# synth.tcl    Gate-level synthesis of one partition
# ============================================================================

# Settings come from the environment that tools/flow.mk exports
set top       $env(SYNTH_TOP)
set out_dir   $env(SYNTH_OUT)
set_thread_count $env(SYNTH_THREADS)

# ============================================================================
# Libraries
# ============================================================================

foreach lib $env(SYNTH_LIBS) {
    read_liberty $lib
}

# Flops without a scan twin stay out, so every register can be swapped later
set_dont_use $env(SYNTH_DONT_USE)

# ============================================================================
# Design
# ============================================================================

read_rtl -top $top {*}$env(SYNTH_RTL)

# Registers pair by name with the RTL and hold the value, not its complement
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir $env(SYNTH_SDC_DIR) $env(SYNTH_SDC)

# Nets named by the level stay with a driver of their own, so that a later
# metal-only change can take them apart
if {[info exists env(SYNTH_KEEP_NETS)] && $env(SYNTH_KEEP_NETS) ne ""} {
    set_dont_touch [get_nets $env(SYNTH_KEEP_NETS)]
}

# ============================================================================
# Synthesis
# ============================================================================

synthesize -stages $out_dir/stages

write_netlist $out_dir/$top.v
write_register_record $out_dir/$top.registers.tsv
report_cell_usage > $out_dir/$top.cells.rpt
report_checks -path_count 20 > $out_dir/$top.timing.rpt
report_results > $out_dir/$top.results.rpt
