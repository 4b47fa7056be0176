.. ===========================================================================
.. floorplan.rst    ORR floorplan, power and clock plan
.. ===========================================================================

===========================
ORR floorplan and clocking
===========================

1. Die
======

The ORR die is a rectangle of 409.752 by 110.97 um. Eight copies of the lane
partition ``orr_lane`` stand in a row on the south edge in lane order 0 to 7,
with the sub-ADC pins on their south sides on the die edge. The north strip
above them holds the top logic, the four snapshot SRAMs and the output
registers, and the output bus leaves the north edge in lane order. AHB,
resets, scan and ``core_clk`` enter on the west edge.

Each figure below names the run that produced it. Runs are listed in
``runs/README.rst``. The outline follows from the synthesis at
``N_INTERP`` = 3 (lane run L15, top run T22).

=======================  ============================================  =====
Item                     Value                                         Run
=======================  ============================================  =====
Die                      409.752 x 110.97 um = 45,470 um2, 3.69:1      T22
Lane outline             50.544 x 61.02 um = 3,084.2 um2, 58.0%        L15
Lane row                 origins at y = 0, x = 1.296 + 50.976 K um     T22
Channels and ends        0.432 um                                      T22
North strip              408.672 x 49.41 um from y = 61.02 um          T22
Strip utilization        52.6% by synthesis                            T22
SRAMs                    four ``fakeram7_64x256``, upright,            T22
                         y = 62.928 um
=======================  ============================================  =====

The die area goals are 3,100 um2 for the lane and 50,000 um2 for the top.

Release 1.1 keeps this floorplan. Its lane adds 151 cells of clock gates
and enables, and ``scripts/floorplan_lane.py`` holds the outline at
release 1.0's 50.544 by 61.02 um, where the gated netlist fills 58.1% of
the core (lane run L22). The script stops if the held outline puts the
utilization outside 58% +/- 1%. The top adds 1,709 cells of clock gates
and enables, and ``scripts/floorplan_top.py`` holds its strip at 49.41 um
in the same way, where the gated netlist fills 53.7% of it (top run T30;
run T29, before the hold, had grown the die to 111.78 um).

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
Cells at synthesis                 9,846           L15
Flops (counted as scan flops)      2,326           L15
Cell area with scan flops          1,651.6 um2     L15
Core area at 58%                   2,847.5 um2     L15
=================================  ==============  =====

2.2 Width from the strip
------------------------

The SRAM column sets the height of the north strip (section 3), so the strip
meets 53% only at one width, and the lane row is made to fill that width.
With the top's own cells at 4,401.3 um2 (synthesis at ``N_INTERP`` = 3) and
the SRAMs at 6,224.4 um2, a strip of 49.14 um is 53% full at

::

    S = (4,401.3 + 6,224.4) / (0.53 x 49.14) = 407.99 um

The lane row fills it with seven channels and two ends of 0.432 um, so the
lane is (407.99 - 9 x 0.432) / 8 = 50.51 um wide, taken to the nearest step of
the 0.432 um grid. The grid is a multiple of both the 0.054 um site and the
0.048 um M4 and M5 track pitch, so that every lane origin and pin lands on the
same tracks. The core height then follows from the core area in whole rows
of 0.27 um.

=================================  ====================================  =====
Quantity                           Value                                 Run
=================================  ====================================  =====
Width for a 53% strip              50.51 um                              L15
Die width on the 0.432 um grid     50.544 um (117 steps)                 L15
Core width                         48.384 um                             L15
Core height                        2,847.5 / 48.384 = 58.85 um,          L15
                                   rounded up to 218 rows = 58.86 um
Die height                         61.02 um                              L15
Die area                           3,084.2 um2 (goal 3,100 um2)          L15
Utilization                        1,651.6 / (48.384 x 58.86) = 58.0%    L15
Utilization placed                 63.3% (11,399 cells)                  L15
=================================  ====================================  =====

The placed figure includes the clock tree, the hold delay cells and the port
buffers. The outline before (47.088 by 65.61 um, runs L9 and L10) was taken
for a 4:1 die with planned 8 um channels and a 43 um strip.

2.3 Why the die is not 4:1
--------------------------

