boonville-shp verification
==========================

The testbench ``boonville_tb`` instantiates ``boonville_shp`` once, as ``dut``,
with its default parameters, and checks it at its ports only. It drives the
three clocks, the three resets, both streams, the register ring and the TAP,
and compares every output beat with the reference model's expected output.
``test_mode``, ``scan_en`` and ``scan_in`` are held at 0.

Each run is selected with ``+test=NAME`` and reads the case files
``tests/cases/NAME.*`` (bist_short reads those of bist), which
model/gen_cases.py writes from the reference model. The bench is built by Verilator (``--binary --timing``) and the runs are
started from the repository root. A run prints ``BENCH PASS`` as its last line
when every check has passed. The first failed check prints ``BENCH FAIL``, the
run name and the reason (tile, beat, expected and actual values where there
are any), raises ``$error`` and ends the run. The RTL's own assertions
(``gain_write_bound``, ``gain_port_single``, ``bist_en_quiet`` and the others)
are active in every run, and a failed assertion fails the run as well.

Clocks and drive
----------------

+--------------+--------------------------------------+------------+
| Clock        | Period                               | First edge |
+==============+======================================+============+
| ``clk``      | ``+period_ns`` (7.5 ns unless given) | 1.3 ns     |
+--------------+--------------------------------------+------------+
| ``ring_clk`` | 40 ns                                | 3.7 ns     |
+--------------+--------------------------------------+------------+
| ``jtag_tck`` | 100 ns                               | 11.9 ns    |
+--------------+--------------------------------------+------------+

The offsets keep the edges of the three clocks apart. The stream signals are
driven from clocked processes with non-blocking assignments. The ring bytes,
``jtag_tms`` and ``jtag_tdi`` change on the falling edge of their clock,
because Verilator lets a write made by a task just after a rising edge reach
clocked processes at that same edge. The resets are asserted and released
between clock edges, at odd fractions of the period.

All three resets fall at 1 ns. The ring reset is released first, then the
core reset, then TRST with TMS high. Every run then reads ``ID``, programs
configuration set 0 from the case (``BLEND``, ``TEXTURE`` and ``CORING``, each
read back), commits it, waits until ``CTRL`` reads 0, and reads ``STATUS``
(set applied, count 0, no error). It reads IDCODE through the TAP before the
first packet is sent.

Stimulus models
---------------

- Stream source. It offers the beats of ``NAME.in.hex`` in order up to a limit
  that the run moves, can hold back one given beat (a stopped packet), and
  can insert random idle cycles and long gaps. While ``s_axis_tvalid`` is low
  it drives random data and ``tlast``, which the loader must ignore. It keeps
  offering the rest of a packet cut by a core reset.
- Stream sink. ``m_axis_tready`` is always high, random with a given
  probability, random with long stalls, or held low. A run can also force one
  stall of a given length.
- Ring master. It sends 8-byte frames on consecutive cycles with a random
  status byte (bits 7:2) and collects the forwarded bytes.
- TAP master. It runs IR and DR scans from Run-Test/Idle or straight from
  Test-Logic-Reset, and asserts TRST in the TCK-high phase with TMS high, so
  the next rising edge already sees the TMS of the following sequence.
- SRAM models. The three macros are simulated by the models in ``tb/models``,
  which the sign-off configuration names for them. Each wraps the kit's
  behavioural core (``SRAM_1P_behavioral_bm_bist``, as the kit's own
  ``FUNCTIONAL`` model does) and can short read data bits 0 and 1 of chosen
  macros for a whole run, as ``+dout_short=NAME:KIND,...`` gives them. NAME is
  a memory wrapper instance such as ``u_mem_luma_h0_r1``. The bench reads the
  same plusarg for the fail bits it expects. The fault thus enters inside the
  macro model and not through a reference into ``dut``, and without the
  plusarg the models behave as the kit's.

+------------+-------------------------------------------+------------------------------------------+
| KIND       | Read data                                 | BIST compare that sees it                |
+============+===========================================+==========================================+
| and        | bits 0 and 1 both read their AND          | expected 1 read as 0, even and odd bits  |
+------------+-------------------------------------------+------------------------------------------+
| or         | bits 0 and 1 both read their OR           | expected 0 read as 1, even and odd bits  |
+------------+-------------------------------------------+------------------------------------------+
| and0, and1 | only bit 0 (or bit 1) reads the AND       | expected 1 read as 0, even (or odd) bits |
+------------+-------------------------------------------+------------------------------------------+
| or0, or1   | only bit 0 (or bit 1) reads the OR        | expected 0 read as 1, even (or odd) bits |
+------------+-------------------------------------------+------------------------------------------+

The one-sided kinds model a bridge that one bit dominates. Each is seen by one
of a wrapper's four compare terms alone, so a term that is blind leaves that
macro's fail bit clear.

Checks in every run
-------------------

- Every output beat (``tdata``, ``tlast``, ``tuser``) equals the expected beat
  of its tile. A packet is matched to its tile by the start flag and the tag
  of its first beat, so a lost, repeated or reordered tile is reported by tag.
  A skipped tile is accepted only when a core reset has lost it, and a tile
  lost by a reset must not come out later.
- No output packet starts before the last beat of its input packet was
  accepted.
- Once ``m_axis_tvalid`` is high, it stays high and the beat stays unchanged
  until it is taken, except across a core reset. The bench checks its own
  source to the same rule.
- ``m_axis_tvalid``, ``s_axis_tready`` and ``ring_out_valid`` are never unknown.
  ``m_axis_tvalid`` and ``s_axis_tready`` are low at every ``clk`` edge while
  ``rst_n`` is low and at the first 4 edges after it rises.
- Every ring byte comes out one ``ring_clk`` cycle after the node took it, with
  ``ring_out_valid`` and ``ring_out_first`` delayed alike. ``ring_out_valid`` is
  low at every edge while ``ring_rst_n`` is low. In a frame for the node, bytes
  0 to 2 pass unchanged, write data passes unchanged, the status byte comes
  back with done set, error as expected and bits 7:2 unchanged.
- ``jtag_tdo_en`` is high on every bit shifted in Shift-IR and Shift-DR and low
  in the other states visited and during TRST. Every IR scan shifts out the
  capture value 0101.
- At the end the source has sent every beat, every good tile has come out or
  was lost by a core reset, no further beat arrives for 3,000 cycles, and
  ``STATUS`` reads exactly: the number of output packets since the last core
  reset, the error bit expected from the packets sent since that reset, set
  applied, no tile in progress and no BIST running.
- A watchdog ends a run that is still going after 1 ms of simulated time
  (1.5 ms for bist, 2.5 ms for backpressure), and a wait for output fails
  after 40,000 cycles without an output beat.

Runs
----

+--------------+-------------------+---------------------------------------------------------------+
| Run          | Tiles             | Exercises                                                     |
+==============+===================+===============================================================+
| workload     | 8                 | back-to-back tiles, sink always ready                         |
+--------------+-------------------+---------------------------------------------------------------+
| backpressure | 6                 | random and long output stalls while packets load              |
+--------------+-------------------+---------------------------------------------------------------+
| gaps         | 6                 | random input gaps                                             |
+--------------+-------------------+---------------------------------------------------------------+
| malformed    | 5 packets, 3 good | early and late ``tlast``, sticky error bit                    |
+--------------+-------------------+---------------------------------------------------------------+
| reset_core   | 6                 | core reset in mid-packet and in mid-BIST                      |
+--------------+-------------------+---------------------------------------------------------------+
| reset_ring   | 6                 | ring resets after commits and in the middle of a set transfer |
+--------------+-------------------+---------------------------------------------------------------+
| reset_tap    | 4                 | TRST during a scan and in mid-BIST, paused scans              |
+--------------+-------------------+---------------------------------------------------------------+
| ring_config  | 6                 | a set change split across a tile start, commit in slot 31     |
+--------------+-------------------+---------------------------------------------------------------+
| corners      | 6                 | search corners, register ring corner cases                    |
+--------------+-------------------+---------------------------------------------------------------+
| two_frames   | 12                | frame 2 built from frame 1's output gains                     |
+--------------+-------------------+---------------------------------------------------------------+
| bist         | 3                 | BIST with the output held and with an input packet stopped    |
+--------------+-------------------+---------------------------------------------------------------+
| bist_short   | none              | BIST with read data bits 0 and 1 shorted in six macros        |
+--------------+-------------------+---------------------------------------------------------------+

