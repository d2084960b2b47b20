.. ==============================================================
.. interface.rst: ports, formats and registers of the marker
.. ==============================================================

=======================================
Niaouli-TVM interface specification
=======================================

1 Overview
==========

The marker accepts 2x2 pixel quads and window commands on a four-slot
valid/ready stream, marks the 8x8-texel blocks that each quad's bilinear
footprints touch in a per-window occupancy bitmap, and returns the marked
blocks as 64-bit work records on a valid/ready output once a window is
closed. An APB3 slave on a separate clock gives access to the LOD bias, the
counters and the status. Everything that a testbench can observe at the top
ports is defined here. Internal pipeline depths are given only where they
are visible at a port.

NUM_TILES is the number of tiles, a parameter of ``tvm_top`` (12). Tile
numbers run from 0 to NUM_TILES-1, and at most NUM_TILES windows can be
open at once.

2 Top-level ports
=================

Port budgets are given in the marker specification, section 7. The
ports of ``tvm_top`` are listed below, grouped by interface. clk and
pclk may each run at or below their rated frequency, in any phase to
each other.

==================  =====  =====  ==========================================
Port                Width  Dir    Function
==================  =====  =====  ==========================================
clk                 1      in     Core clock, 1.0 GHz
rst_n               1      in     Core reset, active low
quad_valid          4      in     Slot valid, bit i for slot i
quad_data           640    in     Four 160-bit slots, slot i in bits 160i+159:160i
quad_ready          1      out    Stream ready, driven from a register
rec_valid           1      out    Work record valid
rec_data            64     out    Work record
rec_ready           1      in     Work record ready
pclk                1      in     APB clock, 100 MHz, asynchronous to clk
presetn             1      in     APB reset, active low
apb_psel            1      in     APB3 PSEL
apb_penable         1      in     APB3 PENABLE
apb_pwrite          1      in     APB3 PWRITE
apb_paddr           12     in     APB3 PADDR, byte address
apb_pwdata          32     in     APB3 PWDATA
apb_prdata          32     out    APB3 PRDATA
apb_pready          1      out    APB3 PREADY
apb_pslverr         1      out    APB3 PSLVERR
scan_en             1      in     Scan shift enable, 0 in functional use
scan_in             SC     in     Scan chain inputs
scan_out            SC     out    Scan chain outputs, 0 in the RTL
==================  =====  =====  ==========================================

SC is NUM_TILES x TILE_SCAN_CHAINS + TOP_SCAN_CHAINS (12 x 12 + 40 = 184).
Chains ``scan_in[12t+11:12t]`` belong to tile t and the last
TOP_SCAN_CHAINS to the flops of the top. The chains are stitched after
synthesis. In the RTL ``scan_in`` is unread and ``scan_out`` is tied low.

3 Quad stream
=============

3.1 Handshake
-------------

A beat is transferred on a rising edge of clk at which quad_ready is high
and at least one bit of quad_valid is high. Only the slots whose valid bit
is set are part of the beat. Slot 0 is first in stream order, then slots 1,
2 and 3, and all slots of a beat come before those of the next beat.
The source may change quad_valid and quad_data freely while quad_ready is
low. quad_ready is driven from a register. It is low while the core is
in reset and while the skid buffer has no room for a further beat.

3.2 Slot format
---------------

All slots carry a kind and an object identifier in the same bits, as
shown below.

=========  =====  ==========================================================
Bits       Field  Meaning
=========  =====  ==========================================================
1:0        kind   0 quad, 1 open, 2 close, 3 reserved
17:2       obj    Object identifier
=========  =====  ==========================================================

A quad adds its coverage and the UVs of its four pixels. Pixel 0 is top
left, 1 top right, 2 bottom left and 3 bottom right. UVs are unsigned 0.16
fractions of the texture size. The fields of a quad are listed below.

