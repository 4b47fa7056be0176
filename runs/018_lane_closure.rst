.. ===========================================================================
.. 018_lane_closure.rst    Runs L18 to L22 and T26: lane closed, top rebuilt
.. ===========================================================================

===================================================
Runs L18 to L22 and T26: lane closed, top rebuilt
===================================================

1. Starting point
=================

Lane run L17 (record 017) was SIGNOFF OPEN on three items: setup at SS
(-0.36 ps), ten slew pins at 0.327 ns against 0.32 ns, and ``lane_clk`` and
``scan_clk`` meeting the clock muxes without a buffer. Its outline had grown
to 50.544 by 61.29 um. Top run T25 had three slew pins at 0.3224 ns. Runs
L18 to L21 were judged by sign-off's ``slack``, ``electrical`` and
``power`` items alone (``signoff run --only`` into a folder of their own),
and L22 and T26 by whole runs recorded with ``--record``.

2. Causes and fixes
===================

Outline. ``scripts/floorplan_lane.py`` took the height from the
synthesized area, which the clock gates raised by 151 cells. The outline is
now held at release 1.0's 50.544 by 61.02 um. The script gives the
utilization that the held outline makes (58.1%) and stops outside 58%
+/- 1%; with a 60% target it stops::

    floorplan_lane: 1655.2 um2 of cells fill the held outline to 58.12%, outside 60% +/- 1%

Slew. All ten pins are loads of one inverter on the scan enable's tree::

    rebuffer225 INVx1_ASAP7_75t_R  .A(scan_en)  .Y(net225)   9 loads, 18.3 to 21.0 fF

Both modes hold ``scan_en`` by case analysis, so the flow's timer had no
slew on that net and the repairs never saw it, while sign-off checks every
net. The routed ECO (``flow/lane/eco_modes.tcl``) and the top's repairs
(``flow/top/repair_modes.tcl``) now have one more mode at SS with the
functional drivers and loads, no clock and no case analysis. With case
analysis taken off, the router's timer reads the same ten pins on
sign-off's SPEF (0.32655 against 0.32687 ns), and the ECO on L17's routed
lane counted 10 pins over their limits and resized the driver in its first
round. At the top the three pins were
on the same kind of tree (``rebuffer879`` to ``rebuffer559`` from
``scan_en``).

Clock port buffers. ``flow/lane/pre_cts.tcl`` puts a BUFx12f beside the
``lane_clk`` pin for its mux and the capture copy, and one beside the
``scan_clk`` pin for the ``lane_clk`` side, as release 1.0's tree had them.
In L18 ``scan_clk`` had one buffer for all three muxes, which added its
delay to the insertion of every ``core_clk`` register in shift. L19 takes
that load off again.

Shift setup at the north inputs. L18 to L21 missed setup in the shift mode
at SS by 0.9 to 1.7 ps at the north inputs, whose window between setup at
SS and hold at FF is a few ps (hold at FF +1.0 to +3.4 ps). Three causes
were found and fixed in turn.

* The ECO's reference registers (``flow/lane/eco_reference.tcl``) were
  picked with no wire on the tree: extraction reaches the timer only
  through a SPEF read back, which the script left out. The register nearest
  the mean arrival came out at 121 ps where the wired tree gives 167 ps.
  With the SPEF, the ECO's own view of the shift setup went from +1.3 ps
  (L19, sign-off -1.5 ps) to -1.6 ps (L21, sign-off -1.7 ps).
* The tree builder took ``core_clk``'s root mux for a clock gate, copied it
  nine times and put a buffer (``clkgate_enable683``, 22 ps) on
  ``scan_clk``, the copies' other input. The root mux is no longer copied
  (``flow/lane/cts.mk``).
