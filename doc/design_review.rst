.. ==============================================================
.. design_review.rst: review findings against the specification
.. ==============================================================

=====================
Design review record
=====================

1 Findings
==========

The specification was reviewed against the statement of work by working
concrete cases through it. Each finding below was shown with a failing
case and has a fix in the specification and a testbench or flow run that
covers it. Testbench runs are named by their ``+test`` plusarg in
``design.json``.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - The beat [open 7, quad 7, quad 7, quad 7] looked up all slots at
       once, and the three quads were dropped as not open. The beat
       [close 7, open 7, quad 7] failed in the same way.
     - serious
     - Lookup in stream order, each slot also compared with the commands in
       earlier slots of its beat.
     - bench ``commands``: both beats, commands in every slot position
   * - DR-2
     - Close A and open B on one tile a cycle apart. The last quad of A
       was mapped with the size and origin of B, and the records of A left
       with the identifier of B.
     - serious
     - A window context per bank, written by an open for the bank that the
       input stage fills next, and a bank bit on every slot.
     - bench ``commands``: back-to-back close and open with quads in flight
   * - DR-3
     - [AAAA][BBBB][CCCC][DDDD] gave 1.0 quad per cycle and random order
       over 16 windows about 3.0.
     - serious
     - A 16-entry issue queue issuing up to four entries to four tiles per
       cycle, in order within a tile.
     - bench ``workload`` (FIGURE quads_per_cycle, limit 4.0) and
       ``random_order`` (for information)
   * - DR-4
     - A 1024x32 texture set block row 4, which does not exist. With u = 0
       the texel was -1, and edge pixels were therefore counted as drops.
     - moderate
     - Texel coordinates clamped to the texture at the chosen level before
       the block map.
     - bench ``commands``: log2 sizes 4 to 6, UVs 0 and 0xFFFF, non-square
   * - DR-5
     - A window with no set block sent a job of zero words that was never
       granted, and the next close on that tile waited indefinitely.
     - serious
     - A drain-busy bit per tile in the intake, and one zero-mask record
       flagged last for an empty window.
     - bench ``commands``: empty windows, all blocks outside, tile reuse
   * - DR-6
     - A registered rec_ready lost a record when the consumer stalled and
       sent one twice when it resumed.
     - serious
     - rec_ready drives the output register's load enable and the queue's
       read pointer directly.
     - bench ``mixed`` (random ready) and ``drain`` (pulses, then held
       high at one record per cycle)
   * - DR-7
     - A closed root gate stopped the synchronous reset, and the tile flops
       kept their power-up values.
     - serious
     - Each gate in front of reset registers is held open while its reset
       is asserted.
     - bench ``resets`` from random start states, gate simulation from
       random and all-ones starts, four-state reset run
   * - DR-8
     - A bias write crossed into the core, rst_n fell before the
       acknowledge, and the write was done again after the reset.
     - moderate
     - The pclk side ends a pending access with PSLVERR on seeing the core
       reset, and the core ignores a request until it has seen it low.
     - bench ``resets``: a core reset in each cycle of a write's and a
       read's crossing
   * - DR-9
     - The tile's south half started at 63% (71% with scan) against 45% in
       the bitmap half.
     - moderate
     - Bands sized by area, with the bitmap in the north 40% of the height
       and the datapath in the south 60%.
     - tile placement run, density map in ``runs/``
   * - DR-10
     - Point sources 50 um apart gave 2.7% drop at 1.6 W/mm2, against a
       top share of 2%.
     - moderate
     - 0.5% for the tile and 2.5% for the top, bumps given as several
       source points over each pad.
     - top IR analysis on the sustained workload (first run,
       tvm_top_final_01: 9.99% on VDD and 14.70% on VSS, open)

2 Second review
===============

A second review of the specification found the cases below, each
covered by the test or run named.

.. list-table:: Second review
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R2-1
     - Object 7 closed on tile 0 with 31 words pending and reopened on tile
       1, whose single last record left first. The consumer ended the
       first window there and gave its other records to the second.
     - serious
     - The record carries its tile number in bits 63:60, and a tile's
       windows drain one after another.
     - bench ``commands``: reopen of one object on two tiles
   * - R2-2
     - presetn fell just before the edge that launched a bias write. The
       request flop took 1 while address and data flops were reset, and the
       core wrote the mixed value.
     - serious
     - Both edges of each reset are synchronized by two flops. The address
       and data holding registers have no reset, and a write is therefore
       done whole or not at all.
     - bench ``resets``: presetn in each cycle of a write's crossing
   * - R2-3
     - Width 256, a half-texel difference and bias +1.0 gave level 1,
       because an unsigned log2 saturated at 0 before the bias.
     - serious
     - Signed 4.4 log2, -16.0 for a zero length, clamp after the bias.
     - bench ``lod`` and the model's unit tests
   * - R2-4
     - After reset the first four opens bind tiles 0 to 3, which are
       neighbours. A permitted steady load therefore concentrates current
       where the IR split assumed it spread.
     - moderate
     - Static IR at both levels with four neighbouring tiles each taking
       one quad per cycle.
     - bench case ``neighbours`` (tests/gen_cases.py), in which tiles 0 to
       3 each take one quad per cycle for 2,000 cycles. On it the tile
       reads 0.35% VSS and 0.33% VDD in the tile sign-off IR run
       (7.35 mW). The top sign-off gives all tiles one power, and
       ``make check-ir-neighbours`` therefore judges the top with tiles 0
       to 3 each at its power on the case (7.41 to 7.63 mW), the others
       idle (0.22 mW) and the top cells on the same case (50.99 mW). On
       the routed 14-tile top of tvm_top_eco_01 it reads 1.91% VDD and
       2.03% VSS against 2.5%. The 12-tile top is not yet routed (open)

