.. ===========================================================================
.. design_review.rst    Review findings and their coverage
.. ===========================================================================

=============
Design review
=============

1. Findings
===========

The architecture plan was reviewed against the requirements before design
work, by working concrete cases through it. Each finding below was fixed in
the plan, and the table names the test or run that covers it. Bench runs
are the ``+test=`` runs of ``tb/orr_tb.sv``, model cases are in
``tests/cases/``.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Buffer read starting at a synchronized fill of 4 sees a true fill of 6 or 7, and one cycle of drift overruns the entry being read.
     - high
     - Read starts at a synchronized fill of 2 or more (true fill 4 to 6), derived in specification section 4.1.
     - bench ``restart`` (ten restarts, random phases, one cycle of drift, a phase step during the start, overrun and underrun flags read back)
   * - R2
     - Neighbour wrap: one uniform return latency pairs samples 15 apart for lanes 0 and 7 and reads as 140 ps of false skew.
     - high
     - Three top stages, two for lane 7's later neighbour, four for lane 0's earlier one; estimators hold on the freeze of cycles m-1, m and m+1.
     - model cases ``skew`` and ``skew_zero``, model test of the skew sign
   * - R3
     - A run of one with saturated taps is replaced by a wrong value without a flag.
     - high
     - A run is replaced only when three samples on each side are unclipped.
     - model case ``interp``, unit bench ``tb/top_clipmap_tb.sv``
   * - R4
     - A reset of one domain alone shifts or slips the lane and passes stale samples.
     - high
     - Reset states synchronized both ways, lane invalid and read side idle while either side is in reset, realignment.
     - bench ``reset_lane``, ``reset_core``, ``reset_all``
   * - R5
     - Rollback restores a slot that an earlier rollback rejected.
     - medium
     - An event discards slots taken less than two intervals before it; no snapshot between an event and its load.
     - model case ``rollback``, unit bench ``tb/top_snap_tb.sv``
   * - R6
     - A read in the cycle of a snapshot write leaves a 64-interval old slot marked valid.
     - medium
     - An event cancels a snapshot not yet written, so a write and a read never meet.
     - unit bench ``tb/top_snap_tb.sv`` (clip in each cycle of the write), model case ``rollback``
   * - R7
     - Correction clamps unflagged samples (gain 1.02) or hides a clipped 2047 (gain 0.98).
     - medium
     - Thresholds on the raw code map to full scale; unreplaced clipped samples leave at the full-scale code.
     - model case ``interp``
   * - R8
     - A trim written after the restored slot is applied twice.
     - medium
     - The trim is part of the 64-bit state of each sub-ADC.
     - model case ``trim_rollback``
   * - R9
     - One unit per cycle cannot give 2 replacements per cycle, and a boundary run counted in one cycle needs 3 units.
     - medium
     - ``N_INTERP`` 2 or 3, units given per sample in its output cycle, figure averaged over 100 or more cycles.
     - bench ``workload`` (``FIGURE replacements_per_cycle``)
   * - R10
     - Capture hold sized at FF fails at SS.
     - medium
     - Short local lane_clk branch, delay cells sized at SS with derate and uncertainty.
     - routed lane hold at SS and FF on ``lane_data`` and ``lane_marker`` (lane sign-off run)
   * - R11
     - A 37 um strip cannot hold the staging flops and hold buffers.
     - medium
     - Strip height from the SRAM column (about 43 um), outline derived from the first synthesis.
     - floorplan derivation (doc/floorplan.rst), utilization checks of both flows
   * - R12
     - Lanes 0 and 7 share little clock path, so OCV adds 47 to 75 ps of skew.
     - medium
     - Trunk to the die centre and a mirrored tree; skew measured without derates, derate carried in the slack.
     - ``make check-clocks`` across the levels, ``make check-flat``

2. Second review
================

A second reading of the plan raised the cases below. Each was settled in
the specification before the RTL was written.

