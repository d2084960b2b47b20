.. ==============================================================
.. integration.rst: integration notes of the marker
.. ==============================================================

===============================
Niaouli-TVM integration notes
===============================

1 Design
========

Niaouli-TVM is the texel-space visibility marker of one shader engine. It
is delivered as the hardened block ``tvm_top``, 693.576 x 201.42 um on
ASAP7, which holds NUM_TILES = 12 copies of the hardened tile ``tvm_tile``
(110.16 x 55.08 um) in two rows of six on a central spine. The quad stream
enters on the west edge, the work records and the APB3 slave leave on the
east edge, and the scan pins sit on the north and south edges. Signals
route on M2 to M7. M8 and M9 carry the power mesh, and the M9 straps are
the block's supply pins. At most 12 windows can be open at once. A
further open is dropped and counted (interface specification, section
3.3), so the source must close a window before it opens another.

The function, formats and registers are defined in the interface
specification, and the structure and budgets in the marker specification.
The outline, pin positions, supply straps, bumps and scan ports below are
those of the 12-tile floorplan (trial A6, run record tvm_top_place_06).
The layout figures of the top (insertion delay, skew, IR drop, power,
slack and chain lengths) are those of the routed 12-tile top of run
tvm_top_route_12 (RTL of change 8), unless a table names another run or
the 14-tile top, 809.784 x
172.530 um, of runs tvm_top_final_01 and tvm_top_eco_01. The tile's figures come from its own runs
(tvm_tile_route_02 c and tvm_tile_route_03), which the change of tile
count does not affect. The top is not signed off, and the items that
stay open are listed in section 8.

2 Ports and budgets
===================

The ports are listed in the interface specification, section 2. Their
placement and timing at the block boundary are given below. Pin
positions are in um from the die's lower left corner, and the spine runs
from y = 56.16 to 145.26 um.

=============  ====================================  =====  =========  ===========
Interface      Ports                                 Edge   Layers     Clock
=============  ====================================  =====  =========  ===========
Quad stream    quad_valid, quad_data, quad_ready     west   M4, M6     clk
Core reset     rst_n                                 west   M4         clk
Work records   rec_valid, rec_data, rec_ready        east   M4         clk
APB            apb_*                                 east   M4         pclk
APB reset      presetn                               east   M4         pclk
Clocks         clk (west), pclk (east), y = 100.69   both   M6         n/a
Scan           scan_in, scan_out                     N, S   M7         clk, pclk
Scan enable    scan_en, x = 346.77                   north  M7         static
=============  ====================================  =====  =========  ===========

Budgets apply in the functional mode and count from the mean clock
arrival at the block's registers. An input budget is the latest time
after that arrival at which data from the chip reaches the pin, and an
output budget is the time that the chip needs from the pin to its
capturing register. All minimum delays are 0, and an input may
therefore change no earlier than the block's mean clock arrival. The
drivers and loads below are those that the block was closed with.

============  =========  =========  ===========================  ===========
Interface     Input      Output     Driver at inputs             Output load
============  =========  =========  ===========================  ===========
Quad stream   400 ps     400 ps     BUFx2_ASAP7_75t_L            4.3 fF
Work records  550 ps     550 ps     BUFx4_ASAP7_75t_L            20 fF
APB           4 ns       4 ns       BUFx4_ASAP7_75t_L            20 fF
Scan, func    400 ps     400 ps     BUFx4_ASAP7_75t_L            20 fF
Scan, shift   4 ns       4 ns       BUFx4_ASAP7_75t_L            20 fF
Resets        1 period   n/a        BUFx4_ASAP7_75t_L            n/a
Clocks        n/a        n/a        BUFx8_ASAP7_75t_L            n/a
============  =========  =========  ===========================  ===========

The quad stream assumes that the resolve unit abuts the west edge, about
20 um from its output register, and the work records and APB assume up to
100 um of M4 behind a repeater. Each reset pin is bounded to one period of
its clock from the pin to its synchronizer, with no hold check, because
it is asserted asynchronously. quad_ready leaves a register, and
rec_ready drives the output register's load enable directly. The scan
budgets are 40% of the clock period of the chain, which gives the chain
on pclk (scan_in[183] and scan_out[183]) 4 ns in both modes.

3 Clocks
========

