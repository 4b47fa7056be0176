.. ===========================================================================
.. integration.rst    ORR integration datasheet
.. ===========================================================================

=========================
ORR integration datasheet
=========================

1. Block
========

ORR is one hard macro for the ASAP7 kit, and the chip holds one for each of
its four ADCs. It contains the eight lane partitions ``u_lane0`` to
``u_lane7`` along the south edge and the top logic with four
``fakeram7_64x256`` SRAMs in the north strip. The sub-ADC lanes enter on the
south edge, the output bus to the channelizer leaves on the north edge, and
AHB, resets, scan and ``core_clk`` enter on the west edge. Ports and
registers are specified in the interface document (``doc/interface.rst``),
and the floorplan in ``doc/floorplan.rst``.

The main data of the block are listed below. The figures in this document
are those of release 1.3, measured on lane run L27 and top run T46.

===============================  ==================================================
Item                             Value
===============================  ==================================================
Outline                          409.752 x 110.97 um, aspect 3.69:1
Lane outline                     50.544 x 61.02 um
Signal routing                   M2 to M7 in the top, M2 to M5 in the lanes
Signal pins                      M3 (south), M4 (west), M5 (north)
Supply pins                      VDD and VSS straps on M9, bumps on M9
Supplies                         VDD and VSS, one domain
Size parameter                   ``N_INTERP`` = 3 (replacements per cycle)
Corners                          SS 0.63 V 100 C (setup and hold), FF (hold),
                                 TT 0.7 V (static drop)
===============================  ==================================================

2. Pins
=======

Every signal pin lies on the die edge. The table gives the pins of each
edge as the top's LEF abstract places them. The order along
each edge is set by ``flow/top/pins.tcl`` (``doc/floorplan.rst``
section 6).

=====  ==============================================  =====  =====  ==============================================
Edge   Ports                                           Pins   Layer  Placement
=====  ==============================================  =====  =====  ==============================================
South  ``lane_clkK``, ``laneK_rst_n``,                 344    M3     under the lane pin of lane K that each
       ``laneK_data``, ``laneK_marker``,                             reaches, lanes 0 to 7 from west to east
       ``laneK_trim``
North  ``out_sample``, ``out_overrange``,              209    M5     in lane order, samples 2K and 2K+1 over
       ``out_valid``                                                 lane K, ``out_valid`` at the centre
West   ``hclk``, AHB, ``hresetn``, ``core_rst_n``,     166    M4     over the north strip, from north to south
       ``core_clk``, ``test_mode``, ``scan_en``,                     in this order
       ``scan_clk``, ``scan_in``, ``scan_out``
=====  ==============================================  =====  =====  ==============================================

The east edge has no pins. The abstract blocks every layer from M1 to M9
over the whole outline, so chip routing must not cross the block.

3. Clocks
=========

3.1 Clocks at the pins
----------------------

The block has the clocks below. In the functional mode the four kinds are
asynchronous to each other, and the eight lane clocks are asynchronous to
one another too.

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
is held low. In the shift mode both are 1, a multiplexer at the root of
every domain selects ``scan_clk``, and the functional clocks must be
stopped.

3.2 Insertion delay
-------------------

The block's own trees run from each clock pin to its registers. The table
gives the propagated arrival at the registers on extracted wires without
derates. The ranges are from the
flow's reports (``build/top/final/figures_SS.txt`` and ``_FF.txt``,
``build/lane/final/figures_SS.txt`` and ``_FF.txt``), which drive each
clock pin by a ``BUFx4_ASAP7_75t_R``. The means are from
``make check-integration-sdc``, which starts from an ideal edge at the pin.
The flow's own means, which include that buffer, are 4.6 to 14.8 ps
higher, so a mean in the table can lie below its range.

