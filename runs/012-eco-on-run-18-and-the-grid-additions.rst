The ECO on run 18 and the grid additions
========================================

Run 18 (flow of commit 3f66fe1) is routed with no router violation. Its
whole sign-off before the ECO failed on IR drop (VDD 2.41% against 1.6%) and
left timing, slew, capacitance, fanout, clock slew and one antenna net to the
ECO stage, whose route session had left 176 new nets without wires. This
record covers the ECO's repair and the grid, run on run 18's routed database
(ECO scripts of commits 2c8b67c to 306aa78), and run 20, the same flow with
the grid fixed at the floorplan.

New nets without guides
-----------------------

The repair sessions write their nets to the database and the route session
opens an incremental global route on it. The router takes every net as it
finds it at ``-start_incremental``: a new net then has no route, one whose
pins changed keeps its old guides, and neither is routed again, since no pin
moved inside the incremental window. The detailed router routes only nets
with guides. A test on run 18's shift database (``global_route -end_incremental``
after each variant, nets without guides counted):

=====================================================  ========  =======
Variant                                                Before    After
=====================================================  ========  =======
one pin of each net joined again inside the window     607       607
all pins taken off before the window, joined inside    607       0
the same, with the base guides read first              607       0
=====================================================  ========  =======

``flow/eco_route.tcl`` now takes the pins of every changed net off before
``-start_incremental`` and joins them inside it, after reading the base
guides so that the unchanged routes count as used capacity.

IR drop: the straps over the north macro row had no jumpers
-------------------------------------------------------------

The drop map of run 18's VDD (sign-off's solver script on run 18's final
database, mean drop in 200 x 200 um cells) showed the whole core west of
``gain_h0`` at 20 to 24 mV, fed almost only from the south. The current on the
TopMetal1 straps at y = 1,450 um (between the north inner row and the north
outer row) was under 1 mA on every strap from x = 537 to 1,737 um, against 5 to
8 mA east of it. The cause is in ``flow/pdn_edges.tcl``: it joins a strap to
its edge bar when the strap ends within 20 um of the core edge, and pdngen
trims a strap over an outer-row macro at the macro grid's last Metal5 pair,
which lies 30.3 um from the north edge (R0 macros) and 13.5 um from the south
edge (MX). The ten VDD straps over ``luma_h0_r0``, ``luma_h0_r1`` and
``gain_h0`` therefore had no jumpers to the north bar. VSS was not affected
in the same way (its straps run into the inner bar).

The plan's grid also has Metal5 straps across the rows, which pdn.tcl dropped
when straps tied to the rails blocked routing. Bars tied only to the
TopMetal1 straps of their own net need no via stack: ``flow/grid_bars.tcl``
lays 4 um bars on a rail of their net every 100 um a net, so that they pass
the other net's straps between its via stacks, stopped 7 um short of every
macro and of the keep-out, with extra TopVia1 cuts at each crossing.

What-ifs with sign-off's own solver script on run 18's final database, shapes
added in a scratch copy, signal wires not moved:

=================================================  ==========  ===========
Grid                                               VDD worst   VDD mean
=================================================  ==========  ===========
run 18 as built                                    2.41%       20.6 mV
Metal5 bars (21 VDD, 15 VSS)                       2.08%       18.4 mV
north jumpers (10 VDD straps)                      1.39%       13.1 mV
both                                               1.30%       12.3 mV
=================================================  ==========  ===========

``scripts/grid_check.py`` on the "both" copy at 1.25 times the workload's
instance powers read 1.625% on VDD and 1.633% on VSS (limit 2%), Metal5 at
50.8% of the derated limit and Metal1 at 158.7% (fail; 195.8% on run 17), the
worst Metal1 place at (1226.9, 241.9) um between the south inner-row macros.

Both additions went into the ECO's route session, since the routed database
has signal wires on those layers: 66 shapes, and 582 signal nets with a
Metal5 or TopMetal1 shape within 0.6 um of one lost their wires and were
routed again.

The ECO's repairs
-----------------

