.. ===========================================================================
.. 004_lane_gain_split.rst    Lane gain multiplier split
.. ===========================================================================

===========================================
Run L8: gain multiplier in nibble products
===========================================

1. Cause and fix
================

In L6 the worst internal path of the lane ran from ``u_regs.gain0[10]`` to
``u_correct.prod0_hi[20]``, the product of the offset-corrected sample and
the upper part of the gain in ``lane_correct``. It had 26 cell levels and
arrived at 837 ps, +0.6 ps with ideal clocks, so the clock tree and its
derates would have broken it.

Commit 021778a computes (r - OFFSET) x GAIN as four 13 by 4 bit products at
stage D+2 and adds the four rows with the rounding constant at D+3, within
the same latency. In a build for speed the ``lane_correct`` stages shortened
from 666 ps to 595 ps. A formula bench over 4 million cycles and the lane
smoke bench pass on the change. The split adds 90 cells (62 flops) and 2%
of area, so the derived outline moved from 46.656 by 64.53 um to 47.088 by
65.34 um, and the top followed in T9.

2. Report lines
===============

Lane outline of L8 (``build/lane/floorplan/floorplan.json``)::

    "cells": 9692,
    "scan_flops": 2326,
    "cell_area_um2": 1641.46,
    "die_um": [47.088, 65.34],
    "utilization_pct": 57.83,
    "width_for_aspect_um": 47.367,

3. Before and after
===================

The table compares the lane before and after the split.

=================================  =====================  =====================
Figure                             L7 (bd9e674)           L8 (021778a)
=================================  =====================  =====================
Cells at synthesis                 9,602                  9,692
Synthesized area                   1,441.4 um2            1,471.9 um2
Lane outline                       46.656 x 64.53 um      47.088 x 65.34 um
Setup WNS                          +2.0 ps                +6.0 ps
Worst internal slack               +7.6 ps                +6.0 ps
Hold WNS                           +12.5 ps               +12.8 ps
SLVT share, placed                 8.1%                   7.6%
Top die                            440.9 x 110.7 um       444.3 x 111.5 um
=================================  =====================  =====================

4. Not checked
==============

The synthesis estimate still reports -92 ps at ``smp_valid``, a port path
timed with the synthesis port model, while placement gives +6.0 ps. The
worst internal path of L8 was not recorded. In the placement report of the
same RTL the worst internal path is now the skew correlation product in
``lane_estim_path`` (``neighbour_diff`` to ``product_high``), a chain of
full adders at +7.6 ps with ideal clocks, which the clock tree may break in
turn. Timing with the clock tree is not measured yet.