=============================================  ==================  ==================  =====================
Segment                                        SS range (ps)       FF range (ps)       Mean SS / FF (ps)
=============================================  ==================  ==================  =====================
``core_clk`` pin to top registers              414.9 to 457.6      257.0 to 295.8      418.9 / 267.2
``core_clk`` pin to lane ``core_clk`` pins     238.4 to 249.4      154.8 to 165.0
``core_clk`` pin to lane registers             379.0 to 415.9      239.8 to 268.1
``hclk`` pin to AHB registers                  146.6 to 156.2      80.0 to 82.1        134.6 / 75.0
``scan_clk`` pin to chain flops                                                        430.1 / 275.8
``lane_clkK`` pin to lane registers            120.8 to 166.7      64.3 to 92.2
=============================================  ==================  ==================  =====================

``make check-clocks``, which also starts from an ideal edge at the pin,
gives the ``core_clk`` insertion across all levels as at most 456.8 ps at
SS against the specification's 600 ps, and the skew across the top's and
the lanes' registers as 70.5 ps at SS and 54.1 ps at FF against 100 ps.
The ``lane_clkK`` insertion is at most 166.0 ps against 350 ps.

3.3 Skew budget of the chip tree
--------------------------------

The output bus and the AHB budgets count from the mean arrival of
``core_clk`` and ``hclk`` at the block's registers, not from the pin.
The chip's ``core_clk`` tree must therefore clock the channelizer's capture
flops at the block pin's arrival plus the block's mean insertion (418.9 ps
at SS, 267.2 ps at FF). Any difference between that arrival
and the channelizer's flops is skew, and it comes out of the 591 ps that the
block leaves outside (section 4). The spread of the block's own registers
(42.7 ps at SS, 38.8 ps at FF) is already inside the block's budget.
The same holds for ``hclk`` and the 1.1 ns outside on each AHB side.

The sample words are timed against ``lane_clkK`` at the pin, so the lane
clocks need no balancing against ``core_clk`` or each other. The board and
package must keep each ``laneK_data`` and ``laneK_marker`` between 60 and
340 ps after its ``lane_clkK`` edge at the pin.

4. Port timing
==============

The budgets of the specification are listed below, with the delays that
``constraints/orr_top_integration.sdc`` sets against each clock at the pin.
Budgets that count from the mean register arrival are moved to the pin by
the insertion of section 3.2, so they differ by corner.

==========================================  =========  ======================  ============================  ============================
Ports                                       Clock      Budget outside          At the pin, SS (ps)           At the pin, FF (ps)
==========================================  =========  ======================  ============================  ============================
``laneK_data``, ``laneK_marker``            lane_clkK  340 ps max, 60 ps min   input 340 max, 60 min         input 340 max, 60 min
``out_sample``, ``out_overrange``,          core_clk   591 ps max (65%),       output 171.95 max,            output 323.65 max,
``out_valid``                                          0 min, from registers   -418.9 min                    -267.2 min
``hsel``, ``haddr``, ``htrans``,            hclk       1.1 ns max, 0 min,      input 1234.6 max, 134.6 min   input 1175.0 max, 75.0 min
``hwrite``, ``hsize``, ``hburst``,                     from registers
``hprot``, ``hwdata``, ``hready``,
``hresetn``
``hrdata``, ``hreadyout``, ``hresp``        hclk       1.1 ns max, 0 min,      output 965.4 max, -134.6 min  output 1025.0 max, -75.0 min
                                                       from registers
``scan_in``, shift mode                     scan_clk   5 ns max, 0 min,        input 5430.1 max, 430.1 min   input 5275.8 max, 275.8 min
                                                       from registers
``scan_out``, shift mode                    scan_clk   5 ns max, 0 min,        output 4569.9 max, -430.1     output 4724.2 max, -275.8
                                                       from registers          min                           min
``laneK_trim``                              none       700 ps wire bound       no hold                       no hold
``core_rst_n``, ``laneK_rst_n``             none       700 ps wire bound       no hold                       no hold
==========================================  =========  ======================  ============================  ============================

The trim codes drive the analog delay lines of the front end, which follow
them at their own pace, so only their wires are bounded. The asynchronous
resets are released through synchronizers inside the block. ``hresetn`` is
released synchronously to ``hclk`` and is timed as an AHB input.

