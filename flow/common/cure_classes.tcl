# ============================================================================
# cure_classes.tcl    Crosstalk cures of chosen net classes
# ============================================================================

# Sourced after global routing. Reset nets, and at the top the nets into
# lane pins and the nets routed over the lanes, get the router's crosstalk
# cure (cure_nets of ROUTER_CURES_TCL). The router's own cures take every
# net over a hardened block, the SRAMs included, and in run T31 they cost
# 16,700 buffers and setup of -70.6 ps at the top. Setup and hold are
# repaired again after the cure. CURE_BLOCK names the master of the hardened
# blocks whose pins and area count, if the level has any.
set cure_block [ord::get_db_block]
set cure_dbu [$cure_block getDbUnitsPerMicron]

set cure_blocks {}
if {[info exists ::env(CURE_BLOCK)]} {
  foreach inst [$cure_block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(CURE_BLOCK)} {
      lappend cure_blocks $inst
    }
  }
  if {![llength $cure_blocks]} {
    utl::error FLW 971 "cure_classes.tcl: no instance of $::env(CURE_BLOCK)"
  }
}

# Every net that a buffer or inverter tree passes on from NET, NET included
proc cure_tree {net} {
  set tree [list $net]
  for {set index 0} {$index < [llength $tree]} {incr index} {
    foreach iterm [[lindex $tree $index] getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend tree [$output getNet]
        }
      }
    }
  }
  return $tree
}

# ============================================================================
# Clock nets
# ============================================================================

# Clock nets stay with the tree builder: every net that a clock port
# reaches through buffers, inverters, muxes and clock gates
array unset cure_clock
set cure_front {}
foreach bterm [$cure_block getBTerms] {
  if {[regexp {clk} [$bterm getName]] && [$bterm getNet] ne "NULL"} {
    lappend cure_front [$bterm getNet]
  }
}
while {[llength $cure_front]} {
  set net [lindex $cure_front end]
  set cure_front [lrange $cure_front 0 end-1]
  if {[info exists cure_clock([$net getName])]} continue
  set cure_clock([$net getName]) 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {![$iterm isInputSignal] || [$master isBlock]} continue
    if {[$master isSequential] && ![string match ICG* [$master getName]]} continue
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend cure_front [$output getNet]
      }
    }
  }
}

# ============================================================================
# Classes
# ============================================================================

array unset cure_class

# Reset nets: the reset ports and the reset registers, with their trees
foreach bterm [$cure_block getBTerms] {
  if {[regexp {rst_n|resetn} [$bterm getName]] && [$bterm getNet] ne "NULL"} {
    foreach net [cure_tree [$bterm getNet]] {
      set cure_class([$net getName]) reset
    }
  }
}
foreach inst [$cure_block getInsts] {
  if {![[$inst getMaster] isSequential]} continue
  if {![regexp {^(u_[a-z_]*rst_sync\.|[a-z_]*(rst|reset)(_top)?_n(\[|\$))} [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      foreach net [cure_tree [$iterm getNet]] {
        set cure_class([$net getName]) reset
      }
    }
  }
}

# Nets into the blocks' pins, clocks aside
foreach inst $cure_blocks {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [info exists cure_clock([$net getName])]} continue
    if {![info exists cure_class([$net getName])]} {
      set cure_class([$net getName]) block_pin
    }
  }
}

# Nets whose guides run over a block on the layers above it, away from its
# pin edge
set cure_margin [expr {int(2.0 * $cure_dbu)}]
set cure_layers [expr {[info exists ::env(CURE_OVER_LAYERS)] ? $::env(CURE_OVER_LAYERS) : {}}]
foreach net [$cure_block getNets] {
  if {![llength $cure_blocks]} break
  if {[$net getSigType] ne "SIGNAL" || [info exists cure_clock([$net getName])] ||
      [info exists cure_class([$net getName])]} continue
  foreach guide [$net getGuides] {
    if {[[$guide getLayer] getName] ni $cure_layers} continue
    set box [$guide getBox]
    foreach inst $cure_blocks {
      set block_box [$inst getBBox]
      if {[$box xMax] > [$block_box xMin] && [$box xMin] < [$block_box xMax] &&
          [$box yMin] < [$block_box yMax] - $cure_margin && [$box yMax] > [$block_box yMin]} {
        set cure_class([$net getName]) over_block
        break
      }
    }
    if {[info exists cure_class([$net getName])]} break
  }
}

set cure_nets {}
array set cure_count {reset 0 block_pin 0 over_block 0}
foreach name [array names cure_class] {
  if {[info exists cure_clock($name)]} continue
  lappend cure_nets [$cure_block findNet $name]
  incr cure_count($cure_class($name))
}
utl::info FLW 972 "cure_classes.tcl: cures on $cure_count(reset) reset nets, $cure_count(block_pin) nets into\
  block pins, $cure_count(over_block) nets over the blocks"

# ============================================================================
# Repair
# ============================================================================

source $::env(ROUTER_CURES_TCL)
estimate_parasitics -global_routing
global_route -start_incremental
cure_nets $cure_nets
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_cures.rpt

# The cure lengthens the reset trees, whose paths into the clock gates'
# enables are among the tightest
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing_helper
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_cure_repair.rpt
estimate_parasitics -global_routing
write_guides $::env(RESULTS_DIR)/route.guide
