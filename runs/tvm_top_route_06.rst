.. ==============================================================
.. tvm_top_route_06.rst: top at placement density 0.55 with M8
.. ==============================================================

==================================================
tvm_top_route_06: placement density 0.55 with M8
==================================================

The run takes the floorplan of tvm_top_route_05 (commit 0d29257, RTL of
commit 1953fad) and the flow of commit 63a68b2 with one setting
changed, PLACE_DENSITY = 0.55 in place of 0.40. It ran as trial t06 in
a folder of its own, stage by stage with the flow's scripts on six
threads (the flow's default), and detailed routing on twelve.

Cause and fix
=============

At density 0.40 the dispatch path of tvm_top_route_05 (-79.9 ps at
global route) spent about 285 ps in the buffer tree that takes one
payload slot's select to its 132 data bits, because the 32 slots'
registers and their AND-OR trees were spread over the west third. The
density had been lowered from 0.60 to 0.40 to relieve the detailed
router on M2 to M4 (tvm_top_place_04). M8 now carries the long
horizontal wires, so the spine has capacity for a tighter placement,
and 0.55 brings each slot's bits closer together.

Figures
=======

The table compares the two runs stage by stage at SS, with hold as the
worse of SS and FF after the tree and at global route.

=================================  ==============  ==============
Figure                             route_05        route_06
                                   (0.40)          (0.55)
=================================  ==============  ==============
Placement WNS / TNS (ps)           -25.4 / -25     +57.3 / 0
Tree only, WNS (ps)                -239.0          -84.9
After the tree, WNS / TNS (ps)     -46.1 / -6.9k   -15.4 / -62
After the tree, hold SS / FF (ps)  +13.0 / +9.9    +16.2 / +8.8
Hold buffers after the tree        1,302           790
Global route, wirelength (um)      1,617,593       1,454,788
Global route, overflow             0               0
Global route, WNS / TNS (ps)       -79.9 / -12.8k  -26.9 / -493
Global route, hold SS / FF (ps)    -22.6 / -11.3   -15.0 / -28.2
Top registers at global route      778.1 (39.0)    779.4 (49.6)
(mean and spread, ps)
Tiles' registers at global route   780.1 (16.7)    790.2 (14.2)
SLVT cells after placement         11,905          9,472
=================================  ==============  ==============

Global routing used M2 38.0%, M4 39.8%, M6 30.1% and M8 6.8% of their
tracks, and needed 8 extra iterations (3 min 20 s). Setup at global
route is within the route stage's floor of -30 ps, so detailed routing
was started.

Detailed routing
================

Detailed routing started from this run's global route on twelve threads
with the route stage's script. A first attempt with router iterations
up to 64 was stopped by the end of a working session during its third
pass. A second ran four passes (DETAILED_ROUTE_END_ITER = 3) and wrote
its database and marker report. The router's own counts were:

=========  ==========  ==============  ==========
Pass       Markers     Elapsed         Peak memory
=========  ==========  ==============  ==========
0          54,824      41 min          29.9 GB
1          19,212      67 min          32.6 GB
2          17,702      55 min          32.6 GB
3          3,713       46 min          32.6 GB
=========  ==========  ==============  ==========

The four passes took 3 h 38 min. The third pass, whose penalties rise,
removed four markers in five, so the router converges on this placement,
but not within a working session. The first pass of tvm_top_final_01
(density 0.60, M2 to M7, 0.10 on every layer) had left 96,896 markers.

The 3,713 markers after pass 3 are drawn below (``make
top-marker-map``, on the trial's database). All but two lie in the
spine, and 3,530 between x = 100 and 250 um, over the intake's payload
slots (u_intake.slot_data, x = 105 to 219 um) and its dispatch logic.
The peak is 91 markers in a 2 um bin at (133.0, 81.0) um.

.. code-block:: text

   Metal Spacing 1176, Lef58EolKeepOut 931, Short 843, Min Step 220,
   Lef58CutSpacingTable 202, Lef58SpacingEndOfLine 196, Recheck 117
   M2 777, M3 909, M4 637, M8 595, M1 244, M5 194, M6 112
   signal only 2,296, clock and signal 839, clock only 263,
   with VDD or VSS 315

Ten of the twenty nets most often named are the root nets of clock-gate
copies at station 2 (``clknet_0_..._station_2_1_gclk``, 20 to 41 markers
each), which the tree builder gives a non-default rule (CTS_NDR_*), and
the clock nets are named in 1,116 markers. The 595 markers on M8 are
mostly shorts and minimum steps between signal nets.
The next placement is to lower the intake's wiring density where global
routing at the raised adjustments overflows (tvm_top_route_07,
section Routing outlook), and the clock-gate roots in that stretch can
go without their spacing rule.

.. image:: tvm_top_route_06_markers.png
   :width: 100%

ECO trial on the routed database
================================

The ECO stage (commit d79b059, with its clock trim) ran on the database
of the four passes without its own detailed route, so it wrote figures
and no database (7.9 min on twelve threads). On the extracted
parasitics of that route, at SS unless noted:

====================================  ==============  ==============
Figure                                Before          After trim and
                                                      hold repair
====================================  ==============  ==============
Setup WNS / TNS                       -121.4 / -10.7  -124.9 / -14.6
                                      ns              ns
Setup endpoints failing               562             648
Hold WNS SS / FF (ps)                 -32.6 / -36.3   +15.2 / +10.0
Branch means (ps)                     820.3 to 865.7  825.6 to 828.3
Top registers' spread (ps)            70.0            41.1
Tiles' registers' spread (ps)         62.6            62.6
====================================  ==============  ==============

The trim changed 591 cells and the hold repair added 1,155 buffers. The
top's spread that remains is the branch of gate _93748_ (fixed in the
clock stage by tvm_top_route_07), and the tiles' spread is in the tile
tree's taps, which the trim does not set.

Setup is 95 ps worse than at global route. The worst path runs from
u_xbar.bus_valid[0][3] to g_tile[1] in_data[119]. Its clock feed from
the west pin to the spine's centre takes 238 ps extracted (four
BUFx12f, 53.5, 95.6 and 65.5 ps on the longer segments), and its data
nets in the intake's stretch carry 18 to 21 fF, so that an AO221x2
takes 182.5 ps. The extracted clock feed and the detours of the
unfinished route, not the placement estimate, set this figure.

