.. ==============================================================
.. tvm_top_cts_01.rst: clock trees of the top
.. ==============================================================

======================================
tvm_top_cts_01: clock trees of the top
======================================

The placement of tvm_top_place_03 was given its clock trees with
``make top-cts TOP_THREADS=8``. Four versions of flow/tvm_top/cts.tcl were
run. All figures are at SS with placement parasitics, 5% OCV and 30 ps of
uncertainty.

Stock tree
==========

With the tiles' pins among the sinks and their insertion delay in the
views (min/max_clock_tree_path 273/338 ps), the tree builder balanced
the top's registers to the tiles' registers (829.0 against 827.4 ps) but
did so with chains of up to 30 delay buffers on both sides, and clocked
some clock gates 300 ps ahead of others:

::

    cts: 11306 top registers at 829.0 ps, 14 tiles' registers at 827.4 ps
    Startpoint: u_intake.order_held[0]    CLK at 1119.9 ps (behind _94287_)
    Endpoint:   u_intake.slot_used[9]     setup WNS -214.3 ps after the tree

Setup repair on that tree made no progress in 25 minutes.

Own trunk for the tiles
=======================

The tiles' clk pins were taken off the clock net before the tree builder
ran, and given a trunk of their own along the spine's centre line (one
BUFx12f per tile column and a BUFx8 tap beside it). A second run of the
tree builder on the tiles' net stopped with CTS-0065, so the trunk is built
by the script. The taps were equalized with 69 delay buffers, to 456.9 to
474.4 ps. The clock gates' branches were then balanced on the mean of the
ungated registers (40 delay buffers on 105 gates), and the clk pin's own
net got 5 delay buffers ahead of the register trees, after the first
attempt had delayed only the gates' tree and left the ungated registers
85 ps early.

=================================  ==========  =============  ============
Figure                             Stock       Own trunk      After repair
=================================  ==========  =============  ============
Top registers, mean (ps)           829.0       769.0          725.6
Tiles' registers, mean (ps)        827.4       772.0          774.7
Top registers, spread (ps)         about 500   164.4          n/a
Setup WNS, SS (ps)                 -214.3      -182.4         -121.0
Setup TNS, SS (ns)                 -184.3      -60.8          -43.1
Hold WNS, SS / FF (ps)             n/a         -112.8/-107.3  +9.6/+9.1
=================================  ==========  =============  ============

Repair
======

Setup repair over 10% of the violating endpoints made no progress in 25
minutes. Repair of the worst path of each endpoint, in at most 20 passes,
took half a minute, and hold repair inserted 7,035 buffers (6,367
endpoints, most of them scan links between registers of different
branches). Utilization went from 69% to 70%.

The worst paths after repair end at clock-gate enables and at the issue
queue's order registers:

::

    -121.0  u_intake.pointer_mask[7]     -> _94305_ (clock-gate enable)
    -110.6  u_intake.queue_occupancy[0]  -> _94292_ (clock-gate enable)
    -103.7  u_intake.queue_occupancy[0]  -> u_intake.order_first[7]
    -103.0  rec_ready                    -> u_drain.queue_count[1]

Diagnosis
=========

The top's registers sit about 750 ps down their tree, because the tiles'
registers are 297 ps below a trunk that takes 460 ps to reach the east
end. With 5% OCV on each side, the part of the trees that two registers
do not share costs up to about 75 ps of each path, and the spread left
in the tree builder's register tree (164 ps) adds to it. The gated
registers' enables are timed against their gate's clock, which arrives
about 50 ps before the registers. These are the next work on the clock:
a faster tile trunk (the east taps set the 460 ps), and a register tree
that shares the trunk, so that less of each path is outside the common
part.
