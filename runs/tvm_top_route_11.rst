.. ==============================================================
.. tvm_top_route_11.rst: the committed RTL with direct clock gates
.. ==============================================================

============================================================
tvm_top_route_11: the committed RTL, with direct clock gates
============================================================

Run
===

The run builds the top from the committed RTL (change 7 with the
crossbar's wake assertion) from synthesis, on the flow of commit
de4bba4, with ``make top-route TOP_THREADS=10`` and then
``make top-final TOP_THREADS=10``. The tile views are those of
tvm_tile_route_03. The route stage started from the committed floor of
-30 ps with no setting on the command line.

Three flow changes answer the misses of tvm_top_route_09 and
tvm_top_route_10:

- Clock gates (``cts.tcl``). On tvm_top_route_10 the worst paths after
  global-route repair were the enables of the intake's clock gates
  (-36.0 ps at u_intake.pointer_mask[5] to ``_89826_/ENA``). Each of
  these gates clocks 15 or 16 registers within about 20 by 14 um, and
  the tree builder had put two levels of buffers under each, so the
  gate took the clock about 170 ps before its registers and its enable
  lost those 170 ps. With ideal clocks at placement their enables had
  92 to 170 ps of slack. A gate of at most 16 registers whose enable
  has less than 200 ps of slack now drives its registers directly as an
  ICGx3, and the balance clocks it later. On this run 28 gates do.
- Scan chain heads (``scan_stitch.tcl``). Each top chain starts at a
  buffer. scan_in[183] of tvm_top_route_09 met an SI pin directly.
- Electrical repair on the extracted parasitics in the ECO's repair
  pass (``eco.tcl``), for the data pins over 320 ps that remained after
  the route.

Trial on the placement of tvm_top_route_10
==========================================

The clock stage ran alone on the placed database of tvm_top_route_10
(``/var/cache`` scratch, not kept), once with each rule:

=======================================  ================  ================  ================
Figure after the tree's repair           route_10          all late gates    small late gates
=======================================  ================  ================  ================
Gates driving registers directly         0                 160               28
Clock gates after the split              233               348               233
Top registers, mean (spread), ps         706.5 (30.5)      697.6 (44.3)      706.1 (31.5)
Setup WNS / TNS at SS (ps)               -25.1 / -211      -281.9 / -32,816  -20.9 / -163
Hold at SS (ps)                          +10.0             +10.5             +12.0
=======================================  ================  ================  ================

Splitting every late gate, the large ones of 604 registers too, gave
each of their enables 38 loads, spread the top's registers over
44 ps, and hold repair then lengthened the quad_data input paths to
-281.9 ps. The committed rule touches only small gates, and none of
the intake's small gates is left among the 20 worst paths. The worst
after the tree's repair are quad_valid[3] to the enables of the large
gates ``_89808_`` and ``_89810_``.

Stages
======

Setup is at SS, hold the worse of SS and FF.

=====================================  ================  ================
Figure                                 route_10          route_11
=====================================  ================  ================
Placement, setup (ideal clocks, ps)    +72.1             +72.1
Placement, overflow (edges)            0                 0
Tree, setup WNS / TNS (ps)             -25.1 / -211      -20.9 / -163
Tree, hold (ps)                        +10.0             +10.0
Global route, balanced (ps)            739.0 (34.6)      723.6 (35.9)
top registers (spread)
Repair, setup WNS / TNS (ps)           -36.0 / -143      -6.5 / -12.7
Repair, hold SS / FF (ps)              -33.1 / -20.5     -9.7 / -28.7
Design area after repair (um2)         83,123            83,108
Detailed route                         -40 ps floor      committed floor
                                       set by hand
Router markers, iterations, time       0, 9, n/a         0, 8, 37.5 min
=====================================  ================  ================

Extracted after the route
=========================

The first ECO pass (trim) reads the routed database with its SPEF:

=====================================  ================  ================
Figure, routed and extracted           route_10          route_11
=====================================  ================  ================
Setup WNS / TNS (ps)                   -50.0 / -423      -42.6 / -1,278
Setup endpoints                        52                58
Hold WNS SS / FF (ps)                  -15.5 / -24.8     -61.6 / -71.3
Hold endpoints                         64                1,009
Data pins over 320 ps                  56                31
=====================================  ================  ================

ECO passes
==========

The trim pass balanced the clock on the extracted route (689 trim
cells) and took setup from -42.6 to -54.0 ps after its route, while
hold at FF went from -71.3 ps on 1,009 endpoints to -23.3 ps on 36.
The trim moves the top registers about 100 ps later to meet the tiles'
registers, which costs the paths from the top into the tiles. The
repair pass then repaired slew on the extracted parasitics, setup by
threshold swaps, sizing and pin swaps, and hold, and its 1,256 nets
were routed again in two sessions (DRT-1231 on one pin in the first)
without a marker.

The table gives each pass's figures before its repair, as its repair
estimated them, and extracted after its route (``5_3_eco_summary.txt``
and ``5_4_eco_summary.txt``).

=======================  =========  =========  =========  =========  =========
Figure                   trim,      trim,      repair,    repair,    repair,
                         before     after      before     estimate   after
=======================  =========  =========  =========  =========  =========
Setup WNS at SS (ps)     -42.6      -54.0      -54.0      +0.1       -37.3
Setup TNS at SS (ps)     -1,278     -1,982     -1,982     0          -73.8
Setup endpoints          58         80         80         0          4
Hold WNS SS / FF (ps)    -61.6 /    -28.0 /    -28.0 /    +13.0 /    -4.9 /
                         -71.3      -23.3      -23.3      +10.0      -2.9
Hold endpoints           1,009      36         36         0          1
Pins over 320 ps         31         31         31         118        12
Cells added              n/a        551        n/a        624        624
Minutes                  n/a        27.3       n/a        n/a        38.8
=======================  =========  =========  =========  =========  =========

The repair's estimate misses because its new cells carry no wire until
they are routed, and the electrical repair's count of 118 is read on
those nets. The four endpoints left are bits of u_drain.drop_sum[0],
the first drain station's sum of the drop counts:

.. code-block:: text

   g_tile[0].u_tile/stat_drop[1] -> u_drain.drop_sum[0][6]/D   -37.3
   g_tile[0].u_tile/stat_drop[1] -> u_drain.drop_sum[0][4]/D   -22.8

The tile's output arrives 479.1 ps after its clock pin, and the adder
of the station's four counts and the wire from tile 0 take about
690 ps more. Hold misses by 4.9 ps at SS on one endpoint, and 12 pins
exceed 320 ps (worst 350.0 ps at place16927/A; six are output buffers
at their ports).

Third ECO pass
==============

The repair pass's estimate is optimistic because its new buffers carry
no wire, so a third pass (``5_5_eco``, commit b1cbc01) repairs again on
the second pass's extracted route. It ran in a copy of the build folder,
with the recipe of ``flow/top.mk``, while the sign-off of the two-pass
database had started. That sign-off was stopped, and the final stage of
the third pass is the one signed off below. The pass added 47 cells,
routed 98 nets in one session without a marker, and took the figures
below (``5_5_eco_summary.txt``).

=======================  =========  =========  =========
Figure                   before     estimate   after
=======================  =========  =========  =========
Setup WNS at SS (ps)     -37.3      +0.3       -14.6
Setup TNS at SS (ps)     -73.8      0          -15.8
Setup endpoints          4          0          3
Hold WNS SS / FF (ps)    -4.9 /     +21.4 /    +19.4 /
                         -2.9       +10.0      +5.8
Pins over 320 ps         12         118        5
=======================  =========  =========  =========

.. code-block:: text

   g_tile[0].u_tile         -> u_drain.drop_sum[0][6]/D   -14.6
   u_intake.prior_open[2]   -> _89827_/ENA (ICGx3)        -0.7
   g_tile[0].u_tile         -> u_drain.drop_sum[0][4]/D   -0.5

The drop-sum paths cannot lose more by sizing, and RTL change 8
registers each tile's count before the station's adder. The five pins
over 320 ps are output buffers of tile scan chains (scan_out[92],
scan_out[123], scan_out[90], scan_out[80] and scan_out[99], worst
328.4 ps). Each BUFx2 or BUFx3 sits at the spine's edge and drives the
M7 wire across its tile to the pin and the port's 20 fF. The
electrical repair did not resize them in either repair pass.

Sign-off
========

``signoff run signoff/tvm_top.toml -j 10 --record`` on the final stage
of the third pass, on commit bd9020d, gives SIGNOFF FAIL with 26 checks
passed. Its lines for the two items that fail:

.. code-block:: text

   FAIL  electrical   11 of 14 items passed
         fail slew/func/SS: 5 pins over; worst output1049/Y 0.3284 ns (at most 0.32)
   FAIL  slack        29 of 31 items passed
         fail setup/func/SS: -0.014646 ns (at least 0),
              g_tile[0].u_tile/stat_drop[1] to u_drain.drop_sum[0][6]$_DFF_P_/D;
              3 of 23606 endpoints miss, by 0.01584 ns in all
   FAIL  levels       1 of 2 items passed
         fail pending/*: nothing fails under the pending row tvm_top:levels

The electrical and slack checks also found nothing under the pending
rows of the port buffers and of hold, and those rows and that of levels
are removed. The sign-off's figures against tvm_top_route_09:

=====================================  ================  ================
Figure (sign-off)                      route_09          route_11
=====================================  ================  ================
Setup at SS (ps), endpoints            -65.0, 386        -14.6, 3
Hold, worst (ps)                       -14.2             +1.3
Pins over 320 ps at SS                 39                5
Port buffers                           scan_in[183]      met
Clock-pin slew at TT (ps)              met               43.3
Port skew, clk at SS (ps)              met               18.2
Static IR drop, VDD / VSS              1.47% / 1.92%     1.274% / 1.841%
Power, sustained at TT (mW)            n/a               58.49
Die area (um2)                         139,700           139,700
=====================================  ================  ================

The project's checks on the same database (commit bd9020d):

=====================================  ==========================================
Check                                  Result
=====================================  ==========================================
``make check-flat-timing``             fail: func SS setup -47.6 ps (TNS
                                       -1,500 ps) from u_xbar.bus_tile[0][3]
                                       into g_tile[1]'s slot registers, FF
                                       hold -3.1 ps from tile scan inputs
``make check-skew``                    65.8 ps at SS, 55.6 ps at FF, pass
``make check-idle-power``              11.046 of 87.059 mW, 12.69%, pass
``make check-slvt``                    16.0% tile, 12.2% top, 15.3%, pass
``make check-scan-shift-top``          184 of 184 chains, 44,842 flops, longest
                                       276, pass
``make check-ir-neighbours``           1.913% VDD, 2.456% VSS, pass
``make handoff check-handoff``         all 12 sets read; top func SS -14.6 ps,
                                       FF hold +2.6 ps
=====================================  ==========================================

The flat setup miss lies inside the tile, from its in_data pins to the
slot registers, which the hierarchical sign-off times through the
tile's Liberty view and passes. The congestion map of the global route
after the tree is ``tvm_top_route_11_congestion.png``: the intake's
third of the spine runs at 80 to 100% of its tracks, without overflow.

Not checked here
================

RTL change 8 (commit f60cf86), which answers the drop-sum paths, was
made after this run and has not been built. The five slew misses have
no fix in the flow yet. ``make signoff`` did not run as one command.
