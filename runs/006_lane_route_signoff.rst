.. ===========================================================================
.. 006_lane_route_signoff.rst    Lane clock tree, routing and sign-off
.. ===========================================================================

===================================================
Runs L9 and L10: lane clock tree, routing, sign-off
===================================================

1. Cause and fix
================

The first clock tree (L9, commit 296891f) left the north ports without a
window. Every north port check carries the 5% derate on both of its clock
paths, with no common path credit, and the inputs had only about 10 ps
between setup at SS and hold at FF. The flow rebuilds the two root clock
multiplexers as AO22 cells beside their pins, puts the clock buffers, the
176 north port flops and the hold delay cells on SLVT, repairs setup and
hold in both modes at both corners, and repairs once more on extracted
wires after detailed routing with a hold margin of 5 ps.

The whole sign-off run of L9 failed ``structure`` (12 unread
``reg_wdata[31:20]`` bits, now allowed with the reason that the widest lane
register has 20 bits) and ``sdc`` (the catch-all port entry came before the
north entry). Both were fixed in the configuration. L10 (commit ff1f0cc) is
the same flow on the buffer start fix of record 007, recorded with
``--record``.

2. Report lines
===============

Whole sign-off run of L10 (``build/signoff/orr_lane/report.json``)::

    FAIL  slack        31 of 33 items passed
      fail hold/shift/TT: -0.000539 ns, nbr_data[0] to nbr_q[0]
      fail hold/shift/FF: -0.002927 ns, nbr_data[0] to nbr_q[0]; 3 of 4593 endpoints
    PASS  drc, lvs, routing, equiv, rtl, crossings, clocks, ir, power, gatesim,
          coverage, mutants and 13 more
    SIGNOFF FAIL orr_lane (not signed off): 25 passed; failed: slack

3. Before and after
===================

The table below compares the placed lane of L8 with the routed lane of L10.

=========================  ===============  ==============================
Figure                     L8 (placement)   L10 (routed, sign-off)
=========================  ===============  ==============================
Setup WNS at SS            +6.0 ps ideal    +3.5 ps
Hold at SS, FF (func)      +12.8 ps ideal   +10.3 ps, +0.9 ps
Hold at FF (shift)         not timed        -2.9 ps (3 endpoints)
core_clk insertion, skew   ideal            133 ps mean at SS, 19 ps
lane_clk insertion, skew   ideal            64 ps mean at SS, 25 ps
Placed cells               10,297           11,202
SLVT share                 7.6%             25.5%
Static drop                not measured     0.18% (limit 1%)
Power (workload)           not measured     5.82 mW
=========================  ===============  ==============================

4. Not checked
==============

Raising the hold margin from 5 to 9 ps did not remove the shift-mode miss.
The router meets its own margin at that input, and sign-off reads it
against a later reference register at FF. The miss is listed in
``signoff/pending`` until an ECO on the routed database inserts a delay
cell there.
