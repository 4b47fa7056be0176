.. ===========================================================================
.. 024_mutant_tests.rst    Tests and reasons for the mutants surviving 1.2
.. ===========================================================================

=================================================
Bench: the mutants that survived release 1.2
=================================================

1. Survivors
============

Sign-off's mutant draws of release 1.2 left six survivors in the lane and
four at the top (record 022, section 4). The lane is tested where it stands
in the top bench, so there a lane mutant is caught only when a port of the
top shows it. A bench of the lane alone (section 4) now checks the lane's
north ports around core resets. The runs below were made with
``--out`` folders under ``/var/cache/orr/mut`` on the RTL of release 1.2
(commit 46bb88b). Runs ``lane_m0`` and ``top_m0`` (``--only mutants`` on the
unchanged bench) drew the same mutants under the same numbers, and their
``mutants/runs/NUMBER.log.cmd`` files repeat each survivor's last run.

Each survivor and its answer are listed below. The lane bench runs are
repeated by the ``mutants/runs/NUMBER.log.cmd`` files of run ``lane2/m2``
(section 4). Yosys reads a reset loop
over an unpacked array as one write port per element, so the lane's
``valid_pipe`` and ``line_valid`` mutants each take the reset from one
element.

=====  ======  ==============================================  ==============================================
Level  Mutant  Effect                                          Answer
=====  ======  ==============================================  ==============================================
lane   21      ``valid_pipe[1]`` keeps its value through a     lane bench, ``smp_valid`` held 0 after the
               core reset (its reset write goes to index 3)    core reset (section 4)
lane   24      ``smp_data`` is 0x010000 while the lane's core  lane bench, ``smp_`` outputs 0 while
               side is in reset                                ``smp_valid`` is 0 (section 4)
lane   26      ``line_valid[4]`` keeps its value through a     lane bench, ``smp_valid`` held 0 after the
               core reset                                      core reset with a DESKEW write (section 4)
lane   30      ``valid_pipe[2]`` keeps its value through a     lane bench, ``smp_valid`` held 0 after the
               core reset                                      core reset (section 4)
lane   105     ``run_line`` has no reset                       no top output or lane port changes
                                                               (section 3)
lane   106     ``line_valid[6]`` has no reset                  lane bench, ``smp_valid`` held 0 after the
                                                               core reset with a DESKEW write (section 4)
top    22      SRAM 3 ``addr[5]`` held at 1                    no top output changes (section 3)
top    90      interpolation unit 2's pipeline clock is not    no output changes in two-state
               enabled by reset                                logic, proved (section 3)
top    112     lane 6's restore line stops shifting while      caught by the regs run,
               its input is 0 and the line is not              ``check_dc_restore`` (section 2)
top    118     lane 7's ``load_line`` has no reset             no top output changes (section 3)
=====  ======  ==============================================  ==============================================

2. DC rollback check
====================

Top mutant 112 gates the restore line's clock off whenever the incoming
beat is 0 and the line already holds a nonzero beat. No earlier run
restored a state with a zero beat after a nonzero one, so it survived. The regs
run (``+test=regs +seed=10``) now ends with ``check_dc_restore`` in
``tb/orr_tb.sv``. It resets the core domain in mid-traffic, restarts the DC
stimulus at code 300, waits for three snapshots and clips one stream cycle
at full scale in every lane (``dc_clip``). The event restores slot 0,
whose upper beats are 0: the power estimate of a code below 1,024 stays
under bit 16, and skew and trim are 0 for a DC input. Rollback is then
switched off and the input held at full scale, which freezes every
estimator about 100 cycles before its next block update. The check reads
the four estimate registers of every lane and requires one event, equal
states in all 16 sub-ADCs, nonzero low words and zero high words.

On the design the regs run ends with::

    DC rollback: lane 0 restored low words 0x07400630
    BENCH PASS

With the mutant, lane 6 loses beat 0 and restores the other beats one
place off. The same run, built from the mutated RTL of ``top_m0``, gives::

    ERROR 33362.120 ns: lane 6 EST register 12 after the DC rollback: 0x00000000, lane 0 has 0x07400630
    ERROR 33362.120 ns: lane 6 EST register 15 after the DC rollback: 0x07400630, lane 0 has 0x00000000
    BENCH FAIL (2 errors)

