Antenna margin on the cumulative ratio, and release 1.1
=======================================================

This record covers the cause of the strict antenna deck's gates on run 23,
the ECO's margin on the cumulative ratio, a trial of it on run 23's last ECO
round (run 23a), the BIST window's power on run 23's netlist (DR-8), the
fanout of the designed clock top's local trees, and the release 1.1 run
(run 25).

The gates of the strict deck
----------------------------

The strict deck's 40 markers on run 23's final GDS sit on 8 gate polygons,
two to a gate, all collecting from Metal3 up. The gates were mapped to
instances on run 23's final database, and the router's check
(``check_antennas -net -verbose``) was read on every signal net of those
instances:

=========================  ======================================  ========  ============
Place (um)                 Gate                                    Deck      Router,
                                                                             Metal3
=========================  ======================================  ========  ============
(2523.2, 916.3)            inside ``u_mem_chroma_h0_1``, net       244.60    175.33
                           ``net14746`` (``A_BIST_ADDR[5]``)
(2370.6, 513.4)            inside ``u_mem_chroma_h1_1``, net       203.03    192.85
                           ``net13874`` (``A_DIN[13]``)
(1186.3, 886.6)            ``u_gain_unit.horizontal_sum[0]``,      200.94    199.99
                           ``D``, net ``_051134_``
(2368.1, 412.7)            ``u_mem_win_h1_b2.dout[19]``, net       200.94    198.49
                           ``u_block_matcher.win_dout_h1_b2[23]``
                           (scan input)
=========================  ======================================  ========  ============

The router's limit on the metal layers is a cumulative ratio of 200 (the
kit's LEF sets CAR 200 on Metal1 to TopMetal2 and a partial ratio of 20 on
the vias only). Its repair stops just under 200, as on ``_051134_``. Inside
an SRAM the deck also counts the macro's own wires from the pin to its gates,
which the abstract's gate area leaves out: up to 69 ratio units here.

