.. ===========================================================================
.. 031_shift_window.rst    Lane north input window, L24 to L27
.. ===========================================================================

==========================================
031 Lane north input window (L24 to L27)
==========================================

1. Cause
========

In release 1.2 the lane's north inputs had a window of a few ps between
setup at SS and hold at FF. Sign-off of L24 read them as below.

.. code-block:: text

   setup/shift/SS 0.000737 ns (at least 0), nbr_data[22] to nbr_q[22]$_DFF_P_/D
   hold/shift/FF  0.004074 ns (at least 0), nbr_data[7] to nbr_q[7]$_DFF_P_/D
   setup/func/SS  0.004063 ns (at least 0), nbr_data[22] to nbr_q[22]$_DFF_P_/D
   hold/func/FF   0.004544 ns (at least 0), nbr_data[7] to nbr_q[7]$_DFF_P_/D

Two budgets caused it. The shift mode copied the functional share of 150 ps
inside the lane into a 10 ns period, so setup at SS was as tight as in the
functional mode, and both modes gave the inputs no time outside the lane
for hold (minimum input delay 0). The path from each pin to its register is
a buffer and a wire, so the hold cells that the repair padded to its margin
stood on the same paths that setup limited, and a re-layout with the spares
broke setup once (record 022).

2. Budgets from flat timing
===========================

``scripts/flat_timing.tcl`` with ``NORTH=1`` was run on the routed release
1.2 (L24, T43), in each mode at SS and FF. For every north input of every
lane it takes the latest arrival at the lane's first loads at SS and the
earliest at the top's driver at FF, less the mean clock arrival at the lane
registers that the north inputs feed (82 in each lane), all from one ideal
edge at the top's clock pin. ``doc/timing.rst`` section 3 has the table;
over the eight lanes the latest is 666.4 ps (func, ``reg_wdata``) and 679.0
ps (shift, ``nbr_data``), and the earliest 48.0 ps (func, ``snap_rdata``)
and 56.9 ps (shift, ``core_rst_n``). In the shift mode case analysis holds
all but ``core_rst_n``, ``frz_hold`` and ``nbr_data`` constant.

The functional inputs keep the plan's 150 ps inside the lane (maximum input
delay 759 ps) and take 25 ps outside for hold. The shift inputs take half
the scan period outside (5,000 ps), as the chain ports do, and the same
25 ps for hold. The north outputs keep their budgets, whose windows were
already 58 ps wide. ``make check-flat`` now also fails where a north input
arrives outside its budget; with budgets of 50 ps and 650 ps on the release
1.2 measurement it fails on 16 lines, for example:

.. code-block:: text

   flat_timing: FAIL func u_lane2 snap_take at FF: 49.5 ps outside, under the budget of 50 ps

3. Port registers and hold cells
================================

The north port registers stay on the ``core_clk`` tree within a few ps of the
mean register arrival at SS (3.5 ps, sign-off's ``port_skew`` on L27), so they are
clocked at the arrival that the budgets count from. With the new hold budget
the flow's repair no longer pads these inputs to reach hold, and their
setup slack rose from +4.1 ps to +21.9 ps in the functional mode.

4. Result
=========

``make check-north-window`` times every timed north input of the lane from
its sign-off netlist and parasitics with its own constraints, and fails
below a window of 10 ps or a hold of 6 ps at FF. The twelve bits of
``reg_wdata`` above bit 19 are unread and untimed. With targets of 45 ps
and 15 ps it fails on L26 with 119 lines. The narrowest port of each group
on L27 is below, with L24 from its sign-off report.

=====  ==========  ==================  ========  ========  ========
Mode   Group       L24 setup / hold    L27 port  Setup SS  Hold FF
=====  ==========  ==================  ========  ========  ========
func   nbr_data    +4.1 / +4.5         [1]       +21.9     +19.5
func   reg_addr    -                   [5]       +24.6     +20.1
func   reg_wdata   -                   [11]      +26.9     +19.0
func   snap_rdata  -                   [31]      +29.8     +17.7
func   frz_hold    -                   -         +30.4     +17.5
shift  nbr_data    +0.7 / +4.1         [1]       +4871.2   +19.1
shift  frz_hold    -                   -         +4879.7   +17.1
shift  snap_rdata  -                   [31]      +4879.1   +17.3
=====  ==========  ==================  ========  ========  ========

The narrowest functional window is 41.4 ps (``nbr_data[1]``) and the least
hold at FF is 14.3 ps in the functional mode and 13.9 ps in the shift mode
(``snap_rdata[29]``), against a window of 8.6 ps and a hold of 4.1 ps in
L24. Both levels' flat timing on the
routed layouts of release 1.3 is in record 032.

5. Capture branch
=================

The first layouts of release 1.3 moved the mean ``lane_clk`` register
arrival about 11 ps later than in release 1.2, and sign-off of L26 failed
one item:

.. code-block:: text

   fail port_skew/func/SS/lane_clk: 0.0574 ns (at most 0.04545), u_capture.word[24]$_SDFF_PP0_/CLK at 0.09265, mean 0.15; 25 of 25 port registers over

The 25 capture flops have a short branch of their own (record 014), whose
insertion does not follow the tree. ``flow/lane/post_cts.tcl`` now measures
the gap with placement wires after the tree and puts BUFx4 stages at the
branch root until it is within 35 ps. L27 took one stage (61.5 ps to 32.1
ps), and its sign-off passes ``clocks`` with the capture flops 29.3 ps
before the mean at SS.

6. Not checked
==============

The budgets rest on flat timing of release 1.2. The same measurement on the
layouts of release 1.3 is in ``make check-flat`` and record 032. The window
check reads the router-written netlist that sign-off exports and sign-off's
parasitics; it does not re-run sign-off's port budget check.
