.. ==============================================================
.. tvm_top_route_12.rst: RTL change 8, slew sizing, four ECO passes
.. ==============================================================

=====================================================================
tvm_top_route_12: RTL change 8, driver sizing and a fourth ECO pass
=====================================================================

Run
===

The run builds the top from the committed RTL of change 8 (each tile's
drop count registered before its station's adder, commit f60cf86) from
synthesis, with ``make top-route TOP_THREADS=10`` on commit 9d76722 and
``make top-final TOP_THREADS=10`` on the ECO of commits b4e41ca,
9f09103 and 42cf185. The tile views are those of tvm_tile_route_03, as
for tvm_top_route_11. No setting was given on the command line.

Two flow changes answer the misses of tvm_top_route_11:

- Slew (``eco_procs.tcl``, commit b4e41ca). repair_design reads no wire
  in a repair pass: with no estimator source it falls back to
  wire-load models (EST-0027), so the output buffers of five tile scan
  chains stayed over 320 ps through both repair passes of
  tvm_top_route_11. After repair_design, each repair pass now takes the
  driver of every pin whose extracted slew exceeds 288 ps (320 ps less
  the 10% margin) to the next stronger cell of its family and
  threshold, in up to four rounds. On the third pass's input of
  tvm_top_route_11 it sized 41 cells in three rounds and left no pin
  over 288 ps.
- A fourth repair pass (``flow/top.mk``, commits 9f09103 and 42cf185),
  which swaps thresholds only, with a 5 ps setup margin (config.mk
  section "Fourth ECO pass").

Stages
======

Setup is at SS, hold the worse of SS and FF.

=====================================  ================  ================
Figure                                 route_11          route_12
=====================================  ================  ================
Placement, setup (ideal clocks, ps)    +72.1             +76.5
Placement, overflow (edges)            0                 0
Tree, setup WNS / TNS (ps)             -20.9 / -163      -12.7 / -12.7
Tree, hold (ps)                        +10.0             +8.7
Repair at global route, setup          -6.5 / -12.7      -12.8 / -18.3
WNS / TNS (ps)
Repair at global route, hold           -9.7 / -28.7      -11.5 / -9.2
SS / FF (ps)
Design area after repair (um2)         83,108            83,155
Global-route overflow                  0                 0
Router markers, iterations, time       0, 8, 37.5 min    0, 5, 36.3 min
=====================================  ================  ================

Extracted after the route, as the first ECO pass reads it:

=====================================  ================  ================
Figure, routed and extracted           route_11          route_12
=====================================  ================  ================
Setup WNS / TNS (ps)                   -42.6 / -1,278    -27.5 / -76.7
Setup endpoints                        58                12
Hold WNS SS / FF (ps)                  -61.6 / -71.3     -29.2 / -23.5
Hold endpoints                         1,009             27
Pins over 320 ps                       31                40
=====================================  ================  ================

ECO passes
==========

Each pass's figures before its repair, as its repair estimated them,
and extracted after its route (``5_3_eco_summary.txt`` to
``5_6_eco_summary.txt``). The trim pass (583 trim cells, 429 cells
added) moved the top's registers later to meet the tiles' and cost
setup on the paths into the tiles, as on tvm_top_route_11.

==================  ==========  ==========  ==========  ==========
Figure              trim        repair      third       fourth
==================  ==========  ==========  ==========  ==========
Setup WNS before    -27.5       -50.3       -17.1       -0.7
Setup WNS estimate  -49.9       +0.2        +0.9        +4.6
Setup WNS after     -50.3       -17.1       -0.7        +4.6
Setup TNS after     -1,264.7    -45.3       -0.7        0
Setup endpoints     70          10          1           0
after
Hold after SS / FF  -39.1 /     -15.5 /     +15.8 /     +15.7 /
                    -30.7       -0.9        +9.9        +8.6
Pins over 320 ps    40          3           0           0
after
Drivers sized for   n/a         58          9           1
slew
Nets routed again   686         1,082       56          62
Minutes             34.6        25.0        21.9        19.1
==================  ==========  ==========  ==========  ==========

The third pass left one endpoint at -0.7 ps, u_intake.order_tile[12]
to u_intake.room_eligible[1]. Its launching register takes the clock
109 ps after the capturing one (847.4 against 738.5 ps), and the repair
had reached +0.9 ps in its estimate. A first fourth pass with the
second pass's moves (threshold swaps, sizing, pin swaps) and a 5 ps
margin estimated +4.8 ps and read -0.7 ps again once its 77 nets were
routed: the sized cells' nets are routed anew, and their estimate is
the old route's. The committed fourth pass swaps thresholds only, which
keeps each routed net (21 cells swapped to a twin of the same layout),
and its estimate of +4.6 ps is what its route reads.

The driver sizing took 58 drivers in the second pass, most of them
buffers that repair_design had just inserted, and 9 in the third.
One net's driver, place13053, went from BUFx10 to BUFx24 without its
far loads dropping under 288 ps (313.6 ps), since its slew there is the
wire's; it stays under 320 ps.

Sign-off
========

``signoff run signoff/tvm_top.toml -j 10 --record`` on the final stage
of the fourth pass, on commit 42cf185, gives SIGNOFF FAIL with 25 checks
passed. Its lines for the four that fail:

.. code-block:: text

   FAIL  electrical   13 of 14 items passed
         fail pending/slew/*: nothing fails under the pending row
              tvm_top:electrical:slew/*: remove the row
   FAIL  slack        30 of 31 items passed
         fail pending/setup/*: nothing fails under the pending row
              tvm_top:slack:setup/*: remove the row
   FAIL  clocks       14 of 16 items passed
         fail slew/func/TT: 61.87 ps (at most 60),
              u_intake.order_slot[75]$_DFFE_PP_/CLK; 6 of 10846 pins over
         fail slew/shift/TT: (the same pins)
   FAIL  levels       0 of 1 items passed
         fail tvm_tile: build/signoff/tvm_tile/report.json says PASS,
              but changed since: rtl/tvm_drain.sv

Setup and data-pin slew are met, and their pending rows are removed
(commit 6a9f148). The six clock pins over 60 ps at TT are registers of
the ICGx3 ``_89317_``, which drives 15 registers of u_intake's order
list directly by the rule of commit de4bba4 (gates of at most 16
registers whose enable has under 200 ps of slack); the flow's stages
read SS and FF only, and none reads clock slew at TT. The levels check
reads the tile's sign-off report of commit ddbdd2b, made before RTL
change 8; tvm_drain.sv is among the files of the top's design, which
that report lists. The sign-off's figures against tvm_top_route_11:

=====================================  ================  ================
Figure (sign-off)                      route_11          route_12
=====================================  ================  ================
Setup at SS (ps), endpoints            -14.6, 3          +2.2, 0
Hold, worst (ps)                       +1.3              +5.8 (FF)
Pins over 320 ps at SS                 5                 0
Clock-pin slew at TT (ps)              43.3              61.87, 6 pins over
Port skew, clk (ps)                    18.2              17.7
Static IR drop, VDD / VSS              1.274% / 1.841%   1.335% / 1.878%
Power, sustained at TT (mW)            58.49             59.22
Die area (um2)                         139,700           139,700
=====================================  ================  ================

A second sign-off run (``--out build/signoff/tvm_top_2``), started on
commit 6a9f148 after the two rows were removed, passed the 19 checks it
finished, the slack and electrical checks among them, and was stopped
after its DRC check to land; it gives no verdict. The tile's sign-off ran again on commit
59cbbca (SIGNOFF PASS), after which the levels check has not run.

The project's checks on the same database:

=====================================  ==========================================
Check                                  Result
=====================================  ==========================================
``make check-flat-timing``             fail: func SS setup -58.8 ps (TNS
                                       -3,190 ps) from u_xbar.bus_valid[0][1]
                                       into g_tile[1]'s slot registers; hold
                                       passes (+1.7 ps at FF)
``make check-skew``                    67.9 ps at SS, 59.8 ps at FF, pass
``make check-idle-power``              11.422 of 87.789 mW, 13.01%, pass
``make check-slvt``                    16.0% tile, 11.9% top, 15.2%, pass
``make check-scan-shift-top``          184 of 184 chains, 44,902 flops,
                                       longest 278, pass
``make check-outline``                 6.048 um channels, pass
``make check-ir-neighbours``           1.914% VDD, 2.457% VSS, pass
``make handoff check-handoff``         all 12 sets read; top func SS +2.2 ps,
                                       FF hold +6.4 ps, pass
=====================================  ==========================================

check-skew was first run before check-flat-timing and read the flat
reports of tvm_top_route_11 (65.8 / 55.6 ps) as current; the flat check
now lists the database among its inputs (commit ee1819f), and the
figures above are from the run after it.

The congestion map of the global route after the tree is
``tvm_top_route_12_congestion.png``: the intake's west third of the
spine runs at 80 to 100% of its tracks, without overflow, as on
tvm_top_route_11.

Not checked here
================

The tile views are those of tvm_tile_route_03, whose input checks are
scalars written without the derates and at an ideal edge (commit
622bbb8 on the branch of the views, and ``runs/tvm_top_route_13.rst``).
``make signoff`` did not run as one command.
