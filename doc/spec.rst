.. ==============================================================
.. spec.rst: specification of the Niaouli-TVM marker
.. ==============================================================

==================================
Niaouli-TVM marker specification
==================================

1 Design
========

Niaouli-TVM is the texel-space visibility marker of an object-space-shading
GPU, one per shader engine. It takes the visible 2x2 pixel quads from the
resolve unit, finds for each quad its mip level and the 8x8-texel blocks
that the bilinear footprints of its covered pixels touch, and marks those
blocks in an occupancy bitmap kept for each open texture window. When a
window is closed, its bitmap is drained as 64-bit shading-work records
while its tile fills the other bank.

The ports, formats, arithmetic and registers that can be observed are
defined in the interface specification, and the ports of the hardened
tile in the tile port definition.

The design has two levels. The tile ``tvm_tile`` is hardened once and
placed NUM_TILES = 12 times (section 8). The top ``tvm_top`` holds the
intake, the crossbar, the drain arbiter and the register block in a
spine between two rows of tiles. The units are listed below with their
planned sizes in ASAP7 cells.

============  ==============================================  =====  =======
Module        Function                                        Level  Planned
============  ==============================================  =====  =======
tvm_intake    Skid buffer, window table, issue queue          top    7,500
tvm_xbar      Dispatch register, stations, tile select        top    8,000
tvm_drain     Drain arbiter, return bus, output queue         top    2,500
tvm_regs      APB3 register block and its crossings           top    1,500
tvm_lod       Differences, squarers, log2, bias and level     tile   7,000
tvm_lane      Footprint of one pixel (four per tile)          tile   6,000
tvm_bitmap    Two banks of 32 x 16 bits, eight set ports      tile   10,000
tvm_tile      Input stage, bank control, root gate            tile   1,000
============  ==============================================  =====  =======

2 Clocks, resets and modes
==========================

2.1 Clocks and modes
--------------------

The two clocks are asynchronous to each other. Their targets are given
below.

=====  =====  ============  =============  ===========================
Clock  Port   Period, func  Period, shift  Uncertainty setup / hold
=====  =====  ============  =============  ===========================
clk    clk    1.0 ns        10 ns          30 ps / 8 ps
pclk   pclk   10 ns         10 ns          30 ps / 8 ps
=====  =====  ============  =============  ===========================

Setup is signed off at the SS corner (0.63 V, 100 C) and hold at SS and
FF, with 5% on-chip variation derates on cells and nets. Power and IR drop
use the TT corner. There are two modes. ``func`` is the main mode.
``shift`` holds scan_en at 1 by case analysis and runs both clocks at
10 ns. Capture is not a signed-off mode.

2.2 Resets
----------

Each clock domain has a separate active-low reset (rst_n for clk and
presetn for pclk). Each pin is sampled by two plain flops of its clock
(``tvm_reset_sync``), and the output of the second flop is the only source
of reset in that domain. Both edges of the reset are therefore
synchronous, and all registers with a reset see it on the same edge. An
asynchronously cleared synchronizer is not used, because a reset that
reached synchronous-reset registers through one could catch a transfer
half-launched, with the request flop set and some data flops cleared.
Clock gates in front of reset registers are held open while the reset is
asserted.