The two clocks are asynchronous to each other, and every crossing between
them is inside the block. Their targets are given below.

=====  ==============  =============  ========================
Clock  Period, func    Period, shift  Uncertainty setup / hold
=====  ==============  =============  ========================
clk    1.0 ns          10 ns          30 ps / 8 ps
pclk   10 ns           10 ns          30 ps / 8 ps
=====  ==============  =============  ========================

The block contains a clock tree from each clock pin. The insertion delay
from each pin to the mean arrival at the block's registers, and the skew
seen at the registers behind the ports, are given below for the 12-tile
top (sign-off run of tvm_top_route_12, routed and extracted).

=======================================  ========  ========  ========  ========
Figure                                   SS        TT        FF        Limit
=======================================  ========  ========  ========  ========
clk pin to mean register arrival         792.7 ps  620.6 ps  521.2 ps  n/a
pclk pin to mean register arrival        141.5 ps  107.9 ps  89.2 ps   n/a
Worst clk port register off the mean     12.5 ps   13.3 ps   17.7 ps   50 ps
Worst pclk port register off the mean    13.3 ps   12.4 ps   11.7 ps   500 ps
Core skew, tile and top port registers   67.9 ps   n/a       59.8 ps   100 ps
=======================================  ========  ========  ========  ========

The Liberty views include the insertion delay in their arcs. For the
budgets of section 2 to hold, the chip's port registers must be clocked
at the block's mean arrival. The chip's tree must therefore bring clk to
the block's pin one insertion delay ahead of the chip's port registers.

No port register of the 1,388 on clk is over its limit. On the 14-tile
top of tvm_top_final_01 the worst, u_drain.event_record, was 105.6 ps
off the mean at SS. Core skew is measured by ``make check-skew`` across
the port registers of both levels.

Each tile is clocked at its clk pin, and its insertion delay is fixed
as a target before the top is built (293 ps at SS, within 10 ps). The
tile's figures are given below (run tvm_tile_route_03, from its views).

=====================================  ========  ========  ========  ========
Figure                                 SS        TT        FF        Limit
=====================================  ========  ========  ========  ========
clk pin to mean register arrival       292.6 ps  215.1 ps  171.8 ps  n/a
Spread of the register arrivals        26.4 ps   17.7 ps   15.4 ps   30 ps
=====================================  ========  ========  ========  ========

4 Resets
========

Each clock domain has a separate active-low reset. Each pin is sampled
by two flops of its clock, and all registers behind it are reset
synchronously. Both edges of the reset may therefore come at any time.
Each reset can be asserted alone, and the lengths below are the minimum
low times at the pin.

=======  ==============================  ==========================================
Reset    Minimum low time                Ports while in reset
=======  ==============================  ==========================================
rst_n    48 clk periods, at least        quad_ready and rec_valid are low from the
         4 pclk plus 8 clk periods       third or fourth clk edge after rst_n falls
                                         until at least the second edge after it
                                         rises. APB accesses to core registers
                                         end with PSLVERR, and ID and CONFIG
                                         still answer.
presetn  4 pclk periods                  The APB slave is idle and an access in
                                         flight is abandoned. The core, its stream
                                         and its records are not affected.
=======  ==============================  ==========================================

A beat may be offered in the first clk cycle after rst_n rises and is
accepted once quad_ready is high. An APB access may start in the first
pclk cycle after presetn rises. The effect of each reset is given in full
in the interface specification, section 9.

5 Power
=======

5.1 Supply pins
---------------

The block has one supply, VDD, and one ground, VSS, with no power
switch. Both pins are straps on M9 across the whole die height, from
y = 1.071 to 200.349 um, as listed below. The M8 straps below them run
east to west along the spine, and each tile's M6 straps are joined to
the M9 straps by stacked vias.

====  =====  ======  =====  =====================  ============================
Net   Layer  Width   Pitch  Straps                 First and last centre (x)
====  =====  ======  =====  =====================  ============================
VDD   M9     1.6 um  10 um  69                     8.58 um, 688.58 um
VSS   M9     1.6 um  10 um  69                     3.58 um, 683.58 um
====  =====  ======  =====  =====================  ============================

The supply voltages of the corners are given below. Power and IR drop are
analysed at TT.

