.. ===========================================================================
.. 022_release_1_2.rst    Release 1.2: spares, cures and sign-off
.. ===========================================================================

==================================================
Runs L24 and T43: release 1.2, the base of an ECO
==================================================

1. Changes
==========

Release 1.2 keeps the RTL, the bench, the die, the lane outline, the pins,
ports, clocks, modes and port budgets of release 1.1. Its layouts differ in
three ways.

* Crosstalk cures by class at both levels (record 021).
* Spare-cell clusters at both levels (``doc/floorplan.rst`` section 13):
  four in each lane, 28 on a grid over the top's strip and four hubs at
  the AHB decode, the core register block, the freeze register and the
  event detector. The spares are placed after global placement, before the
  chains are stitched, so spare flops join their domain's chain.
* ECO points: synthesis and the layout keep ``u_snap.clipped`` with a
  driver of its own and the status decode ``u_ahb.hit_status`` with its
  cone, which the freeze mask takes apart.

The spares moved both layouts enough that two fixes followed. The lane's
shift-mode window at the north inputs is about 2 ps wide, and with the
spares in its sign-off setup fell to -1.2 ps at the hold margins of 1.1 (5
ps in the flow, 10 ps in the ECO stage), because hold cells padded to them
stand on those inputs. At 2 ps and 5 ps L24 passes with +0.7 ps of setup
and +4.1 ps of hold. At the top, T41 took its SRAM clock copies from the
nearest leaves of a deeper register tree, whose branches differed by 160
ps; T43 takes them where the leaves' inputs see their median arrival.

2. Spares
=========

``make check-spares`` gives the counts below on L24 and T43. Leakage is at
TT; the clock power of the spare flops comes from sign-off's power report
at about 1.3 uW a flop (spare flops clocked but never toggling).

=====  ======  ======  =====  =====  ====  ========  =============
Level  Cells   Spares  Share  Flops  Gates  Ties   Area (um2)
=====  ======  ======  =====  =====  ====  ========  =============
Lane   11,564  116     1.00%  24     68     24      15.63
Top    42,275  707     1.67%  104    462    141     83.67
=====  ======  ======  =====  =====  ====  ========  =============

Leakage is 83.8 nW in each lane and 564.9 nW at the top. Every point of the
lane is within 19.4 um of a cluster and every point of the strip within
20.6 um. Spares are counted apart from the logic cells and the buffers in
the class tables (``runs/buffers/orr_top_T43.rst``, ``orr_lane_L24.rst``).

3. Sign-off
===========

Both whole runs were made on the build of commit b1c76e6 with ``--record``.
L24 gives SIGNOFF PASS. T43 first failed only ``rebuilt`` (the views of
1.1 were still committed), ``levels`` (the lane's first run had failed the
same check) and its two ``tool:`` rows; after ``make views-commit`` and the
lane's second run, ``--only rebuilt,levels`` passed. The clean-checkout run
of record 023 repeats both.

==================================  ===========  ===========
Figure                              1.1          1.2
==================================  ===========  ===========
Lane setup / hold, worst            +0.7/+2.0    +0.7/+4.1
Top setup / hold, worst             +41.6/+10.4  +36.3/+12.6
Lane power                          4.781 mW     4.808 mW
Block power                         82.08 mW     83.16 mW
Top routed logic cells              37,244       41,568
Top buffers and hold cells          5,256        9,711
Static drop, lane / top             0.29/1.14%   0.25/1.15%
==================================  ===========  ===========

The slack of every mode and corner against 1.1 is in
``runs/slack/orr_top_T30_T43.rst`` and ``orr_lane_L22_L24.rst``; 1.1's
sign-off folders are gone, so its column is read from the committed 1.1
tables. The margins for the freeze mask (at least 40 ps of setup at SS) are
met on every group of paths, with 62.2 ps the least, on the register read
data (``runs/mask_paths/orr_top_T43.rst``).

4. Not checked
==============

The router's extraction and sign-off's differ by a few ps at the lane's
north inputs, which are the reason for the small hold margins; flat timing
across both levels was run only in the clean-checkout run.
