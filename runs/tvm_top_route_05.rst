.. ==============================================================
.. tvm_top_route_05.rst: top with M8, reset bound and broad repair
.. ==============================================================

=======================================================================
tvm_top_route_05: M8 for signals, the reset bound, repair of every path
=======================================================================

The top was rebuilt from synthesis to global route with
``make top-final TOP_THREADS=12`` on commit 0d29257, and the repair at
global route once more on commit 63a68b2 (``make top-grt``). The route
stage then stopped at its floor, as it should. The tiles' views are
those of the tile build of record (tvm_tile_route_03, leaf spread
26.4 ps). Against tvm_top_route_04 the run has five changes, each from
a report of that run or of a trial from its databases.

Causes and fixes
================

1. Reset bound. The worst path of route_04 was the rst_n bound
   (-212.3 ps). Its input delay counted from the mean clock arrival
   (852 ps) while the bound ignores latency, so the tree's insertion was
   charged to a 312 ps wire. The input delays of rst_n and presetn are
   now set against the ideal edge (tvm_top.sdc, with its reason), and
   setup repair, which takes the worst path first, was no longer held
   on a path it cannot mend.

2. Head clock-gate enable. The intake's head register (604 flops)
   missed its clock-gating check by 155.1 ps, with 22 levels from the
   issue order's eligible bits. The enable is now written from the
   stage handshakes, with next-state copies of the eligible bits for
   each dispatch slot and for the room count (doc/rtl_changes.rst,
   change 4, commit 1953fad). Its worst check is now -44.4 ps.

3. Repair of every path. Repair after the tree took the worst path
   only, in 20 passes, and left 1,300 endpoints as placement had left
   them. Trial t05b showed that one pass on every violating endpoint
   takes 332 s and moves WNS from -91.7 to -57.5 ps and TNS from
   -12.9 to -3.9 ns (CTS_REPAIR_TNS = 100, REPAIR_PASSES = 1).
   Placement repairs every path to an 80 ps margin, for the tree's
   derate and the wire that global routing adds.

4. M8 for signals. With the stock layers (M2 to M7) and the raised
   adjustments below, the placement stage's global route of trial t05b
   overflowed on M2, M4 and M6 together across the spine's whole height
   over x = 125 to 225 um (400 overflows, 358 gcells), and its full
   global route was still removing overflow after 12 minutes. M8 is
   the spine's fourth horizontal layer, under the bumps; with it the
   same database routed without overflow in 3.4 minutes. Its wire RC
   is set in flow/tvm_top/layer_rc.tcl, since the platform gives none.

5. Global-route adjustments. M2 to M4 keep 50, 30 and 25% of their
   tracks for pin access (0.10 before), so that global routing
   overflows where the router would fail.

The first repair at global route ended at -435.7 ps: its unbuffering
left u_intake.append_tile[15] 244 um from its single driver, with
1,385 ps of slew. The electrical repair now runs again after setup
repair (commit 63a68b2), which gave the figures below.

Figures
=======

The table gives SS setup and the hold figures of each stage, with the
tree's balance as the stage printed it.

=================================  ==========  ==========  ==========
Figure                             route_04    route_05    route_05
                                   GRT         CTS         GRT
=================================  ==========  ==========  ==========
Setup WNS, SS (ps)                 -212.3      -46.1       -79.9
Setup TNS, SS (ns)                 -44.9       -6.9        -12.8
Failing endpoints, SS              1,326       n/a         498
Hold WNS, SS / FF (ps)             +1.8/-16.1  +13.0/+9.9  -22.6/-11.3
Top registers, mean (ps)           857.5       771.1       778.1
Top registers, spread (ps)         31.6        30.9        39.0
Tiles' registers, mean (ps)        863.6       766.2       780.1
Tile clk pins, spread (ps)         9.8         15.9        16.7
Hold buffers after the tree        4,611       1,302       n/a
Global-route overflow              0           n/a         0
=================================  ==========  ==========  ==========

Placement (ideal clocks) gave -25.4 ps on one path (order_slot to
order_slot), with every other path at +2.8 ps or better. Global routing
used M2 43.2%, M4 42.9%, M6 33.7% and M8 9.3% of their tracks, and
needed 13 extra iterations (9 min 46 s).

The 498 failing endpoints at global route fall in three groups:

::

    340  -79.9  u_intake.lane_eligible / order_slot -> u_xbar.bus_data   (dispatch)
     64  -58.1  u_intake.order_eligible -> u_intake.lane_eligible      (issue order next state)
     40  -42.4  u_intake.order_tile -> order_eligible, room_eligible    (issue order next state)
      1  -44.4  u_intake.room_eligible -> head clock gate ENA

The dispatch path spends about 285 ps in the buffer tree that carries
one slot's select to its 132 data bits, with up to 85 ps in a single
wire, and 49 ps on the tree's derate (launch at 775 ps, capture at
666 ps early, 60.5 ps of pessimism removed). The slot registers and
their selects spread over the west third at density 0.40.

Not done
========

Detailed routing, the hold ECO and sign-off: setup at global route is
below the route stage's floor. The top registers' spread at global
route (39.0 ps) is over the 30 ps share.
