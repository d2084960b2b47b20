.. ==============================================================
.. tvm_tile_cts_01.rst: clock tree of the tile and its balance
.. ==============================================================

===========================================
tvm_tile_cts_01: clock tree and leaf spread
===========================================

The placed tile (12 scan chains of 236 or 237 flops, WNS +68.9 ps at
placement) was given its clock tree with ``make tile-cts``. The tree is
built from BUFx12f, estimated on M5 (``set_wire_rc -clock -layer M5``),
below the root gate that stays fixed beside the clk pin. Timing repair
ran with SS and FF loaded and 10 ps of hold margin.

Cause
=====

The first tree balanced the branches behind the 102 Yosys clock gates
only coarsely. The registers fell into two groups about 40 ps apart.
The bitmap, whose gates each drive 16 flops in the north band, and the
registers on the root gate alone arrived late. The LOD unit, the input
registers and the drain record, whose gates drive 30 to 228 flops
through buffered subtrees near the port edge, arrived early. The tool
reported it as below (SS, derated early and late arrivals).

::

    Clock clk
    rise -> rise
        min     max
      242.8         network latency drain_record[34]$_SDFF_PP0_/CLK
              355.7 network latency grant_q$_DFF_P_/CLK
    ---------------
      242.8   355.7 latency
              112.9 skew

Taken midway between early and late arrival, which is how the port
budgets and the top's balance see a register, the SS spread was
66.3 ps (265.3 to 331.6 ps), twice the tile's share of 30 ps in the
100 ps core skew budget.

Fix
===

After the tree, cts.tcl measures the mean late arrival of the
registers behind each clock gate and of the registers on no gate of
their own, which are the latest. Each gate whose branch is more than
10 ps early gets a BUFx2 on its clock input, one per pass. The target
is taken once, because a target recomputed every pass was raised by
each overshoot and climbed from 353 to 410 ps in eight passes. Three
passes inserted 62 delay buffers.

::

    cts: 103 gated branches, 151 other registers
    cts: balancing pass 0, target 347.2 ps, 31 delay buffers
    cts: balancing pass 1, target 347.2 ps, 28 delay buffers
    cts: balancing pass 2, target 347.2 ps, 3 delay buffers
    cts: balancing pass 3, target 347.2 ps, 0 delay buffers

The figures before and after are given below, with placement
parasitics and the arrival of each register taken midway between its
early and late arrival.

==========================  =============  =============
Figure                      First tree     Balanced
==========================  =============  =============
SS insertion, mean (ps)     301.2          321.3
SS leaf spread (ps)         66.3           20.4
FF insertion, mean (ps)     n/a            185.7
FF leaf spread (ps)         n/a            22.5
Clock delay buffers         0              62
Hold buffers                1,281          1,377
Setup WNS at SS (ps)        37.0           37.0
Hold WNS (ps)               9.8            9.6
Cell area (um2)             3,248          3,259
==========================  =============  =============

Most hold buffers sit on the scan links, where each flop's QN drives
the next flop's SI directly and the FF hold check with 8 ps of
uncertainty and 10 ps of margin is not met without delay.

Not checked
===========

These figures rest on placement parasitics. The insertion delay that
the top balances to is taken from the routed and extracted tile, in
the views (tvm_tile_route_01.rst).
