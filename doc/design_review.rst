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

===  ===========================================================  ========  ============================================================  ==========================================
#    Failing case                                                 Severity  Fix                                                           Covered by
===  ===========================================================  ========  ============================================================  ==========================================
R1   Buffer read starting at a synchronized fill of 4 sees a      high      Read starts at a synchronized fill of 2 (true fill 4 or 5),   bench ``restart`` (ten restarts, random
     true fill of 6 or 7, and one cycle of drift overruns the               derived in specification section 4.1                          phases, one cycle of drift)
     entry being read
R2   Neighbour wrap: one uniform return latency pairs samples     high      Three top stages, two for lane 7's later neighbour, four for  model case ``skew``, model test of the
     15 apart for lanes 0 and 7 and reads as 140 ps of false               lane 0's earlier one; estimators hold on the freeze of        skew sign, bench ``skew``
     skew                                                                   cycles m-1, m and m+1
R3   A run of one with saturated taps is replaced by a wrong      high      A run is replaced only when three samples on each side are    model case ``interp``, unit bench
     value without a flag                                                   unclipped                                                     ``tb/top_clipmap_tb.sv``
R4   A reset of one domain alone shifts or slips the lane and     high      Reset states synchronized both ways, lane invalid and read    bench ``reset_lane``, ``reset_core``,
     passes stale samples                                                   side idle while either side is in reset, realignment          ``reset_all``
R5   Rollback restores a slot that an earlier rollback rejected   medium    An event discards slots taken less than two intervals         model case ``rollback``, unit bench
                                                                            before it; no snapshot between an event and its load          ``tb/top_snap_tb.sv``
R6   A read in the cycle of a snapshot write leaves a 64-interval  medium   An event cancels a snapshot not yet written, so a write and   unit bench ``tb/top_snap_tb.sv`` (clip in
     old slot marked valid                                                  a read never meet                                             each cycle of the write), model case
                                                                                                                                          ``rollback``
R7   Correction clamps unflagged samples (gain 1.02) or hides a    medium   Thresholds on the raw code map to full scale; unreplaced      model case ``interp``
     clipped 2047 (gain 0.98)                                               clipped samples leave at the full-scale code
R8   A trim written after the restored slot is applied twice      medium    The trim is part of the 64-bit state of each sub-ADC          model case ``trim_rollback``
R9   One unit per cycle cannot give 2 replacements per cycle,     medium    ``N_INTERP`` 2 or 3, units given per sample in its output     bench ``workload`` (``FIGURE
     and a boundary run counted in one cycle needs 3 units                  cycle, figure averaged over 100 or more cycles                replacements_per_cycle``)
R10  Capture hold sized at FF fails at SS                         medium    Short local lane_clk branch, delay cells sized at SS with     placed and routed hold at SS and FF on
                                                                            derate and uncertainty                                        ``lane_data`` and ``lane_marker``
R11  A 37 um strip cannot hold the staging flops and hold         medium    Strip height from the SRAM column (about 43 um), outline      floorplan derivation, utilization script
     buffers                                                                derived from the first synthesis
R12  Lanes 0 and 7 share little clock path, so OCV adds 47 to     medium    Trunk to the die centre and a mirrored tree; skew measured    skew and insertion script across levels,
     75 ps of skew                                                          without derates, derate carried in the slack                  flat timing
===  ===========================================================  ========  ============================================================  ==========================================

2. Second review
===============

A second reading of the plan raised the cases below. Each was settled in
the specification before the RTL was written.

===  ===========================================================  ============================================================  ==========================================
#    Case                                                         Settlement                                                    Covered by
===  ===========================================================  ============================================================  ==========================================
S1   A converter saturated at 2047 is not flagged when a gain     Codes 2047 and -2048 are always clipped, besides the          model case ``interp``
     below 1 maps it under full scale                             threshold comparison (specification 4.2)
S2   One clip every 2,000 cycles discards every snapshot and      Discarded slots leave the list and are overwritten first,     unit bench ``tb/top_snap_tb.sv``, model
     resets the calibration                                       so the last good snapshot stays (specification 7.3)           test of repeated clips
S3   Estimators run on invalid or unaligned samples               An invalid lane or an unaligned cycle freezes every           bench ``reset_lane``, model cases
                                                                  estimator with the matched latency (specification 6)
S4   A reset of one side breaks the AHB handshake                 Four-phase handshake, reset states seen by both sides,        bench ``reset_core``, ``reset_all``
                                                                  ERROR for an interrupted access (specification 10)
S5   The output has no defined position against the marker        ``out_valid`` rises exactly 32 cycles after the marked        bench ``restart``
                                                                  cycle (specification 5.1)
S6   A snapshot in flight during a clip becomes valid after the   The event cancels the snapshot (specification 7.2)            unit bench ``tb/top_snap_tb.sv``, model
     event                                                                                                                      case ``rollback``
===  ===========================================================  ============================================================  ==========================================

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