* With the gate branches, a skew bound of 25 ps left ``core_clk`` with
  25.5 ps of spread at SS, against 19.9 ps in release 1.0, and a north port
  flop early in that spread loses the difference from its window. With a
  bound of 15 ps (L22) the spread is 16.8 ps. The insertion rose from 137
  to 167 ps mean at SS, within the 200 ps of ``make check-clocks``.

3. Runs
=======

The table gives sign-off's figures of each lane run.

=====  ====================================  =========================  ============  =========  ===========
Run    Change                                Worst setup (ps)           Hold (ps)     Slew pins  Power (mW)
=====  ====================================  =========================  ============  =========  ===========
L17    release 1.1 gates (record 017)        -0.4 func SS               +3.2          10         4.617
L18    outline held, port buffers, limits    -0.9 shift SS snap_load    +1.0          0          4.746
       mode in the ECO
L19    scan_clk buffer on the lane_clk side  -1.5 shift SS nbr_data     +2.5          0          4.696
L20    ECO references on extracted wires     -1.6 shift SS snap_rdata   +2.5          0          -
L21    root mux not copied                   -1.7 shift SS reg_wdata    +3.4          0          -
L22    skew bound 15 ps                      +0.7 shift SS              +2.0          0          4.781
=====  ====================================  =========================  ============  =========  ===========

L22's whole sign-off run gives SIGNOFF PASS (28 checks, none listed as
pending) with the die area of 1.0 (3,084.2 um2), static drop 0.29%,
coverage 98.9% of lines and 93.0% of branches, mutants 86.7% and 90%. The
``lane_clk`` port skew at SS is 43.2 ps against sign-off's 45.45 ps, from
the capture branch.

Top run T26 was rebuilt from synthesis on the views of L22 with the limits
mode in its repairs. Its whole sign-off run gives SIGNOFF OPEN on the two
south-port ``tool:`` rows alone (run again with signoff 1.6d, same lines),
and the ``levels`` item passes::

    OPEN  parasitics   0 of 3 items passed
    OPEN  electrical   12 of 13 items passed
            fail port_buffers: 336 ports meet logic with no buffer or pad between: lane0_data[0], ...
    PASS  slack        39 of 39 items passed
    figures: ... power_mw=88.341 ... setup_slack_ns=0.039163 hold_slack_ns=0.009909 ...
    SIGNOFF OPEN orr_top (not signed off): 28 passed; open: parasitics, electrical

4. Before and after
===================

The slack of both levels by mode and corner against release 1.0 is in
``runs/slack/`` (``scripts/slack_table.py``, from the sign-off folders of
release 1.0's ``make signoff`` and of L22 and T26). The lane's worst setup
moved from +2.8 to +0.7 ps and its worst hold from +2.1 to +2.0 ps, both in
shift. The top's worst setup moved from +10.9 to +39.2 ps and its worst
hold from +10.5 to +9.9 ps at FF. Sign-off's gating checks of the 17 lane
gates are in ``runs/gating/L22_orr_lane.rst``: the worst enable setup is
+187.4 ps at SS and the worst hold +99.5 ps at FF. The top has no gate.

The buffer tables of T26 and L22 are in ``runs/buffers/``. The top has
34,655 routed logic cells and 4,002 buffers and hold cells (3,658 BUF,
301 HB1, 43 HB2), 5,939 with the 1,937 repair inverters.

The two table scripts were seen to fail on bad inputs, copies of L17's
sign-off timing with one gate's enable rows taken out, one hold slack made
negative, and the ``worst min`` row taken out::

    gating_checks: FAIL 2 gate checks not in sign-off's timing: u_regs.u_read_gate.u_icg setup shift TT, u_regs.u_read_gate.u_icg hold shift TT
    gating_checks: FAIL negative hold slack on a gate enable
    slack_table: FAIL /tmp/gbad/timing/func/TT/sta.tsv: no worst max and min rows

5. Not done
===========

The top's clock gates stay on a branch of their own (record 017). The flat
timing, the views and the release runs follow in the release record.
