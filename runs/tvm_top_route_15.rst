.. ==============================================================
.. tvm_top_route_15.rst: direct gate slew, early fast views
.. ==============================================================

==================================================================
tvm_top_route_15: direct gate slew bound, early arcs in fast views
==================================================================

Run
===

The run rebuilds both levels in a clean build folder on the flow of
commit d2a2a8e: ``make tile-gds THREADS=8``, ``make tile-views``,
``make signoff-tile THREADS=4``, then ``make top-place`` and
``make top-cts`` with ``TOP_THREADS=10`` and ``make top-route`` and
``make top-final top-handoff`` with ``TOP_THREADS=14``. The tile's
layout is that of tvm_tile_route_03 again (final setup +10.8 ps, hold
+21.4 / +5.8 ps at SS / FF, 3,275.3 um2), and its sign-off gives
SIGNOFF PASS with the same figures and 1.256 mW. The top's placement
equals that of tvm_top_route_14 (+70.7 ps, 82,111 um2).

Three changes answer the sign-off of tvm_top_route_14:

- Top sign-off order (``checks/check_tile_signoff.py``). ``make
  signoff-top`` and ``make check-ir-neighbours`` stop unless the
  tile's report says PASS for a whole run on the GDS that the top
  places. The record of route_14 had been taken without the tiles'
  power.
- Direct clock gates (``cts.tcl``, config.mk section "Clock tree").
  Every gate that drives its registers directly steps up from ICGx3
  until its registers' clock slew at SS, on placement estimates, is
  within 60 ps. ``clock_slew.tcl`` reads clock-pin slew at TT after the
  tree and on the final database, and fails above 60 ps.
- Clock-to-output arcs of the fast views (``output_arrivals.tcl``,
  ``view_arcs.py``). write_timing_model takes each output's arc from
  the late path, and the top read hold at FF from it. The tile's FF view
  now carries the early arrivals.

Cause of the flat hold miss
===========================

Flat timing of route_14 missed hold at FF by 2.7 ps from tile 8's
``drain_record`` into ``u_drain.return_data[0]``, where sign-off read
+9.8 ps through the tile's FF view. The routed tile, timed alone at FF
with a 25 ps edge on clk, no derates and 5.76 fF on the pin:

=====================================  ==========  ==========
drain_record[0]                        rise (ps)   fall (ps)
=====================================  ==========  ==========
Early arrival (min path)               223.8       224.6
Late arrival (max path)                234.2       234.8
Arc of write_timing_model              234.2       234.9
=====================================  ==========  ==========

Without derates the register's clock arrives at 167.8 ps on the early
path and 175.9 ps on the late one. The view gave the top the late arrival for hold as
well, about 10 ps too late; with the top's early derate of 0.95 that is
the 12.5 ps between the two analyses. A clk edge of 50 ps in place of 25
ps moved the arc by 2.3 ps more.

``view_arcs.py check`` on the FF view written before the change reads
arcs up to 20.7 ps later than the early arrivals and fails. The new FF
view passes it (+0.00 ps), and the SS and TT views keep the late arcs
(within 0.17 ps of the late arrivals), byte for byte as before.

Direct clock gates
==================

The tree of this run has 35 direct gates; the bound took 14 size steps,
and the worst direct slew at SS is 58.8 ps. ``clock_slew.tcl`` as the
flow ran it after the tree read 23.2 ps at TT: its estimate had no wire
resistance or capacitance, because the session did not load the
platform's wire settings. Run again with them (the script of commit
4a655ce) on the same database, it reads 45.8 ps at worst
(``g_tile[1].u_tile/clk``). With the 12 upsized gates put back to ICGx3 on the
same database, it reads 57.2 ps at u_intake.order_close[7]. The
estimate reads below the routed figure (route_14's ICGx3 gave 64.2 ps
routed), so the check on the final database, with extracted
parasitics, is the one that gates the flow.

Stages
======

Setup is at SS, hold the worse of SS and FF.

=====================================  ================  ================
Figure                                 route_14          route_15
=====================================  ================  ================
Placement, setup (ideal clocks, ps)    +70.7             +70.7
Tree, setup WNS / TNS (ps)             -27.5 / -215.5    -27.8 / -220.4
Tree, hold SS / FF (ps)                +9.1              +16.7 / +9.7
Repair at global route, setup          +0.7 / 0          -19.6 / -136.8
WNS / TNS (ps)
Repair at global route, hold           -6.6 / -8.9       -14.7 / -26.5
SS / FF (ps)
Global-route overflow                  0                 0
Router markers, last iteration, time   0, 8, 32.1 min    0, 4, 31.5 min
Extracted after route, setup WNS /     -26.6 / -79.4     -50.1 / -531.7
TNS (ps)
Extracted, hold SS / FF (ps)           -31.3 / -18.6     -31.6 / -30.6
=====================================  ================  ================