In run ``top_m1`` sign-off catches the mutant in this run, and
``mutants/runs/112.log.cmd`` of that run repeats it with the two lines
above. The same command with ``+signoff_mutant=150`` (no mutant) passes.

3. Survivors that change no top output
======================================

Each of these mutants was run in all twelve runs of the bench, built from
the mutated RTL of ``lane_m0`` or ``top_m0``, with and without the mutant
selected. Every core cycle's ``out_sample``, ``out_overrange``,
``out_valid`` and lane trims and every hclk cycle's ``hrdata``,
``hreadyout`` and ``hresp`` were written out and compared, and for the lane
mutants so were lane 0's north outputs. The top's outputs are equal in every
cycle of every run for all nine mutants. The lane's ports differ as listed
below, so the lane mutants are active in these runs.

========  ===========================  ===================================
Mutant    Lane 0 ports, restart run    Lane 0 ports, reset_all run
========  ===========================  ===================================
lane 21   11 cycles                    40 cycles
lane 24   1,360 cycles                 719 cycles
lane 26   none                         none
lane 30   11 cycles                    39 cycles
lane 105  none                         none
lane 106  none                         none
========  ===========================  ===================================

Lane 21 and 30 give every lane a false ``smp_valid`` in the cycle after
the core reset ends (with mutant 30, lane 0 gives ``smp_data`` 0x879878
and ``smp_valid`` 1 in the reset_core run, where the design gives 0 and 0). All
eight lanes are valid for that one cycle. ``top_align`` moves from
WAIT_VALID to CLEAR and back, and writes DESKEW only after a second valid
cycle in CLEAR. The estimators stay frozen because ``frz_hold`` holds while
``aligned_frz`` is 0, and ``out_valid`` needs alignment. The register bus
cannot read the lane's status in that cycle, because an AHB access reaches
the core domain only after the handshake has seen the domain up, about ten
core cycles after the reset.

Lane 24 changes ``smp_data`` while the lane's core side is in reset and in
the cycle after. Its readers there are the estimators' sample line, held in
reset and then frozen, and the top's assembly and neighbour registers,
whose data the output zeroes and the frozen estimators ignore.

Lane 26 and 106 leave ``line_valid[4]`` and ``line_valid[6]`` out of the
reset. The stale bit leaves the delay line three and one cycles after the
reset ends, and only a DESKEW of 5 to 7 would tap it then. DESKEW is reset
to 0, and in the top no write can reach the lane in those cycles, because
``top_align`` writes only once every lane is valid and an AHB access waits
for the handshake. The lane's own register bus takes a write in the first
cycle after the reset, which the lane bench uses (section 4). Lane 105
leaves ``run_line`` out of the reset, but the line shifts in the inverted
``frz_hold``, which ``top_freeze`` sets to 1 in the cycle that the lanes
enter reset, so the line is 0 after seven of the 16 reset cycles. The
specification sets the freeze whenever a lane is invalid, so no specified
input keeps ``frz_hold`` at 0 through a core reset, and the stale bits never
reach a port.

Top 118 leaves lane 7's ``load_line`` out of the reset. A load strobe in
flight leaves the six-stage line within six cycles, and every register that
reads the line (state, block count, restore line) is held in reset
meanwhile.

Top 90 drops ``!rst_n`` from the clock enable of interpolation unit 2's
pipeline. ``pipe_busy`` covers every register of the pipeline, and with no
position given and every stage at rest a clock edge loads the same values
again (coefficient 0 for no run, total at the rounding constant, value 0).
A proof copy of ``top_interp`` clocked in every cycle, with the assertion
that a cycle with ``pipe_busy`` low leaves every register unchanged, passes
k-induction in SymbiYosys with free inputs and start state. A copy whose
``pipe_busy`` leaves out ``value`` fails at step 2. The reset term only
matters in four-state simulation from an unknown start.