workload
  The tiles are sent back to back into an always-ready sink. The first beats
  of tiles 2 to 6 must be exactly 2,048 cycles apart, and the run prints
  their mean spacing as ``FIGURE tile_cycles``.

backpressure
  The sink is ready 60% of the time and stalls at random for 300 to 2,500
  cycles. Two further stalls of 3,000 and 4,000 cycles are placed while
  packets 1 and 3 load. The run requires at least 1,000 cycles in which the
  output is stalled while the loader takes beats.

gaps
  The source leaves 30% of its cycles idle and adds gaps of 50 to 800 cycles.
  The sink is ready 85% of the time.

malformed
  The packets are good, short by 100 beats, good, 10 beats long with ``tlast``
  on the last extra beat, and good. The error bit must be clear after the first
  tile and set after the short packet, and only the three good tags may come
  out. After a final core reset ``STATUS`` must read count 0 and no error.

reset_core
  A new ``CORING`` is written but not committed, and the core is reset at beat
  600 of packet 2. While the core is held, another staged write with data bit
  0 set must leave ``CTRL`` at 0. The tiles in the core are lost by tag, the
  rest of the cut packet is dropped with the error bit, and the tiles after the
  reset must equal set 0, so the core reloaded the committed set and not the
  staged one. Later a BIST is started and the core is reset while it runs.
  During that reset set 0 is committed again, ``CTRL`` must read 1, and writes
  to ``BLEND`` and ``CTRL`` must be refused with no effect. The cut BIST must
  never show done, the request that stayed high must not start a new BIST, and
  ``BIST_CTRL`` must then capture 1.

reset_ring
  The ring is reset during tile 1, after one commit. Set 0 is then rewritten
  and committed four times, each commit cut by ``ring_rst_n`` 0, 1, 2 or 3
  cycles after byte 6, and finally committed twice more before a last ring
  reset. After every ring reset the staged registers must read their defaults
  and ``CTRL`` 0, ``STATUS`` must still show set applied, and every tile must
  equal set 0.

reset_tap
  TRST is asserted in the middle of an IDCODE scan during traffic, and TMS is
  0, 1, 1, 0, 0 on the next edges. That first IR scan loads ``BYPASS``, which
  must show its one-bit delay. IDCODE and the IR capture must survive scans
  paused in Pause-DR and Pause-IR. An IR update straight from Capture-IR
  loads 0101, an unlisted code that must act as ``BYPASS``, and a DR update
  straight from Capture-DR must keep the BIST request. A second TRST in
  mid-BIST must select IDCODE and drop the request and done, which must stay
  low after the BIST finishes. Traffic continues throughout.

ring_config
  The ``BLEND`` value of set 1 is written near the end of tile 1, ``TEXTURE`` and
  ``CORING`` after the start of tile 2, and the commit is aimed at slot 31 of
  tile 2. Every tile must equal set 0 or set 1 whole, the set must switch once,
  tiles 0 to 2 must use set 0 and tile 3 must be the first with set 1.

corners
  Set 0 is written with every unlisted register bit set to 1. Those bits must
  read 0 and leave the output unchanged. Frames for another node and frames
  with an unknown command must pass unchanged. Writes to ``ID``, ``STATUS`` and
  register 0x05 and a read of 0x05 must be refused. A write cut after byte 3
  by a new frame must be forwarded as it came and have no effect. The sink is
  ready 80% of the time.

two_frames
  Frame 1 (3 x 2 tiles) is sent and received first. The gain sections of
  frame 2 are then rebuilt from frame 1's output gain beats, and frame 2's
  output is checked against the model's output for those gains.

bist
  A BIST is requested while ``m_axis_tready`` is held low in the middle of
  tile 0's output, and another while packet 1 is stopped at beat 700. In
  neither case may the BIST run (``STATUS`` bit 3 low, done low) during the
  8,000 cycles that follow. The first request is withdrawn once while it is
  pending (done must stay low) and then made again. Both BISTs must end with
  done and all 16 fail bits zero, and done must fall with the request. Packet 2
  may be taken no earlier than 10,240 cycles after tile 1's last output beat. The tiles before and after
  must be exact. Last, a BIST is requested on an idle core, and
  ``s_axis_tready`` must stay low for exactly 10,248 cycles.

bist_short
  Read data bits 0 and 1 are shorted in six macros, two of each size and
  three in each half, with each kind of short once or more.

  +-----------------------+----------+------+
  | Wrapper               | Fail bit | KIND |
  +=======================+==========+======+
  | ``u_mem_luma_h0_r1``  | 5        | and  |
  +-----------------------+----------+------+
  | ``u_mem_chroma_h0_1`` | 7        | or1  |
  +-----------------------+----------+------+
  | ``u_mem_gain_h0``     | 8        | and0 |
  +-----------------------+----------+------+
  | ``u_mem_win_h1_b2``   | 11       | or0  |
  +-----------------------+----------+------+
  | ``u_mem_chroma_h1_0`` | 14       | and1 |
  +-----------------------+----------+------+
  | ``u_mem_gain_h1``     | 16       | or   |
  +-----------------------+----------+------+

  The run takes the configuration of the bist case and sends no packet,
  because the shorts corrupt the tiles that pass through those macros. A BIST
  is requested on an idle core. The input must be held for exactly 10,248
  cycles, and the BIST must end with done, the six fail bits above set and the
  other ten clear. Once the request has fallen, ``BIST_STATUS`` must read all
  zeros.

Rules the bench assumes
-----------------------

The specifications leave a few timings open. The bench takes the following
values.

- A ring frame right after a ring reset has its byte 0 sampled at the third
  rising ``ring_clk`` edge after ``ring_rst_n`` rises. The first two edges clock
  the reset synchroniser, so the node cannot serve bytes taken at them.
- After a core reset, ``s_axis_tready`` and ``m_axis_tvalid`` stay low for at
  least the 4 edges that the reset synchroniser and the set request take. The
  source offers a beat and the sink is ready from the first edge on.
- A BIST holds the input for at least 10,240 cycles: ten March C- operations on
  256 words, for two halves and two backgrounds in turn.
- A tile already loaded when a BIST request is taken is processed and sent
  before the BIST starts.
- In ring_config the commit is aimed from the first output beat of tile 2,
  taken as 482 cycles after the tile start (the sharpener delay of 478 plus
  the packer). Byte 6 of the commit lands at about t = 2,000, which leaves
  about 48 cycles of slot 31 for the transfer to reach the core.

Results
-------

Against the current RTL (``SAD_COLUMNS`` = 9, cases generated for 9 columns),
with Verilator 5.046 on this machine, from the sign-off bench check run with
three jobs:

