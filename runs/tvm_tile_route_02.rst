.. ==============================================================
.. tvm_tile_route_02.rst: tile rebuilt with the 300 ps input budget
.. ==============================================================

==============================================================
tvm_tile_route_02: tile at the 300 ps input budget, full run
==============================================================

The tile was rebuilt from synthesis to GDS and views with
``make tile-views tile-gds THREADS=8`` after the input budget was raised
from 200 to 300 ps and repair at global route was given a 10% slew and
load margin. The first pass (run a) ended with a leaf spread of 48.3 ps
at SS. The second (run b, commit 858294e) trims the tree builder's delay
chain on the root gate's free branch inside the incremental global route.
Both routed with no marker. The routed tile is shown below (supply rails
hidden).

.. image:: tvm_tile_route.png
   :width: 100%

Leaf spread
===========

The three registers that control the root gate (busy, wake, reset) are
clocked on the free clock ahead of the gate. The tree builder matched them
to the gated tree as it estimated it, with a chain of 18 BUFx12f. The
routed tree is faster than that estimate, while the chain, which has
almost no wire, is not, so these three ended 35 ps after the mean:

::

    331.4 busy_q    clkbuf_1_1__f_clk_regs   (run a, SS, extracted)
    332.3 reset     clkbuf_1_0__f_clk_regs
    332.3 wake_q    clkbuf_1_0__f_clk_regs
    284.1 lod/squarer_c.square[15] ... (earliest)

A first attempt removed two buffers on the routed database. Its detailed
route restarted from fresh guides on every net and crashed on a broken
net (``checkConnectivity break``), so the trim moved before detailed
routing. On global-route parasitics the offset read 16 ps, one buffer
was removed, and the extracted spread came to 31.7 ps.

=========================  ==============  ==============  ======
Figure                     Run a           Run b           Unit
=========================  ==============  ==============  ======
Setup WNS, SS (final)      11.5            7.4             ps
Hold WNS, SS / FF          24.5/5.3        24.5/4.7        ps
Leaf spread, SS/TT/FF      48.3/41.4/37.8  31.7/29.0/27.6  ps
Insertion mean, SS         296.8           296.7           ps
Router markers             0               0
Cells (final)              24,769          24,768
=========================  ==============  ==============  ======

Sign-off
========

``signoff run signoff/tvm_tile.toml -j 6`` on run b passed 24 checks,
bench, gatesim, coverage, mutants, timing, clocks, IR, DRC and LVS among
them. Two failed:

::

    FAIL  electrical   7 of 13 items passed
          fail slew/func/SS: 41 pins over; worst g_lane[3].lane/_1618_/C 0.3528 ns (at most 0.32)
    FAIL  mutants      2 of 3 items passed
          fail pending/all: nothing fails under the pending row tvm_tile:mutants:all: remove the row

The mutant row was removed, since the bench now catches enough of them.
The slew misses are on nets whose extracted slew is about 22% above what
global routing estimated, more than the 10% margin. Run c (commit
14bd990) repaired at global route with a 25% slew and 20% load margin:
setup WNS +5.9 ps at SS, hold +5.8 ps at FF, 24,785 cells, no router
marker, leaf spread 32.0 ps at SS. Its sign-off run passed electrical
and every other check but the stale pending row, which was then removed.
