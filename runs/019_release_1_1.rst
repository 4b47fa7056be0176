.. ===========================================================================
.. 019_release_1_1.rst    Release 1.1: power and area recovery
.. ===========================================================================

=========================================
Release 1.1: power and area recovery
=========================================

1. Result
=========

Release 1.1 is built from lane run L22 and top run T30 (records 016 to 020).
The table below gives its targets against release 1.0 (L15, T22), from the
whole sign-off runs recorded in ``runs/signoff.csv`` and the class tables
in ``runs/buffers/``.

=====================================  ===============  ===============  ===============
Figure                                 Target           1.0 (L15, T22)   1.1 (L22, T30)
=====================================  ===============  ===============  ===============
Block power (top power_mw)             90.0 mW          98.69 mW         82.08 mW
Block power without the allowance      70.0 mW          78.69 mW         62.08 mW
Lane power_mw                          5.40 mW          5.83 mW          4.78 mW
Top routed logic cells                 42,750           48,965           37,244
Top buffers and hold cells             13,000           19,850           5,256
Top setup / hold, worst (ps)           0 / 0            +10.9 / +10.5    +41.6 / +10.4
Lane setup / hold, worst (ps)          0 / 0            +2.8 / +2.1      +0.7 / +2.0
Lane sign-off                          PASS             PASS             PASS
Top sign-off                           two tool: rows   OPEN (2 rows)    OPEN (2 rows)
Die, lane outline                      unchanged        45,470 um2,      45,470 um2,
                                                        50.544 x 61.02   50.544 x 61.02
core_clk skew across levels, SS        100 ps           69.0 ps          48.8 ps
Top clock_skew_ns (sign-off)           -                106.9 ps         26.9 ps
SLVT share, whole block                28%              18.1%            16.0%
Static drop, lane / top                1% / 2%          0.31% / 1.24%    0.29% / 1.14%
Top coverage, lines / branches         90% / 90%        99.2 / 98.3%     99.2 / 95.2%
Lane coverage, lines / branches        90% / 90%        98.9 / 97.5%     98.9 / 93.0%
Top mutants, all / control             85% / 70%        96.7 / 95%       96.7 / 85%
Lane mutants, all / control            85% / 70%        86.7 / 90%       86.7 / 90%
Gray pointer bit, delay / skew         700 / 120 ps     243.3 / 19.7     165.9 / 2.6
Freeze latency                         4 cycles         4                4
=====================================  ===============  ===============  ===============

The slack of both levels by mode and corner against release 1.0 is in
``runs/slack/``. Lane branch coverage fell from 97.5% to 93.0%, because
seven hold branches of the gated processes are reached only with a gate
forced open by ``test_mode`` (record 017).

2. Buffers and hold cells by cause
==================================

The table sets the top's classes of release 1.0 (T22) against those of
T26 (the recovered top without gates) and T30 (release 1.1, with the top's
gates), from ``runs/buffers/``. The 1.0 table counts BUF and HB cells
only; the later tables also have the repair inverters (1,937 in T26 and
1,581 in T30), which are left out here.

===============================  ========  ========  ========
Cause                            T22       T26       T30
===============================  ========  ========  ========
placement slew, load and fanout  6,495     819       874
setup                            1,275     124       76
slew and load                    7,064     345       319
wire length                      830       0         0
hold, SRAM inputs                2,057     1,528     1,715
hold, lane pins                  2         4         43
hold, output ports               88        3         0
hold, register data pins         1,023     539       787
hold, register scan inputs       330       81        536
clock tree                       391       208       554
port buffers                     291       347       348
scan                             4         4         4
total                            19,850    4,002     5,256
===============================  ========  ========  ========

Most of the recovery came from the router's wire estimates: taken from the
extraction rules layer by layer, and without the crosstalk cures that no
limit asks for, placement and global routing no longer buffer long nets
priced at M2's resistance (record 016). The SRAM input hold cells stay,
because the SRAM model asks 50 ps of hold at every input. The top's gates
add their trees (346 clock buffers) and about 700 hold cells on register
and scan inputs, where gated and free branches meet. In the lane the
buffers and hold cells went from 1,119 (L15) to 1,076 (L22).

