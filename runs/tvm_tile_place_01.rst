.. ==============================================================
.. tvm_tile_place_01.rst: first tile placement at full size
.. ==============================================================

=====================================
tvm_tile_place_01: tile to placement
=====================================

The tile was synthesized from the full RTL (23,505 cells, 2,874 um2,
102 Yosys clock gates plus the root gate) and taken through the
floorplan, scan replacement, power grid, global and detailed
placement with ``make ci-tile``. The outline is 110.16 x 55.08 um at
53.5% starting utilization, with the bitmap band 40% of the core
height. The 2,838 scan flops form 9 chains of 315 or 316 flops, and
scan chains 9 to 11 are tied through.

Cause
=====

In run (a) the functional SDC left scan_en free, so the placer timed
it at 1 GHz from its 200 ps input budget to every SE pin. The
repair built a chain of 15 slew buffers on that net, and the
worst path ended at a bitmap flop's SE.

::

    Startpoint: scan_en (input port clocked by clk)
    Endpoint: bitmap/bank_q[789]$_SDFF_PP0_
    200.0  200.0 v input external delay
     37.8  446.5 v load_slew49/Y (BUFx24_ASAP7_75t_SL)
     21.8  913.7 v bitmap/bank_q[789]$_SDFF_PP0_/SE (SDFHx1_ASAP7_75t_L)
     -4.6   slack (VIOLATED)

Holding scan_en low in the functional SDC alone removed the path,
but the resizer skips constant nets, so the 2,838 SE pins were left
on one unbuffered net (15.6 ns slew against a 320 ps limit).

Fix
===

The functional SDC holds scan_en low by case analysis, and the
placement script releases it for buffer_ports and repair_design and
holds it again before repair_timing. The scan_en net then got 48
buffers, and no slew, capacitance or fanout violation is left.

===============  ========  ========
Figure           Run (a)   Run (b)
===============  ========  ========
WNS (ps)         -5.5      44.6
TNS (ps)         -12.8     0.0
Hold WNS (ps)    7.2       7.2
Slew violations  0         0
Cells            22,394    22,171
SLVT share       16.8%     17.5%
===============  ========  ========

The worst path of run (b) runs from the scale registers of the tile
into the squared-length registers of the LOD unit.

::

    Startpoint: scale_swap_q$_DFF_P_
    Endpoint: lod/length_y_q[43]$_DFF_P_
    44.6   slack (MET)

Not checked
===========

Timing is with ideal clocks and placement parasitics only, at SS.
FF hold, the clock tree and routing were not run. The early
sign-off run on the database of run (b) gave SIGNOFF PARTIAL, with
lock, placement (taps), sdc, constrained and exceptions passed.
