# ============================================================================
# spares.tcl    Lookups and spare-cell wiring of the ECO mappings
# ============================================================================

# Sourced by each mapping. The caller holds changed_nets and used_spares.

# ============================================================================
# Lookups
# ============================================================================

proc inst_of {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 951 "spares.tcl: no instance $name"
  }
  return $inst
}

proc net_of {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 952 "spares.tcl: no net $name"
  }
  return $net
}

# Register by the name that synthesis gave it. The database keeps brackets
# in instance names escaped.
proc register_inst {name} {
  set name [string map {[ \\[ ] \\]} $name]
  set matches {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string first "${name}\$" [$inst getName]] == 0} {
      lappend matches $inst
    }
  }
  if {[llength $matches] != 1} {
    utl::error FLW 953 "spares.tcl: [llength $matches] registers named $name"
  }
  return [lindex $matches 0]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 954 "spares.tcl: [$inst getName]/$pin has no net"
  }
  return [$iterm getNet]
}

proc centre_of {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc centroid {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0] / [llength $points]}]
    set y [expr {$y + [lindex $point 1] / [llength $points]}]
  }
  list $x $y
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Clock arrival at a register's clock pin, from the routed top's parasitics
proc clock_arrival {inst} {
  set pin [get_pins -quiet "[$inst getName]/CLK"]
  if {[llength $pin] != 1} {
    utl::error FLW 961 "spares.tcl: no clock pin on [$inst getName]"
  }
  get_property $pin arrival_max_rise
}

# ============================================================================
# Spares and wiring
# ============================================================================

# A spare that an earlier ECO took: a gate whose output has a load, or a
# flop whose D has left its tie net
proc spare_taken {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      if {$pin eq "D" && ![string match spare_*_low_* [$net getName]]} {
        return 1
      }
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          return 1
        }
      }
    }
  }
  return 0
}

# Nearest unused spare of the given masters' families to a spot, or ""
proc nearest_spare {families spot {pattern spare_*}} {
  set best ""
  set best_distance 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![string match $pattern $name]} continue
    if {[lsearch -exact $::used_spares $name] >= 0} continue
    if {[spare_taken $inst]} continue
    set family [lindex [split [[$inst getMaster] getName] _] 0]
    if {[lsearch -exact $families $family] < 0} continue
    set spare_distance [distance [centre_of $inst] $spot]
    if {$best eq "" || $spare_distance < $best_distance} {
      set best $inst
      set best_distance $spare_distance
    }
  }
  return $best
}

proc take_spare {families spot {pattern spare_*}} {
  set spare [nearest_spare $families $spot $pattern]
  if {$spare eq ""} {
    utl::error FLW 956 "spares.tcl: no spare of $families left near $spot"
  }
  lappend ::used_spares [$spare getName]
  $spare setDoNotTouch 0
  utl::info FLW 957 [format "spares.tcl: %s at %.1f %.1f, %.1f um from %.1f %.1f" \
                       [$spare getName] {*}[centre_of $spare] [distance [centre_of $spare] $spot] {*}$spot]
  return $spare
}

# Moves PIN of INST onto NET, and notes both nets for rerouting. Tie nets
# of the spares and the nets of the kept ECO points are held; they are let
# go for the change and held again after it.
proc rewire {inst pin net} {
  set inst_held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    set held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $held
    lappend ::changed_nets $old
  }
  $iterm connect $net
  $inst setDoNotTouch $inst_held
  lappend ::changed_nets $net
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    utl::error FLW 962 "spares.tcl: net $name exists"
  }
  return $net
}

# A spare gate on the given pins and nets, driving a new net NAME
proc spare_gate {families spot name inputs} {
  set gate [take_spare $families $spot]
  foreach {pin net} $inputs {
    rewire $gate $pin $net
  }
  set out [new_net $name]
  rewire $gate Y $out
  return $out
}
