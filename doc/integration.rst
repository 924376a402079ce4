boonville-shp integration notes
===============================

boonville-shp is a flat hard block in IHP SG13G2 that sharpens 10-bit 4:2:2
video one 64 x 32 tile at a time. The system sends each tile as one packet on
``s_axis`` and receives the sharpened tile and its new gain map as one packet on
``m_axis``. The block is configured over an 8-bit register ring and tested
through an IEEE 1149.1 TAP, memory BIST and scan. Stream formats, registers and
TAP instructions are defined in the boonville-shp interface specification, and
the algorithm and schedule in the boonville-shp specification. These notes add
what the chip team needs to connect and drive the block.

The block is not signed off yet. Its layout has been taken no further than
placement, and the open items are listed at the end.

Clocks
------

+--------------+---------------------+----------------------+----------------------------------------+
| Clock        | Functional          | Scan capture, shift  | Use                                    |
+==============+=====================+======================+========================================+
| ``clk``      | 7.5 ns (133 MHz)    | 40 ns (25 MHz)       | streams, engine, memories, memory BIST |
+--------------+---------------------+----------------------+----------------------------------------+
| ``ring_clk`` | 40 ns (25 MHz)      | 40 ns, with ``clk``  | register ring and staged registers     |
+--------------+---------------------+----------------------+----------------------------------------+
| ``jtag_tck`` | 100 ns (10 MHz)     | 100 ns, asynchronous | TAP                                    |
+--------------+---------------------+----------------------+----------------------------------------+

The three clocks are asynchronous to each other in functional operation, and
every crossing inside the block is synchronised. In scan capture and shift the
tester drives ``clk`` and ``ring_clk`` with the same waveform.

The ``clk`` pin is at the middle of the west edge. The port budgets below count
from the clock as it arrives at the block's registers, so the chip clock tree
must balance the block's insertion delay, which is planned at no more than
2.5 ns at the slow corner.

Resets
------

All three resets are active low and asserted asynchronously. Each one resets its
own domain alone.

+-----------------+------------------+--------------------------------------------------------------+
| Reset           | Release          | Notes                                                        |
+=================+==================+==============================================================+
| ``rst_n``       | two-flop         | ``clk`` must run for the release. ``s_axis_tready`` and      |
|                 | synchroniser on  | ``m_axis_tvalid`` stay low during the reset, for at least    |
|                 | ``clk``          | the first 4 ``clk`` edges after it, and until the core has   |
|                 |                  | fetched its configuration from the ring domain.              |
+-----------------+------------------+--------------------------------------------------------------+
| ``ring_rst_n``  | two-flop         | ``ring_clk`` must run for the release. Byte 0 of the first   |
|                 | synchroniser on  | frame may be sampled at the third rising ``ring_clk`` edge   |
|                 | ``ring_clk``     | after ``ring_rst_n`` rises.                                  |
+-----------------+------------------+--------------------------------------------------------------+
| ``jtag_trst_n`` | direct to the    | ``jtag_tms`` must be high while ``jtag_trst_n`` rises.       |
|                 | TAP flops        | ``jtag_tms`` may be low at the next rising ``jtag_tck``      |
|                 |                  | edge.                                                        |
+-----------------+------------------+--------------------------------------------------------------+

The rule on ``jtag_tms`` keeps the TAP controller in Test-Logic-Reset whichever
``jtag_tck`` edge the release meets. The block's timing relies on it, so the TAP
reset is timed only against a 7.5 ns bound, with no recovery or removal check
against ``jtag_tck``.

After a core reset the core fetches the committed configuration from the ring
domain by itself and starts no tile until it has arrived. This needs
``ring_clk`` running and ``ring_rst_n`` released. A ring reset returns the staged
and committed registers to their defaults but leaves the core's applied set
alone, so software should write and commit its set again after a ring reset.

In ``test_mode`` each reset synchroniser passes its reset pin straight through.

Port timing
-----------

The specification's budgets are external delays, counted from the clock at the
block's registers. A maximum of 3.3 ns on an input leaves the block the rest of
the 7.5 ns cycle, less the clock uncertainty.

