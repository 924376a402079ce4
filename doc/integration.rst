boonville-shp integration notes
===============================

boonville-shp is a flat hard block in IHP SG13G2 that sharpens 10-bit 4:2:2
video one 64 x 32 tile at a time. The system sends each tile as one packet on
``s_axis`` and receives the sharpened tile and its new gain map as one packet on
``m_axis``. The block is configured over an 8-bit register ring and tested
through an IEEE 1149.1 TAP, memory BIST and scan. Stream formats, registers and
TAP instructions are defined in the boonville-shp interface specification, and
the algorithm and schedule in the boonville-shp specification. These notes give
what the chip team needs to place, connect, time and sign off the block.

The block is not signed off. The specification signs it off when sign-off
gives SIGNOFF PASS and the project's own checks pass. On release 1.0 (run 22,
the release run from a clean checkout) the whole sign-off gives SIGNOFF PASS
with 30 checks passing, but three own checks fail:

- the clock check (``make clock-check``), with a skew of 1,116 ps and an
  insertion delay of 3.312 ns at the slow corner against the specification's
  300 ps and 2.5 ns, and 2,974 clock trunk segments narrower than twice the
  minimum width,
- the grid check (``make grid-check``), with the Metal1 rails at 138.9% of the
  derated electromigration limit,
- the strict antenna deck (``make antenna-strict``), with 7 gate polygons in
  three cells and a worst cumulative ratio of 200.80 against 200.

Run 22 repeats run 21's flow bit for bit to the routed database, and its ECO
stage repairs that database in four rounds (two repair rounds and two sizing
rounds), each routed incrementally with no router violation. Outline, keep-out, pins and supply
taps are read from run 21's routed database, and they are the same in the
final database. Timing and the read-back figures come from run 22's final
database and the views that ``make views`` built from it. Figures still
marked run 21e (the ECO database before the sizing rounds: the clock paths of
the models, the tap currents, the pin loads, the antenna state) were not
measured again on run 22; its placement and route differ from run 21e's only
in the 168 instances that the sizing rounds changed.

Outline and keep-out
--------------------

+--------------------------+-----------------------------------------------------------+
| Item                     | Value (run 21)                                            |
+==========================+===========================================================+
| Die (LEF ``SIZE``)       | 3,243.24 x 1,621.62 um, origin at the south-west corner   |
+--------------------------+-----------------------------------------------------------+
| Core                     | 2,993.28 x 1,500.66 um from (124.80, 60.48)               |
+--------------------------+-----------------------------------------------------------+
| Keep-out                 | 250 x 250 um at the core's south-west corner,             |
|                          | (124.80, 60.48) to (374.80, 310.48)                       |
+--------------------------+-----------------------------------------------------------+
| Keep-out obstruction     | (0, 0) to (374.80, 310.48), every layer to TopMetal2      |
+--------------------------+-----------------------------------------------------------+
| Layers of the block      | Metal1 to TopMetal1; TopMetal2 belongs to the chip grid   |
+--------------------------+-----------------------------------------------------------+

The keep-out holds no cell, wire, via or pin of the block. The block's
database obstructs it out to the die corner on every routing and cut layer. In
the LEF abstract, Metal1 to TopMetal1 are obstructed over the whole outline,
and TopMetal2 only over the keep-out, so the chip grid can cross the rest of
the block on TopMetal2.

Pins
----

Signal pins are 0.72 x 0.20 um on Metal3 on the west and east edges and
0.20 x 0.72 um on Metal2 on the north edge (``clk`` is 0.40 x 0.80 um on
Metal3). No pin is on the south edge or in the keep-out. Within a group the
order is the pin placer's, not the bit order, and the LEF gives every pin's
place.

