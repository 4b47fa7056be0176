.. ===========================================================================
.. README.rst    Table of the ORR flow runs
.. ===========================================================================

========
ORR runs
========

1. Runs
=======

Lane runs are named L and top runs T, in the order they were made. Every
run is timed at SS, 0.63 V and 100 C with 5% OCV and the setup uncertainty
of the constraints. Up to L8 and T10 the placements are timed with ideal
clocks and placement parasitics, from ``build/lane/place/figures.txt`` and
``build/top/place/timing.log``. From L9 and T11 on the clocks are
propagated, hold is given at SS and FF, and routed runs are timed on
extracted wires (``build/lane/final/figures_*.txt``,
``build/top/final/figures_*.txt``). Cells are those at synthesis where
marked, otherwise placed cells (for the top its own cells, without lanes and
SRAMs).

WNS and TNS are for setup and hold is the worst hold slack (at SS, then at
FF where measured), all in ps.
Overflow is that of global placement up to L8 and T10 and that of global
routing after them, and DRC gives the router's violations. The commit holds the RTL of
the run. A commit in parentheses means that the run used files of the work
tree that were committed later in that commit. The lane flow was committed
in fef181a and the top flow in b6a0b08, so earlier runs used those scripts
before their commit.

===  ================  =========  =====  ================================  ========  =======  ===========  ========  ===  ===========================
Run  Date              Commit     Level  Stage reached                     WNS       TNS      Hold         Overflow  DRC  Cells, area
===  ================  =========  =====  ================================  ========  =======  ===========  ========  ===  ===========================
L1   2026-12-22 22:26  (bd9e674)  lane   synthesis                         +4 est.   -        -            -         -    9,449 synth, 1,401.5 um2
L2   2026-12-22 22:28  (bd9e674)  lane   synthesis                         -88 est.  -        -            -         -    9,380 synth, 1,407.5 um2
L3   2026-12-22 22:36  (bd9e674)  lane   detailed placement                -76.1     -81.5    -9.2         -         -    10,319 placed
L4   2026-12-22 22:42  bd9e674    lane   placement, views                  -10.6     -10.6    +13.1        0.0985    -    9,733 synth, 1,448.6 um2
L5   2026-12-22 22:46  bd9e674    lane   placement, views                  -0.5      -0.5     +12.9        0.0993    -    9,733 synth, 10,313 placed
L6   2026-12-22 22:50  bd9e674    lane   placement, views                  -3.5      -3.5     +12.9        0.0986    -    9,602 synth, 1,441.4 um2
L7   2026-12-22 23:00  bd9e674    lane   placement, views                  +2.0      0        +12.5        0.0998    -    9,602 synth, 10,160 placed
L8   2026-12-22 23:08  021778a    lane   placement, views, early sign-off  +6.0      0        +12.8        0.0998    -    9,692 synth, 1,471.9 um2
L9   2026-12-22 23:47  (296891f)  lane   route, GDS, views, sign-off       +8.0      0        +21.0/+5.4   0         0    10,784 routed, 1,739 um2
L10  2026-12-23 01:04  ff1f0cc    lane   route, GDS, views, sign-off       +3.5      0        +10.3/+0.9   0         0    9,846 synth, 11,202 routed
L11  2026-12-23 03:57  2208f7d    lane   route, ECO one corner a session   -9.5      -4.7     +31.0/+9.9   0         0    9,846 synth, 11,304 routed
L12  2026-12-23 03:59  2208f7d    lane   route, ECO with each corner's     -0.2      -0.2     +3.8 (FF)    0         0    9,846 synth, 11,588 routed
                                         reference (timing sign-off)
L13  2026-12-23 04:04  2208f7d    lane   route, ECO, views, sign-off       +2.6      0        +20.3/+1.9   0         0    9,846 synth, 11,177 routed
L14  2026-12-23 05:10  24031d1    lane   route, ECO, capture branch fixed  +1.6      0        +4.3 (FF)    0         0    router's ECO figures
L15  2026-12-23 05:27  db843a1    lane   route, ECO, views, sign-off       +2.8      0        +20.8/+2.1   0         0    9,846 synth, 11,399 routed
L16  2026-12-23 12:34  (211b2ab)  lane   global route, 1.0 RTL, estimates  +1.3      0        +19.5/+6.8   0         -    9,846 synth, 11,099 placed
                                         from the extraction rules
