boonville-shp specification
===========================

boonville-shp sharpens 10-bit 4:2:2 video one 64 x 32 tile at a time. For every
8 x 8 block of luma we find the best match in the prior frame, carry the prior
frame's sharpening gain along that motion, blend it with a gain taken from the
block's own texture, and apply the result to a 5 x 5 high-pass of the luma.
Chroma passes through, delayed to match. The block is flat, in IHP SG13G2, with
one core clock of 133 MHz (constrained at 7.5 ns), and processes one pixel per
cycle, so a tile takes 2,048 cycles.

What is seen at the ports and registers is in the boonville-shp interface
specification. This document covers the algorithm, the schedule, the
clocking, the floorplan and the main sizes.

Throughput
----------

A 1080p frame is 30 tiles across and 34 tile rows down (the last row partly
filled), so 1,020 tiles. At 50 frames a second that is 51,000 tiles and
104.4 million cycles a second. At 133.3 MHz we have 27% in hand.

The input packet is 1,354 beats and the output packet 1,040 beats, so the input
stream runs at 66% and the output stream at 51% of its full rate.

Algorithm
---------

All arithmetic below is exact integer arithmetic. ``>>`` is a floor shift
(arithmetic for signed values) and ``clip(v, lo, hi)`` saturates. The reference
model implements exactly these formulas.

Coordinates
~~~~~~~~~~~

Tile pixels are (x, y) with x = 0..63 and y = 0..31. Blocks are (bx, by) with
bx = 0..7 and by = 0..3 and hold pixels x = 8bx..8bx+7, y = 8by..8by+7. Gain
cells are (cx, cy) with cx = 0..15 and cy = 0..7 and hold pixels
x = 4cx..4cx+3, y = 4cy..4cy+3. Block (bx, by) holds cells 2bx..2bx+1 by
2by..2by+1.

The input sections give four arrays:

- ``P[wy][wx]``, prior luma window, 8 bits, wx = 0..79, wy = 0..37. Element
  (wx, wy) is tile position (wx - 8, wy - 3).
- ``Gp[gy][gx]``, prior gain window, 8 bits, gx = 0..23, gy = 0..9. Element
  (gx, gy) is cell (gx - 4, gy - 1).
- ``L[ay][ax]``, current luma with apron, 10 bits, ax = 0..67, ay = 0..35.
  Element (ax, ay) is tile position (ax - 2, ay - 2).
- ``C[y][x]``, chroma, 10 bits, Cb at even x and Cr at odd x.

The matcher sees current luma at 8 bits: ``B(x, y) = L[y+2][x+2] >> 2``.

Block matching
~~~~~~~~~~~~~~

``SAD_COLUMNS`` = N is odd, 9 to 17. The search range is R = (N - 1) / 2, so
column c = 0..N-1 tests dx = c - R, and the seven passes test dy = -3..+3. The SAD of a block is::

    SAD(dx, dy) = sum over r = 0..7, i = 0..7 of
                  | B(8bx+i, 8by+r) - P[8by+r+dy+3][8bx+i+dx+8] |

A SAD is at most 64 x 255 = 16,320 and fits the 14-bit accumulator.

The best match is the minimum SAD. Ties are settled exactly so: inside one pass
the lowest column index (the most negative dx) wins, and a later pass replaces
the best of the earlier passes only when its minimum is strictly smaller. So the
lowest dy wins across passes. The result is the motion vector (dx, dy) and the
best SAD ``S``.

The vector points from the block to its match in the prior frame. Content that
moves by (a, b) pixels from the prior frame to the current one is therefore
found at (dx, dy) = (-a, -b).

Texture gain
~~~~~~~~~~~~

The texture measure and its gain are::

    T  = sum over r = 0..7, i = 0..6 of | B(8bx+i+1, 8by+r) - B(8bx+i, 8by+r) |
       + sum over r = 0..6, i = 0..7 of | B(8bx+i, 8by+r+1) - B(8bx+i, 8by+r) |
    Gt = min(255, TEX_BASE + ((T * TEX_SLOPE) >> 10))

T is at most 112 x 255 = 28,560 (15 bits).

Motion-compensated prior gain
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For each of the block's four cells (cx, cy), in quarter-cell units::

    sx = 4cx + dx        ix = sx >> 2        fx = sx & 3
    sy = 4cy + dy        iy = sy >> 2        fy = sy & 3
    g(a, b) = Gp[b + 1][a + 4]
    Gm = ( (4-fx)(4-fy) g(ix, iy)   + fx(4-fy) g(ix+1, iy)
         + (4-fx) fy    g(ix, iy+1) + fx fy    g(ix+1, iy+1) + 8 ) >> 4

Over every motion vector the cells touched by block (bx, by) are
ix = 2bx-2..2bx+4 and iy = 2by-1..2by+2, a 7 x 4 window, which lies inside the
prior gain window for every block. For one motion vector the four cells touch
3 x 3 of them.

Blend
~~~~~

The blend weight and the new gain are::

    W  = clip(((BLEND_THR - S) * BLEND_SLOPE) >> 8, 0, 64)      (signed difference)
    Gn = (W * Gm + (64 - W) * Gt + 32) >> 6

Gn is the cell's new gain, 8 bits, with unity at 64. A good match (small S)
weights the carried prior gain, so the gain follows the picture detail from
frame to frame.

Sharpening
~~~~~~~~~~

For each tile pixel (x, y), with ``l(u, v) = L[y+v+2][x+u+2]``::

    H  = 24 l(0, 0) - (sum over u, v = -2..2 of l(u, v)) + l(0, 0)
    K  = H - CORE_THR if H > CORE_THR, H + CORE_THR if H < -CORE_THR, else 0
    G  = Gn of cell (x >> 2, y >> 2)
    Yo = clip(l(0, 0) + ((K * G + 256) >> 9), 0, 1023)

H is the zero-sum 5 x 5 high-pass (centre weight 24, the other 24 taps -1) and
lies within -24,552..24,552 (16 bits signed). The gain is always the new gain of
the same tile, never the prior one. Chroma is not filtered.

Units and schedule
------------------

Engine time
~~~~~~~~~~~

