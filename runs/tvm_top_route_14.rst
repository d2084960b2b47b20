.. ==============================================================
.. tvm_top_route_14.rst: split record gate, budgets on parasitics
.. ==============================================================

=================================================================
tvm_top_route_14: record gate in pieces, budgets on parasitics
=================================================================

Run
===

The run builds the top of commit 2ce9aa1 from synthesis on the tile
views that ``make tile-views`` writes from the routed tile of
tvm_tile_route_03 with measured input checks (commit 622bbb8), in a
clean build folder: ``make tile-views tile-gds THREADS=8``, then
``make top-cts``, ``make top-route``, ``make top-eco4`` and
``make top-final top-handoff``, all with ``TOP_THREADS=14``. No other
setting was given on the command line. The RTL is that of
tvm_top_route_12 and tvm_top_route_13.

Two flow changes of commit 2ce9aa1 answer the sign-off of commit
e33531e, which read setup at SS of -14.8 ps from rec_ready to
``_89275_/ENA``, the clock gate of the 64 registers of the output
record (u_drain.pop):

- Clock tree (``cts.tcl``, config.mk section "Clock tree"). A clock
  gate of 17 to 64 registers whose enable has under 200 ps of slack at
  placement is cut into gates of at most 8 registers, each driving its
  registers directly. On this placement the rule takes ``_89275_``
  alone (173.0 ps of enable slack at placement); the next gate of that
  size has 269.7 ps.
- Port budgets (``grt_repair.tcl``, ``eco.tcl``, ``eco_check.tcl``,
  ``final.tcl``). at_mean_arrival chooses its reference register when
  the SDC is read, and these sessions now read the SDC again once their
  parasitics are loaded.

The effect of each, on the database after the tree (``4_cts.odb``,
placement parasitics, SS):

=============================================  ===================
Figure after the tree                          Value
=============================================  ===================
``_89275_`` enable, without the split (a       -10.4 ps
scratch build with CLOCK_GATE_SPLIT_REGS=16)
Worst of the eight pieces' enables             +20.4 ps
Design setup WNS, without / with the split     -26.8 / -27.5 ps
Reference register chosen without parasitics   u_intake.order_close[7],
                                               7.4 ps before the mean
                                               at SS, 14.2 ps at FF
Reference register chosen with them            u_intake.slot_data[162],
                                               at the mean at both
=============================================  ===================

Stages
======

Setup is at SS, hold the worse of SS and FF.

=====================================  ================  ================
Figure                                 route_13          route_14
=====================================  ================  ================
Placement, setup (ideal clocks, ps)    +64.4             +70.7
Design area after placement (um2)      82,119            82,111
Tree, setup WNS / TNS (ps)             -24.2 / -82.3     -27.5 / -215.5
Tree, hold (ps)                        +8.6              +9.1
Repair at global route, setup          -28.2 / -90.5     +0.7 / 0
WNS / TNS (ps)
Repair at global route, hold           -29.9 / -32.9     -6.6 / -8.9
SS / FF (ps)
Global-route overflow                  0                 0
Design area after repair (um2)         83,327            83,302
Router markers, last iteration, time   0, 5              0, 8, 32.1 min
Extracted after route, setup WNS /     -44.0 / -570      -26.6 / -79.4
TNS (ps)
Extracted, hold SS / FF (ps)           -31.7 / -33.6     -31.3 / -18.6
=====================================  ================  ================

ECO passes
==========

Each pass's figures before its repair, as its repair estimated them,
and extracted after its route (``5_3_eco_summary.txt`` to
``5_6_eco_summary.txt``):

==================  ==========  ==========  ==========  ==========
Figure              trim        repair      third       fourth
==================  ==========  ==========  ==========  ==========
Setup WNS before    -26.6       -35.5       -10.5       -6.5
Setup WNS estimate  -54.3       +0.2        0.0         +5.2
Setup WNS after     -35.5       -10.5       -6.5        +2.5
Setup TNS after     -318.9      -41.1       -29.4       0
Setup endpoints     38          11          10          0
after
Hold after SS / FF  -27.7 /     +16.3 /     +16.3 /     +16.3 /
                    -17.6       +6.2        +7.0        +9.8