At 53% the strip is about 408 um wide whatever the lanes do. A 4:1 die of
that width is 102.3 um high, which leaves 52.65 um for the lanes below a
49.68 um strip and margin. A lane that short needs a core 56.4 um wide
(2,847.5 / 50.49), so a lane of 58.56 um, and eight of them need about 472 um.
The die-area goal, 53% and 4:1 therefore cannot all hold with the upright
SRAM column (section 3). The outline meets the area goal and 53%, and comes
out at 3.69:1. The widest lane that keeps the strip within 1% of 53% gives
about 3.79:1. The project's floorplan check takes 3.5 to 4.5 as about 4:1.

3. North strip
==============

The strip height is set by the SRAM column. Each SRAM stands upright, so it
is 46.8 um tall, with its pin edge (all pins on one edge, on M4) facing west
for SRAMs 0 and 1 and east for SRAMs 2 and 3. Below it 1.89 um are kept for
rows, and 0.54 um close the column above it. The strip takes the taller of
the column and the height that the 53% target asks for, in whole rows.

The plan turned each SRAM so that its pin edge faced the lanes, which made
it 33.25 um tall. Turned, its M4 pins lie on a horizontal edge inside the
macro's M4 obstruction, and the router finds no access point for any of the
2,084 pins (no pin access, run T12), also with the pins on M4 and M5 tracks and
with vias in the pins. Upright, the pins lie on vertical M4 tracks and are
reached. With the pin edges facing the die centre global routing overflowed
811 gcells, and facing away from it 107, so the pin edges face away (run
T13).

The rows under the SRAMs are cut by the flow's macro halos, so the tree
nodes that were planned there stand in the row pieces between the SRAMs
nearest to their place (run T22).

====================================  ==================================================  =====
Quantity                              Value                                               Run
====================================  ==================================================  =====
Top cells at synthesis (own)          28,757 cells, 4,405.7 um2                           T22
SRAM area                             4 x 33.25 x 46.8 = 6,224.4 um2                      T22
Strip width (top core width)          408.672 um                                          T22
Height by the SRAM column             1.89 + 46.8 + 0.54 = 49.23 um                       T22
Height by 53% utilization             (4,405.7 + 6,224.4) / (0.53 x 408.672) = 49.08 um   T22
Strip height                          183 rows = 49.41 um                                 T22
Utilization by synthesis              10,630.1 / (408.672 x 49.41) = 52.6%                T22
Utilization placed                    59.1%                                               T22
====================================  ==================================================  =====

The placed figure includes the port buffers, the scan flops, the clock tree
and the timing repair.

4. Die size and aspect
======================

The die width is made of the lane row and its margins. The lane origins lie
on the 0.432 um grid, which leaves the west end a little wider than the east
end.

=========================  ============
Part (west to east)        Width (um)
=========================  ============
Core margin                0.54
West end                   0.756
Eight lanes                404.352
Seven channels             3.024
East end                   0.54
Core margin                0.54
Die width                  409.752
=========================  ============

The die height is made of the lanes and the strip. The lanes abut the south
edge, so the core starts at the die edge there.

=========================  ============
Part (south to north)      Height (um)
=========================  ============
Lanes                      61.02
North strip                49.41
Core margin                0.54
Die height                 110.97
=========================  ============

The die is 3.69:1 and has an area of 45,470 um2 (run T22), against the goal
of 50,000 um2.

Every south port of the top lies on the lane pin that it reaches, on the same
track and layer (M3), and its net is held as it is, so the port meets the lane
pin with no top buffer. The lane's own port buffer sits behind every south
pin. The rows under the lanes that held top port buffers before (run T16) are
gone.

5. Channels
===========

