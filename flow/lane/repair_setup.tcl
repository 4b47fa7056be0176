# ============================================================================
# repair_setup.tcl    Lane modes and delay cells for repair
# ============================================================================

# Both modes are timed at both corners, so that hold repair also covers the
# paths that only shift times: cross-domain paths on the one scan clock, the
# chain ports and the north ports against the scan clock's mean arrival.
# Port budgets count from the built tree, so the constraints are read once
# the wires are estimated.
set ::clock_tree_built 1
read_sdc -mode func $::env(FUNC_SDC)

set_mode shift
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
set_mode func
read_sdc -mode shift $::env(SHIFT_SDC)

# Hold padding at FF costs setup at SS in proportion to the delay cells'
# slow to fast ratio: about 2.3 for RVT buffers and 1.8 for SLVT ones. The
# north input ports have a window of a few ps between the two, so buffers
# are taken from SLVT alone.
set_dont_use {BUFx*_ASAP7_75t_R BUFx*_ASAP7_75t_L}
