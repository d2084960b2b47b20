.. ==============================================================
.. tvm_tile_route_01.rst: first routed tile, GDS and sign-off
.. ==============================================================

=========================================
tvm_tile_route_01: tile to GDS and views
=========================================

The balanced tree of tvm_tile_cts_01 was routed with ``make tile-route``,
filled and streamed with ``make tile-gds``, and its views were written
with ``make tile-views``. The stages ran one at a time from the saved
database of the stage before, with 6 threads. The routed tile is shown
below (supply rails hidden).

.. image:: tvm_tile_route.png
   :width: 100%

Routing
=======

Global routing left no overflow, with M2 the busiest layer.

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              149531         79195           52.96%             0 /  0 /  0
    M3              207347         78150           37.69%             0 /  0 /  0
    M4              160624         41357           25.75%             0 /  0 /  0
    Total           770185        212882           27.64%             0 /  0 /  0

With global-route parasitics the setup WNS fell from 37.0 ps to 2.1 ps,
above the floor of -25 ps that route.tcl requires before detailed
routing. Repair added one slew buffer and 21 hold buffers. Detailed
routing converged in 35 minutes (11,428 markers after the first pass,
2,355 after the second, none at the end), with 125,424 um of signal
wire and 275,802 vias.

Timing after extraction
=======================

Final timing is from the OpenRCX extraction of the routed database, with
the SPEF read for each corner. The worst setup path runs from the bank
bit of the last pipeline stage into the drain job count (+14.1 ps at
SS). The worst hold path is a scan link at FF, where a QN drives the
next SI directly.

::

    Startpoint: lod/squarer_b.sum_q[11]$_DFF_P_
    Endpoint: bitmap/bank_q[818]$_SDFF_PP0_
    Corner: FF
      42.1  200.0 v lod/squarer_b.sum_q[11]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
       0.9  200.9 v bitmap/bank_q[818]$_SDFF_PP0_/SI (SDFHx1_ASAP7_75t_L)
               6.1   slack (MET)

The hold margin of 10 ps that repair kept with placement parasitics
shrank to 6.1 ps once the wires were extracted.

The figures at each stage are listed below.

=====================  =========  =======  ===========  ========
Figure                 CTS        GRT      Final        Unit
=====================  =========  =======  ===========  ========
Setup WNS, SS          37.0       2.1      14.1         ps
Hold WNS, SS / FF      9.6        10.0     25.1 / 6.1   ps
Overflow               n/a        0        n/a
Router markers         n/a        n/a      0
Design area            3,259      3,261    3,261        um2
=====================  =========  =======  ===========  ========

Clock insertion delay
=====================

The views stage measures the insertion delay from the clk pin to every
register, taken midway between early and late arrival, one corner a
session. At SS the mean is 292.7 ps, from 282.1 to 315.2 ps, so the
leaf spread is 33.2 ps against the 30 ps share of the tile. The target
in config.mk (CLOCK_INSERTION_PS) is set to 293 ps at SS. The first
views run, with the target still at 0, stopped as intended.

::

    Error: write_views.tcl, 64 write_views: SS insertion delay 292.7 ps is 292.7 ps from the target of 0 ps

GDS
===

stream_gds.py reads the DEF with the tech and cell LEFs named by full
path, so the location of the DEF does not matter, and it fails when a
via layer comes out empty. The GDS holds 288,219 vias on V1 to V5,
which covers the router's 275,802 and the grid's.

Sign-off
========

``signoff run signoff/tvm_tile.toml -j 6`` on this database and GDS gave
SIGNOFF FAIL, with 23 checks passed and these four failed: electrical,
gatesim, mutants and record. Slack, clocks, sdc, routing, drc, lvs,
grid, power and ir passed. The figures it measured are listed below.

=========================  ==============
Figure                     Sign-off
=========================  ==============
Setup slack, SS            +14.1 ps
Hold slack, FF / TT / SS   +6.1 / +14.7 / +25.1 ps
Clock latency, SS          305.9 ps
Clock skew                 33.1 ps
Port skew                  22.5 ps
Clock slew                 32.8 ps
Power (TT, workload)       1.053 mW
IR drop                    0.255 % (1.79 mV)
DRC markers beyond stock   0
Placed cells               24,281
Cell area                  3,238 um2
=========================  ==============

Sign-off's latency is 13 ps above the views' because its SDC drives the
clk port from a BUFx4, which the views leave out. The failures are
listed below.

::

    FAIL  electrical   11 of 13 items passed, 149 s
          fail slew/func/FF: 17 pins over; worst lod/_10717_/A1 0.3298 ns (at most 0.32)
    FAIL  gatesim      0 of 22 items passed, 1010 s
          ... BENCH FAIL at 1.500 ns: record with no case running ...
    FAIL  mutants      1 of 2 items passed, 1147 s
          fail all: 76.667 % (at least 85), 23 of 30 caught
    ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for tvm_tile

The slew miss belongs to the layout. Its 17 pins are in the LOD unit,
where the FF limit of 0.32 ns is tighter than the slow corner's, and
repair_design at global route did not reach them. The gate simulations fail in the same way on the
synthesized netlist as on the final one, so they do not come from the
layout. Each failure stands in signoff/pending.

Not checked
===========

The leaf spread misses its share by 3.2 ps and the FF slew by 10 ps,
and neither has been corrected by an ECO yet. The stages were run one
by one with ``make -o`` on the databases before them, and a clean
rebuild from synthesis with the stage stamps has not been run.