+-------+--------+----------------------------------------------------------+--------------------------+
| Edge  | Layer  | Pins                                                     | Span along the edge (um) |
+=======+========+==========================================================+==========================+
| west  | Metal3 | ``s_axis_tdata``, ``s_axis_tlast``, ``s_axis_tvalid``,   | y = 360.8 to 713.6       |
|       |        | ``s_axis_tready``                                        |                          |
+-------+--------+----------------------------------------------------------+--------------------------+
| west  | Metal3 | ``clk`` at the middle of the edge, then ``rst_n``        | y = 811.0, 1,015.1       |
+-------+--------+----------------------------------------------------------+--------------------------+
| east  | Metal3 | ``m_axis_tdata``, ``m_axis_tuser``, ``m_axis_tvalid``,   | y = 424.6 to 696.8       |
|       |        | ``m_axis_tready``, ``m_axis_tlast``                      |                          |
+-------+--------+----------------------------------------------------------+--------------------------+
| north | Metal2 | ``scan_in``, ``scan_out`` (interleaved)                  | x = 151.2 to 759.8       |
+-------+--------+----------------------------------------------------------+--------------------------+
| north | Metal2 | ``ring_clk``, ``ring_rst_n``, ``ring_in_*``, ``jtag_*``, | x = 730.1 to 760.8       |
|       |        | ``test_mode``, ``scan_en``                               |                          |
+-------+--------+----------------------------------------------------------+--------------------------+
| north | Metal2 | ``ring_out_*``                                           | x = 2,483.0 to 2,491.7   |
+-------+--------+----------------------------------------------------------+--------------------------+

Spans are between pin centres. Thirteen of the sixteen scan pins are
interleaved with the control pins from x = 737.8 um. ``scan_in[4]``,
``scan_out[3]`` and ``scan_in[0]`` lie further west, at x = 151.2, 173.3 and
617.8 um.

Supply taps
-----------

The block has one supply pair, ``VDD`` and ``VSS``. The SRAM array supply is
tied to ``VDD`` inside the block. The chip grid feeds each rail at five taps,
which are 20 x 20 um pins on TopMetal1 reached from TopMetal2 through TopVia2.
``VDD`` lies on the outer bar and ``VSS`` on the inner one, so the two pins of
a tap sit side by side across the edge.

The load for the taps is 1.25 times the larger of two typical-corner powers.
The workload draws 114.1 mW in the instance power table of run 21e's whole
sign-off (114.15 mW in run 22's), and the BIST window drew 113.2 mW in the
netlist BIST of run 23's final netlist (112.2 mW on run 17's). The load is therefore 142.6 mW, or 118.9 mA a rail
at 1.20 V.

+--------------+-------------------------+-------------------------+---------------+---------------+
| Tap          | ``VDD`` pin centre (um) | ``VSS`` pin centre (um) | Equal split   | Solved split  |
|              |                         |                         | (mA a pin)    | VDD / VSS, mA |
+==============+=========================+=========================+===============+===============+
| north, W/4   | (810.8, 1,609.6)        | (810.8, 1,585.1)        | 23.8          | 33.1 / 33.4   |
+--------------+-------------------------+-------------------------+---------------+---------------+
| north, 3W/4  | (2,432.4, 1,609.6)      | (2,432.4, 1,585.1)      | 23.8          | 25.3 / 25.3   |
+--------------+-------------------------+-------------------------+---------------+---------------+
| south, W/4   | (810.8, 12.0)           | (810.8, 36.5)           | 23.8          | 29.3 / 30.4   |
+--------------+-------------------------+-------------------------+---------------+---------------+
| south, 3W/4  | (2,432.4, 12.0)         | (2,432.4, 36.5)         | 23.8          | 25.9 / 25.0   |
+--------------+-------------------------+-------------------------+---------------+---------------+
| east, H/2    | (3,231.2, 810.8)        | (3,207.2, 810.8)        | 23.8          | 5.3 / 4.8     |
+--------------+-------------------------+-------------------------+---------------+---------------+

The equal split is an estimate. The solved split is the sum of the grid
solver's branch currents out of each tap, taken from the current files of the
grid check on run 21e's final database (``make grid-check``), with the
workload's instance powers scaled to 1.25 x 114.1 mW. The sum is not part of
the project's scripts, and on each rail it adds up to the 118.9 mA of the load.
The macros enter the solve only through the supply pins of their abstracts, with
their typical-corner power, so the split near the macro rows is an estimate
too. The BIST window draws more in the half-0 macros than the workload does, so
its own split will differ somewhat. The east tap carries little, and the
north-west tap carries the most.