+--------------+---------------+-----------+-----------+-----------------------------------+
| Run          | Tiles checked | Simulated | Wall time | Result                            |
+==============+===============+===========+===========+===================================+
| workload     | 8             | 180.5 us  | 0.36 s    | pass, ``FIGURE tile_cycles 2048`` |
+--------------+---------------+-----------+-----------+-----------------------------------+
| backpressure | 6             | 415.3 us  | 0.50 s    | pass                              |
+--------------+---------------+-----------+-----------+-----------------------------------+
| gaps         | 6             | 226.6 us  | 0.37 s    | pass                              |
+--------------+---------------+-----------+-----------+-----------------------------------+
| malformed    | 3             | 136.5 us  | 0.19 s    | pass                              |
+--------------+---------------+-----------+-----------+-----------------------------------+
| reset_core   | 4 (2 lost)    | 248.9 us  | 0.35 s    | pass                              |
+--------------+---------------+-----------+-----------+-----------------------------------+
| reset_ring   | 6             | 149.8 us  | 0.27 s    | pass                              |
+--------------+---------------+-----------+-----------+-----------------------------------+
| reset_tap    | 4             | 226.6 us  | 0.31 s    | pass                              |
+--------------+---------------+-----------+-----------+-----------------------------------+
| ring_config  | 6             | 149.8 us  | 0.25 s    | pass                              |
+--------------+---------------+-----------+-----------+-----------------------------------+
| corners      | 6             | 149.8 us  | 0.22 s    | pass                              |
+--------------+---------------+-----------+-----------+-----------------------------------+
| two_frames   | 12            | 257.3 us  | 0.37 s    | pass                              |
+--------------+---------------+-----------+-----------+-----------------------------------+
| bist         | 3             | 540.6 us  | 0.64 s    | pass                              |
+--------------+---------------+-----------+-----------+-----------------------------------+
| bist_short   | none          | 99.7 us   | 0.16 s    | pass, fail bits 0xA4D0            |
+--------------+---------------+-----------+-----------+-----------------------------------+

The twelve runs take about 3.9 s together (the sign-off figure
``rtl_simulation_s`` gave 3.85 s). Building the bench with the RTL takes
longer than the runs and is not included. Several runs end on the same
cycle because tiles start only on the 2,048-cycle periods of the engine timer.

With the eleven runs before bist_short, on the RTL before the alternating
background, the sign-off coverage check measured 99.4% of the RTL's lines and
99.0% of its branches. The mutant check caught 29 of 30 mutants drawn over all
modules and 18 of 20 in control logic (one more was proved
equivalent and replaced). That run left three survivors. The BIST
wait-counter mutant changes the length of a BIST, which the specification now
gives exactly, so the bist run checks it; the mutant check repeated after that
caught 29 of 30 and 19 of 20, and the wait-counter mutant failed the bist run.

The RTL with two pattern nets and the alternating background moved the draw in
the BIST controller and the wrappers. With bist_short shorting three macros by
symmetric shorts only (and, or), the mutant check caught 28 of 30 and 19 of 20.
The new survivor was the compare term of ``u_mem_chroma_h1_0`` for odd bits
expected high (``~&dout_odd`` stuck at 1, as the mutant file names it). The
bist run passed with it, so it can only hide a mismatch, and that macro's wired
OR is seen by the other terms alone. bist_short then took the six shorts of its
table, each one-sided short seen by one term alone, and the repeated check
caught 29 of 30 and 19 of 20 with the odd-bit mutant failing bist_short. The
other two survivors are listed below. We analysed both against the
specification and found no legal stimulus under which either changes a port,
so we take both as equivalent and have added no test for them.

+----------------------------------------------------------+------------------------------------------------------------------------------+
| Mutant                                                   | Why no port sees it                                                          |
+==========================================================+==============================================================================+
| block cache request dropped at its first grant from slot | The engine clocks share one enable, so the sharpener's luma read schedule    |
| cycle 28 on instead of 60 (block matcher, bit 5 of the   | keeps a fixed relation to the slot cycle through stalls and after a core     |
| constant 60 inverted)                                    | reset. The free cycles of each luma macro fall at the same slot cycles in    |
|                                                          | every slot, and the eighth grant of each macro comes at c = 22 at the        |
|                                                          | latest. No request is still open at c = 28, so the narrower window never     |
|                                                          | drops one.                                                                   |
+----------------------------------------------------------+------------------------------------------------------------------------------+
| set receiver copies while its acknowledge is high (core  | The ring side loads the transfer register only with its request low in the   |
| side of the set crossing, ``!ack`` stuck at 1)           | cycle before, and after a ring reset only after the reset synchroniser and   |
|                                                          | the 4-cycle hold-off. The request has then been low for at least one         |
|                                                          | ``ring_clk`` period (40 ns), while the synchronised request falls within two |
|                                                          | ``clk`` edges (15 ns) of the request. Every extra copy therefore takes the   |
|                                                          | data of the first, and the applied set, ``set_valid`` and the acknowledge    |
|                                                          | are unchanged. The argument needs a ``ring_clk`` period longer than two      |
|                                                          | ``clk`` periods, which the specified clocks give.                            |
+----------------------------------------------------------+------------------------------------------------------------------------------+

Both arguments were checked in simulation with a copy of the bench that
monitors internal signals of the design. The bench itself may not reach inside
the design, so the monitor is not part of the repository. Over the twelve runs
it counted 32,976 cache grants in 2,060 loaded slots. The last grant of a slot
came at c = 22, and none at c = 28 or later. The transfer register of the set
crossing was loaded 34 times, never while the core's synchronised request was
high. In all 476 cycles with the synchronised request and the acknowledge both
high, the held data equalled the applied set. The shortest time from a fall of
the synchronised request to the next load was 111 ns, after the core reset of
reset_core. The mutant check did not prove either mutant equivalent.

``make mutant-proofs`` (``formal/mutants/run.sh``) proves both with sby, each
as a miter of the unmutated and the mutated RTL with shared inputs, every
output compared in every cycle, from reset with reset-less registers at zero
in both copies. The mutant is applied to the one cell that sign-off's
``mutated.v`` changes, found by source position and connectivity, and the run
stops if that cell is not found exactly once.

