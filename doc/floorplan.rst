.. ===========================================================================
.. floorplan.rst    ORR floorplan, power and clock plan
.. ===========================================================================

===========================
ORR floorplan and clocking
===========================

1. Die
======

The ORR die is a rectangle of 444.312 by 117.99 um. Eight copies of the lane
partition ``orr_lane`` stand in a row along the south edge in lane order 0
to 7, with the sub-ADC pins on their south sides, on 2.16 um of rows that
hold the south port buffers. The north strip above them holds the top
logic, the four snapshot SRAMs and the output registers, and the output bus
leaves the north edge in lane order. AHB, resets, scan and ``core_clk``
enter on the west edge.

Each figure below names the run that produced it. Runs are listed in
``runs/README.rst``, and section 12 gives the file that holds each figure.
The main figures of the routed layout (lane run L10, top run T16 of commit
47c619b) are listed below.

=======================  ============================================  =====
Item                     Value                                         Run
=======================  ============================================  =====
Die                      444.312 x 117.99 um, aspect 3.77:1            T16
Lane outline             47.088 x 65.61 um, 57.9% by synthesis         L10
Lane row                 origins at y = 2.7 um, pitch 55.296 um        T16
Channels                 8.208 um (limit 12 um)                        T16
North strip              443.232 x 49.14 um from y = 68.31 um          T16
Strip utilization        45.5% by synthesis, 52.0% placed              T16
SRAMs                    four ``fakeram7_64x256``, upright,            T16
                         y = 69.936 um
Static drop, top grid    1.15% (limit 2%)                              T16
=======================  ============================================  =====

Two figures miss the plan. The strip is 45.5% full against 53%, because the
SRAMs stand upright (section 3), and the lanes sit 2.7 um above the die
edge instead of abutting it (section 4). ``make check-channels`` fails on
both.

2. Lane outline
===============

2.1 Area
--------

The lane outline is derived by ``scripts/floorplan_lane.py`` from the
synthesized netlist. Every flop is counted at the area of its scan twin,
because the flops are swapped to scan flops after the floorplan. The core
area is the cell area at the 58% utilization target.

=================================  ==============  =====
Quantity                           Value           Run
=================================  ==============  =====
Cells at synthesis                 9,846           L10
Flops (counted as scan flops)      2,326           L10
Cell area with scan flops          1,651.6 um2     L10
Core area at 58%                   2,847.5 um2     L10
=================================  ==============  =====

2.2 Width from the 4:1 die
--------------------------

The lane width is chosen so that the whole die comes out at 4:1. With ``w``
and ``h`` the lane's die width and height in um, the die and the lane core
must satisfy

::

    die width  = 8 x (w + 8.0) + 2 x 0.54
    die height = h + 43.0 + 2.16 + 2 x 0.54
    die width  = 4 x die height
    (w - 2 x 1.08) x (h - 2 x 1.08) = 2,847.5

where 8.0 um is the planned channel, 43.0 um the planned north strip, 2.16 um
the rows under the lanes, 0.54 um the top's core margin and 1.08 um the
lane's. The solution is w = 47.48 um. The width is rounded down to the
0.432 um grid, which is a multiple of both the 0.054 um site and the 0.048 um
M4 and M5 track pitch, so that every lane origin and pin lands on the same
tracks. Rounding down keeps the strip at least as full as planned. The core
height then follows from the core area in whole rows of 0.27 um.

=================================  ====================================  =====
Quantity                           Value                                 Run
=================================  ====================================  =====
Width for a 4:1 die                47.48 um                              L10
Die width on the 0.432 um grid     47.088 um (109 steps)                 L10
Core width                         44.928 um                             L10
Core height                        2,847.5 / 44.928 = 63.38 um,          L10
                                   rounded up to 235 rows = 63.45 um
Die height                         65.61 um                              L10
Utilization                        1,651.6 / (44.928 x 63.45) = 57.9%    L10
Utilization placed                 62.4% (11,202 cells)                  L10
=================================  ====================================  =====

