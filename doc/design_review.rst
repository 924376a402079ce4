boonville-shp design review
===========================

The plan was reviewed against the statement of work before design work began,
and again after a second reading of the plan. Each finding below has the failing
case, its severity, the fix now in the specification or the reason for none, and
the bench run, assertion, script or sign-off item that covers it. Bench runs are
named by their plusargs (``test=NAME``). Rows whose cover is still open say so.

First round
-----------

+-------+-----------------------------------------------------------------+----------+------------------------------------------------------------------+------------------------------------------------------------+
| Item  | Failing case                                                    | Severity | Fix                                                              | Covered by                                                 |
+=======+=================================================================+==========+==================================================================+============================================================+
| DR-1  | A set applied at the matcher's tile start reaches the tail of   | high     | Staged registers, a commit register, lock while a commit is      | ``test=ring_config``: commit in slot 31 and a two-register |
|       | the previous tile, and a two-register set is split by a tile    |          | pending, and a copy of the applied set per half that travels     | change across a tile start, every tile equal to one set    |
|       | start.                                                          |          | with its tile.                                                   | whole                                                      |
+-------+-----------------------------------------------------------------+----------+------------------------------------------------------------------+------------------------------------------------------------+
| DR-2  | A block's four new gains fell in two words, so a second write   | medium   | One word for each pair of blocks with both cell rows, one masked | assertion ``gain_write_bound`` in every run;               |
|       | went past the 12-cycle bound.                                   |          | write at cycle 11; the packer reorders to raster order; D = 478. | ``test=two_frames``                                        |
+-------+-----------------------------------------------------------------+----------+------------------------------------------------------------------+------------------------------------------------------------+
| DR-3  | Memory BIST could start inside an input packet and zero the     | high     | BIST starts only between packets with the core empty;            | ``test=bist`` (packet stopped at beat 700, then resumed);  |
|       | buffers, and a beat next to the ``A_BIST_EN`` change broke the  |          | ``s_axis_tready`` falls first, ``A_BIST_EN`` rises after an idle | assertion ``bist_en_quiet`` in every wrapper               |
|       | macros' rule.                                                   |          | cycle, ready returns two cycles after it falls.                  |                                                            |
+-------+-----------------------------------------------------------------+----------+------------------------------------------------------------------+------------------------------------------------------------+
| DR-4  | Toggle handshakes made a false event on a reset of one side.    | high     | Four-phase level handshakes; a ring reset sends nothing; the     | ``test=reset_ring``, ``test=reset_core``,                  |
|       |                                                                 |          | core reloads its set after its reset; BIST ``done`` is a level   | ``test=reset_tap``                                         |
|       |                                                                 |          | that a core reset clears.                                        |                                                            |
+-------+-----------------------------------------------------------------+----------+------------------------------------------------------------------+------------------------------------------------------------+
| DR-5  | With macro clocks behind the ``advance`` gate, an output stall  | medium   | Macro clocks on ungated leaves; capture registers load on        | ``test=backpressure``; ``test=bist`` with                  |
|       | during loader writes lost writes, and a BIST under a stall      |          | ``advance`` or BIST; an empty output FIFO is part of idle.       | ``m_axis_tready`` low; on the tree netlist,                |
|       | compared stale data.                                            |          |                                                                  | ``make bist-netlist`` and sign-off gatesim pass (run 14)   |
+-------+-----------------------------------------------------------------+----------+------------------------------------------------------------------+------------------------------------------------------------+
| DR-6  | Current from point taps cannot spread sideways on Metal5.       | medium   | TopMetal1 bars along the north and south edges and a strap up    | ``make grid-check`` with sign-off's workload power: fed at |
|       |                                                                 |          | the east edge.                                                   | the five taps only, 1.72% drop, Metal5 at 56% by a tap;    |
|       |                                                                 |          |                                                                  | sign-off's ir passes (run 17)                              |
+-------+-----------------------------------------------------------------+----------+------------------------------------------------------------------+------------------------------------------------------------+
| DR-7  | Only TopMetal1 crosses an inner macro row, so the outer rows    | medium   | Routing up to TopMetal1 with bands over each inner row kept      | global-route detours and ``make clock-check``: 31 nets     |
|       | were reached round the row ends.                                |          | clear of supply straps.                                          | with detours over 1 mm, 21 overflows and 3.24 ns insertion |
|       |                                                                 |          |                                                                  | (run 17), insertion open                                   |
+-------+-----------------------------------------------------------------+----------+------------------------------------------------------------------+------------------------------------------------------------+
| DR-8  | BIST on all 16 macros at once draws about 1.5 times the         | medium   | BIST tests one half's eight macros at a time.                    | ``grid_check.py compare`` on the BIST window of ``make     |
|       |                                                                 |          |                                                                  | bist-netlist``: 112.3 mW on the run 14 tree netlist, 1.48  |
|       |                                                                 |          |                                                                  | times the plan's 76 mW (fail); open                        |
|       | workload's power.                                               |          |                                                                  |                                                            |
+-------+-----------------------------------------------------------------+----------+------------------------------------------------------------------+------------------------------------------------------------+
| DR-9  | SRAM input hold is about 1 ns at the slow corner.               | low      | A size line for hold cells; ``A_BM`` and ``A_BIST_BM`` tied high | hold after the tree: met with 309 hold buffers; sign-off   |
|       |                                                                 |          | on the whole-word macros; two pattern nets for ``A_BIST_DIN``.   | hold in func misses by 0.14 ns at ``A_DIN`` (7 to 22       |
|       |                                                                 |          |                                                                  | endpoints) with no ECO yet (run 17); open                  |
+-------+-----------------------------------------------------------------+----------+------------------------------------------------------------------+------------------------------------------------------------+
| DR-10 | The double-width clock rule started at the root buffer.         | low      | The rule starts at the buffer behind the ``clk`` pin.            | not met: global routing does not finish with a width or    |
|       |                                                                 |          |                                                                  | spacing rule on the trunk nets (run 13); ``make            |
|       |                                                                 |          |                                                                  | clock-check`` finds 2,323 trunk segments at minimum width  |
|       |                                                                 |          |                                                                  | (run 17); listed open                                      |
+-------+-----------------------------------------------------------------+----------+------------------------------------------------------------------+------------------------------------------------------------+
| DR-11 | The throughput margin was overstated.                           | low      | 1,020 tiles a frame, 27% in hand.                                | ``FIGURE tile_cycles`` of ``test=workload``                |
+-------+-----------------------------------------------------------------+----------+------------------------------------------------------------------+------------------------------------------------------------+

