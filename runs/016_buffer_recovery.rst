.. ===========================================================================
.. 016_buffer_recovery.rst    Top buffers: crosstalk cures and estimates
.. ===========================================================================

=====================================================
Runs T23, T24 and L16: buffers of release 1.0's top
=====================================================

1. Classes of release 1.0
=========================

``make buffer-classes-record RUN="T22 L15"`` gave the classes of the
routed top of release 1.0 (``runs/buffers/orr_top_T22.rst``). Of its 19,850
buffers and hold cells, 6,495 were kept by the timing-driven global
placement and 9,245 were added by repair on the global routes. The logs of
both steps name the cause. The placement's repair added 13.1% of area
(654.4 um2) in its first timing-driven round, and the repair on the global
routes found 5,773 nets into or over the blocks that needed sharper edges
against crosstalk, which no limit of the specification or of sign-off asks
for, and inserted 8,655 buffers in 7,234 nets. The log lines are in
``tools/logs/orr_top_crosstalk.txt``.

The router's estimates also took the platform's single signal resistance
(32 ohm/um, that of M2 and M3) for every net, while the long nets of the
strip run on M4 to M7 (12 to 20 ohm/um).

2. Runs
=======

Both runs placed and routed release 1.0's top netlist (28,757 cells at
synthesis) on the lane views of L15, with nothing else changed. T23 sets
both fixes of ``tools/estimates.tcl``: estimates from the kit's extraction
rules and no crosstalk cures. T24 turns off the crosstalk cures alone. L16
took the lane of release 1.0 to global route with both.

The table below gives the figures of the routed layouts (flow's extraction,
setup at SS, hold at SS and FF), from ``build/top/final/figures_*.txt`` and
the class tables ``runs/buffers/orr_top_T23.rst`` and ``orr_top_T24.rst``.

===============================  ============  ============  ============
Figure                           T22 (1.0)     T23           T24
===============================  ============  ============  ============
Placement repair, area           +13.09%       +3.39%        +3.44%
Buffers and hold cells, placed   9,738         1,670         1,681
Added on the global routes       9,245         about 600     about 600
Routed logic cells               48,965        34,780        34,850
Buffers and hold cells, routed   19,850        4,475         4,569
Repair inverters (rebuffer)      0             1,579         1,512
Hold cells at SRAM inputs        2,057         2,031         2,061
Setup WNS (ps)                   +3.8          +33.7         +32.6
Hold WNS SS / FF (ps)            +25.6/+10.5   +28.6/+12.7   +32.2/+12.7
core_clk skew, all levels, SS    73.3 ps       39.3 ps       66.9 ps
Global route overflow            108           25            20
DRC after detailed route         0             0             0
===============================  ============  ============  ============

The crosstalk cures made nearly all the buffers: without them alone the
placement's repair fell from 13% to 3.4% and the repair on global routes
from 8,655 buffers to 27. The extraction rules change few buffers, but the
clock tree is built on estimates that match the extraction, so that the
core_clk skew of the routed top falls from 66.9 ps (T24) to 39.3 ps (T23),
against 9 to 13 ps seen by the tree builder. Both fixes are kept. In L16
the lane's buffers changed little (927 to 901 at global route, setup +3.2
to +1.3 ps), because the lane has no nets over a hardened block.

The hold cells at the SRAM inputs stay at about two for each of the 1,056
inputs, because they meet the SRAM model's 50 ps hold. The power of T23's
top cells and SRAM Liberty is 30.13 mW against 32.05 mW in release 1.0
(``signoff run --only power``, lanes of L15 not included), mainly in
buffers (7.31 to 4.59 mW).

3. SRAM pin edges in the channel check
=======================================
Up to release 1.0, ``scripts/check_channels.py`` held the pin edge of every
SRAM to face south, towards the lanes, as in the first plan, where each SRAM
was turned by 90 degrees. The SRAMs have stood upright since run T13, so on
the routed top of release 1.0 (run T22) the check failed on all four of
them, and ``make checks`` and ``make signoff`` ended failed on a rule that
the floorplan no longer has. The miss stood in ``signoff/pending`` under ``check-channels``.

The rule changed because turned SRAMs cannot be routed. Turned, the SRAM's
M4 pins lie on a horizontal edge inside its own M4 obstruction, and in run
T12 global routing stopped with no access point for any of the
2,084 SRAM pins (run table, T12, "global route stopped, no access"). Upright,
the pins lie on vertical M4 tracks and are reached. Global routing then
overflowed 811 gcells with the pin edges facing the die centre and 107 with
them facing away (run T13), so SRAMs 0 and 1 have their pins on the west
edge and SRAMs 2 and 3 are mirrored to have them on the east edge
(``doc/floorplan.rst`` sections 3 and 7).

The check now finds the edge of the SRAM's signal pins from the pin shapes
of its LEF, turns that edge by the orientation placed in the DEF, and
compares it with the side of the die centre (x = 204.876 um on run T22) on
which the SRAM's middle lies. An SRAM west of the centre must have its pin
edge on the west, and one east of it on the east. The lane, south port and
channel checks are unchanged. The script was run with the arguments of the
``check-channels`` rule in ``flow/checks.mk``, on the routed DEF of run T22
and on a copy of it in which only ``u_snap.g_ram[1]`` was changed from N to
FN in the components, which turns its pin edge towards the centre. The
two rules give the results below on these inputs.

======================================  ======================================  ============================
Input                                   Rule of release 1.0                     Pin edge away from centre
======================================  ======================================  ============================
Routed DEF of run T22                   FAIL, four SRAMs not facing the lanes   PASS
Same DEF, ``u_snap.g_ram[1]`` at FN     FAIL, four SRAMs not facing the lanes   FAIL, ``u_snap.g_ram[1]``
======================================  ======================================  ============================

The copy with the mirrored SRAM fails (exit status 1)::

    Die centre at x = 204.876 um
    SRAM                                  x um     y um Orient   Side  Pin edge
    u_snap.g_ram\[0\].u_ram.u_macro     35.424   62.928      N   west      west
    u_snap.g_ram\[1\].u_ram.u_macro    137.376   62.928     FN   west      east
    u_snap.g_ram\[2\].u_ram.u_macro    239.328   62.928     FN   east      east
    u_snap.g_ram\[3\].u_ram.u_macro    341.280   62.928     FN   east      east

    check_channels: FAIL u_snap.g_ram\[1\].u_ram.u_macro lies west of the die centre and its pin edge faces east, not west

The routed DEF of run T22 passes (exit status 0)::

    Die centre at x = 204.876 um
    SRAM                                  x um     y um Orient   Side  Pin edge
    u_snap.g_ram\[0\].u_ram.u_macro     35.424   62.928      N   west      west
    u_snap.g_ram\[1\].u_ram.u_macro    137.376   62.928      N   west      west
    u_snap.g_ram\[2\].u_ram.u_macro    239.328   62.928     FN   east      east
    u_snap.g_ram\[3\].u_ram.u_macro    341.280   62.928     FN   east      east

    check_channels: PASS 8 lanes in order, channels at most 12 um, 4 SRAMs with pin edges away from the die centre

The DEF that the top's sign-off run wrote (``layout/final.def``) passes as
well. The ``check-channels`` row was taken out of ``signoff/pending``. The
make target itself was not run, and the rule does not tell a mirrored SRAM
(FN) from one turned by 180 degrees (S), since both put the pins on the east
edge.
