.. ==============================================================
.. tvm_top_route_02.rst: clock balance of the top at global route
.. ==============================================================

==================================================
tvm_top_route_02: clock balance at global route
==================================================

The database of tvm_top_route_01 was read again to find why its clock
arrivals spread once globally routed. The trees were then rebuilt with
``make top-cts TOP_THREADS=6`` and routed globally with
``make top-grt TOP_THREADS=6``, on the flow of this run's commit. The
tile's views are those of tvm_tile_route_02 c. Figures are at SS with
5% OCV and 30 ps of uncertainty unless a corner is named.

Cause
=====

On global-route parasitics, every part of the clock that the trees'
estimate priced at M5 came out slower, and by different amounts:

=======================================  =========  ==========
Clock arrival, route_01 (ps)             Placement  Global route
=======================================  =========  ==========
clk port to the register tree's root     47.9       123.3
Tile trunk, tap of column 0              457        478.5
Tile trunk, tap of column 6              474        570.6
Top registers, mean                      769        903.3
=======================================  =========  ==========

Three things differ from the estimate. The delay buffers that balanced
the two trees stood beside the register tree's root, 250 um from the
clk pin, so the port's own driver drove that wire. Leaf nets of the
clock gates' trees run up to 132 um along the spine, and global routing
put them on M2 and M3 (129 and 82 guides on the net
``clknet_3_3_0__49833_``) rather than on the clock layers. The tile
trunk's segments are each priced differently once routed, which spread
the taps by 92 ps.

Fix
===

The delay chains are now kept by name (flow/tvm_top/clock_balance.tcl),
one chain ahead of each clock gate, each trunk tap and each of the two
roots, which now both stand at the clk pin. The clock stage sets them on
placement parasitics, and the global-route stage sets them again on
global-route parasitics, one kind at a time, in incremental routes.
Repair follows in a session of its own (flow/tvm_top/grt_repair.tcl),
since repair in the balancing session stopped with EST-0104. The flow
also holds every pin to the library's 320 ps transition for repair, so
that the tiles' input pins, whose views carry no limit, are buffered.

Result
======

The clock stage gave the same tree as tvm_top_cts_01 (setup -121.0 ps,
hold +9.6 ps SS and +9.2 ps FF after repair, 11,027 hold buffers). At
global route the balance moved 88 of the 105 gate branches (79 delay
buffers), added 17 delay buffers to the taps, which ranged from 449.3
to 602.6 ps, and one at the roots:

::

    clock_balance: top registers at 886.0 ps (spread 218.3), tiles' registers at 907.1 ps (spread 8.4)
    grt: balanced, top registers at 903.3 ps (spread 218.3), tiles' registers at 907.1 ps (spread 8.4)

=============================  ============  ============
Figure at global route         route_01      route_02
=============================  ============  ============
Top registers, mean (ps)       903.3         903.3
Tiles' registers, mean (ps)    842.4         907.1
Tile taps (ps)                 478 to 571    balanced
Setup WNS, SS (ps)             -730.7        -572.3
Setup TNS, SS (ns)             -138.3        -93.7
Setup WNS, FF (ps)             n/a           -225.3
Hold WNS, SS / FF (ps)         -94.9/-157.5  -65.4/-101.5
Overflow                       0             0
=============================  ============  ============

Repair buffered 470 nets (606 buffers) and brought setup from -164.6 to
-125.0 ps on the balanced routes. The full global route after repair
then routed some tile inputs far round again:

::

    _55080_/Y (AO221x1_ASAP7_75t_SL)   100.2 fF, slew 1110 ps
    g_tile[1].u_tile/in_data[83]       slew 2273.9 ps, 733.6 ps     -572.3 slack (VIOLATED)

The top registers' spread of 218 ps is the tree builder's own, inside
the clock gates' branches, and the balance of means does not reach it.

Not done
========

Detailed routing of this database, and a register tree whose leaves
stay on the clock layers. The tile inputs need their drivers placed
beside the tiles, or a repair after the last global route.
