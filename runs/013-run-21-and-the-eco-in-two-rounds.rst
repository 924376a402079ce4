Run 21 and the ECO in two rounds
================================

Run 21 is the flow of commit 021a0a8 (the grid at the floorplan, as run 20)
from an empty build folder at 8 threads. The ECO stage then ran on its routed
database in two rounds, with the scripts of commit 56e79fe (those of commit
322e931, and the last round's route at full layer capacity). This record covers
what the ECO changed since run 18's, and why its result is still short of
timing closure.

The flow
--------

Run 21 repeated run 20 exactly: placed slow-corner WNS -0.259 ns (TNS
-4.323 ns), hold -0.410 ns, 50.8% utilisation, 102 overflowing global-route
edges, and the same detailed-route sequence (29,176 / 12,631 / 10,081 / 365 /
66 / 20 / 20 / 0 violations, then 16,568 / 2,007 / 1,652 / 488 / ... / 0
after the antenna diodes). On an unshared machine the flow took 1 h 45 min
from synthesis to the routed database, of which the detailed route was
1 h 30 min.

Repair sessions
---------------

Run 18's ECO legalised its new cells only in the route session, after every
repair, and its functional setup repair strung 21 ``rebuffer`` cells in
series. The sessions now work as follows:

- Every repair step is legalised at once, with the base database's cells at
  their own place locked and the partial placement blockages removed, and the
  nets that the step touched are estimated again before the next step.
- Setup is repaired by sizing, pin swaps and cloning first. Buffering is then
  allowed, any series of three or more new ``rebuffer`` cells is taken out by
  name, and the path is repaired again without buffering. The first round on
  run 21 made 178 rebuffer cells with a longest series of 41 and took 141 out.
- On the failing paths, a stage slower than 1 ns gets a larger driver or a
  buffer. A first try without this left an ``sg13g2_xnor2_1`` driving 0.19 pF
  at 2.42 ns on a gain unit path (-0.22 ns), under the 2.5 ns slew limit.
- The last setup pass sizes only. With buffer removal allowed it had taken the
  slew buffers out again.
- Clock nets over the fanout limit of 8 and slow clock leaves already driven
  by ``sg13g2_buf_8`` or larger are split by cloning their driver, so that no
  sink gains a stage. Run 18 put a new ``sg13g2_buf_8`` stage under the
  ``jtag_tck`` root. The split runs in a session of its own
  (``eco_split.tcl``), because the timer's parasitics estimator stopped the
  next repair with EST-0104 after nets were made in its session. The fillers
  are removed there before ``global_connect``; removing fillers with joined
  supply pins in a later session gave the same error.
- Signal nets over the fanout limit are split by location behind new
  ``sg13g2_buf_4`` cells, placed at the load nearest the group's centre. At
  the centre itself, a buffer for 14 SRAM pins landed on the macro and was
  legalised 85 um away.
- Each test mode sizes the drivers of nets over the slew limit too. Capture
  mode saw 24 slew pins where the functional session left one.

The south ends of the straps
----------------------------

``pdn_edges.tcl`` takes a strap's north end first, so the ten VDD and ten VSS
straps that span the core, crossing both inner rows, were joined to the north
bars only. The south bars then fed the core through the straps cut by the
inner rows, and the Metal1 rails beside the south inner row carried current
across to the crossing straps. ``grid_rails.tcl`` joins those ends in the
ECO's route session (40 shapes on run 21). A grid check on run 21's placed
database with the joins added in a copy gave:

======================  ===============  ===============
Figure                  As built         With the joins
======================  ===============  ===============
VDD drop                1.633%           1.500%
VSS drop                1.700%           1.517%
Metal1, worst           172.5%           138.5%
Metal5                  61.9%            40.3%
TopMetal1               27.6%            19.8%
======================  ===============  ===============

The Metal1 hot spot stays at (1226.9, 241.9) um, a VSS rail between a cut
strap and a crossing strap 146 um apart. OpenROAD's grid solver joins the
nodes under each cell's supply pin with 1 mOhm, so a row of cells reads as a
near short beside the rail and takes the strap-to-strap current; the drawn
rail span is 44.8 Ohm, the solver's 3.48 Ohm. The failure is therefore partly
a modelling artefact of the check, which we have not corrected. Metal5 bars
on the rails at the inner-row edges and wider straps there brought Metal1 to
106.4% in trials; both cost routing tracks and were left out.

The two rounds
--------------

Figures are the ECO's own timing (base extraction with sign-off's
capacitance scaling for untouched nets, Steiner estimates for touched nets
before routing; extraction of the whole database after routing):

=====================================  ===========  ===========  ===========
Point                                  Setup ns     Hold slow    Hold fast
=====================================  ===========  ===========  ===========
routed base, before the ECO            -2.803       -0.221       -0.160
round 1, end of the repair sessions    +0.103       +0.049       -0.030
round 1, after its incremental route   -1.739       -0.099       -0.185
round 2, end of the repair sessions    -0.239       +0.136       +0.051
round 2, after its incremental route   -1.641       +0.022       -0.063
round 2, routed at full capacity       -0.797       -0.005       +0.004
=====================================  ===========  ===========  ===========

