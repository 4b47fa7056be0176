.. ===========================================================================
.. 021_crosstalk_cures.rst    Crosstalk cures back on, by class
.. ===========================================================================

=============================================================
Runs T31 to T43, L23 and L24: crosstalk cures of release 1.2
=============================================================

1. Cures of every class on the 1.1 netlist (T31)
================================================

Release 1.1 had the router's crosstalk cures off for every net. T31 routed
T30's netlist with the lane views of L22 and the cures on, and nothing else
changed. The repair on the global routes found 11,216 nets into or over the
hardened blocks that needed sharper edges and inserted 13,874 buffers on
12,348 nets. Global routing then left an overflow of 31,096, which the
router brought down to 556, and detailed routing ended clean. The routed
layout missed every 1.1 target that the cures could touch. The figures
below are the flow's own on its extracted wires (``final/figures_*.txt``)
and the class table of both layouts (``make buffer-classes``, section 14;
``runs/buffers/orr_top_T31.rst``; T31's table was made by the script with
the make target's arguments, on a copy of T31's routed DEF).

===============================  ============  ============  ==============
Figure                           T30 (1.1)     T31           Target
===============================  ============  ============  ==============
Routed logic cells               37,244        52,572        42,750
Buffers and hold cells           5,256         21,974        13,000
Setup WNS at SS                  +37.5 ps      -70.6 ps      0
core_clk skew, all levels, SS    57.3 ps       98.7 ps       100 ps
===============================  ============  ============  ==============

The class table splits the 15,137 cells that T31 adds over T30 (each cell
by the net it drives) as below. Most of them are neither on resets nor on
lane nets: the router's set of nets "over blocks" also takes every net over
the four SRAMs, which hold half the strip's width.

==================  ===========  ===========  ==========
Class               T30 cells    T31 cells    Added
==================  ===========  ===========  ==========
Reset nets          87           338          +251
Lane input pins     462          2,028        +1,566
Nets over lanes     439          2,192        +1,753
Others              5,849        17,416       +11,567
==================  ===========  ===========  ==========

2. Keeping nets off the lanes (T32 to T34)
==========================================

Over a lane the top has only M6 (east-west) and M7. T32 blocked both
layers over every lane before global routing. Routing failed: 1,491 nets
must cross the strip's middle (x = 138 to 265 um) where the router counts
1,168 tracks, and 8.5% of the die stood above 100% of what detailed
routing can fill. T33 blocked only the lanes' southern 25 um and T34 also
the whole of lanes 0 and 7. Both still flagged 11,211 and 11,258 nets and
added 13,794 and 14,305 buffers, because the nets over the SRAMs dominate,
and both were stopped after global routing. The congestion map and the
counts show that keeping nets off the lanes is not cheaper: the strip
cannot take the east-west traffic, and the lanes are not where the cost
lies. The log lines are in ``tools/logs/orr_top_crosstalk.txt``.

3. Cures by class (T35 to T43)
==============================

``flow/common/cure_classes.tcl`` runs after global routing at both levels.
It finds the reset nets (reset ports and reset registers with their buffer
trees), at the top also the nets into lane pins and the nets whose global
routes run over a lane on M6 or M7, leaves out every clock net, and gives
those nets the router's cure in one repair pass in which every other net
and cell is held (``cure_nets`` in ``tools/noise_cures.tcl``). Setup and
hold are then repaired again on the global routes. The router's cures stay
off for the rest of the flow (``CURES_BY_CLASS``), so the nets over the
SRAMs, class "others", are left uncured, for the measured reason of
section 1.

====  ==========================================  ==========  ==================
Run   Change                                      Setup, SS   Result
====  ==========================================  ==========  ==================
T35   cure pass on the classes                    -128.9 ps   clock buffers resized
T36   clock nets left out                         -           same counts, stopped
T37   every other cell held in the pass           -153.2 ps   tree deeper (11 levels)
T38   lane cured by the router, ECO nets kept     -58.4 ps    reset tree into gates
T39   lane by class, repair after the cure        +31.8 ps    no ECO nets
T40   T39 with the ECO nets kept                  +43.2 ps    SRAM spread 88 ps
T41   spares in                                   +14.0 ps    SRAM spread 162 ps
T43   SRAM clocks by arrival, lane margins        +26.7 ps    release 1.2
====  ==========================================  ==========  ==================

In T35 the pass with the cures on also resized 125 BUFx4 of the register
tree to BUFx6f and larger, and the top's core_clk skew rose to 136.5 ps.
Holding every cell but the drivers of the chosen nets stopped that (T37),
but T37's tree was already three levels deeper than T30's from the clock
tree step on, with six placement buffers on scan_clk: its lane, which had
the router's cures on for every net, gave the top's synthesis other views.
The lane cured by class (L23, reset nets only) left the top's tree as in
T30 within a level. In T38 the cure lengthened ``core_rst_top_n``'s tree by
fourteen BUFx12f, and a path from it into a line gate's enable missed by
58.4 ps, because no timing repair followed the cure; one does now. The
spares of T41 moved the register tree's leaves so that the SRAM clock
copies, each taken from the nearest leaf, came from branches 160 ps apart;
they now hang where the leaves' inputs see their median arrival (20 ps in
T43).

4. Release 1.2 layout
=====================

T43 cures 85 reset nets, 899 nets into lane pins and 486 nets over the
lanes, and its repair inserted 2,916 buffers on 1,968 nets. L24 cures the
lane's reset nets. The routed figures, by the flow's extraction, are
below; the sign-off figures of both levels are in record 022.

===============================  ============  ============
Figure                           T30 (1.1)     T43
===============================  ============  ============
Setup WNS at SS / FF             +37.5 ps      +26.7 ps
Hold WNS at SS / FF              +31.0/+10.7   +32.1/+12.8
core_clk skew, all levels, SS    57.3 ps       78.0 ps
SRAM clock pins spread, SS       18.3 ps       20.2 ps
===============================  ============  ============

Not checked: sign-off does not time crosstalk, so no run here measures
the glitch or delay that the cures guard against; the cures are judged by
their cost alone. The nets over the SRAMs stay uncured.