The functional session (base extraction with sign-off's capacitance scale):

==========================================  ==========  =========
                                            Before      After
==========================================  ==========  =========
slow setup WNS (ns)                         -2.753      +0.103
slow hold WNS (ns)                          -0.197      +0.177
fast hold WNS (ns)                          -0.129      +0.051
slew pins, slow corner                      620         0
capacitance pins                            15          0
==========================================  ==========  =========

Setup was repaired to a margin of 0.1 ns (run 18's first ECO stopped at
0.000). repair_design left 124 slew pins that it judged by Steiner trees
shorter than their routes; the drivers were sized up where their family has a
larger cell (21) and given a buffer where it has none (52, nearly all
``sg13g2_o21ai_1``). Sixteen clock leaf buffers with a clock pin over 0.17 ns
at the slow corner became ``sg13g2_buf_16``; 17 pins stayed over it, on leaves
already at the largest buffer. In capture mode, setup repair took the
``rst_n`` recovery path from -0.356 to +0.380 ns and hold repair with one
delay cell took hold from -0.646 to +0.177 ns; shift needed no change.

Legalisation moved cells far
----------------------------

The first complete route session routed to no violation and no antenna net,
but its own timing after extraction read -8.784 ns: a new buffer for
``luma_h0_r1``'s BIST data had been legalised 255 um from its loads (from the
macro's pin edge to below the north inner row), and a resized NOR gate of
the BIST compare 189 um away. The detailed placer takes the partial
placement blockages (pin strips at 40%, channel middles at 50%, inner-row
gaps at 30%) as hard, and next to the macros little else is left. Tests on
the shift database, cells moved by ``detailed_placement``:

=================================================  ========  =========  ======
Variant                                            > 20 um   > 100 um   worst
=================================================  ========  =========  ======
unchanged cells locked (as run)                    237       62         255 um
nothing locked                                     610       94         192 um
cells within 15 um of a change free                481       103        189 um
the same, diodes and tie cells locked              369       92         248 um
partial blockages removed, unchanged cells locked  79        0          45 um
=================================================  ========  =========  ======

The route session now removes the partial blockages before legalising. That
session also wrote an empty supply wire (no VSS strap needed a jumper), which
the DEF carries as a bare ``ROUTED`` and the GDS merge could not read; empty
wires are now removed.

The ECO database
----------------

The route session (by hand with the committed scripts of commit 306aa78, on
the repair sessions' database of the same scripts, 10 threads; the content
hash that ``make`` keeps for the stage was then written for those files):
66 grid shapes added, 846 new, resized or moved instances, 2,177 nets
touched and 1,515 wires taken out; the incremental global route took about
15 minutes on one thread, the detailed route reached no violation, and the
antenna loop ended with no net. Its own timing after extraction:

==========================================  ==========
                                            After
==========================================  ==========
slow setup WNS (ns)                         -2.521
slow setup TNS (ns)                         -91.02
slow hold WNS (ns)                          -0.173
fast hold WNS (ns)                          -0.213
slew pins, slow corner                      127
capacitance pins                            17
==========================================  ==========

The worst path, from ``u_gain_unit.weight[4]`` to ``u_gain_unit.weighted[1][7]``,
runs through 21 ``rebuffer`` cells (``sg13g2_buf_1``) in series, 3.5 ns in all.
The functional setup repair made them: they are in the functional session's
database, stacked at one spot, and legalisation spread them over about 50 um
up and down. This is the case that ``signoff help closing`` describes
(repair_timing strings rebuffer cells on a side path); the next pass takes
such chains out after the setup repair and legalises inside the repair
session, so that the repair sees the legal places.

Own checks on the ECO database
------------------------------

==========================  =====================================================
Check                       Result
==========================  =====================================================
``make scan-shift``         PASS, 8 chains of 868 flops, 1,832 shift cycles
``make reset-xcheck``       PASS
``make bist-netlist``       PASS (clean, stuck bit, shorted bits)
``make clock-check``        FAIL: skew 295 ps (limit 300), insertion 1.697 ns
                            (limit 2.5 ns) pass; 2,406 trunk segments under
                            twice the minimum width (DR-10)
``make grid-check``         FAIL: drop 1.633% VDD, 1.642% VSS at 1.25 x 113.8 mW
                            (limit 2%); Metal1 rails at 155.4% of the derated
                            limit at (1226.9, 241.9) um, every other layer and
                            via under 52%
==========================  =====================================================

Run 20: the grid at the floorplan
---------------------------------

Run 20 is run 18's flow with the grid fixed at the floorplan
(``pdn_edges.tcl`` reach 45 um; the Metal5 bars laid there) and 8 threads, the
Makefile's count. Placed slow-corner WNS -0.259 ns (TNS -4.32 ns, run 18 at
10 threads: -0.147 ns), 50.8% utilisation; global route left 102 overflowing
edges (run 18: 68); the detailed route went 29,176 / 12,631 / 10,081 / 365 /
66 / 20 violations to none, and the antenna rounds to no net, in 2 h 52 min
on a machine shared with run 18's ECO. Its ECO added no bar (the floorplan had them) but
laid a second jumper on the ten north VDD straps, which the floorplan had
already joined: the strap's own box still ends 30.3 um from the edge, with
the floorplan's extension a box of its own. The duplicates are shapes of the
same net on the same places. ``add_strap_jumpers`` now skips an end that
another TopMetal1 box of the net carries on (tried on both databases: 10
straps joined on run 18's, none on run 20's); its functional session ended at -0.141 ns, and after its
incremental route (no violation) its own timing read setup -2.670 ns, hold
-0.309 ns (slow) and -0.386 ns (fast), 49 slew and 7 capacitance pins: the
same kind of result as run 18's ECO. A ``make early`` started later in its folder found the floorplan
scripts changed by a cherry-picked commit and began placing again at another
thread count; it was stopped, so run 20's placed database is gone, while its
routed database and ECO remain.

Whole sign-off after the ECO
----------------------------

``signoff run -j 8 --record --out build/signoff/whole-eco`` on the ECO
variant (98 min; DRC 5,358 s; figures in ``runs/signoff.csv``): SIGNOFF OPEN,
27 passed. DRC (kit deck, no waiver), LVS, routing, antenna, IR (VDD 1.30%,
VSS 1.32%), grid, power, equivalence, gate-level simulation, bench, coverage
and mutants pass. Open, all in pending: slack (func setup -2.521 ns, hold
-0.173 ns slow and -0.213 ns fast in every mode; capture and shift setup
+0.315 ns), electrical (127 slew pins, worst 4.57 ns at ``wire9498/A``; 17
capacitance; 8 fanout, worst 15 loads at ``fanout11729``) and clock slew at the
typical corner (721.7 ps at ``macro_bist_en[7]``'s clock pin, 35 pins over
150 ps, against 305.6 ps before the ECO).
