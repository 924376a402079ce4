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
| DR-6  | Current from point taps cannot spread sideways on Metal5.       | medium   | TopMetal1 bars along the north and south edges and a strap up    | sign-off's ir: 2.41% on run 18, whose straps over the      |
|       |                                                                 |          | the east edge, jumpers for every strap within 45 um of the edge, | north macro row had no jumpers; 1.28% VDD and 1.19% VSS on |
|       |                                                                 |          | and Metal5 bars across the core tied only to TopMetal1.          | run 21e, with the south ends of the spanning straps joined |
|       |                                                                 |          |                                                                  | by the ECO; ``make grid-check`` at 1.25 x 114.10 mW:       |
|       |                                                                 |          |                                                                  | 1.600% and 1.492%                                          |
+-------+-----------------------------------------------------------------+----------+------------------------------------------------------------------+------------------------------------------------------------+
| DR-7  | Only TopMetal1 crosses an inner macro row, so the outer rows    | medium   | Routing up to TopMetal1 with bands over each inner row kept      | global-route detours and ``make clock-check``: run 23 left |
|       | were reached round the row ends.                                |          | clear of supply straps.                                          | 117 overflowing edges at global route and 317 signal nets  |
|       |                                                                 |          |                                                                  | longer than twice their half-perimeter plus 200 um after   |
|       |                                                                 |          |                                                                  | detailed route; clock insertion 3.114 ns on its final      |
|       |                                                                 |          |                                                                  | database (run 17: 31 nets with detours over 1 mm, 21       |
|       |                                                                 |          |                                                                  | overflows, 3.24 ns); insertion open                        |
+-------+-----------------------------------------------------------------+----------+------------------------------------------------------------------+------------------------------------------------------------+
| DR-8  | BIST on all 16 macros at once draws about 1.5 times the         | medium   | BIST tests one half's eight macros at a time.                    | ``grid_check.py compare`` on the BIST window of ``make     |
|       | workload's power.                                               |          |                                                                  | bist-netlist`` (``--activity``): 113.20 mW on run 23's     |
|       |                                                                 |          |                                                                  | final netlist (``grid_check.py power``, typical corner)    |
|       |                                                                 |          |                                                                  | against the workload's 114.15 mW (release 1.0's sign-off), |
|       |                                                                 |          |                                                                  | ratio 0.992, pass (run 17: 112.2 mW); met; the workload on |
|       |                                                                 |          |                                                                  | run 23's own netlist is not yet measured by sign-off       |
+-------+-----------------------------------------------------------------+----------+------------------------------------------------------------------+------------------------------------------------------------+
| DR-9  | SRAM input hold is about 1 ns at the slow corner.               | low      | A size line for hold cells; A_BM and A_BIST_BM tied high on the  | sign-off's slack on release 1.0 (run 22): hold +0.031 ns   |
|       |                                                                 |          | whole-word macros; two pattern nets for A_BIST_DIN.              | at the fast corner and +0.178 ns at the slow corner in     |
|       |                                                                 |          |                                                                  | every mode, SRAM address and data pins included; met       |
+-------+-----------------------------------------------------------------+----------+------------------------------------------------------------------+------------------------------------------------------------+
| DR-10 | The double-width clock rule started at the root buffer.         | low      | The rule starts at the buffer behind the ``clk`` pin.            | not met, three attempts: a rule on the trunk nets at       |
|       |                                                                 |          |                                                                  | global routing does not finish (run 13, and run 18's tree  |
|       |                                                                 |          |                                                                  | with the gapped floorplan); the rule applied after routing |
|       |                                                                 |          |                                                                  | as an ECO left 209 narrow Metal2 segments and 38 router    |
|       |                                                                 |          |                                                                  | violations (run 18), against 2,297 narrow segments without |
|       |                                                                 |          |                                                                  | it (2,841 on run 21e); listed open                         |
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

Floorplan revision
------------------

The gapped inner rows (run 18) changed the plan's floorplan, so the
floorplan, memory, power and clock sections went to a reviewer who had no part
in the change, with the statement of work, the SRAM abstracts and Liberty, and
the technology LEF. The reviewer's figures rest on the abstracts and the
typical-corner SRAM Liberty and are estimates.

