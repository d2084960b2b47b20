.. ==============================================================
.. tvm_top_place_02.rst: top placement on the restructured RTL
.. ==============================================================

==================================================
tvm_top_place_02: top placement, restructured RTL
==================================================

The top was synthesized again from the restructured RTL (split lookup,
payloads stored by column, tile inputs driven from the spine selects,
arbiter and output queue formed ahead of rec_ready, east-end reset
synchronizer) and placed with ``make top-place``, with the tile's views
written from its routed database. The netlist has 53,910 cells, of which
48,673 are logic cells without buffers and ties, and 10,829 flops. After
placement the design holds 68,576 cells, 15,360 of them timing-repair
buffers, at 68% utilization of the core.

Result
======

Setup at SS with placement parasitics and ideal clocks is below.

::

    worst slack max -169.0
    tns max -229061.5
    Design area 107110 um^2 68% utilization.

=================  ========  ===========  ============
Figure             Run c     Run d        This run
=================  ========  ===========  ============
WNS (ps)           -391.3    -210.7       -169.0
TNS (ps)           -1052662  -269979      -229062
Cells (synthesis)  56,944    61,784       53,910
=================  ========  ===========  ============

Cause
=====

Every one of the worst paths starts at the intake's resolve state
(``bound_tiles``, ``queue_occupancy``) and ends at the issue queue's
order matrix (``u_intake.order_older``) or at the dispatch register
(``u_xbar.bus_data[0]``). The resolve stage finds the free tiles, binds
the opens, places the slots behind the entries that remain after this
cycle's issue, and computes their age bits against every queue position,
all in one cycle:

::

    u_intake.bound_tiles[5]/QN        61.9
    _55881_ AND4x1 (free-tile search) 157.6
    _56873_ OR4x1                     324.8
    _56875_ AND4x1                    417.7
    _57396_ AO31x2 (append select)    462.5
    ...
    u_intake.order_older[7]/D        -169.0 slack

Fix, next run
=============

The latency is 15 edges for the farthest tile against a limit of 16,
so one register may be added. It goes between the resolve decisions and
the queue append: the resolved slots with their tile, kind and drop
outcome are registered, and the append and the order bits are formed from
that register in the next cycle, with the room check counting the slots
held in it. The dispatch paths from the same start points are expected to
shorten with it.

Not done
========

Global routing after placement was stopped after 12 of its 50 extra
iterations, so this run has no overflow figure. The clock tree, hold
repair and the FF corner were not run. The committed picture
``tvm_top_place.png`` is still that of run c.