The engine (matcher, gain unit, sharpener and the packer's input side) runs on
one tile timer ``t`` of 2,048 cycles, 32 block slots of 64 cycles. ``c = t mod 64``
is the slot cycle and ``s = t / 64`` the slot. Block (bx, by) is matched in
slot s = 8by + bx. The timer runs whenever ``advance`` is high, from the end of
the core reset on, whether or not a tile is in progress. Times below count engine
cycles from the matcher's tile start at t = 0 and run on past 2,047 into the next
period.

``advance`` is a registered enable made by the packer from its FIFO level. It
drives the engine's clock gates and qualifies every engine SRAM access, so a
stall freezes the engine's whole state. The macros keep ``A_DOUT`` until their
next read, so the engine resumes exactly. The loader, the BIST and the ring node
never stop with ``advance``.

Tile start
~~~~~~~~~~

At t = 1,984 (the start of slot 31) the engine decides whether the next period
starts a tile: it does when the next half in load order holds a complete good
packet, the core holds an applied configuration set, and no BIST is running.
If so, the block cache loads block (0, 0) of that half during slot 31 and the
tile starts at t = 0. If not, the next period passes with no tile, and the
decision is made again at its slot 31. Tiles sent back to back therefore start
every 2,048 cycles.

A pending BIST stops the loader from taking a new packet, but the tiles already
loaded are still started and sent, and the BIST starts once the core is empty.
The decision must not test for a pending BIST. A half that holds a complete
packet empties only through a tile start, and the BIST waits for both halves to
be empty, so such a test would deadlock whenever the request arrives while a
packet is loading. A BIST runs only with both halves empty, so no half is ready
while it runs and the last condition needs no logic of its own.

At the tile start the core copies its applied configuration set into the copy
of the tile's half. The gain unit, the sharpener and the packer read only that
copy, so each tile is processed with one set.

Block matcher
~~~~~~~~~~~~~

In each slot the matcher runs 7 passes (dy = -3..+3) of 8 rows. Issue cycle
c = 8p + r (p = 0..6 is dy + 3, r = 0..7) reads window row
wy = 8by + r + dy + 3 from the three window banks of the active half. Groups
bx, bx+1 and bx+2 (24 pixels, tile x = 8bx-8..8bx+15) lie in banks bx mod 3,
(bx+1) mod 3 and (bx+2) mod 3, at address 4wy + g / 3 for group g.

+-------+----------------------------------------------------------------------------------------+
| Stage | Work                                                                                   |
+=======+========================================================================================+
| M0    | read issue (address and enable at the macro pins)                                      |
+-------+----------------------------------------------------------------------------------------+
| M1    | SRAM access, ``A_DOUT`` into the wrapper's capture register                            |
+-------+----------------------------------------------------------------------------------------+
| M2    | half select and bank rotation into the window row register (one copy per column group) |
+-------+----------------------------------------------------------------------------------------+
| M3    | eight absolute differences per column                                                  |
+-------+----------------------------------------------------------------------------------------+
| M4    | adder tree to two partial sums per column                                              |
+-------+----------------------------------------------------------------------------------------+
| M5    | row sum per column                                                                     |
+-------+----------------------------------------------------------------------------------------+
| M6    | accumulator: 14-bit add, cleared at r = 0                                              |
+-------+----------------------------------------------------------------------------------------+

The current block's row r comes from the block cache, delayed to meet the window
row at M3. The cache has two copies of 64 bytes. The loaded copy is written from
the luma buffer as the words arrive (16 reads, two luma words for each of the 8
rows). At the end of c = 63 the working copy takes the loaded copy, and it then
rotates by one row every cycle. So entry 6 always holds the row that meets the
window row at M3, and entry 4 the row above it for the texture. This behaves as
two copies that swap at each slot start, without a 16:1 read multiplexer.

Row r of block (bx, by) is luma line ay = 8by + r + 2, words j0 and j0 + 1 with
j0 = (8bx + 2) / 6. Even rows come from macro r0 and odd rows from r1, at the
same word addresses, and each luma macro has a request port of its own for its
8 reads. The cache makes requests only at c = 2..60, so the last data is
written by c = 62. The RTL assertion ``block_cache_loaded`` fires if a block's
16 reads have not all been granted by c = 60.

After row 7 of a pass the N sums go through a minimum tree of three registered
levels and a compare with the best of the earlier passes. Each level takes the
minimum of groups of three, as two comparisons in series (first against second,
then the winner against third), and keeps the earlier candidate on a tie. For
17 columns the levels reduce 17 to 6, 2 and 1 (for 9 columns, 9 to 3, 1 and 1).
Groups are padded with the largest code, which no SAD reaches. 56 of the 64 slot
cycles issue reads.

Gain unit and the 12-cycle budget
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The gain unit accumulates T at c = 5..12 from the block cache rows of pass
dy = -3 as they pass (the rows are at M3 at c = 3..10). T is final long before
it is needed, so T x ``TEX_SLOPE`` is formed one slope bit a cycle at
c = 13..20, and Gt is registered at c = 21. It is held until c = 21 of the next
slot and used at c = 5 of that slot, for the write of this block.

At c = 16..23 the gain unit reads the 8 words of the gain macro that hold the
7 x 4 prior gains the block can touch, two words for each of the four cell rows.
Read 2k + j, at c = 16 + 2k + j, is word 3gy + j0 + j of window row
gy = 2by + k, with j0 = 1 when bx >= 3 and 0 otherwise. The window cells
gx = 2bx + 2..2bx + 8 always lie in these two words, and only their 28 bytes are
kept.

The unit selects its configuration per half. ``TEX_*`` come from the copy of the
half of the block in its slot, and ``BLEND_*`` from the copy of the half of the
block being written.

The last row sum of the block (pass dy = +3, row 7) is registered at M5 in
c = 60. From there:

+-------+---------------+-------------------------------------------------------+
| Cycle | c (next slot) | Stage                                                 |
+=======+===============+=======================================================+
| 0     | 60            | last row sum registered (M5)                          |
+-------+---------------+-------------------------------------------------------+
| 1     | 61            | accumulator holds the block's last SAD (M6)           |
+-------+---------------+-------------------------------------------------------+
| 2-4   | 62, 63, 0     | minimum tree, three registered levels                 |
+-------+---------------+-------------------------------------------------------+
| 5     | 1             | compare with the earlier passes; (dx, dy) and S final |
+-------+---------------+-------------------------------------------------------+
| 6     | 2             | 3 x 3 prior gains selected; ``BLEND_THR`` - S         |
+-------+---------------+-------------------------------------------------------+
| 7     | 3             | horizontal interpolation; W (multiply and clip)       |
+-------+---------------+-------------------------------------------------------+
| 8     | 4             | vertical interpolation and rounding, Gm               |
+-------+---------------+-------------------------------------------------------+
| 9     | 5             | W x Gm and (64 - W) x Gt + 32                         |
+-------+---------------+-------------------------------------------------------+
| 10    | 6             | sum >> 6 into the write-data register                 |
+-------+---------------+-------------------------------------------------------+
| 11    | 7             | one masked write of four bytes at the macro pins      |
+-------+---------------+-------------------------------------------------------+

The product for W does not fit one 7.5 ns cycle together with the subtraction,
so W is finished in cycle 7 and used in cycle 9. Gn never exceeds 255, so no
clip is needed before the write.

So block (bx, by)'s write is at t = 64(8by + bx) + 71. The RTL assertion
``gain_write_bound`` checks in every run that each write is at most 12 cycles
after its block's last row sum.

Gain macro words
~~~~~~~~~~~~~~~~

Words 0..29 hold the prior gain window in raster order: word 3gy + j holds
``Gp[gy][8j..8j+7]``, byte i in bits 8i+7:8i. Words 32..47 hold the new gains,
one word for each pair of blocks with both of their cell rows: word
32 + 4by + k holds cells cx = 4k..4k+3 of rows 2by (bytes 0..3) and 2by+1
(bytes 4..7), byte (cy - 2by) * 4 + (cx - 4k). Block (bx, by) writes the four
bytes of its cells in word 32 + 4by + bx / 2 with a byte mask, in one write. The
write data carries the block's two cell pairs in both halves of each row, and
``A_BM`` selects bytes 0, 1, 4 and 5 for even bx or 2, 3, 6 and 7 for odd bx.

The gain macro of a half is shared by the gain unit, the sharpener and the packer
on a fixed schedule of slot cycles, so no two of them meet:

+---------------+----------------------------------------------+
| c             | Access                                       |
+===============+==============================================+
| 7             | gain unit write of the previous slot's block |
+---------------+----------------------------------------------+
| 16..23        | gain unit prefetch of the current block      |
+---------------+----------------------------------------------+
| 8, 24, 40, 56 | sharpener reads (word k = 3, 0, 1, 2)        |
+---------------+----------------------------------------------+
| 32..35        | packer reads of a block row's four words     |
+---------------+----------------------------------------------+

The RTL assertion ``gain_port_single`` checks that at most one of them drives the
port in any cycle.

The sharpener delay D
~~~~~~~~~~~~~~~~~~~~~

The sharpener presents output pixel (x, y) at t = D + 64y + x. It reads word k
of line y's gains (cells 4k..4k+3) six cycles before its first pixel 16k, at
t = D + 64y + 16k - 6. The word of blocks (6, by) and (7, by) is first needed at
line 8by, x = 48, and block (7, by) writes it at t = 512by + 519. The read must
come after the write::

    D + 512by + 48 - 6 >= 512by + 520,   so   D >= 478

We take D = 478. The sharpener's reads then fall at c = (472 + 16k) mod 64,
that is 24, 40, 56 and 8, clear of the gain unit's cycles. The four words of
block row by are final at t = 512by + 520 and are read by the packer at
c = 32..35 of slot 8by + 15, at t = 512by + 992..995.

Sharpener
~~~~~~~~~

The sharpener works in raster order, one pixel a cycle. For each output line it
reads the five luma rows ay = y..y+4 (12 words a row, 60 reads in the 64-cycle
line), even rows from macro r0 and odd rows from r1, and keeps a 5 x 5 window.

Luma reads of a tile start at t = 461. Word j of the five rows is read as a group
of three cycles: r0 and r1 together twice, then the macro that holds rows y,
y + 2 and y + 4 alone. In the 64 cycles from t = 461 + 64y (phase m, at slot
cycle c = 13 + m) the groups are:

- word 0 of line y at m = 0..2,
- word 11 of line y - 1 at m = 3..5,
- word j = 1..10 of line y at m = 6j + 1..6j + 3.

A line needs 68 columns in 64 cycles, so word 0 of a line is finished early and
held for one word. The window reaches pixel x at t = 473 + 64y + x, and the
pixel leaves five cycles later. From the first read of a line to its first pixel
is therefore 17 cycles, and D = 478 is met with the first luma read at
t = 478 - 17 = 461.

Its luma reads take priority over the block cache's, which takes the free
cycles of each macro. The sharpener uses at most 36 cycles of a macro in a line,
and at most 32 of its reads of one macro fall into any one slot, so the cache
finds its 8 reads a macro within c = 2..60.

Gain word k of line y is read at t = 472 + 64y + 16k. Each chroma word (four
samples) is read once, at t = 475 + 64y + 4j, from chroma macro 0 for even lines
and 1 for odd lines, and used from the capture register over the four cycles of
its pixels. This relies on no other unit reading the chroma macros of that half
while the tile is sharpened, which the loader's release rule ensures. Luma and
gain words are taken exactly two cycles after issue, so block cache, gain unit
and packer reads in between do no harm.

The sharpener steers its luma, chroma and gain reads by three half bits of their
own. At a tile boundary the new tile's luma reads, from t = 461 of its period,
overlap the old tile's last luma group (word 11 of line 31, read at m = 3..5 of
the next line's cycles) and its last chroma reads (to t = 2,519, that is t = 471
of the new period).