=========  =====  ==========================================================
Bits       Field  Meaning
=========  =====  ==========================================================
21:18      cov    Coverage, bit p set when pixel p is covered
37:22      u0     Pixel 0 u
53:38      v0     Pixel 0 v
69:54      u1     Pixel 1 u
85:70      v1     Pixel 1 v
101:86     u2     Pixel 2 u
117:102    v2     Pixel 2 v
133:118    u3     Pixel 3 u
149:134    v3     Pixel 3 v
159:150    zero   Ignored
=========  =====  ==========================================================

An open adds the window origin and the texture size. The window covers
16x16 blocks of 8x8 texels at level 0, that is 128x128 texels, and its
origin is given in units of 16 blocks. The fields of an open are listed
below.

=========  =====  ==========================================================
Bits       Field  Meaning
=========  =====  ==========================================================
25:18      ox     Window origin, block column / 16
33:26      oy     Window origin, block row / 16
37:34      lw     log2 of the texture width in texels (0 to 15)
41:38      lh     log2 of the texture height in texels (0 to 15)
159:42     zero   Ignored
=========  =====  ==========================================================

A close carries only kind and obj. Bits 159:18 are ignored. A slot of
kind 3 is dropped and counted in DROP_RESERVED.

3.3 Window lookup
-----------------

Slots are looked up one beat per cycle, in stream order, against the window
table, which holds one entry per tile (valid and object identifier). Each
slot sees the table as left by all earlier slots, including those of the
same beat. The outcome of each kind is given below.

==========  ======================  ====================================
Kind        Condition               Outcome
==========  ======================  ====================================
quad        obj is open             Sent to the window's tile
quad        obj is not open         Dropped, DROP_NOT_OPEN + 1
open        obj is open             Dropped, DROP_DUP_OPEN + 1
open        a tile is free          Binds a tile, sent to it with the
                                    current LOD_BIAS
open        no tile is free         Dropped, DROP_NO_TILE + 1,
                                    FLAGS.OPEN_NO_TILE set
close       obj is open             Unbinds the tile, sent to it
close       obj is not open         Dropped, DROP_BAD_CLOSE + 1
reserved    any                     Dropped, DROP_RESERVED + 1
==========  ======================  ====================================

A tile is free when no window is bound to it. A tile that is unbound by a
close becomes free for opens of later beats, not of the beat that closed
it. An open takes the first free tile at or after the round-robin pointer,
counting upwards and wrapping at NUM_TILES, and the pointer then moves to
the tile after the one taken. The pointer is 0 after reset. Two opens in
one beat therefore take two different tiles, and a beat [close 7, open 7]
binds object 7 to a tile other than the one that it has just left.

An open of an object that is already open counts in DROP_DUP_OPEN even
when all tiles are bound, and does not set the flag. A dropped open does
not move the pointer. A quad with no coverage is sent to its tile, where it
sets and drops nothing. Each slot of kind quad that is transferred
counts in QUAD_COUNT, whether it is dropped or not, and slots whose valid
bit is clear count nowhere.

3.4 Issue order and rate
------------------------

Slots that are sent to tiles wait in a 16-entry issue queue. Each cycle up
to four entries are issued, to four different tiles, oldest first, and the
entries of one tile always leave in stream order. A close is held in the
queue until the last record of the previous window of its tile has
entered the output queue, and all later entries of that tile wait behind
it. Entries of other tiles pass it.

A beat is looked up when the payload store has room in the column of each
of its valid slots (7, 7, 8 and 10 entries for slot positions 0 to 3) and
the append register, which holds one looked-up beat for a cycle, is free
or empties in the same cycle. The append register empties into the queue
when the occupancy of the queue, less the entries issued in the same
cycle, plus the surviving slots of the beat is at most 16. Otherwise the
beat waits in the skid buffer, and quad_ready falls when the skid buffer
is full.

A tile takes one slot per cycle. The stream is therefore taken at four
quads per cycle whenever every 16 consecutive quads hold at most four of
any one window and no close is held.

