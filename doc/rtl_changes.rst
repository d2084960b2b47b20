.. ==============================================================
.. rtl_changes.rst: RTL changes after the freeze
.. ==============================================================

=========================
RTL changes after freeze
=========================

1 Freeze
========

The RTL was frozen at commit 4131041. Each later change under ``rtl/``
is listed below with the report, review or failing test that gave its
reason, and with what was checked. The marker specification describes
the design as changed.

2 Changes
=========

The reasons for changes 1 to 3 come from the first full pass of the top
(run tvm_top_final_01), the reason for change 4 from the global route
of run tvm_top_route_04 with its clock tree built. Change 5 follows from
the placement trials A2 and A6 of run record tvm_top_place_06,
change 6 from the sign-off bench at 12 tiles (run h12_bench), and
change 7 from the global route of the 12-tile top (run
tvm_top_route_09), and change 8 from the ECO repair pass on the routed
and extracted 12-tile top (run tvm_top_route_11, flow of commit
de4bba4). Timing figures are read at SS. The changes are listed below.

===  ======================  ===================================  ==========================================
No.  Files                   Change                               Reason
===  ======================  ===================================  ==========================================
1    tvm_intake.sv           Valid and eligible bits of each      ``build/tvm_top/reports/asap7/tvm_top/``
                             issue-queue position are registers   ``base/6_final_setup.rpt``: worst setup
                             loaded from the next state of the    path u_intake.queue_occupancy[4] to
                             order, and the register block reads  u_xbar.bus_data[0][68], -198.9 ps.
                             a copy of the queue count.           ``5_route_grt_setup.rpt`` in the same
                             The held flag is kept only inside    folder gives the same path at -135.6 ps.
                             the eligible bit.                    The sign-off's func SS timing
                                                                  (``build/signoff/tvm_top/timing/func/``
                                                                  ``SS/sta.tsv``) starts 1,399 of the
                                                                  1,845 failing endpoints at the count.
2    tvm_drain.sv,           The tiles' drop counts are summed    ``build/signoff/tvm_top/timing/func/SS/``
     tvm_regs.sv,            at each drain station and carried    ``sta.tsv``: four endpoints of
     tvm_top.sv              east, and the register block         u_regs.segment_drop fail setup, worst
                             samples the last station's sum.      -105.0 ps from g_tile[5] stat_drop[0].
3    tvm_reset_sync.sv       Keep attribute on the synchronizer   The sign-off of run tvm_top_final_01
                             flops, so that synthesis keeps both  failed its crossings check on
                             rst_n synchronizers.                 u_core_reset_sync, which synthesis had
                                                                  merged into u_east_reset_sync (run
                                                                  record of tvm_top_final_01, section
                                                                  Sign-off).
4    tvm_intake.sv           The issue scan reaches the head's    ``build/tvm_top/reports/asap7/tvm_top/``
                             clock-gate enable through the room   ``base/5_route_grt_setup.rpt`` of run
                             check alone, and the head's data     tvm_top_route_04: u_intake.order_eligible
                             select no longer depends on it. The  [3] to the enable of the head's clock
                             eligible bits get equal copies for   gate, -155.1 ps, and u_intake.
                             each dispatch slot's scan and for    order_eligible to u_xbar.bus_data[0],
                             the room check.                      -137.4 ps (run record of
                                                                  tvm_top_route_04, section Timing).
5    tvm_top.sv              NUM_TILES defaults to 12 in place    Run record tvm_top_place_06, trial A2:
                             of 14. The spine grows from 60 to    the 14-tile top, placed at density 0.40
                             89.1 um within the die-area goal     and routed globally on M2 to M7,
                             (marker specification, section       overflowed on 75,139 edges (M2 31,564,
                             4.2).                                M4 24,910, M6 11,743). Trial A6, 12
                                                                  tiles on the 89.1 um spine, overflowed
                                                                  on 1 edge of M2, setup +23.9 ps after
                                                                  placement with ideal clocks.
6    tvm_intake.sv           The four payload columns hold 7, 7,  Sign-off run h12_bench, bench run
                             8 and 10 slots in place of 8 each,   ``test=workload,case=sustained``:
                             32 in all (marker specification,     "FIGURE quads_per_cycle 3.998",
                             section 3.1.1).                      "refused beat at cycle 1951 of the
                                                                  stream", with column 3 full.
7    tvm_intake.sv,          A dispatch select register holds     Run record tvm_top_route_09, section
     tvm_xbar.sv,            the valid bit, tile and one-hot      Worst path: after global-route repair
     tvm_top.sv              payload slot select of each          with a full global route, setup is
                             dispatch slot, and the payload       -50.4 ps from u_intake.lane_eligible
                             multiplexer reads through it in the  to u_xbar.bus_data[0], with about
                             next cycle (marker specification,    960 ps of data path. Within the cycle
                             section 3.1.2). The wake of each     the path can lose the slot select
                             segment moves one stage later, and   stage only if the payload multiplexer
                             pending_tiles is removed.            reads a registered one-hot select.
