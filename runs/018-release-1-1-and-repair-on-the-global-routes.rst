Release 1.1, and repair on the global routes
============================================

This record covers the end of the release 1.1 run (run 28, its ECO and
sign-off in a second ``make signoff`` in the same checkout), the ECO's
restart at the round it stopped in, and a trial of repair on the global
routes against the slack that the base route loses (run 29).

Run 28, completed
-----------------

Run 28 started at commit f11441c in a new clone with an empty build folder
(``make signoff`` at 8 threads from 04:25 UTC) and was stopped in its first
ECO round (runs/017). A second ``make signoff NUM_CORES=8`` in the same
checkout at the same commit, from 10:16 UTC, found synthesis, placement,
tree and route done and redid the ECO from its first round, since at that
commit the ECO's stamp covers all four rounds. Nothing moved the checkout
between the two. The machine also ran run 29 (4 threads) beside it.

ECO, in the ECO's own timing of the functional mode (slow setup, fast hold):

=========  =========  ===========  ==========  ==========  ================
Round      Start      Setup WNS    Setup TNS   Hold WNS    Antenna margin
           (UTC)      ns after     ns after    ns after    rounds, nets
                      route        route       route
=========  =========  ===========  ==========  ==========  ================
base       10:20      -3.054       -226.67     -0.135
eco_1      10:20      -1.875       -157.76     -0.154      483, 60, 12
eco_2      12:49      -2.226       -33.00      -0.073      15, 1
eco_3      13:51      -0.058       -0.06       +0.050      6, 4, 1
eco        14:59      +0.105       0           +0.051      3
=========  =========  ===========  ==========  ==========  ================

Round 1's route session took 2 h 28 min (its first margin round alone over
an hour), rounds 2 to 4 about 1 h each; every ECO route ended with no
router violation, and the margin left 1 net inside 40% after round 1 and
none after the others. After round 4 the ECO's timing still listed 2 slew
pins. The finishing steps ended at 15:51 UTC and the views at 15:55 UTC:
the ECO stage took 5 h 31 min. The first invocation reached the routed
database in 2 h 58 min; the second spent 5 h 39 min on the ECO and the
views before the sign-off.

Sign-off (``signoff run --record``, 8 threads, from 15:56 UTC): FAIL, on
two checks at the time of writing (16:37 UTC, with the rest, DRC among them, still running):

- electrical: ``u_mem_chroma_h0_0.u_macro/A_DIN[20]`` and
  ``u_mem_win_h0_b2.u_macro/A_DIN[20]`` over the slew limit in every mode
  and corner (0.7355 and 0.7326 ns against 0.5952 ns at the slow corner),
  the two slew pins that the ECO's timing listed; ``_139635_/Y`` at
  300.8 fF against 300 fF at the slow corner.
- slack: recovery in the capture and shift modes at the slow corner,
  -0.0088 ns, ``rst_n`` to ``macro_bist_en[10]$_DFF_PN0_/RESET_B``, 3 of
  698 endpoints. (Corrected in runs/019: the ECO's test-mode sessions did
  repair setup and recovery, to its 0.1 ns margin on Steiner estimates;
  each round's functional repair added a weak buffer level to the reset
  tree, and the route took the rest.)

Passing by 16:37 UTC: design, size, structure, bench, crossings, placement,
equiv, coverage, antenna, grid, parasitics, corners, exceptions,
constrained, clocks, sdc, power, gatesim, macros, routing, mutants, ir, rtl
and lvs. Own checks beside it: check-targets, scan-shift, reset-xcheck,
bist-netlist and views-check PASS; clock-check FAIL (976 ps skew, 3.317 ns
insertion, 2,792 narrow trunk segments); ``make antenna-strict`` PASS on
the final GDS (31 rules, no marker): the first whole run with the ECO's
40% margin on the cumulative ratio, and the first pass of the strict deck
on a release run's GDS. ``make grid-check`` waits for the sign-off to end;
it was run by hand in the same checkout at 16:45 UTC, once the sign-off's
power table was written (114.14 mW, 1.25 times that analysed, rails as
drawn): GRID CHECK PASS, drop 1.709% VDD and 1.562% VSS, and per layer:

=========  ===============  ===============  ======  ==========================
Layer      Solver model,    Drawn rails,     Result  Worst place (drawn)
           of derated       of derated
=========  ===============  ===============  ======  ==========================
Metal1     119.8%           77.9%            PASS    VSS (2111.0, 1368.4) um
Via1-4     13.8%            11.2%            PASS    VDD (537.3, 427.1) um
Metal4     11.3%            11.3%            PASS    VSS (759.7, 88.5) um
Metal5     48.8%            49.3%            PASS    VDD (842.2, 1586.0) um
TopVia1    30.6%            30.7%            PASS    VSS (762.3, 1560.1) um
TopMetal1  23.1%            23.3%            PASS    VSS (762.3, 1567.6) um
=========  ===============  ===============  ======  ==========================

The sign-off's DRC had not finished at 16:50 UTC, when this session
stopped, and with it the whole sign-off run, the run's own ``grid-check``
after it and the ``signoff run --release`` started beside it at 15:57 UTC;
their verdicts are not recorded. The sign-off's verdict cannot be a pass
with the two failing checks above.

