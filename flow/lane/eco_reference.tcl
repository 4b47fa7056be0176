# ============================================================================
# eco_reference.tcl    Port reference registers of one corner
# ============================================================================

foreach lib $::env(LIB_FILES_$::env(CORNER)) {
    read_liberty $lib
}
read_db $::env(ECO_INPUT)
source $::env(PROJECT_DIR)/flow/lane/parasitics.tcl
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set ::clock_tree_built 1

# The register nearest the mean clock arrival, as sign-off finds it with
# this corner and mode alone
set mode $::env(MODE)
set clock [dict get {func core_clk shift scan_clk} $mode]
read_sdc $::env([string toupper $mode]_SDC)
set pin [get_full_name [lindex [at_mean_arrival $clock] 3]]
set out [open $::env(REFERENCE_FILE) a]
puts $out "$mode $::env(CORNER) $pin"
close $out
utl::info FLW 971 "eco_reference.tcl: $mode at $::env(CORNER) counts from $pin"