Output packer
~~~~~~~~~~~~~

The packer forms pixel pairs (x = 2m, 2m+1), inserts the block row's four gain
beats after line 8by + 7 (holding the next line's first pixel beats meanwhile),
and drives ``m_axis`` from a FIFO of 8 entries. Entry 0 of the FIFO is the
``m_axis`` output register. Every ``m_axis`` output is a register, and
``m_axis_tready`` goes only into registers.

A free-clock input register takes the engine's beat in a cycle with ``advance``
high and writes it into the FIFO in the next cycle, whatever ``advance`` is
then. ``advance`` is registered from the current level as (level <= 5), so it is
high while the FIFO holds at most 5 entries. With the input register's cycle of
latency the level peaks at exactly 8 under a long stall, so every entry is used
and none overflows. The RTL assertion ``fifo_no_overflow`` checks this.

The four gain words of block row by are read at c = 32..35 of slot 8by + 15
(t = 512by + 992..995) and regrouped into raster order of cells. Their beats
enter the FIFO input register at t = 512by + 995, 997, 998 and 999, the earliest
the reads allow. The pixel pairs of line 8by + 8 wait meanwhile in a pixel queue
of 5 entries (four samples and a first-beat flag each), and the tag is inserted
as the first beat of a packet leaves the queue.

The last pixel of line 31 is presented at t = 2,525. ``picture_done`` is high in
the engine cycle that hands the tile's last beat (gain beat 3 of block row 3) to
the FIFO input register, at t = 2,535, after every read of the tile. The top
releases the tile's picture group on it.

Tile loader
~~~~~~~~~~~

The loader takes ``s_axis`` through a skid buffer and writes each beat into one
word of the free half (load order alternates h0, h1 for good packets). Each half
has two release flags. The search group (window banks) is free once the matcher
has finished that half, and the picture group (luma, chroma, gain) once the
sharpener and the packer have. The loader holds ``s_axis_tready`` low while the
section it is about to write belongs to a group that is not yet free, so the
window section of the next tile loads while the previous tile is still being
sharpened.

+-------------------------+---------------------------+----------------------------------------+
| Section                 | Beats                     | Destination                            |
+=========================+===========================+========================================+
| window, beat b = 0..379 | wy = b / 10, g = b mod 10 | bank g mod 3, word 4wy + g / 3         |
+-------------------------+---------------------------+----------------------------------------+
| gain, beat b = 0..29    |                           | gain macro word b                      |
+-------------------------+---------------------------+----------------------------------------+
| luma, beat b = 0..431   | ay = b / 12, j = b mod 12 | macro r(ay mod 2), word 12(ay / 2) + j |
+-------------------------+---------------------------+----------------------------------------+
| chroma, beat b = 0..511 | y = b / 16, j = b mod 16  | macro (y mod 2), word 16(y / 2) + j    |
+-------------------------+---------------------------+----------------------------------------+

The tile tag in the first chroma beat is kept in a register of the half.

Beats are written to the macros raw: all 64 bits, or bits 47:0 for the chroma
macros. The bits past the samples (luma bits 63:60, chroma bits 47:40 with the
tag bits of the first beat) are stored and ignored by the readers. Writes do not
wait for ``s_axis_tlast``, so the beats of a packet that turns out bad are
written into the free half. That half stays free, so this is harmless, and it
keeps ``s_axis_tlast`` off the write path.

A packet whose ``s_axis_tlast`` comes before beat 1,353 or is missing on beat
1,353 is dropped: the half stays free, the sticky error bit is set, no output
packet is made, and after a missing ``tlast`` the loader discards beats up to and
including the next ``tlast``. The load order is not advanced by a dropped packet.

In steady state the picture group of a half is released at t = 2,535 of its
tile (``picture_done``), which is t = 487 of the next period, so the loader
waits about 100 cycles after the window section and finishes the packet near
t = 1,460, well before the decision at t = 1,984.

Memory BIST
~~~~~~~~~~~

A BIST request from the TAP is taken only between input packets. Once it is
pending, the loader accepts no new packet. The tiles already loaded are still
started and sent (see Tile start), and the BIST starts when the skid buffer is
empty, both halves are empty, the engine is idle (no tile in any stage) and the
output FIFO is empty. It holds ``s_axis_tready`` low, raises ``A_BIST_EN`` after
two idle cycles, and runs March C- four times: on half 0's eight macros and then
on half 1's with the solid background, and then on both again with the
alternating background::

    up(w0); up(r0, w1); up(r1, w0); down(r0, w1); down(r1, w0); up(r0)

One ``A_BIST_EN`` level serves all 16 macros and stays high over all four
passes.
Each macro takes it from a register of its own, one cycle behind the
controller's level, which is why it rises after two idle cycles. The
controller issues one operation a cycle, and the read and the write of a
two-operation element go on consecutive cycles at one address, so a BIST takes
4 x 2,560 operation cycles. Addresses run over 256 words, and the gain macros
take only the first 64 of them.

The data come from two pattern nets, one for the even bits of ``A_BIST_DIN``
and one for the odd bits. We need both because a short between two bits of a
word, or between their bit lines, is invisible while both bits are written
alike.

- With the solid background both nets carry the element's value, and a word
  is all zeros or all ones.
- With the alternating background the odd net carries the inverse. w0 then
  writes 0xAAAA_AAAA_AAAA_AAAA and w1 its inverse 0x5555_5555_5555_5555 (48-bit
  words alike), so every pair of neighbouring bits is written to opposite
  values in both data states.

The wrappers' sticky fail bits are cleared in the quiet cycle after
``A_BIST_EN`` rises. Each wrapper compares its capture register with the
expected pattern two cycles after each read, its even bits with the expected
even value and its odd bits with the expected odd value, and sets its fail bit
on a mismatch. ``A_BIST_EN`` falls one idle cycle after the last read has been
compared, and ``s_axis_tready`` rises two cycles after that. Both halves are
left empty, so the next tile reloads.

From an idle core a BIST therefore holds ``s_axis_tready`` low for exactly
10,248 cycles: the cycle in which the hold starts, two entry cycles, 10,240
operation cycles, two cycles for the last compare and three exit cycles. The
bench checks that figure, and the bist run measured 10,248.

A request that falls while the BIST is pending cancels it. A request that falls
while the BIST runs lets it finish, but ``done`` is not set.

The macros' rule is that no access is made in the cycle before or after
``A_BIST_EN`` changes. The RTL assertion ``bist_en_quiet`` in every wrapper
checks it in every run.

Configuration
-------------

Configuration is written over the ring into a staged set and applied by a write
to the commit register (see the interface specification for the registers).

- A commit copies the staged set into the committed copy in the ring domain and
  starts a transfer of the committed copy to the core.
- While the transfer is pending, the staged registers and the commit register are
  locked: writes to them are refused with the error bit of the frame's status.
- The core keeps the set it received as its applied set and copies it into the
  tile's half at each tile start. A set committed in slot 31 of a tile therefore
  applies from the next tile start that follows its arrival, never in mid-tile.
- After a core reset, the core has no applied set. It requests the committed
  copy from the ring domain and starts no tile until that set has arrived.
- A ring reset returns the staged set and the committed copy to their defaults
  and sends nothing, so the core's applied set and the tiles in flight are
  untouched. A later core reset then reloads the defaults.

Crossings
~~~~~~~~~

Every multi-bit value crosses as held data under a four-phase handshake.

- The sender loads a transfer register (no reset) only while its request and the
  synchronised acknowledge are both low, then raises the request.
- The receiver copies the held data in the cycle after its synchronised request
  is seen high while its acknowledge is low, then raises the acknowledge.
- The sender drops the request on the acknowledge, and the receiver drops the
  acknowledge when the request has fallen.
- A reset of the sender clears its request but not the transfer register, so a
  receiver that has already seen the request copies the old, complete data.
  After its reset the sender loads the transfer register only once the
  synchronised acknowledge has been low for a hold-off that spans at least four
  of the receiver's cycles, which is longer than a request dropped by the reset
  takes to leave the receiver's synchroniser. The sender counts the hold-off in
  its own cycles: 4 ``ring_clk`` cycles (160 ns) for the ring sender, and 32
  ``clk`` cycles (240 ns, against 3 ``ring_clk`` periods of 120 ns in the
  ring-side synchroniser) for the core sender.
- The acknowledge synchroniser of a sender resets high, so the hold-off counts
  only real low samples of the acknowledge.

Three transfers use this scheme: the committed set (ring to core), the core's
status (core to ring, refreshed continuously), and the core's set request (a
level from core to ring, no data). The BIST start is a level held in a TAP data
register, and the result returns as a ``done`` level with the fail bits as held
data. The core acts on a BIST request only after it has seen the request low
once since its own reset, so a request left high across a core reset never
starts a BIST, and a core reset in mid-BIST clears ``done``.

