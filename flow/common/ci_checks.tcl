# ============================================================================
# ci_checks.tcl    Constraint, macro and supply checks of a placement
# ============================================================================

foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $::env(PLACED_ODB)
source $::env(RC_FILE)

set block [ord::get_db_block]
set failures 0

proc ci_result {ok text} {
    global failures
    puts "ci: [expr {$ok ? {PASS} : {FAIL}}]  $text"
    if {!$ok} {
        incr failures
    }
}

# ============================================================================
# Constraints of the mode
# ============================================================================

# Objects that match nothing are reported by the reader and counted from the
# log by the caller
read_sdc $::env(MODE_SDC)
estimate_parasitics -placement

set text ""
with_output_to_variable text { check_setup -verbose -unconstrained_endpoints }
set unconstrained 0
regexp {There (?:are|is) (\d+) unconstrained endpoint} $text -> unconstrained
ci_result [expr {$unconstrained == 0}] "[file tail $::env(MODE_SDC)]: $unconstrained unconstrained endpoints"
if {$unconstrained} {
    puts $text
}

# Every path between two clocks must be a crossing under set_max_delay, with
# its hold check removed
set crossings 0
foreach launch [all_clocks] {
    foreach capture [all_clocks] {
        if {$launch eq $capture} continue
        foreach delay {max min} {
            foreach path [find_timing_paths -from $launch -to $capture -path_delay $delay \
                              -group_path_count 100000 -endpoint_path_count 1] {
                if {$delay eq "min" || ![$path is_path_delay]} {
                    incr crossings
                    puts "ci: unbounded crossing $delay [get_full_name [$path endpoint]]"
                }
            }
        }
    }
}
ci_result [expr {$crossings == 0}] "[file tail $::env(MODE_SDC)]: $crossings crossings without set_max_delay"

# ============================================================================
# Macros
# ============================================================================

set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set status [$inst getPlacementStatus]
    set legal [expr {$status in {FIRM LOCKED COVER}
                     && [$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin]
                     && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]
                     && [$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}]
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
            && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            set legal 0
        }
    }
    ci_result $legal "macro [$inst getName] fixed on the grid inside the core, overlapping nothing"
    lappend macros $inst
}
ci_result 1 "[llength $macros] macros checked"

# ============================================================================
# Supplies
# ============================================================================

set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $kind || ![$net isSpecial]} {
            incr open_supplies
            if {$open_supplies <= 10} {
                puts "ci: open supply pin [$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
}
ci_result [expr {$open_supplies == 0}] "$open_supplies supply pins off their grid net"

foreach net [$block getNets] {
    set kind [$net getSigType]
    if {$kind ni {POWER GROUND}} continue
    set wired [expr {[llength [$net getSWires]] > 0 && [llength [$net getBTerms]] > 0}]
    ci_result $wired "supply net [$net getName] has a grid and block pins"
}

# ============================================================================
# Netlist for the equivalence check
# ============================================================================

if {[info exists ::env(NETLIST)] && $::env(NETLIST) ne ""} {
    file mkdir [file dirname $::env(NETLIST)]
    write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST)
}

if {$failures} {
    puts "ci: $failures checks failed"
    exit 1
}
