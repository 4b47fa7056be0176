# ============================================================================
# repair_modes.tcl    Top modes for repair at both corners
# ============================================================================

# Repairs time both modes at both corners, so that hold padding also covers
# what only shift times: the domains' crossings on the one scan clock and the
# chain ports against the scan clock's mean arrival. Port budgets count from
# the built tree, so the constraints are read once the wires are estimated.
set ::clock_tree_built 1
read_sdc -mode func $::env(FUNC_SDC)

set_mode shift
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
set_mode func
read_sdc -mode shift $::env(SHIFT_SDC)