.. list-table::
   :header-rows: 1
   :widths: 4 34 34 28

   * - #
     - Case
     - Settlement
     - Covered by
   * - S1
     - A converter saturated at 2047 is not flagged when a gain below 1 maps it under full scale.
     - Codes 2047 and -2048 are always clipped, besides the threshold comparison (specification 4.2).
     - model case ``interp``
   * - S2
     - One clip every 2,000 cycles discards every snapshot and resets the calibration.
     - Discarded slots leave the list and are overwritten first, so the last good snapshot stays (specification 7.3).
     - unit bench ``tb/top_snap_tb.sv``, model test of repeated clips, bench ``long_run``
   * - S3
     - Estimators run on invalid or unaligned samples.
     - An invalid lane or an unaligned cycle freezes every estimator with the matched latency (specification 6).
     - bench ``reset_lane``, model cases, ``make check-freeze``
   * - S4
     - A reset of one side breaks the AHB handshake.
     - Four-phase handshake, reset states seen by both sides, ERROR for an interrupted access (specification 10).
     - bench ``reset_core``, ``reset_all``, unit bench ``tb/top_ahb_tb.sv``
   * - S5
     - The output has no defined position against the marker.
     - ``out_valid`` rises exactly 32 cycles after the marked cycle (specification 5.1).
     - bench ``restart``
   * - S6
     - A snapshot in flight during a clip becomes valid after the event.
     - The event cancels the snapshot (specification 7.2).
     - unit bench ``tb/top_snap_tb.sv``, model case ``rollback``

3. Open points settled
======================

The plan left four points to the design. They were settled as follows.

* ``top_align`` goes first on the lane register bus, and an AHB access
  waits for it.
* A 64-bit estimator state is read as LO then HI, and reading LO holds the
  HI half of the same state.
* The marked stream cycle lies exactly 32 cycles before the first valid
  output.
* Clips more often than about every 2,048 cycles stop the calibration,
  because every event discards the snapshots of its last two intervals and
  restores an older one. This is a property of the rollback rule, stated in
  specification section 7.3.

4. Review of the routed design
==============================

The routed design was reviewed against the requirements in the same way.
The findings are listed below with the fix and the test or run that covers
each.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The first synthesis gave about 101,700 cells in all (9,733 for each lane, 23,807 for the top at ``N_INTERP`` = 2) against the planned 171,000.
     - high
     - ``N_INTERP`` set to 3, the value in its range of 1 to 3 that comes nearest the planned total (about 4,900 more cells), giving 3 replacements per core cycle. Nothing else was added or removed.
     - bench ``workload`` (``FIGURE replacements_per_cycle`` 3.0), ``make ci-bench-interp`` (``N_INTERP`` 1 and 2), run record ``010_interp_three.rst``
   * - P2
     - The lanes sit 2.7 um above the south edge on 2.16 um of rows that hold top port buffers.
     - medium
     - Lanes placed on the die edge, each top south port on its lane pin with no top buffer; the lane's own port buffer stands behind every south pin. Sign-off's port-buffer check and extraction read these 344 ports as bare and unwired, which stands in ``signoff/pending`` with the report lines.
     - ``make check-channels`` (lanes at y = 0, 344 ports on their lane pins), run record ``013_top_second_floorplan.rst``
   * - P3
     - The die is 52,424 um2 and 3.77:1 against the 50,000 um2 goal, and the strip is 45.5% full against 53%.
     - medium
     - Channels sized to what crosses them (nothing, so 0.432 um), lane reshaped to 50.544 by 61.02 um so that the lane row fills the 53% strip. Die 45,470 um2, 3.69:1, strip 52.7%. The upright SRAM column rules out 4:1 together with 53% (``doc/floorplan.rst`` section 2.3).
     - ``make top`` floorplan check, ``make check-channels``, run T21
   * - P4
     - Shift-mode hold at the lane's north inputs misses by 2.9 ps at FF and 0.5 ps at TT, because the flow's repair counts the port budgets from another reference register than sign-off's.
     - medium
     - ECO stage on the routed lane that finds each corner's reference register and repairs every mode and corner at once (``make eco-lane``). The lane's sign-off passes (L15). The north inputs keep +2.1 ps of hold in the shift mode at FF, under the 6 ps asked for, because of their narrow window; flat timing reads +10.5 ps there.
     - lane sign-off (SIGNOFF PASS), run record ``012_lane_outline_eco.rst``, ``make check-flat``
   * - P5
     - The lane Liberty has no ``scan_clk`` arcs, so the top's shift mode bounds the lane's scan and trim ports only by its own constraints, and flat timing missed shift-mode hold by 16.9 ps at lane 0's scan input.
     - medium
     - Lane views for each mode at SS, TT and FF, and a view with both modes' arcs that the top and its sign-off read (``scripts/merge_lane_views.py``).
     - ``make check-flat`` in both modes at SS and FF, top sign-off
   * - P6
     - 801 hold buffers sit on the SRAM inputs after the routed repair.
     - low
     - The SRAM clock pins already hang on copies of the register tree's leaves (T22 at SS: SRAM pins 374.6 to 427.7 ps, launching registers 373.4 to 425.4 ps, mean 392.6 ps). The buffers come from the SRAM model's 50 ps hold at every input and corner. Clocking the SRAMs two tree levels earlier cut them from 1,433 to 1,019 (T19, T20) but raised the skew across all sinks to 141.7 ps, so it was not kept. T22 has 2,057 on the 1,056 inputs.
     - ``build/top/final/figures_*.txt`` (``sram_*``), run record ``013_top_second_floorplan.rst``
   * - P7
     - The lane closes setup with +3.5 ps.
     - low
     - The worst lane paths are the north inputs, bounded by the window between setup at SS and shift-mode hold at FF; what bounds them and what comes next is in run record ``012_lane_outline_eco.rst``.
     - lane sign-off, run record ``012_lane_outline_eco.rst``

