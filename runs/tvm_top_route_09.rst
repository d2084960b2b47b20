.. ==============================================================
.. tvm_top_route_09.rst: global route of the twelve-tile top
.. ==============================================================

===========================================================
tvm_top_route_09: global route and setup of the 12-tile top
===========================================================

Run
===

The run continues tvm_top_route_08 on the floorplan with the west pins
spread (commit 90ed7f9): ``make top-route TOP_THREADS=10`` from the
floorplan, on the RTL of commit d2f5e50. The placement and the clock
tree below are that run's. The global route was then run again with
new adjustments (commit 8a6be34) and ended with a full global route
(commit 8bb6726). The figures below give setup at SS and hold as the
worse of SS and FF unless noted.

===============================  ==========  ==========  =========  ========
Stage                            WNS (ps)    TNS (ps)    Hold (ps)  Overflow
===============================  ==========  ==========  =========  ========
Placement, ideal clocks          +8.8        0           n/a        3
Tree, after repair               -20.9       -1,110      +7.7       n/a
Global route at 0.65/0.50/0.40   -551.5      n/a         -195.6     0
Global route at 0.25, balanced   -125.7      n/a         -39.8      0
Repair, incremental route        -76.5       -8,223      -43.7      0
Repair, full global route        -50.4       -3,173      -36.0      0
===============================  ==========  ==========  =========  ========

The tree reached the top registers at 693.2 ps (spread 38.8 ps) and the
tile registers at 701.2 ps (spread 17.1 ps).

Clock detours at global route
=============================

With the placement's adjustments (0.65, 0.50 and 0.40 on M2 to M4 and
0.15 above), the global route after the tree needed 17 of its overflow
iterations (18.6 minutes) and ended without overflow. The balance that
follows it then read:

.. code-block:: text

   clock_balance: 245 branches from 828.4 to 981.8 ps, 222 moved, +655 delay buffers
   grt: balanced, top registers at 1022.4 ps (spread 248.3), tiles' registers at 1022.3 ps (spread 36.6)
   worst slack max -551.5

At the clock stage the branches lay between 556 and 588 ps. The same
route without overflow iterations shows why: it overflowed on 55,661
edges (M2 13,330, M4 11,613, M5 12,266, M3 8,953, M6 6,554, M7 2,945),
most of them between x = 100 and 225 um and y = 70 and 110 um, the
middle of the spine beside the intake. The iterations cleared them by
routing the nets of that stretch round it, the clock trunks among
them. Trunk ``clock_spine_3_1_net_0``, whose pins span a half-perimeter
of 112.5 um, got 416.7 um of guides that ran as a staircase of M4 and
M5 steps down to y = 62 um.

The demand is that of the horizontal cut. 2,289 nets cross the line
x = 125 um (1,766 at 175 um), mostly the buffered select and payload
nets of the intake's dispatch multiplexer, and the spine's M2, M4 and
M6 are the only horizontal layers there, since the tiles block M1 to
M6. At the placement's adjustments the cut is close to full, and the
global router detours instead of overflowing.

Fix
===

The routing stages use 0.25 on M2 to M4 and 0.15 above, the adjustment
on which the tile, placed at a density of 0.62, routes clean; the
placer and the placement stage's closing global route keep the old
values (``PLACE_LAYER_ADJUSTMENTS``, commit 8a6be34), so the placement
is unchanged. On the same tree database the global route took 8
iterations, the trunk above took 179.5 um of guides, and the balance
gave:

.. code-block:: text

   clock_balance: 245 branches from 723.8 to 750.0 ps, 126 moved, +126 delay buffers
   grt: balanced, top registers at 731.3 ps (spread 32.7), tiles' registers at 739.0 ps (spread 16.8)
   worst slack max -125.7

The repair stage first ended with the incremental route of the nets it
had changed, which gave -76.5 ps. A full global route of its database
gave -50.4 ps without overflow, and the stage now ends with one (commit
8bb6726).

Worst path
==========

The worst path is the known one, from ``u_intake.lane_eligible`` to
the dispatch register ``u_xbar.bus_data[0]``. Its data path takes
about 960 ps, in the parts below.

===================================================  ===========
Part                                                 Delay (ps)
===================================================  ===========
Clock to output of lane_eligible                     72
lane_eligible to lane_select (thermometer scan)      280
lane_select fanout                                   89
lane_slot (entry to payload slot select)             140
lane_slot broadcast to 134 payload bits              146
32-to-1 AND-OR payload multiplexer                   231
===================================================  ===========

The launch clock arrives at 700.3 ps and the capture clock at 607.6 ps
early, with 50.2 ps of reconvergence credit. Paths from
``u_xbar.bus_data[0]`` have at least 265 ps of slack, but a later
capture clock for those registers would take the top registers'
spread past their 30 ps share.
Within the cycle, the path can lose the slot select stage only if the
payload multiplexer reads a registered one-hot slot select. The payload
slot stays written for the cycle after its issue, because a freed slot
is written again two edges later at the earliest (``slot_used`` is a
register). That adds one cycle to the quad path, which then reaches the
limit of 16 at the farthest tiles; it is not made here.

Detailed route
==============

The detailed route was started past the stage's floor of -30 ps, with
``TOP_FLOW_ARGS="ROUTE_SLACK_FLOOR_PS=-60"`` on the command line, so
that the router's result at the new adjustments and the other classes
of the 12-tile top can be measured. The floor in ``config.mk`` stays
-30 ps, and a build from the committed files stops before detailed
routing at this setup figure.

The router (ten threads) ended with no marker after 43 minutes. The
markers after each iteration are listed below.

=========  =======
Iteration  Markers
=========  =======
0          41,358
1          10,982
2          9,185
3          380
4          7
5, 6       2
7          0
=========  =======

ECO and final stage
===================

``make top-eco top-eco2 top-final TOP_THREADS=10`` then ran both ECO
passes and the final stage. Each route session met DRT-1231 once on one
pin and ended without a marker in a second session. The figures of each
pass, at SS unless noted, are given below.

==========================  ===========  ===========  ===========
Figure                      Routed       Trim pass    Repair pass
==========================  ===========  ===========  ===========
Setup WNS (ps)              -86.7        -106.9       -65.0
Setup TNS (ps)              -7,881       -22,036      -5,215
Hold WNS SS / FF (ps)       -38.0 /      -59.8 /      -8.7 /
                            -16.1        -27.0        -15.2
Slew violations             38           39           41
Router markers              0            0            0
==========================  ===========  ===========  ===========

On extracted parasitics the top registers' clock spread over 95.9 ps
before the trim, which brought it to 19.6 ps and the top and tile
registers to 819.0 and 818.8 ps. Setup lost 20 ps with it. Repair on
the trimmed route reached -32.0 ps and a hold margin of +10 ps in its
own estimate, and the route of its 3,877 changed nets gave the figures
of the last column.

.. image:: tvm_top_route_09.png
   :width: 100%

Not checked here
================

The sign-off of the final database ran from a checkout of commit
50fd299 (``signoff run signoff/tvm_top.toml --record``, about 80 minutes on
nine threads) and gave SIGNOFF FAIL: setup -65.0 ps, hold -14.2 ps on two
scan_in endpoints, 39 slew pins, the unbuffered scan_in[183] and the
levels check (the tile's report predates the top's RTL changes) fail.
DRC, LVS, routing, clocks, IR (1.47% / 1.92%), power, grid and the
die-area goal pass. Its figures are in ``runs/signoff.csv``.
The idle-power check on the same database gave
12.55% (11.05 mW idle, 88.02 mW sustained, limit 15%).
