# ============================================================================
# route.tcl    ECO session on the routed top: rewire, reroute
# ============================================================================

set_thread_count $::env(ECO_THREADS)
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(BASE_ODB)

# The detailed router spreads its changes by timing. Without the
# constraints loaded it tore up the crowded rows along the lanes' pin edge
# around the changed nets and left 1,300 to 27,000 violations; with them
# the same change routes clean. The mapping reads clock arrivals and slack
# from the routed top's own parasitics.
set clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(BASE_SPEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set changed_nets {}
set used_spares {}

# Global routing as in the flow, incremental from here on
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(PLATFORM_DIR)/fastroute.tcl
set_global_routing_layer_adjustment M6-M7 0.15
global_route -start_incremental

source $::env(ECO_MAPPING)

# ============================================================================
# Routing of the changed nets
# ============================================================================

set report [open $::env(ECO_NETS) w]
foreach net $changed_nets {
  puts $report [$net getName]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
close $report

# The mask's flops and the clip-stage flops, whose paths the ECO's checks
# report
set report [open $::env(ECO_REPORTS)/flops.txt w]
puts $report "mask_flops $eco_mask_flops"
puts $report "clip_flops $eco_clip_flops"
close $report

global_route -end_incremental -congestion_report_file $::env(ECO_REPORTS)/congestion.rpt

detailed_route -output_drc $::env(ECO_REPORTS)/route_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $::env(ECO_REPORTS)/antenna.rpt

write_db $::env(ECO_ODB)
