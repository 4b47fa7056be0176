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
