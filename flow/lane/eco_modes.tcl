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
    set_mode $name
    define_scene $name -mode $name -liberty $::env(LIB_FILES_$corner)
    set ::port_reference $pin
    read_sdc -mode $name $::env([string toupper $mode]_SDC)
    unset ::port_reference
}
close $references

# Delay cells from SLVT alone, as in the flow's own repair
set_dont_use {BUFx*_ASAP7_75t_R BUFx*_ASAP7_75t_L}
