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

The picture is run 34's final database (the layout of the current RTL, below):
macros by instance, standard cells as a density shade, the TopMetal1 supply
grid (the Metal5 bars are not drawn), the pin edges by interface and the
keep-out at the south-west corner. It is drawn by scripts/layout_picture.py
from the final variant's DEF.

**Not signed off.** The specification signs the block off when sign-off
gives SIGNOFF PASS and the project's own checks pass. On the layout of the
current RTL (run 34 in the run table, runs/021) sign-off gives SIGNOFF PASS
with 29 checks passing, and every own check passes but one: the clock
tree's skew, insertion and trunk widths miss the plan's figures (`make
clock-check`). Run 32 built the block from a clean checkout with an empty
build folder at 12 threads: synthesis, placement, tree and route with no
router violation (3 h 23 min), and the ECO stage in four rounds, each routed
incrementally with no router violation and no antenna net left (6 h 33 min
in all; runs/020). Run 34 went on in the same checkout and build with the
tie sharing stage (`make final`, 17 min with the finishing steps): 1,409 of
the 6,310 single-load tie-high cells on standard-cell pins were removed and
their loads joined to a tie within 10 um, routed again with no router
violation and no antenna net, which brought the final database's
utilisation from 53.05% to 52.8%. Then `make signoff NUM_CORES=12`: the
hand-off views, the whole `signoff run -j 12 --record --out
build/signoff/whole` (figures in runs/signoff.csv) and the own checks.
Setup closes with +0.026 ns at the slow corner and hold with +0.049 ns at
the fast corner in every mode; DRC (kit deck, no waiver), LVS, antennas,
drop, the strict antenna deck, electromigration and the floorplan and scan
targets pass. `signoff run --release` on the same checkout afterwards gives
SIGNOFF PASS with 30 checks (37 min): the record check finds the figures
within 2% of runs/signoff.csv, and the four fault entries are caught, the
three layout ones on run 32's placed database and run 34's final netlist.

Run 34 is five invocations of make in one checkout, at four commits: `make
signoff` at 0127220 (to the routed database), 3c92676 (ECO rounds 1 and 2)
and 7f5c6a5 (ECO rounds 3 and 4), then `make final` and `make signoff` at
c225cc5 (tie sharing and sign-off); no source of a finished stage changed
between them. It is therefore not release 1.1, which is one `make
signoff` at one commit from a clean checkout (Open items).

Release 1.0 (below) is the last release. Its RTL can start a BIST under an
input packet: a packet whose first beat is offered in the BIST's first
pending cycle is taken while the BIST runs, and its tile comes out with the
BIST's background in place of its data. The loader now counts a beat
accepted in the current cycle as busy, and the bench's `bist` run offers a
first beat at every clk offset from 0 to 6 cycles after the request
(runs/020).

## Targets