The placed figure includes the clock tree, the hold delay cells and the
port buffers. The derivation assumes the planned strip of 43.0 um, so the
built die, with its 49.14 um strip, comes out at 3.77:1 (section 4).
The first outline (51.84 by 58.32 um, runs L3 to L5) had the same area in a squarer
shape and gave a die of 4.62:1 with the strip 48% full. Record
``runs/003_lane_aspect.rst`` describes the change.

3. North strip
==============

The strip height is set by the SRAM column. Each SRAM stands upright, so it
is 46.8 um tall, with its pin edge (all pins on one edge, on M4) facing west
for SRAMs 0 and 1 and east for SRAMs 2 and 3. Below it 1.62 um of rows are
kept free of placement for routing, and 0.54 um close the column above it.
The strip takes the taller of the column and the height that the 53% target
asks for, in whole rows.

The plan turned each SRAM so that its pin edge faced the lanes, which made
it 33.25 um tall. Turned, its M4 pins lie on a horizontal edge inside the
macro's M4 obstruction, and the router finds no access point for any of the
2,084 pins (DRT-0073, run T12), also with the pins on M4 and M5 tracks and
with vias in the pins. Upright, the pins lie on vertical M4 tracks and are
reached. With the pin edges facing the die centre global routing overflowed
811 gcells, and facing away from it 107, so the pin edges face away (run
T13). The hold buffers of the SRAM inputs (801 after the routed repair) are
placed in the rows beside the pin edges.

====================================  ==================================================  =====
Quantity                              Value                                               Run
====================================  ==================================================  =====
Top cells at synthesis (own)          23,785 cells, 3,686.4 um2                           T16
SRAM area                             4 x 33.25 x 46.8 = 6,224.4 um2                      T16
Strip width (top core width)          443.232 um                                          T16
Height by the SRAM column             1.62 + 46.8 + 0.54 = 48.96 um                       T16
Height by 53% utilization             (3,686.4 + 6,224.4) / (0.53 x 443.232) = 42.19 um   T16
Strip height                          182 rows = 49.14 um                                 T16
Utilization by synthesis              9,910.8 / (443.232 x 49.14) = 45.5%                 T16
Utilization placed                    52.0%                                               T16
====================================  ==================================================  =====

The column is 6.8 um taller than the 53% height, so the strip comes out
7.5 points under its target, and this is listed as a miss. With turned SRAMs
the column was 42.87 um and the strip 52.1% full (run T10), but that layout
cannot be routed. The placed figure includes the port buffers, the scan
flops, the clock tree and the timing repair.

4. Die size and aspect
======================

The die width is made of the lane row and its margins. The ends are half a
channel, rounded up to the 0.432 um grid, and the core width is rounded up to
the same grid, which leaves the west end a little wider than the east end.

=========================  ============
Part (west to east)        Width (um)
=========================  ============
Core margin                0.54
West end                   4.644
Eight lanes                376.704
Seven channels             57.456
East end                   4.428
Core margin                0.54
Die width                  444.312
=========================  ============

The die height is made of the rows under the lanes, the lanes and the strip.

=========================  ============
Part (south to north)      Height (um)
=========================  ============
Core margin                0.54
Rows under the lanes       2.16
Lanes                      65.61
North strip                49.14
Core margin                0.54
Die height                 117.99
=========================  ============

The die is 3.77:1 and has an area of 52,424 um2 (run T16). It was 3.99:1
with turned SRAMs (run T10), and the upright SRAM column adds 6.2 um of
height. The rows under the lanes hold the buffers of the south ports,
which sign-off wants on every port, so the lanes sit 2.7 um above the die
edge and 2.16 um above the lowest row instead of abutting the south edge.
This is listed as a miss.

5. Channels
===========

The lane pitch is the lane width plus the planned 8 um channel, rounded up to
the 0.432 um grid. This gives 55.296 um (128 steps) and a channel of
8.208 um between every pair of lanes, against the limit of 12 um. The rows
in the band of the lanes are closed to placement apart from their end caps,
so the channels carry routing only and the repeaters of long nets stand in
the strip. The lane abstract blocks M1 to M5 over the whole block, so top
signals cross the lanes on M6 and M7. ``scripts/top_check_floorplan.py``
(in ``make top``) and ``scripts/check_channels.py`` check the widths, the
lane order and the orientations.