Nothing has to cross the band of the lanes. Every lane pin lies on the north
or the south edge, the south pins go straight to the die edge, the north pins
face the strip, and the lane abstract blocks M1 to M5, so top nets that pass
over a lane use M6 and M7. At global route of the layout before (run T16,
8.208 um channels), the channel guides held only the wires of top repeaters
and port buffers that the placer had put in the rows of the lane band (11 to
31 nets on M2 and up to 121 on M6 in each channel), none of which needed the
channel. The channels are therefore one step of the lane grid, 0.432 um,
against the limit of 12 um. With the 0.54 um row halo round every macro no
row lies in a channel or at either end, so nothing is placed there.
``scripts/top_check_floorplan.py`` (in ``make top``) and
``scripts/check_channels.py`` check the widths, the lane order and the
orientations.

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
West   ``hclk``, AHB, ``hresetn``, ``core_rst_n``,    166    M4     north to south in this order, over the strip
       ``core_clk``, ``test_mode``, ``scan_en``,                    (y = 109.452 to 62.028 um)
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
``u_lane0`` to ``u_lane7``           ``orr_lane``         R0      north and south       x = 1.296 + 50.976 K, y = 0             T22
``u_snap.g_ram[0].u_ram.u_macro``    ``fakeram7_64x256``  R0      west                  (35.424, 62.928), over lanes 0 and 1    T22
``u_snap.g_ram[1].u_ram.u_macro``    ``fakeram7_64x256``  R0      west                  (137.376, 62.928), over lanes 2 and 3   T22
``u_snap.g_ram[2].u_ram.u_macro``    ``fakeram7_64x256``  MY      east                  (239.328, 62.928), over lanes 4 and 5   T22
``u_snap.g_ram[3].u_ram.u_macro``    ``fakeram7_64x256``  MY      east                  (341.28, 62.928), over lanes 6 and 7    T22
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
die of run T22 this is 14 columns by 4 rows, 28 bumps of each net. Each bump
feeds every M9 strap of its own net under its pad, which gives 44 VDD and 40
VSS feed points. ``make ir-top`` writes them to ``build/top/ir/sources.toml``,
and they stand in ``signoff/orr_top.toml``.

The drop was first computed by ``flow/top/ir.tcl`` on the placed grid at
TT and 0.7 V, with 10 mW for each lane, 5 mW for each SRAM and 20 mW for
the top's own cells spread by area. On the die of run T22 these 120 mW give
1.07% on the worse net. The pitch was chosen from the runs below on the die
of run T10.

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
routed layout sign-off computes the drop from the workload's activity
(section 11).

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
``lane_marker`` get a branch of their own ahead of the balanced tree: a copy
of the multiplexer beside them, fed like it, and a buffer. Their insertion
is short, so their hold delay cells stay small at both corners, and in shift
they take ``scan_clk`` like every other flop (run record 014).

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
core_clk    top pin to the eight lane pins              350 ps      15 ps        243.5 to 265.3 ps, 21.8 ps
                                                                                 (162.8 to 179.6 ps, 16.8 ps)
core_clk    lane pin to lane registers                  200 ps      35 ps        120.4 to 140.5 ps, 20.1 ps
                                                                                 (73.2 to 84.0 ps, 10.9 ps)
core_clk    top pin to any register, all levels         600 ps      100 ps       360.8 to 429.8 ps, 69.0 ps
                                                                                 (227.9 to 281.9 ps, 54.0 ps)
lane_clk    lane pin to lane registers                  350 ps      80 ps        54.4 to 95.7 ps, 41.2 ps
                                                                                 (32.8 to 55.1 ps, 22.3 ps)
==========  ==========================================  ==========  ===========  ==============================

The figures are from lane run L15 and top run T22. The lane pins spread by
21.8 ps at SS, over the plan's 15 ps share, and the top's own registers
(360.8 to 429.8 ps) are balanced to the lane registers by the tree builder
at the die centre, so the 100 ps target across all levels holds with 31 ps
to spare. The top tree and the lane tree add up to 350 + 200 = 550 ps, and
the top's own registers are balanced to the same total, which leaves 50 ps
of the 600 ps target. The 5% derate on the clock path that two registers do
not share (up to about 45 ps) is carried in the timing budgets of section
10 as part of the slack, not in the skew.

10. Timing budgets
==================

All budgets are at SS, 0.63 V and 100 C with 5% OCV, setup uncertainty of
30 ps on ``core_clk`` and ``lane_clk`` and 75 ps on ``hclk``, and a
``core_clk`` skew of up to 100 ps between any two registers. The period at
1.1 GHz is 909 ps.