L17  2026-12-23 14:59  8b688ff    lane   route, ECO, views, sign-off,      -0.4      -0.4     +21.0/+3.2   0         0    9,997 synth, 11,370 routed
                                         clock gates (release 1.1)
L18  2026-12-23 17:04  (3af0d0b)  lane   route, ECO, sign-off timing,      -0.9      -         +1.0 (FF)    0         0    9,997 synth, outline of 1.0
                                         port buffers, limits mode
L19  2026-12-23 17:26  (3af0d0b)  lane   route, ECO, sign-off timing,      -1.5      -         +2.5 (FF)    0         0    9,997 synth
                                         scan_clk buffer on lane_clk side
L20  2026-12-23 17:29  (3af0d0b)  lane   ECO, sign-off timing, references  -1.6      -         +2.5 (FF)    -         0    9,997 synth
                                         on extracted wires
L21  2026-12-23 17:33  (3af0d0b)  lane   route, ECO, sign-off timing,      -1.7      -         +3.4 (FF)    0         0    9,997 synth
                                         root mux not copied
L22  2026-12-23 17:37  3af0d0b    lane   route, ECO, views, whole          +0.7      0         +19.6/+2.0   0         0    9,997 synth, 11,420 routed
L23  2026-12-24 01:56  (a66ca71)  lane   route, ECO, reset nets cured      +2.3      -        +19.5/+4.9   -         0    9,997 synth
L24  2026-12-24 03:01  b1c76e6    lane   route, ECO, views, spares, whole  +0.7      0        +18.5/+4.1   -         0    9,997 synth, 11,448 routed
                                         sign-off (release 1.2)
                                         sign-off, skew bound 15 ps
T0   2026-12-22 22:32  none       top    detailed placement, stub RTL      +126      0        +37          0.099     -    4,748 placed
T1   2026-12-22 22:39  (3c1ca47)  top    placement, stub lane              +17.6     0        +36.9        0.099     -    23,799 synth, 3,688 um2
T2   2026-12-22 22:42  (3c1ca47)  top    placement, stub lane              +12.9     0        +36.9        0.099     -    26,830 placed, 4,421 um2
T3   2026-12-22 22:46  (3c1ca47)  top    placement, scan swap              -14.2     -22.4    +40.9        0.099     -    26,830 placed
T4   2026-12-22 22:47  (3c1ca47)  top    placement, lane abstract          -301.1    -20,408  +36.7        0.099     -    33,915 placed, 5,091 um2
T5   2026-12-22 22:48  (3c1ca47)  top    placement, sizing repair          +44.2     0        +36.7        0.099     -    33,825 placed, 5,151 um2
T6   2026-12-22 22:52  (3c1ca47)  top    placement, freeze register fixed  +42.5     0        +34.8        0.099     -    33,946 placed, 5,029 um2
T7   2026-12-22 22:55  (3c1ca47)  top    placement, lane outline of L7     +51.1     0        +37.8        0.099     -    33,904 placed, 5,158 um2
T8   2026-12-22 23:00  (3c1ca47)  top    placement, channels closed        +67.6     0        +34.6        0.099     -    33,578 placed, 5,132 um2
T9   2026-12-22 23:03  (3c1ca47)  top    placement, lane outline of L8     +67.4     0        +35.9        0.099     -    33,700 placed, 5,134 um2
T10  2026-12-22 23:14  b6a0b08    top    placement, chains, static drop    +34.7     0        +27.7        0.099     -    33,663 placed, 5,135 um2
T11  2026-12-22 23:41  (47c619b)  top    clock tree, repair                +38.5     0        +17.7/+6.7   -         -    33,996 placed
T12  2026-12-22 23:53  (47c619b)  top    global route stopped, no access   -         -        -            -         -    -
T13  2026-12-23 00:06  (47c619b)  top    global route, SRAMs upright       +16.5     0        +18.3        0         -    34,070 placed
T14  2026-12-23 00:10  (47c619b)  top    detailed route, GDS               +39.7     0        +18.6/+7.1   0         0    -
T15  2026-12-23 00:35  (47c619b)  top    GDS, scan_clk trunk, both modes   +7.8      0        +29.7/+12.6  0         0    -
T16  2026-12-23 01:02  47c619b    top    GDS, whole sign-off               +49.7     0        +28.1/+10.4  0         0    23,785 synth, 38,966 routed
T17  2026-12-23 04:05  2208f7d    top    placement, second floorplan       +64.7     0        +24.7        -         -    28,775 synth
T18  2026-12-23 04:14  2208f7d    top    clock tree, rows under SRAMs      +34.4     0        +18.5        -         -    28,702 synth
T19  2026-12-23 04:21  2208f7d    top    detailed route, GDS               +2.4      0        +28.4/+12.5  67        0    28,702 synth, 48,763 routed
T20  2026-12-23 04:32  2208f7d    top    route, SRAM clock two levels up   +8.5      0        +24.2/+10.2  -         0    1,019 SRAM hold buffers
T21  2026-12-23 04:37  2208f7d    top    route, GDS, whole sign-off        +15.9     0        +28.0/+12.4  67        0    28,702 synth, 48,763 routed
T22  2026-12-23 05:38  db843a1    top    route, GDS, whole sign-off        +10.9     0        +25.4/+10.5  108       0    28,757 synth, 48,965 routed
T23  2026-12-23 12:27  (453a02b)  top    route, 1.0 netlist, estimates     +33.7     0        +28.6/+12.7  25        0    28,757 synth, 34,780 routed
                                         from the extraction rules, no
                                         crosstalk cures
