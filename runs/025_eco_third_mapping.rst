.. ===========================================================================
.. 025_eco_third_mapping.rst    ECO 1.2.1, third mapping of the freeze mask
.. ===========================================================================

=============================================================
Runs E3a and E3b: the freeze mask at the clip stage, estimated
=============================================================

1. Worst paths of E2
====================

E2 (record 023) missed setup in three groups. The worst path of each, from
sign-off's ``timing/func/SS/setup.rpt`` of E2 (clock tree lines left out):

::

   Startpoint: u_ahb.payload_lane$_DFFE_PP_ (hclk)   Endpoint: spare_hub_freeze_dff_01 (core_clk)
        6   17.9818    0.1095    0.1188    0.1188 v u_ahb.payload_lane$_DFFE_PP_/QN (SDFHx2_ASAP7_75t_L)
        1   11.0460    0.0597    0.0775    0.1963 v spare_hub_regbus_and2_02/Y (AND2x2_ASAP7_75t_L)
        3   16.9780    0.2191    0.1191    0.3154 ^ spare_c02_nand2_00/Y (NAND2x1_ASAP7_75t_L)
        8    6.9680    0.1151    0.1003    0.4157 v spare_hub_regbus_nor2_08/Y (NOR2x1_ASAP7_75t_L)
        1    4.2237    0.0472    0.0646    0.4803 v spare_hub_regbus_ao22_04/Y (AO22x1_ASAP7_75t_L)
        1   14.7671    0.2201    0.0898    0.5702 ^ spare_hub_ahb_nor2_00/Y (NOR2x1_ASAP7_75t_L)
        1   32.5962    0.1195    0.1008    0.6710 ^ spare_c02_buf4_00/Y (BUFx4_ASAP7_75t_L)
                       0.1601    0.0385    0.7095 ^ spare_hub_freeze_dff_01/D (SDFHx1_ASAP7_75t_R)
                                  0.7000    0.7000   max_delay
                                 -0.0571    0.6429   library setup time
                                           -0.0666   slack (VIOLATED)

   Startpoint: u_assemble.asm_clip[12]$_DFF_P_       Endpoint: u_snap.g_lane[3].u_line_gate.u_icg
        3   10.2451    0.1076    0.1172    0.5716 v u_assemble.asm_clip[12]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
        1   21.2675    0.2811    0.1520    0.7236 ^ spare_c10_nand2_00/Y (NAND2x1_ASAP7_75t_L)
        1    5.8828    0.0815    0.0995    0.8230 ^ spare_c07_ao22_00/Y (AO22x1_ASAP7_75t_L)
        1    0.5592    0.0126    0.0362    0.8593 ^ spare_hub_freeze_or2_02/Y (OR2x2_ASAP7_75t_L)
        1    4.1737    0.0305    0.0310    0.8903 ^ spare_hub_freeze_or2_00/Y (OR2x2_ASAP7_75t_L)
        ...  the kept gates of the event detection to the line gate's enable
                       0.0122    0.0000    1.2098 v u_snap.g_lane[3].u_line_gate.u_icg/ENA (ICGx1_ASAP7_75t_R)
                                           -0.0434   slack (VIOLATED)

   Startpoint: u_ahb.payload_write$_DFFE_PP_ (hclk)  Endpoint: u_ahb.u_regbus.rdata[13]$_DFFE_PP_
        5   16.9163    0.2174    0.1478    0.1478 ^ u_ahb.payload_write$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
        7   19.6542    0.0933    0.0712    0.2190 ^ rebuffer1519/Y (BUFx3_ASAP7_75t_L)
        ...  the read multiplexer, unchanged
                       0.0151    0.0000    0.7055 ^ u_ahb.u_regbus.rdata[13]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
                                           -0.0319   slack (VIOLATED)

The mask's next value crossed the strip twice from the hclk payload within
the 700 ps bound of the crossing, through x1 spares and a 33 fF repeater
net. The event start ran through a NAND2 that drove 21 fF across the strip
from the clip register, then an AO22 and two OR2 ahead of the kept cone,
eating the line gates' 94 ps of margin. The read data lost 94 ps on a bit
that the mask does not touch: the decode's three gates hung 50 um of wire
on ``payload_write``'s QN, whose slew rose to 217 ps.

2. Mapping of E3
================

``flow/eco/frz_mask.tcl`` now holds only the mapping. ``flow/eco/route.tcl``
runs it on the routed top and reroutes the changed nets, and
``scripts/eco_estimate.tcl`` runs it for the estimate of section 3. The
patched RTL (``eco/01_rtl_freeze_mask.patch``) is written in the mapping's
structure: ``top_assemble`` loads a 16-bit event clip register with
``smp_clip & ~mask`` beside ``asm_clip``, and the event start reads it.

