.. ==============================================================
.. tvm_top_route_03.rst: top chained by clock branch, to global route
.. ==============================================================

=======================================================
tvm_top_route_03: chains by clock branch, global route
=======================================================

The top was placed, given its trees and routed globally again with
``make top-grt TOP_THREADS=5`` on commit 00e174f. Two changes from
tvm_top_route_02 drove it, both read from that run's reports.

Cause
=====

After the tree, hold repair needed 11,027 buffers on 6,354 endpoints,
nearly all of them scan inputs. The top's chains were stitched by
location alone, so a chain stepped from one clock gate's registers to
another's every few flops, and each such link saw the skew between two
gate branches. The buffers join the cells that the placer packs at its
target density of 0.60.

Repair at global route ended in a full global route, which routed some
tile inputs far round again after repair had buffered them (100 fF and
2.27 ns of slew on g_tile[1].u_tile/in_data[83]).

Fix
===

Each chain slice is now stitched one clock branch after another, the
branches in snake order of their centres and each branch in snake order
(flow/tvm_top/scan_stitch.tcl). The stitch also removes the tie and
buffer that the RTL left on each of the top's own scan_out ports, which
had given those 40 ports a second driver in the written netlist. Repair
at global route now reroutes only the nets it touched.

Result
======

Placement gave WNS -10.5 ps and TNS -26.9 ps at SS with ideal clocks.

======================================  ============  ============
Figure                                  route_02      route_03
======================================  ============  ============
Hold endpoints after the tree           6,354         1,865
Hold buffers after the tree             11,027        5,432
Setup WNS after the tree, SS (ps)       -121.0        -139.1
Hold WNS after the tree, SS / FF (ps)   +9.6/+9.2     +7.5/+9.9
Top registers at global route (ps)      903.3         782.3
Tiles' registers at global route (ps)   907.1         775.6
Setup WNS at global route, SS (ps)      -572.3        -135.6
Setup TNS at global route, SS (ns)      -93.7         -84.0
Setup WNS at global route, FF (ps)      -225.3        +15.4
Hold WNS at global route, SS / FF (ps)  -65.4/-101.5  -20.6/-47.5
Hold TNS at global route, FF (ns)       -47.1         -6.5
Design area (um2, utilization)          96,428 (70%)  96,037 (70%)
Overflow after repair                   0             0
======================================  ============  ============

The clock balance at global route added 7 delay buffers to the taps,
which had ranged from 451.2 to 500.2 ps. The top registers' spread is
still 204.2 ps, inside the clock gates' branches.

Detailed routing
================

No database of this run has been routed in detail. The first detailed
route of the top, on the database of tvm_top_route_01, left 80,670
markers after its first pass of 67 minutes on 8 threads, most of them on
M2 to M4:

::

    Viol/Layer     M2     M3     M4
    Short        9642   3494   3211
    eolKeepOut  18633   5612   5509
    EOL          4287   1729   1066

Its second pass ran at about 100 minutes on 8 threads and was stopped
at 30% with 67,009 markers. Emptier lower layers at global route (0.50,
0.35 and 0.25 on M2 to M4) left overflow after 17 extra iterations and
were dropped. The design's utilization of 70% counts the tiles. The
top's own cells cover about 21% of the core outside the tiles (10,972
um2, as sign-off measured it in tvm_top_final_01), but the placer packs
them at its target density of 0.60, and the markers sit on the layers
that reach the cells' pins. The placement density and the hold buffers
are the next targets for routability.

Not done
========

Hold repair at global route (it reroutes each net that it changes and
made no progress in 5 minutes on 4,758 endpoints of route_02), detailed
routing of this database, and the register tree's spread.