+-------------------------+-------------------------------------------+-------------------------------------------+-----------------+
| Survivor                | Miter                                     | Assumptions                               | Result          |
+=========================+===========================================+===========================================+=================+
| 22, block cache request | the engine slice (block matcher,          | the tile decision's ready term and all    | PASS: the       |
| window (``slot_cycle <  | sharpener, engine timer and cache grant)  | memory read data free; the three gated    | window lemma by |
| 60`` read as 28, macro  | on one clock, every register exposed      | engine clocks taken as one clock, since   | k-induction     |
| r0)                     |                                           | their gates are equal copies of           | (depth 22, 8 s) |
|                         |                                           | ``advance_next``; the miter assumes the   | and the miter   |
|                         |                                           | lemma that no request is open outside     | (179 s)         |
|                         |                                           | c = 2 to 22, which a separate task proves |                 |
|                         |                                           | on the unmutated slice                    |                 |
+-------------------------+-------------------------------------------+-------------------------------------------+-----------------+
| 90, set receiver        | both reset synchronisers, the             | func mode (``test_mode`` 0, as the func   | PASS: abc pdr   |
| copying while its       | configuration registers and the core's    | constraints hold it); clk and ring_clk    | (145 to 219 s)  |
| acknowledge is high     | configuration block, wired as at the top, | free, with at least two clk rising edges  |                 |
| (``u_set_rx``)          | multiclock                                | between two ring_clk rising edges (5 at   |                 |
|                         |                                           | 7.5 and 40 ns)                            |                 |
+-------------------------+-------------------------------------------+-------------------------------------------+-----------------+

With ``--self-test`` the script also runs three miters that must fail, and
they do: mutant 6 of the draw in the engine slice (counterexample at step 2),
mutant 9 in the set crossing (step 30), and survivor 90 with the clock
relation dropped (step 41, the core's clock held still over several ring
cycles). A copy with the survivor's time-out cut to 10 s and one with mutant
9 in place of 90 printed ``MUTANT PROOFS FAIL (2)`` and exited 1. The whole
run with the self-test took 7 min 22 s.

The proofs have limits. The slice for 22 restates the top's timer and grant
lines, so a change to those lines at the top does not reach it. A single
proof of 22 with the lemmas asserted inside the miter timed out after
1,500 s. For 90 the capture and shift modes are not covered, since there clk
and ring_clk share one 40 ns waveform and the clock relation does not hold,
and the model has no delays (the held data's ``set_max_delay`` is not
modelled). Only the equal zero start was proven.

The last sign-off run of the lock, design, bench, mutant and coverage checks
with three jobs, on the current RTL and bench, passed all five. Its mutant
check caught 29 of 30 mutants over all modules and 19 of 20 in control logic
(one more proved equivalent), with survivors 22 and 90 as above.

With the twelve runs, on the RTL with the alternating background, the
sign-off coverage check measured 99.8% of the lines (1,291 of 1,293) and 99.5%
of the branches (579 of 582). Coverage left unreached: the then-arm of the
texture gain product for ``TEX_SLOPE`` of 128 or more (no case uses such a
set), the ``test_mode`` bypass of the reset synchronisers, and the default arm
of a case statement in the BIST controller. The BIST compare mismatch, which
the eleven runs left unreached in all three memory wrappers, is reached by
bist_short.

Each group of checks was seen to fail once on a deliberately wrong design: a
behavioural stand-in of the top that replays the expected files was given one
fault at a time (one corrupted beat, one lost tile, no error bit, one tile
started a cycle late, a BIST fail bit, a wrong ring status bit, a commit that
arrives late, a spurious ``m_axis_tvalid``, a TAP that leaves Exit2-DR for
Update-DR, an IR update that ignores the capture value), and each made its run
fail with the matching message. The stand-in is not part of the repository.

Not checked yet
---------------

- Scan and the capture and shift modes. ``test_mode`` and ``scan_en`` stay 0,
  and ``scan_out`` is not read.
- The reload of the default set by a core reset after a ring reset. Only
  reset_tap runs with the defaults as set 0, and there the reload cannot be
  told apart from the set already held.
- The exact cycle at which a commit reaches the core. ring_config aims the
  commit from the output timing and checks the tile that takes it, but the
  arrival itself is not visible at the ports.
- ``STATUS`` bit 2 (tile in progress) is only checked low at the end of a run,
  and bit 3 (BIST running) only around the BISTs.
- A ring frame cut by ``ring_rst_n`` other than the commit frames of
  reset_ring, and ring frames sent while the reset synchroniser releases.
- Memory faults other than a short of read data bits 0 and 1. The shorts sit
  on the read path of the models, so a bit line short that changes the stored
  data, a short between other bits, and a fault found only by the solid
  background (a stuck bit, an address fault) are not injected in the bench.
  The netlist BIST adds one stuck read bit.
- Ten of the 16 wrappers never see a mismatch, so a compare term blind in one
  of them alone passes every run.
- Mutant survivors 22 (block cache request window) and 90 (set receiver
  copying while its acknowledge is high). Both are proven equivalent under
  the stated assumptions (``make mutant-proofs``), so no run can catch them;
  90 only in func mode.

Netlist simulations
-------------------

Three simulations run on a netlist from the flow: a scan shift through every
chain, a four-state reset check, and the memory BIST through the TAP. They run
in Icarus with the kit's standard-cell models and the SRAM macros' behavioural
models (``FUNCTIONAL``, with the BIST port), and are started from the
repository root::

    make scan-shift NETLIST=... SCAN_CHAINS=...
    make reset-xcheck NETLIST=...
    make bist-netlist NETLIST=...

``NETLIST`` is a Verilog netlist or an OpenROAD database, which is first
written out with ``write_verilog``. It defaults to the flow's latest database,
or to ``6_final.v`` once the flow has finished. ``SCAN_CHAINS`` defaults to the
chain report of the stitching step (``scan_chains.rpt``). Each script prints a
line for every chain, output or run and a last line with PASS or FAIL, and
exits non-zero on any failure. A missing tool, file or PDK model, a simulation
that ends without its expected lines, and a run longer than 30 minutes are
failures as well. Work files go to ``build/sims``.

The kit's cell models have no delay. A flop behind a clock gate or a clock
buffer then sees its edge a few delta cycles after the flop that feeds it, and
Icarus lets the new value through. The scripts therefore simulate a copy of
the kit's cell models, written into the work folder, in which every flip-flop
output has a delay of 0.1 ns. Without it, the shift on the netlist with a
clock tree (below) measured chains 6 and 7 at 850 and 845 flops instead of 853.

The results below were taken on two netlists:

- the placed database of the flow (``3_6_place_repair_timing.odb``, after
  placement and timing repair, chains stitched, no clock tree), and
- the same database with a trial clock tree, built for this test by
  ``clock_tree_synthesis`` (clusters of 8, 2,984 buffers in up to ten
  levels). This is not the flow's tree. It shows that the simulations hold
  behind buffered clocks.

The routed netlist has not been simulated yet.

Scan shift
~~~~~~~~~~

``scripts/scan_shift.py`` drives ``tb/netlist/scan_shift_tb.sv``. The bench
holds ``test_mode`` and ``scan_en`` high, ``rst_n`` and ``ring_rst_n`` high (in
test mode the reset pins reach the flops directly) and ``jtag_trst_n`` low, and
drives ``clk`` and ``ring_clk`` with one 40 ns waveform. ``scan_in`` changes on
the falling edge and ``scan_out`` is sampled just before the rising edge.

Each chain gets 32 zeros, 32 ones and then the sequence of a 16-bit LFSR with a
seed of its own. The run lasts until the whole pattern, one longest chain plus
64 bits, has left the longest chain (1,804 cycles for 854 flops). A chain
passes when its output equals its input delayed by exactly its length in the
chain report, and by no other delay. The flops start unknown, so no shorter
delay can match, and the measured length is exact. The seeds differ, so a
swapped or merged chain fails as well.

+-------+--------------------+-----------------+-------------------+
| Chain | Length in report   | Measured        | Result            |
+=======+====================+=================+===================+
| 0, 1  | 854                | 854             | pass              |
+-------+--------------------+-----------------+-------------------+
| 2-7   | 853                | 853             | pass              |
+-------+--------------------+-----------------+-------------------+

Both netlists give this table. The chains hold the 6,826 scan flops and the 148
lockup latches (``scan_lockup_*``) of chains 4 to 7. The latches add no shift
stage. A run takes 7 s to build and 100 to 130 s to simulate.

Reset check
~~~~~~~~~~~

``scripts/reset_xcheck.py`` runs ``tb/netlist/reset_xcheck_tb.sv`` on the RTL
and on the netlist. Icarus starts every flop, latch and memory word unknown.
The clocks run at their functional periods (7.5, 40 and 100 ns) with
``test_mode`` and ``scan_en`` low. All three resets are low from time 0.
``ring_rst_n`` is released at 1,010 ns, ``rst_n`` at 1,103 ns and
``jtag_trst_n`` at 1,237 ns with ``jtag_tms`` high. The input controls are
idle (``s_axis_tvalid``, ``s_axis_tlast``, ``ring_in_valid`` and
``ring_in_first`` low, ``m_axis_tready`` high), while ``s_axis_tdata`` and
``ring_in_data`` are unknown throughout, so that no data input can hide an
unknown control. The control outputs are sampled every nanosecond from 200 ns,
when every reset has been low for at least two cycles of its clock, to 20 us,
which is past the engine's first tile decision.

These outputs count as control outputs. The data outputs (``m_axis_tdata``,
``ring_out_data``, ``jtag_tdo`` and ``scan_out``) may be unknown.

+--------------------+-------------+-----------------+------------------+
| Output             | RTL         | Placed netlist  | With trial tree  |
+====================+=============+=================+==================+
| ``s_axis_tready``  | known       | known           | known            |
+--------------------+-------------+-----------------+------------------+
| ``m_axis_tvalid``  | known       | known           | known            |
+--------------------+-------------+-----------------+------------------+
| ``m_axis_tlast``   | **unknown** | **unknown**     | **unknown**      |
+--------------------+-------------+-----------------+------------------+
| ``m_axis_tuser``   | **unknown** | **unknown**     | **unknown**      |
+--------------------+-------------+-----------------+------------------+
| ``ring_out_valid`` | known       | known           | known            |
+--------------------+-------------+-----------------+------------------+
| ``ring_out_first`` | known       | known           | known            |
+--------------------+-------------+-----------------+------------------+
| ``jtag_tdo_en``    | known       | known           | known            |
+--------------------+-------------+-----------------+------------------+

The check fails. ``m_axis_tlast`` and ``m_axis_tuser`` are unknown in every
sample, because the output packer loads them with ``m_axis_tdata`` in a
register without reset, and no beat reaches them in the run. They are harmless
while ``m_axis_tvalid`` is low, but they count as control outputs here, and the
check stays as it is until the two bits get a reset. At the end of the run
``s_axis_tready`` is 1 (the core holds its set) and the other controls are 0.

Icarus 13 rejects the enumerated state assignments of the TAP, so the RTL run
simulates the RTL as elaborated by Yosys (``read_slang``, ``proc`` and
``bwmuxmap``, no optimisation, assertions removed). Its registers and resets are
those of the RTL, but each ``if`` and ``case`` becomes a multiplexer, which
passes an unknown select on instead of taking the ``else`` branch. The RTL run
takes 9 s, a netlist run 45 to 60 s.

Memory BIST
~~~~~~~~~~~

``scripts/bist_netlist.py`` runs ``tb/netlist/bist_tb.sv`` on the netlist in
functional mode, with the clocks and resets of the reset check. After the
release the TAP goes to Run-Test/Idle, loads ``BIST_CTRL`` (1000), and shifts
a 1 into it. After 10,240 ``clk`` cycles it loads ``BIST_STATUS`` (1001) and
reads the 17 bits, up to 20 times, until ``done`` is 1. Every IR scan must
capture 0101, ``BIST_CTRL`` must capture 0, and fail bits read while ``done``
is low must be 0. A run passes with ``done`` at 1, all 16 fail bits at 0 and
no unknown bit in the last read.

A second run, in parallel, forces bit 17 of ``A_DOUT`` of the model of
``u_mem_luma_h0_r1`` to 0 for the whole run (``--fault MACRO:BIT:VALUE`` chooses
another). It passes only when ``done`` is 1 and exactly that macro's fail bit
(5) is set. A third run shorts read data bits 0 and 1 of the model of
``u_mem_chroma_h1_0`` as a wired AND (``--short MACRO`` chooses another) and
expects its fail bit (14) alone.

+-----------+---------+------------------------+--------+
| Run       | Request | ``BIST_STATUS`` (16:0) | Result |
+===========+=========+========================+========+
| clean     | 3.26 us | 0_0000_0000_0000_0001  | pass   |
+-----------+---------+------------------------+--------+
| stuck bit | 3.26 us | 0_0000_0000_0010_0001  | pass   |
+-----------+---------+------------------------+--------+

Both netlists give this table, with the status read at 44.9 us. The first
read already showed ``done``, so the BIST's own length is not measured here.
The two runs take 90 to 110 s together. Both netlists were taken before the
BIST gained the alternating background.

With the alternating background, the three runs were made on the synthesised
netlist of the flow (``1_2_yosys.v``) only. Each read ``done`` at 1 on its first
status read, at 83.3 us, and the three take about 100 s together.

+-----------+---------+------------------------+--------+
| Run       | Request | ``BIST_STATUS`` (16:0) | Result |
+===========+=========+========================+========+
| clean     | 3.26 us | 0_0000_0000_0000_0001  | pass   |
+-----------+---------+------------------------+--------+
| stuck bit | 3.26 us | 0_0000_0000_0010_0001  | pass   |
+-----------+---------+------------------------+--------+
| short     | 3.26 us | 0_0100_0000_0000_0001  | pass   |
+-----------+---------+------------------------+--------+

The short is renewed at every read of the model, because Icarus does not
follow a hierarchical right-hand side of a force. With a single force the
shorted bits stayed unknown, and the check failed on fail bit 14 read as
unknown.

Checks seen to fail
~~~~~~~~~~~~~~~~~~~

Each check was run once on a bad input, made by editing a copy of the placed
netlist or of the chain report.

+--------------+--------------------------------------------------+-------------------------------------------------------------------+
| Check        | Bad input                                        | Outcome                                                           |
+==============+==================================================+===================================================================+
| scan shift   | ``SCD`` of ``u_mem_win_h1_b0.dout[63]``, flop    | chain 3 FAIL, "pattern not seen: 478 of 951 bits differ at length |
|              | 427 of chain 3, tied to 0                        | 853", exit 1                                                      |
+--------------+--------------------------------------------------+-------------------------------------------------------------------+
| scan shift   | chain 6 given as 852 flops in the report         | chain 6 FAIL, "length 853, expected 852", exit 1                  |
+--------------+--------------------------------------------------+-------------------------------------------------------------------+
| scan shift   | trial-tree netlist with the 0.1 ns delay removed | chains 6 and 7 FAIL at 850 and 845, exit 1                        |
+--------------+--------------------------------------------------+-------------------------------------------------------------------+
| reset check  | ``RESET_B`` of ``u_config_core.set_valid`` tied  | ``s_axis_tready`` unknown from 1,123 ns to the end, exit 1        |
|              | high                                             |                                                                   |
+--------------+--------------------------------------------------+-------------------------------------------------------------------+
| memory BIST  | one read bit stuck at 0 (the second run above)   | fail bit 5 set, and no other                                      |
+--------------+--------------------------------------------------+-------------------------------------------------------------------+

Not checked
~~~~~~~~~~~

- The routed netlist. The runs above are on the placed netlist and on a trial
  tree, not on the flow's clock tree.
- Capture. The scan simulation only shifts. No capture cycle and no test
  pattern is simulated.
- Timing. Apart from the 0.1 ns clock-to-Q, the simulations have no delay, and
  shift timing is left to static timing analysis.
- Unknowns that do not reach a control output. A reset removed from bit 0 of
  the TAP state still passed the reset check, because with ``jtag_tms`` held
  high that bit never reaches ``jtag_tdo_en``. The check sees only what the
  idle inputs carry to the outputs within 20 us.
- Memory faults other than a stuck read bit of one macro, and the BIST's
  length in cycles.

Clock and grid checks
---------------------

Two scripts hold the layout to the clock and supply figures of the
boonville-shp specification (Clock tree, Power) and to items DR-6, DR-8 and
DR-10 of the boonville-shp design review. Each runs OpenROAD in a session of
its own, keeps its work files under ``build/``, prints one line per item and a
last line with PASS or FAIL, and exits 1 on a failed item. A check that cannot
run prints ``FAIL: cannot run`` with the reason and exits 2. A missing database
or SDC, an OpenROAD error, a report line that is not found and a file that
cannot be parsed all count as such::

    make clock-check CLOCK_DB=... [CLOCK_ARGS=--no-widths]
    make grid-check GRID_DB=... [GRID_POWER=... | WORKLOAD_MW=...]

Clock tree
~~~~~~~~~~

``scripts/clock_tree_check.py`` reads a database after the tree
(``4_cts.odb``) or after routing, the SDC beside it and the slow-corner
Liberty (``slow_1p08V_125C``, the macros' views included), and sets every
clock propagated. On a tree database the parasitics are estimated from the
placement with the platform's layer RC. On a routed database they are
extracted with OpenRCX and the platform's rules, written out as SPEF and read
back, unless a SPEF is given. Until run 22 the check did not read the
extraction back, so the timer saw pin loads only: on run 21e it read 298 ps
and 1.697 ns where the corrected check reads 1,014 ps and 3.209 ns. The
report now gives the number of drivers without parasitics, and a session log
without that report stops the check.

- Insertion delay is the latest rising arrival of ``clk`` at a register clock
  pin or a macro clock pin (``A_CLK``, ``A_BIST_CLK``). Its limit is 2.5 ns.
  The minimum, mean and maximum over these pins are printed.
- Skew is the latest of these arrivals less the earliest. Its limit is
  300 ps. ``report_clock_skew`` is printed for reference only, because it
  compares launch and capture pairs and counts clock gate pins as well.
- Trunk width (DR-10) is checked on a routed database. The walk starts at the
  net of the ``clk`` port and passes through buffers, inverters and clock
  gates, as ``flow/cts_repair.tcl`` does when it assigns the double-width
  rule. A net whose loads are all such cells is a trunk net, and a net with a
  register, a latch or a macro among its loads is a leaf net, which is not
  judged. Every wire segment of a trunk net (vias aside) must be at least
  twice its layer's minimum width from the technology LEF, for example
  0.40 um on Metal2 to Metal5. A narrower segment within 0.5 um of a pin of
  the net is a pin taper. Tapers are counted and listed but not judged. An
  unrouted trunk net fails.

On a database without routing the width part reports that it cannot run and
fails. With ``--no-widths`` it prints that the widths were not checked, and
only the timing part is judged.

Supply grid
~~~~~~~~~~~

``scripts/grid_check.py grid`` solves VDD and VSS with OpenROAD's
``analyze_power_grid`` (static, ``-enable_em``) at 1.25 times the workload's
power and 1.20 V.

- The load is a table of instance powers, as sign-off's power check writes it
  (``power/instances.tsv``). Without one, OpenSTA computes the table at the
  typical corner from an activity file, or from its default activity, and a
  workload figure scales it. Every instance's power is multiplied by
  1.25 x workload / table total and handed to the solver per instance
  (``set_pdnsim_inst_power``). No Liberty is read in the solver's session, so
  the solver adds no power of its own.
- The sources are the database's VDD and VSS pins on TopMetal1, one ``-vsrc``
  line each at the pin's centre with the pin's smaller side as its size. A
  rail without exactly five pins fails.
- The resistances are the technology LEF's (Metal1 0.135, Metal2 to Metal5
  0.103 and TopMetal1 0.021 ohm a square, 20 ohm a cut on Via1 to Via4, 4 ohm
  on TopVia1). They are set on the layers before the solve, because the
  database keeps the platform's values for signal wires (Metal1 1.37 ohm a
  square, 2 ohm a via cut).
