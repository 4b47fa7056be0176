.. ===========================================================================
.. 010_interp_three.rst    Three interpolation units
.. ===========================================================================

=================================
Bench: three interpolation units
=================================

1. Cause and fix
================

The review of the routed design (finding P1) compared the first synthesis,
about 101,700 cells in all (9,733 for each lane in L4 and 23,807 for the
top with ``N_INTERP`` = 2), with the planned 171,000. ``N_INTERP`` may be
1 to 3, and 3 comes nearest the planned total with about 4,900 more cells.
The default of ``N_INTERP`` in ``orr_top``, ``top_clipmap``, ``top_interp``
and ``top_merge`` was changed from 2 to 3. Nothing else was added or
removed. The coefficient table already holds runs of three, so it was not
written again.

The RTL was read at 3 before the runs. The clip map sees positions -5 to 20
of the current cycle, which hold every tap of a run of three at each place,
and run length and place both fit their 2-bit fields. The unit tally is
``N_INTERP`` + 1 bits wide. The interpolator window reaches five samples
on either side of the cycle, so samples 11 to 15 of the previous cycle and
0 to 4 of the next one feed the taps at both ends.

The cases were written again by the generator at ``N_INTERP`` = 3. The
workload window now holds three replaceable samples in every cycle, the
interp case adds runs of three at every tap and runs of four that pass
flagged, and the long_run case gives the third unit runs of one and two at
every sample it can reach. ``meta.hex`` now carries ``N_INTERP``, and the
testbench fails when it differs from its own. The workload run also fails
when the window does not give ``N_INTERP`` replacements in every cycle.
``make ci-bench-interp`` builds the testbench with ``N_INTERP`` of 1 and 2
and runs the workload and interp cases, written for that count into the
build folder.

2. Before and after
===================

The table below gives the sign-off command's figures for the bench,
coverage and mutants of the top. The first column was run on a clean
checkout of commit c580bf6.

=======================================  ======================  ======================
Figure                                   ``N_INTERP`` = 2        ``N_INTERP`` = 3
=======================================  ======================  ======================
Bench runs passed                        12 of 12                12 of 12
``FIGURE replacements_per_cycle``        2.000                   3.000
``FIGURE samples_per_cycle``             16.000                  16.000
Run time of the 12 runs                  8.3 s                   8.6 s
Coverage of lines, branches              99.2%, 98.3%            99.2%, 98.3%
Mutants caught, all                      29 of 30 (96.7%)        29 of 30 (96.7%)
Mutants caught, control                  19 of 20 (95%)          19 of 20 (95%)
=======================================  ======================  ======================

The two survivors are the same in both runs, SRAM 3 address bit 5 stuck at
1 and the missing reset of ``lane_estim`` ``load_line``, which record 008
explains. The smaller counts gave the results below in
``make ci-bench-interp``, which took 43 s.

============  ==============  ==================================  ===========
N_INTERP      Run             ``FIGURE replacements_per_cycle``   Result
============  ==============  ==================================  ===========
1             workload        1.000                               pass
1             interp          -                                   pass
2             workload        2.000                               pass
2             interp          -                                   pass
============  ==============  ==================================  ===========

The unit testbench ``tb/top_clipmap_tb.sv`` passed with seed 1 at
``N_INTERP`` of 1, 2 and 3, and at 3 it replaced runs of three at each of
their three places.

The target was seen to fail twice on a scratch copy. Cases written for
``N_INTERP`` = 3 and given to the testbench built for 1 stopped both runs:

::

    ERROR 0.000 ns: case workload was written for N_INTERP = 3, the bench is built for 1
    ci-bench-interp-1: FAIL workload

Cases written for 2 with their ``meta.hex`` changed to 1 failed on the
expected data:

::

    ERROR 3876.794 ns: output cycle A+3200 (stream 3328) differs, seen/expected: s8=2047/1092(overrange 1/0)
    ci-bench-interp-1: FAIL workload

3. Freeze
=========

The RTL freeze moves from commit 39deba2 to commit 2208f7d, which made
this change.

4. Not checked
==============

The top was not synthesized or placed with the third unit, so its cell
count and its paths are not measured here, and the netlist benches of the
sign-off command were not run. The lane's RTL did not change, and its own
bench, coverage and mutants were not run again. The unit testbench ran
with one seed and is not part of CI.