======  ============  ===========
Corner  Supply        Temperature
======  ============  ===========
SS      0.63 V        100 C
TT      0.70 V        25 C
FF      0.77 V        0 C
======  ============  ===========

The power of the sustained workload (four quads per cycle) and of idle
(no open window, both clocks running) is given below, at TT, for the
12-tile top of run tvm_top_route_12 (RTL of change 8).

=======================================  =========  ===================================
Figure                                   Power      Source
=======================================  =========  ===================================
Sustained, tiles from their own run      59.22 mW   tvm_top_route_12, sign-off power
Sustained, flat                          87.79 mW   tvm_top_route_12, check-idle-power
Idle, flat                               11.42 mW   tvm_top_route_12, check-idle-power
Idle ratio                               13.01%     limit 15%
=======================================  =========  ===================================

5.2 Bump plan and IR drop
-------------------------

Each rail is fed from bumps on a 50 um grid, whose VSS grid is offset by
25 um in both directions from the VDD grid. Each bump has a 16 um pad over
two M9 straps of its rail. The IR analysis feeds each bump as three
points on each of those straps (``signoff/tvm_top_power.toml``, written by
``make top-bumps``). The bump positions that ``make top-bumps`` gives on
the 12-tile floorplan are listed below.

====  =====================================  ====================  =====
Net   Columns (x of the bump centre)         Rows (y)              Bumps
====  =====================================  ====================  =====
VDD   25 um to 675 um in steps of 50 um      25, 75, 125, 175 um   56
VSS   50 um to 650 um in steps of 50 um      50, 100, 150 um       39
====  =====================================  ====================  =====

A bump is kept only where its whole pad lies on the die. The 14-tile
die, 809.784 x 172.530 um, had 16 columns and three rows of each rail,
48 bumps each. The 12-tile die is narrower and taller. VDD gains a
fourth row at y = 175 um, but a VSS row at y = 200 um would overhang the
die, so VSS keeps three rows and has 39 bumps against VDD's 56. The VSS
bumps nearest the north row of tiles (y = 145.26 to 200.34 um) lie near
its south edge, at y = 150 um, 50 um from its north edge, as those of
the south row already lay at y = 50 um.

The static IR-drop limit of 3% per rail belongs to the block and is
counted from the bump points down to the cells, at ideal supplies on the
bumps. None of the 3% is left to the chip. The drop of the package, the
bumps and any redistribution above the M9 feed points must therefore be
held within the chip's budget. The limit is shared between the levels
as below, because their drops add.

==================================  =========  ====================  ============================
Share                               Limit      Measured, VDD / VSS   Run
==================================  =========  ====================  ============================
Tile, cells to its M6 straps        0.5%       0.210% (worst rail)   tvm_tile_route_03
Top, bumps to the tile straps       2.5%       1.335% / 1.878%       tvm_top_route_12, 12 tiles
Chip, above the M9 feed points      none       not analysed          n/a
==================================  =========  ====================  ============================

The 12-tile top's worst drop under the sustained workload is 9.35 mV on
VDD and 13.1 mV on VSS, with 56 and 39 bumps (sign-off run of
tvm_top_route_12), against 10.8 and 12.7 mV on the 14-tile top with 48
bumps on each rail (tvm_top_eco_01). Under review case R2-4 (four
neighbouring tiles loaded) ``make check-ir-neighbours`` gives 1.914% on
VDD and 2.457% on VSS on the same database (section 8), and review case
R3-7 (design review record, section 3) covers the bump plan of the
12-tile die.

6 Scan
======

The block has full scan with muxed scan flops and clock gates that are
opened by the scan enable. The scan ports are listed below.

========  ======  =====  =====================================================
Port      Width   Dir    Function
========  ======  =====  =====================================================
scan_en   1       in     Shift enable and clock-gate test enable, 0 in use
scan_in   184     in     Chain inputs
scan_out  184     out    Chain outputs
========  ======  =====  =====================================================

There are NUM_TILES x 12 + 40 = 184 chains, as below. Chains of a tile
enter and leave on the die edge behind that tile, in line with the
tile's scan pins (north for the north row, south for the south row). The
chains of the top's flops enter on the north edge and leave on the south
edge.

