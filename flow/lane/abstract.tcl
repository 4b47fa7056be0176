# ============================================================================
# abstract.tcl    Lane LEF and Liberty views of one corner
# ============================================================================

foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $::env(PLACED_ODB)
read_sdc $::env(SDC_FILES)
source $::env(RC_FILE)
estimate_parasitics -placement

set corner [string tolower $::env(CORNER)]
set output_dir $::env(OUTPUT_DIR)

write_timing_model -library_name orr_lane_$corner $output_dir/orr_lane_$::env(CORNER).lib

# The outline and pins are the same at every corner
if {$::env(CORNER) eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $output_dir/orr_lane.lef
}
