.. ===========================================================================
.. 030_scan_chains.rst    Balanced scan chains of release 1.3 and their checks
.. ===========================================================================

=================================================
Scan: balanced chains with lockup latches checked
=================================================

1. Chains
=========

Commit 93b0de7 stitches the scan flops of each level into chains of equal
length, domain by domain, so that a chain changes clock domain at most once.
Where it does, a negative-level lockup latch (``DLLx1_ASAP7_75t_R``, named
``scan_lockup_<bit>``) is placed beside the last flop of the first domain
and clocked from that flop's clock net. The chains below were read from the
placed lane (``build/lane/place/orr_lane.def``, 22:28) and the placed top
(``build/top/place/orr_top.def``, 22:37) of that commit, by the placement checks and
by ``make check-scan`` with ``CHECK_NETLIST_STAGE=placed``.

The lane has two chains on ``scan_in[1:0]`` and ``scan_out[1:0]``.

=====  ======  =====================================  ===============================
Chain  Flops   Domains in order                       Last flop
=====  ======  =====================================  ===============================
0      1,175   ``lane_clk`` 248, latch, ``core_clk``  ``u_estim.snap_wdata[4]$_SDFF_PP0_``
               927
1      1,175   ``core_clk`` 1,175                     ``nbr_q[23]$_DFF_P_``
=====  ======  =====================================  ===============================

The top has seven chains of its own on bits 16 to 22. Bits 0 to 15 pass the
two chains of each lane, in lane order, and shifted 1,175 flops each.

=====  ======  =====================================  ===============================
Chain  Flops   Domains in order                       Last flop
=====  ======  =====================================  ===============================
16     1,130   ``hclk`` 137, latch, ``core_clk`` 993  ``u_snap.rdata_t2[1]$_DFF_P_``
17     1,130   ``core_clk`` 1,130                     ``u_snap.rdata_t1[18]$_DFF_P_``
18     1,129   ``core_clk`` 1,129                     ``u_snap.collect[18]$_DFFE_PP_``
19     1,129   ``core_clk`` 1,129                     ``u_snap.collect[58]$_DFFE_PP_``
20     1,129   ``core_clk`` 1,129                     ``u_snap.collect[121]$_DFFE_PP_``
21     1,129   ``core_clk`` 1,129                     ``u_snap.collect[238]$_DFFE_PP_``
22     1,129   ``core_clk`` 1,129                     ``u_out.out_sample[9]$_DFF_P_``
=====  ======  =====================================  ===============================

Every scan flop is on a chain (2,350 in the lane, 7,905 at the top). The
longest chain has 1,175 flops, so one load takes 1,175 shift cycles
(11.75 us at 10 ns). Each level's chains are within 0.1% of its mean
(1,175.0 in the lane, 1,129.3 at the top). No chain, and no first-domain
part of a chain, ends on a synchronizer's first stage.

2. Lockup latches
=================

At placement each latch is on the clock net of the flop before it. The
distance below is measured between the two cell origins in the DEF. The
stitch puts the latch at the right edge of its flop, but in the placed top
it stands 4.32 um below and 0.59 um west of it, so it was moved after the
stitch, and 0.09 um of the 5 um limit is left.

==================  ==================================  =====  ========  =========
Latch               Flop before it                      Level  Placed    Routed
==================  ==================================  =====  ========  =========
``scan_lockup_0``   ``spare_c01_dff_05``                lane   0.59 um   0.59 um
``scan_lockup_16``  ``u_ahb.payload_lane$_DFFE_PP_``    top    4.91 um   4.91 um
==================  ==================================  =====  ========  =========

After routing, the clock tree builder had hung each latch and its flop on
two leaf buffers of one branch net. In the lane these are
``clknet_leaf_7__02436_`` and ``clknet_leaf_6__02436_`` under
``clknet_1_1__f__02436_``, at the top ``clknet_leaf_1_ahb_clock`` and
``clknet_leaf_2_ahb_clock`` under ``clknet_1_0__f_ahb_clock``.
``scan_summary.py`` therefore accepts a latch whose clock comes from the
flop's net or from a net that both reach through buffers alone, and says
which it found.

Sign-off times each latch in both modes, and its ``sta.tsv`` gives the rows
below for L27 and T46 (ns). In the functional mode the path out of the
latch is bounded to 700 ps with ``-ignore_clock_latency`` and has no hold
row, which is what the constraints ask: the lane's by its own
``set_max_delay`` and ``set_false_path -hold`` on ``scan_lockup_*``, the
top's by its ``hclk`` to ``core_clk`` bound. Sign-off's ``constrained``
check passes on both levels, and ``crossings`` names neither latch (it
leaves scan paths to the project).