The worst setup path after the route runs from u_xbar.bus_valid[0][1]
through three placement buffers into g_tile[0]'s in_data[86] (-62.1 ps
after the trim's own repair), the path that was also the last to close
on route_14. Hold at FF needs more repair than on route_14 because the
tile's outputs now arrive about 10 ps earlier in the FF view.

ECO passes
==========

Extracted after each pass's route (``5_3_eco_summary.txt`` to
``5_6_eco_summary.txt``):

==================  ==========  ==========  ==========  ==========
Figure              trim        repair      third       fourth
==================  ==========  ==========  ==========  ==========
Setup WNS before    -50.1       -37.0       -12.4       -1.6
Setup WNS estimate  -62.1       +0.2        0.0         +5.6
Setup WNS after     -37.0       -12.4       -1.6        +5.2
Setup TNS after     -159.3      -70.6       -2.5        0
Setup endpoints     22          11          2           0
after
Hold after SS / FF  -30.0 /     +16.8 /     +16.8 /     +16.8 /
                    -30.0       +9.2        +10.0       +10.0
Cells added         861         766         15          0
Minutes             27.2        23.3        19.1        18.7
==================  ==========  ==========  ==========  ==========

The final stage reads +5.2 ps of setup at SS and +16.8 / +10.0 ps of
hold at SS / FF, on 83,455 um2 of cells. Its clock-pin slew check at TT,
on the flow's extracted SPEF, reads 46.2 ps at worst on
u_intake.order_slot[38], the pin that read 64.2 ps in route_14's
sign-off, and no pin over 60 ps.

Sign-off
========

``checks/check_tile_signoff.py`` passed first: the tile's report says
PASS, and its ``build/tvm_tile/6_final.gds`` (sha256 6f443488...) is the
GDS that the top places. The tile's own sign-off had run before the
top's, not beside it. The top's run, on commit 4a655ce, was

.. code-block:: text

   signoff run signoff/tvm_top.toml --record -j 10 --only lock,size,
     placement,macros,grid,power,ir,corners,parasitics,slack,clocks,
     electrical,sdc,constrained,exceptions,levels,goals,record

which leaves out the DRC, LVS, antenna, routing, structure,
equivalence, RTL, crossings, gate-level, bench, coverage and mutant
checks, whose run on a top takes most of the time.

When this record was written the run had passed lock, size,
placement, grid, macros, electrical, parasitics, slack (30 items),
corners and power, the last with each tile counted at the 1.256 mW of
its own run. The IR, clocks, SDC, constraint, exception, levels, goals
and record checks were still running, so ``runs/signoff.csv`` still holds
route_14's figures.

Project checks
==============

On the final database of this run (commit 4a655ce):

=====================================  ==========================================
Check                                  Result
=====================================  ==========================================
``make check-flat-timing``             fail: func SS setup -11.1 ps (TNS
                                       -12.6 ps) from scan_in[154] into
                                       u_intake.table_obj[128] and
                                       quad_valid[0] into a clock gate;
                                       hold +16.8 ps at SS, +5.8 ps at FF
``make check-skew``                    71.8 ps at SS, 63.4 ps at FF, pass
``make check-slvt``                    16.0% / 11.5% / 15.1% (tile / top /
                                       overall), pass
``make check-outline``                 channel 6.048 um, pass
``make check-scan-shift-top``          184 chains of 184 shift, longest 278,
                                       44,902 flops (after commit 2e22f68
                                       gave the harness the ICGx4 and ICGx5
                                       models), pass
=====================================  ==========================================

Flat hold at FF, -2.7 ps on route_14, is +5.8 ps, the tile's own worst
hold at FF (g_tile[3]'s slot_data[86] into its lane 0). The tile taps
give the tiles' clk pins 36.3 to 47.4 ps at SS, 27.9 to 36.7 ps at TT
and 24.2 to 32.1 ps at FF (flow SPEF), against the views' 50, 35 and
27 ps.

``make top-handoff`` stopped in ``view_arcs.py`` on the top's views
(quad_ready's model arc 8.8 ps from the measured late arrival at SS),
and commit e678e62 returns the top's views to write_timing_model's arcs.
The top's hand-off views were not written again.

Not checked here
================

``make check-idle-power``, ``make check-ir-neighbours``, ``make handoff
check-handoff`` and ``make reports`` did not run on this database before the session ended, and
``make signoff`` did not run as one command. The stamps of this build
folder also predate commit 4a655ce's change to ``clock_slew.tcl``, which
reads nothing that the layout depends on.
