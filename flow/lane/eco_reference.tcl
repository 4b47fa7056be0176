# ============================================================================
# eco_reference.tcl    Port reference registers of one corner
# ============================================================================

foreach lib $::env(LIB_FILES_$::env(CORNER)) {
    read_liberty $lib
}
read_db $::env(ECO_INPUT)
source $::env(PROJECT_DIR)/flow/lane/parasitics.tcl
# Extraction alone leaves the timer on pin loads; the wires reach it only
# through a SPEF read back, as in abstract.tcl. Without that, the register
# nearest the mean arrival was picked with no wire on the tree (121 ps at SS
# in shift where the wired tree gives 167 ps), and the ECO counted the north
# ports from another register than sign-off.
set spef [file join [file dirname $::env(REFERENCE_FILE)] reference_$::env(MODE)_$::env(CORNER).spef]
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $spef
read_spef $spef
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
