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
