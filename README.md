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

The picture is run 17 after detailed routing and fill (cell and macro
outlines, the TopMetal1 grid with its edge bars and tap pins, TopMetal1
signal wires across the inner macro rows, and the keep-out at the south-west
corner). It is drawn by scripts/layout_picture.py from the final DEF.

**The block is not signed off.** Run 17 (flow of commit fdadfc4, with the derived
outline) has been placed, given its tree, routed, filled and streamed, and a
whole `signoff run` has been made on it. The detailed route was stopped after
its fifth iteration with about 9,900 violations left, so routing, LVS, DRC,
antennas and timing fail. Every failing item is listed in signoff/pending,
and the open items are at the end of this file.

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at slow, 1.08 V, 125 C | 7.5 ns, placed WNS within 5% (-0.375 ns) | placed WNS -0.190 ns; +0.006 ns after the tree and its repair (flow SDC, placement parasitics); sign-off on the routed layout: setup WNS -1.67 ns, 341 endpoints (fail, no ECO yet) | 17 |
| Hold | no violation after repair | met with a 50 ps margin after the tree with 309 hold buffers; sign-off on the routed layout: -0.14 ns at SRAM A_DIN in func, -1.09 ns on the configuration transfer in capture and shift (fail) | 17 |
| Throughput | 2,048 cycles a tile | 2,048 (`FIGURE tile_cycles` of `test=workload`) | bench |
| Function | bench passes, 90% coverage, mutant bars | sign-off's bench, coverage and mutants pass; both mutant survivors argued equivalent in the verification plan | 17 |
| Netlist | equal to the RTL | sign-off's size, structure, crossings, equiv, rtl and gatesim pass on the final netlist | 17 |
| Size | about 32,000 cells | 50,535 placed cells without buffers, 90,050 synthesised cells with ABC's buffers | 17 |
| Outline | twice as wide as tall, 52% utilisation | core 2,993 x 1,501 um, die 3,243 x 1,622 um, derived at RTL freeze; 50.8% placed | 17 |
| Keep-out | 250 x 250 um at the south-west corner | no cell, pin or wire; placement and routing blockage on every layer (`make check-targets`) | 17 |
| Pin edges | stream in west, out east, ring and TAP north | as specified (`make check-targets`) | 17 |
| Layers | Metal1 to TopMetal1 | routing and supply up to TopMetal1 | 17 |
| Scan | 8 balanced chains, full scan | 8 chains of 868 flops; shift through every chain passes on the final netlist (`make scan-shift`) | 17 |
| Memory BIST | through the TAP on the netlist | passes on the final netlist, clean, with a stuck bit and with shorted bits (`make bist-netlist`) | 17 |
| Reset | no control output unknown after reset | passes on the final netlist (`make reset-xcheck`) | 17 |
| Clock tree | at most 300 ps skew, 2.5 ns insertion (plan) | 408 ps and 1.71 ns at the slow corner, extracted (`make clock-check` on the final database); skew fails | 17 |
| Clock trunks | twice minimum width to the last level (DR-10) | not met: 2,323 trunk segments at minimum width, since the router does not finish with a width or spacing rule on the trunks | 17 |
| Global routing | no overflow | 21 overflows on Metal3 and Metal5 over the chroma pairs, five congestion iterations | 17 |
| Power | about 76 mW expected (plan) | 111.8 mW on the workload, typical corner, extracted (sign-off's power) | 17 |
| IR drop | under 2% at 1.25 times peak power | sign-off's ir passes; `make grid-check` at 1.25 x 111.8 mW, fed at the five taps: 1.72% on VDD, 1.71% on VSS | 17 |
| Electromigration | under 80% of 60% of the LEF limits at 1.25 times peak | Metal1 rails at 195% of the derated limit (fail); Metal5 73%, every other layer and via under 30% | 17 |
| BIST power (DR-8) | below the workload's | 112.2 mW in half 0's March window against 111.8 mW (ratio 1.004, fail); within the grid's 1.25 x load | 17 |

Run numbers refer to the run table in runs/. The grid check ran on the tree
database of run 17 with the final power table, since OpenROAD's
`write_pg_spice` stops with `map::at` on the routed one. This is a flat block,
so flat timing across a hierarchy does not apply.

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
| `make scan-shift`, `make bist-netlist`, `make reset-xcheck` | netlist simulations (`NETLIST=`) |
| `make clock-check`, `make grid-check` | skew, insertion and trunk widths; drop and electromigration |
| `make antenna-strict` | the kit's antenna deck with diodes counted per layer, on the final GDS |
| `make signoff` | the whole flow to GDS and the whole sign-off run |

Test command (what CI runs): `make ci`.

## Open items

Each failing item of the whole sign-off run is in signoff/pending with its
figure. By class:

- Detailed routing was stopped after five iterations (9,915 violations, run
  17), because each iteration removed only 3 to 6% of those left. Routing,
  LVS (108 shorts) and DRC fail on it. Most of what is left is signal wire
  against the macro grid's Metal4 and Metal5 straps and the TopMetal1 straps
  along the inner rows.
- The post-route antenna repair did not run: 332 nets over the ratio, up to
  454 on Metal3. The strict antenna deck (`make antenna-strict`) has not run
  on this GDS.
- The ECO stage (`flow/eco.tcl`, `make eco`) is written but has run only in
  part, on a global-route database. Slew (451 pins at the slow corner),
  capacitance, fanout, setup and hold on the routed layout wait for it.
- Hold in capture and shift on the configuration transfer registers, which
  cross from `ring_clk` to `clk` and are timed as one clock in the test
  modes.
- Clock skew 408 ps against the plan's 300 ps; clock slew at five chroma
  capture registers (282 ps at the typical corner).
- The clock trunk rule (DR-10) is not applied, since the router does not
  finish with it (run 13).
- Electromigration on the Metal1 rails at 195% of the derated limit.
- The workload draws 111.8 mW against the plan's 76 mW, and the BIST window
  1.004 times that.
- The flow SDC times `scan_en` at the functional clock, stricter than any mode.
- The two surviving mutants are argued equivalent in the verification plan,
  not proved.
