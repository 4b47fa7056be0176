# ============================================================================
# pre_grt.tcl    Top global routing capacity
# ============================================================================

# Over the SRAMs, whose obstructions take M1 to M4, the strip's east-west
# nets all run on M6. Those stretches hold no pins and few vias, so the
# detailed router fills M6 and M7 closer than the lower layers, and they
# keep less capacity in reserve than the platform's 25 %. Set here, after
# placement, so that the placer's routability model keeps the platform's.
set_global_routing_layer_adjustment M6-M7 0.15

# Repair on the global routes sees both modes
estimate_parasitics -placement
source $::env(PROJECT_DIR)/flow/top/repair_modes.tcl
