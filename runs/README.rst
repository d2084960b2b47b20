.. ==============================================================
.. README.rst: table of flow runs of the marker
.. ==============================================================

====
Runs
====

Each run of the tile flow is listed below. WNS and TNS are setup at
SS, and hold is the worst of SS and FF (5% OCV, 30/8 ps uncertainty).
Placement rows use placement parasitics and ideal clocks, the CTS row
placement parasitics with the built tree, the GRT row global-route
parasitics, and the final row the extracted routed tile. Overflow is
the placer's estimate at placement and global routing's at GRT. DRC
counts the detailed router's markers, and area is the design area
that OpenROAD reports.

===========================  =========  ========  ========  =========  ========  ===  ==========
Run                          Stage      WNS (ps)  TNS (ps)  Hold (ps)  Overflow  DRC  Area (um2)
===========================  =========  ========  ========  =========  ========  ===  ==========
tvm_tile_place_01 (a)        placement  -5.5      -12.8     7.2        n/a       n/a  3042
tvm_tile_place_01 (b)        placement  44.6      0.0       7.2        0.064     n/a  3011
tvm_tile_cts_01 (a)          CTS        37.0      0.0       9.8        n/a       n/a  3248
tvm_tile_cts_01 (b)          CTS        37.0      0.0       9.6        n/a       n/a  3259
tvm_tile_route_01 (GRT)      GRT        2.1       0.0       10.0       0         n/a  3261
tvm_tile_route_01 (final)    GDS        14.1      0.0       6.1        0         0    3261
tvm_tile_route_02 a (final)  GDS        11.5      0.0       5.3        0         0    3278
tvm_tile_route_02 b (final)  GDS        7.4       0.0       4.7        0         0    3278
tvm_tile_route_02 c (GRT)    GRT        3.0       0.0       8.2        0         n/a  3301
tvm_tile_route_02 c (final)  GDS        5.9       0.0       5.8        0         0    3282
tvm_tile_route_03 (final)    GDS        2.2       0.0       6.2        0         0    3276
===========================  =========  ========  ========  =========  ========  ===  ==========

Run (a) timed scan_en at 1 GHz in the functional mode, and run (b)
holds it low there, as tvm_tile_place_01.rst describes. From the CTS
rows on, the tile has 12 balanced scan chains, which placed at
+68.9 ps WNS. CTS run (a) is the stock tree, with 66 ps of leaf spread
at SS, and run (b) the tree with its gate branches balanced
(tvm_tile_cts_01.rst). The routed tile, its GDS and its first full
sign-off are in tvm_tile_route_01.rst. tvm_tile_route_02.rst rebuilds it
with the 300 ps input budget: run b trims the free clock branch, and run c
adds the 25% slew margin and gives SIGNOFF PASS.

The runs of the top are listed below, with the tile as a black box
whose views came from its placed database, so their timing is an
estimate. WNS, TNS and hold are at SS with placement parasitics and
ideal clocks, and overflow is global routing's.