5. Review of the second floorplan
=================================

The second floorplan (lanes on the south edge, 0.432 um channels, lane row
as wide as the 53% strip) was reviewed before it was built, against the
requirements, the plan and its derivation only.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - With no top buffer on the south ports, sign-off's port-buffer check fails on the 336 switching south ports, since it reads the lane as a macro.
     - high
     - Kept as planned: each port goes straight to a lane pin behind which the lane's own port buffer stands. Listed in ``signoff/pending`` with the report line, and the lane's electrical check stands in.
     - top sign-off, ``make check-channels``
   * - F2
     - The gap between SRAMs 1 and 2, where the interpolators and the clip map sit, loses 11% of its area while the third unit adds about 715 um2 there.
     - medium (estimate)
     - Read at placement: no overflow at global route beyond 67 gcell edges with free tracks, and the worst routed path is unit 0's, at +2.4 ps.
     - run T19 and T21
   * - F3
     - Lane origins at 0.972 um would be off the M5 track grid.
     - low
     - The floorplan script puts every lane origin on the 0.432 um grid (x = 1.296 + 50.976 K).
     - ``build/top/floorplan/floorplan_top.json``
   * - F4
     - Both utilizations land just under target (52.97% and 57.99%).
     - low
     - The checks take 1% either side of the target; the built strip is 52.7% and the lane 58.0%.
     - ``make top`` floorplan check, lane floorplan check
   * - F5
     - The lane area counts flops at their scan size, the top's area does not.
     - low
     - Not changed: the strip check and the derivation both use the synthesized area, as the strip target is stated.
     - ``scripts/top_check_floorplan.py``
   * - F6
     - The arithmetic of the 4:1 argument in the draft was wrong (56.6 um, not 54 um, and the lane margins left out).
     - low
     - Corrected in ``doc/floorplan.rst`` section 2.3; the conclusion stands.
     - document

6. Review of the release 1.1 plan
=================================

The plan for power and area recovery was reviewed against the requirements
and the rest of the plan, for function, mode changes and budgets.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R13
     - A gate driven only by a group's write enable blocks its synchronous reset, so a domain reset alone leaves gated registers at old values.
     - high
     - Every enable is the group's whole load condition with its reset; the 1.1 RTL is proved equal to 1.0 with gates read as enables.
     - ``make check-gate-reset``, ``make check-fourstate``, ``make check-rtl-equiv`` (each fails on a gate enable without its reset term)
   * - R14
     - A slack floor tied to 1.0's slack freezes 1.0's margins.
     - high
     - Slack at least 0 in every mode and corner with 1.0's repair margins; the change from 1.0 is reported.
     - whole sign-off runs, ``scripts/slack_table.py`` tables against 1.0 by mode and corner in ``runs/slack/`` (run record 018)
   * - R15
     - Gates picked by the workload's duty gate freeze-driven groups for no gain in service.
     - medium
     - Gates are chosen by their duty in ordinary operation, with the workload's duty reported beside it.
     - gate table, specification section 13
   * - R16
     - Counting only cells added after synthesis hides buffering moved into synthesis, and 721 buffers had no class.
     - medium
     - Targets on routed logic cells and on buffers and hold cells wherever made; the class table closes on the total.
     - ``make buffer-classes-record``, ``runs/buffers/``
   * - R17
     - An enable with slack to the flops can fail at the gate, whose clock arrives earlier.
     - medium
     - Each gate is judged by its enable's slack at the gate's clock pin, next to its flops.
     - sign-off's gating checks of every gate by mode and corner, ``make gating-checks-record``, ``runs/gating/`` (run records 018 to 020)

