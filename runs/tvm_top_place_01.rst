.. ==============================================================
.. tvm_top_place_01.rst: first top placement at full size
.. ==============================================================

=====================================
tvm_top_place_01: top to placement
=====================================

The top was synthesized from the full RTL with the 16 tiles as black
boxes (56,944 cells of its own, 7,880 um2, 10,382 flops and 89 Yosys
clock gates) and taken through the floorplan, scan replacement, pins,
power grid, global and detailed placement with ``make -f flow/top.mk
top-place``. The tiles were timed by views written from the tile's
placed database (``build/tvm_tile/3_place.odb``, ideal clock), so the
figures below are estimates until the views come from the routed
tile.

The die is 925.99 x 172.53 um. The tiles (110.16 x 55.08 um) stand in
two rows of eight with 6.05 um channels, R0 above and MX below a
60.21 um spine (56.16 to 116.37 um). The 10,382 flops became SDFH
flops, and the 40 top chains hold 39 clk chains of 265 or 266 flops
and one pclk chain of 23 flops. Global routing of the placed top
found no overflow on any layer.

Cause
=====

In run (a) the functional SDC held scan_en low through the whole
placement, so neither buffer_ports nor repair_design touched it. The
10,487 SE and test-enable pins stayed on one net, which gave 10,483
slew violations, and the router warned of it::

    [WARNING GRT-0281] Net scan_en has a large fanout of 10488 terminals.

Fix
===

place.tcl releases the case analysis on scan_en for port buffering
and repair_design, and holds it low again before repair_timing. The
net was then buffered in run (b). Run (c) repeats (b) with the
scripts as committed, whose only changes are in reporting. Setup
barely moved, because it is set by the RTL, as described below, and
the 40 ps between (b) and (c) is the spread of the multithreaded
timing-driven placement.

=====================  ==========  ==========  ==========
Figure                 Run (a)     Run (b)     Run (c)
=====================  ==========  ==========  ==========
WNS (ps)               -354.1      -349.4      -391.3
TNS (ns)               -958.5      -886.4      -1052.7
Failing endpoints      3,306       3,257       3,254
Hold WNS (ps)          -76.4       -76.5       -113.9
Slew violations        10,483      1           2
Standard cells         68,547      68,674      68,521
SLVT share             n/a         12.3%       12.0%
Cell area (um2)        9,695       9,693       9,665
Routing overflow       n/a         0           0
=====================  ==========  ==========  ==========

Cell counts include 4,444 tap cells. Overflow is that of global
routing on the placed top (usage M2 36%, M4 16%, M6 13%, M7 0.1%,
1.40 m of wire in run (c)). The hold misses run from the tiles'
drain_record pins into the drain's return registers and are left to
the clock tree stage, where the tile's insertion delay is known. The
two slew misses of run (c) (74 and 22 ps over 320 ps) are on
placement buffers and are left to the repair after the clock tree.

Worst paths
===========

Nearly all failing endpoints lie in the intake. The lookup of the
beat at the skid buffer's head against the window table runs through
about 20 gates and 10 buffers (960 ps at SS) before it reaches the
issue queue, and its select then fans out to the 1,500 bits of queue
data.

::

    Startpoint: u_intake.skid_read_ptr$_SDFF_PN0_
    Endpoint: u_intake.event_no_tile[0]$_SDFF_PN0_
      58.3   58.3 ^ u_intake.skid_read_ptr$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L)
      52.2  201.8 ^ _60966_/Y (AOI21x1_ASAP7_75t_SL)
      53.0  727.3 v _62711_/Y (OR4x2_ASAP7_75t_SL)
      48.6 1021.6 v _90661_/Y (XNOR2x2_ASAP7_75t_SL)
     185.5 1246.9 v place19063/Y (BUFx12f_ASAP7_75t_SL)
    -354.1   slack (VIOLATED)

The failing endpoints of run (c) are grouped below by start point.

==============================================  ===========  =========
Path                                            Endpoints    WNS (ps)
==============================================  ===========  =========
Intake lookup to issue queue and window table   2,546        -391
Issue select to dispatch register (u_xbar)      576          -340
Drain arbiter count to grant and count          119          -329
Core reset synchronizer to the drain            8            -155
rec_ready to the output queue                   5            -83
==============================================  ===========  =========

The issue path starts at the queue occupancy and picks up to four
entries for four different tiles, about 17 gates, and then drives the
4 x 139-bit dispatch register through a 30 fF select tree. The drain
arbiter's round-robin grant and arrival-slot reservation take about
20 gates from words_left back to words_left, plus a buffered wire to
the grant bus. The core reset leaves its synchronizer at the west end
and crosses the die through eight buffers (770 ps in run (b)) to the
drain at the east end. rec_ready spends about 200 ps in its port
buffer and wire before seven gates to the queue count, because the
output queue is placed about 120 um from the east edge.

These are RTL changes rather than placement ones: a second lookup
stage in the intake (or a narrower compare per slot), a registered
issue select ahead of the dispatch register, a split of the arbiter's
grant from its reservation, and a register stage of the core reset
at the east end. The placement picture (tvm_top_place.png, run (c),
reduced to 60% and 32 colours with ImageMagick) shows the intake
filling the west 260 um of the spine and the drain about 120 um from
the east edge.

Later RTL
=========

Run (d) repeats (c) on the RTL as it stood later, with a resolve
stage added to the intake (61,784 cells, 11,911 flops, 111 clock
gates, 39 clk chains of 304 or 305 flops). WNS is -210.7 ps and TNS
-270.0 ns, hold -123.0 ps, with 27 slew violations, 73,614 standard
cells, 15.3% SLVT and 10,745 um2. About 1,960 endpoints still fail.
The intake's resolve and lookup stages reach -210 ps and its issue
select into the dispatch register -203 ps, the drain arbiter
(has_words) -154 ps, the core reset into the drain -79 ps and
rec_ready -42 ps. Global routing of run (d) needed extra iterations
to remove overflow, and its result was not in when this record was
written.

Not checked
===========

Hold was not repaired, the shift mode and the FF corner were not
loaded in the flow, and no clock tree was built. The grid was checked
for connectivity only (check_power_grid finds every shape of VDD and
VSS connected in run (c)), and its via spacing above M6, IR drop and
DRC are left to the routed database.
