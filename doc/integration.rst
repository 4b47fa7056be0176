.. ===========================================================================
.. integration.rst    ORR notes for chip integration
.. ===========================================================================

=====================
ORR integration notes
=====================

1. Block
========

The ORR block is one hard macro of 444.312 by 111.51 um (run T10) for the
ASAP7 kit, and the chip holds one for each of its four ADCs. It contains the
eight lane partitions ``u_lane0`` to ``u_lane7`` and four
``fakeram7_64x256`` SRAMs. The sub-ADC lanes enter on the south edge, the
output bus to the channelizer leaves on the north edge, and AHB, resets,
scan and ``core_clk`` enter on the west edge. Ports and registers are
specified in the interface document (``doc/interface.rst``) and the pin plan
in ``doc/floorplan.rst`` section 6.

===============================  ==============================================
Item                             Value
===============================  ==============================================
Outline                          444.312 x 111.51 um (run T10)
Signal routing                   M2 to M7, top pins on M3, M4 and M5
Supply grid                      M1 to M7, M8 and M9 for supply only,
                                 bumps on M9
Supplies                         VDD and VSS, one domain
Size parameter                   ``N_INTERP`` = 2 (replacements per cycle)
Corners                          SS 0.63 V 100 C (setup and hold), FF (hold),
                                 TT 0.7 V (static drop)
===============================  ==============================================

2. Hand-off views
=================

The views are built by make from the checkout. The lane is hardened once
and placed eight times, so its views serve every copy. The table gives the
file and the make target of each view. GDS and parasitics come with routing,
which is not finished yet.

=================  ==============================================  ==========================================  =====================================
View               Lane (``orr_lane``)                              Top (``orr_top``)                            Make target
=================  ==============================================  ==========================================  =====================================
Netlist            ``build/lane/synth/orr_lane.v``                  ``build/top/synth/orr_top.v``                ``make synth-lane``, ``make synth-top``
Placed DEF         ``build/lane/place/orr_lane.def``                ``build/top/place/orr_top.def``              ``make place-lane``, ``make place-top``
LEF                ``build/lane/abstract/orr_lane.lef``             not built yet                               ``make abstract-lane``
Liberty            ``build/lane/abstract/orr_lane_SS.lib``,         not built yet                               ``make abstract-lane``
                   ``_TT.lib``, ``_FF.lib``
GDS                ``build/lane/final/orr_lane.gds``                ``build/top/final/orr_top.gds``              none yet
SPEF (SS, FF)      ``build/signoff/orr_lane/parasitics/``           ``build/signoff/orr_top/parasitics/``        sign-off run, none yet
SDC, func          ``constraints/orr_lane_func.sdc``                ``constraints/orr_top_func.sdc``             source files
SDC, shift         ``constraints/orr_lane_shift.sdc``               ``constraints/orr_top_shift.sdc``            source files
Bump sources       none                                             ``build/top/ir/sources.toml``                ``make ir-top``
=================  ==============================================  ==========================================  =====================================

The netlists listed are synthesized and carry no scan chains yet. The scan
flops are swapped after the floorplan and stitched after global placement,
so the routed netlist will be the one to hand over. The lane's Liberty views
are written one corner a session from its placement with estimated
parasitics, from a copy of the functional SDC without its driving cells. They
will be written again from the routed lane. ``make lane`` builds the lane
through its views and ``make top`` the top through placement.

The SDC files are in ps and fF. They source the sign-off command's SDC
procedures (``/opt/signoff/sdc.tcl``) for ``at_mean_arrival``, which counts a
port delay from the mean arrival of its clock at the block's registers.
Every timing exception in them carries its reason.

3. Clocks
=========

The clocks at the top ports are listed below. All four are asynchronous to
each other, and the eight lane clocks are asynchronous to one another too.

=============  ======  =========  ======  =================================================  ================
Port           Edge    Frequency  Period  Relation                                           Uncertainty
                                                                                              setup / hold
=============  ======  =========  ======  =================================================  ================
core_clk       west    1.1 GHz    909 ps  sampling PLL divided by 16, main clock             30 / 8 ps
lane_clk0-7    south   1.1 GHz    909 ps  forwarded by each sub-ADC pair, phase unknown      30 / 8 ps
                                          and drifting with temperature