Clocks, resets and modes
------------------------

+--------------+--------------------------------------------+--------------------------------------+-----------------+
| Clock        | Period                                     | Domain                               | Reset           |
+==============+============================================+======================================+=================+
| ``clk``      | 7.5 ns in func, 40 ns in capture and shift | loader, engine, packer, BIST         | ``rst_n``       |
+--------------+--------------------------------------------+--------------------------------------+-----------------+
| ``ring_clk`` | 40 ns                                      | ring node, staged and committed sets | ``ring_rst_n``  |
+--------------+--------------------------------------------+--------------------------------------+-----------------+
| ``jtag_tck`` | 100 ns                                     | TAP                                  | ``jtag_trst_n`` |
+--------------+--------------------------------------------+--------------------------------------+-----------------+

The three clocks are asynchronous in func. ``rst_n`` and ``ring_rst_n`` are
asserted asynchronously and released through a reset synchroniser of two flops.
``jtag_trst_n`` goes straight to the TAP's flops, so the TAP answers from the
first ``jtag_tck`` edge after release. The tester holds ``jtag_tms`` high while
it releases ``jtag_trst_n``, which keeps the controller in Test-Logic-Reset
whatever edge the release meets. That is the reason for the recovery and removal
exception on it.

Each reset resets its own domain alone.

+-----------------+---------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------+
| Reset alone     | Effect                                                                                                                                                                                                                                                                                                                                                                                                                                                                          |
+=================+=================================================================================================================================================================================================================================================================================================================================================================================================================================================================================+
| ``rst_n``       | Loader, halves, engine, FIFO, BIST and the core's status are cleared. Tiles in the halves are lost and an output packet in progress is cut without ``tlast``. ``s_axis_tready`` and ``m_axis_tvalid`` are low during the reset and until the core has its set again. The rest of an input packet cut by the reset arrives as a short packet and is dropped with the error bit. The next output packet starts with its start flag and tag, so the write DMA realigns by the tag. |
+-----------------+---------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------+
| ``ring_rst_n``  | Staged set, committed copy and ring status return to defaults. The ring node forwards nothing (``ring_out_valid`` low) during the reset. No transfer is sent, so the core and its tiles are untouched.                                                                                                                                                                                                                                                                          |
+-----------------+---------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------+
| ``jtag_trst_n`` | The TAP goes to Test-Logic-Reset, IDCODE is selected and the BIST request falls. A BIST that is running finishes, and its ``done`` falls with the request.                                                                                                                                                                                                                                                                                                                      |
+-----------------+---------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------+

