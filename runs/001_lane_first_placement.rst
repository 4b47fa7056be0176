.. ===========================================================================
.. 001_lane_first_placement.rst    First lane synthesis and placement
.. ===========================================================================

==============================================
Runs L1 to L6: first synthesis and placement
==============================================

1. Cause and fix
================

L1 and L2 synthesized the lane RTL before its commit, with 9,449 and 9,380
cells, and the estimate of L2 missed the period by 88 ps at a register bus
output port. The first placement (L3) missed setup by 76.1 ps, and the
cause lay in the flow, not in the RTL. The scan swap rebuilds every flop,
because the scan twin has two more pins, and the timing exceptions that
named the old instances were dropped before the floorplan constraints were
written. ``flow/lane/post_floorplan.tcl`` now reads the constraints again
after the swap. The chain ports were the second fault. Chain 0 (lane_clk)
lies at the south edge, but ``scan_in`` and ``scan_out`` are north pins, so
the 150 ps north budget could not be met on them (-76 ps at
``scan_out[0]``). In the functional mode they are now bounded like the
asynchronous ports (700 ps), and in the shift mode they get half of the
10 ns period. The stitch now ends each chain at the flop nearest its
``scan_out`` pin that drives no port, because ``frz_req`` had picked up the
chain output's load (-25 ps). A stitch fault also removed the tie cell of
``scan_out`` that fed two constant D pins, which the CI check caught as two
unconstrained endpoints.

L4 was the first synthesis of the committed RTL (bd9e674), 9,733 cells. Its
worst path ran from ``u_correct.smp_valid`` to the ``smp_valid`` port
(-10.6 ps), with 82 ps of clock to output (SDFHx1, 5.2 fF), 20 ps in an
inverter and 29 ps in the port buffer, against the 120 ps that the 150 ps
budget leaves after the 30 ps uncertainty. No timing repair runs before the
clock tree, so this was left to the tree stage.

In L5 two crossings of the committed elastic buffer were timed as plain
single-cycle paths with hold checks, the Gray read pointer
(``u_ebuf.rd_gray`` to ``u_sync_rd_gray``) and the overrun flag. The
constraints now bound both, and ``flow/common/ci_checks.tcl`` fails on any
path between two clocks that is not under ``set_max_delay`` or that keeps a
hold check. L6 followed an early sign-off trial, which gave ``scan_clk`` its
case analysis in the functional mode and a setup uncertainty in the shift
mode.

2. Report lines
===============

Placement figures of L6 (``build/lane/place/figures.txt``)::

    setup_wns_ps    -3.5
    setup_tns_ps    -3.5
    internal_wns_ps 0.6
    hold_wns_ps     12.9
    cells           10185
    slvt_pct        6.9
    utilization_pct 59.5

The check on the removed ``rd_gray`` exception, made once to show that it
fails::

    8 crossings without set_max_delay

3. Before and after
===================

The table compares the first placement with the state after the fixes.

==========================  ============  ============  ============
Figure                      L3            L5            L6
==========================  ============  ============  ============
Setup WNS                   -76.1 ps      -0.5 ps       -3.5 ps
Setup TNS                   -81.5 ps      -0.5 ps       -3.5 ps
Hold WNS                    -9.2 ps       +12.9 ps      +12.9 ps
Worst path                  scan_out[0]   frz_req       a port path
Worst internal path         not recorded  +13.3 ps      +0.6 ps
SLVT share                  8.5%          7.4%          6.9%
==========================  ============  ============  ============

4. Not checked
==============

Port paths still missed by up to 3.5 ps with ideal clocks, and
the shift mode still missed hold by 9.0 ps at ``scan_in[1]``, because no
repair ran before the clock tree. The worst internal path of L6, the gain
product in ``lane_correct`` with 26 cell levels at +0.6 ps, was left at
risk for the tree and its derates (record 004). Nothing after placement was
checked.