T24  2026-12-23 12:34  (453a02b)  top    route, 1.0 netlist, no crosstalk  +32.6     0        +32.2/+12.7  20        0    28,757 synth, 34,850 routed
                                         cures alone
T25  2026-12-23 15:17  (c2f5934)  top    route, GDS, whole sign-off,       +43.9     0        +30.1/+13.4  67        0    28,757 synth, 35,105 routed
                                         lane views of L17
T26  2026-12-23 17:43  02440b1    top    route, GDS, whole sign-off,       +39.2     0        +25.2/+9.9   187       0    28,820 synth, 34,655 routed
                                         lane views of L22, limits mode
T27  2026-12-23 18:23  (7b23455)  top    route, top gates, gated trees     +37.4     -        +11.4 (FF)   90        0    38,186 routed
                                         built first
T28  2026-12-23 18:54  (7b23455)  top    route, SRAM clocks one level      +40.0     0        +25.2/+9.8   106       0    36,962 routed
                                         ahead, sign-off timing
T29  2026-12-23 19:13  7b23455    top    route, GDS, whole sign-off,       +40.0     0        +9.8 (FF)    106       0    30,529 synth, 36,962 routed
                                         die grown to 111.78 um
T30  2026-12-23 19:37  33cdc67    top    route, GDS, whole sign-off,       +41.6     0        +30.5/+10.4  36        0    30,529 synth, 37,244 routed
                                         die held (release 1.1)
T31  2026-12-24 01:10  (b9566b2)  top    route, 1.1 netlist, router's      -70.6     -9231    +28.1/+7.6   556       0    52,572 routed
                                         cures of every class
T32  2026-12-24 01:16  (b9566b2)  top    global route failed, nets kept    -         -        -            17,054    -    -
                                         off the lanes on M6 and M7
T33  2026-12-24 01:16  (b9566b2)  top    global route, lanes kept clear    -         -        -            1,770     -    13,794 buffers added
                                         below a 36 um band, stopped
T34  2026-12-24 01:16  (b9566b2)  top    global route, T33 with lanes 0    -         -        -            1,719     -    14,305 buffers added
                                         and 7 clear, stopped
T35  2026-12-24 01:30  (a66ca71)  top    route, cures by class             -128.9    -9109    +28.1/+10.2  -         0    clock buffers resized
T36  2026-12-24 01:33  (a66ca71)  top    global route, clock nets left     -         -        -            -         -    same counts as T35
                                         out, stopped
T37  2026-12-24 01:45  (a66ca71)  top    route, other cells held           -153.2    -9208    +28.6/+10.6  -         0    tree 11 levels deep
T38  2026-12-24 01:55  (a66ca71)  top    route, ECO nets kept, lane        -58.4     -1575    +26.1/+11.0  -         0    40,512 routed
                                         cured by the router