==========================================  =============================  ======================================  ========
Path                                        Budget                         Measured (routed)                       Run
==========================================  =============================  ======================================  ========
lane register to north pin, and back        150 ps each                    lane WNS +2.8 ps                        L15
top wire and logic, lane pin to register    450 ps                         top WNS +10.9 ps, flat +12.6 ps         T22
top output register to ``out_*``            290 ps, 590 ps outside         included in the top figure              T22
``laneK_data``, ``laneK_marker``            340 ps max, 60 ps min          included in the top figure              T22
AHB inputs and outputs                      1.1 ns outside on each side    included in the top figure              T22
Gray pointer bit, launch to capture         700 ps, bus skew 120 ps        243.3 ps, 19.7 ps                       T22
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

The routed layouts leave the items below open. Each stands in
``signoff/pending`` with its figure.

* The south ports meet their lane pins with no top buffer and no wire
  (section 4), which the top's sign-off reads as bare, unextracted ports.
* Inside the lane the north inputs keep +2.1 ps of hold in the shift mode at
  FF, under the 6 ps margin asked for flat timing, which reads +10.5 ps.
* The die is 3.69:1, since 4:1 and 53% cannot hold together with the
  upright SRAM column (section 2.3).

12. Figure sources
==================

The table gives the file that holds each figure, so that it can be updated
from a later run.

==================================  ==================================================  =======
Figure                              Source                                              Run
==================================  ==================================================  =======
Lane outline, cells, area           ``build/lane/floorplan/floorplan.json``             L15
Lane routed slack and clocks        ``build/lane/final/figures_SS.txt``, ``_FF.txt``    L15
Lane sign-off figures               ``build/signoff/orr_lane/report.json``              L15
Die, strip, SRAM and lane origins   ``build/top/floorplan/floorplan_top.json``          T22
Top routed slack and clocks         ``build/top/final/figures_SS.txt``, ``_FF.txt``     T22
Top floorplan checks                ``build/top/place/check_floorplan.log``             T22
Bumps                               ``build/top/ir/bumps.json``                         T22
Clock insertion and skew            ``build/checks/clocks/*.rpt``                       T22
Flat timing, Gray pointer table     ``build/checks/flat/*.txt``,                        T22
                                    ``build/checks/gray_table.rst``
Lane positions, SRAM pin edges      ``build/checks/channels.rpt``                       T22
==================================  ==================================================  =======

13. Spare cells
===============

From release 1.2 both levels carry spare-cell clusters for metal-only
changes, placed by ``flow/common/spare_cells.tcl`` after global placement
and before the scan chains are stitched. The script finds the core rows,
the macros and the lanes by query, keeps each cluster 3 um clear of them,
and names every instance and net ``spare_*``, by which the reports count
spares apart from the logic cells. Gates are LVT, ties are TIELOx1 with at
most eight inputs each, and the kit has no 2:1 multiplexer, so AO22 with a
spare inverter on the select stands in for one. The clusters of each level
are listed below.

===========  ===========================================  ===================================
Level        Clusters                                     Contents of each
===========  ===========================================  ===================================
Lane         one in each quadrant, at its centre          6 flops, 2 each of AND2, NAND2, OR2,
                                                          NOR2, AO21, AO22, INVx1, and INVx2,
                                                          BUFx2, BUFx4
Top, grid    14 columns and 2 rows over the strip         2 flops, one of each gate above
Top, hubs    AHB decode (hclk), core register block,      12 flops and 40 to 60 gates, sized
             freeze register, event detector              from the freeze mask's mapping
===========  ===========================================  ===================================

Combinational spares and ties are fixed at creation and held against
repair, with every input tied low and the output open. Spare flops stay
free for the tree builder: each takes its clock from the root of its
domain's tree (core_clk, or hclk near the AHB slave; in the lane, each
cluster's flops are shared between the clocks of the registers around it)
and sits in that domain's scan chain, with only
its data input tied. Every point of the lane lies within 19.4 um of a
cluster, and every point of the strip within 20.6 um (L24, T43). ``make check-spares``
reports the count, area and leakage of each level and fails on a level
without spares, on spares above 2% of its cells, or on a spare gate that
is not fixed.