Slew and capacitance pins: 634 and 8 before, 43 and 3 after round 1's
route, 3 and 1 after round 2's. Round 1 touched 913 instances and 1,828 nets
and routed 1,149 wires again; round 2 touched 249 instances, 689 nets and 527
wires. Both detailed routes ended with no violation and no antenna net.

Each round's repair sessions end near their target, and its incremental
route takes 1.4 to 1.8 ns away again. The cause is the route of the touched
nets, not the placement:

- After round 1, 37 nets that the ECO rerouted had grown by 200 um or more.
  ``u_output_packer.ring[4][58]`` went from 342 to 1,024 um with the same
  pins, and the clock net ``clknet_5_26_0_clk_regs`` to 1,406 um for a
  bounding box of 510 um.
- After round 2, the worst path (``u_block_matcher.block_half`` to
  ``window_row[14]``, -1.64 ns) runs through ``fanout11738``, whose net
  ``net11729`` had 889 um of wire after round 1 and 1,429 um after round 2,
  with the same eight loads: 0.35 pF at 2.21 ns of slew.
- The base route already has 70 nets longer than three times their bounding
  box plus 200 um; these are in the base extraction and the repairs see them.

The incremental global route fits the touched nets into what the base routes
leave in the crowded channels between the macro rows, and detours them. A
further round repairs the new detours and makes others, so the rounds do not
converge; we stopped at two.

The route session used the base route's capacity adjustments (0.3 on Metal2,
0.2 on Metal3, 0.1 on Metal5 and TopMetal1, 0.05 on Metal4). We routed round
2's repaired database again with no adjustment (a trial at 4 threads): the
detailed route again reached no violation and no antenna net, and setup came
to -0.797 ns (TNS -13.9 ns against -38.5 ns), with hold at -0.005 ns and
+0.004 ns, 6 slew pins and no capacitance pin. The last round now routes so
(``ECO_LAST_ROUND``), and that database is the final one. The first round,
with four times as many changes, was not tried at full capacity. The next
attempt should try it there too, or route the repaired database in full, and
judge the result at global route with parasitics from the guides before the
detailed route.

Own checks and views on the final database
------------------------------------------

==========================  =====================================================
Check                       Result
==========================  =====================================================
``make scan-shift``         PASS, 8 chains of 868 flops, 1,832 shift cycles
``make reset-xcheck``       PASS
``make bist-netlist``       PASS (clean, stuck bit, shorted bits)
``make check-targets``      PASS
``make clock-check``        FAIL: skew 298 ps (limit 300) and insertion 1.697 ns
                            (limit 2.5 ns) pass; 2,841 trunk segments under
                            twice the minimum width (DR-10)
``make grid-check``         FAIL: drop 1.600% VDD, 1.492% VSS at 1.25 x
                            114.10 mW (limit 2%); Metal1 rails at 139.7% of the
                            derated limit at (1226.9, 241.9) um, Metal5 48.8%,
                            every other layer and via under 31%
``make antenna-strict``     FAIL: 33 Ant.b markers, Metal3 to TopMetal2 (16 min);
                            not analysed
``make views``              built in 3 min 20 s from ``eco/6_final.odb``
``make views-check``        PASS; OpenSTA on the views reads clk setup -0.797 ns
                            and hold -0.005 ns at the slow corner, as sign-off
                            does
==========================  =====================================================

The clock check's skew and insertion disagree with timing on the flow's final
SPEF (OpenSTA on the views: 1,014 ps and 3.209 ns), and sign-off's worst paths
show clock arrivals of 2.5 to 2.7 ns at the slow corner. The check extracts
with the platform's rules and reads the flow's SDC, where sign-off uses the
kit's rules and scales the capacitance. We have not found the cause, so the
pass of those two items stands unconfirmed.

Whole sign-off
--------------

``signoff run signoff/boonville_shp.toml -j 8 --record --out
build/signoff/whole`` on the final database, 45 min 36 s (DRC 2,715 s), figures
in ``runs/signoff.csv``: SIGNOFF OPEN, 27 passed. DRC (kit deck, no waiver),
LVS, routing, antenna, IR (VDD 1.28%, VSS 1.19% against 1.6%), grid, power
(114.1 mW), equivalence, gate-level simulation, bench, coverage, mutants,
faults and goals pass. Open, all in pending:

- slack: func setup -0.797 ns at the slow corner on 69 endpoints (TNS
  -13.9 ns), hold -0.005 ns at the slow corner on one SRAM data pin, and
  recovery from ``rst_n`` -0.100 ns in capture and shift;
- electrical: 6 slew pins at SRAM inputs at the slow corner, worst
  ``A_BIST_ADDR[3]`` of ``chroma_h1_1`` at 0.632 ns against 0.595 ns;
- clocks: slew at the typical corner 187.6 ps at 3 register clock pins
  against 150 ps.

An earlier whole run on the round-2 database routed with the capacity
adjustments was stopped in its DRC when the full-capacity route replaced
that database; until then it had passed LVS, routing, antenna and IR (1.28%,
1.19%), with setup at -1.641 ns.
