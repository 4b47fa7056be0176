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
mode at SS and FF. The figures come from lane run L27 and top run T46
(release 1.3), and ``make check-flat`` writes them to
``build/checks/flat/``. The worst slack of each mode and corner is listed
below.

=====  ======  ==========  =========  ==================================================
Mode   Corner  Setup (ps)  Hold (ps)  Worst hold endpoint
=====  ======  ==========  =========  ==================================================
func   SS            +9.3      +20.9  ``u_lane0/u_regs.reg_rdata[14]$_SDFFE_PP0P_/SI``
func   FF          +141.4       +6.5  ``u_lane0/u_correct.smp_data[11]$_SDFF_PP0_/SI``
shift  SS         +4163.6      +21.4  ``u_lane0/u_correct.smp_data[11]$_SDFF_PP0_/SI``
shift  FF         +4534.1       +6.5  ``u_lane0/u_correct.smp_data[11]$_SDFF_PP0_/SI``
=====  ======  ==========  =========  ==================================================

The worst setup path in the functional mode at SS ends at
``u_lane1/u_correct.scaled0[12]$_DFF_P_/D``, inside a lane, where the lane's
own sign-off reads the same +9.3 ps. Every mode and corner has positive
slack. The worst hold at FF, +6.5 ps, lies inside a lane on a scan path and
equals the lane's own figure.

2. Gray pointer buses
=====================

Every lane carries two Gray pointer buses of four bits across its clock
domains, the write pointer into ``core_clk`` and the read pointer into
``lane_clkK``. Each bit must reach the synchronizer's first stage within
700 ps of its launch, with the clock latency left out, and the four bits of
a bus must arrive within 120 ps of each other. The table gives the latest
delay of each bus and the spread of its bits' arrivals at SS and FF, from
lane run L27 and top run T46.

=======  ======  ======  ========  ========  =======
Lane     Bus     Corner  Delay ps  Skew ps   Result
=======  ======  ======  ========  ========  =======
u_lane0  wr      SS         133.9       5.2  pass
u_lane0  wr      FF          65.1       4.4  pass
u_lane0  rd      SS         135.7      22.0  pass
u_lane0  rd      FF          64.1      11.3  pass
u_lane1  wr      SS         133.9       5.2  pass
u_lane1  wr      FF          65.1       4.4  pass
u_lane1  rd      SS         135.7      22.0  pass
u_lane1  rd      FF          64.1      11.3  pass
u_lane2  wr      SS         133.9       5.2  pass
u_lane2  wr      FF          65.1       4.4  pass
u_lane2  rd      SS         135.7      22.0  pass
u_lane2  rd      FF          64.1      11.3  pass
u_lane3  wr      SS         133.9       5.2  pass
u_lane3  wr      FF          65.1       4.4  pass
u_lane3  rd      SS         135.7      22.0  pass
u_lane3  rd      FF          64.1      11.3  pass
u_lane4  wr      SS         133.9       5.2  pass
u_lane4  wr      FF          65.1       4.4  pass
u_lane4  rd      SS         135.7      22.0  pass
u_lane4  rd      FF          64.1      11.3  pass
u_lane5  wr      SS         133.9       5.2  pass
u_lane5  wr      FF          65.1       4.4  pass
u_lane5  rd      SS         135.7      22.0  pass
u_lane5  rd      FF          64.1      11.3  pass
u_lane6  wr      SS         133.9       5.2  pass
u_lane6  wr      FF          65.1       4.4  pass
u_lane6  rd      SS         135.7      22.0  pass
u_lane6  rd      FF          64.1      11.3  pass
u_lane7  wr      SS         133.9       5.2  pass
u_lane7  wr      FF          65.1       4.4  pass
u_lane7  rd      SS         135.7      22.0  pass
u_lane7  rd      FF          64.1      11.3  pass
=======  ======  ======  ========  ========  =======

Limits: 700 ps delay and 120 ps skew. Worst: 135.7 ps delay and 22.0 ps skew over 16 buses at 2 corners.

The worst bus has 135.7 ps of delay and 22.0 ps of skew at SS, so every one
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
On the routed layouts of release 1.3 (L27, T46) ``make check-flat`` finds
every north input within its budget. The latest arrivals at SS are 645.9 ps
(func, ``reg_addr``) and 639.9 ps (shift, ``nbr_data``), and the earliest
at FF 49.7 ps (func, ``reg_wdata``) and 62.4 ps (shift, ``core_rst_n``).
