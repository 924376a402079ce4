# boonville-shp

boonville-shp is the temporal detail-consistent sharpener of a broadcast camera
processor. It takes 64 x 32 tiles of 10-bit 4:2:2 video on one 64-bit
AXI4-Stream, matches each 8 x 8 luma block against the prior frame, carries the
prior frame's sharpening gain along that motion, blends it with a gain from the
block's own texture, and applies it to a 5 x 5 high-pass of the luma. Sharpened
tiles and the new gain map leave on a second stream. It is one flat block in
IHP SG13G2 at 133 MHz, with 16 SRAM macros, configured over a register ring and
tested through an IEEE 1149.1 TAP, memory BIST and full scan.

![Routed layout](doc/layout.png)

The picture is run 21 after the ECO: macros by instance, standard cells as a
density shade, the TopMetal1 supply grid (the Metal5 bars are not drawn), the
pin edges by interface and the keep-out at the south-west corner. It is drawn
by scripts/layout_picture.py from the ECO variant's final DEF.

**The block is not signed off.** Run 21 (flow of commit 021a0a8) is placed,
given its tree and routed with no router violation in 1 h 45 min, and the ECO
stage (scripts of commit 56e79fe) has repaired it in two rounds, each routed
incrementally with no router violation and no antenna net, then filled and
streamed. The whole `signoff run` on that database (`signoff run -j 8 --record --out build/signoff/whole`, 46 min) is recorded in
runs/signoff.csv and runs/013: SIGNOFF OPEN, 27 checks passing, with
slack, clocks and electrical open, each in signoff/pending. Functional setup
misses by 0.797 ns on 69 endpoints. The ECO's repair sessions end within
0.24 ns of closure, and the incremental route loses the rest by detouring the
rerouted nets through the crowded channels between the macro rows. Routing
the last round with each layer's full capacity took that loss from 1.40 to
0.56 ns (-1.641 ns with the base route's capacity adjustments, runs/013). The hand-off views are
built from this database and read back.

## Targets

Figures are from run 21 and its ECO (run 21e in the run table, whole sign-off in runs/signoff.csv) unless the run column says otherwise.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at slow, 1.08 V, 125 C | 7.5 ns, placed WNS within 5% (-0.375 ns) | placed WNS -0.259 ns; sign-off after the ECO: func setup -0.797 ns on 69 endpoints, TNS -13.9 ns (before the ECO: -2.80 ns, the ECO's own extraction); capture and shift recovery from `rst_n` -0.100 ns | 21e |
| Hold | no violation after repair | sign-off after the ECO: -0.005 ns at the slow corner on one SRAM data pin in every mode; the fast corner passes (+0.004 ns) | 21e |
| Throughput | 2,048 cycles a tile | 2,048 (`FIGURE tile_cycles` of `test=workload`) | bench |
| Function | bench passes, 90% coverage, mutant bars | sign-off's bench, coverage and mutants pass; both mutant survivors argued equivalent in the verification plan | 21e |
| Netlist | equal to the RTL | sign-off's size, structure, crossings, equiv and gatesim pass on the final netlist | 21e |
| Size | about 32,000 cells | 50,535 placed cells without buffers, 90,034 synthesised cells with ABC's buffers | 21 |
| Outline | twice as wide as tall, 52% utilisation | core 2,993 x 1,501 um, die 3,243 x 1,622 um, derived at RTL freeze; 50.8% placed | 21 |
| Keep-out | 250 x 250 um at the south-west corner | no cell, pin or wire on the final database; blockage on every layer (`make check-targets`) | 21e |
| Pin edges | stream in west, out east, ring and TAP north | as specified (`make check-targets`, and the LEF view by `make views-check`) | 21e |
| Layers | Metal1 to TopMetal1 | routing and supply up to TopMetal1 | 21e |
| Scan | 8 balanced chains, full scan | 8 chains of 868 flops (`make check-targets`); shift through every chain passed on the final netlist (`make scan-shift`) | 21e |
| Memory BIST | through the TAP on the netlist | passed on the final netlist, clean, with a stuck bit and with shorted bits (`make bist-netlist`) | 21e |
| Reset | no control output unknown after reset | passed on the final netlist (`make reset-xcheck`) | 21e |
| Clock tree | at most 300 ps skew, 2.5 ns insertion (plan) | not shown met: `make clock-check` reads 298 ps and 1.697 ns at the slow corner with its own extraction, but OpenSTA with the flow's final SPEF reads 1,014 ps and 3.209 ns, and sign-off's paths show clock arrivals up to about 2.7 ns; the cause of the difference is not found (the check uses the platform's extraction rules and the flow's SDC, sign-off the kit's rules); sign-off's clock slew at the typical corner 187.6 ps at 3 pins against 150 ps | 21e |
| Clock trunks | twice minimum width to the last level (DR-10) | not met: 2,841 trunk segments at minimum width; the rule applied after routing (attempt 3, run 18) left 209 narrow segments and 38 router violations | 21e |
| Routing | no violation | base route with no violation at the router's own iteration limit; both ECO routes with no violation and no antenna net; sign-off's routing, antenna, LVS and DRC (kit deck, no waiver) pass | 21e |
| Global routing | no overflow | 102 overflowing edges, by the keep-out's north-east corner and between the chroma pairs; the detailed router routed round them | 21 |
| Power | about 76 mW expected (plan) | 114.10 mW on the workload, typical corner, extracted (sum of sign-off's instance power table; the plan is corrected) | 21e |
| IR drop | under 2% at 1.25 times peak power | sign-off's ir passes: VDD 1.28%, VSS 1.19% against 1.6% at the workload; `make grid-check` at 1.25 x 114.10 mW: 1.600% VDD, 1.492% VSS | 21e |
| Electromigration | under 80% of 60% of the LEF limits at 1.25 times peak | Metal1 rails at 139.7% of the derated limit at (1226.9, 241.9) um (fail; 155.4% after run 18's ECO); Metal5 48.8%, every other layer and via under 31% (`make grid-check` at 1.25 x 114.10 mW) | 21e |
| BIST power (DR-8) | below the workload's | 112.2 mW in half 0's March window against 111.8 mW (ratio 1.004); the grid check is sized on the larger | 17 |

Run numbers refer to the run table in runs/. This is a flat block, so flat
timing across a hierarchy does not apply.

## Layout of the repository

| Folder | Contents |
|---|---|
| doc/ | specification, interface specification, integration notes, design review, verification plan |
| rtl/ | SystemVerilog RTL, one module per file; rtl/files.f gives the order |
| model/ | bit-exact reference model and the generator of the bench cases |
| tests/cases/ | bench input and expected-output files, generated by model/gen_cases.py |
| tb/ | self-checking testbench, SRAM models that can short read data bits, netlist benches |
| constraints/ | one SDC per mode (func, capture, shift) |
| flow/ | OpenROAD-flow-scripts configuration, hooks, floorplan generator, grid |
| scripts/ | the project's own checks and the layout picture |
| signoff/ | sign-off configuration, the specification's limits, pending items |
| runs/ | run table and records |

## Tools

The project needs the `signoff` command (the sign-off), OpenROAD-flow-scripts
with OpenROAD and Yosys, Verilator, Icarus Verilog, KLayout, and Python 3 with
NumPy, all as installed on the build machine, and the IHP SG13G2 PDK in
`$PDK_ROOT`.

## Use

| Command | What it does |
|---|---|
| `make cases` | regenerate tests/cases from the model |
| `make bench` | sign-off's design and bench checks on the RTL |
| `make place` | synthesis, floorplan and placement into build/flow |
| `make early` | `signoff run --early` on the placed database |
| `make check-targets` | the floorplan and scan target check |
| `make gds` | the flow to the routed database, the ECO stage and GDS |
| `make views`, `make views-check` | the hand-off views from the ECO database, and their read-back test |
| `make scan-shift`, `make bist-netlist`, `make reset-xcheck` | netlist simulations (`NETLIST=`) |
| `make clock-check`, `make grid-check` | skew, insertion and trunk widths; drop and electromigration |
| `make antenna-strict` | the kit's antenna deck with diodes counted per layer, on the final GDS |
| `make signoff` | the whole flow to GDS with the ECO, the views, the whole sign-off run (into build/signoff/whole) and the own checks |

Test command (what CI runs): `make ci`.

## Open items

Each failing item of the whole sign-off run on the ECO database is in
signoff/pending with its figure, and each failing own check under a key of
its own. By class:

- Timing: func setup -0.797 ns at the slow corner on 69 endpoints, hold
  -0.005 ns at the slow corner on one SRAM data pin, and recovery from
  `rst_n` -0.100 ns in capture and shift. The repair sessions end near
  closure on Steiner estimates of the nets they touch, and the incremental
  route of those nets then detours them (one net from 889 to 1,429 um with
  the same pins). A second round repaired the first's routed database and met
  the same effect, so the rounds do not converge; routing the last round with
  each layer's full capacity took the loss from 1.4 to 0.56 ns. The next
  attempt is to route the first round that way too, or the repaired database
  in full, and to judge it at global route with parasitics from the guides.
- Electrical: 6 slew pins at SRAM inputs at the slow corner (worst 0.632 ns
  against the macro's 0.595 ns).
- Clock slew at the typical corner: 187.6 ps at 3 register clock pins against
  150 ps (721.7 ps at 35 pins after run 18's ECO).
- Clock tree skew and insertion: the own clock check passes them (298 ps,
  1.697 ns), but timing with the flow's final SPEF reads 1,014 ps and
  3.209 ns; until the difference is explained the plan's 300 ps and 2.5 ns
  are not shown met.
- The strict antenna deck (`make antenna-strict`) on the final GDS: 33 Ant.b
  markers on Metal3 to TopMetal2, not yet analysed; sign-off's antenna check
  and the router's pass.
- The clock trunk rule (DR-10): three attempts are recorded (runs 13, 18 and
  the post-route rule of run 18); the best leaves 209 narrow segments, and the
  final database has 2,841.
- Electromigration on the Metal1 rails (own grid check). The straps that span
  the core were joined to the north edge bars only; the ECO now joins their
  south ends too, which took Metal1 from 172.5% to 138.5% on the placed
  database. The rest is current along the rails between straps at different
  voltages next to the south inner row, which the solver's model of the cell
  supply pins overstates (runs/013). The floorplan script still joins only
  the north ends.
- The ECO of run 21 was run by hand, session by session in the order and
  with the scripts and settings that `make eco` uses (the route stages by
  `make route` at commit 021a0a8, whose flow files are unchanged since), and
  the stage's content hash was written afterwards. The last round's route
  session ran as a trial at 4 threads with the full-capacity setting before
  it was committed; `make` runs it at 8, so a rebuild is not bit-identical. The release run from a
  clean checkout (`make signoff`) has not been made.
- The two surviving mutants are argued equivalent in the verification plan,
  not proved.