3 Review of the change to 12 tiles
==================================

NUM_TILES changed from 14 to 12 and the spine from 60 to 89.1 um
(marker specification, sections 4.2 and 8). Because this changes the
architecture, the cases below were worked through the 12-tile design in
the same way. A case that holds is listed with severity none, with the
reason, because it must still be run on the 12-tile top.

.. list-table:: Review of the change to 12 tiles
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - ID
     - Case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R3-1
     - [AAAA][BBBB][CCCC][DDDD] and the sustained workload at 12 tiles.
       Four quads per cycle need four different tiles in each cycle, and
       the queue holds ten entries of the last four windows whatever the
       tile count. The workload opens NUM_TILES windows, 12 in place of
       14, with at most four quads of one window in any 16.
     - moderate
     - With fewer windows a tile comes round sooner, and with eight slots
       in each payload column the workload refused one beat (3.998 quads
       per cycle, sign-off run h12_bench). The columns hold 7, 7, 8 and 10
       slots (RTL changes after freeze, section 2, change 6).
     - bench ``workload`` at 12 tiles: 4.000 in the function sign-off on
       commit d2f5e50 (run h12_slots). In 5 of 240 generated sustained
       streams the issue queue still refuses one beat (open)
   * - R3-2
     - A source keeps 13 windows open, as the 14-tile top allowed. The
       13th open is dropped with DROP_NO_TILE and OPEN_NO_TILE, and all
       quads of its window are dropped as not open while quad_ready stays
       high. The rate holds, and the records of the window are lost.
     - moderate
     - None in the design, whose outcome is specified (interface
       specification, section 3.3) and whose CONFIG[4:0] reads 12. The
       integration notes (section 1) limit the source to 12 open windows.
     - bench ``registers`` (NUM_TILES + 1 opens, one turned away) passes
       at 12 tiles (function sign-off on the RTL of commit d2f5e50)
   * - R3-3
     - Crossbar at 12 tiles. The spine has three segments of four tiles,
       where at 14 the last held tiles 12 and 13 alone. Tile numbers 12
       to 15 fit the 4-bit slot tile but are not issued, because the
       free-tile search covers NUM_TILES bits. Segment 2 takes its wake
       from the bus register of segment 0, as segment 3 took it from
       segment 1. STATUS[15:12] reads 0.
     - none
     - Each select compares with the number of its tile, and no segment
       loses the stage that its wake comes from.
     - ``checks/check_latency.py`` at 12 tiles sets blocks in each of
       tiles 0 to 11 through its select. Bench ``commands``, ``mixed``
       and ``lod`` rotate over the 12 tiles and pass (function sign-off
       on the RTL of commit d2f5e50)
   * - R3-4
     - Drain at 12 tiles. The reservation register shrinks from 11 to 9
       bits, and a record of segment s reaches the east end
       2 x (2 - s) + 4 cycles after its grant. A grant to tile 0 on cycle
       g and one to tile 8 on cycle g + 4 would meet at the east end on
       g + 8, and the reservation of cycle g + 8 refuses the second. The
       drop sums hold 12 x 31 = 372, below the 9-bit limit of 511.
     - none
     - Because the round trip and the reservation width follow
       NUM_SEGMENTS in the RTL, no merge on the return bus can collide.
       The count registers of change 8 (RTL changes after freeze,
       section 2) keep the widths and add one edge to every drop count.
       The chain still clears within the minimum reset.
     - bench ``drain`` (pulses, then held high) and ``mixed`` (random
       ready) pass at 12 tiles (function sign-off on the RTL of commit
       d2f5e50). Every bench run checks DROP_BLOCKS against its expected
       count, and all 11 pass with the count registers (RTL changes
       after freeze, section 5)
   * - R3-5
     - Latency with one segment fewer. The farthest bus register is
       that of segment 2, and the farthest tiles therefore set on edge 15
       and the nearest on edge 13 (limit 16). The deepest tile enters
       reset on edge 7, within the 8 edges that the minimum reset allows.
     - none
     - The latency falls by one cycle. The minimum reset stays at 48 clk
       periods, which also covers 13 to 16 tiles.
     - ``checks/check_latency.py`` at 12 tiles on the RTL of commit
       3ae5c08: 15 edges for tiles 8 to 11, 13 for tiles 0 to 3.
       Bench ``resets`` at the minimum length passes at 12 tiles
       (function sign-off on the RTL of commit d2f5e50)
   * - R3-6
     - Scan at 12 tiles. SC falls from 208 to 184, and the pclk chain
       moves from scan_in[207] to scan_in[183]. A script that named bit
       207 would match nothing, or would time the pclk chain on clk. The
       top's 10,632 flops need 31 chains of 350, and the top keeps 40.
       The north edge holds 185 scan pins (six tiles of 24, 40 top
       inputs and scan_en) over 693.6 um.
     - none
     - The functional SDC takes the pclk chain as the last bit of the
       port, and the pin and stitch scripts count the chains from the
       ports. No script names a bit. The 12-tile floorplan of trial
       A6 placed all 368 scan pins.
     - ``make check-scan-shift-top`` and the scan targets of CI's
       floorplan check on the 12-tile top, not yet run
   * - R3-7
     - Clock tree on the shorter, taller spine. Each of the eight
       register-tree stations serves 86.4 um of spine in place of 101 um,
       over 89.1 um of height in place of 60.2 um. The tile tree has six
       columns, three in each half, and no centre column. Each tap lies
       2 um above the centre line and drives the pins of its column 42.6
       and 46.5 um away, against 28.1 and 32.1 um. Its wire grows from
       about 60 to 89 um.
     - minor
     - None before the tree is built. Each half keeps three columns, and
       the difference between a tap's two pins stays at 4 um.
     - clock slew and core skew (``make check-skew``) on the clock tree
       of the 12-tile top, not yet built
   * - R3-8
     - Port budgets on the shorter spine. The tile's 300 ps input budget
       allows up to 120 um of wire from a select to the tile pins, and
       the route from the spine's centre line to either row's port edge
       grows from 30.1 to 44.6 um. The quad stream pins spread over
       87.1 um of the west edge in place of 58.2 um. Paths that cross
       the die in one cycle, such as done_valid from the drain to the
       intake, become 116 um shorter.
     - minor
     - None. Trial A6 (run record tvm_top_place_06) met setup after
       placement by +23.9 ps with ideal clocks, with the paths into the
       tile pins timed on the tile's view.
     - the sign-off's port budgets on the routed 12-tile top, not yet run
   * - R3-9
     - IR drop on the taller die. Bumps whose whole pad lies on the die
       give 56 VDD and 39 VSS bumps, against 48 and 48 at 14 tiles, and
       VSS was already the worse rail (1.81% against 1.55%, run
       tvm_top_eco_01). Each VSS bump now serves 3,580 um2 of die in
       place of 2,910 um2, and the north tile row reaches 50 um beyond
       its nearest VSS bumps, as the south row already did. The bump
       file ``signoff/tvm_top_power.toml`` still holds the 14-tile bumps,
       and 36 VDD and 54 VSS of its feed points lie east of the edge of
       the 12-tile die at 693.576 um.
     - serious
     - ``make top-bumps`` must write the bump file again from the
       12-tile floorplan (336 VDD and 234 VSS points) before any IR run.
       No fix is made to the grid until the VSS drop has been analysed.
     - static IR of the sign-off on the routed 12-tile top, with review
       case R2-4 on the same grid, not yet run

