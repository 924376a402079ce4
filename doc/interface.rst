boonville-shp interface
=======================

boonville-shp takes one tile a packet on ``s_axis`` and returns the sharpened
tile and its new gain map as one packet on ``m_axis``. It is configured over an
8-bit register ring on ``ring_clk`` and tested through an IEEE 1149.1 TAP and
scan. The algorithm and schedule are in the boonville-shp specification.

Ports
-----

+--------------------+-----+-------+---------------+-----------------------------+-------------------------------+
| Port               | Dir | Width | Clock         | Edge                        | Function                      |
+====================+=====+=======+===============+=============================+===============================+
| ``clk``            | in  | 1     |               | west                        | core clock                    |
+--------------------+-----+-------+---------------+-----------------------------+-------------------------------+
| ``rst_n``          | in  | 1     | async         | west                        | core reset, low active        |
+--------------------+-----+-------+---------------+-----------------------------+-------------------------------+
| ``s_axis_tdata``   | in  | 64    | clk           | west                        | input stream data             |
+--------------------+-----+-------+---------------+-----------------------------+-------------------------------+
| ``s_axis_tvalid``  | in  | 1     | clk           | west                        | input stream valid            |
+--------------------+-----+-------+---------------+-----------------------------+-------------------------------+
| ``s_axis_tlast``   | in  | 1     | clk           | west                        | last beat of a tile packet    |
+--------------------+-----+-------+---------------+-----------------------------+-------------------------------+
| ``s_axis_tready``  | out | 1     | clk           | west                        | input stream ready            |
+--------------------+-----+-------+---------------+-----------------------------+-------------------------------+
| ``m_axis_tdata``   | out | 64    | clk           | east                        | output stream data            |
+--------------------+-----+-------+---------------+-----------------------------+-------------------------------+
| ``m_axis_tvalid``  | out | 1     | clk           | east                        | output stream valid           |
+--------------------+-----+-------+---------------+-----------------------------+-------------------------------+
| ``m_axis_tlast``   | out | 1     | clk           | east                        | last beat of a tile packet    |
+--------------------+-----+-------+---------------+-----------------------------+-------------------------------+
| ``m_axis_tuser``   | out | 1     | clk           | east                        | high on gain beats            |
+--------------------+-----+-------+---------------+-----------------------------+-------------------------------+
| ``m_axis_tready``  | in  | 1     | clk           | east                        | output stream ready           |
+--------------------+-----+-------+---------------+-----------------------------+-------------------------------+
| ``ring_clk``       | in  | 1     |               | north                       | register ring clock, 25 MHz   |
+--------------------+-----+-------+---------------+-----------------------------+-------------------------------+
| ``ring_rst_n``     | in  | 1     | async         | north                       | ring reset, low active        |
+--------------------+-----+-------+---------------+-----------------------------+-------------------------------+
| ``ring_in_data``   | in  | 8     | ring_clk      | north                       | ring byte in                  |
+--------------------+-----+-------+---------------+-----------------------------+-------------------------------+
| ``ring_in_valid``  | in  | 1     | ring_clk      | north                       | ring byte in valid            |
+--------------------+-----+-------+---------------+-----------------------------+-------------------------------+
| ``ring_in_first``  | in  | 1     | ring_clk      | north                       | first byte of a frame         |
+--------------------+-----+-------+---------------+-----------------------------+-------------------------------+
| ``ring_out_data``  | out | 8     | ring_clk      | north                       | ring byte out                 |
+--------------------+-----+-------+---------------+-----------------------------+-------------------------------+
| ``ring_out_valid`` | out | 1     | ring_clk      | north                       | ring byte out valid           |
+--------------------+-----+-------+---------------+-----------------------------+-------------------------------+
| ``ring_out_first`` | out | 1     | ring_clk      | north                       | first byte of a frame         |
+--------------------+-----+-------+---------------+-----------------------------+-------------------------------+
| ``jtag_tck``       | in  | 1     |               | north                       | TAP clock, 10 MHz             |
+--------------------+-----+-------+---------------+-----------------------------+-------------------------------+
| ``jtag_trst_n``    | in  | 1     | async         | north                       | TAP reset, low active         |
+--------------------+-----+-------+---------------+-----------------------------+-------------------------------+
| ``jtag_tms``       | in  | 1     | jtag_tck      | north                       | TAP mode select               |
+--------------------+-----+-------+---------------+-----------------------------+-------------------------------+
| ``jtag_tdi``       | in  | 1     | jtag_tck      | north                       | TAP data in                   |
+--------------------+-----+-------+---------------+-----------------------------+-------------------------------+
| ``jtag_tdo``       | out | 1     | jtag_tck fall | north                       | TAP data out                  |
+--------------------+-----+-------+---------------+-----------------------------+-------------------------------+
| ``jtag_tdo_en``    | out | 1     | jtag_tck fall | north                       | high in Shift-IR and Shift-DR |
+--------------------+-----+-------+---------------+-----------------------------+-------------------------------+
| ``test_mode``      | in  | 1     | static        | north                       | scan test mode                |
+--------------------+-----+-------+---------------+-----------------------------+-------------------------------+
| ``scan_en``        | in  | 1     | clk           | north                       | scan shift enable             |
+--------------------+-----+-------+---------------+-----------------------------+-------------------------------+
| ``scan_in``        | in  | 8     | clk           | north                       | scan chain inputs             |
+--------------------+-----+-------+---------------+-----------------------------+-------------------------------+
| ``scan_out``       | out | 8     | clk           | north                       | scan chain outputs            |
+--------------------+-----+-------+---------------+-----------------------------+-------------------------------+

