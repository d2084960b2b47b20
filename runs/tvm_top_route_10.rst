.. ==============================================================
.. tvm_top_route_10.rst: the top with the dispatch select register
.. ==============================================================

====================================================
tvm_top_route_10: the top with the dispatch register
====================================================

Run
===

The run judges change 7 of the RTL (the dispatch select register, RTL
changes after freeze, section 2) at placement and global route. It is
``make top-route TOP_THREADS=5`` on the flow of commit 8bb6726 with the
changed RTL, in a checkout of its own, from synthesis. The tile views
are those of tvm_tile_route_03. The RTL was that of change 7 before the
crossbar's wake assertion was added; the assertion is dropped by
synthesis (``chformal -remove``), so the netlist is the same, but a build
of the committed RTL starts again from synthesis.

The table compares the stages with those of tvm_top_route_09 on the
RTL before the change. Setup is at SS and hold the worse of SS and FF.

=====================================  ================  ================
Figure                                 route_09          route_10
=====================================  ================  ================
Placement, setup (ideal clocks, ps)    +8.8              +72.1
Placement, overflow (edges)            3                 0
Tree, setup WNS / TNS (ps)             -20.9 / -1,110    -25.1 / -211
Tree, hold (ps)                        +7.7              +10.0
Global route, balanced (ps)            731.3 (32.7)      739.0 (34.6)
top registers (spread)
Repair, setup WNS / TNS (ps)           -50.4 / -3,173    -36.0 / -143
Repair, hold SS / FF (ps)              -36.0 / -6.2      -33.1 / -20.5
Design area (um2)                      n/a               83,123
=====================================  ================  ================

Worst paths
===========

The dispatch path (lane_eligible to u_xbar.bus_data[0]) is no longer
among the worst paths. The worst after repair are clock-gate enables of
the intake and the bus to the far tiles:

.. code-block:: text

   u_intake.pointer_mask[5] -> _89826_/ENA (ICGx1)      -36.0
   u_intake.pointer_mask[5] -> _89827_/ENA (ICGx1)      -23.6
   u_intake.pointer_mask[5] -> _89828_/ENA (ICGx1)      -16.8
   u_xbar.bus_tile[2][2]    -> g_tile[11].u_tile        -15.8
   u_xbar.bus_tile[2][2]    -> g_tile[10].u_tile        -15.2
   u_intake.bound_tiles[7]  -> _89821_/ENA (ICGx1)      -12.1

The clock reaches the gate _89826_ at 530.3 ps, against about 700 ps at
the registers that launch into it, and its enable check takes 54.8 ps,
so the enable path of 834 ps has about 170 ps less than a
register-to-register path. The enable comes from the resolve stage's
free-tile logic through 18 cells.

Detailed route
==============

The detailed route of the same database was run to measure the routed
timing, with ``ROUTE_SLACK_FLOOR_PS=-40`` on the command line in place
of the stage's floor of -30 ps, on five threads. It ended without a
marker after 9 iterations (0 to 8). The first ECO pass was then started on it
and stopped after its extraction, whose figures are compared below
with the same point of tvm_top_route_09.

=====================================  ================  ================
Figure, routed and extracted           route_09          route_10
=====================================  ================  ================
Setup WNS / TNS (ps)                   -86.7 / -7,881    -50.0 / -423
Setup endpoints                        458               52
Hold WNS SS / FF (ps)                  -38.0 / -16.1     -15.5 / -24.8
Router markers                         0                 0
=====================================  ================  ================

Not checked here
================

The ECO passes, the final stage and the sign-off did not run on this
database. The build of the committed RTL, whose crossbar holds the wake
assertion, starts again from synthesis.
