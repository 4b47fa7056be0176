.. ===========================================================================
.. 027_eco_1_2_2.rst    ECO 1.2.2, rollback re-armed at phase 9
.. ===========================================================================

===================================================
Run F1: the rollback re-armed at phase 9 on spares
===================================================

1. Fault
========

In release 1.2 and ECO 1.2.1 an event can start 9 stream cycles after the
previous one, as soon as ``rollback_busy`` falls. Each lane holds its
restore line from the cycle in which it registers ``snap_load`` through the
five cycles after it, and the first beat of an event 9 cycles later arrives
in the last cycle of that hold. The beat is dropped, and beat 3 of the
previous restore stands in its place, so every lane loads bits 31:0 of its
even sub-ADC (offset and the low half of the power estimate) from the high
word that the previous restore gave the odd one. Record 024 (section 5)
saw it first under a 40-cycle clip.

The ECO's bench drives every sub-ADC with its own constant code and trim,
so slot ``k`` holds a known state, and after each event compares the four
estimate registers of every lane with the restored slot, ``EVENTS`` with
the re-armed rule's count and ``STATUS`` with the slot list
(specification section 15.3). Its ``event_spacing`` test clips every lane
in pairs 9 to 18 cycles apart, and ``sustained_clip`` holds full scale for
60 cycles across a snapshot boundary. ``make eco-rearm-fault`` builds the
bench on the RTL of release 1.2, ECO 1.2.1 and ECO 1.2.2 and runs both
tests on each. It printed, with the first error lines of the older RTLs::

    eco-rearm-fault: release_1.2 test-event_spacing_seed-13 fails as expected (9 ERROR lines, 2.0 s)
    eco-rearm-fault: release_1.2 test-sustained_clip_seed-14 fails as expected (10 ERROR lines, 1.1 s)
    eco-rearm-fault: eco_1.2.1   test-event_spacing_seed-13 fails as expected (9 ERROR lines, 2.2 s)
        ERROR 10487.120 ns: after clips 9 cycles apart: sub-ADC 0 state 0xba03cec0c3ff8740, slot 1 holds 0xba03cec04146ed6e (off -30912/-4754 pow 50175/16710 skw 15596/15596 trim -70/-70)
        ERROR 11402.120 ns: EVENTS after clips 9 cycles apart reads 14, expected 13
    eco-rearm-fault: eco_1.2.1   test-sustained_clip_seed-14 fails as expected (10 ERROR lines, 1.1 s)
        ERROR 4504.620 ns: after 60 clipped cycles: sub-ADC 0 state 0xba03cec0c3ff8740, slot 1 holds 0xba03cec04146ed6e (off -30912/-4754 pow 50175/16710 skw 15596/15596 trim -70/-70)
        ERROR 5424.620 ns: EVENTS after 60 clipped cycles reads 7, expected 6
        ERROR 8214.620 ns: STATUS 0x00020201 after a clip 9 cycles before boundary 7: 2 valid slots, expected 1, aligned and no rollback
    eco-rearm-fault: eco_1.2.2   test-event_spacing_seed-13 passes as expected (0 ERROR lines, 2.1 s)
    eco-rearm-fault: eco_1.2.2   test-sustained_clip_seed-14 passes as expected (0 ERROR lines, 1.4 s)
    eco-rearm-fault: PASS

Release 1.2 gives the same lines as ECO 1.2.1. Every even sub-ADC is
wrong (eight state lines in each test), each with bits 63:32 right and
bits 31:0 equal to the odd neighbour's high word (0xc3ff8740 in lane 0).
``event_spacing`` passes every pair but the one 9 cycles apart. With the
RTL lists swapped the target printed ``NOT as expected`` for all four
older runs and ``eco-rearm-fault: FAIL``.

The bench holds twelve runs at most, and a first sign-off try with the two
tests as runs of their own failed ``design`` (``bench/runs: 14 runs (at
most 12)``). The ``rollback`` run now resets every domain after its model
case and runs the two tests in turn (4.6 s), so they stand in the bench
that gate-level simulation, coverage and mutants run. Release 1.2's own
bench is unchanged.