4 Review of the dispatch select register
========================================

The dispatch select register (marker specification, section 3.1.2) adds
a stage to the quad path and moves the tiles' wake, and it was therefore
reviewed in the same way. The case below was worked through the changed
design.

.. list-table:: Review of the dispatch select register
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - ID
     - Case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R4-1
     - An open for idle tile 2 issues on edge t + 1 as the only entry of
       its tile, and its slot is captured by the tile on edge t + 3. The
       wake of segment 0 from the tile's queue flag is captured on edge
       t + 1 and is low in the cycle before in_valid, where the tile port
       definition (section 2) needs it captured on edge t + 2.
       A close issued on edge t + 1 sets drain-busy on that edge but
       swaps its bank one edge later than before. Tiles 8 to 11 set on
       edge 16, the limit, and a fourth segment would set on edge 17.
     - serious
     - The wake of segment 0 is registered from the issue mask on the
       issue edge, and each later segment's from the stage before its
       bus register. The drain-busy bit needs no change, because the
       report that clears it follows the swap. The specification limits
       the design to 12 tiles (marker specification, section 3.5).
     - the 11 bench runs of ``design.json`` pass at 12 tiles and all
       fail with the wake one cycle late. The assertion ``wake_ahead``
       of ``tvm_xbar`` checks, on every edge outside the core reset,
       that a tile's in_valid is high only after in_wake was high in the
       cycle before, and each of the 11 runs fails on it when segment 0
       takes its wake from the queue flags (one cycle early) or registers
       it twice (one cycle late). ``make check-latency`` gives 16
       edges for tiles 8 to 11 and 14 for tiles 0 to 3 (RTL changes
       after freeze, section 5). The testbench switches the design's
       assertions on at the release of rst_n: the tile's gate-level
       runs start from random register states, and before the first
       core reset the assertion failed on the first edges of every run
       from seed 2. With the testbench so changed, the tile's
       ``signoff --only gatesim`` passes 22 of 22 runs, the top's bench
       15 of 15 items, and a bench with segment 0's wake held low fails
       all 11 of its runs on ``wake_ahead``
