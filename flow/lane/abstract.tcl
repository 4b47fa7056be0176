# ============================================================================
# abstract.tcl    Lane LEF and Liberty views of one corner
# ============================================================================

foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $::env(STAGE_ODB)
source $::env(RC_FILE)

# Port arcs count from the built tree, on extracted wires. The constraints
# are read once the wires are, so that the reference register is the one
# nearest the mean arrival of this corner.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(OUTPUT_DIR)/orr_lane_$::env(CORNER).spef
read_spef $::env(OUTPUT_DIR)/orr_lane_$::env(CORNER).spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FILES)

set corner [string tolower $::env(CORNER)]
set output_dir $::env(OUTPUT_DIR)

write_timing_model -library_name $::env(VIEW_NAME)_$corner $output_dir/orr_lane_$::env(CORNER).lib

# The outline and pins are the same at every corner and in every mode
if {$::env(CORNER) eq "SS" && $::env(VIEW_NAME) eq "orr_lane"} {
    write_abstract_lef -bloat_occupied_layers $output_dir/orr_lane.lef
}
