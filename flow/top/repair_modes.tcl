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

# Sign-off checks slew and load on every net, also on those that case
# analysis holds constant in both modes: the scan enable's and test mode's
# trees and the scan inputs. The modes above leave those nets unchecked,
# and slews there were found only at sign-off (0.3224 ns on the scan
# enable's tree of run T25). One more mode at the slow corner has the
# functional drivers and loads with no clock and no case analysis, so that
# the repairs see every net's limits and time no path there.
set_mode limits
define_scene limits_slow -mode limits -liberty $::env(SLOW_LIB_FILES)
read_sdc -mode limits $::env(FUNC_SDC)
delete_clock -all
unset_case_analysis [get_ports {test_mode scan_en scan_clk scan_in[*]}]
set_mode func
