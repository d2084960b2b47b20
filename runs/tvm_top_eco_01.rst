.. ==============================================================
.. tvm_top_eco_01.rst: post-route ECO of the routed top
.. ==============================================================

==================================================
tvm_top_eco_01: post-route ECO of the routed top
==================================================

The route of tvm_top_route_07 (resumed, 109 markers) went through the
ECO of commit b7ad40b (clock trim, setup and hold repair and their
route in one session) and the final stage. Its timing, read on the
final stage's extraction, showed the clock trim working on no wire
parasitics for the nets that it changed. This record gives the ECO's
route, that reading, the cause, and the two ECO passes that replace
the single one.

ECO of commit b7ad40b
=====================

``make top-eco TOP_THREADS=12``. The figures before its route are in
tvm_top_route_07.rst. The route of its 3,127 changed nets ended the
router's schedule with no marker, the 109 markers of the route among
the nets that it took again:

=====  ========  =========
Pass   Markers   Minutes
=====  ========  =========
0      19,646    14.7
1      2,011
2      1,227
3      129
4      4
5      0
=====  ========  =========

The router's call took 37.9 minutes in all. The session that ran it
ended during the ECO's last timing report, after the database and its
SPEF were written, so the stage wrote no summary; the database is
complete, and the final stage (flow of commit b7ad40b) timed it:

=====================  =========
Figure                 Final
=====================  =========
Setup WNS SS (ps)      -47.7
Setup TNS SS (ps)      -1,338.2
Hold WNS SS (ps)       -50.6
Hold WNS FF (ps)       -45.4
Hold TNS FF (ps)       -1,458.2
Cells                  120,217
=====================  =========

Reading
=======

The worst hold paths run from scan_in ports to the tiles' scan inputs,
whose views ask 186 ps of hold at SS. The capture clock at
g_tile[1].u_tile/clk arrived at 609.0 ps, late, where the trim had set
the taps to about 499 ps:

.. code-block:: text

   tile_branch_0_0/Y      BUFx12f   85.9  464.3   (trim's estimate 69.2)
   tile_tap_0_delay_0/Y   BUFx12f   79.4  543.8   (trim's estimate 15.1)
   tile_tap_0/Y           BUFx8     34.2  604.6

tile_branch_0_0 stands at x = 172.5 um and drives the chain buffer
tile_tap_0_delay_0 at x = 56.7 um, which the trim had put ahead of the
tap. In the trim's own report that net had 1.7 fF on it, the input
pins alone; its extracted capacitance is 34.6 fF (2.77 kOhm). The
same held at the roots, where clock_root_tile_0 and clock_root_regs_0,
made by the trim 100 um from clock_feed_3, took 56.0 and 48.4 ps
against 16.0 and 18.3 ps in the trim. Before the trim the tiles' taps
spread over 70.8 ps and the top registers over 32.2 ps on the
extraction.

The trim estimates each net that it changes with
``est::estimate_parasitic_net``. A session that has only read SPEF has
no estimator source, and then that call leaves the net without wire
parasitics and reports nothing. On the final database, with one
chain buffer disconnected and connected again, the estimate gave the
branch net 2.26 fF without a source and 22.43 fF after
``estimate_parasitics -placement`` and the SPEF read over it.

With a source set, ``repair_timing`` stops with EST-0104
(inconsistent parasitics state) in the same session: in an ECO run
with the placement source set before the SPEF, and in two trials on
the first ECO's database that set the source to detailed_routing and
to global_routing after the trim's estimate. A session that has
estimates and SPEF side by side could not repair timing here. Two
further trials, which called ``repair_timing -setup -max_passes 1``
on the final database and on the first ECO's database without any
estimate, ended with a segmentation fault; the ECO's own call has no
``-max_passes`` and ran through, and the fault was not analysed
further.

Fix
===

The ECO now runs as two passes of eco.tcl (``ECO_PASS``):

- The trim pass (``make top-eco``, 5_route to 5_3_eco) sets the
  estimator's source before it reads the SPEF, trims the clock tree
  on the extraction with placement estimates for the nets that it
  changes, and routes them. The clock wire capacitance per micron of
  those estimates is scaled by the ratio of the routed clock nets'
  extracted wire capacitance to their estimate: 14.180 pF against
  12.795 pF on this database, a factor of 1.108.
- The repair pass (``make top-eco2``, 5_3_eco to 5_4_eco) reads the
  SPEF alone and repairs setup and hold on it, as the single ECO did,
  and routes what it changed.

Runs on this database
=====================

The first ECO's database (flow of b7ad40b) was taken through the trim
pass and then the repair pass of the new flow, run by hand with the
arguments of top.mk (``ECO_IN=5_3_eco.odb ECO_OUT=5_3_trim.odb`` and
``ECO_IN=5_3_trim.odb ECO_OUT=5_4_eco.odb``), and then the final stage.
A clean build runs the trim pass on the route itself, so its
databases will differ from these.

The trim, on the extraction of the first ECO's route: the branch
means went from 832.2 to 853.5 ps to within 845.4 to 849.3 ps, the
tiles' taps from 538.6 to 608.7 ps to within 597.5 to 599.4 ps, and
both roots to 891.6 and 891.5 ps, with the top registers' spread at
21.2 ps and the tiles' registers' at 2.7 ps. Hold went from -50.6 to
-11.6 ps at SS and from -45.4 to -11.1 ps at FF, and setup from -47.7
to -51.5 ps at SS (TNS -1.34 to -2.92 ns), the trim having moved every
register about 100 ps later to meet the slowest tap. It added 155
cells and sent 624 nets to the router.

The trim pass's route took 624 nets, from 1,127 markers after its
first pass to none (42.7 minutes for the router, 55.1 for the pass).
On its extraction, hold was -11.3 ps at SS and -11.2 ps at FF and
setup -50.6 ps at SS, within 0.4 ps of the trim's estimates, and one
more pin was over the slew limit (94).

The first repair run stopped at its summary, after the repairs and
before the route, on a formatting error in eco.tcl (fixed in 0f1e4cf),
and the repair pass was run again. Read in a session with the SPEF
alone, its input had setup -50.6 ps at SS and hold -13.2 ps at SS and
-15.1 ps at FF. Setup repair resized 250 cells (146 of them threshold
swaps) and swapped pins on 133, and stopped with RSZ-0062 at -10.2 ps
(TNS -48.1 ps, 9 endpoints, all u_xbar.bus_data[0] bits). Hold repair
found 962 endpoints under its 10 ps margin and added 896 BUFx2 hold
buffers (the resizer's own line, RSZ-0032, says 42; the count here is
of the cells that the database gained). The pass sent 2,696 nets to the
router, whose first pass left 10,955 markers and its second 1,438. The
router then stopped with DRT-1231 on one pin,
u_intake.append_slot[8]'s SE; the stage removed that net's wires and
called the router again in the same session. That call started at
12,304 markers, came down to 1,390 after its sixth pass, and stayed at
1,326 from its twelfth pass to its 64th, which took 90 seconds
together. The stage wrote the database with 1,326 markers (100.3
minutes in all) and listed the miss.

==================  ========  ========  ========
Figure (ps)         Before    Repair    After
==================  ========  ========  ========
Setup WNS SS        -50.6     -10.2     -45.7
Setup TNS SS        -2,842    -48.1     -832.9
Hold WNS SS         -13.2     +10.3     +7.3
Hold WNS FF         -15.1     +10.0     -0.5
Setup endpoints     262       9         128
Slew violations     94        82        87
==================  ========  ========  ========

The final stage on that database (flow of 0f1e4cf, run by hand with
``make -o`` on both ECO databases, since their stamps had changed)
gave the same figures, 121,922 cells and a design area of 96,419 um2.
The layout picture is ``runs/tvm_top_eco_01.png``.

Reading after the repair pass
=============================

``runs/tvm_top_eco_01_markers.png`` draws the 1,326 markers: 615 lie
at x 0 to 50 um, at the west edge where the quad inputs enter, and 596
at x 100 to 250 um, the intake's stretch where the route's last 109
markers were. 616 of the 896 hold buffers stand at x 0 to 50 um too.
Shorts (530) and end-of-line keep-out (451) on M2 to M4 are most of
them; quad_data[287] is the signal net named most often (27).

The quad inputs' budgets are set against the top registers' mean clock
arrival, which the trim raised from about 792 to 895 ps, so the hold
check at the capture registers carries the clock's 5% OCV on a longer
insertion; that is where the hold buffers went. The setup path that
was -10.2 ps before the route is -45.7 ps after it, with the launch
clock 895.3 ps (late) and the capture clock 769.0 ps (early), 52.4 ps
of it given back as reconvergence pessimism, and 77 ps in one data
net (place16649 to place16648) of the crossbar's select tree.

Two weaknesses of the stage showed here. The retry after DRT-1231
calls the router again in the session that failed, and, as the
resumed route had shown, the router keeps its in-memory design from
the failed call; the second call's stall at 1,326 markers, with
passes of one or two seconds, fits that. The retry should continue in
a new session from a written database instead. And hold repair on the
input ports now buys its margin with buffers in the most crowded part
of the spine.

Sign-off
========

``signoff run signoff/tvm_top.toml -j 10`` on that final database
(configuration of commit 0f1e4cf, without ``--record``) gave SIGNOFF
FAIL in 53 minutes:

.. code-block:: text

   SIGNOFF FAIL tvm_top (not signed off): 21 passed; failed: ir, lvs,
   slack, clocks, goals, record; open: routing, drc, electrical; not
   applicable: frozen, antenna, rebuilt, faults

Passed: lock, size, design, structure, equiv, bench, coverage,
placement, crossings, rtl, grid, gatesim, macros, parasitics, corners,
power (71.907 mW at TT on the sustained window), mutants, exceptions,
constrained, sdc and levels. The failures and open checks:

===========  ===============================================================
Check        Result
===========  ===============================================================
ir           passed (1.55% VDD, 1.81% VSS); fails only because its
             pending row had nothing left under it
lvs          passed, no shorts; the same for its pending row
slack        setup func SS -45.7 ps, 129 of 25,197 endpoints, from
             u_intake.lane_eligible[53] to u_xbar.bus_data[0][473];
             hold passed, and its pending row had nothing left
clocks       clock-pin slew 61.7 ps at TT on u_regs.done (2 of 11,438
             pins); port skew passed, and its pending row had nothing left
electrical   data-pin slew: 83 pins over 320 ps at SS, 49 at TT, 52 at
             FF, worst 376.7 ps at _72954_/A2
drc          176 M7.W.2 (M7 wider than 640 nm), 18 M8.S.4 and 929
             M8.S.5 (M8 spacing)
routing      top_layer: 1,727 nets above M7
goals        die_area_um2 139,712.03 against 139,712
record       figures differ from those recorded for tvm_top_final_01
===========  ===============================================================

The routing check passed its other five items on this database.

Read back in a new session (``read_db 5_4_eco.odb`` and the stage's
``route_in_steps``, twelve threads), the router's incremental pass on
the same database found no marker in 19.3 minutes, so no repair pass
ran. The 1,326 markers were the count of the session that had called
the router again after DRT-1231, not of the wires that it wrote.

Project checks on the same database: ``make check-flat-timing`` gives
func SS setup -65.2 ps (TNS -5.65 ns), func FF hold -8.2 ps (TNS
-0.16 ns), shift setup met and shift FF hold -8.2 ps, with 51,170
registers and no unclocked or unannotated one. ``make check-skew``
gives core skew 43.6 ps at SS and 45.1 ps at FF (limit 100 ps), the top
registers from 827.3 to 847.5 ps and the tiles' from 850.8 to 870.8 ps
at SS. ``make check-slvt`` gives 16.0% / 15.0% / 15.8% SLVT for the
tile, the top and the whole (limit 28%). ``make check-scan-shift-top``
shifted every one of the 208 chains (51,170 flops, the longest 293).
``make check-idle-power`` fails: on the flat top at TT with the bench's
activity the sustained window takes 102.44 mW (clock 49.99 mW) and the
idle window 19.66 mW (clock 16.86 mW), a ratio of 19.19% against 15%;
the first pass (tvm_top_final_01) gave 11.59 of 91.27 mW, 12.70%.

Signoff/pending drops the rows of hold, port skew, IR drop, LVS shorts
and core skew, gains one for idle power, and its other rows give the
figures above.

Next
====

- Route signals on M2 to M7 again, which needs the intake's congestion
  solved at placement.
- Continue the ECO's route in a new session after DRT-1231.
- Lower the clock insertion (about 895 ps after the trim), which costs
  setup through OCV on the unshared branches and hold buffers on the
  quad inputs.
- Rebuffer the select nets over the slew limit.
- Break the idle clock power down by tree part, the trim's delay
  chains among them.
