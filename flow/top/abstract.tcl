# ============================================================================
# abstract.tcl    Top LEF and Liberty views of one corner
# ============================================================================

foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $::env(STAGE_ODB)

# Extracted top wires
if {[info exists ::env(EXTRACT_TO)] && $::env(EXTRACT_TO) ne ""} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $::env(EXTRACT_TO)
}
read_spef $::env(SPEF_FILE)

# Port arcs count from the built trees. The constraints are read once the
# wires are, so that the mean clock arrivals are those of this corner.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILES)
set_propagated_clock [all_clocks]

set corner [string tolower $::env(CORNER)]
set output_dir $::env(OUTPUT_DIR)

write_timing_model -library_name $::env(VIEW_NAME)_$corner $output_dir/orr_top_$::env(CORNER).lib

# The outline and pins are the same at every corner and in every mode
if {[info exists ::env(LEF_FILE)] && $::env(LEF_FILE) ne ""} {
    write_abstract_lef -bloat_occupied_layers $::env(LEF_FILE)
}