Pins over their     70          39          0           0
limit after
Cells added         749         609         58          13
Minutes             24.5        31.8        21.2        21.4
==================  ==========  ==========  ==========  ==========

After the third pass the worst paths were u_xbar.bus_valid[0][1] into
g_tile[0] (-6.5 ps) and u_intake.order_eligible[8] to
u_intake.lane_eligible[38] (-4.9 ps); no path from rec_ready was among
the ten that missed. The final stage reads +2.4 ps of setup at SS and
+16.3 / +9.8 ps of hold at SS / FF.

Sign-off
========

``signoff run signoff/tvm_top.toml --record -j 14`` on the final stage,
on commit 2ce9aa1, gives SIGNOFF FAIL with 27 checks passed; it wrote
the top's figures in ``runs/signoff.csv``. Its lines for the two checks
that did not pass:

.. code-block:: text

   FAIL  clocks   slew/func/TT: 64.175 ps (at most 60),
                  u_intake.order_slot[38]$_DFFE_PP_/CLK; 15 of 10846 pins over
                  slew/shift/TT: (the same pins)
   FAIL  levels   tvm_tile: no run of its own has judged this GDS

The clock-pin slew is on the pending list (open). The tile's sign-off
(``signoff run signoff/tvm_tile.toml -j 4``, SIGNOFF PASS, 28 checks
passed) ran beside the top's and had not written its report when the
top's run started. ``signoff run signoff/tvm_top.toml --only levels
--out build/signoff/tvm_top_levels``, run after both, passes levels
(1 of 1 items); the tile's report judges the same GDS
(sha256 bc7b0a48...) as the top's view.

=====================================  ================  ================
Figure (sign-off)                      route_12          route_14
=====================================  ================  ================
Setup at SS (ps)                       +2.2              +2.4
Hold, worst (ps)                       +5.8 (FF)         +9.8 (FF)
Cell area (um2)                        10,289.4          10,475.5
Timed endpoints                        48,022            48,038
Clock-pin slew at TT (ps)              61.87, 6 over     64.175, 15 over
Port skew (ps)                         17.7              24.0
Static IR drop, worst (%)              1.878             1.860
Power, sustained at TT (mW)            59.22             44.47
=====================================  ================  ================

The slack check reads no miss on rec_ready; the flow's last ECO check
read +2.5 ps, and the final stage +2.4 ps. The 15 slow clock pins are
the registers of the ICGx3 ``_89325_`` (enable
u_intake.position_load[7]), which drives them directly by the rule
for gates of at most 16 registers; the pieces of ``_89275_`` are not
among them.

The project's checks on the same database:

=====================================  ==========================================
Check                                  Result
=====================================  ==========================================
``make check-flat-timing``             fail: func SS setup -12.3 ps (TNS
                                       -100.8 ps) from rec_ready and
                                       quad_valid[3]; func FF hold -2.7 ps
                                       (TNS -10.1 ps) from g_tile[8]'s
                                       drain_record into u_drain.return_data[0]
``make check-skew``                    60.1 ps at SS, 60.5 ps at FF, pass
=====================================  ==========================================

Flat timing chooses the input budgets' reference register among the
tiles' registers as well (g_tile[11].u_tile/g_lane[3].lane/
carried_x[0][67], 881.1 ps at SS), while sign-off leaves the tiles out
of the mean as macros; the flat input paths therefore count from a
later edge than the hierarchical ones.

Not checked here
================

The other project checks (idle power, SLVT share, scan shift, outline,
IR with neighbours, hand-off views and their excerpts in
``runs/reports_tvm_top.rst``) did not run on this database; their
figures in the README are those of tvm_top_route_12. The sustained
power fell from 59.22 to 44.47 mW between the two sign-off runs; the
cause was not looked into. ``make signoff`` did not run as one command.