- The drop limit is 2% of 1.20 V (24.0 mV) per rail at the 1.25 x load.
- Electromigration is judged per layer and per cut layer. A wire's density is
  its current over its width, and a via's is its current over its cuts, with
  widths and cuts taken from the solver's own resistances
  (``write_pg_spice``). The limit is the LEF's ``DCCURRENTDENSITY`` derated to
  60%, and the worst density must stay under 80% of that. Only the net's own
  wiring is judged (rails, straps, bars and via stacks). Strips inside a
  cell's or a macro's supply pin are the library's metal and are printed
  without a verdict.
- The solver ties every node under a cell's supply pin to one pin node by
  1 mOhm, so most of a rail along a row of cells reads as a short, and where
  the pin fingers of two rows meet on a rail it leads the rail through narrow
  finger pieces. The cells' pins lie on the 0.44 um rail and add no width to
  it. The check therefore solves each net a second time from the solver's
  netlist with the rails as drawn: the cells' ties and the solver's rail
  resistors are removed, each rail's nodes are joined in x order at 0.135
  ohm a square, a cell's current is spread evenly over the nodes its pin was
  tied to, and macro pins keep their ties. That solve (SciPy's sparse direct
  solver) is judged, and the solver's own figures are printed beside it. The
  unchanged netlist is solved first and must reproduce the solver's currents
  within 1% of the largest and its worst drop within 1%, or the check cannot
  run.
