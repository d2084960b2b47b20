.. ==============================================================
.. tvm_top_place_06.rst: spine capacity on M2 to M7
.. ==============================================================

===============================================
tvm_top_place_06: spine capacity on M2 to M7
===============================================

Cause
=====

The routed tops from tvm_top_route_05 to tvm_top_eco_01 carried 1,727
signal nets on M8, which the specification leaves to the power mesh, and
sign-off counted 947 M8 spacing markers beside the straps (run
tvm_top_eco_01). M8 had been opened because global routing on M2 to M7
overflowed over the intake, across the whole height of the 60 um spine.
Between two tile rows, only M2, M4 and M6 run along the spine, since the
tiles' abstracts block M1 to M6 and M7 is vertical. Spreading the
intake's cells does not change how many wires cross a given point of the
spine. A count of nets whose pins lie on both sides of a vertical line
through the placed top of tvm_top_eco_01 gave about 1,900 to 2,000 at
x = 140 to 200 um.

The die is bounded by the die-area goal (139,712 um2). With 14 tiles
the die is 809.784 um wide and the spine cannot grow. With 12 tiles,
the low end of the count that the requirements accept, the die has six
columns and is 693.576 um wide, and the goal leaves a spine of 330 rows,
89.1 um.

Trials
======

Each trial ran the flow's placement stage on four threads in a separate
folder, from the synthesis and floorplan of the build of commit 8ca7264.
The stage was a copy of ``place.tcl`` that sets the global-route
adjustments before global placement, as the stage now does. Signals
used M2 to M7, with adjustments of 0.65, 0.50, 0.40 and 0.15 on M2, M3,
M4 and above, the values whose overflow marked the router's failures in
tvm_top_place_05. The placement stage ends with a global route of the
placed top. The trials are listed below, with WNS and TNS for setup at
SS with placement parasitics and ideal clocks.

=====  =====  ==========  =======  ============  ===========  ============  ===========
Trial  Tiles  Spine (um)  Density  Routability   WNS / TNS    Overflow      Wire (um)
                                                 (ps)
=====  =====  ==========  =======  ============  ===========  ============  ===========
A2     14     60.21       0.40     placer        -18.7 /      75,139        1,835,880
                                   estimate      -1,666
A7     14     60.21       0.55     placer        +27.9 / 0    33,224        1,650,724
                                   estimate
A6     12     89.10       0.55     placer        +23.9 / 0    1             1,467,939
                                   estimate
=====  =====  ==========  =======  ============  ===========  ============  ===========

The overflow of A2 lies on M2 (31,564), M4 (24,910) and M6 (11,743), and
that of A7 on M4 (11,521), M6 (9,766) and M2 (8,723). These are the
horizontal layers of the spine. A6 overflowed on one M2 edge.

Three further trials asked the placer to judge routability by global
routing (``-routability_use_grt``): A3 (14 tiles, density 0.55), A4 (14
tiles, 0.45) and A5 (12 tiles, 0.55). The placer's best routing
congestion figure (its ratio of demand to capacity over the most
congested edges) was 1.417 for A3, 1.399 for A4 and 1.102 for A5. A
lower density did not help, but a lower tile count did. All three then
stopped with a floating-point exception in the detailed placer's macro
check while repair_design ran inside the timing-driven placement
(``dpl::Opendp::pointOffMacro`` in the stack) and gave no overflow
figure. Runs of A3 and A5 without timing-driven placement were
925 ps short of timing after placement and were not used.

Fix
===

NUM_TILES is 12 (``rtl/tvm_top.sv``), and the spine is 89.1 um
(``TOP_SPINE_HEIGHT``). Signals route on M2 to M7 again, and the flow
sets the adjustments of the trials for both global placement and global
routing (commit 3ae5c08). The die is 693.576 x 201.420 um, 139,700 um2.
The synthesized top has 52,365 cells at 12 tiles, against 55,633 at 14.

Not checked here
================

The trials stop at placement. The 12-tile top's clock tree, global
route, detailed route and sign-off are left to the next run.