The queue can still refuse one beat when its 16 entries belong to only
three tiles, because only three then issue. This was seen in 5 of 240
generated sustained streams at 12 tiles and in 1 of 240 at 14 (section
3.1.1 of the specification).

3.5 Latency
-----------

Without contention, a quad accepted on edge 0 sets its blocks in the bitmap
on edge 14 + floor(t / 4) for tile t. At 12 tiles that is edge 14 for
tiles 0 to 3, 15 for tiles 4 to 7 and 16 for tiles 8 to 11. The bank
swap of a close takes place on the same edge as the sets of a quad that
would have been accepted with it. The limit of 16 edges is reached at 12
tiles, and NUM_TILES cannot be raised above 12 without exceeding it.

4 Level of detail
=================

The tile computes one mip level for each quad from all four pixels,
covered or not. All arithmetic is on integers, and the definition below is
exact.

1. Differences, 17-bit signed: dux = u1 - u0, dvx = v1 - v0,
   duy = u2 - u0 and dvy = v2 - v0.
2. Magnitudes, 16-bit unsigned: the absolute value of each difference.
3. Squares, 32-bit: a = dux^2, b = dvx^2, c = duy^2, d = dvy^2.
4. Scaling by the texture size, 63-bit:
   Sx = a x 2^(2 lw) + b x 2^(2 lh) and Sy = c x 2^(2 lw) + d x 2^(2 lh).
   Sx / 2^32 is the squared length of the x footprint in texels squared.
