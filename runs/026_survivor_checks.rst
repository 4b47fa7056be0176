.. ===========================================================================
.. 026_survivor_checks.rst    Checks of top mutants 22 and 90
.. ===========================================================================

=================================================
Bench: checks of the top survivors 22 and 90
=================================================

1. Checks
=========

Record 024 (section 3) gives the reasons why top mutants 90 and 22 change
no output. Its evidence was a proof copy of ``top_interp`` and a probe on
the snapshot SRAMs, both run from scratch copies. Both now run from the
repository as make targets in ``flow/survivors.mk``, and ``make
survivor-checks`` runs the two. Each target also runs on a broken copy that
it writes in the build folder, and fails unless that copy fails. The RTL is
that of release 1.2, unchanged since commit e51b4ce, and the bench is
``tb/orr_tb.sv`` of commit 351a249.

The two checks are listed below.

=====================  ======  ==========================================  ==========================================
Target                 Mutant  Claim                                       Broken copy
=====================  ======  ==========================================  ==========================================
``check-interp-idle``  90      a cycle with ``pipe_busy`` low leaves       ``pipe_busy`` without ``value``
                               every pipeline register unchanged
``check-snap-alias``   22      at every read, the last write to the word   every restore reads the slot 32 away
                               pair is the read address
=====================  ======  ==========================================  ==========================================

2. Idle interpolation pipeline
==============================

The SymbiYosys job ``tests/interp_idle/interp_idle.sby`` reads
``rtl/top/top_interp.sv`` and ``rtl/top/orr_coef_pkg.sv`` as they stand.
``interp_idle_props.sv`` is bound into ``top_interp`` and asserts that
after any cycle with ``pipe_busy`` low the taps, coefficients, products,
sums, total and value hold their values. Inputs, ``rst_n`` and the start
state are free, and the unit keeps its default ``N_INTERP`` of 3, which the
top passes to every unit. The release's ``orr_clk_gate`` instantiates the
ASAP7 gate cell, which the proof cannot read, and a closed gate would keep
the load away from the property. The job therefore takes
``tests/interp_idle/orr_clk_gate.sv``, which passes the clock through, so
the pipeline loads in every cycle as in record 024. The engine is
yosys-smtbmc with Yices, to depth 4 with a time-out of 300 s.

::

    release: summary: engine_0 (smtbmc yices) returned pass for basecase
    release: summary: engine_0 (smtbmc yices) returned pass for induction
    release: summary: successful proof by k-induction.
    release: DONE (PASS, rc=0)

The broken copy is ``top_interp.sv`` with ``| (|value)`` removed from
``pipe_busy`` by sed. The same job, run in a tree of the build folder that
holds this copy, finds a counterexample on the assertion of ``value``
(line 34). With every other stage at rest and ``value`` away from 0, the
load writes 0.

::

    broken: summary: engine_0 (smtbmc yices) returned FAIL for basecase
    broken: summary:   failed assertion top_interp._witness_.check_3414 at interp_idle_props.sv:34.7-34.38 step 2
    broken: DONE (FAIL, rc=2)
    check-interp-idle: PASS (release proved by k-induction, broken copy fails at step 2)

The target passes only on a proof of the release and a counterexample on
the broken copy. A time-out, an unknown result or an error of either job
fails it, and so does a pass of the broken copy.

3. Snapshot SRAM word pairs
===========================

The probe ``tests/snap_alias/snap_alias_probe.sv`` is bound onto every
``fakeram7_64x256`` instance and samples the macro's inputs at each edge.
For each pair of words ``w`` and ``w+32`` it keeps the address of the last
write to either. At each read that address must be the read address, so
the shared word of a macro with ``addr[5]`` held at 1 holds the data that
the release reads. A read of word 63 before any write to word 31 or 63 finds
the same untouched word in both macros and is counted apart. A read of a
lower word in that state counts as a mismatch.

``check-snap-alias`` builds the release bench with the probe in Verilator
and runs workload, interp, rollback, trim_rollback, regs and long_run with
their seeds from ``designs/orr_top.json``. It fails on a mismatch, on a run
that does not end with BENCH PASS or exits nonzero, and when SRAM 3 has no
read or no read after a write to the word 32 away. The four SRAMs give the
same counts, because their address registers load alike. The counts of
SRAM 3 are given below.

=============  ====  =====  ===========================  =========  ==========  ==========
Run            Seed  Reads  After a write 32 words away  Untouched  Mismatches  Bench
=============  ====  =====  ===========================  =========  ==========  ==========
workload       1     21     0                            3          0           BENCH PASS
interp         2     38     0                            38         0           BENCH PASS
rollback       3     6      0                            1          0           BENCH PASS
trim_rollback  4     2      0                            0          0           BENCH PASS
regs           10    1      0                            0          0           BENCH PASS
long_run       12    53     53                           0          0           BENCH PASS
All                  121    53                           42         0
=============  ====  =====  ===========================  =========  ==========  ==========

Record 024 gives the same 121 reads and 53 after the list has wrapped, but
says that the last write was the read address at every read. In 42 reads
neither word of the pair had been written. These are restores with no slot
in the list (``restore_zero``), which read word 63 and send zero beats
whatever the word holds.

The broken copy is ``top_snap.sv`` with ``restore_address ^ 6'd32`` as the
restore address of every SRAM. A second bench built from it runs long_run,
and the probe flags all 53 reads of each SRAM. The bench fails as well,
because 15 of the 16 sub-ADC states at the end of the run differ from the
model's.

::

    ALIAS MISMATCH orr_tb.dut.u_snap.g_ram[0].u_ram.u_macro.u_alias_probe 62666.005 ns: read of word 31, last write to the pair was word 63
    broken copy, long_run: BENCH FAIL (15 errors)
    broken copy, long_run: 212 mismatches
    check-snap-alias: PASS (6 runs, broken copy fails with 212 mismatches)

4. Commands and times
=====================

The checks run from the project's root::

    make check-interp-idle
    make check-snap-alias
    make survivor-checks

The times below are wall times of one run of ``make survivor-checks``
(``CHECK_THREADS`` 3) on a machine shared with other jobs (load average
about 12). The proof was timed in a run of ``make check-interp-idle``
alone.

===================================  =========
Step                                 Wall time
===================================  =========
Proof, release and broken copy       3.2 s
Release bench build                  98 s
Six runs, three at a time            14 s
Broken bench build                   112 s
Broken copy, long_run                10 s
``make survivor-checks``             235 s
===================================  =========

5. Not checked
==============

The proof covers one ``top_interp`` alone, with the clock gate replaced by
an open model. It does not cover four-state simulation from an unknown
start, where record 024 places the only effect of the reset term. The
probe covers the six runs of the target. The other six runs of the bench
were run once with the same build, outside the target. None of them reads
an SRAM, except reset_all, whose random start state gives one read of SRAM
2 at 0.455 ns, before the core reset has cleared ``ram_ce``. The probe
flags it (word 21, neither word of the pair written). Neither check runs on
the netlists, and ``survivor-checks`` is not part of ``make checks`` or CI.
