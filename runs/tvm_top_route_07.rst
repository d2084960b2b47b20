.. ==============================================================
.. tvm_top_route_07.rst: clock gate pieces merged by distance
.. ==============================================================

======================================================
tvm_top_route_07: clock gate pieces merged by distance
======================================================

Cause
=====

After the ECO's clock trim on the global route of tvm_top_route_06, the
branch means lay within 3 ps, and the top registers still spread over
44.7 ps. All of it was one branch, the clock gate _93748_ with 44
registers of the intake's append stage. Its registers sat in two groups,
36 at x = 237 to 264 um and 8 append_tile registers at x = 102 to
104 um, and the tree below the gate, which stood at x = 183 um, drove
both groups from leaf buffers at x = 195 um:

.. code-block:: text

   clkbuf_3_1__f__49607_ BUFx12f (195.2, 107.5) arr 740.2
     u_intake.append_slot[14]  (244.1, 104.2) arr 783.2
     u_intake.append_tile[3]   (102.8, 102.1) arr 793.2
   clkbuf_3_0__f__49607_ BUFx12f (194.5, 108.3) arr 740.3
     u_intake.append_slot[2]   (247.6, 108.5) arr 779.7
     u_intake.append_tile[0]   (102.2, 102.3) arr 810.8

The clock stage splits each gate's registers by station (101 um of
spine each) and lets a piece of fewer than 16 registers join the piece
in a neighbouring station. The eight registers at x = 102 um were such
a piece, and they joined a piece whose centre lay 150 um away.

Fix
===

A small piece now joins a neighbouring station's piece only when their
centres lie within 40 um (CLOCK_MERGE_UM). Otherwise it keeps a gate
copy of its own, whose branch the balance sets like any other.

Figures
=======

Trial t14 ran the clock, global-route and repair stages of the flow on
the placement of tvm_top_route_06, on two threads. The table gives SS
figures, with hold as the worse of SS and FF.

====================================  ==============  ==============
Figure                                route_06        t14
====================================  ==============  ==============
Branches (gates and taps)             231             238
Leaf nets spanning over 40 um         97              33
Clock stage, top spread (ps)          51.8            45.0
After the tree, WNS / TNS (ps)        -15.4 / -62     -0.1 / -0.1
After the tree, hold FF (ps)          +8.8            -17.3
Global route, WNS / TNS (ps)          -26.9 / -493    -22.5 / -231
Global route, hold SS / FF (ps)       -15.0 / -28.2   -34.6 / -29.2
Top registers at global route         779.4 (49.6)    732.2 (30.7)
(mean and spread, ps)
Tiles' registers at global route      790.2 (14.2)    736.4 (9.9)
Global route, wirelength (um)         1,454,788       1,450,406
====================================  ==============  ==============

The hold repair after the tree ended at -17.7 ps on
u_drain.event_record (RSZ-0064), which is left to the ECO after
routing. The global-route balance left the branch means from 740.5 to
766.7 ps, which the ECO's trim brings together on extracted parasitics.

Routing outlook
===============

The placement is that of tvm_top_route_06, so the intake's congestion is
unchanged. Global routing of this run's tree-stage database with 0.65,
0.50, 0.40 and 0.15 on M2, M3, M4 and above overflows on 783 edges
(644 for tvm_top_route_06), 333 of them in the spine and most of the
rest over the tiles beside it, all but 112 between x = 80 and 240 um.

Detailed route
==============

``make top-route TOP_THREADS=12`` (flow of commit 313539e) routed the
global-route database of the build in one call of the router with its
usual 64 iterations. The markers after each iteration are given below.

=========  =======  =======
Iteration  Markers  Minutes
=========  =======  =======
0          55,261   38.9
1          18,247   50.2
2          16,628   39.5
3          3,487    37.5
4          1,828    22.9
5          1,302    18.3
6          1,053    15.8
7          825      17.2
8          723      16.4
=========  =======  =======

The run was stopped in iteration 9 (641 markers at 70%) after 4 h 34 min,
because the markers fell by only 12 to 22% an iteration from the sixth
on, so a clean route was hours away and the session could not have
carried it to the ECO. The stage did not yet ask the router for a
database after each pass (see "Resumable route" below), so the run left
no database.

