.. ===========================================================================
.. 002_top_first_placement.rst    Top placement and the event path
.. ===========================================================================

=========================================================
Runs T4 to T6: first top placement on the lane abstract
=========================================================

1. Cause and fix
================

T4 was the first top placement with the real lane abstract (51.84 by
58.32 um, pins on M3) in place of a stub. It missed setup by 301.1 ps with
257 failing endpoints, all of them the staging registers of SRAMs 2 and 3
(``u_snap.ram_addr``, ``ram_we``, ``ram_ce``), ``u_snap.collect`` and the
register bus read data ``u_ahb.u_regbus.rdata``. The worst path started at
the assembly register ``u_assemble.asm_clip[10]`` above lane 5, went
through the clip OR and ``event_now`` in ``top_snap`` and ended at
``u_snap.ram_addr[3][4]``, the staging register at SRAM 3 at the east end.
It crossed the strip twice, and the placement had only put weak BUFx2
repeaters on it for slew.

One round of setup repair on the placement, by sizing only and for 0.2% of
area, cleared every failing path in T5. ``make place-top`` now runs it after
detailed placement. In T6 the freeze register was fixed at the die centre,
because the placer had put it at x = 138 um (centre 241 um on that die). The
paths into it then had +93.9 ps and the paths out of it to every lane's
``frz_hold`` at least +428 ps.

2. Report lines
===============

``flow/top/timing.tcl`` in T4::

    worst slack max -301.1
    tns max -20407.9
    worst slack min 36.7
    own cells 33915, cell area 5091.1 um2, SRAM area 6224.4 um2, strip 20660.0 um2, utilization 54.8 %

and in T5::

    worst slack max 44.2
    tns max 0.0
    worst slack min 36.7
    own cells 33825, cell area 5151.1 um2, SRAM area 6224.4 um2, strip 20660.0 um2, utilization 55.1 %

3. Before and after
===================

The table compares the placement before and after the repair.

===========================  ==================================  ==================================
Figure                       T4                                  T5
===========================  ==================================  ==================================
Setup WNS                    -301.1 ps                           +44.2 ps
Setup TNS                    -20,408 ps                          0
Failing endpoints            257                                 0
Hold WNS                     +36.7 ps                            +36.7 ps
Worst path                   ``asm_clip[10]`` to ``ram_addr``    ``g_interp[0]`` product, +44.2 ps
hclk                         not recorded                        +556 ps
Lane data at the lane pins   not recorded                        +399 ps
Own cells, area              33,915, 5,091 um2                   33,825, 5,151 um2
===========================  ==================================  ==================================

4. Not checked
==============

Timing was taken with ideal clocks. Two paths span the die in one core
cycle, ``event_now`` (16 clip flags of eight lanes into the four SRAM
staging registers) and the register bus read multiplexer (eight lanes'
``reg_rdata``), and after the clock tree their margin is what the skew
leaves. One pin over the slew limit remained in T5. Hold at FF was not
checked, and the SRAM paths rest on its typical view only.