8    tvm_drain.sv            Each tile's stat_drop count is       Run tvm_top_route_11 after the ECO repair
                             registered once (tile_drop) before   pass, ``build/tvm_top/reports/asap7/``
                             its station adds it, and every drop  ``tvm_top/base/5_4_eco_setup.rpt``: worst
                             count reaches DROP_BLOCKS one edge   setup -37.3 ps from g_tile[0].u_tile/
                             later (marker specification,         stat_drop[1] to u_drain.drop_sum[0][6],
                             section 3.4.1).                      second -22.8 ps to drop_sum[0][4] on the
                                                                  same path. The tile output arrives
                                                                  479.1 ps after the tile's clk pin (clock
                                                                  at 547.3 ps), and the adder and wire
                                                                  take about 690 ps. Four endpoints fail,
                                                                  TNS -73.8 ps.
===  ======================  ===================================  ==========================================

The queue count and its copy carry the keep attribute as well, because
synthesis merges equal registers.

Change 4 adds only copies of existing state. Each copy is loaded with the
same next state as order_eligible and carries the keep attribute, as does
order_eligible itself. All outputs are therefore unchanged in every
cycle. The copies are listed below.

==================  ======  ===========================================
Register            Bits    Read by
==================  ======  ===========================================
lane_eligible[n]    4 x 16  The scan and select of dispatch slot n
room_eligible       16      The issued count of the room check and of
                            the queue count
==================  ======  ===========================================

The rest of change 4 rewrites logic into equivalent functions. The
head's load enable is the OR of head_from_input and the former spare
load, written out in terms of the stage handshakes. The issued count
therefore enters it only through the room check. With two beats held the
head can only load from the spare, and the data select is therefore
skid_count equal to 2. The room check compares the room needed with each
of its four thresholds (17 to 20) instead of using one case statement. A
one-hot copy of each entry's payload slot was not added, because the
slot compare is decoded from registers while the scan runs and is
therefore off the path.

Change 5 alters only the default of the parameter, because all units
are written for any NUM_TILES. The statement of work accepts 12 to 16
tiles, and 12 is the largest count whose spine routes the top's wiring
on M2 to M7 within the die-area goal (marker specification, section 8).
The crossbar and the drain lose their fourth segment, which at 14 tiles
held tiles 12 and 13. What changes at the ports is listed below.

=====================================  ============  ============
Behaviour                              14 tiles      12 tiles
=====================================  ============  ============
Scan chains (SC)                       208           184
CONFIG[4:0]                            14            12
Windows open at once                   14            12
Latency, farthest / nearest tile       16 / 13       15 / 13
Edges from stat_drop to DROP_BLOCKS    3 to 6        3 to 5
=====================================  ============  ============

Change 6 follows from the order in which the entries of a window leave.
Because the entries of one tile issue in stream order, the entry from
slot 3 of a one-window beat leaves three cycles after the entry from
slot 0, and column 3 holds its entries longest. In the failing run
column 3 held 8 entries and the other columns 4 each in the cycle before
the refused beat. The four column-3 entries that issued in that cycle
freed their slots only on the edge, and the beat in the resolve stage
waited one cycle. Slot i of a beat still goes only into column i, into
its lowest free slot, and a slot is still freed on the edge on which its
entry issues. Only the sizes of the columns and the numbering of the
slots (column base plus row in place of 4 x row plus column) change.

The sizes come from a study of the sustained case over many generator
seeds. The intake was simulated alone with the testbench's stimulus
timing, which gave the same refused cycles as the full testbench in all
200 runs that both simulated (40 seeds of five versions of the intake).
The sustained case was generated for the committed seed (0x5A17) and
seeds 1 to 39, and for seeds 1000 to 1199, at 12 and at 14 tiles. The
results over the first 40 seeds are listed below. The peaks are the most
payload slots that a column held at the start of a cycle.

==========================  ========  ===========  ==========  ============
Columns                     Tiles     Runs at      Stall       Peak slots
                                      4.000        cycles      per column
==========================  ========  ===========  ==========  ============
8, 8, 8, 8 (before)         12        27 of 40     14          5 6 7 8
8, 8, 8, 8 (before)         14        36 of 40     4           5 6 7 8
7, 7, 8, 10                 12        38 of 40     2           5 6 7 8
7, 7, 8, 10                 14        40 of 40     0           5 6 7 8
==========================  ========  ===========  ==========  ============

Over the 200 further seeds, the columns of 8 ran at 4.000 in 163 runs at
12 tiles and 180 at 14, and the changed columns in 197 and 199. No column
was full in any run with the changed sizes, and each column peaked at
least one slot below its size.

