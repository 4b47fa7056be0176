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
TT. Sign-off's power check on the first layouts with spares gave their
flops about 1.3 uW each (32 uW a lane, 128 uW at the top), clocked while
their data stays 0.

=====  ======  ======  =====  =====  =====  ====  ==========
Level  Cells   Spares  Share  Flops  Gates  Ties  Area (um2)
=====  ======  ======  =====  =====  =====  ====  ==========
Lane   11,564  116     1.00%  24     68     24    15.63
Top    42,275  707     1.67%  104    462    141   83.67
=====  ======  ======  =====  =====  =====  ====  ==========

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
data (``runs/mask_paths/orr_top_T43.rst``). The check then took the first
path group of each search; sorted by slack it reads 61.9 ps (record 025).

4. Surviving mutants
====================

Sign-off's mutation runs of L24 and T43 (the same RTL and bench as 1.1)
leave the survivors below, by the numbers of its own report. None has an
own check yet that was seen to kill it: ``make check-gate-reset`` and
``make check-fourstate`` exercise the resets that most of them touch, but
neither was run on these mutants, and no test beside the locked bench was
written. The item stays open.

=====  =========  ===========================================================================
Level  Mutant     Change
=====  =========  ===========================================================================
lane   21, all    bit 1 of a constant inverted in the memory write of ``u_correct.valid_pipe``
lane   24, all    ``lane_correct.sv:177``: bit 16 of a constant inverted in the reset of
                  ``u_correct.smp_data``
lane   26, all    ``lane_deskew.sv:44``: ``line_valid[i] <= 1'b0`` inverted
lane   30, all    ``lane_correct.sv:62``: ``valid_pipe[i] <= 1'b0`` inverted
lane   105, ctl   ``lane_estim.sv:66``: ``core_reset_n`` stuck at 1 as the condition of
                  ``run_line <= '0``
lane   106, ctl   ``lane_deskew.sv:44``: ``line_valid[i] <= 1'b0`` stuck at 0
top    22, all    ``orr_snap_ram.sv:14``: SRAM 3's ``addr[5]`` stuck at 1 at the macro pin
top    90, ctl    ``top_interp.sv:161``: ``!rst_n`` stuck at 0 in ``pipe_clk_en`` of unit 2
top    112, ctl   ``lane_estim.sv:191``: ``|restore_line`` inverted in lane 6's
                  ``restore_busy``
top    118, ctl   ``lane_estim.sv:84``: lane 7's path ``rst_n`` stuck at 1 as the condition of
                  its reset, in ``load_line``
=====  =========  ===========================================================================

5. Not checked
==============

The router's extraction and sign-off's differ by a few ps at the lane's
north inputs, which are the reason for the small hold margins; flat timing
across both levels was run only in the clean-checkout run.
