.. ===========================================================================
.. integration.rst    ORR notes for chip integration
.. ===========================================================================

=====================
ORR integration notes
=====================

1. Block
========

The ORR block is one hard macro of 444.312 by 117.99 um (commit 47c619b) for the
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
Outline                          444.312 x 117.99 um (commit 47c619b)
Signal routing                   M2 to M7, top pins on M3, M4 and M5
Supply grid                      M1 to M7, M8 and M9 for supply only,
                                 bumps on M9
Supplies                         VDD and VSS, one domain
Size parameter                   ``N_INTERP`` = 3 (replacements per cycle)
Corners                          SS 0.63 V 100 C (setup and hold), FF (hold),
                                 TT 0.7 V (static drop)
===============================  ==============================================

2. Hand-off views
=================

The views are built by make from the checkout. The lane is hardened once
and placed eight times, so its views serve every copy. The table gives the
file and the make target of each view, from the routed lane of run L10
(commit ff1f0cc) and the routed top of commit 47c619b.

=================  ==============================================  ==========================================  ========================================
View               Lane (``orr_lane``)                             Top (``orr_top``)                           Make target
=================  ==============================================  ==========================================  ========================================
Netlist            ``build/lane/final/orr_lane.v``                 ``build/top/final/orr_top.v``               ``make route-lane``, ``make route-top``
DEF                ``build/lane/final/orr_lane.def``               ``build/top/final/orr_top.def``             ``make route-lane``, ``make route-top``
GDS                ``build/lane/final/orr_lane.gds``               ``build/top/final/orr_top.gds``             ``make route-lane``, ``make route-top``
SPEF               ``build/lane/final/orr_lane_SS.spef``,          ``build/top/final/orr_top.spef``            ``make route-lane``, ``make route-top``
                   ``_FF.spef``
LEF                ``build/lane/abstract/orr_lane.lef``            not built                                   ``make abstract-lane``
Liberty            ``build/lane/abstract/orr_lane_SS.lib``,        not built                                   ``make abstract-lane``
                   ``_TT.lib``, ``_FF.lib``
SDC, func          ``constraints/orr_lane_func.sdc``               ``constraints/orr_top_func.sdc``            source files
SDC, shift         ``constraints/orr_lane_shift.sdc``              ``constraints/orr_top_shift.sdc``           source files
Bump sources       none                                            ``build/top/ir/sources.toml``               ``make ir-top``
=================  ==============================================  ==========================================  ========================================

The routed netlists carry the scan chains, the clock trees and the repair
buffers, so they are the ones to hand over. The lane's abstract is written
from its routed database with extracted wires, one corner a session, and
the folder also holds the SPEF of each corner (``orr_lane_SS.spef``,
``_TT.spef``, ``_FF.spef``) that the top reads. The top's GDS holds the
lane's GDS, and the SRAM stays an empty cell (section 9). ``make lane``
builds the lane through its views, ``make top`` the top through placement
and ``make route-top`` the top through routing and GDS.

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
350 ps for ``lane_clkK`` from its pin. The routed block has 365 to 429 ps of
``core_clk`` insertion at SS (241 to 291 ps at FF) and 54 to 80 ps of
``lane_clkK`` insertion at SS (33 to 46 ps at FF), and chip timing must add
them to the paths into and out of the block (``doc/floorplan.rst``
section 9).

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
  cycle and 3.0 replacements per core cycle with ``N_INTERP`` = 3.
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
30 um pitch with 16 um pads, 15 columns by 4 rows on the die of commit
47c619b, and every M9 strap under a pad is fed by its bump. ``make ir-top``
writes the bump places and feed points to ``build/top/ir/bumps.json`` and
``build/top/ir/sources.toml``. The 3% static drop is shared as 2% for the top
grid and 1% inside each lane. Sign-off reads 1.15% at the top (commit
47c619b) and 0.18% inside the lane (run L10), from the activity of the
workload at TT and 0.7 V. The workload draws 49.5 mW in the whole block,
32.4 mW of it in the lanes and SRAMs, and 5.82 mW in one lane (whole
sign-off runs of commits a196d86 and ff1f0cc). ``doc/floorplan.rst`` section 8 derives the pitch.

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
changes with the placement and is read from the routed netlist. ``make
check-scan`` shifts all 18 chains on the placed netlists. No chain ends
on the first stage of a synchronizer.

9. Estimates and limits
=======================

The figures and views above rest on the following, and are marked as
estimates where they do.

* The SRAM has only a typical view. Its delays carry a 10% derate at every
  corner, and every figure that rests on it (the paths into and out of the
  SRAMs, the hold at their inputs and their power) is an estimate. The
  kit's layout of this SRAM is an empty cell, so the block's GDS holds no
  SRAM layout, and DRC and LVS treat it as a black box.
* The SRAMs stand upright with their pin edges facing west (SRAMs 0 and 1)
  and east (SRAMs 2 and 3), because the router cannot reach their M4 pins
  when they are turned. The north strip is therefore 49.14 um tall.
* In the top's shift mode the lane views carry no ``scan_clk`` arcs, so the
  ``laneK_trim`` outputs are bounded only as wires from the lane pins in
  that mode.
* Flat timing in the shift mode misses hold at FF by 16.9 ps at the scan
  input of ``u_lane0/snap_take_q`` (``doc/timing.rst``).

The design is not signed off. Each open item stands in ``signoff/pending``
with its figure.