===================  ===============  ======  =================  =================  ============================
Chains               Flops            Chains  Clock              Longest (max 350)  Run
===================  ===============  ======  =================  =================  ============================
scan_in[12t+11:12t]  tile t, 0 to 11  144     clk                237                tvm_tile_route_02 c
scan_in[183:144]     the top's own    40      clk, pclk for 183  290 at 14 tiles    tvm_top_final_01, 14 tiles
===================  ===============  ======  =================  =================  ============================

At 12 tiles the top's own chains hold its 10,632 flops (synthesis of
run record tvm_top_place_06), against 11,438 at 14 tiles. Their lengths
will be given from the first full run of the 12-tile top.

Shift runs both clocks at 10 ns with scan_en held at 1, and the scan
ports then have 4 ns of the period in each direction. The ASAP7 scan
flop has only an inverted output. Each flop of a chain therefore inverts
the data, and a chain of odd length gives out the complement of what was
shifted in. All chains of the tile and of the 12-tile top have been
shifted in simulation by ``make check-scan-shift`` and ``make
check-scan-shift-top``: 184 of 184 chains and 44,902 flops on the
12-tile top of run tvm_top_route_12, the longest of 278 flops. Each top
chain starts at a buffer beside its first flop. Capture is not a
signed-off mode, and the block gives no capture SDC.

7 Views
=======

7.1 Hand-off sets
-----------------

``make handoff`` collects both levels' views into ``build/handoff/tvm_tile``
and ``build/handoff/tvm_top``. The top's sets described here were written
from the 12-tile top of run tvm_top_route_12, which is not signed off.
Each set holds the files below and a
``manifest.txt`` with the commit of the checkout, the database that the
views were written from and the SHA-256 of every file.

================  ============================================================
File              Content
================  ============================================================
NAME.gds          Layout, the top's with the tile's layout merged in
NAME.lef          Abstract, with the pins and the occupied layers
NAME.v            Netlist without fill, tap and decap cells
NAME_C.lib        Timing model at corner C (SS, TT, FF)
NAME_C.spef       Extracted parasitics at corner C
NAME_func.sdc     Functional mode
NAME_shift.sdc    Scan shift mode
manifest.txt      Commit, source database and SHA-256 of each file
================  ============================================================

The Liberty views are written by OpenSTA's write_timing_model, one corner
per session, in the functional mode with scan_en at 0. Their delay arcs
are nominal, with no derate, and the chip applies its on-chip variation
to them. A chip's derates do not apply to checks, so the tile's setup
and hold arcs are measured again on the tile's own paths with its
derates (0.95 early, 1.05 late) and written into the view
(``flow/scripts/view_checks.py``): setup at a 100 ps edge on the data
input, hold at an ideal edge, both with the edge on clk given below. Each data
input of the tile's view carries max_transition 100 ps, which the chip
must meet at the pin; a slower edge makes the tile's input path slower
than its setup arc says. No driving cell on the clock pin is counted
into the views.

A Liberty view holds one clock-to-output arc for each output, and
write_timing_model takes it from the late path. Read as the early
arrival, it makes hold at the chip optimistic by the gap between the
tile's early and late paths, about 10 ps at FF on the drain records.
The tile's FF view therefore carries the early arrivals, measured
without derates at the model's loads (``flow/scripts/view_arcs.py``),
and its SS and TT views the late ones. Setup at FF is then read about
10 ps early on tile outputs, and hold at SS about as late, which only
a flat analysis shows. The clk pin's edge is 50 ps at SS, 35 ps at TT
and 27 ps at FF, as the top's clock taps give it. Because ASAP7 has one
set of extraction rules, the three SPEF files carry the same parasitics
and differ only in their date. The tile's set also holds its
clock insertion reports (``tvm_tile_clock_C.txt``).

Each SDC is written by write_sdc after the level's mode constraints have
been read on the routed database. Its port budgets are therefore fixed to
a register clock pin inside the netlist (``-reference_pin``), and it
sources no script. It must be read with the netlist, not with the Liberty
view. The shift SDC holds the SE pin of every clock gate at 0
(106 in the 14-tile top, 104 in the tile), because OpenSTA passes no clock
through a gate whose SE is at 1 and would leave the gated registers
unclocked. The gates then pass the clock by the same arcs. Each read of
the shift SDC warns (STA-1521) that the 1 propagated from scan_en differs
from that 0.