``test_mode`` and ``scan_en`` are low in functional operation.

Input stream
------------

Each tile is one AXI4-Stream packet of exactly 1,354 beats, with
``s_axis_tlast`` on the last. A beat moves when ``s_axis_tvalid`` and
``s_axis_tready`` are both high. The source may leave gaps at any point.

+-------------------+-------+------------+-------------------------------------------------------+
| Section           | Beats | Beat index | Content                                               |
+===================+=======+============+=======================================================+
| prior luma window | 380   | 0..379     | 80 x 38 pixels at 8 bits, origin (-8, -3)             |
+-------------------+-------+------------+-------------------------------------------------------+
| prior gain window | 30    | 380..409   | 24 x 10 cells at 8 bits, origin cell (-4, -1)         |
+-------------------+-------+------------+-------------------------------------------------------+
| current luma      | 432   | 410..841   | 68 x 36 samples at 10 bits, origin (-2, -2)           |
+-------------------+-------+------------+-------------------------------------------------------+
| chroma            | 512   | 842..1353  | 64 x 32 samples at 10 bits, Cb on even x, Cr on odd x |
+-------------------+-------+------------+-------------------------------------------------------+

Every section is in raster order.

- Window beat b holds pixels wx = 8(b mod 10)..+7 of row wy = b / 10, pixel i in
  bits 8i+7:8i.
- Gain beat b holds cells gx = 8(b mod 3)..+7 of row gy = b / 3, cell i in bits
  8i+7:8i.
- Luma beat b holds samples ax = 6(b mod 12)..+5 of row ay = b / 12, sample k in
  bits 10k+9:10k. Samples past ax = 67 (the last four of each row) are ignored.
- Chroma beat b holds samples x = 4(b mod 16)..+3 of line y = b / 16, sample k in
  bits 10k+9:10k. In the first chroma beat (b = 0), bits 62:40 carry the 23-bit
  tile tag.

All other bits are ignored. A packet whose ``s_axis_tlast`` comes early, or is
missing on beat 1,353, is dropped whole: no output packet is made for it, and
the sticky packet error bit of ``STATUS`` is set. After a missing ``tlast`` the
loader takes and discards beats up to and including the next ``tlast``.

``s_axis_tready`` is low while the core is in reset, after a core reset until the
core has its set, while a section's buffer is still in use, while a BIST is
pending or running, and for two cycles after it ends. After a core reset the
core has its set within 1 us once ``rst_n`` and ``ring_rst_n`` are both released
and ``ring_clk`` runs.

Output stream
-------------

Each tile that is processed gives one packet of exactly 1,040 beats on
``m_axis``, in the order the tiles arrived. For each block row by = 0..3 come
256 pixel beats (lines 8by..8by+7, 32 beats a line, left to right) and then
four gain beats with ``m_axis_tuser`` high. ``m_axis_tlast`` is high on beat
1,039 only.

