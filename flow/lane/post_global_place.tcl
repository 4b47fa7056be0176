# ============================================================================
# post_global_place.tcl    Lane spare cells and scan chains after placement
# ============================================================================

# ============================================================================
# Spare cells
# ============================================================================

# One cluster in each quadrant, with the flops shared between the clocks of
# the registers there. The spares come first, so that the chains take
# their flops.
set spare_grid       {2 2}
set spare_grid_cells {dff 6 and2 2 nand2 2 or2 2 nor2 2 ao21 2 ao22 2 inv1 2 inv2 1 buf2 1 buf4 1}
set spare_hubs       {}
source $::env(PROJECT_DIR)/flow/common/spare_cells.tcl

# ============================================================================
# Scan chains
# ============================================================================

source $::env(PROJECT_DIR)/flow/common/scan_stitch.tcl
estimate_parasitics -placement
