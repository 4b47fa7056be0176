# ============================================================================
# noise_cures.tcl    Router crosstalk cures on chosen nets
# ============================================================================

# The router cures nets of every class at once, and with the cures on it
# also resizes clock buffers among the blocks. Here every other net and
# every cell but the drivers of NETS are held for one repair pass with the
# cures on, so that only NETS get the sharper edges. What was held before
# stays held.
proc cure_nets {nets} {
    set chosen {}
    set drivers {}
    foreach net $nets {
        dict set chosen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                dict set drivers [[$iterm getInst] getName] 1
            }
        }
    }
    set held_nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[dict exists $chosen [$net getName]] || [$net isDoNotTouch]} continue
        $net setDoNotTouch 1
        lappend held_nets $net
    }
    set held_insts {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $drivers [$inst getName]] || [$inst isDoNotTouch]} continue
        $inst setDoNotTouch 1
        lappend held_insts $inst
    }

    set_signoff_parts -noise_cures 1
    repair_design -verbose
    set_signoff_parts -noise_cures 0

    foreach net $held_nets {
        $net setDoNotTouch 0
    }
    foreach inst $held_insts {
        $inst setDoNotTouch 0
    }
}