2. Counter as routed
====================

The RTL patch (``eco/1.2.2/05_rtl_rearm.patch``) changes
``roll_last`` from phase 8 to phase 9. In the routed top of ECO 1.2.1
(build of commit bf49e73) the counter's cone, traced from the four
``roll_phase`` registers and ``rollback_busy``, holds the phase-8 decode in
three places:

* the OR3 ``_35401_`` of (phase 0 or phase 1), phase 2 and the inverted
  phase 3, high in every phase but 8, which feeds the hold condition and
  the AO21 ``_35402_`` of the busy register's next value (busy and not
  last, or an event);
* the carry of bit 3, an XOR whose other input is the AO32 ``_55653_``
  (all of phases 0 to 2 low, or phase 3 low), so bit 3 drops to 0 out of
  phase 8 instead of counting;
* the count term of bit 1, an AND4 that takes the inverted hold
  condition, which holds the decode.

Changing the decode alone would move phase 8 on to phase 1 and phase 9 on
to 10 (review R31). A truth table of the synthesized counter's cone over
its 16 phases showed this, in a scratch evaluation that is not kept in the
repository. The mapping (``flow/eco/rearm.tcl``) finds each gate by its
function from the registers and fails if the structure differs.

=====================================  ====================================================  =====
Change                                 Cells                                                 Nets
=====================================  ====================================================  =====
Decode high in every phase but 9       spare ``spare_c04_or2_00`` (OR2x2) on the inverted    4
                                       phase 0 and phase 1, 6.2 um from the OR3, in place
                                       of its (phase 0 or phase 1) input
Bit 3 counts on out of phase 8         XOR ``_55654_`` takes the inverted phase 3 in place   2
                                       of the AO32's output
Count ends at phase 9                  AO32 ``_55656_`` (bit 3) and AND4 ``_55648_`` (bit    4
                                       1) take the run condition of ``_35402_`` in place
                                       of the busy term and the inverted hold condition
=====================================  ====================================================  =====

F1 uses one spare cell and changes 10 nets (``runs/eco/orr_top_F1_nets.rst``,
two of them the spare's tie net and the AO32 ``_55653_``'s output, which is
left without a load). No cell is added, moved, resized or removed, no spare
enters the ``u_snap.clipped`` cone or its enables, and no multicycle
constraint is written. The routed counter then computes the patched RTL's
next state in all 16 phases, which sign-off's equivalence check proves.

3. Estimate and sign-off
========================

``make ECO=1.2.2 eco-estimate`` rewires the mapping on the routed top of
ECO 1.2.1 and times it with the changed nets estimated from placement, as
in record 025, with setup now in both modes and the mapped registers as a
group of their own. It passed at the top flow's margins (20 ps setup,
10 ps hold) with no limit broken. The estimate and the sign-off figures of
the same groups follow, in ps (sign-off from ``check-mask-paths`` of
``make ECO=1.2.2 eco-checks``).

=========================  ==========  ===========  ==========  ===========
Group                      Setup SS    Setup SS     Hold FF     Hold FF
                           estimate    sign-off     shift,      shift,
                                                    estimate    sign-off
=========================  ==========  ===========  ==========  ===========
Mapped registers           199.7       205.7        47.2        49.6
Freeze from frz_req        67.3        75.6         130.4       128.9
Freeze from the event      187.4       198.9        242.5       237.5
SRAM staging               108.6       126.3        146.7       142.2
Event and slot gates       158.7       184.7        207.6       202.5
Event detection, all       96.0        112.0        141.4       137.6
Register read data         32.6        44.1         12.5        14.5
asm_clip data              197.0       212.3        54.3        57.0
Whole top                  21.6        34.7         12.5        12.6
=========================  ==========  ===========  ==========  ===========

