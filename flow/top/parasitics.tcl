# ============================================================================
# parasitics.tcl    Top wire estimates for placement and repair
# ============================================================================

source $::env(PLATFORM_DIR)/setRC.tcl

# The trunk and the trees run on M4 and M5
set_wire_rc -clock -layers {M4 M5}

# The router's own estimate settings, where it has them
if {[info exists ::env(ROUTER_ESTIMATES_TCL)]} {
    source $::env(ROUTER_ESTIMATES_TCL)
}