hclk           west    400 MHz    2.5 ns  fabric                                             75 / 8 ps
scan_clk       west    100 MHz    10 ns   tester, shift mode only                            30 / 8 ps
=============  ======  =========  ======  =================================================  ================

In the functional mode ``test_mode`` and ``scan_en`` are 0 and ``scan_clk``
is held low. In the shift mode both are 1, a multiplexer at the root of every
domain selects ``scan_clk``, and the functional clocks must be stopped. The
insertion delay targets are 600 ps for ``core_clk`` from the top pin and
350 ps for ``lane_clkK`` from its pin. Neither is measured yet
(``doc/floorplan.rst`` section 9).

4. Resets
=========

Each clock domain has its own active-low reset, so each can be reset alone.
The minimum lengths are those of the specification, section 3.2.

=============  ======  ======================================  ====================  =====================================
Reset          Edge    Assertion and release                   Minimum length        Clears
=============  ======  ======================================  ====================  =====================================
core_rst_n     west    asynchronous, released through a        16 core_clk cycles    top core logic, every lane's core
                       synchronizer at the top                                       side, estimators, snapshot slots
laneK_rst_n    south   asynchronous, released through a        8 lane_clkK cycles    capture and write side of lane K's
                       synchronizer in lane K                                        elastic buffer
hresetn        west    released synchronously to hclk          4 hclk cycles         AHB slave and its register file
=============  ======  ======================================  ====================  =====================================

``core_rst_n`` and the lane resets may be asserted at any time. Each is
released through a two-flop reset synchronizer, and ``core_rst_n`` reaches
all eight lanes as a registered signal of equal latency, so every lane leaves
reset in the same core cycle. ``hresetn`` must be released synchronously to
``hclk``, as AHB-Lite requires, because the slave uses it directly as a
synchronous reset. It accepts a transfer in the first ``hclk`` cycle after
the release. While ``test_mode`` is 1 every reset synchronizer output is held
inactive.

A reset of one domain alone has the effects given in the specification,
section 10. In short, a lane reset drops ``out_valid`` until the block has
realigned, a core reset answers core-domain AHB accesses with ERROR until the
core side is up again, and an ``hresetn`` in the address phase or in the
first two data-phase cycles of a core-domain access may drop that access.

5. Port timing
==============

Inputs are driven by ``BUFx4_ASAP7_75t_R`` and outputs see 4 fF in the
constraints. The budgets of the functional mode are listed below.

==========================================  =========  ================================  ================================
Ports                                       Clock      Budget outside the block          Counted from
==========================================  =========  ================================  ================================
``laneK_data``, ``laneK_marker``            lane_clkK  input 340 ps max, 60 ps min       ``lane_clkK`` at the pin
``out_sample``, ``out_overrange``,          core_clk   output 591 ps max (65%), 0 min    mean ``core_clk`` arrival at
``out_valid``                                                                            the output registers
``hsel``, ``haddr``, ``htrans``,            hclk       input 1.1 ns max, 0 min           mean ``hclk`` arrival
``hwrite``, ``hsize``, ``hburst``,
``hprot``, ``hwdata``, ``hready``
``hrdata``, ``hreadyout``, ``hresp``        hclk       output 1.1 ns max, 0 min          mean ``hclk`` arrival
``laneK_trim``                              core_clk   700 ps wire bound, no hold        quasi-static level
``core_rst_n``, ``laneK_rst_n``             none       700 ps wire bound, no hold        asynchronous assertion
==========================================  =========  ================================  ================================

The sample word of each lane is timed against its own forwarded clock at the
pin, so the board and package must keep ``laneK_data`` and ``laneK_marker``
within 60 to 340 ps after ``lane_clkK`` there. The output budget counts from
the mean ``core_clk`` arrival inside the block, so chip timing must add the
block's ``core_clk`` insertion to the channelizer's path. The trim codes
drive the analog delay lines of the front end, which follow them at their
own pace, so only their wires are bounded.

6. Output to the channelizer
============================