T39  2026-12-24 02:05  (a66ca71)  top    route, lane by class, repair      +31.8     0        +31.5/+11.6  -         0    42,485 routed
                                         after the cure
T40  2026-12-24 02:05  a66ca71    top    route, T39 with the ECO nets      +43.2     0        +32.1/+13.3  -         0    40,253 routed
T41  2026-12-24 02:38  (b1c76e6)  top    route, spares                     +14.0     -        +27.6/+10.2  -         0    SRAM clocks 162 ps apart
T42  2026-12-24 02:45  (b1c76e6)  top    clock tree, stopped twice by      -         -        -            -         -    -
                                         script faults
T43  2026-12-24 03:06  b1c76e6    top    route, GDS, whole sign-off,       +36.3     0        +31.7/+12.6  -         0    30,349 synth, 41,568 routed
                                         SRAM clocks by arrival (1.2)
E1   2026-12-24 03:44  03f53bb    top    ECO 1.2.1 on T43, whole           -280.6    -19610   +6.3         -         0    102 spares, 212 nets
                                         sign-off
E2   2026-12-24 04:12  4799c48    top    ECO 1.2.1, mask flops by the      -66.6     -571     +4.4         -         0    90 spares, 197 nets
                                         event detection, whole sign-off
E3a  2026-12-24 07:16  (d9ecac2)  top    ECO 1.2.1, mask at the clip       +35.4     0        -40.6        -         0    127 spares, 255 nets
                                         stage, hold missed in shift
E3b  2026-12-24 07:30  d9ecac2    top    ECO 1.2.1, E3a with the payload   +34.7     0        +12.6        -         0    142 spares, 272 nets
                                         taken behind hold buffers
F1   2026-12-24 17:11  8333ee4    top    ECO 1.2.2 on E3b, re-arm at       +34.7     0        +12.6        -         0    1 spare, 10 nets
                                         phase 9, whole sign-off
L25  2026-12-24 22:32  (93b0de7)  lane   route, ECO, views, 1.3 RTL,       +4.4      0        +19.6/+2.8   -         0    router's figures
                                         balanced chains
T44  2026-12-24 22:45  (93b0de7)  top    route, GDS, seven chains, L25     +32.3     0        +32.8/+13.2  -         0    router's figures
L26  2026-12-24 22:58  4f01606    lane   route, ECO, views, sign-off,      +10.8     0        +14.2/+6.5   -         0    lane_clk port skew 57.4 ps
                                         north budgets from flat timing
T45  2026-12-24 23:17  4f01606    top    route, GDS, lane L26              +25.0     0        +30.5/+10.6  -         0    router's figures
L27  2026-12-24 23:25  bf9bbf3    lane   route, ECO, views, capture        +9.3      0        +17.7/+6.5   -         0    9,997 synth, 11,208 routed
                                         branch delay, whole sign-off
T46  2026-12-24 23:37  bf9bbf3    top    route, GDS, lane L27, whole       +38.5     0        +31.0/+13.4  -         0    30,428 synth, 42,228 routed
                                         sign-off
V1   2026-12-25 14:25  (f8e9c19)  top    hand-off checks on T46 and L27:   +64.0     0        +34.3/+15.2  -         -    515 ports against flat
                                         integration SDC, views against
                                         flat timing
===  ================  =========  =====  ================================  ========  =======  ===========  ========  ===  ===========================

The synthesis slack of L1 and L2 is the synthesis estimate. L3 had about
9,700 cells at synthesis. L4 to L8 placed 10,160 to 10,313 cells, and L8
placed 10,297. The lane outline was 51.84 by 58.32 um up to L5, 51.84 by
58.05 um in L6, 46.656 by 64.53 um in L7 and 47.088 by 65.34 um in L8. The
top die was 483.4 by 132.6 um in T0 and T1, 482.3 um wide in T2 to T6,
440.9 by 110.7 um in T7 and T8, 444.312 by 111.51 um in T9 to T12, 444.312
by 117.0 um in T13 to T15 and 444.312 by 117.99 um in T16. The lane
outline is 47.088 by 65.61 um in L9 and L10.