+-------------------------------------------------------+----------+-----------------+-----------------+
| Ports                                                 | Clock    | Input delay     | Output delay    |
+=======================================================+==========+=================+=================+
| ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tlast`` | clk      | 0.0 to 3.3 ns   |                 |
+-------------------------------------------------------+----------+-----------------+-----------------+
| ``s_axis_tready``                                     | clk      |                 | 0.0 to 3.3 ns   |
+-------------------------------------------------------+----------+-----------------+-----------------+
| ``m_axis_tready``                                     | clk      | 0.0 to 4.0 ns   |                 |
+-------------------------------------------------------+----------+-----------------+-----------------+
| ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast``,| clk      |                 | 0.0 to 4.0 ns   |
| ``m_axis_tuser``                                      |          |                 |                 |
+-------------------------------------------------------+----------+-----------------+-----------------+
| ``ring_in_data``, ``ring_in_valid``, ``ring_in_first``| ring_clk | 0.0 to 18.0 ns  |                 |
+-------------------------------------------------------+----------+-----------------+-----------------+
| ``ring_out_data``, ``ring_out_valid``,                | ring_clk |                 | 0.0 to 18.0 ns  |
| ``ring_out_first``                                    |          |                 |                 |
+-------------------------------------------------------+----------+-----------------+-----------------+
| ``jtag_tms``, ``jtag_tdi``                            | jtag_tck | 0.0 to 40.0 ns  |                 |
+-------------------------------------------------------+----------+-----------------+-----------------+
| ``jtag_tdo``, ``jtag_tdo_en``                         | jtag_tck |                 | 0.0 to 40.0 ns  |
+-------------------------------------------------------+----------+-----------------+-----------------+

The stream budgets hold in functional mode and the TAP budgets in every mode.
``jtag_tdo`` and ``jtag_tdo_en`` change on the falling edge of ``jtag_tck`` and
are sampled on the next rising edge.

- Every input is driven by ``sg13g2_buf_4``, and every port carries 10 fF.
- Every clock has 0.25 ns of setup and 0.05 ns of hold uncertainty.
- Paths from ``rst_n``, ``ring_rst_n``, ``jtag_trst_n`` and ``test_mode``, and
  the crossings between the clocks, are bounded at 7.5 ns.
- The specification sets no budget for ``scan_in``, ``scan_out`` and
  ``scan_en``. The block's constraints assume 2.0 ns of external delay on them.

Every ``m_axis`` output is a register, and ``m_axis_tready`` goes only into
registers. ``s_axis_tready`` also comes from a register, behind the input skid
buffer.

Streams
-------

Each input packet is exactly 1,354 beats with ``s_axis_tlast`` on the last, and
the source may leave gaps anywhere. The 23-bit tile tag goes in bits 62:40 of
the first chroma beat (beat 842). The block does not interpret the tag, so the
system chooses its encoding, for example the frame and the tile's column and
row. A packet with a misplaced or missing ``tlast`` is dropped whole and sets
the packet error bit of ``STATUS``.

Each processed tile returns one packet of exactly 1,040 beats, in the order the
tiles arrived. A block row by = 0..3 gives 256 pixel beats (lines 8by..8by+7,
32 beats a line) followed by four gain beats with ``m_axis_tuser`` high.

The write DMA places a packet by its tag:

- A new packet starts at a beat with ``m_axis_tuser`` low and bit 15 (the start
  flag) high. Its tag is in bits 14:10, 31:26, 47:42 and 63:58 (tag bits 4:0,
  10:5, 16:11 and 22:17). Gain beats are excluded by ``m_axis_tuser``, since
  their bit 15 is gain data.
- The tag gives the base of the tile's luma, chroma and gain map.
- Pixel beat i of block row by holds line 8by + i / 32, pixels
  x = 2(i mod 32) and 2(i mod 32) + 1.
- Gain beat q of block row by holds cells cx = 8(q mod 2)..+7 of cell row
  cy = 2by + q / 2.

A dropped input packet gives no output packet, and a core reset cuts an output
packet in progress without ``tlast``. In both cases only the tile's own place is
damaged, and the next packet realigns the DMA by its start flag and tag.

The gain map returned for a frame is the prior gain input of the next frame.
Each tile packet carries its 24 x 10 cell window of that map, and its 80 x 38
pixel window of the prior frame's luma at 8 bits.

Programming
-----------

