.. ===========================================================================
.. 012_lane_outline_eco.rst    Lane outline for the strip, hold ECO
.. ===========================================================================

==========================================
Lane runs L11 to L13: outline and hold ECO
==========================================

1. Outline
==========

The lane was widened to 50.544 by 61.02 um so that the lane row fills the
width at which the north strip is 53% full (``doc/floorplan.rst`` section 2).
The cell area and core area are those of L10, since the lane RTL did not
change. Placement and the tree closed as before (L11, SS after the tree).

=======================  ====================  ====================
Figure                   L10 (47.088 x 65.61)  L13 (50.544 x 61.02)
=======================  ====================  ====================
Die area                 3,089.4 um2           3,084.2 um2
Utilization placed       62.4%                 62.0%
core_clk skew SS         19 ps                 19.4 ps
lane_clk skew SS         26 ps                 28.0 ps
SLVT share               25.5%                 17.2%
=======================  ====================  ====================

2. Shift-mode hold at the north inputs
======================================

L10 failed sign-off on shift-mode hold at FF (-2.9 ps) and TT (-0.5 ps) from
``nbr_data[0]`` to ``nbr_q[0]``. The north inputs are constrained against the
register nearest the mean clock arrival (``at_mean_arrival``). Sign-off loads
one corner at a time and picks that register at each corner. The flow's
repairs load the slow and the fast corner together and pick one register for
both, which at FF is a different one. A repair of the routed lane with FF
alone showed the same miss as sign-off: setup slack 53.549 ps, total 0,
and hold slack -3.174 ps on the routed wires.

2.1 Corner by corner (L11, failed)
----------------------------------

The first ECO repaired the routed lane one corner a session, in the order
FF, SS, FF, SS, FF, SS. Each FF session padded hold, and each SS session took
back setup by shrinking the same paths, so the two did not converge.

=======  ========================  ========================
Session  Start (setup / hold, ps)  End (setup / hold, ps)
=======  ========================  ========================
FF       53.5 / -3.2               47.0 / 7.1
SS       -10.6 / 23.0              1.3 / 18.1
FF       52.9 / 3.7                50.7 / 7.1
SS       -2.5 / 22.8               1.2 / 13.5
FF       52.5 / 1.3                49.3 / 7.0
SS       -7.1 / 23.1               1.0 / 22.9
=======  ========================  ========================

The paths are the north inputs, whose window between setup at SS in the
functional mode and hold at FF in the shift mode is a few ps. The worst,
``reg_wdata[5]`` to ``u_regs.wdata_q[5]``, has 120 ps inside the lane less
the setup time, and its capture register sits 20.6 ps before the reference
register at SS (functional) and 20.4 ps after it at FF (shift), both with
the 5% derate on the whole clock path.

2.2 Every corner as a mode of its own (L12, L13)
------------------------------------------------

The ECO stage (``make eco-lane``, ``flow/lane/eco.tcl``) now first finds, in
one session for each corner and mode, the register that sign-off picks
(``flow/lane/eco_reference.tcl``, ``build/lane/eco/references.txt``). It then
repairs the routed lane in one session in which each mode at each corner is
a mode of its own with one scene, and the constraints count from that
corner's register (``flow/lane/eco_modes.tcl``). The repair sees setup and
hold of all six together and pads only where both hold.

==========================================  ===============  ===============  ========================
Run (ECO margins setup / hold)              Router, setup    Router, hold     Sign-off (setup / hold)
==========================================  ===============  ===============  ========================
L12 (0 / 7 ps)                              +0.16 ps         +6.56 ps         -0.16 ps / +3.8 ps
L13 (1 / 10 ps)                             +2.8 ps          +4.6 ps          see the whole run
==========================================  ===============  ===============  ========================

L12 missed setup by 0.16 ps at sign-off on ``reg_wdata[3]``, so L13 keeps
1 ps of setup. The repair then stops at 4.6 ps of hold: the last round
undoes itself because each further hold buffer on a north input costs setup
at SS. The 6 ps of hold inside the lane that flat timing wants are not
reached on the north inputs in the shift mode at FF. What flat timing reads
there is given in ``doc/timing.rst``.

3. Next steps on the north inputs
=================================

The window is set by the 5% derate on the whole lane ``core_clk`` path, which
the reference register shares with no capture register, and by the heavily
loaded leaf (52 sinks, 34 fF, 30 ps at FF) that clocks the register bus
flops. Splitting that leaf, or clocking the north port flops from the root
branch, would widen it.