Modes are ``func`` (traffic and memory BIST at speed), ``capture`` and ``shift``
(scan at 25 MHz). In capture and shift the tester drives ``clk`` and
``ring_clk`` with the same 40 ns waveform, so they are timed together, and
``jtag_tck`` stays asynchronous.

Test
~~~~

Every ``clk`` and ``ring_clk`` flop is scanned, in 8 chains of equal length
(within one flop), stitched by placement, with a lockup latch
(``sg13g2_dllrq_1``) wherever a chain changes clock. The TAP's flops are left out
because the TAP controls test access and is tested by its own runs. No chain
ends on a synchroniser's first stage. Clock gates are ``sg13g2_slgcp_1`` behind
the ``clock_gate`` wrapper, with ``scan_en`` on the test enable. In ``test_mode``
each reset synchroniser passes its reset pin straight through. The scan ports
are declared in the RTL, with ``scan_out`` tied low until insertion.

Memories
--------

Every macro sits in a wrapper with its ``A_DOUT`` capture register and BIST
compare. ``A_DLY`` is tied high. The read path (5.22 ns at the slow corner)
leaves no time for logic ahead of the capture register. ``A_CLK`` and
``A_BIST_CLK`` are on ungated clock leaves, and each capture register loads when
``advance`` is high or a BIST runs. ``A_BM`` is tied high on the 14 macros that
write whole words (all but the gain macros), and the gain macros take it from
the gain unit's byte mask. ``A_BIST_BM`` is tied high on all 16 macros, gain
macros included, because the BIST writes whole words. Every macro's
``A_BIST_DIN`` comes from two pattern nets, one for the even bits and one for
the odd bits.

+-------------------------------+---------------------------------+----------------------------------------------------------------+------------+
| Instances                     | Macro                           | Contents                                                       | Words used |
+===============================+=================================+================================================================+============+
| ``u_mem_win_h{0,1}_b{0,1,2}`` | RM_IHPSG13_1P_256x64_c2_bm_bist | window groups of 8 pixels, group g in bank g mod 3             | 152 of 256 |
+-------------------------------+---------------------------------+----------------------------------------------------------------+------------+
| ``u_mem_luma_h{0,1}_r{0,1}``  | RM_IHPSG13_1P_256x64_c2_bm_bist | luma with apron, even rows in r0 and odd in r1, 12 words a row | 216 of 256 |
+-------------------------------+---------------------------------+----------------------------------------------------------------+------------+
| ``u_mem_chroma_h{0,1}_{0,1}`` | RM_IHPSG13_1P_256x48_c2_bm_bist | chroma, 4 samples a word, even lines in 0 and odd in 1         | 256 of 256 |
+-------------------------------+---------------------------------+----------------------------------------------------------------+------------+
| ``u_mem_gain_h{0,1}``         | RM_IHPSG13_1P_64x64_c2_bm_bist  | prior gain window (words 0-29), new gains (words 32-47)        | 46 of 64   |
+-------------------------------+---------------------------------+----------------------------------------------------------------+------------+

Floorplan
---------

The die is twice as wide as tall and is sized at RTL freeze for 52%
utilisation, which we define as standard-cell area (fill and decap excluded)
plus macro area, over the core area less the keep-out.

+---------------------------------+------------------------------------------+
| Item                            | Size                                     |
+=================================+==========================================+
| RM_IHPSG13_1P_256x64_c2_bm_bist | 784.48 x 118.78 um, 10 macros, 0.932 mm2 |
+---------------------------------+------------------------------------------+
| RM_IHPSG13_1P_256x48_c2_bm_bist | 596.48 x 118.78 um, 4 macros, 0.283 mm2  |
+---------------------------------+------------------------------------------+
| RM_IHPSG13_1P_64x64_c2_bm_bist  | 784.48 x 64.36 um, 2 macros, 0.101 mm2   |
+---------------------------------+------------------------------------------+
| macros in all                   | 1.316 mm2                                |
+---------------------------------+------------------------------------------+
| keep-out                        | 250 x 250 um, 0.0625 mm2                 |
+---------------------------------+------------------------------------------+

With about 0.8 mm2 of standard cells after the tree and repair, the core is
(0.8 + 1.316) / 0.52 + 0.0625 = 4.13 mm2, so about 2.88 x 1.44 mm. We use a core
of 2,880 x 1,440 um for the trial floorplan and fix it at RTL freeze from the
measured cell area.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit ec39b98, which adds the alternating BIST
background (DR-16). Later RTL changes need a reason from a report, a review
or a failing test.

+----------------------------------------------------+----------------------+
| Figure (run 14)                                    | Value                |
+====================================================+======================+
| Synthesised cells, with ABC's buffers              | 90,050               |
+----------------------------------------------------+----------------------+
| Placed cells without buffers, scan flops included  | 50,535, 0.825 mm2    |
+----------------------------------------------------+----------------------+
| Placed and repaired, with buffers                  | 59,179, 0.935 mm2    |
+----------------------------------------------------+----------------------+
| After the tree and hold repair (global route)      | 0.981 mm2            |
+----------------------------------------------------+----------------------+

The tree, its repair and 399 hold buffers add 5% to the placed area, and
buffering and repair add 19% to the unbuffered cells. At 52% the core less the
keep-out is (0.981 + 1.316) / 0.52 = 4.418 mm2, so the core is 4.480 mm2. With
the trial floorplan's margins (121 um east and west, 61 um north and south) a
die twice as wide as tall keeps the core at 2:1 too:

- core 2,993 x 1,497 um
- die about 3,236 x 1,618 um

Run 14 still used the trial core of 2,880 x 1,440 um, at 56.2% by this
definition after global routing. The next layout pass moves to the derived
outline.

The SRAMs stand in two fields of two rows, along the north and the south edges,
and the logic runs in a central spine from west to east. Every macro's pins are
on one long edge on Metal2, so every row faces a logic channel with that edge.

- North inner row: ``u_mem_win_h0_b0..2``, 100 um apart (2,553 um in all),
  pins south into the spine.
- North outer row, at the north edge: ``u_mem_luma_h0_r0``, ``u_mem_luma_h0_r1``
  and ``u_mem_gain_h0``, abutted (2,353 um), pins south into an 80 um channel
  of their own.
- South inner and outer rows mirror these for half 1 (``MX``), east of the
  keep-out. The inner row starts at the keep-out's edge plus the halo, the
  outer row is centred like the north one.
- The four chroma macros stand in the east part of the spine as two
  back-to-back pairs, pins facing out, between the sharpener and the packer.

Each field is 118.78 + 80 + 118.78 = 318 um deep, which leaves a spine of about
860 um in the derived core. Every macro has a hard halo of 5 um. The frozen
outline is a core of 2,992.8 x 1,500.66 um (whole sites and rows) at
(124.8, 60.48) in a die of 3,243.24 x 1,621.62 um.

The window banks face the matcher because they carry 192 bits every cycle. The
outer rows' buses (473 to 529 nets a field: write data, address, enables and
BIST inputs in, the captured read data out) reach the spine through the two gaps of their
field's inner row. Over a macro only Metal5 (east to west) and TopMetal1 (north
to south) are free, since the SRAM abstract obstructs Metal1 to Metal3 and
leaves Metal4 only between its own supply pins, so a row without gaps makes
every such net climb to TopMetal1 at both edges of the row. A gap of 100 um
gives 208 tracks on Metal2 and 208 on Metal4 at the 0.48 um pitch, about 830
in the two gaps of a field, and cells are held to 30% density there. TopMetal1
over the inner rows stays available for the clock and for nets near the row
ends. Its tracks are laid at 3.28 um (width plus spacing), since the LEF's
2.28 um pitch puts neighbouring wires 0.64 um apart. The window row is
registered twice before it reaches the columns: once at the macro and once in
the spine, in copies near the column groups. The matcher sits in the middle of
the spine between both window rows, the gain unit east of it, then the
sharpener, the chroma group and the packer at the east edge. The loader sits at
the west edge. The ring enters at the north-west and leaves at the north-east,
and the TAP and test pins are at the north-west.