The block is node 0x21 on the ring. A frame is 8 bytes on consecutive
``ring_clk`` cycles: command (0x01 write, 0x02 read), node, register, four data
bytes with the most significant first, and a status byte. The node sets status
bit 0 (done) on a frame addressed to it, and bit 1 (error) when the access was
refused.

To change the configuration:

#. Write the staged registers that change: ``BLEND`` (0x02), ``TEXTURE``
   (0x03) and ``CORING`` (0x04). For example, ``BLEND`` = 0x0010_0800 is the
   frame 01 21 02 00 10 08 00 00.
#. Write 1 to ``CTRL`` (0x01) to commit. The staged set is copied and sent to
   the core.
#. Read ``CTRL`` until bit 0 reads 0. The core has then taken the set, which
   applies from the next tile start, so a tile never sees a mixed set.

While ``CTRL`` bit 0 reads 1, writes to ``BLEND``, ``TEXTURE``, ``CORING`` and
``CTRL`` come back with the error bit and have no effect. Software should check
the status byte of every write and repeat a refused one once ``CTRL`` reads 0.
Reading the staged registers back returns the staged values, not the core's
applied set.

Status
------

``STATUS`` (0x10) is a copy that the core refreshes continuously, so it lags
the core by a few ``ring_clk`` cycles. It reads 0 after a ring reset until the
next refresh arrives.

+-------+------------------+-------------------------------------------------------------+
| Bits  | Field            | Meaning                                                     |
+=======+==================+=============================================================+
| 0     | packet error     | an input packet was dropped, sticky until a core reset      |
+-------+------------------+-------------------------------------------------------------+
| 1     | set applied      | the core holds a configuration set                          |
+-------+------------------+-------------------------------------------------------------+
| 2     | tile in progress | a tile is in the engine                                     |
+-------+------------------+-------------------------------------------------------------+
| 3     | BIST running     | memory BIST in progress, no input is accepted               |
+-------+------------------+-------------------------------------------------------------+
| 31:16 | tile count       | output packets whose last beat has been sent, modulo 65,536 |
+-------+------------------+-------------------------------------------------------------+

``ID`` (0x00) reads 0xB50100 in bits 31:8 and ``SAD_COLUMNS`` in bits 7:0.

Memory BIST
-----------

The 16 SRAM macros are tested by March C- at speed on ``clk``, started and read
through the TAP. March C- runs once with a solid data background and once with
an alternating one, whose neighbouring bits differ, so that a short between two
data bits of a word is found. The instruction register is 4 bits and every
register shifts least significant bit first.

#. Reset the TAP (``jtag_trst_n`` low, or five ``jtag_tck`` cycles with
   ``jtag_tms`` high), then go to Run-Test/Idle. IDCODE reads 0x1B5E0001.
#. Shift 1000 (``BIST_CTRL``) into the instruction register and pass Update-IR.
#. Shift a 1 into the 1-bit data register and pass Update-DR. The request rises
   on the rising edge that leaves Update-DR.
#. The core finishes the input packet in progress, takes no further packet, and
   processes and sends the tiles it has already loaded. The BIST then runs
   for about 4 x 2,560 ``clk`` cycles (76.8 us at 7.5 ns) with
   ``s_axis_tready`` low.
#. Shift 1001 (``BIST_STATUS``) into the instruction register. Repeat
   Capture-DR and a 17-bit Shift-DR until bit 0 (done) reads 1. Bits 16:1 are
   then the fail bits of the macros, 0 for a pass. They read 0 while done is 0.
#. Select ``BIST_CTRL`` again and update it to 0. This clears done and allows
   the next BIST.

Traffic resumes two ``clk`` cycles after the BIST ends, whatever the request.
The buffers are left empty, so data in them are lost, and the next tiles load
afresh. The fail bits map to the macros as listed in the interface
specification, section TAP.

A request updated to 0 while the BIST waits for the core cancels it. Updated to
0 while the BIST runs, it lets the BIST finish without setting done. A core
reset stops a BIST and clears done, and the request must then fall and rise
again. A TAP reset also clears the request.

The BIST tests one half's eight macros at a time, which keeps its power to
about 55 mW against about 116 mW for all 16 macros at once.

Scan
----

