.. ===========================================================================
.. 028_bench_release_1_3.rst    Bench of release 1.3: mask, events, snapshot unit
.. ===========================================================================

=================================================
Bench of release 1.3: mask, events and rollback
=================================================

1. Changes
==========

The RTL freeze of release 1.3 (commit b1a91e5) took the freeze mask and the
phase-9 re-arm into the top RTL, and brought the mask bench
``tb/orr_mask_tb.sv`` in beside the design bench. Sign-off counts only the
design bench at a release, and an extra bench of the top configuration
would have left the mask's decode, the event clip register and
``FRZ_MASK`` outside the release figures. Sign-off allows twelve runs, all
used, so the five mask tests now run inside five of them, each after that
run's own test and a return of every domain to reset, as the event tests
already did in the ``rollback`` run. The mask bench is deleted.

The layout of the runs is given below. The names and seeds of
``designs/orr_top.json`` are unchanged.

==========================================  ================================================  =========  ========
Run                                         Tests                                             Sim. time  CPU time
==========================================  ================================================  =========  ========
``+test=workload +seed=1``                  model case ``workload``                           5 us       0.62 s
``+test=interp +seed=2``                    model case ``interp``, ``mask_lanes``             19 us      2.26 s
``+test=rollback +seed=3``                  model case ``rollback``, ``event_spacing``,       42 us      4.72 s
                                            ``sustained_clip``
``+test=trim_rollback +seed=4``             model case ``trim_rollback``, ``mask_trim``       18 us      1.93 s
``+test=skew +seed=5``                      model case ``skew``                               4 us       0.61 s
``+test=restart +seed=6``                   ten restarts                                      8 us       0.73 s
``+test=reset_lane +seed=7``                lane resets, ``mask_events``                      9 us       1.02 s
``+test=reset_core +seed=8``                core and AHB resets                               5 us       0.63 s
``+test=reset_all +seed=9 ...``             resets together and in each transfer cycle        8 us       1.04 s
``+test=regs +seed=10``                     register map, DC rollback, ``mask_regs``          37 us      4.09 s
``+test=skew_zero +seed=11``                model case ``skew_zero``, ``mask_window``         15 us      1.93 s
``+test=long_run +seed=12``                 model case ``long_run``                           70 us      7.92 s
==========================================  ================================================  =========  ========

The times are those of the bench check of run ``so_bench``, whose CPU
times add up to 27.5 s (``rtl_simulation_s``). They move with the load of
the machine: the same check on b1a91e5 gave 32.2 s for the old bench.

The event test ``event_spacing`` also clips lane 0 alone and lane 7 alone,
at the two ends of the strip, in pairs 9, 10 and 11 cycles apart, shuffled
among the pairs on every lane. After each pair it compares the state of
all 16 sub-ADCs, the trims and ``EVENTS`` with slot 1 and the event count.
On the clipped lane the two samples are replaced, and the output monitor
takes the replaced values that the reference model gives for the level
codes (492 and -247 on lane 0, 247 and -492 on lane 7). The model test
``test_single_lane_event_spacing_run`` runs the same pairs on the model.

The snapshot unit bench ``tb/top_snap_tb.sv`` connects ``test_mode`` and
``event_clip`` and models a 9-cycle ``rollback_busy``. It measures every
pulse of ``rollback_busy`` at the port, and counts the events of clip pairs
8 to 11 cycles apart and of a clip held for 40 cycles against written-out
counts. ``make ci-bench-snap`` (``flow/bench.mk``) builds and runs it and
passes on its PASS line with no ERROR line.

2. Sign-off
===========

``signoff run signoff/orr_top.toml --only lock,design,bench,coverage,mutants
-j 4 --out build/so_bench`` at commit c91a7dd ended::

    PASS  coverage     3 of 3 items passed, 292 s
    PASS  bench        25 of 25 items passed, 296 s
    PASS  mutants      2 of 2 items passed, 965 s
        note: survivor 22 (all): rtl/top/orr_snap_ram.sv:14: u_snap.g_ram[3].u_ram.addr[5] stuck at 1 at pin addr_in of u_snap.g_ram[3].u_ram.u_macro
        note: survivor 90 (control): rtl/top/top_interp.sv:161: '!rst_n' stuck at 0, in the logic of g_interp[2].u_interp.pipe_clk_en
        note: survivor 118 (control): rtl/lane/lane_estim.sv:84: u_lane7.u_estim.g_adc[0].u_path.rst_n stuck at 1 as the condition of 'if (!rst_n) begin', in the logic of u_lane7.u_estim.load_line
    SIGNOFF PARTIAL orr_top (not signed off): 5 passed; not run: gatesim, ...

The survivors are those of release 1.2, with their reasons in records 024
and 026. The draw holds no mutant at the mask decode (``top_regbus``
line 164, ``top_ahb`` line 77), at the event clip register
(``top_assemble``) or at the phase-9 decode (``roll_last``, ``top_snap``
line 84). The nearest are mutant 101 (``busy_next`` stuck at 0), caught by
the workload run, and 104 (``rollback_busy`` out of reset), caught by the
skew run. Those three sites were therefore broken by hand in copies of
the RTL under ``build/`` (section 3). Coverage reaches every line and
branch of the three.