``constraints/orr_top_integration.sdc`` holds these constraints with the
clocks and the asynchronous clock groups of both modes. It reads the Tcl
variables ``::orr_mode`` (``func`` or ``shift``) and ``::orr_corner``
(``SS`` or ``FF``), which default to ``func`` and ``SS``. It sets no
derate, driving cell or load, which belong to the chip. Every exception in
it carries its reason. ``make check-integration-sdc`` reads it in both
modes at SS and FF on the final top and fails on any error, any object that
matches nothing, or an insertion figure more than 5 ps off the measured
mean. It is a step of ``make signoff``. It passes with the worst slacks
below, which are taken with ideal port transitions and no derate.

=====  ======  ================  ===============
Mode   Corner  Setup slack (ps)  Hold slack (ps)
=====  ======  ================  ===============
func   SS      +64.0             +34.3
func   FF      +159.3            +15.2
shift  SS      +4162.1           +34.3
shift  FF      +4543.7           +15.2
=====  ======  ================  ===============

5. Resets
=========

Each clock domain has its own active-low reset, so each can be reset alone.
The minimum lengths below are those of the specification, section 3.2.

=============  ======  ======================================  ====================  =====================================
Reset          Edge    Assertion and release                   Minimum length        Clears
=============  ======  ======================================  ====================  =====================================
core_rst_n     west    asynchronous, released through a        16 core_clk cycles    top core logic, every lane's core
                       synchronizer at the top                                       side, estimators, snapshot slots
laneK_rst_n    south   asynchronous, released through a        8 lane_clkK cycles    capture and write side of lane K's
                       synchronizer in lane K                                        elastic buffer
hresetn        west    released synchronously to hclk          4 hclk cycles         AHB slave and its register file
=============  ======  ======================================  ====================  =====================================

At power-up every reset is asserted with its clock running, for at least its
minimum length. ``hresetn`` is then released synchronously to ``hclk``, and
the slave accepts a transfer in the first ``hclk`` cycle after the release.
``core_rst_n`` and the lane resets may be released in any order.
``core_rst_n`` reaches all eight lanes as a registered signal of equal
latency, so every lane leaves reset in the same core cycle. Once all lanes
have seen a marker, ``out_valid`` rises 32 core cycles after the marked
cycle (specification, section 5.1).

A reset of one domain alone has the effects given in the specification,
section 10. A lane reset drops ``out_valid`` until the block has realigned,
a core reset answers core-domain AHB accesses with ERROR until the core
side is up again, and an ``hresetn`` in the address phase or in the first
two data-phase cycles of a core-domain access may drop that access. While
``test_mode`` is 1 every reset synchronizer output is held inactive.

6. Output to the channelizer
============================

The output word and its coding are given in the specification, section 5.4.
Every core cycle with ``out_valid`` at 1 carries 16 new samples in sub-ADC
order, and there is no backpressure, so each word must be taken in its own
cycle. A clipped sample that is not replaced leaves at the full-scale code
of its side with its ``out_overrange`` bit set, and a replaced sample has
the bit at 0. While ``out_valid`` is 0 the samples and flags are 0.

7. Supply
=========

The block's supply pins are its M9 straps (1.6 um wide, a VDD and VSS pair
every 10.8 um, 38 of each net). The bumps form a VDD and VSS
checkerboard at a 30 um pitch with 16 um pads, centred on the die, and every
M9 strap under a pad is fed by its bump. ``make ir-top`` writes the bump
places and feed points to ``build/top/ir/bumps.json`` and
``build/top/ir/sources.toml``. ``doc/floorplan.rst`` section 8 derives the
pitch.

The specification's 3% static drop is shared as 2% for the top grid and 1%
inside each lane, because the two drops add. The chip's own grid and
package drop come on top of these. The feed points in
``signoff/orr_top.toml`` are those that ``make ir-top`` writes for the
placed die. The table gives them with the static drop that sign-off
computes at TT and 0.7 V from the workload's activity, with ideal supplies
at the feed points.