6. Pin plan
===========

6.1 Lane
--------

Every lane pin is on M3 at the die edge. On each edge the clock pin sits at
the middle (x = 23.544 um), so that the root of its tree is central, and the
other groups are spread evenly west and east of it, every bus from bit 0 at
the west. The north groups follow the strip, with the register bus and the
snapshot beats on the side of the AHB block. The south groups keep each
sub-ADC's word and trim together.

=============  =====  =======================================  ==========  ===============================================
Edge           Pins   West of the clock pin                    Centre      East of the clock pin
=============  =====  =======================================  ==========  ===============================================
North          201    ``scan_clk``, ``scan_en``,               core_clk    ``frz_req``, ``frz_hold``, ``smp_valid``,
                      ``test_mode``, ``scan_in``,                          ``smp_marker``, ``smp_clip``, ``smp_data``,
                      ``scan_out``, ``reg_*``, ``snap_*``,                 ``nbr_data``
                      ``core_rst_n``
South          43     ``trim_code[7:0]``,                      lane_clk    ``lane_rst_n``, ``lane_data[23:12]``,
                      ``lane_data[11:0]``, ``lane_marker``                 ``trim_code[15:8]``
=============  =====  =======================================  ==========  ===============================================

6.2 Top
-------

The top ports are placed by ``flow/top/pins.tcl`` from the lane origins of
the floorplan. Every south port lies directly under the lane pin that it
reaches, on that pin's track and layer, so the sample word and the forwarded
clock enter the lane without a detour.

=====  =============================================  =====  =====  ==============================================
Edge   Ports                                          Pins   Layer  Placement
=====  =============================================  =====  =====  ==============================================
South  ``lane_clkK``, ``laneK_rst_n``,                344    M3     under the pin of lane K that each reaches
       ``laneK_data``, ``laneK_marker``,
       ``laneK_trim``
North  ``out_sample``, ``out_overrange``,             209    M5     26 slots across the width of lane K: sample
       ``out_valid``                                                2K (12 bits, then its overrange flag), then
                                                                    sample 2K+1, and ``out_valid`` at the centre
West   ``hclk``, AHB, ``hresetn``, ``core_rst_n``,    156    M4     north to south in this order, over the strip
       ``core_clk``, ``test_mode``, ``scan_en``,                    (y = 116.46 to 69.32 um)
       ``scan_clk``, ``scan_in``, ``scan_out``
=====  =============================================  =====  =====  ==============================================

7. Macro placement
==================

``flow/top/macros.tcl`` places the lanes and SRAMs at the origins that
``scripts/floorplan_top.py`` derives. Every lane has the same orientation, so
every copy has the same clock and port timing. SRAM ``j`` is centred over
lanes ``2j`` and ``2j+1``, whose snapshot beats it stores, on the M4 track
grid. It stands upright with its pin edge away from the die centre, so
SRAMs 0 and 1 face west and SRAMs 2 and 3 are mirrored to face east.

===================================  ===================  ======  ====================  ======================================  =====
Instance                             Master               Orient  Pin edge              Origin (um)                             Run
===================================  ===================  ======  ====================  ======================================  =====
``u_lane0`` to ``u_lane7``           ``orr_lane``         R0      north and south       x = 5.184 + 55.296 K, y = 2.7           T16
``u_snap.g_ram[0].u_ram.u_macro``    ``fakeram7_64x256``  R0      west                  (39.744, 69.936), over lanes 0 and 1    T16
``u_snap.g_ram[1].u_ram.u_macro``    ``fakeram7_64x256``  R0      west                  (150.336, 69.936), over lanes 2 and 3   T16
``u_snap.g_ram[2].u_ram.u_macro``    ``fakeram7_64x256``  MY      east                  (260.928, 69.936), over lanes 4 and 5   T16
``u_snap.g_ram[3].u_ram.u_macro``    ``fakeram7_64x256``  MY      east                  (371.52, 69.936), over lanes 6 and 7    T16
===================================  ===================  ======  ====================  ======================================  =====