=================================  ================================================  =====
Part                               Spare cells                                       Count
=================================  ================================================  =====
Clip stage, 16 samples             a spare flop of core_clk for each asm_clip           16
                                   register, nearest to the cone leaf that the
                                   register drove, with a clock no later than the
                                   register's; an AND beside it on the register's
                                   own next value and the lane's inverted mask
                                   bit; the cone's 16 leaf pins moved to the
                                   flops' QN                                            16
Mask register, 8 bits              SDFHx1 of the register block's cluster                8
Access decode                      one gate of each kind of the cluster beside the      7
                                   state and payload registers
Write and read qualifiers          NOR2, OR2, AND2 and INV by payload_write, two         7
                                   buffers on the read term
Next value of each bit             AO22 and NOR2 by the flop, an inverter on the        24
                                   next value of ``access_wdata``
Read data, bits 7:0                an inverter for each bit and an AO21 on each         24
                                   input of the read multiplexer gate's chosen term
Freeze requests                    AND at the end of each lane's frz_req chain           8
Repeaters                          buffers and inverters on the nets over 40 um         32
=================================  ================================================  =====

E3b uses 142 spare cells and changes 272 nets (``make eco-nets-record
RUN=E3``, ``runs/eco/orr_top_E3_nets.rst``). No cell is added, moved,
resized or removed.

Four rules of the mapping came from the paths of section 1 and from the
estimate:

* No spare gate enters the ``u_snap.clipped`` cone or its gate enables. The
  cone's gates, buffers and enables stay as routed. Each clip-stage flop is
  chosen by its clock and its distance to the cone leaf that it drives,
  since the leaf side holds the tight paths (94 ps at SS in T43) and the
  register's next value has 211 ps or more. The asm_clip registers of
  samples 0 to 9 stand at the cone, and their flops 13 to 28 um from it;
  sample 9's flop is 74 um away behind a repeater, the nearest with a clock
  no later than its register's. The registers of samples 10 to 15 stand 50
  to 60 um east of the cone, behind the flow's buffer chains of up to six
  stages. The two spare flops beside them (``spare_c09``) have clocks up to
  2.6 ps later than four of those six registers, so their flops stand at
  the cone too, and the AND takes the register's next value across the
  strip through a repeater.
* The mask's flops stand in the register block's cluster, 10 to 20 um from
  the payload and read data registers. Each bit leaves its flop once and
  is repeated, first to its lane's freeze request gate and from there to
  its two clip-stage ANDs, the farthest lanes taking their repeaters first.
* The read data keep their paths: the mask joins the AND term of each read
  multiplexer gate whose inputs have the most slack, as
  ``(a | r) & (b | r) = a & b | r`` with ``r`` the read term, so that the
  gate's tightest input gains no stage. Bit 4's gate sits behind three hold
  buffers, which then also delay the read term.
* The decode's gates on the state and payload registers come from the one
  cluster beside them, one gate of each kind, so that each QN carries a
  single short branch.

Two choices rest on timing: the read multiplexer terms and the clip-stage
flops, and the order in which the written data take their inverters. The
session at SS in the functional mode makes them from the routed top's own
extraction before any change, and writes them to
``build/eco/estimate/frz_mask.plan``, which the hold sessions and the
layout session read.

No multicycle constraint was written. Every new path meets one cycle, and
the lanes' ``reg_rdata`` pins and the mask's flops need none.

3. Estimate before routing
==========================

``make eco-estimate`` rewires a mapping in a session on the routed top of
T43 with the flow's extraction, estimates each changed net as a
rectilinear spanning tree over its pins (0.173 fF/um and 20 ohm/um, the
resistance of M4 and M5, times 1.15 for detours), and reports each group's
worst setup at SS and hold at FF in both modes. It fails under the top
flow's repair margins (``SETUP_SLACK_MARGIN`` 20 ps,
``HOLD_SLACK_MARGIN`` 10 ps), on any slew, capacitance or fanout limit, or
when the worst path of the whole top falls under the margin. The layout
stage needs its pass. On E2's mapping, taken from commit 4799c48 with
``git show 4799c48:flow/eco/frz_mask.tcl``, its lookup and rewiring
sections only, it shows E2's miss:

=========================  ==========  ==============  ==============
Group (setup at SS)        T43 base    E2 estimate     E2 sign-off
=========================  ==========  ==============  ==============
Mask next value            -           -119.1          -66.6
Event detection enables    84.4        -28.9           -43.4
Register read data         54.7        -37.9           -31.9
Slew over 320 ps           0 pins      16 pins,        16 pins,
                                       worst 390 ps    worst 433 ps
=========================  ==========  ==============  ==============