The mapped registers are the four ``roll_phase`` registers and
``rollback_busy``. Their worst setup path, to ``roll_phase[1]``, read
233.5 ps before the change in the estimate's session and 199.7 ps after
it, and sign-off gives 205.7 ps; their hold is unchanged at 47.2 ps in the
estimate and 49.6 ps at sign-off. Every other group reads the same before
and after the mapping in the estimate, and sign-off gives E3b's figures
for them within 0.1 ps (record 025, section 3). The estimate kept under
sign-off by 6 to 26 ps in setup and within 5.1 ps in hold. The full
reports are ``runs/eco/orr_top_F1_estimate_*.rst`` and sign-off's rows,
every mode and corner, ``runs/mask_paths/orr_top_F1.rst``.

4. Sign-off
===========

The whole sign-off run of F1 at commit 8333ee4 (``signoff run signoff/orr_top_eco2.toml
--record``) ended::

    PASS  frozen       4 of 4 items passed
    PASS  equiv        6 of 6 items passed
    PASS  slack        39 of 39 items passed
    OPEN  electrical   12 of 13 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF OPEN orr_top_eco2 (not signed off): 28 passed; open: parasitics, electrical; not applicable: antenna, rebuilt, faults, record

The two open checks are the south-port rows of ``signoff/pending``, as for
T43 and E3b. The table below sets F1 against E3b.

=====================================  ==============  ==================  ==================
Figure                                 Limit           E3b (ECO 1.2.1)     F1 (ECO 1.2.2)
=====================================  ==============  ==================  ==================
Cells added, moved, resized, removed   0               0                   0
Setup at SS / hold, worst              0 / 0           +34.7 / +12.6 ps    +34.7 / +12.6 ps
Mapped registers, setup SS / hold FF   0 / 0           -                   +205.7 / +49.6 ps
Slew, capacitance, fanout              within limits   pass                pass
Power, block / static drop             90 mW / 2%      83.17 mW / 1.15%    83.16 mW / 1.15%
Mutants, all / control                 26 of 30,       96.7 / 90%          96.7 / 90%
                                       14 of 20
Coverage, lines / branches             90 / 90%        99.2 / 95.2%        99.2 / 95.2%
=====================================  ==============  ==================  ==================

``signoff run --release`` of the four configurations, each with its own
``--out`` on the same build, gave::

    SIGNOFF PASS orr_lane: 29 passed; not applicable: frozen, macros, antenna, levels, faults
    SIGNOFF FAIL orr_top (not signed off): 29 passed; failed: parasitics, electrical; not applicable: frozen, antenna, faults
    SIGNOFF FAIL orr_top_eco (not signed off): 29 passed; failed: parasitics, electrical; not applicable: antenna, rebuilt, faults
    SIGNOFF FAIL orr_top_eco2 (not signed off): 29 passed; failed: parasitics, electrical; not applicable: antenna, rebuilt, faults

A release run counts the two listed ``tool:`` rows as failed, and no
other check failed. ``make signoff`` from a clean checkout of commit f0f7f39 rebuilt
every level and both ECOs to the same DEFs and repeated F1's figures to
the last digit (``record`` passed), and its project checks, ``make
eco-rearm-fault`` and ``make survivor-checks`` passed.

Coverage counts the mask bench with the design's bench; the design's
bench alone reaches 99.0% of lines and 95.0% of branches in both ECOs. The
survivors of F1's mutant draw are top 22, 90 and 118, those of release 1.2
(records 024 and 026). ``make ECO=1.2.2 eco-checks`` passed on
F1: freeze latency 4 in every lane, mask paths at least 14.5 ps of hold
and 44.1 ps of setup at SS with the mapped registers among them, flat
timing, scan, the ten restarts on the routed netlists, clocks, channels
(lanes on the south edge, each port on its lane pin) and spares.

5. Not checked
==============

* The ECO's sign-off runs the event tests on the synthesized and final
  netlists inside the ``rollback`` run. The tests clip every lane at once;
  single lanes at these spacings run only in the model's tests and the
  mask bench.
* ``STATUS`` bit 1 now lasts 9 cycles. The AHB synchronizers hide the
  difference, and no run checks its length.
* The snapshot unit bench ``tb/top_snap_tb.sv`` still models an 8-cycle
  rollback and has not built since ECO 1.2.1 changed the unit's ports. No
  make target runs it, so it covers neither ECO.
