# ============================================================================
# estimates.tcl    Router wire estimates and repair scope
# ============================================================================

# Estimates from the extraction rules, layer by layer, in place of the
# platform's single signal value, which prices a long net on M6 or M7 at the
# resistance of M2 and M3. The rules hold when the stage scripts source the
# platform's setRC.tcl again.
set_extraction_rules_file -flow $::env(PLATFORM_DIR)/rcx_patterns.rules

# No limit of the specification or of sign-off asks for crosstalk cures, so
# repairs buffer for slew, load, length and timing alone
set_signoff_parts -noise_cures 0