======  =====  ======  ==================  =================  ==================  =================
Level   Mode   Corner  Into latch, setup   Into latch, hold   Out of latch,       Out of latch,
                                                              setup               hold
======  =====  ======  ==================  =================  ==================  =================
lane    func   SS      +0.335              +0.0718            +0.4998 (bound)     none (false path)
lane    func   FF      +0.377              +0.0276            +0.6062 (bound)     none (false path)
lane    shift  SS      +4.878              +0.0718            +4.741              +5.106
lane    shift  FF      +4.922              +0.0276            +4.865              +5.036
top     func   SS      +1.081              +0.0700            +0.5986 (bound)     none (false path)
top     func   FF      +1.131              +0.0259            +0.6535 (bound)     none (false path)
top     shift  SS      +4.889              +0.0700            +4.895              +4.946
top     shift  FF      +4.932              +0.0259            +4.948              +4.945
======  =====  ======  ==================  =================  ==================  =================

In the shift mode the path out of the latch has half the period on each
side, since the latch opens at the falling edge. The top's latch follows
``u_ahb.scratch[20]``, whose clock passes the clock gate
``u_ahb.u_scratch_gate``; OpenSTA alone leaves that path untimed in the
shift mode, where the gate's test enable is held at 1, and the figures of
the top's shift rows come from sign-off, which times it.

3. Checks
=========

``make check-scan`` now runs ``check-scan-lane`` first, which shifts the
lane's two chains in the lane netlist alone. It then shifts all 23 top
chains through the top netlist and the eight lane netlists. For each level,
``tests/scan/scan_summary.py`` traces every chain in the simulated netlist
from its ``scan_in`` bit through buffers, inverters, the latch and the lane
instances to its ``scan_out`` bit. It fails unless the shifted length and
polarity match that trace, every scan flop of the level is on its own
chains, each chain holds at most 1,300 flops and is within 10% of its
level's mean, the domain changes only at a latch and in the order of the
domains, and each latch meets the clock and distance rule above in the DEF
of the same stage. Each lane chain through the top must match the lane's
own run. The cell models take the latch from its Liberty latch group
(``enable : "!CLK"``), as before.

The lines below are from the placed run, in which the top bench used the
lane netlist written from the placed lane. The run took 433 s, of which the
two simulations took 0.3 s and 4.3 s and the builds nearly all the rest.

::

    chain  0  1175 flops (lane_clk 248, scan_lockup_0, core_clk 927), shifted 1175, inverted 1 (expected 1), ends at u_estim.snap_wdata[4]$_SDFF_PP0_
    latch scan_lockup_0 (DLLx1_ASAP7_75t_R) after spare_c01_dff_05: on its clock net _02436_, 0.59 um away
    scan_summary: PASS 2 chains
    check-scan-lane: PASS
    chain  0  u_lane0 chain 0, 0 own flops: 1175 expected, shifted 1175, inverted 1 (expected 1)
    chain 16  1130 flops (hclk 137, scan_lockup_16, core_clk 993), shifted 1130, inverted 0 (expected 0), ends at u_snap.rdata_t2[1]$_DFF_P_
    latch scan_lockup_16 (DLLx1_ASAP7_75t_R) after u_ahb.payload_lane$_DFFE_PP_: on its clock net _11183_, 4.91 um away
    orr_top_placed.v: chains 16-22 hold 7905 flops, the netlist has 7905 scan flops
    orr_top_placed.v: longest chain 1130 flops (at most 1300), mean 1129.3, worst 0.1% from it (at most 10%)
    scan_summary: PASS 23 chains
    check-scan: PASS

``make check-scan`` also passed in 342 s on the routed netlists and DEFs
that the flow writes (``build/lane/final`` and ``build/top/final``), with
the same chains and these latch lines::

    latch scan_lockup_0 (DLLx1_ASAP7_75t_R) after spare_c01_dff_05: on the buffer tree of net clknet_1_1__f__02436_, 0.59 um away
    latch scan_lockup_16 (DLLx1_ASAP7_75t_R) after u_ahb.payload_lane$_DFFE_PP_: on the buffer tree of net clknet_1_0__f_ahb_clock, 4.91 um away
    scan_summary: PASS 23 chains
    check-scan: PASS