==============================  ====================================================
Item                            Value
==============================  ====================================================
Bumps                           14 columns by 4 rows, 28 VDD and 28 VSS
Feed points                     44 VDD, 40 VSS
Block power at TT               83.6 mW
Static drop, top                1.18% (VSS), 0.93% (VDD), against 2%
Static drop, lane               0.31% (VDD), 0.26% (VSS), against 1%
==============================  ====================================================

The block power is taken from the power report of the top's whole sign-off
run, on the bench's ``workload`` run in the functional mode, and is made up
as below. Sign-off counts each lane at the power of its own run and adds
5 mW for each SRAM to the SRAM's Liberty power, the figure of the
specification's static drop budget. That allowance is fixed, so the part
that design can move is 63.60 mW.

==========================  ==========  ======================================
Part                        Power (mW)  Contents
==========================  ==========  ======================================
Eight lanes                 38.74       4.84 each
Top cells and SRAM Liberty  24.86       flip-flops 6.84, clock tree 2.93,
                                        SRAM Liberty 12.35
SRAM allowance              20.00       5 mW for each of the four SRAMs
Block                       83.60       63.60 without the allowance
==========================  ==========  ======================================

8. Scan
=======

Each level's scan flops are shared out in chains of equal length. A chain
holds one clock domain's flops and, where it passes into the next domain,
a negative-level lockup latch (``DLLx1_ASAP7_75t_R``) clocked by the last
flop's clock and placed beside it, so that a skew of either sign up to half
the shift period between the two trees cannot lose or double a bit. The
chains use the bits of ``scan_in`` and ``scan_out`` below. The lengths are
those of lane run L27 and top run T46, which ``make check-scan`` traces and
shifts on the routed netlists, and every scan flop of both levels is on a
chain.

========================  ===========  ==========================  ===========  ==================
Bit of scan_in/scan_out   Level        Domains                     Flops        Lockup latch
========================  ===========  ==========================  ===========  ==================
2K                        lane K       lane_clkK, then core_clk    1,175        ``scan_lockup_0``
2K+1                      lane K       core_clk                    1,175        none
16                        top          hclk, then core_clk         1,130        ``scan_lockup_16``
17                        top          core_clk                    1,130        none
18 to 22                  top          core_clk                    1,129        none
========================  ===========  ==========================  ===========  ==================

In the shift mode ``test_mode`` and ``scan_en`` are 1, the functional clocks
are stopped, the functional inputs are held steady and the resets are
released. ``scan_in`` and ``scan_out`` have half the 10 ns shift period
outside the block, counted from the mean ``scan_clk`` arrival at the chain
flops (section 4). The scan flops have only an inverted output, and every
stage feeds it to the next scan input, so a bit that passes a chain of N
flops leaves inverted N times. The latch adds no shift cycle. The chains are
stitched by location after global placement, so their order and length
change with the placement and are read from the routed netlist. The longest
chain takes 1,175 shift cycles, or 11.75 us at the 10 ns shift period, to
load or unload, and the 23 chains shift in parallel. In release 1.2 the top's
``core_clk`` chain took 7,653 cycles (76.5 us). No chain ends on the first
stage of a synchronizer.

In the functional mode the latch's path into the next domain joins two
asynchronous clocks while ``scan_en`` holds the flop on its functional
input. It is bounded to 700 ps with no hold check, as the crossings are
(``constraints/orr_lane_func.sdc``, and the ``hclk`` to ``core_clk`` bound of
``constraints/orr_top_func.sdc``).

9. Registers
============

The AHB-Lite slave decodes the address map of the interface document,
section 3. The top registers are listed in its section 4 and the 64 word
registers of each lane in section 5. Section 6 gives the outcome where
requests meet on one address or resource.

10. Hand-off views
==================

10.1 Building the views
-----------------------

``make views`` copies and writes the views below into ``build/views``. It
reads the final databases as they stand and starts no flow stage, so
``make lane`` and ``make top`` must have run first. Each level's views are
rebuilt when the content of its databases changes.