The first form of the estimate used M2's resistance (32 ohm/um) and read
twice the resistance that sign-off extracted on E2's long nets (for
example 7.4 against 3.6 kohm on ``frz_mask_next_far_1``), with the
capacitance within 11% (median ratio 0.89). It has since used M4 and M5's.

E3's estimate and sign-off by group follow (setup at SS in the functional
mode, in ps; sign-off figures from ``make eco-checks``'
``check-mask-paths``):

=========================  ==========  ===========  ==========  ===========
Group                      Setup SS    Setup SS     Hold FF     Hold FF
                           estimate    sign-off     shift,      shift,
                                                    estimate    sign-off
=========================  ==========  ===========  ==========  ===========
Freeze from frz_req        73.5        75.6         133.5       128.9
Freeze from the event      177.7       199.0        237.6       237.5
SRAM staging               118.7       126.3        142.4       142.1
Event and slot gates       166.7       184.7        203.4       202.5
Event detection, all       106.7       112.0        137.1       137.6
Register read data         25.8        44.1         18.1        14.5
asm_clip data              200.2       212.3        53.3        57.0
Mask next value            42.9        58.6         18.0        15.3
Mask fanout                58.9        73.0         32.8        32.9
Clip-stage data            80.7        81.5         74.9        79.3
Clip stage to enables      106.7       112.0        31.6        33.4
Whole top                  20.4        34.7         12.8        12.6
=========================  ==========  ===========  ==========  ===========

The estimate kept under sign-off in every setup group, by 1 to 21 ps, and
within 4 ps of it in hold. Both read the whole top's worst path on the
reset's path into ``access_wdata[6]``, whose chain carries one of the
written data's taps: 20.4 ps estimated, 34.7 ps signed off, where T43
read 26.7 ps in the same session and 36.3 ps at sign-off. The full reports
are ``runs/eco/orr_top_E3_estimate_*.rst`` and
``runs/eco/orr_top_E2_estimate_*.rst``, and sign-off's rows, every mode and
corner, come from ``check-mask-paths`` on E3b
(``runs/mask_paths/orr_top_E3.rst``).

``check-mask-paths`` took the first of its path searches' groups, one
for each path group, and not the worst of them. It now sorts them by slack.
On T43 the read data's row moves from 62.2 ps at ``rdata[13]`` to 61.9 ps
at ``rdata[20]``, and no other row changes
(``runs/mask_paths/orr_top_T43.rst``). On E3b the mask's next value reads
58.6 ps on the reset's path, where the first search gave 203.3 ps on the
payload's.

4. Runs E3a and E3b
===================

The first routed form of the mapping (E3a) took the written data and the
write qualifier straight from the payload registers' QN. It met setup at
SS (sign-off: worst setup of the top +35.4 ps) with 127 spares and 255
changed nets, and missed hold in the shift mode:

::

   fail hold/shift/FF: -0.040645 ns (at least 0), u_ahb.payload_wdata[1]$_DFFE_PP_/QN
        to spare_hub_regbus_dff_06/D; 16 of 17461 endpoints miss, by 0.3598 ns in all

   0.2195 ^ u_ahb.payload_wdata[1]$_DFFE_PP_/CLK   (hclk tree, on scan_clk)
   0.2645 ^ u_ahb.payload_wdata[1]$_DFFE_PP_/QN
   0.2830 ^ spare_hub_regbus_ao22_05/Y
   0.2897 v spare_hub_regbus_nor2_00/D ... /D        data arrival 0.2897
   0.3265 ^ spare_hub_regbus_dff_06/CLK (core tree)  data required 0.3304

In the shift mode every clock is ``scan_clk``, and the hclk tree reaches the
payload registers about 107 ps before the core tree reaches the register
block. The flow repaired its own such paths with five to seven hold
buffers each (``payload_wdata[1]`` to ``access_wdata[1]``: +82.7 ps at FF),
which a metal-only change cannot add. The eight mask flops missed by 35
to 41 ps, and the read data by 3 to 19 ps through the read term. The
estimate then gained hold sessions at FF in both modes, which showed the
same misses before routing, and E3b takes:

* the written data from the next value of ``access_wdata``, behind one of
  its hold buffers. That next value equals ``payload_wdata`` whenever the
  mask is written (IDLE with the request seen, out of reset), and the
  mask's own reset term clears it otherwise, so the netlist stays equal
  to the patched RTL;
* the write qualifier from the next value of ``access_write`` in the same
  way, at its multiplexer's output;
* the read term through two spare buffers.

A tap behind more hold buffers met hold but cost setup on the reset's
path into ``access_write`` (-1.5 ps estimated), and a tap's branch on a
chain with 26.7 ps of setup costs up to 7 ps, so the inverters go to the
tightest chains first.

5. Sign-off
===========