Both levels were then laid out again from a later tree (lane placed at
22:56, top at 23:26) and signed off. ``make check-scan`` at its default
stage, on the sign-off netlists and DEFs in ``build/signoff/*/layout``,
passed in 324 s. The chain lengths and domains are those of the tables
above, but the top's chains were stitched through other flops, and its
latch now follows ``u_ahb.scratch[20]`` on a gated ``hclk`` branch::

    latch scan_lockup_0 (DLLx1_ASAP7_75t_R) after spare_c01_dff_05: on the buffer tree of net clknet_1_1__f__02436_, 0.59 um away
    chain 16  1130 flops (hclk 137, scan_lockup_16, core_clk 993), shifted 1130, inverted 0 (expected 0), ends at u_ahb.u_regbus.rdata[26]$_DFFE_PP_
    latch scan_lockup_16 (DLLx1_ASAP7_75t_R) after u_ahb.scratch[20]$_DFFE_PP_: on the buffer tree of net clknet_0_gated_clock_4, 1.46 um away
    final.v: chains 16-22 hold 7905 flops, the netlist has 7905 scan flops
    scan_summary: PASS 23 chains
    check-scan: PASS

The top's placement check ``scripts/top_check_floorplan.py`` now runs the
lane's chain checks (``check_chains`` of ``scripts/check_floorplan.py``,
which takes a first scan bit) with seven chains from bit 16 in the domain
order ``hclk`` then ``core_clk``. It ran in 3.4 s on the placed top, with
58 lines passing, among them::

    PASS  chain 16 passes hclk then core_clk, in the domain order hclk core_clk, changing at most once
    PASS  chain 16 latch scan_lockup_16 (DLLx1_ASAP7_75t_R) on the clock net of u_ahb.payload_lane$_DFFE_PP_, 4.91 um from it (at most 5.0)
    PASS  every chain within 10% of the mean 1129.3 (lengths [1130, 1130, 1129, 1129, 1129, 1129, 1129], worst 0.1%)
    PASS  every scan flop is on a chain (0 of 7905 off)
    top_check_floorplan: 0 failed

On the later placement of 23:26 the check also passed, with the
latch 1.35 um from its flop on the same clock net.

4. Broken inputs
================

Each check was run on copies of the placed inputs, broken by hand in the
build folder, for example::

    make check-scan-lane CHECK_LANE_NETLIST=build/broken/lane_latch_bypassed.v \
        CHECK_LANE_TREE=build/inputs/orr_lane.def CHECKS=build/broken/latch_bypassed
    make check-scan-lane CHECK_NETLIST_STAGE=placed CHECK_LANE_DEF=build/broken/lane_latch_moved.def \
        CHECKS=build/broken/latch_moved

Every run below failed with the line given. The simulation passed in each
of them. The shortened chain shifted 1,174 flops and the latch modelled as a
flop 1,176, so only the comparison with the netlist caught those two.

=======================  ================================================  ================================================================
Check                    Broken input                                      Line printed
=======================  ================================================  ================================================================
``check-scan-lane``      lane netlist, ``scan_lockup_0`` bypassed          ``scan_summary: FAIL chain 0 changes clock domain before flops
                         (its next flop's ``SI`` on the latch's ``D``)     [248], its lockup latches stand before flops []``
``check-scan-lane``      lane DEF, ``scan_lockup_0`` moved 19.98 um east   ``scan_summary: FAIL latch scan_lockup_0 is 19.93 um from
                                                                           spare_c01_dff_05 (at most 5.0)``
``check-scan-lane``      lane netlist, ``u_correct.scaled0[14]`` taken     ``SCAN chain 1 length 1174 inverted 0 checked 1190 PASS`` and
                         out of chain 1 (its ``SI`` tied low)              ``scan_summary: FAIL 1 scan flops on no chain, 0 chain flops
                                                                           that are no scan flops``
``check-scan-lane``      cell models with ``DLLx1_ASAP7_75t_R`` as a       ``scan_summary: FAIL chain 0 shifted 1176 inverted 1, the
                         rising-edge flop                                  netlist gives 1175 inverted 1``
``check-scan``           top netlist, ``scan_lockup_16`` bypassed          ``scan_summary: FAIL chain 16 changes clock domain before flops
                                                                           [137], its lockup latches stand before flops []``
``top_check_floorplan``  top DEF, ``scan_lockup_16`` moved 20.00 um east   ``FAIL  chain 16 latch scan_lockup_16 (DLLx1_ASAP7_75t_R) on the
                                                                           clock net of u_ahb.payload_lane$_DFFE_PP_, 23.73 um from it
                                                                           (at most 5.0)``
=======================  ================================================  ================================================================

5. Not checked
==============

The broken inputs were taken from the first placement only. The
simulation has no delays, so a latch of either level polarity shifts alike.
The polarity rests on the cell name (``DLL``), and the latch's hold of half
a period on the timing of the shift mode. The placement stage of the top prints the result of its floorplan check and
goes on after a miss; CI also runs ``make check-floorplan-top``, which fails
on it.
