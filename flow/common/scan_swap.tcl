# ============================================================================
# scan_swap.tcl    Replace plain flops by their scan twins
# ============================================================================

# SCAN_ENABLE names the port that drives every SE pin. Flops without a scan
# twin (the reset synchronizers' asynchronous flops) stay as they are.
set scan_block [ord::get_db_block]
set scan_db [ord::get_db]

set scan_enable_port [$scan_block findBTerm $::env(SCAN_ENABLE)]
if {$scan_enable_port eq "NULL"} {
    utl::error FLW 911 "scan_swap.tcl: no port $::env(SCAN_ENABLE)"
}
set scan_enable_net [$scan_enable_port getNet]
if {$scan_enable_net eq "NULL"} {
    set scan_enable_net [odb::dbNet_create $scan_block $::env(SCAN_ENABLE)]
    $scan_enable_port connect $scan_enable_net
}

# The scan flop has two more pins, so each flop is rebuilt under its own name
# with its nets, place and orientation.
set swapped 0
set kept {}
foreach inst [$scan_block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFF(H|L)QN(x[123]_ASAP7_75t_\w+)$} $master_name -> edge rest]} {
        if {[[$inst getMaster] isSequential] && ![string match ICG* $master_name]} {
            lappend kept "[$inst getName] ($master_name)"
        }
        continue
    }
    set twin [$scan_db findMaster SDF${edge}${rest}]
    if {$twin eq "NULL"} {
        utl::error FLW 912 "scan_swap.tcl: no scan twin SDF${edge}${rest}"
    }

    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] $net
        }
    }
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst

    set flop [odb::dbInst_create $scan_block $twin $name]
    dict for {pin net} $nets {
        [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SE] connect $scan_enable_net
    $flop setLocation {*}$location
    $flop setOrient $orient
    $flop setPlacementStatus $status
    incr swapped
}

utl::info FLW 913 "scan_swap.tcl: $swapped flops swapped to scan flops"
foreach name $kept {
    utl::info FLW 914 "scan_swap.tcl: no scan twin, kept $name"
}