+-------------------------------+----------------------+------------+------------+--------------+
| Beat                          | Bits 15:0            | Bits 31:16 | Bits 47:32 | Bits 63:48   |
+===============================+======================+============+============+==============+
| pixel beat, pair x = 2m, 2m+1 | Y(2m)                | Cb = C(2m) | Y(2m+1)    | Cr = C(2m+1) |
+-------------------------------+----------------------+------------+------------+--------------+
| gain beat q = 0..3            | cells 8(q mod 2)..+1 | +2..+3     | +4..+5     | +6..+7       |
+-------------------------------+----------------------+------------+------------+--------------+

Each 16-bit lane of a pixel beat holds a 10-bit sample in bits 9:0. Gain beat q
holds the new gains of cells cx = 8(q mod 2)..+7 of row cy = 2by + q / 2, cell i
in bits 8i+7:8i, so the gain beats of a tile are in raster order of cells.

The first beat of every packet carries the start flag and the tile tag in the
spare lane bits, and every other pixel beat has them zero:

+-------+---------------+
| Bits  | Content       |
+=======+===============+
| 15    | start flag, 1 |
+-------+---------------+
| 14:10 | tag 4:0       |
+-------+---------------+
| 31:26 | tag 10:5      |
+-------+---------------+
| 47:42 | tag 16:11     |
+-------+---------------+
| 63:58 | tag 22:17     |
+-------+---------------+

A core reset cuts a packet in progress without ``tlast``. The write DMA places
packets by their tags, so a dropped or lost tile damages only its own place.

Every ``m_axis`` output is a register. ``m_axis_tvalid`` is low in reset, and once
high it stays high with the beat unchanged until ``m_axis_tready`` is seen high.

Register ring
-------------

The ring is 8 bits wide on ``ring_clk``. A frame is 8 bytes on 8 consecutive
cycles with ``ring_in_valid`` high, ``ring_in_first`` marking byte 0.

+------+------------------------------------------------------------------------+
| Byte | Content                                                                |
+======+========================================================================+
| 0    | command: 0x01 write, 0x02 read, any other value is forwarded unchanged |
+------+------------------------------------------------------------------------+
| 1    | node number                                                            |
+------+------------------------------------------------------------------------+
| 2    | register number                                                        |
+------+------------------------------------------------------------------------+
| 3..6 | data, most significant byte first                                      |
+------+------------------------------------------------------------------------+
| 7    | status                                                                 |
+------+------------------------------------------------------------------------+

The node number of boonville-shp is 0x21. Every byte is forwarded one
``ring_clk`` cycle later, with ``ring_out_valid`` and ``ring_out_first`` delayed
alike. In a frame for this node the node sets bit 0 (done) of the status byte,
and bit 1 (error) when the register does not exist, is read-only on a write, or
is locked. A bit that arrives set stays set. A read replaces the data bytes
with the register's value, and a read of a register that does not exist returns
data bytes 0x00 with the error bit. A write takes effect when byte 6 arrives.
Other bits of the status byte, and frames for other nodes, pass unchanged. A
frame ends at a new ``ring_in_first`` or at a gap in ``ring_in_valid``. A frame
cut short is forwarded as far as it came, a read's data bytes already replaced.
It has no effect when it ends before byte 6, and a write cut after byte 6 has
already taken effect. Out of reset, ``ring_out_first`` is forwarded even while
``ring_out_valid`` is low. During ``ring_rst_n`` the node forwards nothing, and
``ring_out_valid`` and ``ring_out_first`` are low.