The specification allows 1.6% (19.2 mV) of static drop inside the block at the
workload's power, measured from these taps. The grid check read 1.600% on
``VDD`` and 1.492% on ``VSS`` at 1.25 times the workload, within its 2% at that
load. Sign-off's own drop check on run 21e read 1.28% on ``VDD`` and 1.19% on
``VSS`` at the workload's power, and passes. On run 22 the Metal1 rails fail
electromigration, as stated at the head of these notes, and every other grid
layer and via stays under 49% of the derated limit.

Clocks
------

+--------------+------------------+-----------------+-----------------------------------------+
| Clock        | Functional       | Capture, shift  | Use                                     |
+==============+==================+=================+=========================================+
| ``clk``      | 7.5 ns (133 MHz) | 40 ns (25 MHz)  | streams, engine, memories, memory BIST  |
+--------------+------------------+-----------------+-----------------------------------------+
| ``ring_clk`` | 40 ns (25 MHz)   | 40 ns, as clk   | register ring, staged and committed set |
+--------------+------------------+-----------------+-----------------------------------------+
| ``jtag_tck`` | 100 ns (10 MHz)  | 100 ns          | TAP                                     |
+--------------+------------------+-----------------+-----------------------------------------+

Each clock is a block pin that the chip drives. The three clocks are
asynchronous to each other in functional operation, and every crossing inside
the block is synchronised. In capture and shift the tester drives ``clk`` and
``ring_clk`` with one 40 ns waveform, and ``jtag_tck`` stays asynchronous.

The figures below are the clock tree paths in the Liberty models of run 21e,
from an ideal edge at the pin to the earliest and the latest register, over
both edges.

+--------------+-------------------+---------------------+--------------------+-------------+
| Clock        | Slow 1.08 V 125 C | Typical 1.20 V 25 C | Fast 1.32 V -40 C  | Pin load    |
|              | min to max, ns    | min to max, ns      | min to max, ns     | (slow), pF  |
+==============+===================+=====================+====================+=============+
| ``clk``      | 1.966 to 3.018    | 1.237 to 1.965      | 0.833 to 1.365     | 0.100       |
+--------------+-------------------+---------------------+--------------------+-------------+
| ``ring_clk`` | 0.890 to 0.921    | 0.606 to 0.625      | 0.428 to 0.443     | 0.327       |
+--------------+-------------------+---------------------+--------------------+-------------+
| ``jtag_tck`` | 0.714 to 0.773    | 0.508 to 0.552      | 0.376 to 0.406     | 0.362       |
+--------------+-------------------+---------------------+--------------------+-------------+

The port budgets below count from the mean clock arrival at the block's
registers, so the chip clock tree must balance the block's insertion delay.
With the specification's ``sg13g2_buf_4`` on the pin, the mean ``clk`` arrival
at the slow corner is 2.61 ns in run 21e. This is the late arrival with the
constraints' 5% derating, averaged over the 6,734 register and macro clock pins
of ``clk`` in a timing run on the views (physical netlist, slow SPEF, func SDC
view). The func SDC view's reference register for ``clk`` arrives at 2.608 ns.
The ``clk`` tree path of the slow model spreads over 1.05 ns against the
plan's 300 ps of skew, and its latest path of 3.02 ns is over the plan's 2.5 ns
of insertion delay.

Resets
------

All three resets are active low and asserted asynchronously. Each one resets its
own domain alone.

