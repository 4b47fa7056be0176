.. ===========================================================================
.. 023_eco_1_2_1.rst    ECO 1.2.1: freeze mask by a metal-only change
.. ===========================================================================

==========================================================
Runs E1 and E2: the freeze mask on the routed top of T43
==========================================================

1. Change
=========

ECO 1.2.1 adds ``FRZ_MASK`` (specification section 14) to the routed top of
release 1.2. The RTL, model and test changes are the patches in ``eco/``,
which ``make eco-rtl`` applies to a copy of the sources. ``make eco``
synthesizes the patched RTL as the reference, then runs
``flow/eco/frz_mask.tcl`` on the routed top: it maps the change by hand onto
spare cells, finds every point by query, reroutes the changed nets, and
hands the database to the flow's final report and GDS merge. The mapping
is below; equivalence with the patched RTL is left to sign-off.

=================================  ========================================  =======
Part                               Spare cells                               Count
=================================  ========================================  =======
Status decode at 0x10C             the AND-OR gate on haddr[3:2] in the      0
                                   kept cone of u_ahb.hit_status bypassed
Access qualifier (read, write,     NOR2, AND2, NAND2, INV, OR2 nearest the   10
keep)                              state and payload registers
Reset                              one buffer by core_rst_top_n              1
Mask register, 8 bits              SDFHx1 of the freeze register's cluster   8
Next value of each bit             AO22 and NOR2 by the bit's payload        16
                                   register, a buffer each way across
                                   the strip                                 16
Read data, bits 7:0                INV and AO21 at each read data register   16
Freeze requests                    AND2 at the end of each lane's frz_req    8
                                   chain, beside the freeze OR
Event start                        NAND2 by each lane's asm_clip pair,       15
                                   AO22 for each pair of lanes and three
                                   OR2 beside the loads of u_snap.clipped
=================================  ========================================  =======

The final script (E2) uses 90 spares and changes 197 nets. Their names and
the layers of their wires are in ``runs/eco/orr_top_E2_nets.rst`` (``make
eco-nets-record RUN=E2``): 187 nets use M1 and M2, 183 M3, 122 M4, 96 M5, 84
M6 and 71 M7, and ten nets that lost all but their driver carry no wire. Sign-off's ``[frozen]`` check passes on
base layers, ports, pins and outline: no cell was added, moved or removed.

2. Routing
==========

The first ECO routes left 8,000 to 27,000 violations in the rows along the
lanes' pin edge, wherever the changed gates stood, while the same calls on
the unchanged database left none, and a run that took up every signal wire
and routed again from the guides left 222,000. A change of the decode alone
routed clean. With the timing constraints and Liberty loaded in the ECO
session the same change routed clean in three passes: the detailed router
spreads its changes by timing, and without timing it tore up the crowded
rows around each changed net. The ECO script now loads them.

3. Sign-off (E1, E2)
====================

E1 mapped the mask's flops to the register block's cluster at the west end
and applied the masks at the lanes' pins; E2 (commit 4799c48) is the
mapping of section 1. Both whole runs of ``signoff/orr_top_eco.toml`` gave
the results below; E2 ended SIGNOFF OPEN with 27 checks passed (mutants,
power at 83.18 mW and static drop among them) and the parasitics, slack and
electrical rows open.

============  ==================================  ==================================
Check         E1 (03f53bb)                        E2 (4799c48)
============  ==================================  ==================================
frozen        PASS                                PASS: base layers, ports, pins,
                                                  outline as in T43
equiv, rtl    PASS                                PASS: the routed netlist equals
                                                  the patched RTL's netlist and the
                                                  patched RTL
bench         PASS                                PASS: the locked bench's twelve
                                                  runs and the three mask runs
routing, drc  PASS, LVS PASS                      PASS
crossings     FAIL: the entry named the wrong     PASS
              cluster
slack         FAIL: setup -280.6 ps, 110          FAIL: setup -66.6 ps, 35
              endpoints; hold +6.3 ps             endpoints, 0.571 ns in all;
                                                  hold +4.4 ps
electrical    FAIL: slew on up to 46 pins, worst  FAIL: slew on up to 16 pins, worst
              0.605 ns                            0.433 ns
============  ==================================  ==================================

The misses are where design review R22 placed them. The mask's paths into
the event detection have about 300 ps after the flop's clock, because the
line gates' clocks arrive early, and the release kept 94 ps of margin
there; the mask's next value crosses from the hclk payload within the
700 ps bound of the crossing. In E1 the mask's flops were at the west end,
and their QN drove 60 to 80 fF across the strip (slews to 1.35 ns). In E2
the flops stand by the event detection and the frz_req masks at the end of
each lane's chain, and what is left is the decode and the next value: the
spare clusters near the register block's state registers (x = 72 to 78 um)
hold one gate of each kind, and the hub named for the register block stands
at the centroid of its cells, 50 um further west, so the decode's gates
came from up to 45 um away, with x1 spares driving its nets. Two other
mappings (the lanes' ORs or the whole event OR at the event detection)
gave -139 ps and worse by the flow's extraction and were dropped. Closing
the ECO needs spare hubs sized and placed for this mapping in the base,
which is a new release, not a metal-only change. Both misses stood in
``signoff/pending``. That judgement was wrong: a third mapping on the same
base, which keeps its gates out of the two tightest groups, closed the ECO
(record 025).

4. Not checked
==============

Crosstalk on the changed nets; the ECO's layout was not closed, so no
check was run on a closed one.

5. Clean checkout
=================

``make signoff`` from a clean checkout of commit 4799c48 rebuilt the ECO
and repeated E2's figures to the last digit (setup -66.6 ps, hold +4.4 ps,
83.18 mW). Its sign-off ended SIGNOFF FAIL on ``record`` alone besides the
open rows, because E2's row was committed later (629d5ed). ``make
eco-checks`` on the ECO's layout passed the four-state, freeze latency,
clock, scan shift (every chain, spare flops in), restart, VT share, channel,
spare, gate-reset and RTL-equivalence checks, and failed ``check-flat``
(setup -66.6 ps at SS, at ``spare_hub_freeze_dff_01/D``) and
``check-mask-paths`` (event detection -43.4 ps, SRAM staging -18.7 ps),
both from the setup miss of section 3; both stand in ``signoff/pending``.
