.. ==============================================================
.. tvm_tile_route_03.rst: tile clock tree on the fitted wire RC
.. ==============================================================

==============================================================
tvm_tile_route_03: clock tree built and trimmed on fitted RC
==============================================================

Run tvm_tile_route_02 c signed off but read a leaf spread of 32.0 ps
at SS against the tile's 30 ps share of the core skew budget. The tile
was rebuilt from the clock tree to GDS and views with
``make tile-views tile-gds THREADS=3``. Synthesis and placement were
unchanged and gave the same placed DEF.

Cause
=====

The ends of the spread were the three registers on the free clock
(wake_q, reset, busy_q) at 316.2 ps and the LOD squarer registers
behind lod/_13210_ at 284.2 ps (SS, extracted, midway between early
and late arrival). The gated branches alone spread 27.1 ps.

::

    315.9  free branch, 3 registers (mean)
    309.5  g_lane[2].lane/_2176_, 26 registers (mean)
    287.2  lod/_13210_, 124 registers (mean)
    296.4  all 2,838 registers (mean)

The tree, the branch balancing and the route trim all read the clock
on the M5 estimate (0.17 fF/um). The trunks are routed at double
spacing and extract at 0.11 to 0.13 fF/um, so the estimate made the
gated tree about 15 ps slower than it routes, against the free
branch, whose delay is almost all in cells. The trim read the free
branch 2.3 ps early on global-route parasitics and extraction found
it 19.5 ps late. The branch balancing also stepped in BUFx2 (about
24 ps with its wire) and only on branches more than 10 ps early, so
the branch means were left about 23 ps apart.

Fix
===

The clock wire RC was fitted to the extracted SS arrivals of run
tvm_tile_route_02 c (0.025 kohm/um and 0.12 fF/um). On that database
the fitted estimate read the mean 2.2 ps low and the free branch's
offset within 0.4 ps, where the M5 estimate was 11 and 12 ps off. The
tree is built and balanced on it, and the route trim reads the clock
on it in place of the global-route parasitics.

The balancing now inserts BUFx3 into each branch more than 8 ps early,
one a pass, and each branch's buffers then take the one cell of nine
(BUFx12f to BUFx4, 17 to 28 ps each) that brings the branch nearest
the target. The buffer between the clk pin and the root gate takes the
cell that brings the mean over all registers nearest the 293 ps
insertion target. The trim measures its own chain buffer, removes
enough buffers to bring the free branch level with the mean or just
ahead of it, and resizes up to two chain buffers in steps of 1 to
3 ps.

::

    cts: balancing pass 0, target 294.5 ps, 50 delay buffers
    cts: balancing pass 1, target 294.5 ps, 24 delay buffers
    cts: 56 branches with delay buffers, worst offset 7.8 ps, 9.9 ps before the fine step
    cts: root buffer BUFx4f_ASAP7_75t_L, insertion delay +0.1 ps from the target, -2.3 ps before
    clock_trim: 3 free registers +7.9 ps from the mean, 16 chain buffers of 15.6 ps
    clock_trim: removed 1 buffers, resized delaybuf_38_clk BUFx2_ASAP7_75t_L, free registers +0.1 ps from the mean

The free registers now sit at the mean (292.6 ps). The ends are the
branch behind g_lane[3].lane/_2180_ (305.9 ps) and the registers
behind the top-level gate _2139_ (279.5 ps). The estimate still
compresses branch offsets: extraction reads them about 1.5 times
as far from the mean as the estimate did after the tree.

The figures before and after are given below (SS unless named).

==================================  =================  =================
Figure                              route_02 c         route_03
==================================  =================  =================
Leaf spread, SS/TT/FF (ps)          32.0/29.1/27.7     26.4/17.7/15.4
Insertion mean, SS/TT/FF (ps)       296.4/218.3/174.8  292.6/215.1/171.8
Setup WNS, SS (ps)                  5.9                2.2
Hold WNS, SS/TT/FF (ps)             25.4/14.4/5.8      22.9/12.2/6.2
Port skew, sign-off (ps)            19.8               12.5
Clock slew, sign-off (ps)           38.6               40.3
Clock delay buffers                 67                 74
Hold buffers, tree / route          1,803 / 48         1,614 / 104
Router markers                      0                  0
Cells (final)                       24,785             24,650
Cell area (um2)                     3,281.9            3,275.8
Power, TT (mW)                      1.151              1.169
IR drop (%)                         0.244              0.210
==================================  =================  =================

Sign-off
========

``signoff run`` on this build (signoff/tvm_tile.toml with its [files] pointed at the build folder, -j 3) gave
SIGNOFF PASS, 28 checks passed, and ``make check-clock-spread`` passed
at all three corners.

Build of record
===============

``make tile-views tile-gds THREADS=8`` rebuilt build/tvm_tile from the
clock stage on commit f5db626, whose tile flow is that of commit
9434232. Every figure above came out the same, and ``make signoff-tile``
(-j 4) gave SIGNOFF PASS tvm_tile with 28 checks passed, setup +2.2 ps
and hold +6.2 ps. ``make check-clock-spread`` reads 26.4, 17.7 and
15.4 ps at SS, TT and FF against 30 ps.

Not checked
===========

The top was not rebuilt or timed against these views. Its balance
was made to the earlier views, whose mean was 3.8 ps later at SS and
whose free registers were 20 ps later.