Before L9 the lane's clock tree was tried four times, with setup down to
-10.0 ps and hold at FF down to -21.5 ps, until the clock multiplexers were
rebuilt beside their pins and the port flops and clock buffers moved to
SLVT (record 006). L9's whole sign-off run failed ``structure``, ``sdc``,
``mutants`` and ``record``, and L10's failed only ``slack``, on two
shift-mode hold misses of -0.5 ps at TT and -2.9 ps at FF. In T12 the
turned SRAMs left all 2,084 of their pins without router access, so from
T13 on they stand upright. T16's whole sign-off run gave setup +53.8 ps and
hold +12.1 ps at FF.

From L11 and T17 on, the lane is 50.544 by 61.02 um and the top die 409.752
by 110.97 um with ``N_INTERP`` = 3 (record 013). L11 to L13 differ only in
the ECO stage on the routed lane (record 012). L12's figures are sign-off's
timing run, L13's and T21's those of the whole sign-off runs. T19 and T21
are the same layout, built twice from the same scripts, and T20 was taken
back (record 013). Global routing of T19 and T21 left 67 gcell edges over
the adjusted capacity, all with free tracks. Routed cells are the logic
cells of the final layout, without fill and tap cells.

T31 to T34 ran release 1.1 (b9566b2) with the router's crosstalk cures
on, and T33 and T34 also with routing blockages over part of the lanes
(record 021). T35 to T39 ran earlier forms of the cure script that commit
a66ca71 holds. Their WNS and hold are the flow's figures on its own
extraction; L24, T43, E1 to E3b and F1 give sign-off's. F1 is the first
run of ECO 1.2.2 (record 027); its worst paths are those of E3b.
E runs are ECOs on a routed top (records 023 and 025). V runs check the
hand-off constraints and views on routed layouts without changing them;
their WNS and hold are those of the integration SDC's check.

2. Records
==========

The runs that decided something have a record of their own, listed below.

=======================================  ==========  ====================================================
Record                                   Runs        Subject
=======================================  ==========  ====================================================
``001_lane_first_placement.rst``         L1 to L6    first synthesis and placement of the lane
``002_top_first_placement.rst``          T4 to T6    long event path at the top, repaired by sizing
``003_lane_aspect.rst``                  L7, T7      lane outline for the 4:1 die
``004_lane_gain_split.rst``              L8, T9      gain multiplier split into nibble products
``005_ahb_reset.rst``                    bench       transfers lost around ``hresetn`` (F1, F2)
``006_lane_route_signoff.rst``           L9, L10     lane clock tree, routing and sign-off
``007_ebuf_start.rst``                   bench       elastic buffer start rule (commit 39deba2)
``008_mutants.rst``                      bench       mutation runs and the survivors left
``009_check_failures.rst``               checks      each project check failing on a bad input
``010_interp_three.rst``                 bench       ``N_INTERP`` set to 3, RTL freeze (commit 2208f7d)
``011_restart_netlist.rst``              netlists    ten restarts on the routed top and lane netlists
``012_lane_outline_eco.rst``             L11 to L13  lane outline for the strip and the hold ECO
``013_top_second_floorplan.rst``         T17 to T21  top on the second floorplan, SRAM hold buffers
``014_scan_capture_branch.rst``          L14, L15    lane capture flops off scan_clk, found by the scan check
``015_release.rst``                      L15, T22    release 1.0, sign-off from a clean checkout
``016_buffer_recovery.rst``              T23, T24    top buffers from the wire estimates and crosstalk cures
``017_power_recovery.rst``               L16, L17,   lane clock gates (RTL freeze, commit 8b688ff), top
                                         T25         gates held back, top rebuilt
``018_lane_closure.rst``                 L18 to L22  lane outline, clock port buffers, slew on constant
                                         T26         nets, shift setup at the north inputs
``019_release_1_1.rst``                  L22, T30    release 1.1, before and after by class and gate group
``020_top_gates.rst``                    T27 to T30  the top's clock gates balanced, die held
``021_crosstalk_cures.rst``              T31 to T43  crosstalk cures of every class, nets kept off the
                                         L23, L24    lanes, cures by class