The flops of the freeze register (``u_freeze``) are fixed by
``flow/top/place.tcl`` at the die centre (x = 222.2 um), two rows above the
lane band. The register ORs a request from every lane and returns the freeze
to all of them with a fixed latency, so it must sit where the farthest lane
is half the die away. Without this the placer had put it at x = 138 um
(run T6). The other top cells are placed by the timing-driven placer.

8. Power plan
=============

8.1 Lane grid
-------------

The lane grid has M1 rails along the rows, repeated on M2, and vertical M5
straps. The M5 straps are the partition's supply pins in its abstract, where
the top's M6 straps land.

=====  ==========  ===========  ==========  ==============================
Layer  Direction   Width (um)   Pitch (um)  Use
=====  ==========  ===========  ==========  ==============================
M1     horizontal  0.018        0.54        cell rails
M2     horizontal  0.018        0.54        rails repeated, via stacks to M5
M5     vertical    0.12         5.4         VDD and VSS 0.072 um apart,
                                            supply pins
=====  ==========  ===========  ==========  ==============================

8.2 Top grid
------------

The top has rails in the strip and the channels, straps on M5 to M7 and a
mesh on M8 and M9 over the whole die. The lanes are joined by M5 to M6 vias
over each lane. The SRAMs stand upright, so their M4 supply pins run east
and west under the M5 straps and are joined there. The wide straps get a larger
via cut pitch between M6 and M7 and between M8 and M9, as the kit's via
spacing rules need.

=====  ==========  ===========  ==========  ==============================
Layer  Direction   Width (um)   Pitch (um)  Use
=====  ==========  ===========  ==========  ==============================
M1     horizontal  0.018        0.54        cell rails
M2     horizontal  0.018        0.54        rails repeated
M5     vertical    0.12         2.16        straps
M6     horizontal  0.288        4.32        straps, lane and SRAM pins
M7     vertical    0.544        8.64        straps
M8     horizontal  1.6          10.8        mesh, supply only
M9     vertical    1.6          10.8        mesh, bump landing
=====  ==========  ===========  ==========  ==============================

8.3 Bumps and static drop
-------------------------

The 3% static drop is shared as 1% inside the lane and 2% at the top,
because the two drops add. The bumps alternate VDD and VSS in a checkerboard
at a 30 um pitch with 16 um pads, as many as fit, centred on the die. On the
die of run T16 this is 15 columns by 4 rows, 30 bumps of each net, at
x = 12.156 + 30 i and y = 13.995 + 30 j um, with VDD where i + j is even.
Each bump feeds every M9 strap of its own net under its pad, which gives 48
VDD and 46 VSS feed points. ``make ir-top`` writes them to
``build/top/ir/sources.toml``.

The drop was first computed by ``flow/top/ir.tcl`` on the placed grid at
TT and 0.7 V, with 10 mW for each lane, 5 mW for each SRAM and 20 mW for
the top's own cells spread by area. These 120 mW on 0.0495 mm2 are
2.4 W/mm2, or 171 mA from 30 VDD bumps (5.7 mA a bump). The pitch was chosen
from the runs below on the die of run T10.

===========  =====  ==========  ==========
Pitch (um)   Bumps  VDD drop    VSS drop
===========  =====  ==========  ==========
30           60     0.86%       0.89%
34           39     1.53%       1.56%
36           36     1.65%       1.63%
40           33     1.44%       1.82%
===========  =====  ==========  ==========

Above 30 um the drop depends on whether one or two straps of the bump's net
fall under its pad, so it does not rise steadily with the pitch. On the
routed layout sign-off computes the drop from the workload's activity. The
top reads 1.15% with the bump points of the final die (commit 47c619b), and
each lane 0.18% inside its own grid (run L10), against shares of 2% and 1%.

9. Clock plan
=============

9.1 Structure
-------------