5. Longer length: S = max(Sx, Sy).
6. log2 in signed 4.4, as the value L (sixteenths of a texel's log2):

   * If S is 0, L = -256, the most negative value.
   * Otherwise p is the position of the leading one of S (0 to 62) and m
     is the eight bits that follow it, padded with zeros on the right when
     p is below 8. k is the number of thresholds T = {24, 49, 76, 107,
     139, 175, 214} that m reaches or exceeds (m >= T). Then
     L = 8p + k - 256.

   The thresholds are ceil(256 x (2^(i/8) - 1)) for i = 1 to 7. k/8 is
   therefore the fraction of log2 S truncated to eighths, and L is log2 of
   the length truncated to sixteenths, from the eight leading bits of S.
7. Bias, signed: B = L + bias, where bias is the window's LOD bias in
   signed 4.4 (an 8-bit two's complement value in sixteenths).
8. Level: floor(B / 16), clamped to 0 to 4.

For example, a texture of width 256 (lw = 8) and a difference of
dux = 128 (half a texel) gives S = 2^30, L = -16 (-1.0), and with a bias
of +16 (+1.0) level 0.

5 Footprint
===========

Each covered pixel of a quad is mapped by a separate lane onto at most two
block rows and two block columns. An uncovered pixel sets nothing and
drops nothing. For pixel UV (u, v), level l, log2 sizes lw, lh and window
origin (ox, oy), the steps are as follows.

1. Level sizes: lwl = max(lw - l, 0) and lhl = max(lh - l, 0).
2. Texel position, signed, in units of 2^-16 texel:
   X = u x 2^lwl - 32768, the texel centre convention.
3. Bilinear pair: x0 = floor(X / 65536), x1 = x0 + 1.
4. Clamp to edge: cx0 and cx1 are x0 and x1 clamped to 0 to 2^lwl - 1.
5. Block columns: bx0 = floor(cx0 / 8), bx1 = floor(cx1 / 8).
6. Steps 2 to 5 give by0 and by1 from v and lhl.
7. Window at level l: n = 16 / 2^l blocks square, with origin
   oxl = ox x n and oyl = oy x n in level-l blocks.
8. A block (bx, by) is inside when 0 <= bx - oxl < n and
   0 <= by - oyl < n.

The pixel's distinct blocks are the distinct pairs in
{bx0, bx1} x {by0, by1}, of which there are one, two or four. Each
distinct block outside the window is dropped and adds one to DROP_BLOCKS.
The inside blocks of row by0 form set 0, and those of row by1, when by1
differs from by0, form set 1. A set has the word address
base(l) + (by - oyl) and a mask with bit (bx - oxl) set for each of its
inside blocks. A set with an empty mask, or the second set when by1
equals by0, is not made. base(l) is 0, 16, 24, 28 and 30 for levels 0
to 4, and word 31 is never set.

6 Occupancy bitmap
==================

Each tile has two banks of 32 words of 16 bits. One bank fills while the
other drains. A set ORs its mask into its word of the filling bank. Sets
that reach one word in the same cycle, from any lanes and ports, merge by
OR, and quads of one tile take effect in stream order. The content of a
bank therefore does not depend on how sets meet.

An open binds its window to the bank that the tile fills next. A close
swaps the banks after all earlier slots of its tile have set their blocks
and before any later slot sets one. A close followed at once by an open
on the same tile therefore does not mix the two windows. The two banks
hold separate window contexts (object, origin, sizes and bias).

7 Work records
==============

7.1 Format
----------

Each work record describes one word of a closed window's bank, with the
fields below.

=========  =====  ==========================================================
Bits       Field  Meaning
=========  =====  ==========================================================
15:0       obj    Object identifier of the window
18:16      level  Mip level, 0 to 4
30:19      row    Absolute block row at that level, oyl + word row
42:31      col    Absolute block column of mask bit 0, oxl
58:43      mask   Bit j set for block column col + j
59         last   Set on the last record of the window
63:60      tile   Tile that held the window
=========  =====  ==========================================================

Only mask bits 0 to n-1 can be set at level l, where n = 16 / 2^l.

7.2 Drain order
---------------

A closed window gives one record for each non-empty word of its bank, from
the lowest word address up, and the last of them has the last flag set. A
window with no non-empty word gives a single record, with level 0, row
oy x 16, col ox x 16, an empty mask and the last flag set. A tile's windows
drain strictly one after another, in the order of their closes. Records of
different tiles interleave in an order that the interface leaves free. A
consumer therefore separates windows by the tile field and ends each one
at its last flag.

7.3 Handshake
-------------

A record is transferred on a rising edge of clk at which rec_valid and
rec_ready are both high. Once rec_valid is high, rec_valid and rec_data hold
until the transfer. rec_ready may change in any cycle, and with rec_ready
held high one record can leave in each cycle. rec_valid is low while the
core is in reset.

8 Registers
===========

8.1 Access
----------

The register block is an APB3 slave on pclk. Addresses are byte addresses,
and bits 1:0 of apb_paddr are ignored. Registers marked pclk and unmapped
addresses answer in the first access cycle. Registers marked clk are in
the core domain, and an access to one crosses to clk and back:
apb_pready is low for 3 pclk cycles at the rated clocks, or 4 when the
setup phase directly follows the completion of another access to a clk
register. A read of an unmapped address returns 0 and a write to one
has no effect, both with PSLVERR. Bits that the map does not name read
as 0, and writes to them have no effect. A write to a read-only register
has no effect and completes without error.

Counters are 32 bits wide, wrap, and are cleared by reset and by
COUNTER_CLEAR. The register map is given below.

======  ==============  ======  ======  ==============================================
Offset  Name            Access  Domain  Content
======  ==============  ======  ======  ==============================================
0x000   ID              RO      pclk    0x54564D01
0x004   CONFIG          RO      pclk    [4:0] NUM_TILES, [15:8] issue queue depth (16),
                                        [23:16] output queue depth (16)
0x010   LOD_BIAS        RW      clk     [7:0] LOD bias, signed 4.4, reset 0
0x014   STATUS          RO      clk     [15:0] bound tiles (bit t for tile t, 0
                                        from bit NUM_TILES up),
                                        [20:16] issue queue occupancy,
                                        [31:24] tiles with drain work, count
0x018   FLAGS           W1C     clk     [0] OPEN_NO_TILE
0x020   QUAD_COUNT      RO      clk     Slots of kind quad transferred
0x024   RECORD_COUNT    RO      clk     Work records transferred
0x028   DROP_NOT_OPEN   RO      clk     Quads of windows that are not open
0x02C   DROP_DUP_OPEN   RO      clk     Opens of windows that are open
0x030   DROP_BAD_CLOSE  RO      clk     Closes of windows that are not open
0x034   DROP_RESERVED   RO      clk     Slots of the reserved kind
0x038   DROP_NO_TILE    RO      clk     Opens dropped with every tile bound
0x03C   DROP_BLOCKS     RO      clk     Blocks outside their window
0x040   COUNTER_CLEAR   WO      clk     Writing 1 to bit 0 clears every counter
======  ==============  ======  ======  ==============================================

A new LOD_BIAS value applies to every open accepted after the write has
completed. Counter values read over APB lag the stream by a few cycles,
and longer while a beat waits for room in the issue queue, and, for
DROP_BLOCKS, while a quad waits behind a held close.
DROP_BLOCKS counts a block once for each pixel that drops it. STATUS[31:24]
counts the tiles whose drain job still has records to grant. When a FLAGS
bit is set by an event in the cycle in which a write clears it, the set
wins. Outside a core reset, a read of COUNTER_CLEAR returns 0 without
error. A write to a read-only clk register still crosses to the core, and
it therefore ends with PSLVERR while the core is in reset.

8.2 Core reset and APB
----------------------

An access to a clk register while the core is in reset, as seen by the
pclk side, completes in its first access cycle with PSLVERR. When the pclk
side sees the core reset during an access that has already crossed, it
completes that access with PSLVERR and withdraws its request. A write that
the core had already performed stays done in full, and a write that it
had not yet seen is not performed. After its reset the core ignores a
request that was already high, and no access is replayed.

9 Resets
========

Each reset pin is synchronized on both edges by two flops of its clock
before it reaches any register. All registers that are reset are reset
synchronously. The effect of each reset alone is given below.

=======  ====================================================================
Reset    Effect
=======  ====================================================================
rst_n    All windows are closed without records, both banks of each tile
         are cleared, the queues are emptied, the counters, FLAGS and
         LOD_BIAS are cleared and the round-robin pointer is 0. quad_ready
         and rec_valid are low from the third or fourth clk edge after
         rst_n falls until at least the second edge after it rises. APB
         accesses to clk registers end with PSLVERR as in section 8.2, and
         ID and CONFIG still answer.
presetn  The APB slave returns to idle, and an access in flight is
         abandoned. A write that the core had already performed stays
         done in full. The core, its stream and its records are not
         affected.
=======  ====================================================================

The minimum low time of rst_n is 48 clk periods, and at least 4 pclk
periods plus 8 clk periods. That of presetn is 4 pclk periods. Both are
derived in the marker specification, section 2.2. An access may start in
the first pclk cycle after presetn rises. A beat may be offered in the
first clk cycle after rst_n rises, and is accepted once quad_ready is
high.

10 Points where requests meet
=============================

The outcome wherever requests can meet on one address or resource is
listed below.

=======================================================  ===================================
Case                                                     Outcome
=======================================================  ===================================
Sets to one word in one cycle                            Merged by OR
Two quads of one tile                                    Taken in stream order, one per
                                                         cycle. The bank content is the OR
Commands among quads in one beat                         Stream order, as in section 3.3
Open with every tile bound                               Dropped and counted, flag set
Close on a tile whose last window drains                 Held in the issue queue with the
                                                         later entries of its tile
Records of different tiles                               Order free between tiles, in
                                                         order within a tile
Drain read and sets on one tile                          Different banks, no interaction
APB access during a core reset                           PSLVERR
LOD_BIAS write and an open accepted before it completes  The old value if the open is looked
                                                         up before the setup phase of the
                                                         write, otherwise the old or the new
                                                         value
COUNTER_CLEAR and a counted event                        The event is lost or counted once
=======================================================  ===================================