7.2 Reading the views alone
---------------------------

``make check-handoff`` reads each set in OpenSTA (``sta``) with the
PDK's Liberty and nothing outside the set: the Liberty of the tile and
the level, the netlist, the SPEF and the SDC, one session per mode and
corner. It fails on a missing or altered file, a command that is not
plain SDC, an error, an object not found, a warning other than those
named above, a port without a Liberty pin, a loaded net without
parasitics or an unclocked register. The slack that the views give is
listed below next to the sign-off's, in ps, for the sets of run
tvm_top_route_12 (12 tiles) and run tvm_tile_route_03. The top's
sign-off columns are the figures of its sign-off run on commit 42cf185
(``report.json``), the tile's those of ``make reports`` on its routed
database (``runs/reports_tvm_tile.rst``).

========  =====  ======  =========  =========  =========  =========
Level     Mode   Corner  Setup      Setup,     Hold       Hold,
                         (views)    sign-off   (views)    sign-off
========  =====  ======  =========  =========  =========  =========
tvm_top   func   SS      2.2        2.2        15.7       15.7
tvm_top   func   TT      100.2      100.7      12.4       12.4
tvm_top   func   FF      153.1      152.2      6.4        5.8
tvm_top   shift  SS      1493.2     1493.2     15.7       15.7
tvm_top   shift  TT      1639.4     1639.4     12.4       12.4
tvm_top   shift  FF      1718.6     1718.6     6.4        5.8
tvm_tile  func   SS      2.2        2.2        22.9       22.9
tvm_tile  func   TT      237.7      237.7      12.2       12.2
tvm_tile  func   FF      354.1      354.1      6.2        6.2
tvm_tile  shift  SS      9002.2     9002.2     22.9       22.9
tvm_tile  shift  TT      9237.7     9237.7     12.2       12.2
tvm_tile  shift  FF      9354.1     9354.1     6.2        6.2
========  =====  ======  =========  =========  =========  =========

The SDC can name one reference pin for each budget, and the register chosen
is the one nearest the mean arrival at SS. At TT and FF the budgets
therefore count from that register's arrival, which lies a few ps from those
corners' mean, and the port paths read apart from sign-off, which finds
the mean at each corner: up to 0.9 ps of setup (func FF) and 0.6 ps of
hold (func FF) on these sets, against up to 7.2 ps on those of the
14-tile top, where that cause has not been traced path by path. Because the top's views read the tiles
through their Liberty, as sign-off does, neither figure includes paths
inside a tile. Flat timing across both levels is given by ``make
check-flat-timing`` (section 8).

8 Open items
============

The top is not signed off. The items below stay open, each with its
figure and the run that measured it. The routed 12-tile top of
tvm_top_route_15 (flow of commit 4a655ce) is the latest layout; the
figures of sections 3 to 7 that name tvm_top_route_12 were not measured
again on it. The open items are kept in ``signoff/pending`` while they
are judged.

=============================  ==================================  ===========  =====================
Item                           Figure                              Limit        Run
=============================  ==================================  ===========  =====================
Clock-pin slew, TT             64.175 ps on 15 of 10,846 pins;     60 ps        tvm_top_route_14;
                               46.2 ps in the flow's final check                tvm_top_route_15
Flat timing, func SS           setup -11.1 ps (TNS -12.6 ps)       0 ps         tvm_top_route_15
IR drop, review case R2-4      1.914% / 2.457%,                    2.5%         tvm_top_route_12
                               met by the project's check only
Top hand-off views, FF         late clock-to-output arcs           early arcs   tvm_top_route_12
=============================  ==================================  ===========  =====================

The clock pins over the limit on tvm_top_route_14 were the registers of
the ICGx3 ``_89325_``, which drove 15 registers of the intake's order
list directly. Every such gate is now sized until its registers' slew at
SS is within 60 ps, and the flow reads clock-pin slew at TT on the final
database. The flat setup miss runs from two inputs whose budgets count,
in the flat analysis, from a tile register chosen as the mean arrival's
reference, which the hierarchical sign-off leaves out. Flat hold passes
at both corners now that the tile's FF view carries the early
clock-to-output arrivals (section 7.1). The top's own views still carry
write_timing_model's late arcs, and a chip must allow for this at FF.
