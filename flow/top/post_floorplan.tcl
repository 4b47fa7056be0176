# ============================================================================
# post_floorplan.tcl    Top scan swap after the floorplan
# ============================================================================

source $::env(PROJECT_DIR)/flow/common/scan_swap.tcl

# Exceptions on the replaced flops went with them, so the constraints are
# read again for the scan flops of the same names
read_sdc $::env(FUNC_SDC)

# ============================================================================
# ECO points
# ============================================================================

# The nets that synthesis kept for the freeze mask (ECO_KEEP_NETS) stay in
# the layout. The status decode's cone (ECO_KEEP_CONES) also keeps its cells
# back to registers and ports, which repair would otherwise rebuild or merge,
# because the change rewires a gate inside it.
set eco_block [ord::get_db_block]
foreach name $::env(ECO_KEEP_NETS) {
  set net [$eco_block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 915 "post_floorplan.tcl: no net $name to keep"
  }
  $net setDoNotTouch 1
  if {$name ni $::env(ECO_KEEP_CONES)} continue
  set cone [list $net]
  set held 0
  for {set index 0} {$index < [llength $cone]} {incr index} {
    set driver [[lindex $cone $index] getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential] || [$inst isDoNotTouch]} continue
    $inst setDoNotTouch 1
    incr held
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend cone [$iterm getNet]
      }
    }
  }
  utl::info FLW 916 "post_floorplan.tcl: $name kept with $held cells of its cone"
}