+-------+-----------------------------------------------------------------+----------+------------------------------------------------------------------+------------------------------------------------------------+
| Item  | Failing case                                                    | Severity | Fix                                                              | Covered by                                                 |
+=======+=================================================================+==========+==================================================================+============================================================+
| DR-17 | As written, the north and south bars of both nets and the       | high     | None needed in the layout: VSS straps run into the inner (VSS)   | sign-off ``lvs`` and ``grid`` on the final GDS and         |
|       | straps of both nets are all on TopMetal1, so the straps of one  |          | bars, and VDD straps stop short of them and pass under on Metal5 | database                                                   |
|       | net must cross the other net's bar on the same layer, and both  |          | jumpers three straps wide to the outer (VDD) bars. Each net has  |                                                            |
|       | nets' pins were given the same points.                          |          | its own five pins on its own bar. The plan now says so.          |                                                            |
+-------+-----------------------------------------------------------------+----------+------------------------------------------------------------------+------------------------------------------------------------+
| DR-18 | The grid was sized for 76 mW. At the measured peak (BIST window | high     | The grid check is sized at 1.25 x max(111.8, 112.2) mW =         | ``make grid-check`` on the final database; run 17: VDD     |
|       | 112.2 mW, 117 mA a rail at 1.25 times) a TopMetal1-only model   |          | 140.3 mW. Run 17 measured 20.7 mV (1.73%) on VDD and 20.6 mV     | 1.725%, VSS 1.717% at that load                            |
|       | drops 17.7 to 20.7 mV against 19.2 mV.                          |          | (1.72%) on VSS with the rails and Metal5 included, under the     |                                                            |
|       |                                                                 |          | 24 mV limit. The plan's power figures are corrected.             |                                                            |
+-------+-----------------------------------------------------------------+----------+------------------------------------------------------------------+------------------------------------------------------------+
| DR-19 | Rows in the inner-row gaps are cut off by macros on both sides, | medium   | Run 18's grid has a VDD and a VSS strap on the rails of each of  | ``check_power_grid`` on the placed database (PSM-0040),    |
|       | so their rails are fed only if a strap of each net lands on     |          | the four gaps, and the placer put no cell there. A change of gap | sign-off ``grid``                                          |
|       | them; with 150 um per net not every strap offset gives both.    |          | width or strap offset must keep that, which the power-grid check |                                                            |
|       |                                                                 |          | shows.                                                           |                                                            |
+-------+-----------------------------------------------------------------+----------+------------------------------------------------------------------+------------------------------------------------------------+
| DR-20 | Gap 1 of a field carries about 260 outer-row nets against about | medium   | None beyond the 30% cell density in the gaps. Run 18's global    | global-route overflow and router violations (run record    |
|       | 376 free Metal2 and Metal4 tracks after a strap pair's via      |          | route left no overflow in the gaps and its detailed route ended  | of runs 18 and 19)                                         |
|       | stacks, 69% before the gap's own cells.                         |          | with no violation.                                               |                                                            |
+-------+-----------------------------------------------------------------+----------+------------------------------------------------------------------+------------------------------------------------------------+
| DR-21 | Three strap pairs at 36 um do not fit the 64.36 um gain macro,  | medium   | pdngen lays the pairs from the macro's lower edge: VDD at 13.5,  | query of the macro grid on run 18's placed database        |
|       | and the VDD! (0 to 38.8 um) and VDDARRAY! (45.5 to 64.4 um)     |          | 49.5 and 85.5 um, VSS at 8.5, 44.5 and 80.5 um. In R0 and MX     | (every macro reaches both bands); sign-off ``lvs``         |
|       | bands each need a VDD strap.                                    |          | every macro type has a VDD strap on both bands; the gain macros  |                                                            |
|       |                                                                 |          | get two pairs. The plan states the offsets.                      |                                                            |
+-------+-----------------------------------------------------------------+----------+------------------------------------------------------------------+------------------------------------------------------------+
| DR-22 | At the plan's 2.5 ns insertion the east output registers leave  | medium   | Measured insertion is 3.312 ns (run 22, clocks timed on the      | sign-off ``slack`` (port budgets) and ``make clock-check`` |
|       | 0.06 ns of the output budget (3.25 ns).                         |          | extracted wires; run 17's 1.71 ns had pin loads only). The port  | on the final database                                      |
|       |                                                                 |          | budgets count from the mean clock arrival, and sign-off's slack  |                                                            |
|       |                                                                 |          | passes with it; the plan's 2.5 ns stays an aim, not met.         |                                                            |
+-------+-----------------------------------------------------------------+----------+------------------------------------------------------------------+------------------------------------------------------------+
| DR-23 | The plan's 610 nets a field cannot be derived from the pin      | low      | Corrected to 473 to 529 nets a field (the BIST byte mask and     | plan, section Floorplan                                    |
|       | lists, which give 473 to 529.                                   |          | tied pins left out).                                             |                                                            |
+-------+-----------------------------------------------------------------+----------+------------------------------------------------------------------+------------------------------------------------------------+
| DR-24 | The plan gave the trial outline and no grid dimensions, halo or | low      | The plan states the frozen outline, the halo, the grid and the   | ``make check-targets``                                     |
|       | die coordinates of the keep-out.                                |          | keep-out obstruction from the die corner to 250 um into the core.|                                                            |
+-------+-----------------------------------------------------------------+----------+------------------------------------------------------------------+------------------------------------------------------------+
| DR-25 | The outline was derived from run 14's area; the gaps lengthen   | low      | Kept: the die is fixed by the locked goal. Run 32 reads 50.9%    | ``make check-targets`` (utilisation line)                  |
|       | about 1,000 nets and may add 0.022 mm2 of repeaters (52.3%).    |          | placed (an open item) and 52.0% on its tree database.            |                                                            |
+-------+-----------------------------------------------------------------+----------+------------------------------------------------------------------+------------------------------------------------------------+

