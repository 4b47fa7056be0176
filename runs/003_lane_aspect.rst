.. ===========================================================================
.. 003_lane_aspect.rst    Lane outline for the 4:1 die
.. ===========================================================================

===========================================
Runs L7 and T7: lane outline for a 4:1 die
===========================================

1. Cause and fix
================

Up to L6 the lane had a fixed width of 51.84 um and came out 58.32 um tall
at 58%. The top built around it was 482.3 by 104.5 um (4.62:1), and its
north strip, whose 42.93 um height is set by the turned SRAMs and their hold
rows, was only 48.0% full by synthesized area, because 53% would have needed
a strip of 38.9 um. The same lane area in a narrower, taller outline makes
the die both narrower and taller, which brings it to 4:1 and fills the
strip.

``scripts/floorplan_lane.py`` now derives the lane width from the top die.
The top width is 8 x (lane width + 8 um channel) + 2 x 0.54 um, the top
height is the lane height + 43 um of strip + 2.16 um of south rows +
2 x 0.54 um, and the lane core is the synthesized area with scan flops over
0.58. The 4:1 solution of L7 was 46.97 um wide. It was rounded down to the
0.432 um lane pitch grid, so that the strip stays at least as full, which
gave a lane of 46.656 by 64.53 um (core 44.496 by 62.37 um, 57.9%). The
abstract was written again and the top (T7) followed its outline from the
LEF. ``doc/floorplan.rst`` section 2 gives the derivation as it stands now.

2. Report lines
===============

Top floorplan of T10, the same derivation on the outline of L8
(``build/top/floorplan/floorplan_top.txt``)::

    Die                    444.312 x 111.51 um, aspect 3.985:1
    Strip by SRAM column   42.87 um
    Strip by utilization   42.175 um at 53%
    Strip utilization      52.1%
    Lane width for target  46.09 um

3. Before and after
===================

The table compares the squarer lane of L6 and T6 with the derived one of
L7 and T7.

=================================  =====================  =====================
Figure                             L6, T6                 L7, T7
=================================  =====================  =====================
Lane outline                       51.84 x 58.05 um       46.656 x 64.53 um
Lane utilization by synthesis      57.8%                  57.9%
Lane setup WNS                     -3.5 ps                +2.0 ps
Lane hold WNS                      +12.9 ps               +12.5 ps
Top die                            482.3 x 104.2 um       440.9 x 110.7 um
Aspect                             4.63:1                 3.98:1
Strip utilization, synthesis       48.0%                  52.5%
Strip utilization, placed          54.5%                  60.3%
Top setup WNS                      +42.5 ps               +51.1 ps
=================================  =====================  =====================

4. Not checked
==============

The strip stays under 53% (52.5% in T7 and 52.1% from T9 on), because the
SRAM column, not the utilization, sets its height. A lane 46.09 um wide
would fill it to 53% but give a die of about 3.8:1, so the miss is listed
with these figures. The lane outline moves whenever the synthesized area
moves by about 2%, and did so once more in L8 (record 004).