Second round
------------

A second reading of the plan found five more cases. Each held for the plan as
first written. DR-12 to DR-16 are fixed in the specification and the RTL.

+-------+-----------------------------------------------------------------+----------+------------------------------------------------------------------+------------------------------------------------------------+
| Item  | Failing case                                                    | Severity | Fix                                                              | Covered by                                                 |
+=======+=================================================================+==========+==================================================================+============================================================+
| DR-12 | Output packets carried no tile number, so a dropped packet or a | high     | A 23-bit tile tag in the first chroma beat returns with a start  | ``test=malformed`` and ``test=reset_core``: packets are    |
|       | core reset shifted every later tile and gain cell by one place, |          | flag in the spare lane bits of each output packet's first beat;  | matched to tiles by tag, a lost tile must not appear       |
|       | and the displaced gain map came back as prior gain.             |          | the write DMA addresses by the tag.                              | later, and no later tile may shift                         |
+-------+-----------------------------------------------------------------+----------+------------------------------------------------------------------+------------------------------------------------------------+
| DR-13 | After a core reset the core reloaded the staged set, so a value | high     | A committed copy in the ring domain, loaded only by a commit,    | ``test=reset_core``: a staged ``CORING`` left uncommitted, |
|       | written but never committed reached the tiles with the old      |          | answers the core's reload; a ring reset returns it to defaults.  | then a core reset; every later tile equals the committed   |
|       | values of the other registers.                                  |          |                                                                  | set                                                        |
+-------+-----------------------------------------------------------------+----------+------------------------------------------------------------------+------------------------------------------------------------+
| DR-14 | A ring reset just after a commit cleared the request and the    | high     | Each multi-bit value crosses from a transfer register with no    | ``test=reset_ring``: set 0 committed again and cut by a    |
|       | staged data while the request was still in the core's           |          | reset, changed only while request and acknowledge are low; after | ring reset 0 to 3 ring cycles after the commit; assertion  |
|       | synchroniser, so the core copied zeros or a mixed set.          |          | its own reset a sender waits until the old request has left the  | ``held_stable`` in every run                               |
|       |                                                                 |          | receiver. The core's status sender does the same.                |                                                            |
+-------+-----------------------------------------------------------------+----------+------------------------------------------------------------------+------------------------------------------------------------+
| DR-15 | The synchronised release of ``jtag_trst_n`` swallowed the first | medium   | ``jtag_trst_n`` goes straight to the TAP's flops, and the tester | ``test=reset_tap``: TRST released with TMS high, then TMS  |
|       | two TCK edges, so a TAP driven to Shift-IR straight after       |          | holds ``jtag_tms`` high at the release, which is the reason for  | 0, 1, 1, 0, 0 on the next edges to Shift-IR; the           |
|       | release lost its instruction.                                   |          | the recovery and removal exception.                              | instruction must take effect                               |
+-------+-----------------------------------------------------------------+----------+------------------------------------------------------------------+------------------------------------------------------------+
| DR-16 | March C- writes only all-zero and all-one words from one        | medium   | Even and odd ``A_BIST_DIN`` bits come from two pattern nets, and | ``test=bist_short``: read bits 0 and 1 shorted in six      |
|       | pattern net, so a short between two data bits of a word (or     |          | each wrapper compares its even and odd bits with their own       | macros by their models, their fail bits set and the other  |
|       | their bit lines) keeps both bits equal and passes the BIST.     |          | expected values. March C- runs with the solid background and     | ten clear; on the RTL before the fix all 16 read 0         |
|       |                                                                 |          | then with the alternating background and its inverse, which      |                                                            |
|       |                                                                 |          | doubles the BIST length.                                         |                                                            |
+-------+-----------------------------------------------------------------+----------+------------------------------------------------------------------+------------------------------------------------------------+