- The worst density of each layer within 100 um of each tap is printed as a
  share of the derated limit (DR-6).
- OpenROAD gives no node voltages per layer outside its GUI, so the drop per
  layer is rebuilt from the segment currents, taking each node's drop as the
  least sum of I x R from a tap. The rebuilt worst drop must match the
  solver's within 1%, or the check cannot run.

``scripts/grid_check.py power`` writes the instance power table for an
activity file, and ``scripts/grid_check.py compare --bist X --workload Y``
compares two power figures (in mW, as tables or as sign-off's
``report.json``) for DR-8. The BIST run passes at up to 1.25 times the
workload's power, the load at which the grid is analysed. ``--limit 1.0``
holds it to the workload's own power.

The BIST activity comes from the clean run of ``make bist-netlist`` with
``--activity FOLDER``. The testbench dumps the design's cell ports over a
window of clk cycles after the TAP's BIST request (``--window``, by default
cycles 262 to 2309, elements 1 to 4 of half 0's first March pass with the
solid background), and the file name carries the window. The script fails if
the dump does not span exactly the window that the bench reports. The power
step fails on a missing or empty file, on a dump without time (STA-1450) and
on a scope that annotates no pin, because OpenSTA would otherwise price the
design at its default activity.

On the run 14 tree database, at the typical corner with placement parasitics,
the window draws 112.3 mW: 43.3 mW in the macros (42.1 mW in half 0) and
69.0 mW in the standard cells, of which about 67 mW is clock network and
register clock pins. Against the plan's 76 mW that is 1.48 times, and the
check fails at either limit. The plan's 55 mW counts the macros only, so the
comparison waits for the workload's figure from sign-off. OpenSTA treats
``A_BIST_WEN`` and ``A_BIST_REN`` as independent when it picks a macro's read
or write energy. By hand from the Liberty each active 256 x 64 macro draws
7.5 mW rather than 6.2 mW, so the macro share is about 9 mW low. Half 1 and
the alternating background were not measured.

The seen-to-fail cases: an empty activity file (before the change it read
354.8 mW at the default activity and passed), a header-only dump, a wrong
scope, a window past the end of the run, and ``compare --bist 80 --workload
76 --limit 1.0``.

Antenna, strict deck
~~~~~~~~~~~~~~~~~~~~

The SRAM abstracts carry no antenna areas, so sign-off's ``check_antennas``
cannot see the nets into the macros, and the kit's deck takes any diode on a
net as protection, even one that only a higher metal joins. ``make
antenna-strict`` writes a copy of the kit's ``antenna.drc`` into
``build/antenna/`` in which a diode counts for a layer only where the wiring
up to that layer joins it, runs it with KLayout on the final GDS, and counts
the markers with ``scripts/antenna_report.py``. Any marker fails, and so does
a report that is missing or has no categories or items. The count was seen
to fail on a one-marker database and on a missing file.

Results
~~~~~~~

No routed database and no workload activity exist yet. The clock results come
from the tree database of the fourth flow run (``4_cts.odb``, RTL of 02:21).
The grid results come from that database and from the placed database of the
first flow run (``3_6_place_repair_timing.odb``). Without the workload's
power, the grid was loaded in three ways: the specification's expected 76 mW
spread like OpenSTA's default activity, that default activity at its own
power, and the clock alone with every input at activity 0, which is a floor
for any workload.

+-----------------+-----------+--------------------------------+
| Check           | Database  | Result                         |
+=================+===========+================================+
| insertion delay | 4_cts.odb | 3.117 / 3.413 / 3.974 ns (min, |
|                 |           | mean, max over 6,699 register  |
|                 |           | and 32 macro clock pins), FAIL |
+-----------------+-----------+--------------------------------+
| skew            | 4_cts.odb | 856 ps, FAIL                   |
|                 |           | (``report_clock_skew``: 2.57   |
|                 |           | ns)                            |
+-----------------+-----------+--------------------------------+
| trunk width     | 4_cts.odb | cannot run, not routed, FAIL   |
+-----------------+-----------+--------------------------------+