So release 1.1 is not made: its sign-off fails on the last two slew pins,
one capacitance pin and a 9 ps recovery miss in the test modes. They are
for an ECO step on the routed database (drivers of the two SRAM data nets
and of ``_139635_``, and the test modes' recovery paths timed in the ECO),
and then a whole run at one commit.

The ECO restarts at the round it stopped in
-------------------------------------------

Run 28's first attempt lost its first ECO round (2 h 15 min of routing) to
the end of a session, since the ECO's stamp was written only when all four
rounds were done. Each finished round now stamps its results folder with
the ECO's content hash chained through the rounds before it
(``round.sources``), and a round whose stamp matches, whose routed database
is there and before which no round was redone is kept (commit df37043).
The recipe was run with a stand-in for the ORFS call that writes each
session's log and the route session's database, and fails where told:

- stopped in ``eco_3``'s route session, the next ``make eco`` kept
  ``eco_1`` and ``eco_2``, ran ``eco_3`` from ``eco_2``'s database and
  ``eco`` from ``eco_3``'s, then the finishing steps;
- with every round done and the final stamp removed, it kept all four
  rounds and ran the finishing steps only;
- with the base route's database changed, it redid every round.

Run 28 itself ran at commit f11441c, before this change.

Where the base route loses its slack, and repair on the global routes
---------------------------------------------------------------------

Run 28's functional mode at the slow corner, timed by the probe
``scripts/grt_timing.tcl`` on a copy of its tree database (``4_cts.odb``,
MD5 2490edcc...; a fresh global route with the flow's layer settings, 3
threads), against the ECO's extraction of its routed database:

=============================  ==========  ==========  ===========  =========
Stage, estimate                Setup WNS   Setup TNS   Hold WNS     Slew pins
                               ns          ns          slow / fast
=============================  ==========  ==========  ===========  =========
Placement estimate             -0.146      -17.9       +0.072 /     414
                                                       +0.021
Global routes (120 overflows)  -1.628      -149.1      -0.270 /     506
                                                       -0.202
Routed, extracted (ECO base)   -3.054      -226.67     -0.224 /     628
                                                       -0.135
=============================  ==========  ==========  ===========  =========

The global routes show about half the loss. The flow has skipped repair
after global routing while overflow is left (route_layers.tcl) since run
14, where each incremental route after a repair ran over 25 minutes.

Run 29: the flow's global-route step (ORFS ``do-5_1_grt``) with
``GRT_REPAIR=1``, which lets the flow's repair run with the overflow left,
on that tree database, at 4 threads, commit 6088a8c's flow (the step ran on
its working copy; the commit adds only a guard for an unset ``GRT_REPAIR``
and the comment). The step took 18 min (1,088 s, 4 min of it pin access)
against run 28's 7.5 min at 8 threads: ``repair_design`` inserted 293
buffers on 190 nets (120 slew, 126 fanout, 2 capacitance violations) in
112 s, its incremental route 30 s; ``repair_timing`` removed 25 buffers,
resized 126 cells, inserted 69 buffers and swapped pins on 42 cells in
183 s (setup -1.627 to -0.398 ns in the flow's constraints, one endpoint
left), added 4 hold buffers (hold -0.061 ns left), and its incremental route
took 47 s. A fresh global route of the result, by the same probe:

=============================  ==========  ==========  ===========  =========
Run 29, functional mode        Setup WNS   Setup TNS   Hold WNS     Slew pins
                               ns          ns          slow / fast
=============================  ==========  ==========  ===========  =========
Placement estimate             -0.148      -15.8       +0.089 /     87
                                                       +0.021
Global routes (118 overflows)  -0.600      -82.3       +0.043 /     125
                                                       -0.028
=============================  ==========  ==========  ===========  =========

Most of the functional mode's remaining total is the ring-to-core crossing
bound (``set_max_delay 7.5 -ignore_clock_latency`` from ``ring_clk`` to
``clk``): 40 or more endpoints at about -0.31 ns, on the scan-enable pins of
registers such as ``u_ring_node.op_read``, which the flow's constraints
(test pins free) do not report among their failures (flow TNS -0.9 ns after
the repair). Why the two modes differ there was not traced.

Run 29 was then routed in detail as the flow routes (ORFS ``do-5_2_route``,
4 threads, 3 h 43 min; the machine also ran run 28's ECO at 8 threads):
no violation, and the router's antenna repair found 477, 23, 2, 1 and 1
nets in its five rounds (run 28's route: 484, 39, 5, 1, 1). The ECO's base
session (``flow/eco.tcl``: extraction with the kit's rules, the functional
mode at both corners) on its routed database, against run 28's:

=============================  ==========  ==========  ===========  =========
Routed, extracted, func        Setup WNS   Setup TNS   Hold WNS     Slew /
                               ns          ns          slow / fast  cap pins
=============================  ==========  ==========  ===========  =========
Run 28 (no repair after        -3.054      -226.67     -0.224 /     628 / 13
global route)                                          -0.135
Run 29 (``GRT_REPAIR=1``)      -2.003      -95.54      -0.032 /     227 / 10
                                                       -0.086
=============================  ==========  ==========  ===========  =========

The repair on the global routes recovers 1.05 ns of the worst slack and
58% of the total, and leaves far fewer slew pins and hold misses for the
ECO. The rest of the loss lies between the global and the detailed route
(-0.600 ns to -2.003 ns): the worst endpoints are again the block matcher's
``window_row`` registers (-1.87 to -2.00 ns), the path family of run 28's
worst (runs/015). Not yet run through the ECO and sign-off.

Open from this record
---------------------

- Repair on the global routes is the flow's default (``GRT_REPAIR=1``,
  commit 490bd73; this line said it defaulted to 0), but no whole run with
  it has yet closed through the ECO and sign-off.
