.. ===========================================================================
.. timing.rst    ORR flat timing and Gray pointer buses
.. ===========================================================================

========================
ORR timing across levels
========================

1. Flat timing
==============

The block is timed flat across its hierarchy, with the routed netlist and
parasitics of the top and of every lane read into one session, in each
mode at SS and FF. The figures come from lane run L15 and top run T22, and
``make check-flat`` writes them to ``build/checks/flat/``. The worst slack of
each mode and corner is listed below.

=====  ======  ==========  =========  ==================================================
Mode   Corner  Setup (ps)  Hold (ps)  Worst hold endpoint
=====  ======  ==========  =========  ==================================================
func   SS           +12.6      +25.4  ``g_interp[1].u_interp.prod_low[5][9]$_DFF_P_/SI``
func   FF          +174.3      +10.5  ``u_snap.rdata_t1[3][11]$_DFF_P_/SI``
shift  SS         +3800.1      +25.4  ``g_interp[1].u_interp.prod_low[5][9]$_DFF_P_/SI``
shift  FF         +4337.5      +10.5  ``u_snap.rdata_t1[3][11]$_DFF_P_/SI``
=====  ======  ==========  =========  ==================================================

The worst setup path in the functional mode at SS ends at
``u_ahb.u_regbus.rdata[5]$_DFFE_PP_/D``. Every mode and corner has positive
slack. The shift mode's hold at lane 0's scan input, which missed by
16.9 ps before, is now timed in the top's own runs through the lane views'
``scan_clk`` arcs and repaired there. Hold inside a lane reads +2.1 ps in
the lane's own sign-off at the north inputs in the shift mode at FF, and
+10.5 ps is the worst hold of the flat session.

2. Gray pointer buses
=====================

Every lane carries two Gray pointer buses of four bits across its clock
domains, the write pointer into ``core_clk`` and the read pointer into
``lane_clkK``. Each bit must reach the synchronizer's first stage within
700 ps of its launch, with the clock latency left out, and the four bits of
a bus must arrive within 120 ps of each other. The table gives the latest
delay of each bus and the spread of its bits' arrivals at SS and FF, from
lane run L15 and top run T22.

=======  ======  ======  ========  ========  =======
Lane     Bus     Corner  Delay ps  Skew ps   Result
=======  ======  ======  ========  ========  =======
u_lane0  wr      SS         243.3      19.7  pass
u_lane0  wr      FF         119.7       4.9  pass
u_lane0  rd      SS         119.2       1.5  pass
u_lane0  rd      FF          54.9       0.5  pass
u_lane1  wr      SS         243.3      19.7  pass
u_lane1  wr      FF         119.7       4.9  pass
u_lane1  rd      SS         119.2       1.5  pass
u_lane1  rd      FF          54.9       0.5  pass
u_lane2  wr      SS         243.3      19.7  pass
u_lane2  wr      FF         119.7       4.9  pass
u_lane2  rd      SS         119.2       1.5  pass
u_lane2  rd      FF          54.9       0.5  pass
u_lane3  wr      SS         243.3      19.7  pass
u_lane3  wr      FF         119.7       4.9  pass
u_lane3  rd      SS         119.2       1.5  pass
u_lane3  rd      FF          54.9       0.5  pass
u_lane4  wr      SS         243.3      19.7  pass
u_lane4  wr      FF         119.7       4.9  pass
u_lane4  rd      SS         119.2       1.5  pass
u_lane4  rd      FF          54.9       0.5  pass
u_lane5  wr      SS         243.3      19.7  pass
u_lane5  wr      FF         119.7       4.9  pass
u_lane5  rd      SS         119.2       1.5  pass
u_lane5  rd      FF          54.9       0.5  pass
u_lane6  wr      SS         243.3      19.7  pass
u_lane6  wr      FF         119.7       4.9  pass
u_lane6  rd      SS         119.2       1.5  pass
u_lane6  rd      FF          54.9       0.5  pass
u_lane7  wr      SS         243.3      19.7  pass
u_lane7  wr      FF         119.7       4.9  pass
u_lane7  rd      SS         119.2       1.5  pass
u_lane7  rd      FF          54.9       0.5  pass
=======  ======  ======  ========  ========  =======

Limits: 700 ps delay and 120 ps skew. Worst: 243.3 ps delay and 19.7 ps skew over 16 buses at 2 corners.

The worst bus has 243.3 ps of delay and 19.7 ps of skew at SS, so every one
of the 16 buses passes at both corners. The lanes share one routed layout,
which is why their rows are equal.

3. North port budgets
=====================

The lane's north inputs are registered in the lane, and its sign-off counts
their input delay from the mean clock arrival at its port registers. Release
1.2 gave them 150 ps inside the lane in both modes and no time outside for
hold, so their window between setup at SS and hold at FF was a few ps wide
(run record 022). Release 1.3 derives the budgets from flat timing of the
routed release 1.2 (lane run L24, top run T43). For every north input of
every lane, ``make check-flat`` with ``NORTH=1`` in
``scripts/flat_timing.tcl`` takes the latest arrival at the lane's first
loads at SS and the earliest at the top's driver at FF, less the mean clock
arrival at the lane registers that the north inputs feed, all from one ideal
edge at the top's clock pin. The table gives the extremes over the eight
lanes. Pins that case analysis holds constant in the shift mode have no
arrival there.

=====  ==========  ==========  =============  ===============
Mode   Pins timed  Group       Latest at SS   Earliest at FF
=====  ==========  ==========  =============  ===============
func   656         reg_wdata   666.4 ps       52.9 ps
func               snap_rdata  384.6 ps       48.0 ps
func               nbr_data    661.1 ps       53.8 ps
shift  200         nbr_data    679.0 ps       58.3 ps
shift              core_rst_n  251.8 ps       56.9 ps
=====  ==========  ==========  =============  ===============

The budgets below follow from these figures.

=====  =================  ================  ===========================================
Mode   Input max (ps)     Input min (ps)    Reason
=====  =================  ================  ===========================================
func   759                25                the plan's 150 ps inside the lane is kept;
                                            hold takes 25 of the 48 ps seen
shift  5,000              25                half the scan period, as the chain ports;
                                            hold takes 25 of the 57 ps seen
=====  =================  ================  ===========================================

The 23 ps and 32 ps left below the earliest launches cover a new layout of
the top and the 4 to 6 ps by which hold inside a lane reads worse in flat
timing than in the lane's own runs. The north outputs keep their budgets.
The same measurement on the routed layouts of release 1.3 is given in run
record 031.