The core reset reaches each tile through a register pipeline along the
spine, one register at each station and one at each tile's select stage,
and the tile registers it once more. At 12 tiles the deepest tile enters
reset 7 clk edges after rst_n falls (2 synchronizer flops, 3 spine
registers, the select register and the tile's flop). The minimum reset
below allows 8 edges, which is the depth at 13 to 16 tiles with a fourth
spine register, and it therefore holds for all accepted tile counts. A
single edge in reset clears all registers, because all resets are
synchronous and all gates are open.

The minimum reset lengths follow from what each reset must clear, as
below.

=======  =========================================  ==========================
Reset    What it must reach                         Minimum low time
=======  =========================================  ==========================
rst_n    The deepest tile (8 clk edges at most),    4 pclk + 8 clk periods,
         and the pclk side, which must see the      48 clk periods at the
         core reset through two pclk flops to end   nominal clocks
         an access in flight
presetn  The two pclk synchronizer flops and the    4 pclk periods
         request flop, with one period of margin
=======  =========================================  ==========================

The pclk side must see each core reset, because after its reset the core
ignores a request that is already high. A core reset that the pclk side
missed would leave an access waiting for an acknowledge that never comes.
Sampling a level through two flops needs it to last longer than one pclk
period plus the setup window, and four periods leave margin for a pclk
slower than nominal by half.

2.3 Crossings
-------------

Each signal between clk and pclk crosses through ``tvm_sync`` (two flops)
as a level of a four-phase request and acknowledge, or as a qualified bus
that is stable while its request or acknowledge is high. The crossings are
listed below.

==============================  ============  ==================================
Signal                          Direction     Scheme
==============================  ============  ==================================
Access request                  pclk to clk   Two-flop synchronizer
Address, write data, write bit  pclk to clk   Held while the request is high
Acknowledge                     clk to pclk   Two-flop synchronizer
Read data, error bit            clk to pclk   Held while the acknowledge is high
Core reset state                clk to pclk   Two-flop synchronizer
rst_n, presetn                  pin           Two-flop reset synchronizer
==============================  ============  ==================================

Each crossing path is bounded in the constraints by set_max_delay of one
destination period, with no hold check, so that the qualified data always
settles before the synchronized request that qualifies it.

3 Data flow and pipeline
========================

3.1 Intake
----------

A two-beat skid buffer sits behind the registered quad_ready. Its head is
a fixed register, and the second entry takes the beat that arrives while
quad_ready falls. The window lookup is split into a compare stage and a
resolve stage, each one cycle long, and takes one beat per cycle in stream
order.

The compare stage works on the beat at the head of the skid buffer. The
object identifier of each slot is compared with the window table, with the
earlier slots of the same beat, and with the slots of the beat that the
resolve stage retires in the same cycle. Only the outcome is registered
for the resolve stage: for each slot, whether its object is open in the
table and the tile number, and the two match vectors.

The resolve stage applies the slots in stream order. A slot starts from
its table outcome. When it matched a slot of the previous beat, it takes
the state of that beat after the last matching slot instead, because the
table update of the previous beat lands on the same edge as the compare
results. When it matched an earlier slot of the same beat, it takes the
state after the last of them. The outcomes therefore match section 3.3 of
the interface specification. The four next free tiles after the
round-robin pointer are found in parallel from the registered table, and
the n-th open of a beat that succeeds takes the n-th of them. The lookup
therefore has no serial chain through the table.

The resolve stage retires its beat into the append register, where the
surviving slots wait one cycle with their tile, kind, payload slot and
rank. The free-tile search and the binding therefore end at a register,
and the queue append, with the age and held bits of the new entries,
starts from one. The split was made because the one-cycle path from the
table through the search, the binding and the append into the order
registers missed the period at SS by 169 ps after placement (run
tvm_top_place_02).

The resolve stage retires its beat when every column in which it has a
valid slot has a free payload slot and the append register is free or
empties in the same cycle. The append register empties when the queue's
occupancy, less the entries issued in the same cycle, plus its surviving
slots is at most 16. Otherwise the beat waits, the compare stage holds,
and quad_ready falls when the skid buffer is full.

The issues of the same cycle must be counted. Under the rate condition of
section 3.4 of the interface specification an entry mostly waits at most
four cycles, which leaves up to 12 entries after an issue and 16 after the
append. Section 3.1.1 gives the streams in which entries wait longer and
the queue fills. A check against the occupancy before the issue would
refuse beats where the stream changes between one-window and four-window
beats.

3.1.1 Issue queue
~~~~~~~~~~~~~~~~~

The issue queue holds 16 entries. Their payloads stay in 32 fixed payload
slots, arranged as four columns of 7, 7, 8 and 10 slots, and only a small
tag moves through the collapsing order of 16 positions. The fields of each
position are listed below.

============  =====  ===================================================
Field         Bits   Content
============  =====  ===================================================
valid         1      The position holds an entry
slot          5      Payload slot of the entry, column base + row
tile          4      Target tile
close         1      The entry is a close
older         4      Entries of the same tile ahead of it in the queue
first         1      No entry of the same tile is ahead of it
eligible      1      Valid, first, and not held
============  =====  ===================================================

Slot i of the resolving beat is always written into column i, into the
lowest payload slot of that column that was free at the start of the
cycle. The payload therefore needs no write select, and each dispatch
slot reads its payload through a 32:1 selection. Because all valid slots
are written, dropped or not, the write enables come from registers. Only
the slots that survive the lookup mark their payload slot used, when they
leave the resolve stage, and a payload slot is freed on the edge on which
its entry issues. The columns and their payload slots are listed below.

======  =====  ==========  ================================
Column  Slots  Base        Peak use, sustained case
======  =====  ==========  ================================
0       7      0           5
1       7      7           6
2       8      14          7
3       10     22          8
======  =====  ==========  ================================

Up to 20 entries hold a payload slot (16 in the queue and four in the
append register), and the columns fill unevenly. Because the entries of
one window leave in stream order, the entry from slot i of a one-window
beat issues i cycles after the entry from slot 0, and the later columns
hold their entries longer. With eight slots in each column the sustained
workload of the testbench ran at 3.998 quads per cycle at 12 tiles
(sign-off run h12_bench, ``test=workload,case=sustained``), and
quad_ready fell at stream cycle 1951. In the cycle before, column 3 held
8 entries and columns 0 to 2 held 4 each. The four column-3 entries that
issued in that cycle freed their slots only on the edge, too late for
the beat in the resolve stage.

The sizes were set by simulating the intake alone on the stimulus timing
of the testbench, over the sustained case of 240 generator seeds at 12 and
at 14 tiles. Where both were run, this simulation refused the same cycles
as the bench. Wherever no column was full, the columns peaked at 5, 5, 6
and 7 slots, or at 5, 6, 7 and 8 when the queue filled. Each column
therefore has at least one slot above its peak, and none was full in any
of these runs. Column 0 is given a second spare slot because it peaked
at 6 when a 17-entry queue was tried.

The queue itself limits the rate in a few of these runs. In 5 of 240
seeds at 12 tiles and 1 of 240 at 14, quad_ready falls for one cycle
because the queue holds its 16 entries and only three different tiles.
Three entries issue, and the four of the append register do not fit.
The committed sustained case is not one of them. With 17 queue
positions and these columns, all 480 runs gave 4.000.

An entry is eligible when it is the first of its tile and is not held. A
close is held while the drain-busy bit of its tile is set. Up to four
eligible entries issue each cycle, oldest first, into the dispatch select
register (section 3.1.2). Because only the first entry of a tile is
eligible, the entries of one tile leave in stream order. An entry written
on one edge can issue on the next, and an empty queue therefore adds no
cycle.

The valid and eligible bits are registers, loaded on each edge from the
next state of the order. The positions loaded on an edge are those below
the next occupancy. The valid bit therefore equals the compare of the
occupancy with the position that it replaces, and the issue scan starts at
flops. Before this change the scan started at the occupancy count, whose
fanout included the status wire to the register block at the east end.
After the first full pass (run tvm_top_final_01) the path from the count
through the scan and the payload selection into the dispatch register was
the top's worst at SS (-198.9 ps), and 1,399 of the 1,845 failing
endpoints started at the count. The register block now reads a copy of
the count, loaded with the same next value, so that its wire no longer
loads the count of the room check. Neither register adds a cycle, and
the latency of section 3.5 is unchanged.

The eligible bits have equal copies, loaded with the same next state:
one set for each of the four dispatch slots, whose scans select the
payload, and one for the count of issued entries that the room check
uses. The head register's load enable is formed from the stage
handshakes, and the issued count therefore reaches it only through the
room check. None of the copies changes the behaviour of any cycle.

The first flag and the eligible bit are computed in the cycle before they
are used. The older count of an entry drops by one when the first entry
of its tile issues. The count of a new entry is taken from a per-tile count
of queued entries, less the issue of that tile in the same cycle, plus the
earlier entries of the same tile in its beat. The held condition uses the
drain-busy bits without the issues of the same cycle. This is exact
because two closes of one tile always have the open of the later window
between them in the queue.

A drain-busy bit per tile is set when a close issues and cleared when the
drain arbiter reports that the tile's job has finished.

With beats of one window each ([AAAA][BBBB][CCCC][DDDD]), the queue holds
ten entries at the start of each cycle (four, three, two and one of the
last four windows) and issues four per cycle. The queue therefore sustains
four quads per cycle whenever every 16 consecutive quads hold at most four
of one window.

The outcome of each slot is registered in the resolve stage and counted
one cycle later. Because the event registers feed the register block at
the east end of the spine, only a small adder is placed in front of them.

3.1.2 Dispatch select register
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The issue and the payload read take one cycle each. On the issue edge an
entry leaves the order, its payload slot is freed, and the dispatch
select register is loaded for each of the four dispatch slots with the
fields below.

==============  =====  ================================================
Register        Bits   Content
==============  =====  ================================================
dispatch_valid  1      The dispatch slot carries an entry, reset to 0
dispatch_tile   4      Target tile
dispatch_slot   32     One-hot select of the entry's payload slot
==============  =====  ================================================

dispatch_tile and dispatch_slot are loaded only for a valid dispatch
slot. In the next cycle the 32:1 AND-OR multiplexer reads the kind and
payload through dispatch_slot, and the crossbar's dispatch register
takes them with the valid bit and the tile.

The payload is therefore read in the cycle after its slot was freed. A
slot freed on edge t + 1 is written again on edge t + 2 at the earliest,
because the write select of each column is the lowest slot that is free
in slot_used, which is a register. The slot can therefore be chosen only
in the cycle that ends on edge t + 2, and the dispatch register takes the
old payload on that edge. Freeing the slot one edge later would hold it
from the beat in the resolve stage for a further cycle (section 3.1.1).

The order, the room check, the older counts and first flags, the
per-tile counts and the drain-busy bits all count an entry as issued on
its issue edge, when it leaves the order. Only the payload and the bus
follow a cycle later. The drain-busy bit of a close is therefore set a
cycle before the close leaves the dispatch select register, and it is
cleared only by the report of the drain's last record, which follows
the swap in the tile.

The register was added because the one-cycle path from lane_eligible
through the issue scan, the slot select and the payload multiplexer into
u_xbar.bus_data[0] missed setup at SS by 50.4 ps after global-route
repair (run tvm_top_route_09). The register divides that path after the
slot select, and it adds one cycle to the latency (section 3.5).

3.2 Crossbar
------------

The dispatch register at the west end drives a four-slot bus east along
the spine. The bus is registered again at a station every two tile
pairs. Tiles 2k and 2k+1 form pair k, one in each row, and segment s
holds pairs 2s and 2s+1 (tiles 4s to 4s+3). At 12 tiles there are three
segments of four tiles, and the bus registers of segments 1 and 2 are
stations. A 4:1 slot select for each tile drives the tile's ``in_``
ports directly from the bus register of its segment, and the tile's
input register captures them. The path into the tile is therefore the
bus register's clock-to-output, the select and up to about 120 um of
wire to the tile's south-edge pins.

Because in_wake must be high one cycle ahead of in_valid, each tile's
in_wake comes from a wake register that is loaded from the stage before
the bus register of its segment. For segment 2 the wake register is
loaded from the slot tiles of the bus register of segment 0, and for
segment 1 from the valid bits and tiles of the dispatch select register
(section 3.1.2). For segment 0 it is loaded from a per-tile issue mask
that the intake forms beside the issue, on the edge that loads the
dispatch select register. in_wake is therefore high in the cycle before
each cycle in which in_valid is high, and in no other cycle.

3.3 Tile
--------

The tile pipeline has a fixed latency of eight cycles from its input
register to the bitmap set, with no stall. A close travels the same
pipeline, and the bank swap takes place on the edge on which the close
would set. All earlier quads have then landed, and no later one lands in
the closed bank.

3.3.1 Squarers
~~~~~~~~~~~~~~

The LOD unit squares four 16-bit magnitudes. Each squarer is folded. A
symmetric pair of partial products is entered once at double weight, which
leaves 136 partial-product bits in place of 256. The rows are added most
significant first in two carry-save arrays of eight rows, merged by a 4:2
step in the first squarer stage, and the carry-propagate add is the second
stage. A tree is not needed for speed, because the depth (the partial
products and eight full-adder levels) fits in one cycle.

Because the operands are small differences of neighbouring UVs, their high
bits are mostly quiet. The paper on array multiplier architectures for
reduced switching activity (its stored copy carries no title line) shows in
its section III that rows of an array stop switching when their multiplier
bits are zero, but sums already formed keep propagating through later zero
rows, and in section III.B.1 that most-significant-first arrays mirror the
least-significant-first ones. Putting the high rows first therefore leaves
them on constant zeros. Its sections III.B.2 and V report arrays up to 40%
below a 4:2 compressor tree under such operand statistics. The approximate
compressors of "Low Power VLSI Implementation of a Hybrid Multiplier Using
Modified Compressor Structures" (section 3) were not used, because the
level must be exact, and its section 2 rates the Wallace tree as fast but
irregular to lay out.

3.4 Drain
---------

After a swap the tile sends a drain job with the number of records it will
give. The arbiter at the east end keeps a count for each tile and grants
round robin among tiles with records left, at most one grant per cycle,
and only while the output queue has a free entry for each grant in
flight. Because tiles lie at different distances from the arbiter, each
grant reserves the cycle in which its record will reach the east end, and
the arbiter does not grant a tile whose arrival cycle is already taken.
Records of all tiles therefore share one eastward return bus, merged by OR
at each station, without collisions.

A flag for records left is kept as a register beside each count, and a
credit flag beside the credit count. The first request at or after the
pointer and the first request overall are found side by side by two
parallel prefixes of NUM_TILES bits (12) rather than one prefix of twice
that width.

rec_ready drives the output register's load enable and the output queue's
read pointer directly. The queue's next count and its non-empty flag are
formed for both outcomes ahead of rec_ready, which only selects between
them. Only the credit count uses a registered copy.

The drain takes its reset from a second ``tvm_reset_sync`` on rst_n at
the east end rather than from the west synchronizer, so that no register
path from the west synchronizer crosses the die. The pin's own wire does
cross it, and rec_valid can fall one edge after quad_ready. The two
synchronizers can release one cycle apart, which is harmless because no
drain job can reach the arbiter within several cycles of the release.
Their flops carry a keep attribute, because synthesis would otherwise
merge the two synchronizers, which sample the same pin and are equal
logic, and leave the drain's reset on a wire across the die. The netlist
holds both pairs (``u_core_reset_sync`` and ``u_east_reset_sync``). The
core reset state that the pclk side samples leaves from
``u_core_reset_sync``, which also resets the register block.

3.4.1 Drop statistics
~~~~~~~~~~~~~~~~~~~~~

Each tile reports on stat_drop the blocks that its lane stage dropped in
the cycle. The drain registers the count of each tile once (tile_drop)
and carries the sum east along its stations. The station of segment s
registers the sum from the station west of it plus the registered counts
of the tiles in its segment, and the register block samples the last
station's sum before adding it to DROP_BLOCKS. A count therefore crosses
at most one segment in a cycle, and the cycle in which it leaves its tile
holds no adder. The counts are 5 bits wide and the sums 9 bits, enough
for 16 tiles of at most 31 blocks each. Neither has a reset. At 12 tiles
the count of each tile is zero from the eighth clk edge after rst_n falls,
the count registers from the ninth, and the three stations and the
sample hold zeros from the thirteenth. The chain is therefore clear 13
edges after rst_n falls, well within the minimum reset of 48 clk periods
(section 2.2).

Before this chain, the register block summed the tiles of each segment
into a register at the east end, and the counts of the western tiles
therefore crossed the spine in one cycle. After the first full pass (run
tvm_top_final_01) four of those paths failed setup at SS, the worst at
-105.0 ps from tile 5. Without the count registers the station added
each count in the cycle in which it left its tile. The tile's output
arrives late in that cycle, and on the routed and extracted 12-tile top
(run tvm_top_route_11) the path from tile 0 into the sum of segment 0
failed setup at SS by -37.3 ps.

The drain has (NUM_TILES + 3) / 4 segments, three at 12 tiles, each
with four tiles. A count takes four edges through its count register,
the station of its segment, the sample and the counter, and one more for
each station further east.
The delays at 12 tiles are given below. Only the counters see them.

=======  ========  ================================================
Segment  Tiles     Edges from stat_drop to DROP_BLOCKS
=======  ========  ================================================
0        0 to 3    6
1        4 to 7    5
2        8 to 11   4
=======  ========  ================================================

3.5 Latency
-----------

The latency from acceptance to bitmap set for the farthest tile at 12
tiles (segment 2, tiles 8 to 11), without contention, is counted below
in clk edges.

======================================================  =======  ======
Step                                                    Edges    Cycles
======================================================  =======  ======
Acceptance into the skid buffer                         0        0
Compare stage                                           1        1
Resolve stage into the append register                  2        1
Append into the issue queue                             3        1
Issue into the dispatch select register                 4        1
Payload select into the dispatch register               5        1
Stations to the farthest bus register                   6 to 7   2
Tile select into the tile input register                8        1
Tile pipeline to the lane register                      9 to 15  7
Bitmap set                                              16       1
Total (limit 16)                                                 16
======================================================  =======  ======

The tile select is not registered, which saves one cycle. Each segment
adds one edge, and the tiles of segment s therefore set on edge 14 + s.
``checks/check_latency.py`` at 12 tiles, on the RTL of change 7 (RTL
changes after freeze, section 2), gives 14 edges for tiles 0 to 3, 15
for tiles 4 to 7 and 16 for tiles 8 to 11. The farthest tiles thus set
on the edge of the limit. A fourth segment, which 13 to 16 tiles need,
would set on edge 17 and exceed the limit. With the dispatch select
register the design therefore supports at most 12 tiles.

4 Floorplan
===========

4.1 Tile
--------

The tile outline is a 2:1 rectangle, long edge horizontal, sized from the
synthesized cell area at 54% utilization. At the planned 24,000 cells, or
about 2,800 um2 of cell area, the core area is 2,800 / 0.54 = 5,185 um2,
which gives 102 x 51 um. The synthesized tile has 2,874 um2 of cells, and
its outline is therefore 110.16 x 55.08 um, with a core of 107.0 x 52.9 um
at the 53.5% effective utilization that the floorplan reports. Signals
route on M2 to M6, and power uses the M1 and M2 rails with M5 and M6
straps. All pins lie on the south edge.

Data flows north from the port edge. The input registers and the LOD unit
are placed at the centre of the south edge and the four lanes beside them,
in a band of 60% of the height. The bitmap fills the north 40%, arranged as
32 words with each word's address compare beside it, so that the eight set
buses cross the array on M4 to M6 rather than crowding M2 and M3 beside the
lanes. The bands are sized by area so that both start near 54%. The clk pin
is at the centre of the south edge with the root gate beside it.

4.2 Top
-------

Two rows of NUM_TILES / 2 tiles face a central spine, six columns at 12
tiles. The north row is placed R0, with its ports facing south, and the
south row MX. Channels between tiles are 6.048 um, within the limit of
12 um. The tile rows run flush to the core, and the intake and the drain
arbiter use the west and east ends of the spine.

Signals route on M2 to M7. M7 runs vertically over the tiles, and M8 and
M9 carry a power mesh over the whole die, joined by stacked vias to the
tiles' M6 straps and the spine's M5 and M6 straps. The horizontal
wiring of the top therefore has only M2, M4 and M6 in the spine, and it
sets the height of the spine. The quad stream enters on the west edge,
and the work records and APB leave on the east edge. Scan pins are
placed on the north and south edges.

At its busiest point the spine carries eastward the four-slot bus
(4 x 139 bits), the return bus (61 bits), the grant bus, the drain jobs
and the reset pipeline, about 700 signals. On half of the M4 and M6
tracks (20.8 and 15.6 tracks per um) they would need
700 / (0.5 x 36.4) = 38 um. That count leaves out the local nets of the
top cells, which use the same layers, and it proved far too small.

The 14-tile top had a spine of 60 um (223 rows, 60.21 um) on a die of
809.784 x 172.530 um. In trial A2 (run record tvm_top_place_06) it was
placed at density 0.40 and routed globally on M2 to M7, with 0.65, 0.50
and 0.40 of the M2, M3 and M4 tracks and 0.15 of those above held back.
These are the adjustments whose overflow located the router's failures
in run tvm_top_place_05. The top overflowed on 75,139 edges (M2 31,564,
M4 24,910, M6 11,743) with 1,835,880 um of wire, and setup after
placement was -18.7 ps. The routed 14-tile runs (tvm_top_route_05 to
tvm_top_eco_01) therefore had to route 1,727 signal nets on M8, which is
reserved for power. Their M8 spacing markers stayed open, and detailed
routing took about six hours.

The die is bounded by the die-area goal of 139,712 um2, the outline at
RTL freeze. Fewer columns leave a taller spine within the same area, and
the spine takes all the height that the goal leaves after the two tile
rows. The sizes at 12 tiles are derived below, on the ASAP7 site of
0.054 x 0.27 um.

==============  =============================================  =================
Size            Derivation                                     Value
==============  =============================================  =================
Tile            Measured outline (section 4.1)                 110.16 x 55.08 um
Channel         6 um, rounded up to whole sites                6.048 um
Core width      6 x 110.16 + 5 x 6.048, and two sites of       691.416 um
                slack at each end
Die width       Core width and two core margins of 1.08 um     693.576 um
Height allowed  139,712 / 693.576                              201.44 um
Spine           201.44 - 2 x 1.08 - 2 x 55.08, rounded down    89.1 um
                to 330 rows
Die height      2 x 55.08 + 89.1 + 2 x 1.08                    201.42 um
Die area        693.576 x 201.42                               139,700 um2
==============  =============================================  =================

The spine runs from y = 56.16 to 145.26 um. Its M2, M4 and M6 tracks
span 89.1 um, 48% more than those of the 14-tile spine. In trial A6 (run
record tvm_top_place_06), the same placement flow on this floorplan, at
density 0.55 with the same adjustments, overflowed on 1 edge of M2 with
1,467,939 um of wire. Setup after placement was +23.9 ps with ideal clocks.

5 Clocking
==========

clk enters at the west edge on the spine's centre line. pclk stays at the
east end. The top has two trees from the clk pin, as below.

* The tiles' clk pins hang on a separate trunk along the centre line of
  the spine, with one buffer for each tile column and, beside it, a tap
  buffer that drives the column's two pins. Taps nearer the pin get delay
  buffers until each is within one buffer delay of the easternmost.
* The top's registers and clock gates get the tree builder's tree. Each
  gate whose registers arrive early on the mean of the ungated registers
  gets delay buffers on its clock input.

Tile registers are clocked at the arrival of their tap plus the insertion
delay of the tile. Whichever tree is early on that balance gets delay
buffers at its root. The tree builder is given neither the tiles' pins nor
their insertion delay, because with both it balanced the top's registers
to the tiles with long delay chains on each branch and clocked them at
about 1.1 ns.

The tile flow fixes its insertion delay, from the clk pin to the flops, as
a target before the top is built, and the top balances its registers to
the tile pins' arrival plus that target. The target is 293 ps at SS, with
a tolerance of 10 ps, measured on the routed tile with each register taken
midway between its early and late arrival (215 ps at TT and 172 ps at FF).
The 100 ps core skew budget across tile and top port registers is shared
out as below.

==========================================  ======
Share                                       Budget
==========================================  ======
Spread of the tile's own leaf arrivals      30 ps
Spread of the top's leaf arrivals           30 ps
Tile target against the top's balance       25 ps
Root gates and corner tracking              15 ps
Total                                       100 ps
==========================================  ======

6 Power
=======

Idle means no open window, with both clocks running at the pins. A tile's
root gate closes when the tile has no bound window, nothing in its
pipeline, no drain work and no output valid set. It is held open while
its reset is asserted. The stations and the intake registers are gated by
their valids. Idle power then comes from the trunk of the top, the gates,
the register block and leakage, and the limit is 15% of the power of the
sustained workload.

LVT is the main flavour. SLVT is used only on paths that need it, at most
28% of cells at each level and overall, and RVT where slack allows.

The static IR-drop limit of 3% per rail is shared out as 0.5% for the tile
and 2.5% for the top, because the drops of the two levels add. At the TT
supply of 0.7 V that is 3.5 mV inside a tile and 17.5 mV from the bumps to
the tile's M6 straps. Each bump is given to the analysis as several source
points over its pad area on the M9 straps. Round-robin allocation spreads
windows over the tiles, but the first opens after reset bind neighbouring
tiles. The top's grid is therefore also analysed with four neighbouring
tiles each taking one quad per cycle.

7 Port budgets
==============

Budgets apply in ``func`` and count from the mean clock arrival at the
registers. The top's budgets are given below.

============  ===========  ==========  =========================================
Interface     Input        Output      Note
============  ===========  ==========  =========================================
Quad stream   400 ps       400 ps      quad_ready comes from a register
Work records  550 ps       550 ps      rec_ready drives the output register
APB           4 ns         4 ns        pclk
============  ===========  ==========  =========================================

The tile's budgets are derived from the top's structure, as below.

=======  ======  ===========================================================
Port     Budget  Derivation
=======  ======  ===========================================================
Inputs   300 ps  Station bus register clock-to-output at SS (55 ps), the
                 tile's 4:1 select (40 ps), up to 120 um of wire with its
                 repeater (80 ps), and up to 60 ps of misalignment between
                 top and tile port registers, 235 ps in all
Outputs  500 ps  Two repeaters and 250 um of wire (100 ps), the merge onto
                 the return bus (60 ps), the top register's setup (30 ps)
                 and the same 60 ps, 250 ps in all. The tile keeps the
                 other 500 ps less the 30 ps setup uncertainty, 470 ps
=======  ======  ===========================================================

The input budget was first 200 ps, derived when each tile input came from
a select register beside the tile. Since the slot inputs come from the
station's bus register through the tile's 4:1 select, the budget is 300 ps.
The minimum delays are 0, which assumes that the port registers of
the two levels line up within the FF clock-to-output (about 15 ps).

8 Measured sizes
================

The sizes below are measured on the project's ORFS synthesis, with the
tile as a black box in the top.

==========================  ======  ======  ===========
Netlist                     Cells   Flops   Logic cells
==========================  ======  ======  ===========
tvm_tile                    23,365  2,838   n/a
tvm_top, first intake       56,952  10,382  50,256
tvm_top, 16 tiles           53,910  10,829  48,673
tvm_top, 14 tiles           55,854  11,329  50,430
tvm_top, changes of freeze  55,005  11,358  49,721
tvm_top, head enable        55,633  11,438  n/a
tvm_top, 12 tiles           52,365  10,632  n/a
==========================  ======  ======  ===========

The statement of work accepts 12 to 16 tiles after trial synthesis, with
the sustained rate unchanged. NUM_TILES is the largest even count in
that range whose spine, inside the die-area goal, routes the top's
wiring on M2 to M7 (section 4.2). The spine shrinks as tiles are added.
Within the goal, 16 tiles leave a spine of 38.3 um (142 rows) and 14
about 60 um, the spine that overflowed in trial A2. Twelve leave
89.1 um, which routed globally with one overflow in trial A6 (run record
tvm_top_place_06). NUM_TILES is therefore 12. The top at 12 tiles
synthesizes to 52,365 cells (same run record), which with the tile's
23,365 gives 12 x 23,365 + 52,365 = 332,745 cells in all. Since the
dispatch select register was added (section 3.1.2), the latency of
section 3.5 also rules out 13 to 16 tiles.

NUM_TILES was first the even count that brought NUM_TILES times the tile
plus the top nearest 400,000 cells. On the top with 16 tiles, 16 gave
427,750 and 14 gave 381,020. The top at 14 tiles, with the append
register and eight payload slots per column (section 3.1), had 55,854
cells, 382,964 in all, and 50,430 logic cells without buffers and ties
after layout. That rule took no account of the spine, which at 14 tiles
could not carry the wiring of the top on M2 to M7.

At RTL freeze the top's planned size became 50,000 cells, its
synthesized count at that time, and the size check passed against it at
14 tiles. The changes made after the RTL freeze (sections 3.1.1 and
3.4.1) add 29 flops, and the copies of the eligible bits for the
dispatch slots and the room count (section 3.1.1) add 80 more. The fall
to 49,721 logic cells is mostly ABC's mapping, which moves by a few
hundred cells between syntheses of nearly equal RTL. The logic cells of
the top at 12 tiles have not been counted.