+--------------------------------+-----------------------------+------------------+------------------+-------------------------------+---------------+
| Load at 1.25 x                 | Database                    | VDD drop         | VSS drop         | Worst density, share of the   | Result        |
|                                |                             |                  |                  | derated limit                 |               |
+================================+=============================+==================+==================+===============================+===============+
| 95 mW (76 mW, default-activity | 3_6_place_repair_timing.odb | 8.63 mV (0.72%)  | 8.03 mV (0.67%)  | Metal1 rail 93.7%, Metal5     | FAIL (Metal1) |
| spread)                        |                             |                  |                  | 43.7%, Metal2 23.9%           |               |
+--------------------------------+-----------------------------+------------------+------------------+-------------------------------+---------------+
| 95 mW (76 mW, default-activity | 4_cts.odb                   | 9.19 mV (0.77%)  | 7.87 mV (0.66%)  | Metal1 rail 132.6%, Metal5    | FAIL (Metal1) |
| spread)                        |                             |                  |                  | 50.9%, Metal2 35.2%           |               |
+--------------------------------+-----------------------------+------------------+------------------+-------------------------------+---------------+
| 105 mW (clock alone, 84 mW)    | 4_cts.odb                   | 9.76 mV (0.81%)  | 9.26 mV (0.77%)  | Metal1 rail 147.7%, Metal5    | FAIL (Metal1) |
|                                |                             |                  |                  | 54.2%, Metal2 39.2%           |               |
+--------------------------------+-----------------------------+------------------+------------------+-------------------------------+---------------+
| 419 mW (default activity, 335  | 4_cts.odb                   | 40.50 mV (3.38%) | 34.70 mV (2.89%) | Metal1 584.8%, Metal5 224.3%, | FAIL          |
| mW)                            |                             |                  |                  | Metal2 155.2%, Metal3 94.8%   |               |
+--------------------------------+-----------------------------+------------------+------------------+-------------------------------+---------------+

Every via layer stays under 12% of its derated limit at the clock floor, and
TopMetal1 under 12%, with the bars and the east strap carrying the taps'
current as intended (DR-6). The densest Metal5 strap is the one beside the
north-west taps, at 54% with the clock alone.

The Metal1 failure is a rail, not the grid's upper layers. On ``4_cts.odb``
the worst rail segment lies at (2,210.9, 756.0), on rows where five
``sg13g2_buf_16`` clock buffers abut (``clkbuf_leaf_156_clk_regs``,
``clkbuf_6_51_0_clk_regs``, ``clkload21``, ``clkbuf_1_1_3_clk_regs`` and
``clkbuf_4_11_0_clk_regs``). Their current does not depend on the data
activity, so the clock floor fails as well. Spreading these buffers, smaller
buffers or more rail connections near them would lower it.

With the default-activity spread the drop grows in proportion to the load, so
it reaches 24.0 mV at about 198 mW of workload, and the Metal5 strap beside
the north-west taps reaches 80% of its derated limit at about 119 mW.

Checks seen to fail
~~~~~~~~~~~~~~~~~~~

Each bad input was a copy of a database edited in OpenROAD, or a changed
argument.

+-------------+---------------------------------+--------------------------------+
| Check       | Bad input                       | Outcome                        |
+=============+=================================+================================+
| trunk width | ``4_cts.odb`` with a wire made  | that net FAIL, "narrow Metal3  |
|             | on each of the 618 ``clk``      | 0.200 um at (1666.930,         |
|             | trunk nets at the               | 731.335) - (1677.130,          |
|             | ``clock_trunk`` rule, one 10    | 731.535)", exit 1; without the |
|             | um Metal3 segment of            | narrow segment the width part  |
|             | ``clknet_0_clk`` at default     | passes                         |
|             | width                           |                                |
+-------------+---------------------------------+--------------------------------+
| trunk width | ``4_cts.odb``, not routed       | "cannot run, the database has  |
|             |                                 | no routed wires", FAIL, exit 1 |
+-------------+---------------------------------+--------------------------------+
| grid        | ``3_6_place_repair_timing.odb`` | FAIL "VDD has 4 TopMetal1      |
|             | without the east VDD pin        | taps, not 5", VDD drop 8.63 mV |
|             |                                 | to 9.13 mV, exit 1             |
+-------------+---------------------------------+--------------------------------+
| grid        | the same without the VDD bars   | four VDD pins left unconnected |
|             | along the north and south       | (PSM-0069), cannot run, exit 2 |
|             | edges                           |                                |
+-------------+---------------------------------+--------------------------------+
| grid        | the same without the VDD        | 1,001 VDD shapes and 199       |
|             | TopMetal1 straps west of x =    | instance supply pins left      |
|             | 1,400 um                        | unconnected (PSM-0069), cannot |
|             |                                 | run, exit 2                    |
+-------------+---------------------------------+--------------------------------+
| grid        | ``3_6_place_repair_timing.odb`` | VDD 26.10 mV, VSS 24.30 mV,    |
|             | at a workload of 230 mW         | FAIL, exit 1                   |
+-------------+---------------------------------+--------------------------------+
| grid        | a power table naming an         | cannot run before the solve,   |
|             | instance that the database      | exit 2                         |
|             | lacks                           |                                |
+-------------+---------------------------------+--------------------------------+
| BIST power  | 116 mW (all 16 macros at once,  | ratio 1.526, FAIL, exit 1      |
|             | from the specification)         |                                |
|             | against 76 mW                   |                                |
+-------------+---------------------------------+--------------------------------+
| both        | a database that does not exist  | cannot run, exit 2             |
+-------------+---------------------------------+--------------------------------+

Not checked
~~~~~~~~~~~

- Trunk widths on real routing. No routed database exists yet. The walk and
  the width test have only seen wires made with ``dbWireEncoder``, so the
  router's own tapers and patches and the 0.5 um taper allowance are untried.
  The timing part's extraction has run only on those few made wires.
- The workload's power. Sign-off's power check needs the final netlist and the
  workload's activity. Every grid figure above rests on the load named with
  it, and the specification's expected 76 mW is below the 84 mW that the clock
  alone draws in OpenSTA at the typical corner.
- DR-8 on real runs. The VCD path of the power run (``read_vcd``) has run on
  run 17's and run 23's netlists (112.2 and 113.20 mW, 3,891 pins of the
  antenna diodes not annotated); ``read_saif`` has not been exercised. The
  BIST power of run 23 is compared with release 1.0's workload power from
  sign-off, not with a workload power of the same netlist.
- Electromigration in standard-cell and macro pin metal, which is printed but
  not judged. On ``4_cts.odb`` with the clock alone the worst such strip reads
  267% of the derated Metal1 limit, inside a cell pin at (2,798.7, 755.9).
- Dynamic drop, and the drop at the supplies of the slow and fast corners.

Own checks on bad inputs
------------------------

Four of the own checks have a ``[[fault]]`` entry in
``signoff/boonville_shp.toml``, which sign-off's faults check plants in a
throw-away copy of the project. The
bad input is made by committed means only, either a patch under
``tests/faults/`` (its first lines say it is a deliberate test bug) or
``scripts/make_fault.py``, which edits the copy's built netlist or database in
place. The check must pass on the clean copy, exit non-zero on the bad one and
print the ``says`` line. Entries that need the layout carry ``release = true``
and are planted only at a release, on the final build.

