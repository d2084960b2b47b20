.. ==============================================================
.. tvm_top_route_01.rst: first global route of the top
.. ==============================================================

==============================================
tvm_top_route_01: top at global route, stopped
==============================================

The clock trees of tvm_top_cts_01 were globally routed with
``make top-route TOP_THREADS=12``. Detailed routing was not started: the
stage stops when setup at global route is below its floor, and it was.

Global route
============

With the tile's layer adjustment of 0.25, global routing was still
removing overflow after 17 extra iterations of a minute each, and was
stopped. With 0.10 it converged after 10 and left no overflow:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1824345        671698           36.82%             0 /  0 /  0
    M3             2325380        534430           22.98%             0 /  0 /  0
    M4             1711643        661243           38.63%             0 /  0 /  0
    M6             1222738        227992           18.65%             0 /  0 /  0
    Total         10100266       2257046           22.35%             0 /  0 /  0

Repair on global-route parasitics fixed 307 slew and 3 load misses (359
buffers). Hold repair there, on 3,803 endpoints, made no progress in 13
minutes and was left out of the run that followed.

Timing at global route
======================

::

    setup_wns_SS_ps    -730.7     setup_tns_SS_ps   -138319.5
    hold_wns_SS_ps     -94.9      hold_wns_FF_ps    -157.5

::

    Startpoint: u_xbar.bus_tile[0][9]    clock network delay 974.0
    BUFx5 place22543 -> g_tile[1].u_tile/in_data[6]   105 fF, 903 ps, slew 2702 ps
    Endpoint: g_tile[1].u_tile           clock network delay 420.8
                                         -730.7 slack (VIOLATED)

Diagnosis
=========

Two causes show in these paths.

* The clock arrivals spread far wider on global-route parasitics than on
  placement parasitics. After the tree, the top's registers were at 769 ps
  on average and the tiles' trunk taps at 457 to 474 ps, which with the
  tile's 297 ps balanced them. On global-route parasitics the dispatch
  register's clock arrives at 974 ps and tile 1's pin at 421 ps. A second
  run measured the means there (top registers 903.3 ps, tiles' registers
  842.4 ps): they are only 61 ps apart, so the miss comes from the spread
  of the tree builder's register tree, not from the two trees' balance.
  That run tried to rebalance the means by delay buffers inside an
  incremental global route, and OpenROAD stopped with a floating-point
  exception in insert_buffer (``dpl::Opendp::pointOffMacro``), in a session
  that had not run detailed_placement before, so the attempt was dropped.
* Some tile input nets are routed far around: the net into
  g_tile[1].u_tile/in_data[6] carries 105 fF, about 500 um of wire, from
  a dispatch register that sits beside the tile. Repair did not buffer it
  because the 2.7 ns slew is on the tile's pin, whose view carries no
  limit. Its route needs to be read in the congestion map before the next
  run.

The hold misses are in the intake, between registers on different clock
gate branches, and follow from the same spread.

Not done
========

Detailed routing, fill, GDS, extraction, the top's full sign-off, IR drop,
power, flat timing, core skew and the idle power ratio.