+--------+-------------+---------------------+--------------------------------------------------------------------------------------------+-------------+
| Number | Name        | Access              | Bits                                                                                       | Default     |
+========+=============+=====================+============================================================================================+=============+
| 0x00   | ``ID``      | read                | 31:8 0xB50100, 7:0 ``SAD_COLUMNS``                                                         |             |
+--------+-------------+---------------------+--------------------------------------------------------------------------------------------+-------------+
| 0x01   | ``CTRL``    | read, write         | 0 commit (write 1), reads 1 while a commit is pending                                      | 0           |
+--------+-------------+---------------------+--------------------------------------------------------------------------------------------+-------------+
| 0x02   | ``BLEND``   | read, write, staged | 13:0 ``BLEND_THR``, 23:16 ``BLEND_SLOPE``                                                  | 0x0010_0800 |
+--------+-------------+---------------------+--------------------------------------------------------------------------------------------+-------------+
| 0x03   | ``TEXTURE`` | read, write, staged | 7:0 ``TEX_BASE``, 15:8 ``TEX_SLOPE``                                                       | 0x0000_1830 |
+--------+-------------+---------------------+--------------------------------------------------------------------------------------------+-------------+
| 0x04   | ``CORING``  | read, write, staged | 14:0 ``CORE_THR``                                                                          | 0x0000_0040 |
+--------+-------------+---------------------+--------------------------------------------------------------------------------------------+-------------+
| 0x10   | ``STATUS``  | read                | - 0 packet error, sticky in the core until a core reset                                    | 0           |
|        |             |                     | - 1 set applied, high while the core holds an applied set. The core clears it at a core    |             |
|        |             |                     |   reset and sets it when the set has arrived.                                              |             |
|        |             |                     | - 2 tile in progress, high from a tile's start in the engine until its last beat has       |             |
|        |             |                     |   entered the output FIFO. It reads 0 while a packet only loads, and while the last beats  |             |
|        |             |                     |   wait in the FIFO.                                                                        |             |
|        |             |                     | - 3 BIST running, high from the BIST's start to its end, not while it is pending           |             |
|        |             |                     | - 31:16 output tile count, the number of output packets whose last beat has been sent      |             |
+--------+-------------+---------------------+--------------------------------------------------------------------------------------------+-------------+

Unlisted bits read 0 and are ignored on writes. A write of 1 to ``CTRL`` bit 0
commits: the staged set is copied to the committed copy and sent to the core. A
write of 0 to ``CTRL`` bit 0 is accepted and does nothing. Writes to ``ID`` and
``STATUS`` get the error bit. The lock holds from the commit until the core
acknowledges the set. It clears within 1 us of the commit's byte 6 while
the core is out of reset, and holds while the core is in reset. While it holds,
``CTRL`` bit 0 reads 1 and writes to ``BLEND``, ``TEXTURE``, ``CORING`` and
``CTRL`` are refused with the error bit. The set applies from the core's next
tile start after its arrival.

``STATUS`` is a copy that the core refreshes continuously. The copy is at most
1 us old while ``clk`` and ``ring_clk`` run. During a core reset it keeps the
last copy sent, until the core's first refresh after the release. A ring reset
clears the copy, and the core's first refresh after the release sets it again.

TAP
---

IEEE 1149.1 TAP with a 4-bit instruction register (capture value 0101) and
IDCODE selected in Test-Logic-Reset. ``jtag_tdo`` changes on the falling edge of
``jtag_tck``, and ``jtag_tdo_en`` is high in Shift-IR and Shift-DR. The TAP
leaves Test-Logic-Reset on the first rising edge of ``jtag_tck`` after
``jtag_trst_n`` rises with ``jtag_tms`` low; ``jtag_tms`` must be high at the
release. Update-IR and Update-DR act on the rising edge of ``jtag_tck`` that
leaves the Update state. Entering Test-Logic-Reset through ``jtag_tms`` also
selects IDCODE and clears the BIST request, as ``jtag_trst_n`` does.

+--------+-----------------+----------------------------------------------+
| Code   | Instruction     | Data register                                |
+========+=================+==============================================+
| 0001   | ``IDCODE``      | 32 bits, 0x1B5E0001                          |
+--------+-----------------+----------------------------------------------+
| 1000   | ``BIST_CTRL``   | 1 bit, BIST request (captures its own value) |
+--------+-----------------+----------------------------------------------+
| 1001   | ``BIST_STATUS`` | 17 bits read-only: 0 done, 16:1 fail bits    |
+--------+-----------------+----------------------------------------------+
| 1111   | ``BYPASS``      | 1 bit                                        |
+--------+-----------------+----------------------------------------------+
| others | ``BYPASS``      | 1 bit                                        |
+--------+-----------------+----------------------------------------------+

