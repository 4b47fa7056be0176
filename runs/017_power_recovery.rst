.. ===========================================================================
.. 017_power_recovery.rst    Release 1.1 work: lane gates, top rebuild
.. ===========================================================================

===============================================
Runs L17 and T25: lane clock gates, top rebuilt
===============================================

1. Lane clock gates
===================

Release 1.0's lane spent 3.45 of its 5.83 mW in flops, nearly all in their
clock pins. Commit 8b688ff gates 948 flops behind 17 gates (specification
section 13), chosen by their duty in ordinary operation. The locked bench
passes, coverage holds 98.9% of lines and 93.0% of branches (97.5% in 1.0;
seven hold branches of the gated processes are reached only with a gate
forced open by ``test_mode``), and mutants stay at 86.7% and 90%.
On main (b712eb7) ``make check-gate-reset`` passes with 232 gated
registers with a reset behind the 136 gates of the eight lanes and 11
resets tested, ``make check-rtl-equiv`` proves both levels equal to 1.0
with the gates read as enables, and ``make check-fourstate`` passes. The
first two fail on a copy whose ``u_state_gate`` enable lacks ``!rst_n``.

The lane was rebuilt from synthesis with the estimate settings of run
record 016 (run L17, 9,997 cells at synthesis against 9,846). Its whole
sign-off run gives 4.617 mW against 5.830 mW, and fails on three items,
which now stand in ``signoff/pending`` (the run with ``--record`` then gave
SIGNOFF OPEN)::

    fail setup/func/SS: -0.000357 ns (at least 0), snap_rdata[16] to snap_rdata_q[16]$_DFF_P_/D; 2 of 4668 endpoints miss
    fail slew/func/SS: 10 pins over; worst rebuffer238/A 0.3269 ns (at most 0.32)
    fail port_buffers: 2 ports meet logic with no buffer or pad between: lane_clk, scan_clk

The routed ECO ended at -0.16 ps in its own view, against its 1 ps margin,
and repairs timing only, so the slew misses stay. In release 1.0 the tree
builder had put a root buffer on ``lane_clk``; with the gated branches it
drives the two clock muxes from the port. These are the next steps, and
were not run.

The table below gives the lane's sign-off slack in each mode and corner
(ps), release 1.0 from a timing run on L15 and L17 from its whole run.

=====  ======  ============  ===========  ===========  ==========
Mode   Corner  Setup, 1.0    Setup, L17   Hold, 1.0    Hold, L17
=====  ======  ============  ===========  ===========  ==========
func   SS      +2.8          -0.4         +20.8        +21.0
func   TT      +34.4         +33.7        +12.2        +11.7
func   FF      +50.6         +50.7        +6.7         +6.2
shift  SS      +4.0          +0.0         +14.4        +16.1
shift  TT      +36.0         +34.4        +7.6         +8.1
shift  FF      +52.6         +51.3        +2.1         +3.2
=====  ======  ============  ===========  ===========  ==========

2. Top clock gates
==================

Gates on the top's snapshot staging and rollback registers, its register
file and rarely loaded interpolator, clip map and merge groups were built
(169 gates in both levels). The bench, coverage, mutants, the gate reset
check and the proof against 1.0 passed on them. One mutant in a gate enable
survives the locked bench (``'!rst_n' stuck at 0`` in
``g_interp[2].u_interp.pipe_clk_en``), a register group without a reset
value, which only the proof covers.

Placed and routed, the 33 gated nets of the top got trees of their own that
the tree builder did not balance against the register tree, because the
top's tree is built on named nets (``-clk_nets``). The gated groups spread
over the strip and their trees were up to 45 buffers deep::

    core_clk_registers_ps      294.0 494.2 (mean 379.0, spread 200.2, 7655)
    core_clk_skew_all_ps       213.0

against the 100 ps limit. ``repair_clock_tree`` on that tree undid its own
round for core_clk (setup slack fell to -25.8 ps, skew 199.4 ps). The top's
gates were therefore held back from main, together with the step that
hands their nets to the tree builder; the next step is to split each
gate by placement so that it sits next to its flops with one or two tree
levels below it, as the plan asks, and to balance the gated nets in the
tree builder's list.

A larger lever than any top gate was found in the power report: the SRAM
model's Liberty charges its clock pin on every edge whatever ``ce_in`` holds,
about 11.8 of the SRAMs' 12.35 mW. A gate on each SRAM clock enabled by its
chip enable would leave the function unchanged, but it moves the SRAM clock
against the 50 ps input hold, the SRAM is a black box in the proof, and the
figure rests on the typical-only model. It was not tried.

3. Top rebuilt on the lanes of L17
==================================

Run T25 rebuilt the top of release 1.0's RTL on the lane views of L17 with
the estimate settings of run record 016. Its figures are in the run table
and, from its whole sign-off run, in section 4.

4. Before and after
===================

The table below sets the targets of release 1.1 against release 1.0 (L15,
T22) and the current runs (L17, T25), from the whole sign-off runs and the
class tables in ``runs/buffers/``.

=====================================  ===========  ===============  ===============
Figure                                 Target       1.0 (L15, T22)   L17, T25
=====================================  ===========  ===============  ===============
Block power (top power_mw)             90.0 mW      98.69 mW         87.00 mW
Lane power_mw                          5.40 mW      5.83 mW          4.62 mW
Top routed logic cells                 42,750       48,965           35,105
Top buffers and hold cells             13,000       19,850           4,616 (6,596
                                                                     with repair
                                                                     inverters)
Top setup / hold, worst                0 / 0        +10.9 / +10.5    +50.3 / +13.1
Lane setup / hold, worst               0 / 0        +2.8 / +2.1      -0.4 / +3.2
Top clock power                        -            4.26 mW          3.91 mW
Top static drop                        2%           1.24%            1.21%
Lane static drop                       1%           0.31%            0.27%
Top coverage, lines / branches         -            99.2 / 98.3%     99.2 / 96.3%
Lane coverage, lines / branches        -            98.9 / 97.5%     98.9 / 93.0%
Top mutants, all / control             -            96.7 / 95%       96.7 / 90%
Die area                               unchanged    45,470 um2       45,581 um2
Lane outline                           unchanged    50.544 x 61.02   50.544 x 61.29
=====================================  ===========  ===============  ===============

The block reaches its power target with the lane gates alone (8 x 4.62 mW)
and the top's recovered buffers (top cells and SRAM Liberty 30.0 mW against
32.05 mW), the top's own flops being ungated. The top's routed slack in
both modes rose with the buffers gone (setup +50.3 ps at SS, hold +13.1 ps
at FF).

Three results miss and stand in ``signoff/pending``: the lane's setup at SS
(-0.36 ps) and its ten slew pins, the lane's two clock ports without a
buffer, and three slew pins at the top (0.3224 ns against 0.32 ns). The
lane outline also grew by 0.27 um in height, because
``scripts/floorplan_lane.py`` derives it from the synthesized area, which
the gates raised by 151 cells; the die grew with it. Holding release 1.0's
outline is the next step, and with it a rebuild of both levels. The top's
clock gates, the gating checks of sign-off by mode and corner, ``make
signoff`` from a clean checkout and the release runs were not run.