7. Review of the release 1.2 and ECO 1.2.1 plan
===============================================

The plan for spare cells, crosstalk cures and the freeze mask was reviewed
in the same way, working lanes stuck at full scale, resets of masked lanes
and the cost of the cures through it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R18
     - A masked lane still feeds its neighbours: with lane 3 stuck at full scale and ``FRZ_MASK`` = 0x08, nothing freezes the skew accumulators of sub-ADCs 5 and 7, and with ``auto_trim`` set their trims walk to the rails and reach the snapshots.
     - high
     - Software clears ``auto_trim`` in lanes K-1, K and K+1 before setting bit K; the specification names the estimates that the mask makes invalid (section 6.3).
     - ECO bench run ``mask_lanes`` (every lane stuck and masked alone: no event, ``EVENTS`` unchanged, other estimates valid, no trim moves), model tests ``test_masked_stuck_lane_leaves_other_estimates_valid`` and ``test_masked_clips_are_still_flagged_and_replaced``
   * - R19
     - Clip and invalid share one ``frz_req`` bit, so the mask also hides a lane that goes invalid, which then freezes the block only through the not-aligned term, some cycles late.
     - high
     - The specification states the delay (5 cycles, stream cycles F to F+3 reach only the estimates already invalid under the mask, section 6.4).
     - ECO bench run ``mask_events`` (reset of masked lane 3 in traffic), model tests ``test_masked_invalid_lane_freezes_late`` and ``test_invalid_samples_reach_only_masked_estimates``
   * - R20
     - Turning the crosstalk cures back on can break the 1.1 targets: in 1.0 they bought about 15,000 buffers, and keeping nets off the lanes pushes them into a strip that already overflows.
     - high
     - T30's netlist routed with the cures on first (T31) and counted by class; the release cures reset nets, lane input pins and nets over the lanes alone, and keeping nets off the lanes failed global routing (T32).
     - runs T31, T32 and T40 (record 021), class tables in ``runs/buffers/``, slack by mode and corner in ``runs/slack/``
   * - R21
     - ``FRZ_MASK`` could be neither written nor read as first planned: the decode at 0x10C is hclk logic with no spare cluster, the mask needs 8 flops and about 45 gates, and spare flops with every input tied have no clock and no chain.
     - high
     - Four hub clusters of at least 12 flops and 40 gates (AHB decode, core register block, freeze register, event detector); spare flops on their domain's tree and scan chain with only D tied.
     - ``make check-spares``, the ECO's sign-off run with its ``[frozen]`` table, ECO bench run ``mask_regs`` (read and write, ERROR at 0x110), scan shift through every chain on the ECO netlist (``make eco-checks``)
   * - R22
     - The mask lands on the top's tightest control paths, where one spare gate and its detour cost more than 1.0's slack, and a metal-only change cannot resize.
     - medium
     - Release 1.2 holds at least 40 ps of setup at SS on these paths and reports them before the ECO.
     - ``make check-mask-paths`` on release 1.2 (``runs/mask_paths/``), the ECO's whole sign-off run

8. Review of the third mapping of ECO 1.2.1
===========================================