=============  ================================================  ================================================
View           ``build/views/orr_lane/``                         ``build/views/orr_top/``
=============  ================================================  ================================================
GDS            ``orr_lane.gds``                                  ``orr_top.gds``, with the lanes' layout merged
LEF            ``orr_lane.lef``                                  ``orr_top.lef``
Liberty        ``func/orr_lane_{SS,TT,FF}.lib``,                 ``func/orr_top_{SS,TT,FF}.lib``,
               ``shift/orr_lane_{SS,TT,FF}.lib``                 ``shift/orr_top_{SS,TT,FF}.lib``
Netlist        ``orr_lane.v``                                    ``orr_top.v``
SPEF           ``orr_lane_{SS,TT,FF}.spef``                      ``orr_top_{SS,TT,FF}.spef``
SDC            ``orr_lane_func.sdc``, ``orr_lane_shift.sdc``     ``orr_top_func.sdc``, ``orr_top_shift.sdc``,
                                                                 ``orr_top_integration.sdc``
=============  ================================================  ================================================

The routed netlists carry the scan chains, the clock trees and the repair
buffers. The lane folder also holds ``orr_lane_{SS,TT,FF}.lib``, the view
with both modes' arcs that the top is timed with. The top's Liberty views
are written by ``flow/top/abstract.tcl``, one session for each corner and
mode, from the top's SDC without its driving cells, with the top's wires
extracted in that session and the lanes and SRAMs by their Liberty views.
The LEF is written from the routed top at SS. The block SDC files source
the sign-off command's procedures (``/opt/signoff/sdc.tcl``) for
``at_mean_arrival``; the integration SDC needs nothing beside itself.

The make targets and their run times with 4 threads, beside a sign-off
run, are listed below.

==============================  ===========  ==============================================================
Target                          Time         Result
==============================  ===========  ==============================================================
``make views``                  54 s         every view above
``make check-integration-sdc``  8 s          the integration SDC read in both modes at SS and FF
``make views-compare``          10 min       section 10.3, two flat sessions of 4 to 5 min each
``make views-commit``           seconds      LEF and Liberty of both levels copied into ``views/``
==============================  ===========  ==============================================================

10.2 Committed views
--------------------

The LEF and Liberty of both levels are kept in ``views/orr_lane`` and
``views/orr_top``, and the first line of each names ``make views``. Sign-off
holds them equal to the views just built (``[[rebuilt]]`` in
``signoff/orr_lane.toml`` and ``signoff/orr_top.toml``), so they must be
renewed after every final layout by ``make views views-commit``. GDS,
netlists and SPEF are not committed.

10.3 Liberty against flat timing
--------------------------------

``make views-compare`` times the ports of the top's functional view in a
wrapper, and the flat netlists of the top and all eight lanes with their
extracted wires, from the same constraints. Every port delay is 0 against
its clock at the pin, with 5% derate, no uncertainty and ideal input
transitions. An input's figure is its setup or hold time at the pin, an
output's its latest or earliest delay from the clock pin. The table gives,
in ps, the worst figure of each group from the view and from flat timing,
and the largest difference of one port, view less flat. It is written to
``build/views/compare/table.rst``. The target fails when the view of any
port stands more than 5 ps off flat timing on the unsafe side (less setup
or hold time at an input, a shorter latest or a longer earliest delay at an
output), or when a port is timed in one source alone. It is a step of
``make signoff``.

==================================  =================  ========  ========  ========  ========  ========  ========
Ports                               Figure             SS lib    SS flat   Diff      FF lib    FF flat   Diff
==================================  =================  ========  ========  ========  ========  ========  ========
``laneK_data``, ``laneK_marker``    setup                 115.2     115.3      -0.1      66.7      66.7      +0.1
``laneK_data``, ``laneK_marker``    hold                  -36.7     -35.4      -1.3     -16.5     -16.0      -0.5
AHB inputs                          setup                 646.0     636.6     +14.1     289.4     285.0      +6.5
AHB inputs                          hold                   77.3      77.7     +11.4      47.2      47.3      +4.9
``out_*``                           clock to out          672.6     673.2      -1.0     420.9     421.0      +0.3
``out_*``                           clock to out, min     505.9     506.0      -0.6     309.5     309.6      -0.3
AHB outputs                         clock to out          403.2     403.2      -0.3     193.9     193.8      +0.1
AHB outputs                         clock to out, min     272.5     272.5      +0.1     142.3     142.3      -0.1
==================================  =================  ========  ========  ========  ========  ========  ========