The figures before and after are listed below. Release 1.2's come from
record 027, and coverage and mutants were not run on b1a91e5.

===================================  =======================  =======================
Figure                               Release 1.2              Release 1.3 bench
===================================  =======================  =======================
Mutants, all                         29 of 30 (96.7%)         29 of 30 (96.7%)
Mutants, control                     18 of 20 (90%)           18 of 20 (90%)
Coverage, lines                      99.2%                    924 of 931 (99.2%)
Coverage, branches                   95.2%                    340 of 357 (95.2%)
Runs                                 12 and 5 of the mask     12
                                     bench
Mask tests at a release              none                     5
Single-lane event pairs              none                     6
===================================  =======================  =======================

``python3 -m pytest -q tests/model`` passed 162 tests.

3. Broken copies
================

Each new check was run once on a broken copy of the RTL. The re-arm copy
sets ``roll_last`` back to phase 8 in ``build/broken_rearm8/rtl``. With
``make -f Makefile -f flow/bench.mk ci-bench-snap
SNAP_RTL="build/broken_rearm8/rtl/common/orr_clk_gate.sv
build/broken_rearm8/rtl/top/orr_snap_ram.sv
build/broken_rearm8/rtl/top/top_snap.sv"
SNAP_BENCH_DIR=build/broken_rearm8/ci_bench_snap`` the unit bench gave::

    ERROR cycle 10269: rollback_busy high for 8 cycles from cycle 10261, expected 9
    ERROR cycle 2549: event_now is 1, expected 0
    ERROR event_count after clips 9 cycles apart is 2, expected 1
    ERROR event_count after a clip held 40 cycles is 5, expected 4
    ci-bench-snap: FAIL

The design bench, built on the same copy, failed the ``rollback`` run with
37 errors. Every even sub-ADC is restored wrong after a pair 9 cycles
apart, on lane 0 alone and on lane 7 alone as on every lane::

    ERROR 19797.120 ns: after clips of lane 7 alone 9 cycles apart: sub-ADC 0 state 0xba03cec0c3ff8740, slot 1 holds 0xba03cec04146ed6e (...)
    ERROR 20712.120 ns: EVENTS after clips of lane 7 alone 9 cycles apart reads 10, expected 9
    ERROR 20939.620 ns: after clips of lane 0 alone 9 cycles apart: sub-ADC 0 state 0xba03cec0c3ff8740, slot 1 holds 0xba03cec04146ed6e (...)
    ERROR 21862.120 ns: EVENTS after clips of lane 0 alone 9 cycles apart reads 12, expected 11

The decode copy (``build/broken_decode/rtl``) loads ``FRZ_MASK`` on a
write to register index 2 (``ALIGNS``) in place of 3. The ``regs`` run
failed in ``mask_regs`` with 13 errors::

    ERROR 33504.620 ns: FRZ_MASK written all ones (0x0000010c) reads 0x00000000, expected 0x000000ff
    ERROR 34104.620 ns: FRZ_MASK after writes to STATUS and ALIGNS (0x0000010c) reads 0x000000ff, expected 0x00000080

The clip copy (``build/broken_clip/rtl``) loads the event clip register
without the mask. Each of the four hosts of the other mask tests failed::

    interp:        ERROR 4754.620 ns: EVENTS with lane 0 stuck and masked (0x00000104) reads 0x000000a6, expected 0x00000001
    reset_lane:    ERROR 5322.120 ns: EVENTS after a clip on masked lane 3 (0x00000104) reads 0x00000001, expected 0x00000000
    skew_zero:     ERROR 8064.620 ns: setting the bit: expected events, then 3 frozen clips with no event, then accumulated ones
    trim_rollback: ERROR 10159.620 ns: EVENTS with lanes 0, 3 and 7 stuck and masked (0x00000104) reads 0x000000a6, expected 0x00000000

The design bench for these copies was built with the simulator's own
command and sign-off's options, without C++ optimization, and run from
the project root. On the design every run and ``ci-bench-snap`` pass.

4. Smaller interpolator counts
==============================

CI's ``ci-bench-interp`` builds the bench with ``N_INTERP`` = 1 and 2 and
runs ``workload`` and ``interp``. The first CI run after the merge failed
at ``N_INTERP`` = 1, because ``interp`` now holds ``mask_lanes``, whose
output check expected the stuck lane's two samples replaced:

.. code-block:: text

   ERROR 3290.490 ns: sample 0 is 2047 with overrange 1, expected -610 with 0
   ci-bench-interp-1: FAIL interp

A run of two clipped samples is not replaceable with one unit
(specification section 5.2), so both pass saturated and flagged. The output
check now expects that below two units, and ``make ci-bench-interp`` passes
at both counts. At the design's three units the bench is unchanged.

5. Not checked
==============

* Sign-off's draw has no mutant at the three sites, and no other draw
  (``--seed``) was run. The hand-made copies of section 3 stand in.
* The whole sign-off runs of L27 and T46 ran the bench on the synthesized
  and final netlists (``gatesim``), with the mask and single-lane tests.
