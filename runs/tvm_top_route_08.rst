.. ==============================================================
.. tvm_top_route_08.rst: first flow run of the twelve-tile top
.. ==============================================================

===================================================
tvm_top_route_08: first flow run of the 12-tile top
===================================================

Run
===

The run is ``make top-route TOP_THREADS=10`` on the flow and RTL of
commit d2f5e50. The top has 12 tiles on an 89.1 um spine, signals on M2
to M7 and the payload columns of 7, 7, 8 and 10 slots. The placer and
the router use the global-route adjustments of tvm_top_place_06 (0.65,
0.50, 0.40 and 0.15), the delay chains are BUFx3, and the clock tree is
built without a non-default rule. The stages ran from synthesis, and the
global-route stage stopped.

The figures of each stage are listed below, with setup at SS and hold
as the worse of SS and FF.

=====================  ==========  ==========  =========  ==============
Stage                  WNS (ps)    TNS (ps)    Hold (ps)  Overflow
=====================  ==========  ==========  =========  ==============
Placement, ideal       +20.7       0           n/a        0
clocks
Tree, after repair     -39.8       -173.7      +7.9       n/a
Global route           n/a         n/a         n/a        198 edges
=====================  ==========  ==========  =========  ==============

The clock tree reached the top registers at 697.6 ps (spread 33.0 ps)
and the tile registers at 701.0 ps (spread 18.0 ps), against about
780 ps on the 14-tile top before its trim.

Global route
============

Global routing ran its 50 overflow iterations, about 1.2 minutes each,
and stopped:

.. code-block:: text

   M2   815363   355098   43.55%   3 / 1 / 52
   M4  1420550   675160   47.53%   3 / 0 / 63
   M6  1282442   394049   30.73%   3 / 0 / 75
   Total                           10 / 4 / 198
   [ERROR GRT-0116] Global routing finished with congestion.

Of the 198 overflowed edges, 94 lie on nets of the quad stream at
x = 5 to 10 um, just inside the west edge. Most of the rest lie between
x = 95 and 130 um, spread over the height of the spine. The pin placer
had packed the 646 pins of the west edge into y = 85 to 125 um of the
spine's 56 to 145 um, with 91 pins in 5 um at the densest point.

The first run of the same stage, on the RTL before the payload change,
was stopped after 25 iterations, because global routing gave up the
clock tree's non-default rule one net at a time (GRT-0273). The tree
is now built without it (commit 9a8c3e1).

Fix
===

The minimum distance between west pins is now the spine height divided
by their number (commit 90ed7f9). On the new floorplan they lie between
y = 65 and 145 um, with at most 61 in 5 um. The stages from the floorplan
on were started again on that commit. The new placement gave setup
+8.8 ps with ideal clocks and 3 overflowed edges in the placement
stage's global route, where the first gave +20.7 ps and none. The
global route after the tree had not ended when this record was
written.

Not checked here
================

The run stopped in global routing. Detailed routing and sign-off of the
12-tile top did not run.