Data registers shift least significant bit first. A BIST is started by updating
``BIST_CTRL`` to 1. An update to 1 while the request is 1 does nothing, and a
new BIST needs an update to 0 first. The core starts the BIST only between input
packets, once the halves, the engine and the output FIFO are empty. Tiles
already loaded are processed and sent first. The BIST runs March C- on every
macro twice, once with a solid data background and once with a background whose
even and odd bits differ, so that a short between neighbouring data bits sets
the macro's fail bit. Its length is given in the specification, section Memory BIST.
``done`` rises when the BIST has finished. The fail bits are valid while
``done`` is high, and ``BIST_STATUS`` reads them as 0 while ``done`` is low.
Updating ``BIST_CTRL`` to 0 clears ``done``. A request that falls while the BIST
is pending cancels it. One that falls while the BIST runs and stays low lets the
BIST finish without setting ``done``. A request that falls and rises again while
the BIST runs is taken as held, so ``done`` is set at the BIST's end and no
second BIST runs. A request that was already high when a core reset ended is
ignored until it has been seen low.

+----------+-----------------------+----------+-----------------------+
| Fail bit | Macro                 | Fail bit | Macro                 |
+==========+=======================+==========+=======================+
| 1        | ``u_mem_win_h0_b0``   | 9        | ``u_mem_win_h1_b0``   |
+----------+-----------------------+----------+-----------------------+
| 2        | ``u_mem_win_h0_b1``   | 10       | ``u_mem_win_h1_b1``   |
+----------+-----------------------+----------+-----------------------+
| 3        | ``u_mem_win_h0_b2``   | 11       | ``u_mem_win_h1_b2``   |
+----------+-----------------------+----------+-----------------------+
| 4        | ``u_mem_luma_h0_r0``  | 12       | ``u_mem_luma_h1_r0``  |
+----------+-----------------------+----------+-----------------------+
| 5        | ``u_mem_luma_h0_r1``  | 13       | ``u_mem_luma_h1_r1``  |
+----------+-----------------------+----------+-----------------------+
| 6        | ``u_mem_chroma_h0_0`` | 14       | ``u_mem_chroma_h1_0`` |
+----------+-----------------------+----------+-----------------------+
| 7        | ``u_mem_chroma_h0_1`` | 15       | ``u_mem_chroma_h1_1`` |
+----------+-----------------------+----------+-----------------------+
| 8        | ``u_mem_gain_h0``     | 16       | ``u_mem_gain_h1``     |
+----------+-----------------------+----------+-----------------------+

Requests that meet
------------------

+--------------------------------------------------+-----------------------------------------------------------------------------------------------+
| Requests                                         | Outcome                                                                                       |
+==================================================+===============================================================================================+
| loader against engine, on one macro              | never meet: the loader writes only a released half, and waits with ``s_axis_tready`` low      |
+--------------------------------------------------+-----------------------------------------------------------------------------------------------+
| gain unit, sharpener and packer, on a gain macro | never meet: fixed slot cycles (specification, gain macro words)                               |
+--------------------------------------------------+-----------------------------------------------------------------------------------------------+
| block cache against sharpener, on a luma macro   | the sharpener first; the cache takes the free cycles and always completes in its slot         |
+--------------------------------------------------+-----------------------------------------------------------------------------------------------+
| ring write against a pending commit              | the write is refused with the error bit and has no effect                                     |
+--------------------------------------------------+-----------------------------------------------------------------------------------------------+
| commit against a tile start                      | the set applies from the first tile start after it arrives; a tile never sees a mixed set     |
+--------------------------------------------------+-----------------------------------------------------------------------------------------------+
| ring read of ``STATUS`` against a status refresh | the read returns the last complete copy; the order is free                                    |
+--------------------------------------------------+-----------------------------------------------------------------------------------------------+
| BIST request against traffic                     | the BIST waits for the end of the packet and an empty core; no beat is accepted while it runs |
+--------------------------------------------------+-----------------------------------------------------------------------------------------------+
| BIST request against a core reset                | the BIST stops, ``done`` falls, and the request must fall and rise again                      |
+--------------------------------------------------+-----------------------------------------------------------------------------------------------+