Top 22 holds SRAM 3's ``addr[5]`` at 1, so slots ``s`` and ``s+32`` share a
word. A restore reads the newest slot still in the list, and only the one
or two discarded slots after it can have been written since, never the slot
32 away, so the shared word holds the restored slot. A probe on every SRAM
of the design recorded the address of the last write to each word with bit
5 set, and found at every read that it was the read address: 121 reads of
SRAM 3 in the workload, interp, rollback, trim_rollback, regs and long_run
runs, 53 of them in long_run after the list has wrapped.

Lane mutants 21, 24 and 30 show only at the lane's ports, and only in the
cycles around a core reset that the top hides. The lane bench of section 4
catches them there.

4. Lane port bench
==================

``tb/lane_ports_tb.sv`` holds ``orr_lane`` alone as ``dut`` and drives its
ports as the interface document lists them. ``core_clk`` runs at the
period that sign-off passes, and ``lane_clk`` within 0.03% of it at a
random phase. The lane word is random, with the marker on every 128th lane
cycle. ``frz_hold`` is held at 1, as the top holds it while not aligned,
and the other north inputs are 0. Both resets start the run. Then 40
core resets alone, of 16 to 24 cycles, alternate between traffic (1 to 80
cycles after ``smp_valid`` rose) and the refill (0 to 20 cycles after the
last reset ended). In the first cycle after every core reset a register
write sets DESKEW to a random value from 0 to 7. The checks are listed
below.

=============================================  ===========================  ===============
Check                                          Specification                Catches
=============================================  ===========================  ===============
``smp_data``, ``smp_clip``, ``smp_marker`` 0   section 4.3                  lane 24
while ``smp_valid`` is 0
``smp_valid`` 0 from the second edge of a      sections 3.2, 4.1 and 4.3    lane 21, 26,
core reset to the tenth edge after it                                       30, 106
``smp_valid`` rises within 64 cycles of each   section 4.1                  broken copy
reset in the refill
=============================================  ===========================  ===============

Every north output is registered with a synchronous reset, so it holds
its reset state from the second edge that samples ``core_rst_n`` low. The
ten edges count from the first edge that samples it high. The write side
needs two lane edges for the synchronized run state and two writes for a
fill of 2, at least three core cycles at equal periods and any phase. The
write pointer then takes at least two cycles to cross, and the first read
word passes the deskew output register and the four correction cycles
after it. On the design the first valid sample comes at the 14th edge, or
the 15th for some phases (200 seeds).

Run ``lane2/m2`` (``signoff run signoff/orr_lane.toml --only
bench,mutants --out /var/cache/orr/lane2/m2``) catches each of these
mutants in the lane bench's run ``seed=1``, and each also fails the other
two runs built from the same mutated RTL. ``sh mutants/runs/30.log.cmd``
gives::

    ERROR 25.452 ns: smp_valid 1 at core edge 2 after the core reset, expected 0 for 10 edges

and ``21.log.cmd`` the same at edge 3. ``24.log.cmd`` gives::

    ERROR 1.818 ns: smp_valid 0 with smp_data 0x010000, smp_clip 00, smp_marker 0

``26.log.cmd`` and ``106.log.cmd`` fail at edges 9 and 7, in the resets
followed by a DESKEW of 5 to 7. The same commands with ``+signoff_mutant=150`` (no mutant) pass.
With the register bus held at rest, a first version caught 21, 24 and 30
and left 26 and 106. No mutant breaks the other two rules, so each was
run on a broken copy of the lane RTL. With the read start held off, the
bench fails with ``smp_valid still 0 64 core cycles after the core
reset``, and with ``smp_valid`` loading ``valid_out`` in reset it fails with
``smp_valid 1 in core reset edge 2``.

The bench is an ``[[extra_bench]]`` of ``signoff/orr_lane.toml`` with three
runs (``+seed=1``, ``+seed=2`` and ``+seed=3 +verilator+rand+reset+2``).
Its ``files`` hold only the bench, because sign-off puts the design's files
(in a mutant run, the mutated copy) ahead of them. An extra bench counts
for coverage and mutants in the lane's own sign-off runs, but not at a
release. The release figures stay those of the top bench alone, and the
sign-off report says so (``all: 86.7% by the design's own bench alone,
which is what binds at a release``).

5. Events nine cycles apart
===========================