``repair_antennas -ratio_margin`` scales the partial ratio alone (OpenROAD's
antenna checker, ``checkPAR``), so the ECO's 10% margin of run 23 could act
on the vias' partial ratio only, never on a metal layer's cumulative ratio.
The ECO route session now lowers the metal layers'
cumulative limit itself (``setCAR`` on the technology's antenna rules) by
``ECO_ANTENNA_MARGIN`` for the repair, and restores it after (commit
b77d36d). Counted on run 23's final database with the limit lowered:

=========  =============  ============
Margin     Nets over      Pins over
=========  =============  ============
0%         0              0
10%        76             83
30%        308            341
40%        477            542
50%        671            791
=========  =============  ============

With 40% (limit 120), the nets of all four gates are over the lowered limit;
the largest SRAM offset seen (69 units) is under the 80 units of margin.

Trial on run 23's last ECO round (run 23a)
------------------------------------------

Run 23's fourth ECO round's route session was run again from its inputs
(``eco_shift.odb``, round 3's routed database) with commit b77d36d's
``eco_route.tcl`` and ``ECO_ANTENNA_MARGIN=40``, at 3 threads, followed by the
finishing steps and ``make antenna-strict`` on its GDS.

- The route and the router's own antenna loop as in run 23 (1 net, 2
  diodes).
- Margin round 1: 477 nets over the lowered limit; ``repair_antennas``
  inserted 924 diodes. The detailed route after it started from 15,819
  violations (shorts on Metal2 to Metal5 where the repaired nets were routed
  again), then 2,063, 1,585, 372, 119, 98, 76, 76 and 0 after the eighth
  iteration, 1 h 44 min.
- Margin round 2: 54 nets, 82 diodes, route about 25 min; round 3: 14 nets,
  18 diodes, about 13 min; 1 net left inside the margin, 0 over the real
  limit. The route session took 4 h 02 min at 3 threads (run 23's: 30 min at
  8 threads).
- ``make antenna-strict`` on the new GDS (30 min): 31 rules, no marker,
  ANTENNA PASS (run 23's GDS: 40 markers on 8 gate polygons).
- The session's own timing after the route, functional mode: setup +0.024 ns
  (run 23's round 4: +0.108 ns), hold +0.149 ns slow and -0.116 ns fast
  (+0.045 ns), 15 slew and 1 capacitance pins (0 and 0). Here the margin
  repair ran in the last round, after the round's timing repair, so nothing
  repaired what the rerouted nets and the 1,024 diodes changed. In the
  committed flow every round's route session repairs within the margin, so
  round 1 takes most of the diodes and rounds 2 to 4 repair after them; a
  whole run has not shown it yet.

BIST window power (DR-8)
------------------------

``scripts/bist_netlist.py --netlist`` on run 23's final netlist with
``--activity`` (default window: cycles 262 to 2,309 after the request, half
0's March elements 1 to 4) passed clean, with a stuck bit and with shorted
bits (6 min), and wrote a 73 MB VCD. ``grid_check.py power`` with it on
run 23's final database (typical corner, placement-estimated wires,
194,563 pins annotated, 3,891 not: the antenna diodes): 113.20 mW, macros
43.29 mW and standard cells 69.90 mW.

Fanout of the local trees under the designed top
------------------------------------------------

On run 24's tree database, 46 nets drove more than 8 loads, all first
levels of the stock builder's local trees (``clknet_0_*``): 39 with 16
loads, 2 with 17 and 5 with 9. The ECO's clock net splitting (driver cloned, loads
split by location, no stage added) is now also run after the tree when
``CLOCK_TOP=1`` (``clock_split.tcl``, commit be0c217). On run 24's tree
database it split all 46 and left none over 8.

The designed top routed to the end (run 24)
-------------------------------------------

Run 24 (commit dc638f8, ``CLOCK_TOP=1``, 4 threads), stopped in its
detailed route in the previous record, was resumed from its global route in
the same worktree (``make route``; no earlier stage redone). The detailed
route ended with no violation, then four antenna rounds (872, 81 and 14
diodes, then none left), 4 h 42 min. ``make clock-check`` on its routed
database, extracted (the clocks before any ECO):

==========================  ===================  ====================
Slow corner                 Stock tree (run 23,  Designed top (run 24,
                            final database)      routed, no ECO)
==========================  ===================  ====================
Register arrivals           not listed           1.887-2.442 ns
SRAM clock pins             latest 3.114 ns      1.962-2.289 ns
Skew                        927 ps               555 ps (FAIL)
Insertion                   3.114 ns             2.442 ns (PASS)
Narrow trunk segments       2,804                58 of 5,932, 845 pin
                                                 tapers (FAIL)
==========================  ===================  ====================

Every net from the ``clk`` pin to the level-3 nets kept the double width
(no narrow segment on ``clk``, ``clock_top_pin``, the root, levels 1 to 3).
The 58 narrow segments are Metal2 jogs of 0.2 um on 49 nets: short tap nets
and delay-chain nets of 4 to 14 um, a few cell nets and some first-level
nets of the local trees. The skew grew from 140 ps on the placement
estimate to 555 ps extracted; the balance chains were sized on the
placement estimate, and why the earliest sinks (``cache_work``, 1.887 ns)
arrive early on the routed wires was not analysed. A balance on routed or
global-route parasitics (DR-29) was not done.

The local trees split (run 26)
------------------------------

Commit be0c217, ``CLOCK_TOP=1``, 8 threads, from run 24's placed database
(no place source changed since dc638f8). After the tree: 46 first-level
nets split, 298 delay buffers in the balance chains, setup repair from
-4.816 ns (the clock gate copies' scan-enable nets) to +0.010 ns, hold
repair 99 buffers. ``make clock-check CLOCK_ARGS=--no-widths`` on the tree
database, placement estimate: 147 ps skew, 2.417 ns insertion, PASS. Global
route: 106 overflowing edges; the rule dropped on 14 nets (GRT-0273), among
them ``clock_top_root``, ``clock_top_1_1`` and four level-3 nets. The run
was stopped in detailed route to end the session; it has no routed figure.

The rule is a soft one in the global router, which drops it on nets that
cross congested edges. Routing the trunk nets before the signal nets is
the next step (not tried).

The chroma gaps (run 27)
------------------------

Repair after global route waits while overflow is left (runs/015), and most
of the overflow lies between the chroma pairs. Run 23's 117 overflowing edges (the same in run
25): 73 in the middle gap between the pairs (the west mouth at x 2217 to
2261 um, the east part at x 2707 to 2808 um, and vertical edges at y 720 to
734 um), 16 in the gap above them, none in the gap below, 20 at the
keep-out's north-east corner and 8 elsewhere. A trial (not committed)
made the middle gap 148 um instead of 129 um and the two outer gaps about
10 um smaller (``floorplan.py``, 4 threads, from run 24's synthesis). Global route:
441 overflowing edges: 246 in the upper gap (the north inner row's pins
against ``u_mem_chroma_h0_0``'s), 108 in the wider middle gap, 2 in the
lower gap, 15 at the keep-out and 70 elsewhere. Every gap got worse, the
middle one too, so its overflow is not a matter of the gap's height alone;
moving the gaps does not help at this outline.
Not kept; the run was stopped in its detailed route.

Release 1.1 attempt (run 25)
----------------------------

Commit b77d36d, a new worktree with an empty build folder, ``make signoff``
at 8 threads, started 22:22 UTC. Synthesis to global route as run 23 (WNS
-0.259 ns placed, 117 overflowing edges). The detailed route ended at
01:37 UTC with no violation after five antenna rounds, 2 h 46 min with up
to 7 threads of other runs beside it; its ``5_route.odb`` is bit for bit run
23's (same MD5). ECO round 1: routed base -3.054 ns as run 23; the
functional repair to +0.108 ns on estimates. The run was stopped at
02:10 UTC in round 1's route session, before its margin repair: run 23a
showed that the margin rounds take over an hour of routing, so the ECO,
views, whole sign-off and own checks would not have ended within the
session. Release 1.1 is not made; its route can be reused only by a run at
a commit whose place, tree and route sources are unchanged.