Second ECO trial: tile taps and setup repair
============================================

The ECO stage of commit ab377fb ran on the same database in the same
way (three threads, 30.6 min). It trims the tile tree's taps as it
trims the branches, and repairs setup on the extracted parasitics
before hold, with threshold swaps, larger cells and pin swaps only,
which leave every routed net in place. At SS unless noted:

====================================  ==============  ==============  ==============
Figure                                Before          After trim      After setup
                                                                      and hold
                                                                      repair
====================================  ==============  ==============  ==============
Setup WNS (ps)                        -121.4          -140.9          -15.2
Setup TNS (ps)                        -10,669         -16,654.7       -22.5
Setup endpoints failing               562             701             5
Hold WNS SS / FF (ps)                 -32.6 / -36.3   -40.3 / -37.3   +10.5 / +10.0
Tile taps' means (ps)                 526.0-587.9     571.0-571.6     n/a
Tiles' registers' spread (ps)         62.6            1.2             n/a
====================================  ==============  ==============  ==============

The setup repair resized 676 cells (409 threshold swaps, 267 larger
cells) and swapped the pins of 79, and the hold repair then added 230
buffers with setup held. The figures after the repair are on the
extracted parasitics of nets whose drivers changed size; the extraction
after the ECO's own route gives the figures that count.