Every one of the 200 lane ports, 72 timed AHB inputs, 209 output bus ports
and 34 AHB outputs was compared (``hburst``, ``hprot`` and ``htrans[0]`` are
not read). The view follows flat timing within 1.0 ps on all outputs
(``out_sample[122]`` at SS, where the view's latest delay is the shorter)
and within 0.1 ps on the lane setup. On the AHB inputs it asks up to 14.1 ps
more setup than flat timing (``haddr[12]`` at SS) and up to 11.4 ps more
hold (``hresetn`` at SS), which errs on the safe side, and asks at most
0.4 ps less hold. On the lane inputs it asks up to 1.3 ps less hold
(``lane0_data[16]`` at SS). That error is on the unsafe side, but the worst
hold time of flat timing, -16.0 ps at FF, lies 76.0 ps below the 60 ps
minimum delay of section 4.

The view's setup and hold checks already hold the block's 5% derate, and
its delay arcs are nominal, so the chip must time the view with the same
5% derate that the block's constraints apply. Without it, the view's latest
output delays read about 5% short of flat timing and its earliest about 5%
long.

11. Estimates and limits
========================

The figures and views above rest on the following, and are marked as
estimates where they do.

* The SRAM has only a typical view, used at every corner with a 10% derate
  on its delays. The paths into and out of the SRAMs, the hold at their
  inputs, their power and with it the static drop of section 7, and every
  top view figure at SS and FF that passes an SRAM are estimates. The kit's
  layout of this SRAM is an empty cell, so the block's GDS holds no SRAM
  layout, and DRC and LVS treat it as a black box.
* The top's views leave out the exceptions with ``-to`` or ``-through``
  (the trim and scan output bounds), which the router reports while writing
  them. The chip must apply those of the integration SDC.
* In each Liberty view the early figures stand in the timing groups that
  carry an ``sdf_cond``, next to the late ones. A reader that ignores that
  convention sees only one of the two.
* The top's views at SS and FF time the lanes by the lanes' own views, so a
  path inside a lane appears only through its ports.

12. Open items
==============

The items below remain open on lane run L27 and top run T46 (release 1.3).
The lane's sign-off passes, and the first item keeps the top's sign-off open
on its electrical and extraction checks.

* The south ports lie straight on the pins of their lanes, with the two M3
  pin shapes overlapping on the die edge and no wire between. Sign-off's
  port buffer check reads the lane as a macro and counts 336 of these
  ports as having no buffer, although the lane's own port buffer stands
  behind each pin. Its extraction finds no parasitics on the 344 south
  port nets, which carry no wire. Both results are entered in
  ``signoff/pending`` as limits of the checks.
* Release 1.3 widened the lane's north input window (run record 031): the
  inputs count 25 ps outside the lane for hold in both modes and half the
  scan period outside in the shift mode. Their least hold at FF is 13.9 ps
  and their narrowest window 41.4 ps in the lane's own timing, and flat
  timing puts every north input inside those budgets (``make check-flat``).
  A chip that launches these inputs sooner than 25 ps after the lane's mean
  register clock at FF breaks the budget.
* The SRAM has only a typical view (section 11), so every figure at SS and
  FF through an SRAM remains an estimate.
* The lane's view holds the arcs of both modes. A timer that counts
  unclocked checks as unconstrained endpoints therefore reports 912 of them
  in the functional mode (``make check-integration-sdc``). They are the
  ``scan_clk`` checks at the lanes' input pins, which have no clock in that
  mode because ``scan_clk`` is held at 0. Sign-off's check that every
  endpoint is constrained passes.