The output word and its coding are given in the specification, section 5.4.
The channelizer sees the behaviour below.

* ``out_valid`` rises exactly 32 core cycles after the marked cycle, the
  stream cycle that holds the latest lane marker seen during alignment
  (specification, section 5.1). The marked sample therefore leaves 512
  samples before the first valid one.
* Every core cycle with ``out_valid`` at 1 carries 16 new samples in
  sub-ADC order. There is no backpressure, so each word must be taken in its
  own cycle. The workload run of the testbench measured 16.0 samples per core
  cycle and 2.0 replacements per core cycle (commit 3c1ca47).
* A clipped sample that is not replaced leaves at the full-scale code of its
  side with its ``out_overrange`` bit set. A replaced sample has the bit at
  0.
* While ``out_valid`` is 0 the samples and flags are 0. ``out_valid`` falls
  when any lane becomes invalid (a lane or core reset) and rises again
  32 cycles after the marked cycle of the next alignment (specification,
  section 10).

7. Supply
=========

The block's supply pins are its M9 mesh (1.6 um straps, a VDD and VSS pair
every 10.8 um). The bumps are planned as a VDD and VSS checkerboard at a
30 um pitch with 16 um pads, 15 columns by 4 rows on the die of run T10, and
every M9 strap under a pad is fed by its bump. ``make ir-top`` writes the
bump places and feed points to ``build/top/ir/bumps.json`` and
``build/top/ir/sources.toml``. The 3% static drop is shared as 2% for the top
grid and 1% inside each lane. The top grid's drop is 0.86% on VDD and 0.89%
on VSS at a bound of 120 mW (10 mW for each lane, 5 mW for each SRAM and
20 mW for the top's own cells), at TT and 0.7 V (run T10). The lanes' own
drop is not measured yet. ``doc/floorplan.rst`` section 8 derives the pitch.

8. Scan
=======

Scan has one chain for each clock domain of each level, so no chain crosses
a clock domain and none needs a lockup latch. Lane K's chains use
``scan_in[2K+1:2K]`` and ``scan_out[2K+1:2K]``, and the top's own chains use
bits 17 and 16.

========================  ===========  ===========  ================  =====
Bit of scan_in/scan_out   Level        Domain       Flops             Run
========================  ===========  ===========  ================  =====
2K                        lane K       lane_clkK    245               L8
2K+1                      lane K       core_clk     2,081             L8
16                        top          core_clk     6,945             T10
17                        top          hclk         124               T10
========================  ===========  ===========  ================  =====

In the shift mode ``test_mode`` and ``scan_en`` are 1, the functional clocks
are stopped, the functional inputs are held steady and the resets are
released. ``scan_in`` and ``scan_out`` have half the 10 ns shift period
outside the block, counted from the mean ``scan_clk`` arrival. The longest
chain (bit 16) needs 6,945 shift cycles, 69.5 us at 100 MHz. The scan flops
have only an inverted output, and every stage feeds it to the next scan
input, so a bit that passes a chain of N flops leaves inverted N times. The
chains are stitched by location after global placement, so their order
changes with the placement and is read from the routed netlist. No chain ends
on the first stage of a synchronizer.

9. Estimates and limits
=======================

The figures and views above rest on the following, and are marked as
estimates where they do.

* The SRAM has only a typical view. Its delays carry a 10% derate at every
  corner, and every figure that rests on it (the paths into and out of the
  SRAMs, the hold at their inputs and their 5 mW each) is an estimate. The
  kit's layout of this SRAM is an empty cell, so the block's GDS will hold no
  SRAM layout.
* The lane views come from the placed lane with estimated parasitics, and
  the top's timing so far is from placement with ideal clocks.
* The static drop is computed from a power bound, not from activity.
* The functional SDC still bounds ``hresetn`` as an asynchronous reset (a
  700 ps wire bound without a hold check), so its release is not yet timed
  against ``hclk`` as an AHB input.
* In the top's shift mode the lane views carry no ``scan_clk`` arcs, so the
  ``laneK_trim`` outputs have no timed path in that mode.

The design is not signed off yet. Each open item stands in
``signoff/pending`` with its figure.
