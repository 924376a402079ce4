Grid at the floorplan and the designed clock top
================================================

This record covers run 23 (release 1.0's flow with the grid additions laid
by the floorplan and the ECO's antenna margin), the grid check's rail model,
the trials of the designed clock tree top (run 24) and the cause of the
slack that the base route loses.

Grid at the floorplan
---------------------

Release 1.0's floorplan joined the straps that span the core to the north
edge bars only, and its ECO added the south joins. ``pdn_edges.tcl`` now
lays the south joins (10 VDD and 10 VSS strap ends), the jumpers of straps
trimmed over the outer rows, and a Metal5 VSS bar about 20 um outside the
outer edge of each inner row (``add_row_edge_bars`` in ``grid_bars.tcl``). A
VDD bar of the 100 um set already lies within 16 um of the VDD place on both
rows, so VDD gets none. The bars were judged on the placed database of
commit ad33a99 with the additions laid in a copy, with the grid check and a
global route of five iterations at 4 threads:

=======================================  ===========  ==============  ==========
Placed database                          Metal1,      VDD / VSS       Overflowing
                                         solver       drop            edges
=======================================  ===========  ==============  ==========
as built (release 1.0's floorplan)       172.5%       1.633 / 1.700%  87
joins, bars on both edges of the rows    111.9%       1.467 / 1.433%  117
joins, VSS bars on the outer edges       114.7%       1.500 / 1.483%  87
=======================================  ===========  ==============  ==========

The bars on the spine side added 30 overflowing edges in the channel
between ``u_mem_chroma_h0_0`` and the north inner row (x 2200 to 2400 um),
where both macros' pins face each other, so only the outer edges keep them.
The hot spot stayed on the rail under the new bar: the bar is joined to the
rail's via stack at every strap crossing, so bar and rail share the
strap-to-strap current, and with the solver's model of the rail (below) the
rail took about half.

The rails as drawn
------------------

The solver ties all nodes under a cell's supply pin to one pin node by
1 mOhm. On the hot span of release 1.0 (VSS rail at y = 241.92 um, via stack
nodes at x = 1211.17 and 1361.72 um) the drawn rail is 0.135 x 150.55 / 0.44 =
46.19 ohm; the solver's netlist joins the two nodes through 2.820 ohm, 125 of
its 332 resistors being pin ties. The cells' supply pins lie exactly on the
0.44 um rail (kit LEF), so the ties are a modelling artefact. The grid check
now solves each net again from the solver's netlist with the ties removed
and the rails at their drawn resistance (46.147 ohm on that span), judges
that solve, and prints the solver's figures beside it (commit 8dafb27). The
verification plan lists the bad grids it was run on. On run 23's grid it
passes at 77.0% (placed database, 1.25 x 112.2 mW at OpenSTA's default
activity); one removed strap did not make it fail, two did (drop 2.465%).

Run 23
------

Commit 85bd932, a new worktree with an empty build folder, ``make signoff``
at 8 threads, started 15:05 UTC. The machine ran other trials and the CI
check beside it at times, so its step times are long.

- Placement as release 1.0: WNS -0.259 ns, TNS -4.32 ns.
- Global route: 117 overflowing edges (release 1.0: 102).
- Detailed route: no violation after the 9th iteration, then 484 antenna
  violations and five repair rounds (39, 5, 1, 1 left), 2 h 21 min.
- Routed base, the ECO's extraction: setup -3.054 ns, TNS -226.7 ns, hold
  -0.224 ns (slow) and -0.135 ns (fast), 628 slew and 13 capacitance pins.

The ECO rounds, functional mode, the ECO's own timing after each round's
route (release 1.0's in brackets):

=====================  =================  ==========  ==========  ===========
Point                  Setup ns           Hold slow   Hold fast   Slew / cap
=====================  =================  ==========  ==========  ===========
routed base            -3.054 (-2.803)    -0.224      -0.135      628 / 13
round 1                -1.868 (-1.739)    -0.078      -0.147      26 / 4
round 2                -1.809 (-0.797)    +0.141      -0.031      2 / 1
round 3 (sizing)       -0.002 (+0.038)    +0.131      -0.001      2 / 0
round 4 (sizing)       +0.108 (+0.101)    +0.150      +0.045      0 / 0
=====================  =================  ==========  ==========  ===========

The margin repair in the route sessions inserted 68 and then 2 diodes in
round 1, and 6 in each of rounds 2 and 3, on nets within 10% of the antenna
limit (of the vias' partial limit only, as runs/016 found); every round's route ended with no violation and no antenna net. Round 2's -1.809 ns sat on few paths (TNS -18.7 ns), and round
3's electrical repair alone took it to +0.108 ns before its route.

Where the route loses the slack
-------------------------------

The routed base timed with Steiner estimates instead of its extraction
(same cells, same placement) reads WNS -0.04 ns and TNS -0.15 ns; extracted
it reads -3.05 ns and -228.7 ns. The loss is in the wires alone. 317 signal
nets are longer than twice their half-perimeter plus 200 um, and the signal
wire totals 5.50 m for 4.50 m of half-perimeter. The worst path
(``block_half`` to ``window_row[67]``, -3.054 ns) shows the pattern:

==================  ====================  ========  =======  ==========
Net                 Driver                Wire um   HPWL um  Stage ns
==================  ====================  ========  =======  ==========
``net11739``        ``sg13g2_buf_8``      1,061     583      0.21
``net11728``        ``sg13g2_buf_1``      809       518      1.15
``_026271_``        ``sg13g2_nand2_1``    994       379      2.04
``net10481``        ``sg13g2_buf_4``      968       348      0.84
``_026272_``        ``sg13g2_o21ai_1``    415       405      0.97
==================  ====================  ========  =======  ==========

Placement-stage repair sized these drivers for Steiner lengths, and the
router then made several of the nets two to three times longer. Repair after
global route would see the detours, but the flow skips it while overflow is
left (``route_layers.tcl``), and global route leaves 102 to 117 edges over.
The ECO then repairs what the route made. Not tried yet: clearing the
overflow between the chroma pairs and at the keep-out's corner so that
repair after global route runs, and a minimum drive for long nets before
routing.

The designed clock top (run 24)
-------------------------------

``flow/clock_top.tcl`` (``CLOCK_TOP=1``) builds the top of the ``clk`` tree
and leaves the local trees under 133 taps to the stock builder; the plan's
clock section gives the design. A first trial on the placed database of
commit ad33a99, at 4 threads, measured at the tree stage on the placement
estimate (``make clock-check CLOCK_ARGS=--no-widths``):

===================  ===============  ===============  ===============
Slow corner          Stock tree       Designed top     With cell
                                                       buffers (run 24)
===================  ===============  ===============  ===============
Register arrivals    2.597-3.218 ns   2.117-2.297 ns   2.204-2.344 ns
SRAM clock pins      2.805-3.107 ns   2.156-2.262 ns   2.219-2.341 ns
Skew                 621 ps           180 ps           140 ps
Insertion            3.218 ns         2.297 ns         2.344 ns
===================  ===============  ===============  ===============

The review (DR-26) found the level-3 buffers driving 12 to 21 taps, over the
fanout limit of 8, so each tap cell now has a buffer of its own. Run 24
(commit dc638f8, ``make gds CLOCK_TOP=1`` at 4 threads from an empty build
folder; its first tree, with a buffer per tap rather than per cell, was
stopped and rebuilt) gave the last column. Every trunk net drives at most 8
loads, but the stock builder's first level under 46 taps drives 16 or 17
(``clknet_0_*``), which the stock tree of run 23 does on two nets only.
After the tree, setup repair ended at -0.221 ns (the clock gate copies'
enable nets started at -4.745 ns) and hold at the margin.

Global route kept the ``clock_trunk`` rule on 589 of 603 nets and left 105
overflowing edges (run 23: 117). It dropped the rule on 14 nets (GRT-0273):
the level-1 net ``clock_top_1_1``, the level-3 nets ``clock_top_3_0`` and
``clock_top_3_5``, six cell nets, two tap nets and three nets of the local
trees. Where they cross overflowing edges was not looked at.

Run 24 was stopped in its detailed route (35,629 and then 13,526
violations after the first two iterations, against 29,200 and 11,881 for
run 23) to give run 23's ECO the machine. Its extracted clock figures and
trunk widths were therefore not measured, and the designed top stays in
trial (``CLOCK_TOP=0`` by default).

The grid on the routed database
-------------------------------

The grid check with the rails as drawn on run 23's routed database after
the third ECO round (1.25 x 114.15 mW, release 1.0's workload spread by
OpenSTA's default activity, since run 23's sign-off power table did not yet
exist; 4 threads, 6 min):

=============  ===========  ===========
Figure         Solver       Rails drawn
=============  ===========  ===========
VDD drop       1.667%       1.771%
VSS drop       1.517%       1.622%
Metal1         112.1%       72.3% at (2111.0, 1368.4)
Via1 to Via4   12.8%        11.3%
Metal5         49.6%        50.2%
TopVia1        31.1%        31.2%
TopMetal1      23.6%        23.7%
=============  ===========  ===========

GRID CHECK PASS. The worst rail is the VSS rail beside the north inner row
between the gap strap at x = 2064.8 um and the cut strap at 2112.3 um, where
release 1.0's floorplan grid read 86.1% on the placed database.

Run 23's final database
-----------------------

The ECO and the finishing steps ended at 21:08 UTC (6 h 03 min after the
start); the views and the whole sign-off were still running when this
record was written, so run 23 has no sign-off verdict. On the final
database, with the checks of the current commit run by hand:

- ``make grid-check`` (rails as drawn, 1.25 x 114.15 mW at OpenSTA's
  default activity): the same figures as after round 3, Metal1 72.3%,
  drop 1.771% and 1.622%, GRID CHECK PASS.
- ``make clock-check``: 927 ps of skew and 3.114 ns of insertion (latest
  ``u_mem_chroma_h0_0``'s ``A_BIST_CLK``), 2,804 narrow trunk segments;
  the stock tree, as expected, FAIL.
- ``make antenna-strict`` on the final GDS: FAIL, 40 markers on 8 gate polygons, worst cumulative ratio 244.60 at (2523.2, 916.3) um, then 203.03 and 200.94 (release 1.0: 7 polygons, worst 200.80); the 10% margin on the router's own ratios did not reach these gates, so the router's model and the deck differ by more than that on them, and the nets were not identified.

.. image:: img/run23-layout.png