+-----------------+------------------------+--------------------------------------------------------------+
| Reset           | Release                | Effect alone                                                 |
+=================+========================+==============================================================+
| ``rst_n``       | two-flop synchroniser  | Loader, halves, engine, FIFO, BIST and the core's status are |
|                 | on ``clk``             | cleared, and tiles in the halves are lost. ``STATUS`` keeps  |
|                 |                        | its last copy until the core's first refresh after the       |
|                 |                        | release. An output packet in progress is cut without         |
|                 |                        | ``tlast``. ``s_axis_tready`` and ``m_axis_tvalid`` stay low  |
|                 |                        | until the core has fetched its set from the ring domain. The |
|                 |                        | fetch ends within 1 us once ``rst_n`` and ``ring_rst_n`` are |
|                 |                        | both released and ``ring_clk`` runs.                         |
+-----------------+------------------------+--------------------------------------------------------------+
| ``ring_rst_n``  | two-flop synchroniser  | Staged set, committed copy and ring status return to their   |
|                 | on ``ring_clk``        | defaults. ``ring_out_valid`` and ``ring_out_first`` are low  |
|                 |                        | during the reset. The core and its tiles are untouched. Byte |
|                 |                        | 0 of the first frame may come at the third rising            |
|                 |                        | ``ring_clk`` edge after the release.                         |
+-----------------+------------------------+--------------------------------------------------------------+
| ``jtag_trst_n`` | direct to the TAP      | The TAP goes to Test-Logic-Reset, IDCODE is selected and the |
|                 | flops                  | BIST request falls. A running BIST finishes, and ``done``    |
|                 |                        | falls with the request.                                      |
+-----------------+------------------------+--------------------------------------------------------------+

``jtag_tms`` must be high while ``jtag_trst_n`` rises, which keeps the TAP in
Test-Logic-Reset whichever ``jtag_tck`` edge the release meets. The block's
timing relies on it, so the TAP reset is bounded at 7.5 ns and has no recovery
or removal check against ``jtag_tck``. A ring reset leaves the core's applied
set alone, so software should write and commit its set again after one. In
``test_mode`` each reset synchroniser passes its reset pin straight through.

Port timing
-----------

The budgets are external delays, counted from the clock at the block's
registers. They are the specification's for the stream, ring and TAP ports.
The specification gives the scan ports none, and the constraints take the
tester's 2.0 ns of the 40 ns scan period.

+-------------------------------------------------------+----------+-----------------+-----------------+------------------+
| Ports                                                 | Clock    | Input delay     | Output delay    | Modes            |
+=======================================================+==========+=================+=================+==================+
| ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tlast`` | clk      | 0.0 to 3.3 ns   |                 | all              |
+-------------------------------------------------------+----------+-----------------+-----------------+------------------+
| ``s_axis_tready``                                     | clk      |                 | 0.0 to 3.3 ns   | all              |
+-------------------------------------------------------+----------+-----------------+-----------------+------------------+
| ``m_axis_tready``                                     | clk      | 0.0 to 4.0 ns   |                 | all              |
+-------------------------------------------------------+----------+-----------------+-----------------+------------------+
| ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast``,| clk      |                 | 0.0 to 4.0 ns   | all              |
| ``m_axis_tuser``                                      |          |                 |                 |                  |
+-------------------------------------------------------+----------+-----------------+-----------------+------------------+
| ``ring_in_data``, ``ring_in_valid``, ``ring_in_first``| ring_clk | 0.0 to 18.0 ns  |                 | all              |
+-------------------------------------------------------+----------+-----------------+-----------------+------------------+
| ``ring_out_data``, ``ring_out_valid``,                | ring_clk |                 | 0.0 to 18.0 ns  | all              |
| ``ring_out_first``                                    |          |                 |                 |                  |
+-------------------------------------------------------+----------+-----------------+-----------------+------------------+
| ``jtag_tms``, ``jtag_tdi``                            | jtag_tck | 0.0 to 40.0 ns  |                 | all              |
+-------------------------------------------------------+----------+-----------------+-----------------+------------------+
| ``jtag_tdo``, ``jtag_tdo_en``                         | jtag_tck |                 | 0.0 to 40.0 ns  | all              |
+-------------------------------------------------------+----------+-----------------+-----------------+------------------+
| ``scan_in``                                           | clk      | 0.0 to 2.0 ns   |                 | all              |
+-------------------------------------------------------+----------+-----------------+-----------------+------------------+
| ``scan_out``                                          | clk      |                 | 0.0 to 2.0 ns   | all              |
+-------------------------------------------------------+----------+-----------------+-----------------+------------------+