The 250 x 250 um keep-out at the south-west corner holds no cell, wire, via or
pin of ours on any layer, and the grid is cut around it.

+-------+-------------------------------------------------------------------------------+
| Edge  | Pins                                                                          |
+=======+===============================================================================+
| west  | ``clk``, ``rst_n``, ``s_axis_*``                                              |
+-------+-------------------------------------------------------------------------------+
| east  | ``m_axis_*``                                                                  |
+-------+-------------------------------------------------------------------------------+
| north | ``ring_*``, ``jtag_*``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out`` |
+-------+-------------------------------------------------------------------------------+

Power
-----

The block uses Metal1 to TopMetal1, and TopMetal2 is the chip's. The chip grid
feeds each rail at five taps, block pins on TopMetal1 at (W/4, H) and (3W/4, H)
on the north edge, (W/4, 0) and (3W/4, 0) on the south edge, and (W, H/2) on the
east edge.

The grid has Metal1 rails, TopMetal1 straps 4 um wide over the whole core
(150 um a net, VSS half a pitch from VDD), and a Metal5 grid inside each macro
that crosses the macro's Metal4 ``VDD!``, ``VDDARRAY!`` and ``VSS!`` and meets the
TopMetal1 straps above. The macro grid is three pairs of 3 um straps at 36 um
(two on the gain macros), VDD at 13.5, 49.5 and 85.5 um from the macro's lower
edge and VSS 5 um below each, so that in either orientation a VDD strap lies on
the periphery's ``VDD!`` (39 um beside the pin edge) and one on the array's
``VDDARRAY!``. The rails join the TopMetal1 straps directly: Metal5 straps
tied to the rails put a via stack under their whole length, which blocked
routing. TopMetal1 runs north to south, so the current east to west is carried
by Metal5 bars across the core, 4 um wide, every 100 um a net (VSS half a pitch
from VDD), each on a rail of its own net so that it passes the other net's
straps between that net's via stacks, joined only to the TopMetal1 straps of
its net and stopped 7 um short of every macro and of the keep-out. The two
north taps are joined by TopMetal1 bars 20 um wide along the north edge, VSS
inside and VDD outside, the two south taps likewise along the south edge (cut
at the keep-out), and the east tap feeds TopMetal1 straps up the east edge.
VSS straps run into the inner bar. VDD straps stop short of it and pass under
it on Metal5 jumpers three straps wide to the outer bar, so no two nets cross
on one layer. Every strap end within 45 um of the north or south edge gets
one, at both ends of a strap that spans the core, which includes the straps
over the outer macro rows (trimmed at the macro grid's last pair, 30.3 um
from the north edge).

Over each inner row only every second strap pair crosses, and the others are
cut at the row's edges. A cut strap between an inner row and its outer row is
fed from the edge bar alone, and the crossing straps beside it carry the
current of the spine as well, so the two stand at different voltages where
they pass the row. Without another path the Metal1 rails between them carry
that difference (run 22: 138.9% of the derated limit on a VSS rail beside the
south inner row). A Metal5 bar on a VSS rail about 20 um outside the outer
edge of each inner row joins the cut straps' ends to the crossing straps. A
VDD bar of the 100 um set already lies within 16 um of that place on both
rows, so VDD needs none of its own. Bars on the spine side were tried and
left out, because the channels there carry the macro pins' nets on Metal5 (30
more overflowing edges at global route of the placed database). The
floorplan lays every one of these shapes (``flow/pdn_edges.tcl``,
``flow/grid_bars.tcl``, ``flow/grid_rails.tcl``); the ECO only adds what is
missing from a database built before them.