The two stalls left at 12 tiles (seeds 12 and 17, stream cycles 1835 and
1885) come from the queue and not from the payload, as do the six left
over all 480 runs (five at 12 tiles, one at 14). The queue then holds its
16 entries but only three different tiles, because whole-window beats of
two windows arrived four beats apart while older entries of other tiles
held the issue. Three entries issue, and the four entries of the append
register do not fit. None of the payload changes below removes them. A
trial with 17 queue positions and the changed columns ran all 480 runs
at 4.000, with the columns at most 6, 6, 7 and 8 full. The same trial
with columns of 6, 7, 9 and 10 filled column 0 in five runs, and column
0 therefore has two slots above its peak.

The other candidates are compared below. Cells and flops are from the
intake alone, synthesized by Yosys and ABC with the PDK's LVT SS cells
at 12 tiles. Each candidate other than the unchanged columns ran the 40
seeds with the same two queue stalls at 12 tiles and none at 14.

==========================  ======  ======  ==========================================
Candidate                   Cells   Flops   Cost on the paths
==========================  ======  ======  ==========================================
Columns of 8 (before)       39,711  6,945   None
Columns of 9                42,733  7,505   36:1 payload select and a 6-bit slot tag
                                            on the dispatch path
Columns of 10               45,800  8,045   40:1 payload select and a 6-bit slot tag
                                            on the dispatch path
Slots issued in the cycle   39,739  6,945   The issue scan from lane_eligible into
counted as free                             the room check, resolve_go and the write
                                            enables of the payload
Slot i into column i plus   42,447  6,956   A 4:1 select of each slot into the
the beat count, modulo 4                    resolve stage, from registers
7, 7, 8 and 10 slots        39,798  6,947   None
==========================  ======  ======  ==========================================

Change 7 splits the dispatch path of the run record, whose parts are
listed below, at the one-hot slot select.

===================================================  ==========  =========
Part                                                 Delay (ps)  Cycle
===================================================  ==========  =========
Clock to output of lane_eligible                     72          Issue
lane_eligible to lane_select (thermometer scan)      280         Issue
lane_select fanout                                   89          Issue
lane_slot (entry to payload slot select)             140         Issue
Clock to output of dispatch_slot                     about 72    Read
Broadcast of the slot select to 134 payload bits     146         Read
32-to-1 AND-OR payload multiplexer                   231         Read
===================================================  ==========  =========

The issue cycle then holds about 580 ps into dispatch_slot and the read
cycle about 450 ps into u_xbar.bus_data[0], before setup and the clock
arrivals. Both figures are sums of the parts of the old path and were not
timed on a netlist.

The payload multiplexer reads a slot in the cycle after the slot was
freed. For an entry issued on edge t + 1, slot_used drops the entry's slot
on that edge, and the slot can be written again on edge t + 2 at the
earliest. Each column writes its lowest slot that slot_used shows free,
with enables formed from slot_used and the resolve stage's registers
alone. The slot was still marked used in the cycle that ends on edge
t + 1, so it can be neither written nor taken on that edge. On edge
t + 2 the dispatch register takes the payload that was written before
the entry issued, whether or not the slot is written on that edge.

The issue still takes the entry out of the order on edge t + 1. The
order's positions, the room check with its issued count, the older
counts and first flags, tile_pending and slot_used therefore change on
the same edges as before the change. drain_busy is still set on the
issue edge of a close, which now reaches its tile one cycle later. The
tile's swap, its drain job and the last record, whose report clears the
bit, all follow the close, so the bit stays set over the whole drain and
the held condition is unchanged.

The tiles' wake moves with the bus. The wake of each segment is
registered from the stage before its bus register, which is now the
dispatch select register for segment 1 and the issue itself for segment
0. Segment 0 takes the per-tile issue mask issue_tiles, segment 1 the
valid bits and tiles of the dispatch select register, and segment 2 the
bus register of segment 0, as before. The per-tile queue flags
pending_tiles, which segment 0 used while it had no earlier stage, are
removed. With them in_wake of tiles 0 to 3 was high while the queue held
an entry of the tile, which ends on the issue edge and is therefore one
cycle too early for the delayed bus.

Change 8 moves the station's adder out of the cycle in which a count
leaves its tile. Each station added the counts of its four tiles and the
sum from the west in that cycle, behind the tile's output delay and the
wire from the tile to the station. The count registers take the counts
first, and the station adds them in the next cycle. Like the sums, the
registers have no reset, and the chain still clears within the minimum
reset (marker specification, section 3.4.1). The failing endpoints of the
report are listed below. Change 8 addresses the two bits of drop_sum[0]
alone.