The specification budgets the stream and ring ports in func only. In capture
and shift the same budgets are kept, at the 40 ns scan clock. ``jtag_tdo`` and
``jtag_tdo_en`` change on the falling edge of ``jtag_tck`` and are sampled on
the next rising edge.

- Every input is driven by ``sg13g2_buf_4``, and every port carries 10 fF.
- Every clock has 0.25 ns of setup and 0.05 ns of hold uncertainty, and cells
  and nets are derated by 5% early and late.
- Paths from ``rst_n``, ``ring_rst_n`` and ``jtag_trst_n``, and the crossings
  between the clocks, are bounded at 7.5 ns with no hold check.
- Every ``m_axis`` output is a register, ``m_axis_tready`` goes only into
  registers, and ``s_axis_tready`` comes from a register behind the input skid
  buffer.

Streams and programming
-----------------------

Each input packet is exactly 1,354 beats with ``s_axis_tlast`` on the last. The
23-bit tile tag goes in bits 62:40 of the first chroma beat (beat 842), and the
block does not interpret it. A packet with a misplaced or missing ``tlast`` is
dropped whole and sets the packet error bit of ``STATUS``. Each tile returns
one packet of exactly 1,040 beats, in arrival order, and the write DMA places
it by the start flag (bit 15 of a beat with ``m_axis_tuser`` low) and the tag
in bits 14:10, 31:26, 47:42 and 63:58.

The block is node 0x21 on the ring. To change the configuration, software
writes ``BLEND`` (0x02), ``TEXTURE`` (0x03) and ``CORING`` (0x04), writes 1 to
``CTRL`` (0x01), and reads ``CTRL`` until bit 0 reads 0. The set then applies
from the next tile start. Writes during a pending commit come back with the
error bit and have no effect, so software must check the status byte of every
write.

Test
----

Scan
~~~~

+---------------+-----------------------------------------------------------------+
| Pin           | Use                                                             |
+===============+=================================================================+
| ``test_mode`` | high for the whole scan test, low in functional operation       |
+---------------+-----------------------------------------------------------------+
| ``scan_en``   | high to shift, low to capture and in functional operation       |
+---------------+-----------------------------------------------------------------+
| ``scan_in``   | 8 chain inputs, chain i from ``scan_in[i]`` to ``scan_out[i]``  |
+---------------+-----------------------------------------------------------------+
| ``scan_out``  | 8 chain outputs                                                 |
+---------------+-----------------------------------------------------------------+

Every ``clk`` and ``ring_clk`` flop is in one of 8 chains of 868 flops (run
21e), shifted at 25 MHz with ``clk`` and ``ring_clk`` driven alike. A lockup
latch sits wherever a chain changes clock. The TAP's flops are not in the
chains. The tester holds the three resets inactive through capture, since
``test_mode`` passes them straight to the registers. The chains are stitched by
the layout flow, and their first and last flops are in the scan chain report
among the views.

TAP and memory BIST
~~~~~~~~~~~~~~~~~~~

The instruction register is 4 bits (capture value 0101), and every register
shifts least significant bit first.

+--------+-----------------+----------------------------------------------+
| Code   | Instruction     | Data register                                |
+========+=================+==============================================+
| 0001   | ``IDCODE``      | 32 bits, 0x1B5E0001                          |
+--------+-----------------+----------------------------------------------+
| 1000   | ``BIST_CTRL``   | 1 bit, BIST request                          |
+--------+-----------------+----------------------------------------------+
| 1001   | ``BIST_STATUS`` | 17 bits read-only: 0 done, 16:1 fail bits    |
+--------+-----------------+----------------------------------------------+
| others | ``BYPASS``      | 1 bit                                        |
+--------+-----------------+----------------------------------------------+

A BIST runs March C- on all 16 macros, with a solid and with an alternating
data background, one half's eight macros at a time.

#. Reset the TAP and go to Run-Test/Idle.
#. Update ``BIST_CTRL`` to 1. The core finishes the input packet in progress,
   sends the tiles it holds, and then starts the BIST.
