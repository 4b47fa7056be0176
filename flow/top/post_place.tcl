# ============================================================================
# post_place.tcl    Top spare cells and scan chains after placement
# ============================================================================

# ============================================================================
# Spare cells
# ============================================================================

# Two rows of clusters over the strip, about 30 um apart. The spares come
# first, so that the chains take their flops.
set spare_grid       {14 2}
set spare_grid_cells {dff 2 and2 1 nand2 1 or2 1 nor2 1 ao21 1 ao22 1 inv1 1 inv2 1 buf2 1 buf4 1}

# Larger clusters at the control units, where a change is most likely, each
# sized for the freeze mask with room to spare: name, clock, instance
# patterns, patterns left out, cells
set spare_hubs {
    ahb     hclk     {u_ahb.*}
                     {u_ahb.u_regbus.*}
                     {dff 12 and2 6 nand2 6 or2 6 nor2 6 ao21 4 ao22 4 inv1 4 inv2 2 buf2 1 buf4 1}
    regbus  core_clk {u_ahb.u_regbus.*}
                     {}
                     {dff 12 ao22 10 nor2 12 inv1 10 ao21 10 and2 6 nand2 4 or2 4 inv2 2 buf2 1 buf4 1}
    freeze  core_clk {u_freeze.*}
                     {}
                     {dff 12 and2 12 nand2 6 or2 6 nor2 6 ao21 4 ao22 2 inv1 2 inv2 1 buf2 1 buf4 1}
    event   core_clk {u_snap.event_count* u_snap.u_event_gate.* u_snap.rollback_* u_snap.roll_phase*}
                     {}
                     {dff 12 nand2 10 ao22 6 or2 6 and2 8 nor2 4 ao21 2 inv1 2 inv2 1 buf2 1 buf4 1}
}
source $::env(PROJECT_DIR)/flow/common/spare_cells.tcl

# ============================================================================
# Scan chains
# ============================================================================

source $::env(PROJECT_DIR)/flow/common/scan_stitch.tcl
estimate_parasitics -placement
