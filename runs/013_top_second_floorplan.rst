.. ===========================================================================
.. 013_top_second_floorplan.rst    Top on the second floorplan
.. ===========================================================================

=================================================
Top runs T17 to T21: second floorplan, N_INTERP 3
=================================================

1. Floorplan
============

The top was rebuilt at ``N_INTERP`` = 3 on the outline of
``doc/floorplan.rst`` (lanes on the south edge, 0.432 um channels, lane
row as wide as the 53% strip). Synthesis gave 28,702 own cells and
4,411.1 um2 (23,785 cells and 3,686.4 um2 at ``N_INTERP`` = 2).

=========================  ======================  ======================
Figure                     T16 (first floorplan)   T21 (second floorplan)
=========================  ======================  ======================
Die                        444.312 x 117.99 um     409.752 x 110.97 um
Die area                   52,424 um2              45,470 um2
Aspect                     3.77:1                  3.69:1
Strip by synthesis         45.5%                   52.7%
Strip placed               52.0%                   60.3%
Lane south gap             2.7 um                  0
Channels                   8.208 um                0.432 um
=========================  ======================  ======================

2. Runs
=======

T17 placed the design with 1.62 um of rows under the SRAMs. The clock tree
stage stopped in ``pre_cts.tcl``: the trunk's node row lies under the SRAMs,
and the flow's macro halos leave no row piece there::

    Error: cts.tcl, 6 invalid command name ""
    "$row getBBox" (procedure "place_clock_cell" line 15)

The SRAM column was raised to 1.89 um of rows, which still left no row under
the SRAMs (the halo cuts the rows touching it), so ``place_clock_cell`` now
takes the free spot in the row piece nearest to the wanted place (T18). Two
more faults then stopped the tree stage and were fixed in the flow: the
input ports held straight on their lane pins were given a hand-made port
buffer (``ODB-0372``, the net is held), and two tree buffers were placed on
one spot of a row piece that was full (``DPL-0033``).

T19 reached the routed layout. Global routing left 67 gcell edges over the
adjusted capacity, all with free tracks, and the detailed route ended with 0
violations.

========================  ============  ============  ============  ============
Stage (T19)               Setup SS      Hold SS       Setup FF      Hold FF
========================  ============  ============  ============  ============
Placement                 +34.4 ps      +28.9 ps      -             -
Clock tree                +34.4 ps      +18.5 ps      -             -
Global route              +12.1 ps      +26.6 ps      +117.9 ps     +9.9 ps
Routed, extracted         +2.4 ps       +28.4 ps      +131.2 ps     +12.5 ps
Sign-off (timing only)    +15.9 ps      -             -             +12.4 ps
========================  ============  ============  ============  ============

The worst routed path runs from ``u_clipmap.run_len[27]`` to
``g_interp[0].u_interp.tap[3][1]``: the clip map at the die centre feeds the
window of unit 0, and four repeaters carry it along the strip (122 ps of
wire and buffers). The third unit's paths are not among the five worst.

3. SRAM hold buffers (T20, rejected)
====================================

The SRAM clock pins hang on copies of the register tree's leaf buffers and
are clocked with their launching registers (T19 at SS: SRAM pins 347.7 to
355.8 ps, launching registers 340.2 to 361.2 ps, mean 352.1 ps). The hold
buffers on the SRAM inputs come from the SRAM model's 50 ps hold on every
input at every corner, not from the clock. T20 fed the SRAM clock copies two
tree levels above the leaf, which clocks the SRAMs earlier, since setup into
them keeps 355.9 ps at SS.

=============================  ==============  ==============
Figure                         T19             T20
=============================  ==============  ==============
Hold buffers on SRAM inputs    1,433           1,019
SRAM clock pins, mean (SS)     350.1 ps        307.1 ps
core_clk skew, all sinks (SS)  46.1 ps         141.7 ps
Setup SS, routed               +2.4 ps         +8.5 ps
=============================  ==============  ==============

The early SRAM clock cut 414 buffers but moved the tree's balance of the
top registers against the lanes (no pad buffer at the centre) and raised the
skew across all sinks past the 100 ps target, so it was taken back. T21 is
T19 rebuilt with the same scripts.

4. South ports
==============

Every south port now meets its lane pin with no top buffer, and sign-off's
port check and extraction read these ports as below. Both are listed in
``signoff/pending`` with the reason, and ``scripts/check_channels.py``
checks that each of the 344 port shapes lies on its lane pin::

    fail port_buffers: 336 ports meet logic with no buffer or pad between: lane0_data[0], ...
    fail SS: 344 of 52673 loaded nets have no or partial parasitics (unrouted or open?): lane0_data[0], ...