E3b's sign-off run of ``signoff/orr_top_eco.toml`` with the checks of the
layout and the logic (all but ``bench``, ``coverage``, ``mutants``,
``gatesim``, ``drc``, ``goals``, ``faults`` and ``record``) gave:

=====================  ==================  ==================  ==================================
Check                  E1 (03f53bb)        E2 (4799c48)        E3b
=====================  ==================  ==================  ==================================
frozen                 PASS                PASS                PASS: no cell added, removed,
                                                               resized or moved
equiv, rtl             PASS                PASS                PASS against the RTL in the
                                                               mapping's structure
crossings              FAIL                PASS                PASS
slack                  setup -280.6 ps     setup -66.6 ps      PASS: setup +34.7 ps, hold
                                                               +12.6 ps (T43: +36.3, +12.6)
electrical (slew)      46 pins, 0.605 ns   16 pins, 0.433 ns   PASS, worst 0.278 ns
routing, lvs           PASS                PASS                PASS, 0 router violations
power, ir              PASS                PASS, 83.18 mW      PASS, 83.17 mW, 1.15% drop
parasitics,            tool: rows          tool: rows          tool: rows, the same 344 and
port_buffers                                                   336 south ports
=====================  ==================  ==================  ==================================

``make eco-checks`` on E3b passed every check: four-state, freeze latency
(4 cycles in every lane), clocks, flat timing across the lanes, scan shift
through every chain, ten restarts of three seeds, mask paths, gate reset,
RTL equivalence, Vt share, channels and spares. The bench, coverage,
mutants, gate simulation and DRC of E3 are in the whole run of section
7.

6. Clip-stage flops
===================

Each clip-stage flop's clock arrives no later than its asm_clip register's
in the routed top of T43 (flow extraction, SS, functional mode):

======  ==========  ========================  ==========  ========  ================
Sample  asm_clip    Clip-stage flop           Its clock   To leaf   Leaf pin
        clock (ps)                            (ps)        (um)
======  ==========  ========================  ==========  ========  ================
0            448.3  spare_c07_dff_01               448.3      13.8  _35148_/D
1            447.9  spare_hub_freeze_dff_02        447.8      21.7  _35148_/B
2            447.8  spare_hub_freeze_dff_07        447.5      22.9  _35148_/C
3            448.3  spare_c07_dff_00               448.2      13.0  _35148_/A
4            448.1  spare_hub_freeze_dff_05        447.7      23.2  _35149_/E
5            448.3  spare_hub_freeze_dff_11        446.9      24.1  _35149_/B
6            448.1  spare_hub_freeze_dff_01        447.8      22.6  _35149_/C
7            448.4  spare_hub_freeze_dff_00        448.3      22.1  _35149_/D
8            447.4  spare_hub_freeze_dff_03        446.9      28.1  _35150_/C
9            446.6  spare_c20_dff_01               445.2      73.9  _35150_/B
10           455.6  spare_hub_freeze_dff_08        448.4      24.6  _35150_/D
11           454.4  spare_hub_freeze_dff_06        448.8      22.7  _35150_/A
12           455.0  spare_hub_freeze_dff_04        448.6      25.4  _35151_/B
13           452.6  spare_c08_dff_00               449.4      13.4  _35151_/E
14           452.6  spare_hub_freeze_dff_10        449.0      24.0  _35151_/C
15           452.5  spare_c08_dff_01               449.4      13.0  _35151_/D
======  ==========  ========================  ==========  ========  ================

7. Whole sign-off run
=====================

The whole run of ``signoff/orr_top_eco.toml`` with ``--record`` on E3b's
layout, rebuilt by ``make eco-top`` after the mapping's checks were
added, gave SIGNOFF OPEN with 28 checks passed and only the two ``tool:``
rows open (parasitics and port buffers on the south ports). Its figures
equal E3b's to the last digit: setup +34.7 ps, hold +12.6 ps, 83.17 mW,
1.15% drop, no router violation. The bench passed its 25 items, the
design's twelve runs and the five mask runs (``mask_window`` and
``mask_trim`` among them) included, coverage and mutants passed (96.7%
of all mutants and 90% of control), gate simulation passed 24 items, and
DRC passed.

The verdict lines of the clean-checkout run of ``make signoff`` at commit
9f3085e::

   SIGNOFF PASS orr_lane: 28 passed; not applicable: lock, frozen, macros, antenna, levels, faults
   SIGNOFF OPEN orr_top (not signed off): 28 passed; open: parasitics, electrical; not applicable: lock, frozen, antenna, faults
   SIGNOFF OPEN orr_top_eco (not signed off): 28 passed; open: parasitics, electrical; not applicable: lock, antenna, rebuilt, faults

8. Not checked
==============

Crosstalk on the changed nets, as for the rest of the top. The hold sessions
of the estimate use the same wire model as the setup session; hold at SS is
left to sign-off.