The workload draws 114.1 mW at the typical corner with extracted parasitics
(run 21e, sign-off's power; 111.8 mW on run 17), and the BIST window of half 0
draws 113.2 mW (run 23's final netlist, netlist BIST; 112.2 mW on run 17). The grid is sized at 1.25 times the
larger, 142.7 mW or 119 mA a rail. The drop limit is 2% (24 mV) at that load. For electromigration,
the technology LEF's DC limit times 0.6 (derating) times 0.8 (margin) must hold
at that load.

+------------------+--------------+---------------------------+
| Layer            | LEF DC limit | Allowed at 1.25 x peak    |
+==================+==============+===========================+
| Metal1           | 1 mA/um      | 0.48 mA/um                |
+------------------+--------------+---------------------------+
| Metal2 to Metal5 | 2 mA/um      | 0.96 mA/um                |
+------------------+--------------+---------------------------+
| TopMetal1        | 15 mA/um     | 7.2 mA/um                 |
+------------------+--------------+---------------------------+
| Via1 to Via4     | 0.4 mA a cut | 0.192 mA a cut            |
+------------------+--------------+---------------------------+
| TopVia1          | 1.4 mA a cut | 0.672 mA a cut            |
+------------------+--------------+---------------------------+

Memory BIST tests one half at a time. The window's 113.2 mW is mostly clock
network and register clock pins, which run in every mode, and the 16 macros
draw 43.3 mW of it (run 23; 43.3 mW of 112.2 mW on run 17).

Clock tree
----------

The ``clk`` pin is at the middle of the west edge. About 6,700 registers, the
32 SRAM clock pins and five clock gates hang on ``clk``, spread over a sink
area of 2,973 x 1,315 um (run 23's placement). We planned at most 300 ps of
skew and at most 2.5 ns of insertion delay at the slow corner, and the clock is
routed with a double-width rule from the buffer behind the ``clk`` pin,
through the root, to the last level before the leaf buffers.

Structure
~~~~~~~~~

The tree has a designed top (``flow/clock_top.tcl``) and shallow local trees
under it. The flow builds it with ``CLOCK_TOP=1``. It has been built to the
tree stage only, so the release flow keeps the stock tree builder for the
whole tree (1,116 ps of skew and 3.312 ns of insertion on run 22, extracted)
until a full run with the designed top has been signed off.

- A buffer behind the pin drives a run of 1.5 mm, with one repeater, to the
  root at the centre of the sink area.
- The root drives an H-tree of three levels. Level 1 splits east and west,
  level 2 north and south, level 3 east and west again, so every path from the
  root to a level-3 buffer has the same length.
- The sink area is cut into 8 x 4 cells of 372 x 329 um, and each level-3
  buffer feeds a cell buffer at the centre of each of the four cells around
  it (a second one where a cell has more than 8 taps), so that no trunk net
  drives more than the fanout limit of 8. In each cell the ungated registers
  get a tap buffer, and the registers behind each clock gate get a copy of
  that gate with the same enable and scan enable.
- A group of fewer than 8 sinks joins the nearest group of its gate. A group
  with sinks on both sides of a macro row (a gap of more than 100 um in y) is
  cut at the row, and a group of more than 96 is halved at its median, so
  that no local tree crosses a macro row or needs more than three levels.
- The stock builder (``clock_tree_synthesis -clk_nets``) builds only the
  local trees under the 133 taps, with leaf clusters of at most 8 sinks (the
  Liberty fanout limit), ``sg13g2_buf_8`` and 200 um between buffers. It
  moves each tap to the centre of its sinks' bounding box and leaves the
  trunk alone.
- Each macro's two clock pins get a buffer of their own on the branch that
  feeds the leaf buffer of the macro's capture register, so the macro and its
  capture register see the same arrival.
- The local trees differ in depth and in their root cell, so each early tree
  gets a chain of ``sg13g2_buf_2`` in front of its tap until its mean arrival
  is within half a step (about 0.1 ns) of the latest tree's.

+------------+----------------------------------------+---------------+-------------------------------------+-------------------------------+
| Level      | Cell                                   | Count         | Drives                              | Branch length                 |
+============+========================================+===============+=====================================+===============================+
| Pin buffer | ``sg13g2_buf_16``                      | 1             | the repeater                        | 745 um                        |
+------------+----------------------------------------+---------------+-------------------------------------+-------------------------------+
| Repeater   | ``sg13g2_buf_16``                      | 1             | the root                            | 752 um                        |
+------------+----------------------------------------+---------------+-------------------------------------+-------------------------------+
| Root       | ``sg13g2_buf_16``                      | 1             | 2 level-1 buffers                   | 743 um                        |
+------------+----------------------------------------+---------------+-------------------------------------+-------------------------------+
| Level 1    | ``sg13g2_buf_16``                      | 2             | 2 level-2 buffers each              | 329 um                        |
+------------+----------------------------------------+---------------+-------------------------------------+-------------------------------+
| Level 2    | ``sg13g2_buf_16``                      | 4             | 2 level-3 buffers each              | 372 um                        |
+------------+----------------------------------------+---------------+-------------------------------------+-------------------------------+
| Level 3    | ``sg13g2_buf_16``                      | 8             | the cell buffers of 4 cells         | 164 + 186 um to a cell centre |
+------------+----------------------------------------+---------------+-------------------------------------+-------------------------------+
| Cell       | ``sg13g2_buf_16``                      | 32 or more    | at most 8 taps                      | up to 350 um to a tap         |
+------------+----------------------------------------+---------------+-------------------------------------+-------------------------------+
| Tap        | ``sg13g2_buf_8`` or ``sg13g2_slgcp_1`` | 133           | one local tree each                 | stock builder                 |
+------------+----------------------------------------+---------------+-------------------------------------+-------------------------------+
| Local tree | ``sg13g2_buf_8``                       | 2 or 3 levels | at most 8 sinks a leaf              | stock builder                 |
+------------+----------------------------------------+---------------+-------------------------------------+-------------------------------+

+--------------------------------------+-------+--------------+---------------+
| Local trees                          | Trees | Sinks a tree | Delay buffers |
+======================================+=======+==============+===============+
| ungated registers and macro branches | 53    | 1 to 100 pins| 131           |
+--------------------------------------+-------+--------------+---------------+
| behind ``u_gate_matcher``            | 38    | 20 to 96     | 48            |
+--------------------------------------+-------+--------------+---------------+
| behind ``u_gate_sharpener``          | 14    | 12 to 96     | 19            |
+--------------------------------------+-------+--------------+---------------+
| behind ``u_gate_gain``               | 14    | 16 to 96     | 19            |
+--------------------------------------+-------+--------------+---------------+
| behind ``u_gate_packer``             | 9     | 12 to 96     | 16            |
+--------------------------------------+-------+--------------+---------------+
| behind ``u_gate_timer``              | 5     | 14 to 40     | 9             |
+--------------------------------------+-------+--------------+---------------+

The chains add 242 buffers. Their nets are short, but they count as trunk
nets under the rule.

``ring_clk`` (243 registers) and ``jtag_tck`` (61 registers) each get a
buffer behind the pin, a root buffer at the centroid of their sinks and one
local tree. Their ports sit on the north edge above ``u_mem_luma_h0_r0``, so
each pin buffer stands below the outer row and the port net crosses the macro
on TopMetal1.

Layers
~~~~~~

The global router applies the clock range of ``set_routing_layers`` only to
clock nets without a register clock pin among their loads, which are the nets
under the rule. Whether it counts a clock gate's ``CLK`` pin as a register
clock pin has not been checked.

+--------------------------------------------------------------------------------------------------------------+---------------------+----------------------------------------------------------------------------------------------------+
| Nets                                                                                                         | Planned layers      | Rule                                                                                               |
+==============================================================================================================+=====================+====================================================================================================+
| every ``clk``, ``ring_clk`` and ``jtag_tck`` net from the port to the nets that feed leaf buffers (604 nets) | Metal4 to TopMetal1 | ``clock_trunk``: 2 x width and 2 x spacing (0.4 um wide on Metal2 to Metal5, 3.28 um on TopMetal1) |
+--------------------------------------------------------------------------------------------------------------+---------------------+----------------------------------------------------------------------------------------------------+
| leaf nets (registers, latches, macro clock pins)                                                             | Metal2 to TopMetal1 | default                                                                                            |
+--------------------------------------------------------------------------------------------------------------+---------------------+----------------------------------------------------------------------------------------------------+

Expected figures
~~~~~~~~~~~~~~~~

Cell delays are the slow corner's Liberty values (1.08 V, 125 C) at 80 ps of
input slew. The tree stage estimates clock wires at 2.49 ohm/um and
0.145 fF/um at minimum width, and at half that resistance under the rule. A
branch of length L with an end load C adds 0.38 r c L\ :sup:`2` + 0.69 r L C.
Routed at double width on Metal4 and Metal5 (0.103 ohm per square over
0.4 um) a trunk wire has 0.26 ohm/um (last column). The measured column is the
tree database on run 23's placement.

+--------------+---------+---------+---------+---------------------+-----------------+--------------+
| Stage        | Load fF | Cell ps | Wire ps | Next input, derived | Measured        | Upper layers |
+==============+=========+=========+=========+=====================+=================+==============+
| ``clk`` port |         |         |         | 0.067 ns            | 0.066 ns        | 0.067 ns     |
+--------------+---------+---------+---------+---------------------+-----------------+--------------+
| Pin buffer   | 124     | 158     | 48      | 0.273 ns            | 0.283 ns        | 0.220 ns     |
+--------------+---------+---------+---------+---------------------+-----------------+--------------+
| Repeater     | 125     | 158     | 49      | 0.480 ns            | 0.511 ns        | 0.373 ns     |
+--------------+---------+---------+---------+---------------------+-----------------+--------------+
| Root         | 247     | 195     | 48      | 0.723 ns            | 0.775 ns        | 0.551 ns     |
+--------------+---------+---------+---------+---------------------+-----------------+--------------+
| Level 1      | 127     | 159     | 12      | 0.894 ns            | 0.990 ns        | 0.701 ns     |
+--------------+---------+---------+---------+---------------------+-----------------+--------------+
| Level 2      | 140     | 163     | 15      | 1.071 ns            | 1.172 ns        | 0.854 ns     |
+--------------+---------+---------+---------+---------------------+-----------------+--------------+
| Level 3      | 190     | 177     | 11      | 1.260 ns            | 1.38 to 1.46 ns | 1.015 ns     |
+--------------+---------+---------+---------+---------------------+-----------------+--------------+

Below level 3 a tap buffer adds 139 ps and a clock gate copy 218 ps, and each
level of the stock builder adds about 142 ps. The earliest local tree (tap
buffer, two levels) therefore reaches its registers at about 1.7 ns and the
latest (gate copy, three levels) at about 1.95 ns. The chains raise every tree
to the latest, so we expected about 2.0 ns of insertion at the tree stage and
about 0.25 ns less once the trunk is routed at double width on Metal4 and
Metal5. That derivation took 80 ps of input slew at every trunk stage and
190 fF on a level-3 net. With the slews carried from stage to stage and the
level-3 wire the cells need (at least 1,030 um), the design review (DR-28)
derives 2.2 to 2.3 ns at the tree stage, and the cell buffers add one more
stage; run 24 measured 2.344 ns.

The trunk is symmetric, so its share of the skew comes only from the loads
on the cell nets (about 20 ps) and from the taps' distances to their cell
buffer (about 30 ps either way). The chains leave up to 50 ps either
way, and a local tree of at most 96 sinks spreads by 10 to 100 ps. We expect
at most about 250 ps of skew.

Measured
~~~~~~~~

On run 23's placement, timed on the placement estimate with
``make clock-check CLOCK_ARGS=--no-widths`` on the tree database, against the
stock builder's tree on the same placement:

+---------------------------------+-------------------+-------------------+
| Slow corner, placement estimate | Stock builder     | Designed top      |
+=================================+===================+===================+
| Register arrivals               | 2.597 to 3.218 ns | 2.117 to 2.297 ns |
+---------------------------------+-------------------+-------------------+
| Macro clock pins                | 2.805 to 3.107 ns | 2.156 to 2.262 ns |
+---------------------------------+-------------------+-------------------+
| Skew                            | 621 ps            | 180 ps            |
+---------------------------------+-------------------+-------------------+
| Insertion delay                 | 3.218 ns          | 2.297 ns          |
+---------------------------------+-------------------+-------------------+

After the tree the flow's repair leaves setup at -0.036 ns on one endpoint
(``u_block_matcher.column_group[0].window_row[21]``) and hold at +0.051 ns
(96 hold buffers). ``ring_clk`` has 24 ps of skew and 1.175 ns of insertion,
and ``jtag_tck`` 14 ps and 1.073 ns on its rising edge.

The trunk runs about 0.1 ns behind the derived figures, because the slews at
the trunk inputs are 120 to 160 ps rather than 80 ps. After their tap the
local trees take 0.33 ns (tap buffers) and 0.42 ns (gate copies) as a
median, against 0.3 to 0.45 ns derived. The latest tree before the chains, a
copy of ``u_gate_sharpener``, reaches 2.19 ns, so the insertion is 2.30 ns
rather than about 2.0 ns.

On global-route parasitics the register arrivals spread further: 2.333 to
2.821 ns with the route settings of the flow as it stands (no rule, clock
nets on Metal2 to TopMetal1), and 1.775 to 2.172 ns with the rule on every
trunk net and the non-leaf clock nets on Metal4 to TopMetal1. The latest
registers in both are the capture registers of ``u_mem_luma_h1_r1``. Without
the cut at the macro rows, a gate copy in the north channel drove 189 fF
round the end of the north inner row (0.88 ns), and the arrivals spread from
2.349 to 3.614 ns.

Open points
~~~~~~~~~~~

- The global router keeps the rule only on nets that cross no overflowing
  edge. With overflow left after its iterations it takes the rule off one net
  (GRT-0273) and runs the iterations again. Without any rule this placement
  leaves 106 overflowing edges after five iterations, most of them west of
  and around the chroma pairs and at the keep-out, so the rule is lost
  wherever a trunk net crosses them. With the rule on all 604 nets the
  router took it off 13: the root, level 1 east, three level-3 nets, the
  ``jtag_tck`` port net and seven local nets. It finished after 293 s with
  135 overflowing edges, and the other 591 nets kept the rule. The east half
  of the H-tree crosses the congested area.
- Global routing put 9.8 mm of the rule nets on Metal2, below the clock
  range, so it treats some of them as leaf nets. Which ones has not been
  checked.
- With ``CLOCK_TOP=1`` ``flow/route_layers.tcl`` keeps the ``clock_trunk``
  rule and routes the non-leaf clock nets on Metal4 to TopMetal1. Run 24
  routed it to the end; extracted, before any ECO: 555 ps and 2.442 ns, and
  58 narrow trunk segments, all Metal2 pin access of at most 2.36 um on
  short nets.
- On the routed wires the trunk splits east from west: the east level-1 net
  runs 1,663 um for 676 um of pin distance round the chroma column (Metal4
  over the macros is out of the global router's capacity), and the east cell
  buffers arrive about 0.25 ns after the west ones, which the placement and
  global-route estimates do not show (runs/017). The local trees are
  therefore balanced again in the ECO, on the extracted wires, by delay
  buffers added at the roots of early trees or taken out of late ones
  (``flow/clock_balance.tcl``). Tried on run 24's route (run 24e), it made
  the skew worse, 856 ps after one ECO round, because the ECO's clock split
  and route changed the trunk after the balance was planned. The cause, the
  level-1 branch over the chroma column, is not yet moved.

Size
----

The plan's line was 32,000 cells at 17 columns. The units came out larger, and
the whole design at 17 columns synthesised to 50,957 cells without buffers, so
``SAD_COLUMNS`` was set to 9, the value within 9 to 17 nearest the plan. The
unit figures below are Yosys counts of each module alone, mapped with the
slow-corner Liberty, taken before the timing fixes that followed the first
placement. The whole-design rows are from the flow.

+-----------------------------------------+------------+--------+---------+
| Unit                                    | Flip-flops | Cells  | Planned |
+=========================================+============+========+=========+
| Tile loader and buffer control          | 289        | 969    | 1,500   |
+-----------------------------------------+------------+--------+---------+
| Memory wrappers, 16 (capture, compare)  | 976        | 2,684  | 3,500   |
+-----------------------------------------+------------+--------+---------+
| Block matcher, 9 columns                |            | 14,338 | 16,000  |
+-----------------------------------------+------------+--------+---------+
| Gain unit                               | 715        | 8,388  | 3,500   |
+-----------------------------------------+------------+--------+---------+
| Sharpener                               | 815        | 4,351  | 3,500   |
+-----------------------------------------+------------+--------+---------+
| Output packer                           | 1,014      | 2,320  | 1,200   |
+-----------------------------------------+------------+--------+---------+
| Ring node, configuration and crossings  | 327        | 914    | 1,300   |
+-----------------------------------------+------------+--------+---------+
| TAP and BIST controller                 | 93         | 390    | 1,500   |
+-----------------------------------------+------------+--------+---------+
| Whole design, synthesised (9 columns)   | 6,887      | 42,070 | 32,000  |
+-----------------------------------------+------------+--------+---------+
| Whole design, placed, without buffers   | 7,002      | 48,370 |         |
+-----------------------------------------+------------+--------+---------+

Cell counts leave out buffers. The placed count holds about 6,500 tie cells,
because every flip-flop of the kit has a reset pin and those without a reset get
a tie on it. The matcher at 9 columns keeps about 6,200 cells that do not depend
on the column count (minimum tree, block cache, row copies, bank selects), and
each step of two columns costs about 2,000 cells. The gain unit is mostly its
five blend multipliers and the 14 x 8 product for the weight.