+---------------+------------------------------------------------+-------------------------------------------------+-----------------------+
| Check         | Bad input                                      | Line printed                                    | Run                   |
+===============+================================================+=================================================+=======================+
| reset-xcheck  | RTL with the reset of                          | ``FAIL s_axis_tready unknown in 18877 of 19800  | RTL of the repository |
| (``--rtl``)   | ``u_config_core.set_valid`` removed            | samples, first at 1123.0 ns, last value x``     | (no layout)           |
|               | (``set_valid_no_reset.patch``)                 |                                                 |                       |
+---------------+------------------------------------------------+-------------------------------------------------+-----------------------+
| check-targets | ``_082269_`` (``sg13g2_nand2_1``) moved to     | ``FAIL keep-out clear: keep-out (124.80, 60.48, | run 17,               |
|               | (249.80, 185.48) um, inside the keep-out       | 374.80, 310.48) um holds 1 objects, first       | ``3_place.odb``       |
|               | (``keepout-cell``)                             | ['cell _082269_']``                             |                       |
+---------------+------------------------------------------------+-------------------------------------------------+-----------------------+
| bist-netlist  | ``A_BIST_DIN[3]`` of ``u_mem_gain_h0.u_macro`` | ``FAIL fail bits [8], expected []`` in the      | run 17,               |
|               | tied to 0 (``tie``)                            | clean run, ``BIST NETLIST FAIL: 3 of 3 runs``   | ``6_final.v``         |
+---------------+------------------------------------------------+-------------------------------------------------+-----------------------+
| scan-shift    | ``SCD`` of the first flop of chain 3,          | ``chain 3: length none, expected 868, FAIL,     | run 17,               |
|               | ``u_sharpener.held_centre[2][8]$_DFFE_PP_``,   | pattern not seen: 487 of 964 bits differ at     | ``6_final.v``         |
|               | tied to 0 (``scan-break``)                     | length 868``, ``SCAN SHIFT FAIL: 1 of 8         |                       |
|               |                                                | chains``                                        |                       |
+---------------+------------------------------------------------+-------------------------------------------------+-----------------------+

The reset entry was run by sign-off's faults check on the repository
(``signoff run --only faults``). It passed the clean copy (``RESET XCHECK
PASS``) and was caught in 15 s. The three layout entries are planted only at
a release, so they were run by the same check on a copy of the project whose
build held run 17's ``3_place.odb``, ``6_final.v`` (in place of the ECO
variant's) and ``scan_chains.rpt``, with ``release = true`` dropped. Each
clean copy passed (``CHECK TARGETS PASS``, ``BIST NETLIST PASS``, ``SCAN SHIFT
PASS``), and all three faults were caught, in 474 s together with two jobs.
At a release the BIST and scan entries read the final variant's ``6_final.v``;
``signoff run --release`` on runs 32 and 34 caught all four entries, these
two on each run's final netlist.

The first BIST entry tied ``A_DIN[3]`` of the same macro, and all three BIST
runs passed. The BIST writes and reads through the macro's own BIST port
(``A_BIST_DIN``, ``A_BIST_EN``), so it does not see the functional data
inputs. The entry now ties the BIST data input instead. A broken functional
input (``A_DIN``, ``A_ADDR``, ``A_WEN`` and the others) is therefore not found
by the BIST. The read data ``A_DOUT`` serves both ports and is read by the
BIST, as the stuck-bit run shows.

Checks without an entry
~~~~~~~~~~~~~~~~~~~~~~~

- clock-check and grid-check. On run 17 both fail without a fault (skew 408 ps
  and trunk segments at minimum width, Metal1 rails at 195% of the derated
  limit). A fault entry needs a clean copy that passes, so neither can have one
  until these items pass. Their bad-input runs are the hand-made ones under
  Clock and grid checks.
- antenna-strict's report reader. It reads the report of ``make
  antenna-strict``, which has not been made on run 17. It was seen to fail on
  a one-marker database and on a missing file, as listed under Antenna, strict
  deck, but not by a fault entry.
- The view read-back check (``make views-check``) has no entry. It was seen to
  fail on two damaged copies of run 21e's views: with the fast Liberty model
  deleted it printed ``VIEWS liberty: FAIL, ... boonville_shp_fast_1p32V_m40C.lib
  is missing`` and exited 1, and with ``s_axis_tdata[0]`` moved 50 um into the
  LEF outline it printed ``VIEWS lef pins: FAIL, s_axis_tdata[0] (50.0, 432.92,
  50.72, 433.12) is not on the west edge`` and exited 1. The same check passed
  on the views as built.

On a routed database, check-targets once could not evaluate ``keep-out
clear``, since this OpenROAD's Python has no ``odb.dbWireShapeItr``. It now
walks the wires with ``dbWirePathItr`` and passes on run 17's and run 18's
routed databases (``PASS keep-out clear: ... holds no cell, pin or wire``). The
fault entry still runs on the placed database, so the wire branch has not been
seen to fail.

The grid check was seen to fail on these inputs (run 17's ``6_final.odb``):

+------------------------------------------+-----------------------------------------+------+
| Bad input                                | Line printed                            | Exit |
+==========================================+=========================================+======+
| power table with the header only         | sums to no power                        | 2    |
+------------------------------------------+-----------------------------------------+------+
| power table without its header           | is not an instance power table          | 2    |
+------------------------------------------+-----------------------------------------+------+
| one row removed                          | cannot run (instance without a power    | 2    |
| (``clkbuf_leaf_95_clk_regs``)            | row)                                    |      |
+------------------------------------------+-----------------------------------------+------+
| a fill cell's row given power            | cannot run                              | 2    |
+------------------------------------------+-----------------------------------------+------+
| ``--bist 0``                             | cannot run                              | 2    |
+------------------------------------------+-----------------------------------------+------+

The rail model was checked on run 23's placed database, on the VSS rail at
y = 241.92 um between the cut strap at x = 1210.3 um and the crossing strap
at 1360.3 um (release 1.0's hot spot). Between the Metal1 nodes of the two
via stacks, x = 1211.17 to 1361.72 um, the drawn rail is 0.135 x 150.55 /
0.44 = 46.19 ohm. The solver's netlist joins them through 2.820 ohm (332
resistors, 125 of them pin ties of 1 mOhm), and the netlist with the rails
as drawn through 46.147 ohm; the 0.1% below the hand figure is the finger
metal in parallel with the rail.

+--------------------------------------------------+----------------------+----------------------+---------------+
| Database (placed, 1.25 x 112.2 mW, OpenSTA's     | Metal1, solver       | Metal1, drawn        | Result        |
| default activity)                                |                      |                      |               |
+==================================================+======================+======================+===============+
| release 1.0's floorplan grid (no inner-row edge  | 172.5%               | 86.1% at             | FAIL          |
| bars; its ECO added the south strap joins)       |                      | (2110.5, 1368.4)     |               |
+--------------------------------------------------+----------------------+----------------------+---------------+
| the same without the VSS straps at x = 1362.3    | 163.4%               | 108.0%, VSS drop     | FAIL          |
| and 1662.3 um                                    |                      | 2.465%               |               |
+--------------------------------------------------+----------------------+----------------------+---------------+
| run 23's grid                                    | 114.7%               | 77.0% at             | PASS          |
|                                                  |                      | (912.9, 1179.4)      |               |
+--------------------------------------------------+----------------------+----------------------+---------------+
| run 23's grid without the VSS strap at x = 1362.3| 117.7%               | 78.3%                | PASS          |
+--------------------------------------------------+----------------------+----------------------+---------------+
| run 23's grid without the cut VSS strap at       | 109.7%               | 70.7% at             | PASS          |
| x = 910.3 um (the hot spot's)                    |                      | (2110.5, 1368.4)     |               |
+--------------------------------------------------+----------------------+----------------------+---------------+

One missing strap does not fail the check on run 23's grid, so the check
does not find every lost strap. Without the cut strap at the hot spot the
worst rail is lower, because that strap's spine piece, fed only by the
Metal5 bars, passes its current to the rails beside the inner row. The new code was also fed an unparsed
netlist line, a missing shapes file, an isolated node, a negative resistor,
a tampered solver current and a vertical Metal1 shape, and each ended with
"cannot run" (exit 2), as does a Python without SciPy.

The grid check now runs on the routed database: ``write_pg_spice`` stopped with
``map::at`` because the fill cells and the zero-power diodes had no current
in the solver's table. Fill is deleted in memory before the solve (it carries
no current), and zero-power rows are applied rather than skipped.