==========================================  =======================  ===========
Startpoint                                  Endpoint                 Slack (ps)
==========================================  =======================  ===========
g_tile[0].u_tile/stat_drop[1]               u_drain.drop_sum[0][6]   -37.3
g_tile[0].u_tile/stat_drop[1]               u_drain.drop_sum[0][4]   -22.8
u_xbar.bus_valid[0][1]                      g_tile[0].u_tile/        -6.9
                                            in_data[3]
u_intake.prior_open[2]                      ``_89827_/ENA`` (ICG)    -6.7
==========================================  =======================  ===========

The TNS of -73.8 ps is that of ``5_4_eco_summary.txt`` in the same
folder. A third repair pass on the same database (``5_5_eco_setup.rpt``)
left -14.6 ps on drop_sum[0][6], -0.5 ps on drop_sum[0][4] and -0.7 ps
on the clock-gate enable, since threshold swaps and sizing cannot shorten
the adder and the wire from tile 0 any further. The endpoints outside the
drop statistics are left to the flow.

3 Latency
=========

None of the changes adds a cycle to the quad path. At 14 tiles ``make
check-latency`` (run as its script) gives 16 edges for the farthest tiles
(12 and 13) and 13 for the nearest. These are the figures from before the
changes, and they hold after change 4. Because the limit is 16, the
dispatch could not be given a separate pipeline stage, and change 1 takes
the count out of the path instead. DROP_BLOCKS now follows a tile's count
by 3 to 6 edges at 14 tiles (marker specification, section 3.4.1), where
it followed by 3.

Change 5 removes a segment, and with it one cycle from the farthest
tiles. ``checks/check_latency.py`` at 12 tiles, on the RTL of commit
3ae5c08, gives 15 edges for tiles 8 to 11, 14 for tiles 4 to 7 and 13
for tiles 0 to 3. DROP_BLOCKS follows a tile's count by 3 to 5 edges.

Change 6 adds no stage and no cycle. ``checks/check_latency.py`` at 12
tiles, on the RTL as changed, gives 15 edges for the farthest tiles and
13 for the nearest.

Change 7 adds one cycle to the quad path of every tile. ``make
check-latency`` at 12 tiles, on the RTL as changed, gives 16 edges for
tiles 8 to 11, 15 for tiles 4 to 7 and 14 for tiles 0 to 3. The
farthest tiles set on the edge of the limit of 16. A fourth segment, at
13 to 16 tiles, would need 17 edges, and the design is therefore limited
to 12 tiles while the register is kept. The check tests each tile
against the limit alone and encodes no expected edge, so it was not
changed. What changes at the ports is listed below.

=====================================  ============  ============
Behaviour                              Before        After
=====================================  ============  ============
Latency, farthest / nearest tile       15 / 13       16 / 14
Tile counts within the latency limit   12 to 16      12
=====================================  ============  ============

Change 8 adds no cycle to the quad path. Every drop count reaches
DROP_BLOCKS one edge later, 4 to 6 edges after it leaves its tile in
place of 3 to 5 (marker specification, section 3.4.1).

4 Size and timing
=================

The top was synthesized with the project's script on the RTL before and
after the changes. The figures are compared below.

==========================  ============  ============
Figure                      Before        After
==========================  ============  ============
Cells                       55,854        55,005
Flops                       11,329        11,358
Logic cells                 50,430        49,721
rst_n synchronizers         1             2
==========================  ============  ============

The changes add 29 flops and a few dozen gates. The rest of the
difference is ABC's mapping, which moved by a few hundred cells between
trial syntheses of nearly equal RTL. The margin below 50,000 logic cells
is therefore not a saving of the design.

The changed RTL was placed with the working tree's flow at commit
a87ebaa (density 0.40, three threads). Both placements are timed for
setup at SS with ideal clocks and placement parasitics. The placement is
compared below with trial a of run tvm_top_place_04, which placed the
frozen RTL at the same density with the flow of commit 2e9952b.

==================================  ==========  ==========
Figure                              Before      After
==================================  ==========  ==========
WNS (ps)                            -138.9      -21.4
TNS (ns)                            -102.2      -0.62
==================================  ==========  ==========

