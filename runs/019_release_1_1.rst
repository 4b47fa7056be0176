.. ===========================================================================
.. 019_release_1_1.rst    Release 1.1: power and area recovery
.. ===========================================================================

=========================================
Release 1.1: power and area recovery
=========================================

1. Result
=========

Release 1.1 is built from lane run L22 and top run T26 (records 016 to 018).
The table below gives its targets against release 1.0 (L15, T22), from the
whole sign-off runs recorded in ``runs/signoff.csv`` and the class tables
in ``runs/buffers/``.

=====================================  ===============  ===============  ===============
Figure                                 Target           1.0 (L15, T22)   1.1 (L22, T26)
=====================================  ===============  ===============  ===============
Block power (top power_mw)             90.0 mW          98.69 mW         88.34 mW
Block power without the allowance      70.0 mW          78.69 mW         68.34 mW
Lane power_mw                          5.40 mW          5.83 mW          4.78 mW
Top routed logic cells                 42,750           48,965           34,655
Top buffers and hold cells             13,000           19,850           4,002
Top setup / hold, worst (ps)           0 / 0            +10.9 / +10.5    +39.2 / +9.9
Lane setup / hold, worst (ps)          0 / 0            +2.8 / +2.1      +0.7 / +2.0
Lane sign-off                          PASS             PASS             PASS
Top sign-off                           two tool: rows   OPEN (2 rows)    OPEN (2 rows)
Die, lane outline                      unchanged        45,470 um2,      45,470 um2,
                                                        50.544 x 61.02   50.544 x 61.02
core_clk skew across levels, SS        100 ps           69.0 ps          34.7 ps
Top clock_skew_ns (sign-off)           -                106.9 ps         85.0 ps
SLVT share, whole block                28%              18.1%            16.3%
Static drop, lane / top                1% / 2%          0.31% / 1.24%    0.29% / 1.22%
Top coverage, lines / branches         90% / 90%        99.2 / 98.3%     99.2 / 96.3%
Lane coverage, lines / branches        90% / 90%        98.9 / 97.5%     98.9 / 93.0%
Top mutants, all / control             85% / 70%        96.7 / 95%       96.7 / 90%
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
release 1.1 (T26), from ``runs/buffers/orr_top_T22.rst`` and
``orr_top_T26.rst``. The 1.0 table counts BUF and HB cells only; the 1.1
table also has 1,937 repair inverters (1,338 from placement's slew and load
passes and 599 from setup repair), which are left out here.

===============================  ========  ========
Cause                            T22       T26
===============================  ========  ========
placement slew, load and fanout  6,495     819
setup                            1,275     124
slew and load                    7,064     345
wire length                      830       0
hold, SRAM inputs                2,057     1,528
hold, lane pins                  2         4
hold, output ports               88        3
hold, register data pins         1,023     539
hold, register scan inputs       330       81
clock tree                       391       208
port buffers                     291       347
scan                             4         4
total                            19,850    4,002
===============================  ========  ========

Most of the recovery came from the router's wire estimates: taken from the
extraction rules layer by layer, and without the crosstalk cures that no
limit asks for, placement and global routing no longer buffer long nets
priced at M2's resistance (record 016). The SRAM input hold cells stay,
because the SRAM model asks 50 ps of hold at every input. In the lane the
buffers and hold cells went from 1,119 (L15) to 1,076 (L22).

3. Clock gates
==============

The lane has 17 gates on 948 flops (specification section 13). The power of
the flops behind each gate, from sign-off's instance power of L15 and L22,
is in ``runs/gating/L22_orr_lane_power.rst`` (``scripts/gate_power.py``):
the gated flops draw 0.920 mW in L15 and 0.053 mW in L22, and the gates
0.009 mW, for 0.858 mW a lane. The shadow and state gates of the estimator
were already in release 1.0, so their rows change by the gate's own power
only. Sign-off's gating checks of every gate in every mode and corner are
in ``runs/gating/L22_orr_lane.rst`` (worst enable setup +187.4 ps at SS,
worst hold +99.5 ps at FF).

4. What failed
==============

* The top's clock gates (33 gates on 4,237 flops) passed the bench, the
  gate reset check and the RTL proof, but their branches were not balanced
  by the top's tree builder (213 ps of core_clk skew), so release 1.1 has
  no top gate (record 017).
* The first lane with gates (L17) missed setup by 0.36 ps, broke the slew
  limit on the scan enable's tree and left two clock ports bare; L18 to L21
  found and fixed the causes (record 018).
* The gated lane's outline had grown by 0.27 um before it was held to
  release 1.0's.
* ``scripts/gate_power.py`` failed on its first run, as it must, on the
  elastic buffer's storage, which the gated RTL declares packed, so its
  flops had no power row of the same name in L15::

      gate_power: FAIL u_ebuf.g_entry[0].u_entry_gate.u_icg: 25 flops without a power row, first u_ebuf.mem[0]$_DFFE_PP_

  With ``--array u_ebuf.mem=25`` each bit is matched to its 1.0 register.
