.. ===========================================================================
.. 020_top_gates.rst    Runs T27 to T29: the top's clock gates balanced
.. ===========================================================================

================================================
Runs T27 to T29: the top's clock gates balanced
================================================

1. Cause
========

The top's 33 clock gates (commit e51b4ce, specification section 13) had
been held back because their branches came out up to 200 ps late (record
017). The top's tree is built on named nets, and with the gated nets in
the same list as the register tree, the tree builder timed each gated tree
on its own and took each gate's clock pin for an ordinary sink of the
register tree. The gated registers then arrived later by the gate's delay
and their own tree::

    core_clk_registers_ps      310.1 511.1          (clock tree stage, SS)
    core_clk_skew_all_ps       213.2

2. Tries
========

Each try was judged at the clock tree stage first, on the gated RTL with
lane views of L22. Skew is across the levels with the SRAM pins, nominal,
at SS and FF.

=====  ========================================  ===========  ========  =======  ========  ==============
Try    Change                                    Skew (ps)    Setup SS  Hold FF  Overflow  SRAM hold
                                                                                           cells
=====  ========================================  ===========  ========  =======  ========  ==============
t0     gated nets in the tree builder's list     213 / 135    +22.4     -0.6     -         83
-      gated nets first in the list              no change
-      gate copies allowed, nets listed          no change
-      gate copies allowed, nets not listed      2,172        -         -        -         -
t1     gated trees in a call of their own,       51 / 40      +41.3     +1.2     -         2,501
       ahead of the register tree
T27    t1 routed                                 41 / 34      +37.4     +11.4    90        3,036
t2/t3  SRAM clocks two tree levels ahead         88 to 90     +24.5     -0.7     -         561
t4     SRAM clocks one tree level ahead          67 / 47      +26.7     -0.5     -         1,296
T28    t4 routed                                 54 / 40      +29.1     +10.0    106       1,507
=====  ========================================  ===========  ========  =======  ========  ==============

Built ahead of the register tree in a call of their own
(``flow/top/pre_cts.tcl``), the gated trees are seen by the register tree,
which feeds each gate that much earlier. The balance then broke the shared
clock path between the SRAMs and the gated staging registers that write
them, and the SRAM model's 50 ps input hold took 3,036 delay cells on the
1,056 inputs (T27). ``flow/top/post_cts.tcl`` now hangs each SRAM clock
one tree level above its nearest leaf: 1,507 hold cells (T28). Two levels
put the SRAM pins 45 ps ahead of the registers and missed hold.

T28's sign-off timing (``--only`` into a folder of its own) gave setup
+40.0 ps, hold +9.8 ps at FF, a ``clock_skew_ns`` of 58.2 ps, and 11.47 mW
for the top's own cells against 17.74 mW in T26. ``make check-clocks``
gave 48.2 ps across the levels at SS and 39.7 ps at FF.

3. Runs T29 and T30
===================

T29 is the same flow on main (commits e51b4ce and 7b23455) with the lane of
L22. The gates' cells took the top to 30,529 cells at synthesis, and
``scripts/floorplan_top.py``, which took the strip height from the
synthesized area, grew the die to 409.752 by 111.78 um. Its whole sign-off
run also failed ``levels``, because the lane's report predated the top's
RTL, which the lane's bench reads::

    fail orr_lane: build/signoff/orr_lane/report.json says PASS, but changed since: rtl/top/top_clipmap.sv, ...

The script now holds the strip at release 1.0's 49.41 um (commit 33cdc67,
53.7% full), and the lane was signed off again (SIGNOFF PASS). T30 is the
release's top. Its whole sign-off run gives SIGNOFF OPEN on the two
south-port ``tool:`` rows alone::

    figures: ... die_area_um2=45470 ... power_mw=82.083 ... setup_slack_ns=0.041603 hold_slack_ns=0.010415 ...
    SIGNOFF OPEN orr_top (not signed off): 28 passed; open: parasitics, electrical

4. Before and after
===================

=====================================  ===============  ===============  ===============
Figure                                 T26 (no gate)    T30 (33 gates)   Change
=====================================  ===============  ===============  ===============
Block power (top power_mw)             88.34 mW         82.08 mW         -6.26 mW
Top flip-flops, sign-off power         11.91 mW         6.77 mW          -5.14 mW
Top clock tree, sign-off power         3.89 mW          2.88 mW          -1.01 mW
Top routed logic cells                 34,655           37,244           +2,589
Top buffers and hold cells             4,002            5,256            +1,254
Setup / hold, worst (ps)               +39.2 / +9.9     +41.6 / +10.4
core_clk skew across levels, SS / FF   34.7 / 30.7 ps   48.8 / 35.3 ps
Top clock_skew_ns (sign-off)           85.0 ps          26.9 ps
Top branch coverage                    96.3%            95.2%
Top mutants, control                   90%              85%
=====================================  ===============  ===============  ===============

The gated flops draw 0.534 mW in T30 against 5.716 mW in release 1.0
(``runs/gating/T30_orr_top_power.rst``), and every gate's enable meets
setup by at least +49.7 ps and hold by +108.8 ps in every mode and corner
(``runs/gating/T30_orr_top.rst``). ``make check-gate-reset`` passes with
340 gated registers behind the 169 gates of both levels, and
``make check-rtl-equiv`` proves the top's 1.1 RTL equal to 1.0 with the
gates read as enables.