The worst path still runs from the issue scan through the 32:1 payload
select into u_xbar.bus_data[0], now from u_intake.order_eligible[4]::

    u_intake.order_eligible[4]$_SDFF_PN0_/QN       67.3
    _66759_/Y (NOR3x1, payload slot decode)       537.7
    place20751/Y (end of the select's fanout)     784.6
    u_xbar.bus_data[0][106]$_DFFE_PP_/D           slack -21.4

The select's fanout to the 134 bits of each payload slot takes about
250 ps of it. The trial's global route was stopped from outside before it
finished, and the trial was not taken to clock trees or routing. On this
path the first full pass lost another 61 ps to clock skew (launch at
750.2 ps, capture at 663.8 ps, 25.6 ps of pessimism removed), and the
path is therefore not shown to close.

Change 4 was judged on the top's netlist from the project's synthesis
(``make top-synth``) of the RTL before and after it, timed in OpenSTA at
SS with ideal clocks and no wires (the PDK's SS Liberty files, the
tile's SS view and the functional constraints). Levels count all cells
from the launching flop to the endpoint, buffers included, and the
arrival is at the endpoint's pin. The cones that failed in run
tvm_top_route_04 are compared below by their worst path.

=======================================  =======  =======  ============  ============
Cone                                     Levels   Levels   Arrival (ps)  Arrival (ps)
                                         before   after    before        after
=======================================  =======  =======  ============  ============
Eligible bits to the head's clock gate   22       12       667.6         521.7
Eligible bits to u_intake.head_slot      24       none     734.3         none
Eligible bits to u_xbar.bus_data[0]      19       19       742.5         744.4
Eligible bits to order_eligible          21       22       754.8         767.0
Eligible bits to order_older             20       20       721.5         726.4
Eligible bits to order_first             20       20       722.6         740.6
Eligible bits to slot_used               15       17       735.0         731.3
bound_tiles to table_obj                 20       20       726.6         740.6
append_tile to tile_pending              14       14       630.5         584.7
=======================================  =======  =======  ============  ============

The head's clock-gate enable is 146 ps earlier, and its setup check at the
gate (41.8 ps in the Liberty) leaves 410.3 ps of slack, from 262.9. The
head's data has no path from the eligible bits. The dispatch cone did not
get shallower. Its worst path still spends about 190 ps in buffers, for the
fanout of each select to 32 payload slots and of each slot select to 134
bits, and ABC mapped it at 737.7 to 763.7 ps over three versions of the
changed RTL that differ only in text. That spread is larger than what the
copies save. A trial with two copies of each dispatch slot's eligible bits,
one for each half of the payload, cut the slot select's fanout to two
buffers, but ABC mapped the scan deeper (780.4 ps, about 2,200 more cells),
and the trial was not kept. The other cones moved by -46 to +18 ps, within
the same spread.

Change 4 changes the size as follows.

==========================  ============  ============
Figure                      Before        After
==========================  ============  ============
Cells                       55,005        55,633
Flops                       11,358        11,438
Clock gates                 105           105
==========================  ============  ============

Change 5 changes the top's size as follows, from the synthesis of run
record tvm_top_place_06. Most of the 806 flops removed are the fourth
bus register of the crossbar (4 x 139 bits) and the state that the top
kept for tiles 12 and 13 and for the fourth drain segment.

==========================  ============  ============
Figure                      14 tiles      12 tiles
==========================  ============  ============
Cells                       55,633        52,365
Flops                       11,438        10,632
==========================  ============  ============

Change 6 keeps the 32 payload slots, the 5-bit slot tag, the 32:1
payload select and the registered write enables. The columns' free
searches are 7, 7, 8 and 10 slots long in place of 8, and each feeds
resolve_go and the write enables through the same logic as before. The
intake alone maps to 39,798 cells and 6,947 flops, from 39,711 and
6,945 (section 2), which is within the spread of ABC's mapping. The top
was not synthesized or placed with change 6.

Change 7 adds 4 x (1 + 4 + 32) = 148 flops to the intake and four wake
flops for segment 0 to the crossbar, and removes the twelve 5-bit OR
reductions of pending_tiles. The intake alone was synthesized as for
change 6 (Yosys and ABC with the PDK's LVT SS cells) and timed in
OpenSTA at SS with ideal clocks, no wires and its outputs constrained at
the ports. The results are compared below.

==========================================  ============  ============
Figure                                      Before        After
==========================================  ============  ============
Cells                                       39,798        40,211
Flops                                       6,947         7,095
Area (um2)                                  6,220.5       6,300.7
lane_eligible to issue_data (ps)            1,067.9       none
lane_eligible to dispatch_slot (ps)         none          560.2
dispatch_slot to issue_data (ps)            none          366.9
Worst path from lane_eligible (ps)          1,067.9       605.7
==========================================  ============  ============

The worst path from lane_eligible now ends at slot_used, through the
slot select and the freed-slot mask, and it has about 390 ps of slack in
this timing. On the top (run tvm_top_route_10, the flow of run
tvm_top_route_09 on the RTL of change 7 before its assertion was added),
setup at SS was +72.1 ps after placement with ideal clocks (+8.8 ps
before), and -36.0 ps with TNS -143 ps after global-route repair (-50.4
ps and -3,173 ps before). The dispatch path no longer appears among the
worst paths.

Change 8 adds 12 x 5 = 60 flops to the drain, without reset or enable,
and no logic. Synthesis of the top with it (the flow's synthesis stage
of commit f60cf86, outside the build folder) gives 10,846 flops against
10,786 before, and 52,694 cells. The top was not placed or timed with
change 8.

5 Verification
==============

The testbench passed unchanged after changes 1 to 3, since no latency
or behaviour at the ports changed. The runs are listed below.

===============================================  ============================================
Run                                              Result
===============================================  ============================================
``signoff run signoff/tvm_top.toml --only``      lock, design, bench (15 of 15) and coverage
``lock,design,bench,mutants,coverage``           (100% lines and branches) pass. Mutants 90%
                                                 (27 of 30) and 85% of control (17 of 20)
``signoff run signoff/tvm_tile.toml --only``     lock, design and bench (14 of 14) pass
``lock,design,bench``
``checks/check_latency.py`` (check-latency)      farthest 16, nearest 13 edges
``checks/check_xstate.py`` (check-xstate)        no unknown control output after reset
===============================================  ============================================

The two checks were run as their scripts, with their outputs outside
``build/``. The intake before and after change 1 was also simulated side
by side for 2,000,000 cycles of random beats, commands and drain reports,
with resets, and all outputs agreed in every cycle. Gate-level
simulation, equivalence, crossings and timing of a routed top were not
run on the changed RTL.

Change 4 was verified with the runs below, on the RTL as changed.

===============================================  ============================================
Run                                              Result
===============================================  ============================================
``signoff run signoff/tvm_top.toml --only``      lock, design, bench (15 of 15) and coverage
``lock,design,bench,mutants,coverage``           (100% lines and branches) pass. Mutants 87%
                                                 (26 of 30) and 90% of control (18 of 20)
``checks/check_latency.py`` (check-latency)      farthest 16, nearest 13 edges
``checks/check_xstate.py`` (check-xstate)        no unknown control output after reset
Intake before and after, side by side            2,000,000 cycles, all outputs equal in
                                                 every cycle
===============================================  ============================================

The side-by-side simulation drives both versions of the intake with random
beats of all four kinds over 2 to 24 objects, drain reports and resets, in
phases of changing load. The queue holds at least 15 of its 16 entries in
about a third of the cycles, which exercises the room check and the stalls
behind it. With one room threshold deliberately set off by one, the same
simulation disagreed in 386,005 of 400,000 cycles. Gate-level simulation,
equivalence, crossings and timing of a placed or routed top were not run on
change 4.

The mutants are drawn from the text of each expression, and change 4
therefore moved the draw in the intake. Of the whole-design draw, four
mutants survived: bit 2 of position_older stuck at 0 in the intake, the test
enable of a tile's root clock gate inverted, a lane's reset condition stuck
at 0, and bit 1 of a bitmap word of tile 8 stuck at 0, whose proof stopped
undecided at its time limit. The two control survivors invert the drop-count
term of a tile's busy flag.

Each survivor was then traced to its cell in the mutated netlist and
checked against the specification with monitors on the unchanged
testbench and twelve heavier runs (mixed traffic at six seeds with
fourteen rotations, and resets under mixed traffic). None can be killed by
a testbench that stays within the interface, and the sign-off's design
check allows its testbench nothing else (bench/inside). The two that change
only power are killed instead by the project check ``make check-root-gate``
(``checks/check_root_gate.py``), beside the sign-off.

The check builds the unchanged testbench on the RTL of design.json at 14
tiles, with the probe of ``checks/root_gate_probe.sv`` bound into it. The
probe reads the ENA and GCLK pins of each tile's root gate cell, the ports
and the state of the testbench. The quiet point is the later of the last
record taken at the output and the last clk edge with rst_n low. The rules
below follow the marker specification, section 6.

* A tile without a bound window has its gate enable low, and no gated
  clock edge later than 10 clk edges after the quiet point.
* A tile with a bound window has its gate enable high.
* From the ninth clk edge of a core reset on, every gate enable is high.

The 10 edges are the eight in which the core reset leaves the deepest tile
(marker specification, section 2.2), one for the registered enable and one
for the gate cell's latch. A record reaches the output only after its tile
has sent it, and the same bound therefore covers the end of a drain.

The first two rules are checked at each of the testbench's own APB reads
that ends at least 20 edges after the quiet point with no stimulus, no
background APB traffic and no expected record pending, and once more at
the end of each run, which in the workload run is the end of its idle
tail. The bound tiles are those of the last STATUS read that shows no
queue or drain work, or none after a core reset. Between an accepted beat
and the next such STATUS read no check is made. The runs are the register
test, the workload with its idle tail, and the two reset and two
reset-crossing runs of design.json. A run fails the check when it checks
no idle tile or no reset edge, or does not check its end. A bench
failure, a missing file, a time-out or an unparsed line also fails it.
``CHECK_RTL_OVERRIDE`` simulates mutated copies in place of the RTL files
of the same names.

The results of ``make check-root-gate`` on the RTL of commit 4fdcdcd, and
on hand-made mutants of it, are listed below. Each failure prints a line
per tile and check, of which one is quoted.

===========================================  ==============================================
RTL                                          Result
===========================================  ==============================================
As committed                                 Pass, 543 checks in six runs, no violation,
                                             latest gated edge 8 edges after the quiet
                                             point (after a core reset), 4 min 49 s with
                                             a build of 284 s
Test enable inverted at tile 6's gate        Fail in all six runs, 533 violations: "tile 6
(copy of tvm_top.sv)                         gated edge at 4896.500 ns, 2655 edges after
                                             the quiet point at 2241.500 ns, limit 10"
Drop-count term of the busy flag inverted    Fail in all six runs, 7,462 violations: "tile
in every tile (copy of tvm_tile.sv)          0 enable 1 with the tile idle since 2241.500
                                             ns"
Drop-count term of the busy flag inverted    Fail in all six runs, 533 violations: "tile
in tile 12 alone (copies of tvm_tile.sv      12 enable 1 with the tile idle since 2241.500
and tvm_top.sv)                              ns"
Test enable inverted at every tile's gate    Fail in all six runs, 7,462 violations: "tile
(copy of tvm_clock_gate.sv)                  0 gated edge at 4896.500 ns, 2655 edges after
                                             the quiet point at 2241.500 ns, limit 10"
Reset term removed from the gate enable      Fail in all six runs, 137,852 violations:
(copy of tvm_tile.sv)                        "tile 0 enable 0 in edge 9 of core reset"
===========================================  ==============================================

The sign-off figure stays 26 of 30, because its testbench may not
reach inside the design and the sign-off counts no other check. The
survivors of its draw are listed below, with the reason that no sign-off
run sees each and the check that kills it, where there is one.

=====================================  ==============================================
Survivor                               Reason no sign-off run sees it
=====================================  ==============================================
position_older bit 2 stuck at 0        Equivalent. The mutated term is for queue
                                       position 2, where an entry has at most two
                                       older entries of its tile, and bit 2 is
                                       therefore never set (16,800 loads, none
                                       above 2).
Tile root gate test enable inverted    Power only. The gate then never stops the
                                       tile's clock, and scan_en drives nothing else.
                                       Killed by ``make check-root-gate`` (tile 6
                                       still clocked 2,655 edges after the quiet
                                       point).
Lane set1_valid reset stuck at 0       Equivalent for a legal reset. The flop clears
                                       on the second gated edge, and the minimum
                                       reset is 48 periods (Interface, section 9).
Bitmap word 31 bit 1 stuck at 0        Equivalent. Word 31 is never set (Interface,
                                       section 5). The proof stopped at its limit.
Busy flag drop-count term inverted     Power only. A non-zero drop count always
(two, control)                         comes with another busy term true, and the
                                       flag therefore stays high and the clock
                                       keeps running.
                                       Killed by ``make check-root-gate`` (tile 12's
                                       enable high with the tile idle).
=====================================  ==============================================

The top's figure of 26 of 30 equals the limit, and a later draw can
therefore fail it without a change in the tests. The drop-count term of
the tile's busy flag (rtl/tvm_tile.sv) never changes the flag. It is left
in place, because a change to the RTL after the freeze needs a reason from
a report, a review or a failing test, and a term without effect on the
flag gives none.

Change 5 was checked at 12 tiles with the runs below, on the RTL of
commit 3ae5c08. Both checks were run as their scripts, with their
outputs outside ``build/``.

===============================================  ============================================
Run                                              Result
===============================================  ============================================
``checks/check_latency.py`` (check-latency)      farthest 15 edges (tiles 8 to 11), nearest
                                                 13 (tiles 0 to 3), pass
``checks/check_xstate.py`` (check-xstate)        no unknown control output after reset
===============================================  ============================================

Because change 5 changes what is seen at the ports, the testbench, the
model, the test cases and the project's checks move to 12 tiles with it.
At 12 tiles, on the RTL of commit d2f5e50 (change 6), the sign-off's
bench passes its 11 runs at 4.000 quads per cycle, mutants reach 90%
and coverage 100% of lines and branches. Gate-level simulation,
equivalence and crossings have not yet been run at 12 tiles.

Change 6 was verified with the runs below, on the RTL as changed at 12
tiles. The two checks were run as their scripts, with their outputs in
``build/checks/``.

===============================================  ============================================
Run                                              Result
===============================================  ============================================
``signoff run signoff/tvm_top.toml --only``      lock, design, bench (15 of 15) and coverage
``lock,design,bench,mutants,coverage``           (100% of 1,008 lines and 318 branches) pass.
(run h12_slots)                                  Mutants 90% (27 of 30) and 100% of control
                                                 (20 of 20), bench_quads_per_cycle 4.000
``checks/check_latency.py`` (check-latency)      farthest 15, nearest 13 edges
``checks/check_xstate.py`` (check-xstate)        no unknown control output after reset
``checks/check_root_gate.py`` (check-root-gate)  pass, no violation, latest gated edge 7
                                                 edges after the quiet point
Testbench workload on 40 seeds of the            4.000 in 38 of 40 at 12 tiles (seeds 12 and
sustained case, 12 and 14 tiles                  17 at 3.998, queue full) and 40 of 40 at 14.
                                                 Refused cycles equal to the intake alone
===============================================  ============================================

The three surviving mutants are those listed in section 5 for change 4
(bit 2 of position_older, a tile's root gate test enable and a lane's
reset condition). Gate-level simulation, equivalence, crossings and the
timing of a placed or routed top were not run on change 6.

Change 7 was verified with the runs below, on the RTL as changed at 12
tiles. The sign-off run's lock check had no locked copy to compare with
and gave N/A. The limits files are those of the commit.

===============================================  ============================================
Run                                              Result
===============================================  ============================================
``signoff run signoff/tvm_top.toml --only``      design, bench (15 of 15) and coverage (100%
``lock,design,bench,coverage,mutants``           of 1,022 lines and 322 branches) pass, lock
(run select)                                     N/A. Mutants 90% (27 of 30) and 100% of
                                                 control (20 of 20). bench_quads_per_cycle
                                                 and bench_min_quads_per_cycle 4.000
``make check-latency``                           farthest 16 edges (tiles 8 to 11), nearest
                                                 14 (tiles 0 to 3), pass
``make check-xstate``                            0 unknowns, 2 records, pass
``make check-root-gate``                         pass, 543 checks in six runs, no violation,
                                                 latest gated edge 7 edges after the quiet
                                                 point
Testbench workload on 240 seeds of the           235 of 240 at 4.000 before and after. The
sustained case, 12 tiles                         same five seeds (12, 17, 1040, 1045 and
                                                 1099) refuse one beat at the same stream
                                                 cycle, and the intake alone refuses the
                                                 same cycles
===============================================  ============================================

The seeds are those of section 2 for change 6 (0x5A17, 1 to 39 and 1000
to 1199). Both versions of the RTL ran the unchanged testbench, and
every run other than the five took 4.000 quads per cycle and ended one
cycle later after the change (FIGURE cycles), which is the added stage.

The testbench does not see a wake that comes one cycle early. With
change 7 and the wake of the commit before it (segment 0 from
pending_tiles, segment 1 from issue_tiles), all 11 runs of design.json
pass, because the tile's busy_q keeps its root gate open for one edge
after wake_q. The tile then takes the slot, but by its gate logic the
next edge of an idle tile is gated and the slot waits a cycle in the
input register, which the tile port definition (section 2) does not
allow. This follows from the RTL and was not simulated. A wake one cycle
late fails all 11 runs, with opens lost at idle tiles. The exact cycle
of the wake of change 7 therefore rests on the derivation in section 2.

The three surviving mutants are those of change 6. Gate-level
simulation, equivalence, crossings and the timing of a placed or routed
top were not run on change 7.

Change 8 was verified with the runs below, on the RTL as changed at 12
tiles. The limits files are those of the commit.

===============================================  ============================================
Run                                              Result
===============================================  ============================================
``signoff run signoff/tvm_top.toml --only``      lock (2 of 2), design (14 of 14), bench (15
``lock,design,bench,coverage,mutants``           of 15) and coverage (100% of 1,024 lines and
(run drop_signoff)                               322 branches) pass. Mutants 90% (27 of 30)
                                                 and 100% of control (20 of 20).
                                                 bench_quads_per_cycle and
                                                 bench_min_quads_per_cycle 4.000
``make check-latency``                           farthest 16 edges (tiles 8 to 11), nearest
                                                 14 (tiles 0 to 3), pass
``make check-xstate``                            0 unknowns, 2 records, pass
``make check-root-gate``                         pass, 543 checks in six runs, no violation,
                                                 latest gated edge 7 edges after the quiet
                                                 point
tvm_drain alone in Icarus (a scratch bench,      drop_count 4, 3 and 2 edges after the count
not kept), one count of 7 from tiles 0, 4 and    leaves its tile, and with the sample and the
8 in turn                                        counter 6, 5 and 4 edges to DROP_BLOCKS
===============================================  ============================================

Every bench run checks DROP_BLOCKS against its expected count once the
output is quiet, and none checks the edge on which a count arrives. The
testbench therefore passed unchanged. No mutant of the draw fell on the
count registers, and the three survivors are those of change 6.
Gate-level simulation, equivalence, crossings and the timing of a placed
or routed top were not run on change 8.