#. From an idle core, ``s_axis_tready`` stays low for exactly 10,248 ``clk``
   cycles (76.86 us at 7.5 ns).
#. Select ``BIST_STATUS`` and repeat Capture-DR and a 17-bit Shift-DR until
   bit 0 reads 1. Bits 16:1 are then the fail bits, 0 for a pass, mapped to the
   macros as in the interface specification, section TAP.
#. Update ``BIST_CTRL`` to 0, which clears ``done``.

Traffic resumes two ``clk`` cycles after the BIST ends. The buffers are left
empty, and the next tiles load afresh.

Antenna state at the block edge
-------------------------------

Every input pin drives exactly one cell input, which is a buffer on every pin
but ``m_axis_tready``, where it is a delay cell. Every output pin is driven by a
buffer. Of the 95 input pin nets, 54 also carry antenna diodes of the block's
own, 65 in all: one on 48 nets, two on four nets, three on one net and six on
one net. OpenROAD's antenna check after the ECO's last route found no
violating net or pin in the final database, and the kit deck's antenna check
in the whole sign-off of run 21e passes. A stricter copy of the deck, which
counts a diode only where the wiring joins it (``make antenna-strict``), marks
7 gate polygons in three cells inside the block on run 22's GDS, as on run
21e's, at
cumulative ratios of 200.03 to 200.80 against 200 (runs/014). The chip must protect its
own wires to the input pins against these gate areas.

+--------------------------------+-------+---------------------------------------------+
| Cell at the pin                | Pins  | Area (um2)                                  |
+================================+=======+=============================================+
| ``sg13g2_buf_1`` input         | 27    | gate 0.181                                  |
+--------------------------------+-------+---------------------------------------------+
| ``sg13g2_buf_4`` input         | 38    | gate 0.315                                  |
+--------------------------------+-------+---------------------------------------------+
| ``sg13g2_buf_8`` input         | 26    | gate 0.725                                  |
+--------------------------------+-------+---------------------------------------------+
| ``sg13g2_buf_16`` input        | 3     | gate 1.451 (``clk``, ``ring_clk``,          |
|                                |       | ``jtag_tck``)                               |
+--------------------------------+-------+---------------------------------------------+
| ``sg13g2_dlygate4sd3_1`` input | 1     | gate 0.109 (``m_axis_tready``)              |
+--------------------------------+-------+---------------------------------------------+
| ``sg13g2_antennanp`` diode     | 54    | diffusion 2.015 a diode, 1 to 6 diodes on a |
|                                |       | pin net                                     |
+--------------------------------+-------+---------------------------------------------+
| ``sg13g2_buf_1`` output        | 38    | diffusion 0.709                             |
+--------------------------------+-------+---------------------------------------------+
| ``sg13g2_buf_4`` output        | 11    | diffusion 1.414                             |
+--------------------------------+-------+---------------------------------------------+
| ``sg13g2_buf_8`` output        | 39    | diffusion 2.827                             |
+--------------------------------+-------+---------------------------------------------+

These figures were read from run 21e's final database with the cells' LEF
antenna data. The LEF abstract carries no antenna areas, because OpenROAD's
``write_abstract_lef`` writes none.

Views
-----

``make views`` builds the views from the ECO stage's final database into
build/views. No view is committed. Each SDC and Liberty view is written in an
OpenROAD session of its own with one corner loaded.