Figures are from run 34 in the run table (the layout of the current RTL: run 32's clean checkout and ECO in four rounds, then the tie sharing stage and the whole sign-off recorded in runs/signoff.csv) unless the run column says otherwise; placement, tree and route figures are run 32's, the same databases.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at slow, 1.08 V, 125 C | 7.5 ns, placed WNS within 5% (-0.375 ns) | placed WNS -0.184 ns; sign-off on the final database: setup +0.026 ns in func and +0.323 ns in capture and shift (recovery from rst_n) at the slow corner (before the ECO: -1.616 ns, the ECO's own extraction) | 32, 34 |
| Hold | no violation after repair | sign-off on the final database: +0.049 ns at the fast corner in every mode; +0.151 ns (func) and +0.116 ns (capture, shift) at the slow corner | 34 |
| Throughput | 2,048 cycles a tile | 2,048 (`FIGURE tile_cycles` of `test=workload`) | 34 |
| Function | bench passes, 90% coverage, mutant bars | sign-off's bench (17 of 17 items, with the `bist` run's first-beat sweep), coverage and mutants pass on the mended RTL; the two surviving mutants are proven equivalent by `make mutant-proofs` (sby, in CI; survivor 90 in func mode only). The sweep fails on release 1.0's RTL (runs/020) | 34, CI |
| Netlist | equal to the RTL | sign-off's size, structure, crossings, equiv and gatesim pass on the final netlist | 34 |
| Size | about 32,000 cells | 42,490 cells without buffers and ties (sign-off's size check), 90,220 synthesised cells with ABC's buffers, 66,788 cells in the final database besides fill (61,476 and 5,312 antenna diodes) | 34 |
| Outline | twice as wide as tall, 52% utilisation | core 2,993 x 1,501 um, die 3,243 x 1,622 um, derived at RTL freeze; 50.9% placed (open in signoff/pending), 52.0% after the tree, 52.6% routed, 53.05% after the ECO, 52.8% on the final database after tie sharing (`make check-targets`: pass) | 32, 34 |
| Keep-out | 250 x 250 um at the south-west corner | no cell, pin or wire on the placed and tree databases (run 32) and the final database (run 34); blockage on every layer (`make check-targets`) | 32, 34 |
| Pin edges | stream in west, out east, ring and TAP north | as specified on the placed, tree and final databases (`make check-targets`) and in the LEF view (`make views-check`) | 32, 34 |
| Layers | Metal1 to TopMetal1 | routing and supply up to TopMetal1 (sign-off's routing: no net above TopMetal1) | 34 |
| Scan | 8 balanced chains, full scan | 8 chains of 868 flops on the placed, tree and final databases (`make check-targets`); shift through every chain passed on the final netlist (`make scan-shift`) | 32, 34 |
| Memory BIST | through the TAP on the netlist | passed on the final netlist, clean, with a stuck bit and with shorted bits (`make bist-netlist`) | 34 |
| Reset | no control output unknown after reset | passed on the final netlist (`make reset-xcheck`) | 34 |
| Clock slew | sign-off's clock checks | pass; 112.37 ps at the typical corner against 150 ps | 34 |
| Clock tree | at most 300 ps skew, 2.5 ns insertion (plan) | not met: `make clock-check`, with the clocks timed on the extracted wires, reads 998 ps and 3.391 ns at the slow corner (release 1.0: 1,116 ps and 3.312 ns). Timing closes with this tree; the plan keeps the figures as an aim (runs/014). The designed tree top (`CLOCK_TOP=1`, in trial), routed and extracted before any ECO: 555 ps (fail) and 2.442 ns (pass); after one ECO round with the local trees balanced on the extracted wires: 856 ps and 2.353 ns (run 24e, worse; runs/017) | 34, 24, 24e |
| Clock trunks | twice minimum width to the last level (DR-10) | not met: 3,474 trunk segments at minimum width (release 1.0: 2,974); the rule applied after routing (attempt 3, run 18) left 209 narrow segments and 38 router violations; the designed tree top with the rule kept through routing (run 24, in trial) leaves 58 narrow Metal2 segments of 5,932, none from the pin to level 3 | 34, 24 |
| Routing | no violation | base route with no violation; all four ECO routes and the tie sharing route with no violation and no antenna net left; sign-off's routing, antenna, LVS and DRC (kit deck, no waiver) pass | 32, 34 |
| Antennas (strict deck) | below the kit's ratio limit | sign-off's antenna check and the router's pass; the stricter copy of the kit's deck (`make antenna-strict`) passes on the final GDS, with the ECO's repair at the metal layers' cumulative limit lowered by 40%. On release 1.0's GDS it found 7 gate polygons in three cells at cumulative ratios of 200.03 to 200.80 against 200 | 34, 22 |
| Global routing | no overflow | 408 overflowing edges, between the chroma pairs and east of them and by the keep-out's north-east corner; the detailed router routed round them (run 31: 117; the increase is not traced) | 32 |
| Power | about 76 mW expected (plan) | 116.32 mW on the workload, typical corner, extracted (sign-off's power table; the plan is corrected) | 34 |
| IR drop | under 2% at 1.25 times peak power | sign-off's ir passes: VDD 1.315%, VSS 1.198% against 1.6% at the workload; `make grid-check` at 1.25 x 116.32 mW with the rails as drawn: 1.732% VDD, 1.597% VSS | 34 |
| Electromigration | under 80% of 60% of the LEF limits at 1.25 times peak | `make grid-check` at 1.25 x 116.32 mW, rails as drawn: Metal1 63.8% of the derated limit (156.9% in the solver's model, which ties each cell's supply pin nodes together), Metal5 49.8%, TopMetal1 23.3%, every via under 31%; pass. Release 1.0: Metal1 rails at 138.9% in the solver's model (fail) | 34, 22 |
| BIST power (DR-8) | below the workload's | 113.20 mW in half 0's March window on run 23's final netlist (`make bist-netlist` with `--activity`, `grid_check.py power`) against release 1.0's workload of 114.15 mW: ratio 0.992, `grid_check.py compare` PASS (run 17: 112.2 mW); the grid check is sized on the larger (run 34: the workload's 116.32 mW) | 23, 34 |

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
| scripts/ | the project's own checks, the layout picture, a timing trace aid (`tns_by_unit.tcl`, failing endpoints grouped by unit) and area recovery trials (`area_recovery_trial.tcl` without a route, `area_recovery_round_trial.sh` as an ECO round), committed at 41c421b (run 33 ran copies made before that commit, runs/020); they read the ECO variant's last round, which the tie sharing stage leaves as it is; these are not checks and are not in the flow |
| signoff/ | sign-off configuration, the specification's limits, pending items |
| runs/ | run table and records |

## Tools

The project needs the `signoff` command (the sign-off), OpenROAD-flow-scripts
with OpenROAD and Yosys, Verilator, Icarus Verilog, KLayout, and Python 3 with
NumPy, all as installed on the build machine, and the IHP SG13G2 PDK in
`$PDK_ROOT`. The grid check also needs SciPy (`python3 -m pip install
scipy`), for its sparse solve of the rails as drawn.

## Use

| Command | What it does |
|---|---|
| `make cases` | regenerate tests/cases from the model |
| `make bench` | sign-off's design and bench checks on the RTL |
| `make place` | synthesis, floorplan and placement into build/flow |
| `make early` | `signoff run --early` on the placed database |
| `make check-targets` | the floorplan and scan targets, utilisation held and chains required, on the placed database (`TARGET_DB=` for another; `make signoff` gives the final one); a failing target listed in signoff/pending reads OPEN (row `check-targets`, reason starting `TARGET, STAGE database:`); a listed target that passes, a row naming no target, or an open item on the final database's utilisation fails |
| `make gds` | the flow to the routed database, the ECO stage, the tie sharing stage (`make final`) and GDS |
| `make views`, `make views-check` | the hand-off views from the final database, and their read-back test |
| `make scan-shift`, `make bist-netlist`, `make reset-xcheck` | netlist simulations (`NETLIST=`) |
| `make mutant-proofs` | formal equivalence of the two surviving mutants with the RTL, and three miters that must fail |
| `make clock-check`, `make grid-check` | skew, insertion and trunk widths; drop and electromigration |
| `make antenna-strict` | the kit's antenna deck with diodes counted per layer, on the final GDS |
| `make signoff` | the whole flow to GDS with the ECO, the views, the whole sign-off run (into build/signoff/whole) and the own checks |

Test command (what CI runs): `make ci`.

## Open items

On run 34, as on release 1.0, the whole sign-off passes. What is open,
each item listed in signoff/pending under a key of its own (the
electromigration and strict antenna items fail on release 1.0 and pass on
runs 32 and 34):

- Placed utilisation reads 50.9% against 52% within a point (run 32,
  `check-targets` row in signoff/pending); the plan defines utilisation with
  the cells after the tree and repair. The final database reads 52.8% (run
  34).
- Clock tree skew and insertion (`make clock-check`): 998 ps and 3.391 ns
  at the slow corner on run 34 (release 1.0: 1,116 ps and 3.312 ns) against
  the plan's 300 ps and 2.5 ns. The tree has 13 to
  15 levels of `sg13g2_buf_8` from the port, with chains of buffers where the
  tree builder covered distance. Sign-off's slack, port skew and clock slew
  pass with it, so closure does not need the plan's figures; the plan keeps
  them as the aim of a designed tree top.
- The clock trunk rule (DR-10): three attempts are recorded (runs 13, 18 and
  the post-route rule of run 18); the best leaves 209 narrow segments; run
  34's final database has 3,474 (release 1.0: 2,974).
  A designed tree top (`CLOCK_TOP=1`) gave 140 ps and 2.344 ns at the tree
  stage on the placement estimate and kept the trunk rule on 589 of 603
  nets at global route (run 24). Routed to the end and extracted, before any
  ECO, it reads 555 ps and 2.442 ns, and 58 narrow trunk segments (Metal2
  jogs on short tap and delay-chain nets), against the stock tree's 927 ps,
  3.114 ns and 2,804 (run 23). Its local trees' first level drove 16 or 17
  loads; those nets are now split by driver clones after the tree (run 26:
  none over 8, 147 ps and 2.417 ns on the placement estimate). The 555 ps
  are the trunk's east-west split on the routed wires (the east level-1 net
  runs 1,663 um round the chroma column), which neither the placement nor
  the global-route estimate shows; the ECO now balances the local trees on
  the extracted wires (runs/017, DR-29), but on run 24's route after one ECO
  round (run 24e) it read 856 ps, 2.353 ns and 976 narrow segments: the
  trunk changed in the ECO (its clock split and route; the east detour
  gone, new split nets without the rule), and the delay sat on the wrong
  half. The 58 narrow
  segments are all Metal2 pin access of at most 2.36 um on short nets.
  Routing the trunk nets before the signal nets is not done (DR-27).
- Electromigration (`make grid-check`): release 1.0 fails on the Metal1
  rails, 138.9% in the solver's model. With the grid additions at the
  floorplan and the rails judged as drawn, run 23 passes after its third ECO
  round (Metal1 72.3%). On run 28's final database with sign-off's power
  table (114.14 mW) it passes: Metal1 77.9% of the derated limit as drawn
  (119.8% in the solver's model), Metal5 49.3%, drop 1.709% VDD and 1.562%
  VSS (runs/018). Runs 32 and 34 pass it with their sign-off's power
  tables (Metal1 63.8% as drawn); no release has passed it yet.
- The strict antenna deck (`make antenna-strict`) on the release GDS: 7
  gate polygons in three cells at cumulative ratios of 200.03 to 200.80
  against 200; sign-off's and the router's antenna checks pass. The cause is
  found (runs/016): the router repairs to just under its cumulative limit,
  the deck counts an SRAM's own wires from pin to gate, and `repair_antennas
  -ratio_margin` scales only the partial ratio, which the kit sets on vias
  alone. The ECO now lowers the metal layers' cumulative limit by 40% for its
  repair. Run 23's last ECO round routed again that way passed the deck (run
  23a), but the margin rounds took 2 h 40 min of routing at 3 threads there,
  and run 23a's own timing after them read -0.116 ns of fast hold and 15
  slew pins, since nothing repaired after the margin in that round. Runs 28,
  32 and 34 pass the deck on their final GDS (runs/018, runs/020,
  runs/021); no release has passed it yet.
- The base route loses the placed slack in its wires alone (run 23: -0.04 ns
  on Steiner estimates, -3.05 ns extracted), through weak drivers on
  detoured nets; repair after global route is skipped while overflow is
  left. Not yet fixed (runs/015). Moving the chroma gaps made the overflow
  worse, 441 edges against 117 (run 27, runs/016). The flow now repairs on
  the global routes with the overflow left (`GRT_REPAIR=1`, the default
  since run 29): on run 28's tree database the routed and extracted
  functional setup reads -2.003 ns (TNS -95.5 ns, 227 slew pins) against
  -3.054 ns (TNS -226.7 ns, 628); the rest of the loss lies between the
  global and the detailed route, on the block matcher's `window_row`
  paths. Run 32 ran with it: -1.616 ns (TNS -275.46 ns) after its route,
  closed by the ECO to +0.027 ns (runs/020).
- Release 1.1 (one `make signoff` at one commit from a clean checkout) has
  not been made. Run 34 carries the mended loader and passes sign-off, but
  ran as four invocations at four commits (above). The whole run takes
  longer than one working session (runs 32 and 34 at 12 threads: 3 h 23 min
  to the routed database, 6 h 33 min of ECO rounds, 17 min of tie sharing
  and finishing, about 65 min of views and sign-off); a second `make
  signoff` in the same checkout keeps every finished stage and ECO round and
  goes on. Run 35, a clean checkout of a3e2ff6 from 01:07 UTC, reproduced
  run 32's netlist, placement and tree bit for bit and was in its detailed
  route when this was written (runs/021).
- The tie sharing stage (flow/tie_share.tcl) repeats eco_route.tcl's guide
  writer, incremental window and antenna repair loops, since moving them
  into one file that both read would change the ECO's content hash and
  redo all four rounds. The final utilisation has 0.18 points of margin;
  the ECO still adds about 1 point over the routed database.
- The release run's checkout was moved twice between its steps (see Release
  1.0), and the ECO trials that chose the four rounds ran by hand at 4 to 6
  threads with the scripts of their time (runs/014).

## Since release 1.0

The RTL, flow and checks differ from release 1.0's in these ways (records in
runs/015 to runs/020):

- The loader counts a beat accepted in the current cycle as busy, so a BIST
  cannot start under a packet's first beat, and the bench's `bist` run
  sweeps a first beat across the BIST's start.
- After the ECO, a tie sharing stage (`make final`, flow/tie_share.tcl)
  joins the loads of nearby tie-high cells and routes the changes; the
  finishing steps, the views, the own checks and sign-off read its variant
  (`final`).
- The floorplan lays grid additions: the south joins of the straps that span
  the core, and a Metal5 VSS bar outside the outer edge of each inner row.
- The global-route step repairs timing with the overflow left
  (`GRT_REPAIR=1`).
- The ECO counts pins within 10% of a slew or capacitance limit as
  violating, splits the loads of a largest buffer instead of weakening it,
  swaps the weak buffers that `repair_design` adds for `sg13g2_buf_4`,
  repairs the test modes to a 0.3 ns margin and times them after each
  route, repairs antennas after each route with the metal layers'
  cumulative limit lowered by 40%, and starts again at the round it stopped
  in.
- `make signoff` runs the own checks beside the whole sign-off run
  (grid-check after it, since it reads sign-off's power table), with
  antenna-strict among them and check-targets on the final database.
  check-targets holds utilisation and requires the scan chains; its open
  items stand in signoff/pending under the key `check-targets`.
- The grid check judges the rails at their drawn resistance, since the
  solver ties every cell's supply pin nodes together by 1 mOhm.
- The two surviving mutants are proven equivalent (`make mutant-proofs`, in
  CI).
- A designed clock tree top is in trial behind `CLOCK_TOP=1` (plan, Clock
  tree; design review DR-26 to DR-34). It is not the default.

## Release 1.0

Release 1.0 is commit 139340d. The release run started from a clean checkout
of commit 4dffadf in a new worktree with an empty build folder and ran
`make route` (96 min 19 s; the routed database is bit for bit run 21's); the
checkout was moved to commit 2feed94 (ECO scripts) for `make gds` (the ECO
in four rounds and the finishing steps, 96 min 34 s, no earlier stage redone)
and to commit 139340d (signoff/pending) for `make signoff` (views, the whole
sign-off with `--record` and the own checks, 56 min 17 s). The whole
sign-off gave SIGNOFF PASS with 30 checks passing, and `signoff run
--release` on the same checkout afterwards SIGNOFF PASS with 31 (20 min); the
own checks gave check-targets (on the placed database, with utilisation
reported only and chains not required, as the target then ran),
scan-shift, reset-xcheck, bist-netlist and views-check PASS,
clock-check and grid-check FAIL as listed above; `make antenna-strict` on
the release GDS afterwards FAIL (the 7 gate polygons above). Release 1.0's
figures are in runs/014; runs/signoff.csv now holds run 34's. The release
contains the RTL, the flow and ECO scripts, constraints, sign-off
configuration and the own checks; `make signoff` at commit 139340d rebuilds
its GDS, views and figures from them. Record: runs/014.