+---------------+-----------------------------------------------------------------+
| Pin           | Use                                                             |
+===============+=================================================================+
| ``test_mode`` | high for the whole scan test, low in functional operation       |
+---------------+-----------------------------------------------------------------+
| ``scan_en``   | shift enable, low in functional operation                       |
+---------------+-----------------------------------------------------------------+
| ``scan_in``   | 8 chain inputs                                                  |
+---------------+-----------------------------------------------------------------+
| ``scan_out``  | 8 chain outputs                                                 |
+---------------+-----------------------------------------------------------------+

Every ``clk`` and ``ring_clk`` flop is in one of 8 chains of equal length (within
one flop), shifted at 25 MHz, with ``clk`` and ``ring_clk`` driven alike. A
lockup latch sits wherever a chain changes clock. The TAP's flops are not in the
chains, and ``jtag_tck`` stays asynchronous during scan. The clock gates take
``scan_en`` on their test enable. The RTL ties ``scan_out`` low, and the chains
are inserted and stitched by the layout flow, so the chain order is known only
from the layout.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``. The SRAM array supply is
tied to ``VDD`` inside the block. The block uses Metal1 to TopMetal1, and
TopMetal2 over the block belongs to the chip grid.

The chip grid feeds each rail at five taps, which are block pins on TopMetal1.
With W and H the block's width and height, measured from the south-west corner:

+---------------------+----------------------------------------------------------+
| Edge                | Taps (one ``VDD`` and one ``VSS`` pin at each)           |
+=====================+==========================================================+
| north               | (W/4, H) and (3W/4, H)                                   |
+---------------------+----------------------------------------------------------+
| south               | (W/4, 0) and (3W/4, 0)                                   |
+---------------------+----------------------------------------------------------+
| east                | (W, H/2)                                                 |
+---------------------+----------------------------------------------------------+

Each pin is a 20 x 20 um square on a TopMetal1 bar that runs along its edge,
``VDD`` on the outer bar and ``VSS`` on the inner one, so the two pins of a tap
lie side by side across the edge. The chip grid reaches them through TopVia2.

The plan expects about 76 mW on the peak workload at the typical corner (33 mW
in the SRAMs, 43 mW in the logic), so about 63 mA a rail. The specification
allows 1.6% (19.2 mV) of IR drop inside the block at the workload's power,
measured from these taps.

Outline and pins
----------------

The block is twice as wide as tall. The trial floorplan has a core of
2,880 x 1,440 um in a die of 3,122.28 x 1,561.14 um. The margin around the core
carries the supply bars. The core is fixed at RTL freeze from the measured cell
area for 52% utilisation, so the outline can still change.

The south-west corner of the core is a keep-out of 250 x 250 um, and the block's
obstruction covers it out to the die's corner. It holds no cell, wire, via or
pin of the block on any layer, and the chip may use it.

+------------+--------------------------------------------------------------------------+
| Edge       | Pins                                                                     |
+============+==========================================================================+
| west       | ``clk`` at the middle of the edge, ``rst_n`` and ``s_axis_*`` above the  |
|            | keep-out                                                                 |
+------------+--------------------------------------------------------------------------+
| east       | ``m_axis_*``                                                             |
+------------+--------------------------------------------------------------------------+
| north-west | ``ring_clk``, ``ring_rst_n``, ``ring_in_*``, ``jtag_*``, ``test_mode``,  |
|            | ``scan_en``, ``scan_in``, ``scan_out``                                   |
+------------+--------------------------------------------------------------------------+
| north-east | ``ring_out_*``                                                           |
+------------+--------------------------------------------------------------------------+

Not yet signed off
------------------

The block is not signed off. In simulation the RTL matches the bit-exact
reference model on the test cases. The layout has a clock tree, but global
routing has not converged yet. The following are still open:

- routing, GDS and the final outline, which is fixed at RTL freeze,
- timing of the routed block at the slow and fast corners, including the port
  budgets above and hold,
- the clock tree's insertion delay and skew, which are over the plan's 2.5 ns
  and 300 ps on the first tree,
- IR drop and electromigration at the workload's own power (the first tree
  meets the drop limit with an assumed load, and fails electromigration on
  Metal1 rails under clusters of clock buffers),
- DRC, LVS and antenna checks,
- scan and memory BIST on the final netlist (both pass on the placed netlist),
  and test patterns,
- power figures, which are the plan's estimates and not measured.

Until these are closed, the figures in these notes are the specification's
budgets and plans, not results of the layout.