Every clock domain root has a clock multiplexer that selects ``scan_clk``
while ``test_mode`` is 1, so the shift mode uses the functional trees.

``core_clk`` enters on the west edge. A buffered trunk runs from its root to
the die centre, and a mirrored tree runs from there to the eight lane
``core_clk`` pins (the middle of each lane's north edge) and to the top's own
leaf clusters, so that lanes 0 and 7 share as much clock path as possible.
Inside the lane the root multiplexer is moved beside its pin, and the tree
is built to a skew bound of 25 ps (the 35 ps budget less room for routing),
a 60 ps slew bound and SLVT buffers, which keep the insertion near 140 ps at
SS. The multiplexer is rebuilt from the OA222 that synthesis makes into an
AO22, so that each clock passes one arc. The flops behind the north ports
are SLVT.

Each ``lane_clkK`` enters under its lane and goes straight to the middle of
the lane's south edge. Inside the lane a balanced tree clocks the write side
of the elastic buffer. The flops that capture ``lane_data`` and
``lane_marker`` get their own buffer straight from the multiplexer, ahead of
the balanced tree, so their insertion is short and their hold delay cells
stay small at both corners.

``hclk`` enters on the west edge and clocks only the AHB block at the west
end (124 flops, run T10). It has no insertion target.

9.2 Budgets
-----------

The clock targets are split between the levels as below. Skew and insertion
are measured at each corner from propagated arrivals without derates, by
``make check-clocks`` (``scripts/clock_report.tcl``).

==========  ==========================================  ==========  ===========  ==============================
Clock       Segment                                     Insertion   Skew         Measured at SS (FF)
==========  ==========================================  ==========  ===========  ==============================
core_clk    top pin to the eight lane pins              350 ps      15 ps        275 to 285 ps, 10.5 ps
                                                                                 (197 to 204 ps, 7.6 ps)
core_clk    lane pin to lane registers                  200 ps      35 ps        124 to 143 ps, 19 ps
                                                                                 (75 to 86 ps, 11 ps)
core_clk    top pin to any register, all levels         600 ps      100 ps       365 to 429 ps, 64 ps
                                                                                 (241 to 291 ps, 50 ps)
lane_clk    lane pin to lane registers                  350 ps      80 ps        54 to 80 ps, 26 ps
                                                                                 (33 to 46 ps, 13 ps)
==========  ==========================================  ==========  ===========  ==============================

The lane figures are from run L10 and the others from commit 47c619b. The
top's own registers see 365 to 413 ps at SS, balanced to the lane registers
(399 to 428 ps) by the tree builder and pad buffers at the die centre.
The top tree and the lane tree add up to 350 + 200 = 550 ps, and the top's
own registers are balanced to the same total, which leaves 50 ps of the
600 ps target. Two lane registers differ by at most 15 + 35 = 50 ps, so the
100 ps target across all levels keeps 50 ps for the top's own registers. The
5% derate on the clock path that two registers do not share (up to about
45 ps) is carried in the timing budgets of section 10 as part of the slack,
not in the skew.

10. Timing budgets
==================

All budgets are at SS, 0.63 V and 100 C with 5% OCV, setup uncertainty of
30 ps on ``core_clk`` and ``lane_clk`` and 75 ps on ``hclk``, and a
``core_clk`` skew of up to 100 ps between any two registers. The period at
1.1 GHz is 909 ps.

==========================================  =============================  ======================================  ========
Path                                        Budget                         Measured (routed)                       Run
==========================================  =============================  ======================================  ========
lane register to north pin, and back        150 ps each                    lane WNS +3.5 ps                        L10
top wire and logic, lane pin to register    450 ps                         top WNS +53.8 ps, flat +18.1 ps         T16
top output register to ``out_*``            290 ps, 590 ps outside         included in the top figure              T16
``laneK_data``, ``laneK_marker``            340 ps max, 60 ps min          included in the top figure              T16
AHB inputs and outputs                      1.1 ns outside on each side    included in the top figure              T16
Gray pointer bit, launch to capture         700 ps, bus skew 120 ps        235.1 ps, 9.1 ps                        47c619b
==========================================  =============================  ======================================  ========

The budgets follow from the period as below.

* A north lane port keeps 150 ps inside the lane, so the lane's constraints
  give it 909 - 150 = 759 ps of input or output delay, counted from the mean
  ``core_clk`` arrival at the lane registers. Of the 150 ps, 30 ps are setup
  uncertainty, and 120 ps remain for the flop's clock to output, any gate and
  the port buffer. Every north port is registered inside the lane.

* A path from a lane register through the top to a top register uses
  150 + 450 = 600 ps. The other 309 ps of the period cover up to 100 ps of
  skew, about 45 ps of derate on the unshared clock path and the 30 ps setup
  uncertainty, and leave about 130 ps for flat timing.

* The channelizer's flops sit across the die, and its repeaters take 65% of
  the period, 0.65 x 909 = 591 ps, which is the output delay of ``out_*``
  against the mean ``core_clk`` arrival. That leaves 909 - 591 = 318 ps, of
  which 30 ps are setup uncertainty, so about 290 ps remain for the output
  register's clock to output and the wire to the north pin. The output
  registers sit in lane order under their pins.

* The sample word arrives between 60 and 340 ps after ``lane_clkK`` at the
  pin. Setup has 909 - 340 - 30 = 539 ps from the pin to the capture flop,
  plus the capture clock's insertion. For hold, the capture flops' delay
  cells are sized at SS to about the capture clock's insertion there, and
  must also hold at FF with the 5% derate and 8 ps uncertainty. Setup keeps
  over 400 ps of slack.

* The AHB ports have 1.1 ns of the 2.5 ns period outside, which leaves
  2.5 - 1.1 - 0.075 = 1.325 ns inside the top on each side.

* Each Gray pointer bit is held to 700 ps from launch to the synchronizer's
  first stage, with the clock latency ignored, which keeps the skew within a
  bus under one pointer change. The table of all 16 buses comes from flat
  timing across the hierarchy (``make check-flat``).

The freeze path has a fixed latency of 4 core cycles and crosses the die
twice, from every lane's ``frz_req`` to the freeze register at the die
centre and back to every lane's ``frz_hold``. With the register fixed at the
centre, the path into it had +93.9 ps and the paths out of it at least
+428 ps (run T6, ideal clocks). ``make check-freeze`` measures the 4 cycles
in every lane.

11. Open items
==============

The routed layout leaves the items below open. Each stands in
``signoff/pending`` with its figure.

* Shift-mode hold at FF misses by 2.9 ps inside the lane at ``nbr_data[0]``
  (run L10) and by 16.9 ps in flat timing at the scan input of
  ``u_lane0/snap_take_q`` (``doc/timing.rst``).
* The strip is 45.5% full against 53% (section 3).
* The lanes sit 2.16 um above the lowest row instead of abutting the south
  edge (section 4).

12. Figure sources
==================

The table gives the file that holds each figure, so that it can be updated
from a later run.

==================================  ==================================================  =======
Figure                              Source                                              Run
==================================  ==================================================  =======
Lane outline, cells, area           ``build/lane/floorplan/floorplan.json``             L10
Lane routed slack and clocks        ``build/lane/final/figures_SS.txt``, ``_FF.txt``    L10
Lane sign-off figures               ``build/signoff/orr_lane/report.json``              L10
Die, strip, SRAM and lane origins   ``build/top/floorplan/floorplan_top.json``          T16
Top routed slack and clocks         ``build/top/final/figures_SS.txt``, ``_FF.txt``     T16
Top floorplan checks                ``build/top/place/check_floorplan.log``             T16
Bumps                               ``build/top/ir/bumps.json``                         T16
Clock insertion and skew            ``build/checks/clocks/*.rpt``                       47c619b
Flat timing, Gray pointer table     ``build/checks/flat/*.txt``,                        47c619b
                                    ``build/checks/gray_table.rst``
Lane positions, SRAM pin edges      ``build/checks/channels.rpt``                       47c619b
==================================  ==================================================  =======