After two mappings of the freeze mask missed timing, the plan for a third
was reviewed in the same way, working a lane stuck through a clear of its
bit, the wrapped neighbours of lanes 0 and 7, and the margins of the
pre-route estimate through it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R23
     - Snapshots taken under the mask come back after it is cleared: bit 3 set with lane 3 clipping, cleared with ``auto_trim`` set again at once in lanes 2 to 4, and a later event of lane 0 restores a slot written under the mask, so the trims of sub-ADCs 5 to 8 follow the masked period's estimates.
     - high
     - Specification section 6.3: after clearing bit K, software sets ``auto_trim`` again in lanes K-1 to K+1 only once the skew estimates of sub-ADCs 2K-1 to 2K+2 are back within ``TRIM_TH`` and three snapshot intervals have passed with ``EVENTS`` unchanged.
     - ECO mask bench run ``mask_trim`` (bit 3 set with lane 3 stuck, cleared, the stated wait, an event from lane 5, no trim moves), model tests ``test_auto_trim_before_the_wait_restores_an_invalid_snapshot`` and ``test_auto_trim_after_the_wait_keeps_the_trims``
   * - R24
     - Neighbours wrap around: masking lane 7 without the modulo leaves sub-ADC 0 trimming on the dead sample 15, and masking lane 0 leaves sub-ADC 15.
     - high
     - Indices modulo 16 and 8 in the specification (section 6.3).
     - ECO mask bench run ``mask_trim`` (``FRZ_MASK`` = 0x89 with lanes 0 and 7 stuck in turn: the trims of sub-ADCs 15 and 0 do not move, ``EVENTS`` unchanged)
   * - R25
     - A pre-route check that routes any mapping with positive estimated slack is weaker than the release's repair margins and ignores slew, on which E2 missed at 16 pins.
     - high
     - ``make eco-estimate`` requires the top flow's repair margins (20 ps setup at SS, 10 ps hold at FF in both modes) in every group and over the whole top, and no slew, capacitance or fanout limit broken; the layout stage runs only after it passes.
     - The estimate on E2's mapping (setup -119.1 ps, 16 slew pins, against sign-off's -66.6 ps and 16 pins) and on E3 beside E3's sign-off figures (run record 025)
   * - R26
     - A multicycle constraint on the read data endpoints also covers the top's own status sources, such as ``EVENTS``, which can change in the cycle before capture, so a torn read passes timing.
     - medium
     - No multicycle constraint was written: every path of the mapping meets one cycle.
     - The ECO's sign-off slack on the read data at one cycle (``check-mask-paths``: 44.1 ps at SS, run E3b)
   * - R27
     - The clip-stage flops change two groups called unchanged: the launch of the gate enables (new flops on their own clock leaves, x1 outputs, more wire) and the lane-to-top net into ``asm_clip``, which gains the AND's load.
     - medium
     - Each clip-stage flop has a clock no later than its ``asm_clip`` register's, both arrivals reported; both groups are in the estimate and in the ECO's mask path check.
     - Arrival table of run record 025; ``check-mask-paths`` on E3b: clip stage to enables 112.0 ps (T43 93.9 ps from ``asm_clip``), ``asm_clip`` data 212.3 ps at SS

9. Review of the ECO 1.2.2 plan
===============================

