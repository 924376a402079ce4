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

The picture is run 18 after detailed routing: macros by instance, standard
cells as a density shade, the TopMetal1 supply grid, the pin edges by
interface and the keep-out at the south-west corner. It is drawn by
scripts/layout_picture.py from the final DEF.

**The block is not signed off.** Run 18 (flow of commit 3f66fe1, the gapped
inner rows) is placed, given its tree and routed with no router violation.
The whole `signoff run` on its routed database before the ECO stage
(`-D variant=base`, figures in runs/signoff.csv) gives SIGNOFF FAIL with 23
checks passing: routing, DRC, LVS, grid, power, equivalence, gate-level
simulation and mutants pass; IR drop fails (VDD 2.41% against 1.6%); timing,
slew, capacitance, fanout, clock slew and one antenna net are open, since the
repair after routing is the ECO's. The ECO stage ran its four repair sessions
on run 18 (func setup 0.000 ns, hold +0.163 ns, capture and shift hold
+0.163 ns in its own timing, which equals sign-off's on run 17), but its
route session left 176 nets created by the repair without wires, so no ECO
database exists yet. Every failing item is in signoff/pending.

## Targets

Figures are from run 18 unless the run column says otherwise.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at slow, 1.08 V, 125 C | 7.5 ns, placed WNS within 5% (-0.375 ns) | placed WNS -0.147 ns; sign-off on the routed layout before the ECO: -2.75 ns, 341 endpoints; after the ECO's func repair (its own timing, equal to sign-off's on run 17): 0.000 ns | 18 |
| Hold | no violation after repair | sign-off before the ECO: func -0.197 ns at SRAM A_DIN, capture and shift -0.715 ns on the configuration transfer; after the ECO's repairs (its own timing): func +0.163 ns, capture +0.163 ns, shift +0.164 ns | 18 |
| Throughput | 2,048 cycles a tile | 2,048 (`FIGURE tile_cycles` of `test=workload`) | bench |
| Function | bench passes, 90% coverage, mutant bars | sign-off's bench, coverage and mutants pass; both mutant survivors argued equivalent in the verification plan | 18 |
| Netlist | equal to the RTL | sign-off's size, structure, crossings and equiv pass on the routed netlist | 18 |
| Size | about 32,000 cells | 50,535 placed cells without buffers, 90,050 synthesised cells with ABC's buffers | 18 |
| Outline | twice as wide as tall, 52% utilisation | core 2,993 x 1,501 um, die 3,243 x 1,622 um, derived at RTL freeze; 50.8% placed | 18 |
| Keep-out | 250 x 250 um at the south-west corner | no cell, pin or wire on the routed database; blockage on every layer (`make check-targets`) | 18 |
| Pin edges | stream in west, out east, ring and TAP north | as specified (`make check-targets`) | 18 |
| Layers | Metal1 to TopMetal1 | routing and supply up to TopMetal1 | 18 |
| Scan | 8 balanced chains, full scan | 8 chains of 868 flops (`make check-targets`); shift through every chain passed on run 17's netlist (`make scan-shift`) | 17 |
| Memory BIST | through the TAP on the netlist | passed on run 17's netlist, clean, with a stuck bit and with shorted bits (`make bist-netlist`) | 17 |
| Reset | no control output unknown after reset | passed on run 17's netlist (`make reset-xcheck`) | 17 |
| Clock tree | at most 300 ps skew, 2.5 ns insertion (plan) | 302 ps and 1.697 ns at the slow corner, extracted (`make clock-check` on the routed database) | 18 |
| Clock trunks | twice minimum width to the last level (DR-10) | not met: 2,297 trunk segments at minimum width; the rule applied after routing (attempt 3) left 209 narrow segments and 38 router violations | 18 |
| Routing | no violation | detailed route with no violation at the router's own iteration limit (38 min at 10 threads, then five antenna rounds); sign-off's routing, DRC (kit deck, no waiver) and LVS pass | 18 |
| Global routing | no overflow | 68 overflowing edges, by the keep-out's north-east corner and between the chroma pairs; the detailed router routed round them | 18 |
| Power | about 76 mW expected (plan) | 111.8 mW on the workload, typical corner, extracted (sign-off's power; the plan is corrected) | 17 |
| IR drop | under 2% at 1.25 times peak power | run 18: sign-off's ir fails, VDD 2.41% against 1.6% at the workload; run 17: sign-off's ir passed, `make grid-check` at 1.25 x 112.2 mW: 1.725% on VDD, 1.717% on VSS | 17 |
| Electromigration | under 80% of 60% of the LEF limits at 1.25 times peak | Metal1 rails at 195.8% of the derated limit (fail); Metal5 73.7%, every other layer and via under 30% | 17 |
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

Each failing item of the whole sign-off run is in signoff/pending with its
figure. By class:

- The ECO stage's route session leaves 176 nets made by the repairs without
  wires (ODB-0232), even after a second incremental route of those nets, so
  the ECO database is not written. Timing, slew, capacitance and fanout on
  the routed layout wait for it. Before the ECO, sign-off read func setup
  -2.75 ns (341 endpoints), 620 slew pins at the slow corner (worst 6.1 ns on
  a net whose driver is far from its loads), 15 capacitance pins and 7 fanout
  pins (`clkbuf_0_jtag_tck` drives 16; the ECO splits it).
- Capture and shift: reset recovery from `rst_n` misses by 0.356 ns at 13
  output packer registers, since test mode takes the reset past its
  synchroniser and the ECO repairs only hold in the test modes.
- Antennas: one net after five rounds of the router's repair
  (`u_block_matcher.cache_work[1][129]`, ratio 231.75 on Metal2). The strict
  deck (`make antenna-strict`) found 799 gates over the ratio on run 17's
  unfinished route and has not run on run 18's GDS.
- The clock trunk rule (DR-10): three attempts are recorded (runs 13, 18 and
  the post-route rule of run 18); the best leaves 209 narrow segments.
- Clock skew 302 ps against the plan's 300 ps.
- Electromigration on the Metal1 rails at 195.8% of the derated limit (run
  17). The cause is current flowing east to west along the rails between
  straps at different voltages, worst beside straps cut for the clear bands;
  restoring the cut straps and adding Metal5 bars brought it to 139% in the
  solver, not under 80%.
- The release run from a clean checkout (`make signoff`) has not been made;
  the flow to GDS alone takes about three hours here.
- The two surviving mutants are argued equivalent in the verification plan,
  not proved.