+--------------------------------------+------------------------------------------------------------------+
| View                                 | How it is made                                                   |
+======================================+==================================================================+
| ``boonville_shp.gds``                | copy of the flow's streamed GDS, with density fill and the SRAM  |
|                                      | layouts merged                                                   |
+--------------------------------------+------------------------------------------------------------------+
| ``boonville_shp.lef``                | ``write_abstract_lef -bloat_occupied_layers``, with the keep-out |
|                                      | written back on TopMetal2 (see Outline and keep-out)             |
+--------------------------------------+------------------------------------------------------------------+
| ``boonville_shp.v``                  | ``write_verilog`` without fill, diode, tap and end cells, for    |
|                                      | simulation and equivalence                                       |
+--------------------------------------+------------------------------------------------------------------+
| ``boonville_shp_physical.v``         | ``write_verilog`` with every cell, the netlist to time with the  |
|                                      | SPEF                                                             |
+--------------------------------------+------------------------------------------------------------------+
| ``spef/boonville_shp_CORNER.spef``   | OpenRCX with the kit's extraction rules and the technology LEF's |
|                                      | cut resistances, extracted once, with 1.12, 1 and 0.88 times the |
|                                      | capacitance at slow, typical and fast, as sign-off extracts      |
+--------------------------------------+------------------------------------------------------------------+
| ``sdc/boonville_shp_MODE.sdc``       | the mode's constraints (func, capture, shift) read on the final  |
|                                      | database at the slow corner and written by ``write_sdc``, with   |
|                                      | the port budgets resolved to reference registers                 |
+--------------------------------------+------------------------------------------------------------------+
| ``lib/boonville_shp_CORNER.lib``     | ``write_timing_model`` with the corner's Liberty and SPEF and    |
|                                      | the func SDC view less its ``set_driving_cell`` lines            |
+--------------------------------------+------------------------------------------------------------------+
| ``boonville_shp_scan_chains.rpt``    | the flow's scan chain report                                     |
+--------------------------------------+------------------------------------------------------------------+

The corners are ``slow_1p08V_125C``, ``typ_1p20V_25C`` and ``fast_1p32V_m40C``,
with the SRAM views at 125 C, 25 C and -55 C. The SRAM Liberty is the flow's
copy of the kit's, with ``A_DOUT``'s load limit read as 0.064 pF. On run 17 the
slow SPEF differed from sign-off's only in its date line, and the SDC views
equalled the constraints as sign-off read them apart from the unit of
``set_load``. That comparison has not been made on run 21e.

The driving cell is left out of the models because the model generator keeps
it: a ``sg13g2_buf_4`` on ``clk`` added 0.19 ns to both ends of the ``clk``
tree path at the slow corner in a trial on run 21e, and would have entered
every arc of the clock a second time at the chip level.

Limits of the timing models
---------------------------

- The models are made in func only. ``test_mode`` and ``scan_en`` are held
  low, so they have no arcs, and capture and shift must be timed flat with the
  netlist, SPEF and SDC views.
- Every arc is a scalar or a one-dimensional table over the output load. Input
  slew does not enter the models, and the pin capacitance is the net's load
  at the corner.
- Reset recovery is written as a setup arc (``rst_n``, ``ring_rst_n`` to their
  clocks, ``jtag_trst_n`` to both edges of ``jtag_tck``), and removal has no
  arc, following the constraints' false paths.
- Paths that start and end inside the block are not in the models, so the
  block's own timing stands only on its flat sign-off.
- ``VDD`` and ``VSS`` appear as signal inputs with no capacitance, and the
  model's area counts fill and the macros, not the outline.
- The SRAM timing is the kit's Liberty at three corners. The fast SRAM view is
  at -55 C against the cells' -40 C, and there is no SRAM view for other
  supplies.
- Power figures are typical-corner only (114.1 mW workload in run 21e's whole
  sign-off power table, 113.2 mW BIST window on run 23's netlist). The models carry no
  power, and no slow or fast power was measured.
- The models inherit run 22's timing, which meets setup with +0.101 ns in
  func and +0.115 ns in capture and shift at the slow corner, and hold with
  +0.031 ns at the fast corner, in every mode.

Read-back test
--------------

``make views-check`` reads every view back and fails on a missing, empty or
unreadable one:

- both netlists have the same 183 ports, and only the physical one holds fill
  and diode cells,
- the scan chain report gives 8 chains within one flop of each other,
- the LEF parses line by line, its signal pins equal the netlist's ports, each
  pin touches its edge of the plan's pin table (ring out on the north-east
  half, ring in, TAP and test on the north-west, ``clk`` at the middle of the
  west edge), no pin lies in the keep-out, TopMetal2 carries one obstruction
  of at least 250 x 250 um at the south-west corner, Metal1 to TopMetal1
  cover it, and each rail has five TopMetal1 taps,