==========================  =========  ========  ==========  =========  ========  =====  ==========
Run                         Stage      WNS (ps)  TNS (ps)    Hold (ps)  Overflow  DRC    Area (um2)
==========================  =========  ========  ==========  =========  ========  =====  ==========
tvm_top_place_01 (a)        placement  -354.1    -958,530    -76.4      n/a       n/a    9695
tvm_top_place_01 (b)        placement  -349.4    -886,375    -76.5      0         n/a    9693
tvm_top_place_01 (c)        placement  -391.3    -1,052,662  -113.9     0         n/a    9665
tvm_top_place_01 (d)        placement  -210.7    -269,979    -123.0     n/a       n/a    10745
tvm_top_place_02            placement  -169.0    -229,062    -121.0     n/a       n/a    107110
tvm_top_place_03            placement  -14.2     -543        n/a        0         n/a    94852
tvm_top_cts_01 (stock)      CTS        -214.3    -184,280    n/a        n/a       n/a    n/a
tvm_top_cts_01 (own trunk)  CTS        -121.0    -43,055     9.1        n/a       n/a    96200
tvm_top_route_01 (GRT)      GRT        -730.7    -138,320    -157.5     0         n/a    n/a
tvm_top_route_02 (CTS)      CTS        -121.0    -43,084     9.2        n/a       n/a    96288
tvm_top_route_02 (GRT)      GRT        -572.3    -93,692     -101.5     0         n/a    96428
tvm_top_route_03 (place)    placement  -10.5     -27         n/a        0         n/a    94877
tvm_top_route_03 (CTS)      CTS        -139.1    -103,746    7.5        n/a       n/a    95938
tvm_top_route_03 (GRT)      GRT        -135.6    -83,984     -47.5      0         n/a    96037
tvm_top_final_01            GDS        -198.9    -138,592    -44.6      0         72864  96032
tvm_top_place_04 (a)        placement  -138.9    -102,216    n/a        0         n/a    94912
tvm_top_place_04 (b)        placement  -196.7    -160,822    n/a        2911      n/a    95050
tvm_top_route_04 (place)    placement  -19.2     -617        n/a        n/a       n/a    94822
tvm_top_route_04 (CTS)      CTS        -331.1    -26,097     7.4        n/a       n/a    n/a
tvm_top_route_04 (GRT)      GRT        -212.3    -44,949     -16.1      0         n/a    96212
tvm_top_route_05 (place)    placement  -25.4     -25         n/a        n/a       n/a    94969
tvm_top_route_05 (CTS)      CTS        -46.1     -6,948      9.9        n/a       n/a    96316
tvm_top_route_05 (GRT)      GRT        -79.9     -12,841     -22.6      0         n/a    96383
tvm_top_route_06 (place)    placement  57.3      0           n/a        n/a       n/a    n/a
tvm_top_route_06 (CTS)      CTS        -15.4     -62         8.8        n/a       n/a    n/a
tvm_top_route_06 (GRT)      GRT        -26.9     -493        -28.2      0         n/a    96142
tvm_top_route_06 (route)    4 passes   n/a       n/a         n/a        n/a       3713   96142
tvm_top_route_07 (CTS)      CTS        -0.1      -0          -17.3      n/a       n/a    n/a
tvm_top_route_07 (GRT)      GRT        -22.5     -231        -34.6      0         n/a    96108
tvm_top_route_07 (route)    9 iter.    n/a       n/a         n/a        n/a       723    96108
tvm_top_route_07 (resumed)  11 passes  n/a       n/a         n/a        n/a       345    96108
tvm_top_route_07 (resumed)  65 passes  n/a       n/a         n/a        n/a       109    96108
tvm_top_eco_01 (first ECO)  GDS        -47.7     -1,338      -50.6      n/a       0      96313
tvm_top_eco_01 (trim)       ECO        -50.6     -2,869      -11.3      n/a       0      96353
tvm_top_eco_01 (repair)     GDS        -45.7     -833        -0.5       n/a       1326   96419
tvm_top_place_06 A2         placement  -18.7     -1,666      n/a        75139     n/a    94940
tvm_top_place_06 A7         placement  27.9      0           n/a        33224     n/a    94830
tvm_top_place_06 A6         placement  23.9      0           n/a        1         n/a    82121
tvm_top_route_08 (place)    placement  20.7      0           n/a        0         n/a    82107
tvm_top_route_08 (CTS)      CTS        -39.8     -174        7.9        n/a       n/a    83283
tvm_top_route_08 (GRT)      GRT        n/a       n/a         n/a        198       n/a    n/a
tvm_top_route_09 (place)    placement  8.8       0           n/a        3         n/a    82179
tvm_top_route_09 (CTS)      CTS        -20.9     -1,110      7.7        n/a       n/a    n/a
tvm_top_route_09 (0.65)     GRT        -551.5    n/a         -195.6     0         n/a    n/a
tvm_top_route_09 (GRT)      GRT        -50.4     -3,173      -36.0      0         n/a    n/a
tvm_top_route_09 (route)    8 iter.    -86.7     -7,881      -38.0      n/a       0      n/a
tvm_top_route_09 (trim)     ECO        -106.9    -22,036     -59.8      n/a       0      n/a
tvm_top_route_09 (repair)   GDS        -65.0     -5,215      -15.2      n/a       0      n/a
tvm_top_route_10 (place)    placement  72.1      0           n/a        0         n/a    81931
tvm_top_route_10 (CTS)      CTS        -25.1     -211        10.0       n/a       n/a    n/a
tvm_top_route_10 (GRT)      GRT        -36.0     -143        -33.1      0         n/a    83123
tvm_top_route_10 (route)    9 iter.    -50.0     -423        -24.8      n/a       0      n/a
tvm_top_route_11 (place)    placement  72.1      0           n/a        0         n/a    81934
tvm_top_route_11 (CTS)      CTS        -20.9     -163        10.0       n/a       n/a    83040
tvm_top_route_11 (GRT)      GRT        -6.5      -13         -28.7      0         n/a    83108
tvm_top_route_11 (route)    8 iter.    -42.6     -1,278      -71.3      n/a       0      n/a
tvm_top_route_11 (trim)     ECO        -54.0     -1,982      -28.0      n/a       0      n/a
tvm_top_route_11 (repair)   ECO        -37.3     -74         -4.9       n/a       0      n/a
tvm_top_route_11 (third)    GDS        -14.6     -16         5.8        n/a       0      83219
tvm_top_route_12 (place)    placement  76.5      0           n/a        0         n/a    81919
tvm_top_route_12 (CTS)      CTS        -12.7     -13         8.7        n/a       n/a    83068
tvm_top_route_12 (GRT)      GRT        -12.8     -18         -11.5      0         n/a    83155
tvm_top_route_12 (route)    5 iter.    -27.5     -77         -29.2      n/a       0      n/a
tvm_top_route_12 (trim)     ECO        -50.3     -1,265      -39.1      n/a       0      n/a
tvm_top_route_12 (repair)   ECO        -17.1     -45         -15.5      n/a       0      n/a
tvm_top_route_12 (third)    ECO        -0.7      -1          9.9        n/a       0      n/a
tvm_top_route_12 (fourth)   GDS        4.6       0           8.6        n/a       0      83247
tvm_top_route_13 (place)    placement  64.4      0           n/a        0         n/a    82119
tvm_top_route_13 (CTS)      CTS        -24.2     -82         8.6        n/a       n/a    83270
tvm_top_route_13 (GRT)      GRT        -28.2     -91         -32.9      0         n/a    83327
tvm_top_route_13 (route)    5 iter.    -44.0     -570        -33.6      n/a       0      n/a
tvm_top_route_14 (place)    placement  70.7      0           n/a        0         n/a    82111
tvm_top_route_14 (CTS)      CTS        -27.5     -216        9.1        n/a       n/a    83268
tvm_top_route_14 (GRT)      GRT        0.7       0           -8.9       0         n/a    83302
tvm_top_route_14 (route)    8 iter.    -26.6     -79         -31.3      n/a       0      n/a
tvm_top_route_14 (trim)     ECO        -35.5     -319        -27.7      n/a       0      n/a
tvm_top_route_14 (repair)   ECO        -10.5     -41         6.2        n/a       0      n/a
tvm_top_route_14 (third)    ECO        -6.5      -29         7.0        n/a       0      n/a
tvm_top_route_14 (fourth)   GDS        2.5       0           9.8        n/a       0      83433
tvm_top_route_15 (place)    placement  70.7      0           n/a        0         n/a    82111
tvm_top_route_15 (CTS)      CTS        -27.8     -220        9.7        n/a       n/a    83273
tvm_top_route_15 (GRT)      GRT        -19.6     -137        -26.5      0         n/a    83307
tvm_top_route_15 (route)    4 iter.    -50.1     -532        -31.6      n/a       0      n/a
tvm_top_route_15 (trim)     ECO        -37.0     -159        -30.0      n/a       0      n/a
tvm_top_route_15 (repair)   ECO        -12.4     -71         9.2        n/a       0      n/a
tvm_top_route_15 (third)    ECO        -1.6      -3          10.0       n/a       0      n/a
tvm_top_route_15 (fourth)   GDS        5.2       0           10.0       n/a       0      83455
==========================  =========  ========  ==========  =========  ========  =====  ==========