``022_release_1_2.rst``                  L24, T43    release 1.2: spares, lane hold margins, sign-off
``023_eco_1_2_1.rst``                    E1, E2      ECO 1.2.1, the freeze mask on spare cells
``024_mutant_tests.rst``                 bench       tests for the surviving mutants of release 1.2
``025_eco_third_mapping.rst``            E3a, E3b    ECO 1.2.1 at the clip stage, estimate before routing
``026_survivor_checks.rst``              checks      proof and SRAM probe of top mutants 90 and 22
``027_eco_1_2_2.rst``                    F1          ECO 1.2.2, the rollback re-armed at phase 9
``028_bench_release_1_3.rst``            bench       mask and event tests in the bench, snapshot unit
                                                     bench, broken copies
``029_rtl_roll_in.rst``                  proof       RTL of release 1.3 equal to ECO 1.2.2's patched RTL
``030_scan_chains.rst``                  L25 to L27  balanced scan chains with lockup latches, their
                                         T44 to T46  checks and timing
``031_shift_window.rst``                 L24 to L27  lane north input budgets from flat timing, capture
                                                     branch
``032_release_1_3.rst``                  L25 to L27  release 1.3 layouts and sign-off
                                         T44 to T46
``033_handoff_figures.rst``              V1          integration SDC insertion from T46, its check and
                                                     the views comparison in ``make signoff``
=======================================  ==========  ====================================================

The RTL of release 1.3 is frozen at commit b1a91e5, which takes the two
ECOs of release 1.2 into the RTL and widens the top's scan ports, and
record 029 proves it equal to ECO 1.2.2's patched RTL. The freeze of
release 1.1 was at commit e51b4ce, which adds the top's clock gates (record
020), after commit 8b688ff with the lane's (record 017). The freezes before them were at commit 2208f7d,
which sets ``N_INTERP`` to 3 (record 010), and at commit 39deba2 (record
007).

3. Whole sign-off runs
======================

The whole sign-off runs are recorded in ``runs/signoff.csv`` by
``signoff run --record``. The lane's run of L15 gives SIGNOFF PASS. The
top's run of T22 passes 28 checks and leaves ``electrical`` and
``parasitics`` open on the south ports (``signoff/pending``), so it ends
SIGNOFF OPEN. T21's run had stopped at ``ir``, whose bump points were those
of the previous die; the points were written again for the new die. In
release 1.1 the lane's run of L22 gives SIGNOFF PASS, and the top's runs of
T26 and T30 SIGNOFF OPEN on the same two south-port rows alone (records 018
and 020).
In release 1.2 the lane's run of L24 gives SIGNOFF PASS and the top's run
of T43 SIGNOFF OPEN on the same two rows (record 022). ECO 1.2.1's run E2
gives SIGNOFF OPEN on those two rows and on its slack and slew misses
(record 023). ``make signoff`` from a clean checkout of commit 4799c48
reproduced L24, T43 and E2 to the last digit of their figures; its ECO run
ended SIGNOFF FAIL on ``record`` alone, because E2's row was committed
after 4799c48 (in 629d5ed).
ECO 1.2.1's third mapping, run E3b, gives SIGNOFF OPEN on the top's two
rows alone (record 025). The whole runs of L24, T43 and E3b on the bench
of record 024 were recorded, and ``make signoff`` from a clean checkout of
commit 9f3085e repeated all three to the last digit, with ``record``
passing at every level.
ECO 1.2.2's run F1 gives SIGNOFF OPEN on the same two rows alone (record
027). ``make signoff`` from a clean checkout of commit f0f7f39 repeated
L24, T43, E3b and F1 to the last digit, with ``record`` passing at every
level.
In release 1.3 the lane's run of L27 gives SIGNOFF PASS and the top's run
of T46 SIGNOFF OPEN on the same two south-port rows alone, both recorded on
the bench of record 028 (record 032). ``make signoff`` from a clean
checkout of commit 043d86a repeated both to byte-identical DEFs, with
``record`` passing at both levels. Built again for run V1, both levels
repeated their recorded figures in whole runs, and the top's two south-port
rows failed as before (record 033). ``make signoff`` from a clean checkout
of commit 9a2f47a, the first with ``check-integration-sdc`` and
``views-compare`` among its checks, repeated both levels to byte-identical
DEFs and exited 0.
