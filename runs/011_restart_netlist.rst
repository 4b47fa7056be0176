.. ===========================================================================
.. 011_restart_netlist.rst    Restart run on the routed netlists
.. ===========================================================================

=========================================
Netlists: ten restarts on routed netlists
=========================================

1. Method
=========

The bench's ``restart`` run was simulated on the routed netlist of the top
(``build/top/final/orr_top.v``) with the routed lane netlist
(``build/lane/final/orr_lane.v``) as the eight ``orr_lane`` instances and
the SRAM model ``tb/models/fakeram7_64x256.sv``. ``make
check-restart-netlist`` copies both netlists into its folder, writes cell
models from the Liberty functions as the scan check does, builds the bench
with the simulator of the other netlist checks and runs it for the seeds
21, 22 and 23. The bench ties ``scan_en``, ``test_mode`` and ``scan_in`` to
0. Every flop starts from a random value, and the cells have no delay.

Each seed makes ten restarts of both domains. The lane clocks take new
phases at each restart and drift by up to one cycle over the 420 cycles
that follow, and restart 9 steps one lane edge across a core edge during
the start. ``tests/restart/restart_summary.py`` reads the log of each seed.
A slip is any bench message of an output stream cycle out of order, of an
output that is not continuous, of a lane ``STATUS`` with its overrun or
underrun flag set, or of a lane latency that varies by more than four
cycles. A restart is aligned when its first valid output carries the
stream cycle 32 cycles after a marker and, in restarts 1 to 8, every
lane's ``DESKEW`` value is the one that its stream delay gives. A seed fails on any bench error, on fewer than ten restarts, on a
run that ends before ``BENCH PASS``, on a log of another run or seed, and
on a simulator that exits with an error.

2. Results
==========

The runs below were made with the repository at commit 70e8b84, on the
netlists as the rebuild of both levels left them. The times are those of
the files in ``build/`` on 2026-12-23. The top of 01:29 is the routed top of
commit 47c619b, built with ``N_INTERP`` = 2, and the later tops have
``N_INTERP`` = 3. Runs 1 to 3 read the netlists in place, and run 4 was
made with the final target, which copies them first.

===  ==========================  ==========================  ========  ==================  ======
Run  Top netlist (time, md5)     Lane netlist (time, md5)    Seeds     Slips, aligned      Result
===  ==========================  ==========================  ========  ==================  ======
1    01:29:41, a7d89a1b6f05      04:00:09, c5795bed4a4e      21 22 23  0, 10 of 10 each    PASS
2    01:29:41, a7d89a1b6f05      04:04:42, 21f89ae52348      21 22 23  0, 10 of 10 each    PASS
3    04:21:40, ebf1e1cfa1ea      04:04:42, 21f89ae52348      21 22 23  0, 10 of 10 each    PASS
4    04:31:58, e04909674832      04:04:42, 21f89ae52348      21 22 23  0, 10 of 10 each    PASS
===  ==========================  ==========================  ========  ==================  ======

Run 4 printed the lines below.

.. code-block:: text

   netlist 2026-12-23.04:04:42 md5 21f89ae52348 orr_lane.v
   netlist 2026-12-23.04:31:58 md5 e04909674832 orr_top.v
   RESTART seed 21: 10 restarts, 0 slips, marker aligned in 10 of 10, 0 errors, latency span 3.151 cycles, PASS
   RESTART seed 22: 10 restarts, 0 slips, marker aligned in 10 of 10, 0 errors, latency span 3.109 cycles, PASS
   RESTART seed 23: 10 restarts, 0 slips, marker aligned in 10 of 10, 0 errors, latency span 3.004 cycles, PASS
   check-restart-netlist: PASS 3 seeds of 10 restarts

The restart lines of seed 21 show the deskew values that every phase
gives. In restarts 1 to 8 each lane takes every value of 0 to 7 once.

.. code-block:: text

   restart  1: first valid stream 416, deskew 4 3 2 1 0 7 6 5, drift -0.670 to 0.800 cycles
   restart  8: first valid stream 6688, deskew 7 6 5 4 3 2 1 0, drift -1.000 to 1.000 cycles
   restart  9: first valid stream 7584, deskew 0 0 0 0 0 0 0 0, drift -0.971 to -0.263 cycles
   restart 10: first valid stream 8480, deskew 0 1 1 0 0 0 1 1, drift -1.000 to 1.000 cycles
   buffer latency less deskew: 19.058 to 21.922 ns (span 3.151 cycles)

Each seed's log of every run equals the RTL log of the same seed line for
line, apart from the simulator's own lines. This is expected, because the
cells have no delay. The target takes about 6 minutes, of which the build
takes 5 to 6 and the three seeds, run side by side, about 12 s.

3. Bad inputs
=============

The target was run on the inputs below, each made in a scratch folder.

============================================  ================================================================
Bad input                                     Line printed
============================================  ================================================================
lane netlist with ``D`` of                    ``lane 0 STATUS after restart 3 (0x00001008) reads 0x0000000b``
``u_ebuf.u_sync_wr_gray.meta[0]`` tied to 0   ``RESTART seed 21: ... 7 slips ... FAIL`` (4 and 9 slips in
                                              seeds 22 and 23), ``check-restart-netlist: FAIL``
top netlist missing                           ``check-restart-netlist: FAIL missing input ...orr_top.v``
log of seed 6 read as seed 7                  ``RESTART seed 7: FAIL log is of run restart seed 6``
log cut after restart 4                       ``RESTART seed 6: FAIL run did not reach its end``
============================================  ================================================================

With the stuck pointer bit the output stayed aligned and continuous, and
only the underrun flag (``STATUS`` bit 3) showed the lost words.

4. Not checked
==============

The cells have no delay, so the run shows the function of the netlists and
not the timing of the crossings. The Gray pointer delays are held to their
limits by the flat timing table (``make check-flat``), and metastability is
not simulated. The SRAM model
is behavioural. The restart run drives no clipped samples. The netlists of
these runs came from a rebuild in progress, so the target is to be run
again on the netlists that are handed over.
