.. ==============================================================
.. tvm_top_final_01.rst: first full pass of the top to sign-off
.. ==============================================================

==============================================
tvm_top_final_01: first full pass of the top
==============================================

The database of tvm_top_route_03 was routed in detail, filled, streamed
to GDS with the tile's layout merged, and run through ``signoff`` in
full and through every project check. The flow is that of commit 6492165
(``make top-route top-final TOP_THREADS=12``), whose detailed route
stops after the router's first pass, since each pass takes one to three
hours on this top. The sign-off configuration is that of commit 6492165;
its unread-input and crossing entries were corrected in the commit that
followed, and the run was repeated with ``--record``.

Detailed route and final stage
==============================

::

    [INFO DRT-0199]   Number of violations = 96896.
    route: 52261 router markers left

The final stage removed 80 buffers and ties that drove nothing (the
scan_out ports' RTL ties, which the stitch had not removed) and read, on
the extracted top with the tiles' views:

=========================  ==========  ==========
Figure                     SS          FF
=========================  ==========  ==========
Setup WNS (ps)             -198.9      +60.7
Setup TNS (ns)             -138.6      0
Hold WNS (ps)              -22.8       -44.6
=========================  ==========  ==========

The GDS is 254.6 MB with 239 cells. ``make top-handoff`` wrote the GDS,
LEF, netlist, SDC and the Liberty and SPEF of SS, TT and FF.

Sign-off
========

``signoff run signoff/tvm_top.toml`` gave SIGNOFF FAIL. Passed: lock,
design, bench, coverage, mutants, gatesim, equiv, rtl, placement,
macros, grid, power (62.05 mW at TT on the sustained run), parasitics,
corners, sdc, constrained, exceptions, levels and goals. Size is open as
before. The failures:

===========  ==============================================================
Check        Miss
===========  ==============================================================
structure    66 unread inputs not listed (apb_paddr[1:0], apb_pwdata[31:8],
             bits 159:150 of each quad slot); listed since
crossings    the reset-state crossing named u_core_reset_sync, which
             synthesis merged into its equal twin u_east_reset_sync;
             renamed since
routing      72,864 router markers
drc          spacing, bend and width markers on M2 to M6
lvs          2,487 shorts
slack        func SS setup -198.9 ps on 1,845 endpoints; hold -50.6 ps at
             FF on 211 endpoints, scan_in to SI
clocks       one port register 105.6 ps from the mean at SS; 68 clock pins
             over 60 ps at TT (186 ps)
electrical   218 pins over 320 ps at SS, worst 694 ps on a clock gate's SE,
             71 of the listed pins on scan_en
ir           9.99% on VDD and 14.70% on VSS against 2.5%
record       no row for tvm_top in runs/signoff.csv
===========  ==============================================================

::

    fail setup/func/SS: -0.19889 ns (at least 0), u_intake.queue_occupancy[4]$_SDFF_PN0_/QN to u_xbar.bus_data[0][68]$_DFFE_PP_/D; 1845 of 24864 endpoints miss, by 138.6 ns in all
    fail drop/VSS: 14.697 % (at most 2.5), 103 mV at wire27779 (230.04, 57.24)

The run with ``--record`` on commit 1476f86, on the same layout, passed
structure and crossings and failed routing, ir, drc, lvs, slack, clocks
and electrical with the same figures. Its verdict was FAIL rather than
OPEN because the pending rows for those misses were written while it
ran. Its figures are in runs/signoff.csv.

Project checks
==============

============================  =============================  =======
Check                         Figure                         Verdict
============================  =============================  =======
check-outline                 ratio 2.000, channels 6.05 um  pass
check-slvt                    15.9% tile, 20.4% top, 16.6%   pass
check-scan-shift-top          208 of 208 chains, 290 flops   pass
check-flat-timing, func SS    setup -198.9, hold -21.1 ps    fail
check-flat-timing, func FF    setup +78.0, hold -62.9 ps     fail
check-flat-timing, shift      hold -21.1 (SS), -62.9 (FF)    fail
check-skew                    137.9 ps SS, 74.5 ps FF        fail
check-idle-power              12.70% (11.59 / 91.27 mW)      pass
============================  =============================  =======

The first flat timing run could not judge: it counted the 66 unread
input ports as loaded drivers without parasitics, because get_fanout
returns an unconnected port as its own pin. The check now compares them
by name, and the figures above are from its second run. Flat FF hold is
12 ps worse than the hold that sign-off reads through the tile's views.

Not done
========

A detailed route to completion, hold repair, the IR drop's cause, and
the slew misses, of which the scan enable's at the clock gates are the
worst.