A first version of the check held the full-scale code for 40 cycles with
rollback on. That made four events, and after them lane 0's sub-ADC 0 held
0 while sub-ADC 1 held slot 0's state (``EST0`` 0x00000000_00000000,
``EST1`` 0x00000000_07400630), in every lane, on the design. An event can
start nine cycles after the last, when ``rollback_busy`` falls, and its
first beat then reaches the lanes while the load of the previous restore
still holds the restore line, so beat 0 is dropped and the previous
restore's last beat stands in its place. A probe on the design showed
the events at core cycles 35659, 35668, 35677 and 35686, and beat 0 of each
later restore arriving at lane 0 in the last cycle of the previous hold.
The specification counts clips from ``n+9`` as a new event and does not
limit how soon it may follow. The check now uses a single clipped cycle,
and the design was not changed.

6. Before and after
===================

The table below gives sign-off's figures before (runs ``lane_m0``,
``top_m0`` for mutants, ``lane_c0``, ``top_c0`` for coverage, on the
unchanged bench) and after (runs ``lane_m1``, ``top_m1``, ``--only
bench,coverage,mutants``). Bench time is the sum of the twelve runs' wall
times, run one after another on an otherwise idle machine with the bench
builds of the mutant checks of ``top_m0`` and ``top_m1``. The bench check
of ``top_m1`` gave 16.1 s.

=================================  ====================  ====================  ====================
Figure                             Before                After                 With lane bench
=================================  ====================  ====================  ====================
Lane mutants, all                  26 of 30 (86.7%)      26 of 30 (86.7%)      30 of 30 (100%)
Lane mutants, control              18 of 20 (90%)        18 of 20 (90%)        19 of 20 (95%)
Top mutants, all                   29 of 30 (96.7%)      29 of 30 (96.7%)      not run
Top mutants, control               17 of 20 (85%)        18 of 20 (90%)        not run
Lane coverage, lines / branches    98.9 / 93.0%          98.9 / 93.0%          98.9 / 93.0%
Top coverage, lines / branches     99.2 / 95.2%          99.2 / 95.2%          not run
Bench, twelve runs                 19.9 s                20.4 s                17.3 s
Lane bench, three runs             none                  none                  0.04 s
Regs run                           3.4 s                 4.1 s                 3.6 s
=================================  ====================  ====================  ====================

The third column comes from runs ``lane2/m2`` and ``lane2/c2`` (``--only
coverage``), with the bench builds of ``lane2/m2`` for the times. The lane
bench changes neither the top's configuration nor its bench, so the top
was not run again. The lane figures count both benches, and the release
figures of the lane (top bench alone) stay at 86.7% and 90%. The draws of
the after runs are those of the before runs, mutant for mutant, so no new
survivor came up. The new check adds no RTL line or
branch, so coverage holds the same counts (lane 359 of 363 lines and 146 of
157 branches, top 914 of 921 and 335 of 352). The regs run reads 32 more
registers and reaches 33 us, and its watchdog went from 40 to 50 us.

The check moved the lines that ``eco/04_bench_status_decode.patch`` changes
by four, so its first hunk now starts at line 1572 with the same change.
``make eco-rtl`` applies all four patches without offset or fuzz, and the
twelve runs of the patched bench pass on the patched RTL, the regs run
included.

Sign-off's gate-level runs (``--only gatesim``, runs ``top_g1`` and
``lane_g1``) pass 24 of 24 items at each level, the regs run with the new
check on the synthesized and the final netlist from three random starts and
from all ones. After the check's comment was reworded, ``--only bench``
passed again at both levels (runs ``top_b2`` and ``lane_b2``).

7. Not checked
==============

Four survivors remain in sign-off's report: lane 105 and top 22, 90 and
118. Both levels stay above their bars. At a release the lane bench does
not count, so lane 21, 24, 26, 30 and 106 count there as survivors again.
The lane bench was not run on the netlists (``--only gatesim``), and
``--only coverage,mutants`` of the top was not repeated. The output
comparison and the two broken copies of the lane RTL were run from scratch
copies and are not part of the project. The proof of top mutant 90 and
the SRAM probe of top mutant 22 run from the repository as ``make
survivor-checks`` (record 026).