The worst path after the trim is read with its clock in full
(``5_3_eco_setup_trimmed_setup.rpt``). The clock feed from the west pin
is common to launch and capture, and the reconvergence credit (27.4 ps)
takes back its derate, so the feed does not set this figure, as the
first trial read it. The data path does: from the clock-to-output of
u_xbar.bus_valid[0][3] at 950.0 ps to g_tile[1] in_data[119] at
1772.1 ps it takes 822 ps, through an INVx1 and an AND5x1 driving 21.3
and 18.7 fF at 236 and 215 ps slew, three placement buffers of the
select's fanout tree (22, 27 and 28 loads) and an AO221x2 driving
18.3 fF. Those drivers are what the repair resized.

Open
====

The top registers' spread at global route rose to 49.6 ps, against the
30 ps share. The branch means after the second balance round lie within
23 ps, so the rest is spread inside the branches. Hold at FF (-28.2 ps)
is for the ECO stage.

Congestion
==========

The map below is drawn from the global route of this run with the
congestion map script (flow/scripts/congestion_map.tcl, as ``make
top-congestion-map`` runs it, on the trial's database). The intake's
region from x = 90 to 230 um is used at 80 to 100% of the tracks that
the adjustments leave on every layer; the spine east of it is mostly
under 60%, with the crossbar's bus visible as horizontal bands.

.. image:: tvm_top_route_06_congestion.png
   :width: 100%

Clock spread
============

At global route the top's 11,415 registers on clk arrive between 761.3
and 810.8 ps at SS. The histogram in 5 ps bins holds 236, 2,259, 1,754,
2,010, 2,347, 1,002, 654, 781, 365, 2 and 5 registers from 760 ps up,
so the spread is not a few outliers: the balance's 17 ps step and the
leaf trees below each branch leave the bulk of the registers over about
40 ps. The earliest are intake slot registers and the latest the
intake's append_tile bank.

Read by branch (a clock gate or a station tap), the spread is between
branches and not inside them. Of the 231 branches, 144 keep their
registers within 5 ps and 213 within 10 ps, while the branch means run
from 763.5 to 801.3 ps. The earliest branches carry no delay chain
(_93811_, 51 registers, 763.5 ps) and the latest up to eight
(clock_regs_5_0, 796.1 ps). The balance at global route sets each chain
from the estimate before an incremental route, and the route that
follows moves the branches again, most in the congested intake region,
so its second round left the means wider than the first had found them
(23.4 ps before it). Balancing on a route that no longer changes, or
with the clock nets routed ahead of the signals, is the next step.

A trial on this run's global-route database swapped each leaf buffer
one size toward the median of all 2,366 leaves' means (tolerance 4 ps,
sizes BUFx16f down to BUFx3), in rounds with an incremental global
route. The spread rose from 49.6 to 52.3 and 56.8 ps in two rounds,
because a leaf's new input load moves every sibling on its parent net
the other way, so the trim was not kept.

Clock balance trials
====================

Three trials on this run's clock-stage database repeated the
global-route stage with four balance rounds in place of two, printing
the top and tile register spreads after each round under both the
placement estimate (Steiner wires, the clock RC of M5) and the
global-route estimate. None was kept.

================================  ======================  =====================
Balance                           Top spread, rounds      Top spread, global
                                  1 to 4 (ps)             route after round 4
================================  ======================  =====================
Latest branch, global-route       47.6, 49.6, 66.4, n/a   n/a (stopped)
estimate (the flow's)
Latest branch, placement          42.3, 38.7, 38.9, 51.4  108.7 (tiles 70.7)
estimate
Median branch within 0.75 of a    51.8, 51.8, 51.8        79.1 (tiles 29.4)
step, placement estimate
================================  ======================  =====================

Aligned to the latest branch, each round moves the branches that
rounding puts one step off, and the spread swings by about a step from
round to round. With the median and a dead band the balance stops
moving after two rounds, but the dead band of 12.75 ps leaves the
branch means over about 25 ps. The two estimates disagree by 30 to
60 ps on the same database, and the global-route estimate also spreads
the tiles' registers to 30 to 70 ps, against 10 to 17 ps when the
stage ran once. Which estimate follows the extracted tree is to be
read on the routed top before the balance is changed; the 17 ps step
of the BUFx12f chain is then the limit to lower, as the tile did with
its delay cells.
