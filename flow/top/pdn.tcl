# ============================================================================
# pdn.tcl    Top supply grid from rails to the M9 mesh
# ============================================================================

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid: rails in the strip and channels, straps M5 to M7, mesh M8 and M9
# ----------------------------------------------------------------------------

define_pdn_grid -name top -voltage_domains CORE -pins M9

# Cell rails on M1, doubled on M2 as in the kit's own grid
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Straps and mesh
add_pdn_stripe -grid top -layer M5 -width 0.12  -spacing 0.072 -pitch 2.16  -offset 1.50
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32  -offset 1.504
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.16  -pitch 8.64  -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.6   -spacing 1.0   -pitch 10.8  -offset 2.5
add_pdn_stripe -grid top -layer M9 -width 1.6   -spacing 1.0   -pitch 10.8  -offset 2.5

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# The kit's via spacing rules want the V6 and V8 cuts of wide straps further
# apart than pdngen puts them by default.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# ----------------------------------------------------------------------------
# Lane partitions: their M5 straps meet the top's M6 straps
# ----------------------------------------------------------------------------

define_pdn_grid -macro -name lanes -cells {orr_lane} -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid lanes -layers {M5 M6}

# ----------------------------------------------------------------------------
# SRAMs: upright, so their M4 supply pins run east and west under the M5 straps
# ----------------------------------------------------------------------------

define_pdn_grid -macro -name srams -cells {fakeram7_64x256} -voltage_domains CORE -halo {0.54 0.54 0.54 0.54}
add_pdn_connect -grid srams -layers {M4 M5}
