# ============================================================================
# estimates.tcl    Router wire estimates and repair scope
# ============================================================================

# Estimates from the extraction rules, layer by layer, in place of the
# platform's single signal value, which prices a long net on M6 or M7 at the
# resistance of M2 and M3. The rules hold when the stage scripts source the
# platform's setRC.tcl again.
set_extraction_rules_file -flow $::env(PLATFORM_DIR)/rcx_patterns.rules

# The router's crosstalk cures take reset nets, inputs of hardened blocks
# and every net over a block, the SRAMs included. A level that cures its
# own classes (CURES_BY_CLASS) turns them off for the stages and calls
# cure_nets of tools/noise_cures.tcl on the nets of those classes.
if {[info exists ::env(CURES_BY_CLASS)] && $::env(CURES_BY_CLASS)} {
    set_signoff_parts -noise_cures 0
}
