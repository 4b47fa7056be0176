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
mode at SS and FF. The figures come from the top of commit 47c619b and the
lane of commit ff1f0cc, and ``make check-flat`` writes them to
``build/checks/flat/``. The worst slack of each mode and corner is listed
below.

=====  ======  ==========  ==========  ===========================================================
Mode   Corner  Setup (ps)  Hold (ps)   Worst hold endpoint
=====  ======  ==========  ==========  ===========================================================
func   SS           +18.1       +21.7  ``u_lane0/u_estim.g_adc[1].u_path.square_term[8]`` (SI)
func   FF          +203.7        +8.9  ``u_lane0/u_estim.g_adc[1].u_path.square_term[8]`` (SI)
shift  SS         +3760.4       +21.7  ``u_lane0/u_estim.g_adc[1].u_path.square_term[8]`` (SI)
shift  FF         +4337.2       -16.9  ``u_lane0/snap_take_q`` (SI)
=====  ======  ==========  ==========  ===========================================================

The worst setup path in the functional mode ends at
``u_lane1/u_correct.scaled0[12]`` at SS. The shift-mode hold miss at FF is
on the scan input of ``u_lane0/snap_take_q``, which is fed from the top's
``scan_in`` port. It is listed as open in ``signoff/pending``. The
functional mode has no negative slack at either corner.

2. Gray pointer buses
=====================

Every lane carries two Gray pointer buses of four bits across its clock
domains, the write pointer into ``core_clk`` and the read pointer into
``lane_clkK``. Each bit must reach the synchronizer's first stage within
700 ps of its launch, with the clock latency left out, and the four bits of
a bus must arrive within 120 ps of each other. The table gives the latest
delay of each bus and the spread of its bits' arrivals at SS and FF.

=======  ======  ======  ========  ========  =======
Lane     Bus     Corner  Delay ps  Skew ps   Result
=======  ======  ======  ========  ========  =======
u_lane0  wr      SS         235.1       9.1  pass
u_lane0  wr      FF         121.0       7.4  pass
u_lane0  rd      SS         120.1       1.1  pass
u_lane0  rd      FF          55.0       0.9  pass
u_lane1  wr      SS         235.1       9.1  pass
u_lane1  wr      FF         121.0       7.4  pass
u_lane1  rd      SS         120.1       1.1  pass
u_lane1  rd      FF          55.0       0.9  pass
u_lane2  wr      SS         235.1       9.1  pass
u_lane2  wr      FF         121.0       7.4  pass
u_lane2  rd      SS         120.1       1.1  pass
u_lane2  rd      FF          55.0       0.9  pass
u_lane3  wr      SS         235.1       9.1  pass
u_lane3  wr      FF         121.0       7.4  pass
u_lane3  rd      SS         120.1       1.1  pass
u_lane3  rd      FF          55.0       0.9  pass
u_lane4  wr      SS         235.1       9.1  pass
u_lane4  wr      FF         121.0       7.4  pass
u_lane4  rd      SS         120.1       1.1  pass
u_lane4  rd      FF          55.0       0.9  pass
u_lane5  wr      SS         235.1       9.1  pass
u_lane5  wr      FF         121.0       7.4  pass
u_lane5  rd      SS         120.1       1.1  pass
u_lane5  rd      FF          55.0       0.9  pass
u_lane6  wr      SS         235.1       9.1  pass
u_lane6  wr      FF         121.0       7.4  pass
u_lane6  rd      SS         120.1       1.1  pass
u_lane6  rd      FF          55.0       0.9  pass
u_lane7  wr      SS         235.1       9.1  pass
u_lane7  wr      FF         121.0       7.4  pass
u_lane7  rd      SS         120.1       1.1  pass
u_lane7  rd      FF          55.0       0.9  pass
=======  ======  ======  ========  ========  =======

The worst bus has 235.1 ps of delay and 9.1 ps of skew at SS, so every one
of the 16 buses passes at both corners. The lanes share one routed layout,
which is why their rows are equal.