- KLayout reads the GDS, finds the single top cell ``boonville_shp`` with the
  LEF's outline, and finds the three SRAM layouts,
- each Liberty model has balanced groups, the three clock pins marked as
  clocks, arcs related to each, and the LEF's pins, and OpenSTA reads all
  three,
- OpenSTA links the simulation netlist, and times the physical netlist with
  each SPEF and the func SDC view (and capture and shift at the slow corner).
  Every driver that carries a load must be annotated, no SPEF name may be
  unknown, and each clock must have a setup path.

On run 22's views (the release run) the test passed:

+-------------------------+----------------+---------------+--------------------+-------------------+
| Corner, mode            | clk setup/hold | ring_clk      | jtag_tck           | Unannotated       |
|                         | (ns)           | setup/hold    | setup/hold         | drivers           |
+=========================+================+===============+====================+===================+
| slow, func              | 0.101 / 0.178  | 4.606 / 0.438 | 3.426 / 0.223      | 444, none loaded  |
+-------------------------+----------------+---------------+--------------------+-------------------+
| slow, capture and shift | 0.115 / 0.178  | 2.696 / 0.438 | 3.426 / 0.223      | 444, none loaded  |
+-------------------------+----------------+---------------+--------------------+-------------------+
| typical, func           | 1.379 / 0.100  | 5.723 / 0.255 | 5.007 / 0.122      | 444, none loaded  |
+-------------------------+----------------+---------------+--------------------+-------------------+
| fast, func              | 2.029 / 0.031  | 6.355 / 0.151 | 5.908 / 0.064      | 444, none loaded  |
+-------------------------+----------------+---------------+--------------------+-------------------+

The 444 unannotated drivers are the tree's dummy loads (``clkload`` cells),
whose outputs drive no net. Each model has 274 arcs. By the times of their
files the views took about 2.5 min to build, and the test took 76 s, with two
threads a tool.

The test was seen to fail on a copy of run 21e's views with the slow Liberty
model cut at 60,000 bytes, ``s_axis_tvalid`` moved 20 um in from the west
edge, and the typical SPEF deleted. It ended with ``VIEWS CHECK FAIL (3)`` and exit
status 1, and its failing lines were::

    VIEWS lef pins: FAIL, s_axis_tvalid (20.0, 709.28, 20.72, 709.48) is not on the west edge
    VIEWS liberty: FAIL, .../lib/boonville_shp_slow_1p08V_125C.lib: unbalanced braces (truncated?)
    VIEWS sta func typ_1p20V_25C: FAIL, .../spef/boonville_shp_typ_1p20V_25C.spef is missing

The test checks the views' form and consistency, not the block's timing: a
negative slack is reported, not failed. It does not read the models into a
chip-level timing run, and it does not compare the GDS with the LEF beyond the
outline.

Open items
----------

- Release 1.0 is not signed off, because the clock check, the grid check and
  the strict antenna deck fail (see the head of these notes). Timing closes
  with the present clock tree, and sign-off's antenna check passes.
- Release 1.0's loader can start a BIST under an input packet whose first
  beat is offered in the BIST's first pending cycle, and that tile then
  carries the BIST's background. Software that requests a BIST only with
  the input stream stopped avoids it. The RTL is mended, and no layout of
  the mended RTL has been signed off yet.
- The chip's clock tree must balance the block's ``clk`` insertion delay (see
  Clocks); its spread across the block's registers is about 1.1 ns.
- The simulation netlist leaves out the 3,848 antenna diodes that the SPEF
  names. Timed with it, 214 drivers lose part of their net's parasitics, so the
  physical netlist must be used with the SPEF.
- Neither netlist carries supply connections, so the tie of the SRAM array
  supply to ``VDD`` is seen only in the layout.
- The LEF carries no antenna areas (see Antenna state at the block edge).
- The workload draws 114.1 mW against the plan's first estimate of 76 mW.
- The BIST window's power has not been measured on run 21e.