The plan to re-arm the rollback one cycle later, as a second metal-only
change, was reviewed in the same way. The reviewers worked a sustained clip
through the counter phase by phase, the lanes' position against the south
edge, the order of ``make signoff``, and the counter's next-state logic as
synthesis built it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R28
     - A port band between the lanes and the south edge moves the lanes 1.1 to 1.6 um off the edge, against the floorplan of the specification, which has them abut it.
     - high
     - No band. The lanes keep abutting the south edge, so the two south-port ``tool:`` rows stay, with the lane's port buffers and the channel check standing in.
     - ``make check-channels`` on the ECO 1.2.2 layout through ``make ECO=1.2.2 eco-checks`` (lanes on the edge, each south port on its lane pin), run F1
   * - R29
     - With a band, the spare and floorplan scripts take the logic area as the core above the lanes, so the spare grid's lower row lands over the lanes.
     - medium
     - Withdrawn with the band. A later move of the lanes must take these region queries to the lanes' upper edge and keep the band by a hard blockage.
     - None for this change
   * - R30
     - Dropping ECO 1.2.1's patches and configuration breaks ``make signoff``, whose release build depends on the ECO and its checks.
     - medium
     - ECO 1.2.1 stays as built. ``make signoff`` builds release 1.2, ECO 1.2.1 and ECO 1.2.2 in order, each with its own configuration, and ECO 1.2.1 rebuilds to the same DEF after its spare lookups moved to ``flow/eco/spares.tcl``.
     - ``make signoff`` from a clean checkout of the final build commit (README section 9)
   * - R31
     - Synthesis may have merged the phase-8 decode into the counter's next-state logic. Changing the decode alone then lets the counter leave phase 8 for a wrong phase, and the load and freeze phases of the next event move.
     - high
     - The routed counter holds the phase-8 decode in two more places: bit 3 counts through an AO32 that is low in phase 8, and bit 1 counts under the inverted hold condition, which holds the decode. The mapping rewires both to the run condition and bit 3 to the plain carry, and equivalence proves the layout against the patched RTL.
     - Sign-off equivalence of ECO 1.2.2 against its patched RTL, and the spacing runs of the ECO's bench on its final netlist (run F1)
   * - R32
     - A bench run that fails with no mutant stops that configuration's mutant and gate-level checks, so the restore test cannot stand in release 1.2's own bench as a listed miss without losing those figures.
     - medium
     - The test goes into the ECO's patched bench. ``make eco-rearm-fault`` shows it failing on the RTL of release 1.2 and ECO 1.2.1, and the README lists the fault as open there and closed by ECO 1.2.2.
     - The failing lines on both RTLs and the passing runs on ECO 1.2.2's RTL and netlist (run record 027)

The review also found sound that, with the re-arm at phase 9, the next
event's beat 0 reaches each lane in the first cycle after its restore hold,
on the edge that loads the previous restore, which is timed today; that a
clip in cycle ``n+9`` joins the event and is frozen by its own clip; that a
snapshot boundary inside the longer rollback is skipped, and under a
sustained clip every take is cancelled and ``EVENTS`` counts one event in
10 cycles; and that a mask write during an event and a core reset keep the
rows of the specification's mask section.

10. Review of the release 1.3 plan
==================================

The plan to take both ECOs into the RTL, balance the scan chains and widen
the lane's shift window was reviewed against the requirements and the whole
plan, for ordinary operation, mode changes and budgets. Two slips of the
text were corrected as well: the top's ``core_clk`` chain of release 1.2 is
62 times the shortest chain, and the lane's shift window is a few ps wide.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R33
     - Once the ECO patches leave HEAD, a clean checkout's ``make signoff`` builds only release 1.3, while the README's headline figures stay those of ECO 1.2.2 until 1.3 closes, so no command at HEAD rebuilds them.
     - high
     - Until 1.3 closes at least as far as ECO 1.2.2, ``make signoff`` also exports the tree of f0f7f39 from the history into ``build/released`` and runs its ``make signoff`` there (``signoff-released``). The commit that moves the headline figures to 1.3 drops that step, which it did once L27 gave SIGNOFF PASS and T46 SIGNOFF OPEN on the two ``tool:`` rows alone.
     - ``make signoff`` from a clean checkout at the landing that claims the figures, matching the README (README section 9)
   * - R34
     - The plan still said that the lock holds the bench, so a merged bench would fail the lock check, and no mutant at the mask decode, the clip-stage flops or the phase-9 decode could be killed by a bench that never writes ``FRZ_MASK`` or spaces events 10 cycles apart.
     - medium
     - The lock holds the limits alone. The bench takes the mask tests and the event tests into its own runs, and its mutants reach those three sites.
     - CI's lock and bench checks, and the mutant report with the mutants at those sites (run record 028)
   * - R35
     - A chain through a lockup latch joins two asynchronous clocks in the functional mode, where sign-off still times the scan input with ``scan_en`` at 0. A full false path would drop the bound that the constrained check needs.
     - medium
     - The latch's path is bounded by ``set_max_delay -ignore_clock_latency`` with no hold check, as the crossings are (``constraints/orr_lane_func.sdc``, and the ``hclk`` to ``core_clk`` bound of ``constraints/orr_top_func.sdc``).
     - Sign-off's constrained and crossings checks in the functional mode on the routed lane and top, and the latch's shift-mode timing at SS and FF (run record 030)
