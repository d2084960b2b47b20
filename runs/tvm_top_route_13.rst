.. ==============================================================
.. tvm_top_route_13.rst: the top on tile views with measured checks
.. ==============================================================

==================================================================
tvm_top_route_13: the top on tile views with measured input checks
==================================================================

Cause
=====

The flat analysis of tvm_top_route_11 (``make check-flat-timing``)
missed setup by 47.6 ps at SS on u_xbar.bus_tile[0][3] to
g_tile[1].u_tile/slot_data[108], a path that the hierarchical
sign-off, which times the tile through its Liberty view, passed with
+12.0 ps. The view's setup arc of in_data[108] read -110.4 ps (fall).
The tile's own paths, timed in the views' session with its SPEF,
give:

=========================================  ===========  ===========
Setup of in_data[108], fall (ps)           data edge    setup arc
=========================================  ===========  ===========
View of tvm_tile_route_03                  0 ps         -110.4
write_timing_model, no derates             192 ps       -76.5
Measured, with the derates (0.95 / 1.05)   192 ps       -51.7
Flat analysis, inside the top              192 ps       -52.3
=========================================  ===========  ===========

Two causes add up. write_timing_model writes each input's checks as
one scalar, at the session's 0 ps edge, while the top gave this pin a
192 ps edge (a BUFx2 driving 26.2 fF): the first of the tile's hold
buffers on the pin takes 69.1 ps at that edge. And it leaves the timing
derates out, which the top applies to the tile's delay arcs but not to
its checks: with the derates, the tile's 211 ps of data path and 280 ps
of clock path lose 25 ps. The measured value reproduces the model's at
no derate (-90.54 / -76.48 ps against -90.54 / -76.48 ps) and the flat
analysis with the derates (-51.7 against -52.3 ps). With a view written
at the 192 ps edge, the hierarchical slack of the path on
tvm_top_route_11's database is -46.8 ps, against -47.6 ps flat.

Fix
===

Commit 622bbb8 (branch of the views): ``write_views.tcl`` measures
every data input's setup at the slowest edge that the top may give
(100 ps, 10% of the period) and hold at an ideal edge, both with the
derates and a 50 ps edge on clk (the top's taps gave 37.0 to 56.6 ps
at SS on tvm_top_route_11). ``view_checks.py`` writes these values into
the model's check arcs and gives each data input max_transition 100 ps,
which the top's repair keeps and the ECO's driver sizing reads. Half of
the tile data inputs of tvm_top_route_11 were over 100 ps (0 to 290 ps).
The views' clock report now gives the insertion at the 50 ps edge
(304.3 ps at SS, 224.5 ps at TT, 178.8 ps at FF), and the insertion
check still reads it at an ideal edge (292.6 ps against 293 ps). The
top's placement and floorplan stamps now take the tile's SS view,
which both stages read.

The one clk edge of 50 ps serves all three corners; the top's taps at
TT and FF were not measured, and a faster edge there makes the tile's
tree a few ps faster than its FF view says.

Run
===

The views were written by hand from the routed tile of
tvm_tile_route_03 with the recipe of the branch's ``Makefile``
(``/var/cache`` scratch), and the top was built from synthesis in a
work tree of the branch with ``make top-route TOP_THREADS=4`` to global
route, ``TOP_THREADS=5`` for the detailed route and ``TOP_THREADS=4``
for the ECO, while tvm_top_route_12 ran its ECO and sign-off beside it.
The RTL and the rest of the flow are those of tvm_top_route_12.

=====================================  ================  ================
Figure                                 route_12          route_13
=====================================  ================  ================
Placement, setup (ideal clocks, ps)    +76.5             +64.4
Placement, repair's slew violations    795               906
Tree, setup WNS / TNS (ps)             -12.7 / -12.7     -24.2 / -82.3
Tree, hold SS / FF (ps)                +11.8 / +8.7      +12.2 / +8.6
Repair at global route, setup          -12.8 / -18.3     -28.2 / -90.5
WNS / TNS (ps)
Repair at global route, hold           -11.5 / -9.2      -29.9 / -32.9
SS / FF (ps)
Global-route overflow                  0                 0
Design area after repair (um2)         83,155            83,327
Router markers, iterations             0, 5              0, 5
Extracted after route, setup (ps)      -27.5             -44.0
Extracted, hold SS / FF (ps)           -29.2 / -23.5     -31.7 / -33.6
Trim pass estimate, setup (ps)         -49.9             -72.6
=====================================  ================  ================

The worst paths after repair at global route are inside the top
(u_drain.has_words[11] to u_drain.words_left[14], -28.2 ps), not into
the tiles. Hold at FF over 1,509.5 ps of TNS is the larger hold of the
measured checks (in_data[108] at SS: 195.7 ps against 161.7 ps).

ECO
===

The trim pass (``5_3_eco_summary.txt`` of the run) and the start of the
repair pass:

=====================================  ================  ================
Figure                                 route_12          route_13
=====================================  ================  ================
Trim pass, setup after (ps)            -50.3 / -1,265    -46.7 / -509
WNS / TNS
Trim pass, hold after SS / FF (ps)     -39.1 / -30.7     -37.4 / -28.2
Trim pass, hold endpoints after        24                148
Trim pass, slew violations after       40                104
Repair pass, setup estimate (ps)       +0.2              +0.3
=====================================  ================  ================

The slew count of route_13 is against the views' 100 ps limit on the
tile inputs as well as 320 ps elsewhere; the repair pass's driver sizing
found 110 pins over its targets (90 ps on tile inputs, 288 ps
elsewhere) and left 19 after four rounds. The run was stopped during the
repair pass's route, to give its memory to the sign-off of
tvm_top_route_12; ``5_3_eco.odb`` of the run is kept in its build
folder (``/var/cache``), and the repair, third and fourth passes, the
final stage and the sign-off have not run.

Not checked here
================

The run has no sign-off and no flat analysis. Whether the top meets
the measured checks after its ECO, and whether the flat analysis then
agrees with the sign-off, is the next run's question.