A route in chunks, each a call of the router kept as a database, was
tried on the tile's global route (twelve threads) and not kept. A first
call of iterations 0 to 2 left 11,868, 2,854 and 2,362 markers, as the
tile's own route did. A second call on that database kept its wires but
restarted the router's schedule: its iterations 0, 1 and 2 left 2,648
markers each (about 4 min each), and a third call again stayed at 2,648
through iterations 0 to 2 before its iteration 3 took the markers to
111 (57 in the tile's own route). A resumed call therefore repeats the
early iterations without gain, and on the top those took 2 h 9 min in
its first call, so chunks of whole router calls cost more than they
save. The stage was kept as one call until the continuation below.

Resumable route
===============

The router can write its database after each pass
(``set_debug_level DRT snapshot 1`` with ``detailed_route_debug
-snapshot_dir``), and it can run its schedule one pass at a time
(``detailed_route -single_step_dr`` then ``drt::step_dr`` for each pass
and ``drt::step_end``). The route stage now uses both
(``flow/tvm_top/route.tcl``, ``flow/tvm_top/route_steps.tcl``): a new
route writes a snapshot after each pass into
``5_route_snapshots/`` beside the stage's results, with the key of its
inputs (the ``route_start`` stamp: global route, ``corners.tcl`` and
the "Detailed routing" section of ``config.mk``); a later run with the
same key loads the last snapshot, runs one incremental pass that routes
what is open and finds the markers, and goes on with the schedule's
pass after the snapshot's. A finished route is kept as ``done.odb`` in
the same folder, so that a change of ``route.tcl`` alone does not route
the top again.

The continuation was tried on the tile's database after passes 0 to 2
(2,362 markers at the end of that call), on three threads:

=====================================  =======  =======
Step                                   Markers  Minutes
=====================================  =======  =======
Incremental pass (finds the markers)   2,648    15.8
Pass 3 of the schedule                 64       18.4
Pass 4 (the router's guide flow)       5        0.9
=====================================  =======  =======

The stage script itself then ran the same continuation on that database
through the flow's run target (three threads, M2 to M6): 2,648, 64, 5, 5
and 0 markers after the incremental pass and passes 3 to 6, with an empty
DRC report. A second run with the same key took the finished route from
``done.odb`` without routing, and a run with a malformed key stopped with
an error.

The tile's own route had 57 markers after pass 3, so the continuation
repairs as the uninterrupted route does, and the only cost of a resume
is the loading, the pin access and the one incremental pass (on the top
expected near the 39 to 50 min of its first passes).

Resumed route on the top
------------------------

``make top-route TOP_THREADS=12`` (flow of commit da03055) started the
top's route again on the same global route with snapshots. The run was
still running when the session landed, after the snapshot of pass 10
(345 markers). Its passes repeat the first call's markers exactly,
and pass 9 went on to 557. The minutes of passes 1 to 3 are longer than
the first call's because checks ran beside the route on the other three
cores.

====  =======  =======  ================
Pass  Markers  Minutes  First call (min)
====  =======  =======  ================
0     55,261   40.1     38.9
1     18,247   63.8     50.2
2     16,628   53.9     39.5
3     3,487    43.7     37.5
4     1,828    24.5     22.9
5     1,302    17.7     18.3
6     1,053    15.3     15.8
7     825      16.4     17.2
8     723      14.9     16.4
9     557      20.6     n/a
10    345      16.8     n/a
====  =======  =======  ================

The router's report after pass 10 (``5_route_drc.rpt-10.rpt``) places
all 345 markers at x 100 to 250 um and y 60 to 100 um, the intake's
stretch of the spine: 141 metal spacing, 86 end-of-line keep-out, 57
shorts, 27 cut spacing, 24 end-of-line spacing, 8 minimum step and 2 cut
shorts, 265 of them on M2 to M4 and 18 on M8. A later ``make top-route``
continues after pass 10.

Resumed after pass 10: DRT-1231 and the clock rule
--------------------------------------------------

``make top-route TOP_THREADS=12`` (flow of commit 6d21079) resumed
from the snapshot of pass 10. Its incremental pass stopped with
DRT-1231 (no access point) on the SE pins of three intake registers,
``u_intake.slot_data[262]``, ``[1384]`` and ``[3126]``. The stage now
removes the wires of each such pin's net and starts the router's single
steps again (commit 61a1e00); one retry sufficed. The router's passes
then gave:

===========  =======  =======
Pass         Markers  Minutes
===========  =======  =======
incremental  2,692    29.0
11           1,180    32.0
12           1,102    11.1
13           1,042    10.3
14           968      9.6
15           949      10.0
16           909      10.1
17           909      28.1
18           871      8.0
19           849      6.7
20           840      8.5
===========  =======  =======

The run was stopped after pass 20, since it fell by 1 to 4% a pass.
Of the incremental pass's 2,692 markers, 2,162 were metal spacing on
M1 and M2, against 141 metal spacing markers of all layers in the
report after pass 10; after pass 20, 652 of the 840 were still M1 and
M2 spacing, and the other classes had fallen from 345 to 188. Pass 17
(rip-up of all nets) changed no marker.

The cause was found on the tile. Its signed-off final database
(tvm_tile_route_03), read and checked by one incremental pass, gave
353 markers (metal spacing: 82 on M1, 270 on M2, 1 on M3); 182 of their
230 nets carry the clock tree's non-default rule (double spacing), and
267 of the markers' sources are the rails. With the rule taken off the
tile's 236 nets the same pass gave 0 markers, in 1.2 minutes against
7.3. The sign-off's DRC passes on that layout, so the markers are the
router's reading of a read-back wire against the rule's double
spacing at the rails and pins, which it did not apply to the wires
that it made. The route and ECO stages now take the rule off every net
before the router runs on a routed database (commit 5229643); the
routed clock wires keep their spacing, and only wires made from then
on use the default rule. On the tile the same test showed that a route
continued from a database written by the router's own end
(``drt::step_end``) repairs as well as one resumed from a snapshot
(64 markers after pass 3; 300 after the incremental pass; 3 after
pass 4), and that a second ``detailed_route -single_step_dr`` in the
same session stops with DRT-0206, so the stage does not write
intermediate databases of a resumed route.

Resumed after pass 10 without the clock rule
--------------------------------------------

``make top-route TOP_THREADS=12`` (flow of commit 5229643) resumed
from the same snapshot with the rule taken off 483 nets. The same
DRT-1231 stop and retry came first. Markers and minutes:

===========  =======  =======
Pass         Markers  Minutes
===========  =======  =======
incremental  445      13.5
11           131      14.9
12 to 16     111      under 0.3 each
17           122      1.5
18 to 43     111-110  under 0.7 each
44 to 64     109      under 0.1 each
===========  =======  =======

The route ended after the schedule's last pass with 109 markers, in
47 minutes from the start of the run. The stage's single steps run the
schedule's passes as listed, without the router's own widening of the
clip on a stalled count, and passes 12 to 64 moved no more than 22
markers. All 109 lie in the top's area at x 100 to 250 um, y 60 to
120 um, 74 of them between x 150 and 200 um, with a peak of 31 in one
2 um bin at (177.0, 89.0) um (``runs/tvm_top_route_07_markers.png``,
``make top-marker-map``): 31 end-of-line keep-out, 30 shorts, 19 metal
spacing, 12 cut spacing, 9 end-of-line spacing, 6 minimum step and
2 cut shorts; 78 on M2 to M4 and 9 on M8. The ECO stage's router call
(the router's full schedule on the routed database) comes next.

ECO on the routed top
---------------------

``make top-eco TOP_THREADS=12`` (flow of commit 5229643) on that
route, timing on the router's database extracted for SS and FF:

=====================  =========  =========  ============
Figure                 Before     Trimmed    Setup repair
=====================  =========  =========  ============
Setup WNS SS (ps)      -105.4     -91.9      -31.7
Setup TNS SS (ps)      -14,285.4  -14,045.3  -159.7
Setup endpoints        588        618        23
Hold WNS SS (ps)       -68.2      -45.1      -45.1
Hold WNS FF (ps)       -52.0      -28.1      -28.1
Hold endpoints         151        82         82
Slew violations        104        104        85
=====================  =========  =========  ============

The trim set the branch means within 4.2 ps and then 2.7 ps of each
other and the tiles' taps within 0.5 ps, with the top registers' spread
at 18.3 and 19.2 ps on those estimates (the trim's nets carry placement
estimates until they are routed). Setup repair resized 782 cells
(465 of them threshold swaps) and swapped pins on 192, and stopped
with RSZ-0062 at -31.7 ps. Hold repair, with its 10 ps margin, found
660 endpoints and inserted 753 buffers, 310 of them at x 0 to 50 um;
with the trim's cells the ECO added 1,375 cells and changed 229, and
3,127 nets went to the router. Its pass 0 left 19,646 markers (shorts
and end-of-line keep-out on M2 to M4 the most) in 14.7 minutes, and
pass 1 ended with 2,011. The ECO route was still running when the
session landed; the ECO stage is not resumable, so a later run starts
it again.
