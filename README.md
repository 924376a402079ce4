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

The picture is run 18 after the ECO: macros by instance, standard cells as a
density shade, the TopMetal1 supply grid (the Metal5 bars are not drawn), the
pin edges by interface and the keep-out at the south-west corner. It is drawn
by scripts/layout_picture.py from the ECO variant's final DEF.

**The block is not signed off.** Run 18 (flow of commit 3f66fe1, the gapped
inner rows) is placed, given its tree and routed with no router violation, and
the ECO stage (scripts of commit 306aa78) has run on it end to end: repair,
grid additions, incremental route with no router violation and no antenna
net, fill and GDS. The whole `signoff run` on the ECO database is recorded
in runs/signoff.csv and the run record of the ECO (runs/012): SIGNOFF OPEN,
27 checks passing (DRC with the kit deck and no waiver, LVS, routing, antenna,
IR drop at 1.30% VDD and 1.32% VSS, and the rest); slack, clocks and
electrical open, each in signoff/pending. The ECO's own timing after routing reads func setup
-2.52 ns: its functional setup repair strung 21 `rebuffer` cells on one gain
unit path, which legalisation spread out; that, and the slew pins it leaves,
are the next fix. IR drop, which failed before the ECO (VDD 2.41%), is
traced to straps over the north macro row that had no jumpers to the edge
bar; the ECO adds them and Metal5 bars across the core.

## Targets

Figures are from run 18 and its ECO (run 18e in the run table, whole sign-off in runs/signoff.csv) unless the run column says otherwise.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at slow, 1.08 V, 125 C | 7.5 ns, placed WNS within 5% (-0.375 ns) | placed WNS -0.147 ns; sign-off after the ECO: func setup -2.52 ns, one path through 21 rebuffer cells that the ECO's setup repair made (before the ECO: -2.75 ns); capture and shift setup +0.315 ns (recovery from `rst_n` met) | 18e |
| Hold | no violation after repair | sign-off after the ECO: -0.173 ns slow, -0.214 ns fast in every mode (before the ECO: func -0.197 ns, capture and shift -0.715 ns) | 18e |
| Throughput | 2,048 cycles a tile | 2,048 (`FIGURE tile_cycles` of `test=workload`) | bench |
| Function | bench passes, 90% coverage, mutant bars | sign-off's bench, coverage and mutants pass; both mutant survivors argued equivalent in the verification plan | 18 |
| Netlist | equal to the RTL | sign-off's size, structure, crossings and equiv pass on the routed netlist | 18 |
| Size | about 32,000 cells | 50,535 placed cells without buffers, 90,050 synthesised cells with ABC's buffers | 18 |
| Outline | twice as wide as tall, 52% utilisation | core 2,993 x 1,501 um, die 3,243 x 1,622 um, derived at RTL freeze; 50.8% placed | 18 |
| Keep-out | 250 x 250 um at the south-west corner | no cell, pin or wire on the routed database; blockage on every layer (`make check-targets`) | 18 |
| Pin edges | stream in west, out east, ring and TAP north | as specified (`make check-targets`) | 18 |
| Layers | Metal1 to TopMetal1 | routing and supply up to TopMetal1 | 18 |
| Scan | 8 balanced chains, full scan | 8 chains of 868 flops (`make check-targets`); shift through every chain passed on the ECO netlist (`make scan-shift`) | 18e |
| Memory BIST | through the TAP on the netlist | passed on the ECO netlist, clean, with a stuck bit and with shorted bits (`make bist-netlist`) | 18e |
| Reset | no control output unknown after reset | passed on the ECO netlist (`make reset-xcheck`) | 18e |
| Clock tree | at most 300 ps skew, 2.5 ns insertion (plan) | 295 ps and 1.697 ns at the slow corner, extracted (`make clock-check` on the ECO database) | 18e |
| Clock trunks | twice minimum width to the last level (DR-10) | not met: 2,406 trunk segments at minimum width on the ECO database; the rule applied after routing (attempt 3) left 209 narrow segments and 38 router violations | 18e |
| Routing | no violation | base route with no violation at the router's own iteration limit; the ECO's incremental route with no violation and no antenna net; sign-off's routing, antenna and LVS pass after the ECO | 18e |
| Global routing | no overflow | 68 overflowing edges, by the keep-out's north-east corner and between the chroma pairs; the detailed router routed round them | 18 |
| Power | about 76 mW expected (plan) | 111.8 mW on the workload, typical corner, extracted (sign-off's power; the plan is corrected) | 17 |
| IR drop | under 2% at 1.25 times peak power | sign-off's ir passes after the ECO: VDD 1.30%, VSS 1.32% against 1.6% at the workload (2.41% on VDD before); `make grid-check` at 1.25 x 113.8 mW: 1.633% VDD, 1.642% VSS | 18e |
| Electromigration | under 80% of 60% of the LEF limits at 1.25 times peak | Metal1 rails at 155.4% of the derated limit (fail; 195.8% on run 17); Metal5 51.2%, every other layer and via under 34% | 18e |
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
| `make signoff` | the whole flow to GDS and the whole sign-off run |

Test command (what CI runs): `make ci`.

## Open items

Each failing item of the whole sign-off run on the ECO database is in
signoff/pending with its figure. By class:

- Timing: func setup -2.52 ns on one gain unit path through a chain of 21
  `rebuffer` cells that the ECO's functional setup repair made and
  legalisation spread out; hold -0.173 ns (slow) and -0.214 ns (fast) in every
  mode. The next ECO pass removes such chains after the setup repair and
  legalises inside the repair session.
- Electrical: 127 slew pins at the slow corner (worst 4.57 ns at `wire9498/A`),
  17 capacitance pins and 8 fanout pins (worst `fanout11729`, 15 loads against
  8) after routing; the ECO's repair session itself ended with none, on
  Steiner estimates shorter than the routes.
- Clock slew at the typical corner: 721.7 ps at `macro_bist_en[7]`'s clock pin,
  35 pins over 150 ps, worse than before the ECO (305.6 ps): the ECO enlarged
  16 leaf buffers and rerouted clock nets near the new bars, and this was not
  judged before routing.
- The clock trunk rule (DR-10): three attempts are recorded (runs 13, 18 and
  the post-route rule of run 18); the best leaves 209 narrow segments, and the
  ECO database has 2,406.
- Electromigration on the Metal1 rails at 155.4% of the derated limit (own
  grid check). The cause is current along the rails between straps at
  different voltages, worst between the south inner-row macros.
- Run 18's ECO route session was run by hand with the committed scripts, and
  the stage's content hash written for them afterwards (a later commit
  changed the jumper script, so `make` now redoes the ECO); run 18 was placed with
  10 threads (the Makefile uses 8), so a rebuild is not bit-identical. Run 20
  is the same flow with the grid fixed at the floorplan and 8 threads; its ECO
  was still running at this commit.
- The hand-off views (`make views`, `make views-check`) were built and read
  back on run 17 only, not on the ECO database.
- The release run from a clean checkout (`make signoff`) has not been made;
  the flow to GDS alone takes about three hours here.
- The two surviving mutants are argued equivalent in the verification plan,
  not proved.
