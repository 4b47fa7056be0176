# ============================================================================
# eco_modes.tcl    Lane modes of every corner for the ECO
# ============================================================================

# Each mode and corner is a mode of its own with one scene, so that its port
# budgets count from the register that sign-off picks at that corner
set ::clock_tree_built 1
set references [open $::env(REFERENCE_FILE)]
while {[gets $references line] >= 0} {
    lassign $line mode corner pin
    set name ${mode}_$corner
    if {![info exists first_mode]} {
        set first_mode $name
    }
    set_mode $name
    define_scene $name -mode $name -liberty $::env(LIB_FILES_$corner)
    set ::port_reference $pin
    read_sdc -mode $name $::env([string toupper $mode]_SDC)
    unset ::port_reference
}
close $references

# Sign-off checks slew and load on every net, also on those that case
# analysis holds constant in both modes: the scan enable's and test mode's
# trees. The modes above leave those nets unchecked, and a slew there was
# found only at sign-off (0.327 ns on the scan enable's tree of run L17).
# One more mode at the slow corner has the functional drivers and loads
# with no clock and no case analysis, so the repair sees every net's limits
# and times no path there.
set_mode limits_SS
define_scene limits_SS -mode limits_SS -liberty $::env(LIB_FILES_SS)
read_sdc -mode limits_SS $::env(FUNC_SDC)
delete_clock -all
unset_case_analysis [get_ports {test_mode scan_en scan_clk}]
set_mode $first_mode

# Delay cells from SLVT alone, as in the flow's own repair
set_dont_use {BUFx*_ASAP7_75t_R BUFx*_ASAP7_75t_L}