3. Clock gates
==============

The lane has 17 gates on 948 flops (specification section 13). The power of
the flops behind each gate, from sign-off's instance power of L15 and L22,
is in ``runs/gating/L22_orr_lane_power.rst`` (``scripts/gate_power.py``):
the gated flops draw 0.920 mW in L15 and 0.053 mW in L22, and the gates
0.009 mW, for 0.858 mW a lane. The shadow and state gates of the estimator
were already in release 1.0, so their rows change by the gate's own power
only. At the top, ``runs/gating/T30_orr_top_power.rst`` gives 5.716 mW for
the gated flops in T22 and 0.534 mW in T30, with 0.025 mW in the 33 gates;
42 interpolator sum bits that synthesis removed in 1.0 are kept by the
rest detection and count at zero before. Sign-off's gating checks of the
top's gates are in ``runs/gating/T30_orr_top.rst`` (worst enable setup
+49.7 ps at SS, worst hold +108.8 ps at FF). Sign-off's gating checks of every gate in every mode and corner are
in ``runs/gating/L22_orr_lane.rst`` (worst enable setup +187.4 ps at SS,
worst hold +99.5 ps at FF).

4. What failed
==============

* The top's clock gates (33 gates on 4,237 flops) first left their
  branches 213 ps apart (record 017); built ahead of the register tree
  they are balanced (record 020). Run T29 had grown the die to 111.78 um
  with the gates' cells and failed ``levels`` (the lane's report predated
  the top RTL); the top die is now held and the lane signed off again.
* The first lane with gates (L17) missed setup by 0.36 ps, broke the slew
  limit on the scan enable's tree and left two clock ports bare; L18 to L21
  found and fixed the causes (record 018).
* The gated lane's outline had grown by 0.27 um before it was held to
  release 1.0's.
* ``scripts/gate_power.py`` failed on its first runs, as it must, on the
  elastic buffer's storage and the snapshot staging, which the gated RTL
  declares packed, so their flops had no power row of the same name in
  release 1.0, and on the 42 kept interpolator bits::

      gate_power: FAIL u_ebuf.g_entry[0].u_entry_gate.u_icg: 25 flops without a power row, first u_ebuf.mem[0]$_DFFE_PP_
      gate_power: FAIL g_interp[0].u_interp.u_pipe_gate.u_icg: 14 flops without a power row, first g_interp[0].u_interp.total[0]$_DFF_P_

  Packed rows are now matched to the earlier run's two-level names, and
  new bits are counted at zero only with ``--allow-new``.

5. Sign-off from a clean checkout
=================================

Release 1.1 is commit d18ac52. A clean clone of it, with an empty build
folder, ran ``make signoff`` in 57 min 50 s: both levels rebuilt from
synthesis, their views, both whole sign-off runs and ``make checks``. The
rebuilt layouts gave the figures of L22 and T30 to the last digit
(``power_mw`` 4.7812 and 82.083, setup +0.721 and +41.603 ps, hold +1.983
and +10.415 ps). ``signoff run --release`` then ran on both levels of that
checkout, each into a folder of its own.

=========================  ======================  ==========================================
Run                        orr_lane                orr_top
=========================  ======================  ==========================================
``make signoff``           SIGNOFF PASS            SIGNOFF OPEN (parasitics, electrical)
``signoff run --release``  SIGNOFF PASS (6 min)    SIGNOFF FAIL (16 min), the same two rows
``make checks``            every check PASS        every check PASS
=========================  ======================  ==========================================

The last lines of the two release runs::

    SIGNOFF PASS orr_lane: 28 passed; not applicable: lock, frozen, macros, antenna, levels, faults
    SIGNOFF FAIL orr_top (not signed off): 28 passed; failed: parasitics, electrical; not applicable: lock, frozen, antenna, faults

CI (``.ci/run`` on a clean clone with an empty home and ``CI=true``) passed
on d18ac52 in 27 min 15 s, with both sign-off runs above sharing the
machine. The commit after the release adds only this section and the
release paragraph of the README.