Runs (a) to (c) are on the first intake, and run (d) on an
intermediate one with the lookup split in two. The RTL changes that
followed are recorded in tvm_top_place_01.rst and sizing_01.rst.

The top's placement on the restructured RTL is tvm_top_place_02.rst:
WNS -169.0 ps, TNS -229,062 ps at SS, with global routing stopped before
it gave an overflow figure. With the intake's append register and 14
tiles (tvm_top_place_03) the placed top is at -14.2 ps. From
tvm_top_cts_01 on, the top's figures are with its built trees, placement
parasitics and the tile's views from its routed database, and the hold
figure is the worse of SS and FF. Run 02's area is the design area with
the tiles, the others without them.

tvm_top_route_01 was stopped at global route. tvm_top_route_02 sets
the clock's delay chains again on global-route parasitics, and
tvm_top_route_03 chains the top's flops by clock branch and repairs at
global route without a full second route. GRT rows are on global-route
parasitics with the hold figure at FF, and route_03's placement row has
ideal clocks.
tvm_top_final_01 stops the detailed router after its first pass, so its
DRC figure is the markers that sign-off's routing check counted, and its
timing is on the extracted top with the tiles' views.
tvm_top_route_05.rst routes signals on M8 as well, sets the reset pins'
input delays against the ideal edge and repairs every violating path
once after the tree and at global route. tvm_top_route_06.rst is the same flow at
placement density 0.55. tvm_top_route_07.rst keeps route_06's placement
and merges a clock gate's small pieces only within 40 um; its detailed
route was stopped after nine router iterations, and the resumable route
of the same build had 345 markers after pass 10 when its session ended.
Resumed from that pass with the clock tree's non-default rule taken off
(commit 5229643), it ended the router's schedule with 109 markers (row
65 passes). The placement trials of tvm_top_place_05.rst changed
nothing in the flow and have no rows. tvm_top_eco_01.rst takes that
route through the ECO of commit b7ad40b, then through the trim pass
and the repair pass that replace it (commits 9b2b793 and 0f1e4cf), and
through the final stage and the sign-off; its rows are on the
extracted top, and the trim row is the trim pass's database before
the repair.
tvm_top_place_06.rst places the top with signals on M2 to M7 only and
the global-route adjustments that predict the router: trials A2 and A7
have 14 tiles on the 60 um spine, and A6 has 12 tiles on an 89.1 um
spine, the floorplan that the top uses from commit 3ae5c08 on.
tvm_top_route_08.rst is the first flow run of the 12-tile top; its
global route stopped with 198 overflowed edges, and the stages were
started again with the west pins spread (commit 90ed7f9).
tvm_top_route_09.rst is that restart: its global route at the placement's
adjustments detoured the clock trunks (row 0.65), the routing stages
now use 0.25 on M2 to M4 (commit 8a6be34), and the GRT row is the full
global route after repair (commit 8bb6726).
tvm_top_route_10.rst is the same flow on the RTL with the dispatch
select register (change 7 of doc/rtl_changes.rst).
tvm_top_route_11.rst is the committed RTL of change 7 from synthesis, with
small clock gates driving their registers directly (commit de4bba4) and a
third ECO pass, which repairs on the second pass's extracted route
(commit b1cbc01, row third).
tvm_top_route_12.rst is the committed RTL of change 8 from synthesis, with
the ECO's driver sizing on extracted slews (commit b4e41ca) and a fourth
ECO pass that swaps thresholds only (commits 9f09103 and 42cf185, row
fourth).
tvm_top_route_13.rst is the same RTL on tile views whose input checks
are measured with the derates at the top's edges (commit 622bbb8); its
route row is the extracted route before the ECO.
tvm_top_route_14.rst is the same RTL and views from a clean build, with
the output record register's clock gate in pieces of 8 and the port
budgets read on each session's parasitics (commit 2ce9aa1).
tvm_top_route_15.rst is the same RTL from a clean build, with early
clock-to-output arcs in the tile's FF view and a slew bound on the
directly driving clock gates (commits fb60403 and c11ef7e).
