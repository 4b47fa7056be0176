# ============================================================================
# ir.tcl    Static drop of the top grid from the supply bumps
# ============================================================================

foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $::env(PLACED_ODB)
read_sdc $::env(SDC_FILE)
source $::env(RC_FILE)

# The platform gives M8 and M9 no resistance; these are the sign-off values
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01

# ----------------------------------------------------------------------------
# Power budget
# ----------------------------------------------------------------------------

# Macros draw their budget; the top's own cells share TOP_MW by area
set block [ord::get_db_block]
set own_area 0
set own_cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    switch -- [$master getName] {
        orr_lane        { set_pdnsim_inst_power -inst [$inst getName] -power [expr {$::env(LANE_MW) * 1e-3}] }
        fakeram7_64x256 { set_pdnsim_inst_power -inst [$inst getName] -power [expr {$::env(SRAM_MW) * 1e-3}] }
        default {
            if {[$master getType] eq "CORE"} {
                set area [expr {[$master getWidth] * [$master getHeight]}]
                set own_area [expr {$own_area + $area}]
                lappend own_cells [list [$inst getName] $area]
            }
        }
    }
}
foreach cell $own_cells {
    lassign $cell name area
    set_pdnsim_inst_power -inst $name -power [expr {$::env(TOP_MW) * 1e-3 * $area / $own_area}]
}

# ----------------------------------------------------------------------------
# Drop on each rail
# ----------------------------------------------------------------------------

foreach net {VDD VSS} {
    check_power_grid -net $net
    analyze_power_grid -net $net -vsrc $::env(BUMP_DIR)/$net.vsrc
}