Clock and grid revision
-----------------------

The designed clock tree top and the grid changes of run 23 went to a reviewer
who had no part in them, with the statement of work, the changed power and
clock sections of the plan, the scripts, and the kit's LEF and Liberty. The
reviewer ran no flow, and figures without a run are the reviewer's estimates.

+-------+-----------------------------------------------------------------+----------+------------------------------------------------------------------+------------------------------------------------------------+
| Item  | Failing case                                                    | Severity | Fix                                                              | Covered by                                                 |
+=======+=================================================================+==========+==================================================================+============================================================+
| DR-26 | Each level-3 buffer of the designed top drove the taps of its   | high     | A cell buffer (sg13g2_buf_16) at each cell's centre between the  | run 24's tree database: every trunk net drives at most 8   |
|       | four cells, 12 to 21 loads, over the Liberty fanout limit of 8, |          | level-3 buffer and the cell's taps, a second one where a cell    | loads, but the stock builder's first level under 46 taps   |
|       | and 224 to 420 fF rather than the planned 190 fF.               |          | has more than 8 taps.                                            | drove 16 or 17 (``clknet_0_*``). Since commit be0c217      |
|       |                                                                 |          |                                                                  | those nets are split after the tree by driver clones       |
|       |                                                                 |          |                                                                  | (``clock_split.tcl``); run 26's tree database: 46 split,   |
|       |                                                                 |          |                                                                  | none over 8, setup +0.010 ns after the tree; met at the    |
|       |                                                                 |          |                                                                  | tree stage                                                 |
+-------+-----------------------------------------------------------------+----------+------------------------------------------------------------------+------------------------------------------------------------+
| DR-27 | The double-width rule does not hold from the pin buffer to the  | high     | With CLOCK_TOP=1 the route keeps the clock_trunk rule and routes | run 24 routed to the end (0 violations): make clock-check  |
|       | last level: the release flow takes every rule off before global |          | non-leaf clock nets on Metal4 to TopMetal1. Whether the level-3  | with widths finds 58 narrow segments on 5,932 trunk        |
|       | routing, and with the rule kept the router dropped it on 13     |          | and cell nets count as leaf nets (clock gate CLK pins) has not   | segments of 579 nets (stock tree, run 23: 2,804); all 58   |
|       | nets and put 9.8 mm of rule nets on Metal2.                     |          | been checked.                                                    | are Metal2, at most 2.36 um long (34 along the layer's     |
|       |                                                                 |          |                                                                  | direction, 24 across it), on short tap and delay-chain     |
|       |                                                                 |          |                                                                  | nets and first-level nets next to pins; global route       |
|       |                                                                 |          |                                                                  | dropped the rule on 14 nets (GRT-0273, run 26 the same     |
|       |                                                                 |          |                                                                  | count); open                                               |
+-------+-----------------------------------------------------------------+----------+------------------------------------------------------------------+------------------------------------------------------------+
| DR-28 | The derived insertion of about 2.0 ns assumed 80 ps of input    | medium   | The plan's derivation is kept with the measured figures beside   | make clock-check on run 24's tree database: 2.344 ns with  |
|       | slew at every trunk stage and a 190 fF level-3 load.            |          | it; with propagated slews the reviewer derives 2.2 to 2.3 ns at  | the cell buffers (140 ps skew).                            |
|       |                                                                 |          | the tree stage, about 2.0 ns with the rule held on Metal4 and    |                                                            |
|       |                                                                 |          | Metal5.                                                          |                                                            |
+-------+-----------------------------------------------------------------+----------+------------------------------------------------------------------+------------------------------------------------------------+
| DR-29 | The expected skew of about 250 ps adds linearly to 280 ps, and  | high     | Balancing on global-route parasitics was not done: on run 24 the | make clock-check on run 24's routed database, extracted:   |
|       | the chains are balanced on placement estimates only, while      |          | global-route estimate puts the east trunk 20 to 40 ps early      | 555 ps skew and 2.442 ns insertion (placement estimate 140 |
|       | global-route parasitics spread the arrivals by 397 to 488 ps.   |          | where the extracted wires put it about 0.25 ns late (runs/017).  | ps, 2.344 ns; stock tree on run 23's final database 927    |
|       |                                                                 |          | The ECO now balances the local trees on the extracted wires of   | ps, 3.114 ns); after one ECO round with the balance (run   |
|       |                                                                 |          | the route it starts from (CLOCK_TOP=1 only, clock_balance.tcl);  | 24e): 856 ps, 2.353 ns, the trunk changed by the ECO's     |
|       |                                                                 |          | the trunk must stay as it was planned on, which it did not in    | split and route; open                                      |
|       |                                                                 |          | run 24e.                                                         |                                                            |
+-------+-----------------------------------------------------------------+----------+------------------------------------------------------------------+------------------------------------------------------------+
| DR-30 | One 4 um Metal5 VSS bar per inner row does not bring the Metal1 | high     | The grid check now judges the rails as drawn (the solver's 1     | make grid-check on run 23's placed and final databases     |
|       | rails under the limit: the reviewer's strip model leaves 104 to |          | mOhm cell-pin ties shorted the rails). With the solver's model   | (verification plan, grid check).                           |
|       | 110%.                                                           |          | the bar leaves 114.7% on the placed database, as the reviewer    |                                                            |
|       |                                                                 |          | estimated; with the rails as drawn 77.0%. Wider crossing straps  |                                                            |
|       |                                                                 |          | beside the inner rows (no Metal5) stay the next step if the      |                                                            |
|       |                                                                 |          | final figure is over.                                            |                                                            |
+-------+-----------------------------------------------------------------+----------+------------------------------------------------------------------+------------------------------------------------------------+
| DR-31 | The plan said VDD needs no bar of its own without quoting a VDD | medium   | The VDD figure is quoted: the worst VDD rail with the rails as   | make grid-check, VDD column.                               |
|       | figure; the VDD bars of the 100 um set are 31 to 46 um from the |          | drawn is 56.8% of the derated limit on run 23's placed database. |                                                            |
|       | VDD cut-strap ends.                                             |          |                                                                  |                                                            |
+-------+-----------------------------------------------------------------+----------+------------------------------------------------------------------+------------------------------------------------------------+
| DR-32 | The Metal5 tracks the bars take were not derived, and the outer | medium   | Two 4 um bars take about 11 tracks each, 13% of an outer         | global-route overflow of run 23 (runs/015).                |
|       | channels carry the outer rows' buses.                           |          | channel's 170 to 176. Global route of the placed database: 87    |                                                            |
|       |                                                                 |          | overflowing edges with and without the outer-edge bars, 117 with |                                                            |
|       |                                                                 |          | bars on both edges; run 23's route 117 against run 22's 102.     |                                                            |
+-------+-----------------------------------------------------------------+----------+------------------------------------------------------------------+------------------------------------------------------------+
| DR-33 | The grid sizing at the taps was not derived in the plan; the    | low      | None needed: the grid check's per-tap table reads Metal5 at 36   | make grid-check per-tap table.                             |
|       | weak link is the 12 um Metal5 VDD jumper at a tap, not the      |          | to 40% of the derated limit within 100 um of each tap (run 23's  |                                                            |
|       | strap.                                                          |          | placed database).                                                |                                                            |
+-------+-----------------------------------------------------------------+----------+------------------------------------------------------------------+------------------------------------------------------------+
| DR-34 | The plan's table of local trees gave ungated trees of 1 to 100  | low      | Groups are halved over 96 registers. The table counts every sink | query of run 24's tree database; 4_clock_top.rpt.          |
|       | sinks while the rule halves groups over 96.                     |          | pin of a tree: on run 24's tree clock_tap_5_1_1 has 96 register  |                                                            |
|       |                                                                 |          | clock pins and 2 SRAM clock pins, and clock_tap_1_0_1 88         |                                                            |
|       |                                                                 |          | register clock pins and 12 inputs named A of other cells, not    |                                                            |
|       |                                                                 |          | identified.                                                      |                                                            |
+-------+-----------------------------------------------------------------+----------+------------------------------------------------------------------+------------------------------------------------------------+
