Release 1.1 run, and the clock balance on the extracted wires
=============================================================

This record covers the second release 1.1 run (run 28), the own checks of
``make signoff`` beside the whole sign-off run, the cause of the designed
clock top's skew on run 24's routed database, and the ECO's balance of the
local trees on the extracted wires, tried on run 24 (run 24e).

Own checks beside the sign-off run
----------------------------------

``make signoff`` ran the whole sign-off and then the eight own checks one
after the other; on release 1.0 that took 56 min, ``antenna-strict`` 17 min
of it, and with the antenna margin's diodes the deck takes longer (30 min on
run 23a). The own checks now run beside the sign-off run, whose log is
written to ``build/signoff/whole.log`` and printed when it ends, and
``grid-check`` runs after it, since it reads sign-off's power table
(commit f11441c). The recipe was run with stand-in commands (one check
failing, the sign-off failing): the target printed each failure, ran
``grid-check`` after the sign-off and failed. It has not yet run on a real
final database.

Run 28: release 1.1, second attempt
-----------------------------------

Commit f11441c, a new checkout with an empty build folder, ``make signoff``
at 8 threads, started 04:25 UTC. The only other work on the machine was the
4-thread ECO trial below.

- Synthesis to global route in 28 min; 117 overflowing edges.
- Detailed route and its antenna repair: 2 h 30 min (CPU 50,898 s, 564%);
  ``5_route.odb`` is bit for bit run 23's and run 25's (MD5 55393b0e...),
  the third time this route came out the same.
- ECO round 1 from 07:24 UTC: the base extraction reads -3.054 ns setup and
  -0.224 / -0.135 ns hold, 628 slew and 13 capacitance pins, as on run 23.

- ECO round 1: split, functional and test-mode repairs in 9 min, to +0.108
  ns setup and +0.050 ns fast hold in the ECO's own timing, no slew or
  capacitance pin. Its route session from 07:33 UTC: the incremental route
  with no violation, the normal antenna repair (30 nets, then 1), and then
  the first margin round, 483 nets inside the 40% margin: 18,055 violations
  after the first pass, none after its iterations; the second margin round
  found 60 nets and was routing (20 violations left) when this was
  written, at 09:45 UTC.

The first margin round alone takes over an hour of routing at 8 threads, as
it took 1 h 44 min at 3 threads in run 23a, and each routing round of the
ECO (rounds 1 and 2) pays it. From these figures the whole run takes an
estimated 7 hours (3 to the routed database), more than one working session
here; run
28 was stopped in its first ECO round (at the end of the session). Its build folder is
kept, and the same ``make signoff`` in the same checkout restarts the ECO
from its first round, since the ECO's stamp is written only when all rounds
are done.

The clock skew of the designed top on routed wires
--------------------------------------------------

Run 24 (designed top, ``CLOCK_TOP=1``) read 555 ps of skew on its routed and
extracted database against 140 ps on the placement estimate at the tree
stage. Each trunk buffer's input arrival and each local tree's sink
arrivals were timed on run 24's tree database (placement estimate), on its
global-route database (global-route estimate) and on its routed database
(the clock check's extraction), at the slow corner:

- On the placement estimate the trunk is balanced: the level-3 buffers at
  1.169 to 1.176 ns, the cell buffers at 1.376 to 1.402 ns.
- Extracted, the cell buffers east of the root arrive at 1.318 to 1.388 ns
  and those west of it at 1.090 to 1.121 ns. The east level-1 net
  ``clock_top_1_1`` runs 1,663 um for 676 um of pin distance: its vertical
  branch lies over the chroma column, where Metal4 is taken out of the
  global router's capacity (macro_layers.tcl), and the global route already
  took it west through the gap at x = 2,052 to 2,210 um on Metal4. Its slow
  edge adds to the east level-2 and level-3 stages (0.255 ns from
  ``clock_top_2_3`` to ``clock_top_3_6`` against 0.162 ns in the west).
- The 61 local trees east of the root average 2.211 ns (2.135 to 2.398),
  the 72 west of it 1.974 ns (1.890 to 2.110). Inside a tree the sinks
  spread by 20 ps or less in most trees, 108 ps at most.
- The global-route estimate does not show the split: it puts the east cell
  buffers at 0.767 to 0.796 ns and the west ones at 0.803 to 0.818 ns, 20 to
  40 ps early rather than 230 ps late, and all about 0.3 to 0.6 ns under the
  extracted figures. A balance on global-route parasitics, as DR-29 asked,
  would have made the skew worse.

So the skew on routed wires is the trunk's east-west split, and the local
trees are balanced among themselves only on an estimate that misses it.

The ECO balance (run 24e)
-------------------------

The ECO's base session, which has the extracted wires, now times each local
tree (the first cell behind a cell buffer's net that is not a delay buffer:
a tap buffer or a clock gate copy) and takes each tree's mean sink arrival.
The target is the latest mean that every tree can reach with its whole
delay chain taken out; each tree gets ``round((target - mean) / step)``
delay buffers (``sg13g2_buf_2``) in front of its root, or loses that many of
the tree stage's, where the step is the median delay of one chain buffer
measured on the chains that exist. The split session puts them in, before
the repairs, and the routing rounds route them. Sizing rounds and the stock
tree (``CLOCK_TOP=0``) add nothing (flow/clock_balance.tcl; commits 242cf2b
and 3c0bf59).

Run 24e: ECO round 1 (base, split, func, capture, shift, route sessions as
flow.mk runs them) on a copy of run 24's routed database, commit 3c0bf59,
4 threads.

- Plan, on the ECO's extraction (capacitance x 1.12 at the slow corner):
  tree means 1.945 to 2.504 ns on 133 trees, step 0.122 ns (median of 129
  chains), target 2.260 ns; 141 delay buffers added and 17 taken out, on 88
  trees. Without taking any out, the single late tree (two delay buffers,
  mean 2.504 ns) set the target, and 390 buffers were planned.
- The functional repair: setup -2.932 ns at its start (routed base with the
  new chains estimated), +0.104 ns after its setup repair, -0.901 ns on one
  endpoint at its end (TNS -0.90 ns); fast hold +0.050 ns.
- The route session: the incremental route with no violation, the normal
  antenna repair, three margin rounds (506, 63 and 13 nets; 6 left inside
  the margin), 4 h 25 min at 4 threads in all (05:12 to 09:37 UTC). The
  ECO's own timing after it: setup -2.238 ns, hold -0.086 / -0.105 ns, 57
  slew and 13 capacitance pins (round 1 of run 23 read -1.868 ns).
- ``clock_tree_check.py`` on its routed database, extracted: skew 856 ps
  (FAIL), insertion 2.353 ns (PASS), 976 narrow trunk segments (FAIL).

The balance made it worse. Timed again per tree on that database: the 61
east trees now average 1.643 ns (1.508 to 1.819) and the 72 west trees
1.963 ns (1.838 to 2.120). The trunk changed in the ECO: the level-3 buffers
arrive at 0.687 to 0.708 ns in the east and 0.727 to 0.755 ns in the west
(before: 1.110 to 1.153 and 0.904 to 0.913 ns); the level-2 nets
``clock_top_2_2`` and ``clock_top_2_3`` measure 381 and 428 um (759 and 811
um before), and ``clock_top_1_1`` is no longer on the check's trunk walk. The
ECO's clock split (16 slow clock leaves listed on run 28, 13 here, and nets
over the fanout limit) makes new nets without the rule
(``eco_clock_split_*``), which hold many of the 976 narrow segments. So the
delay planned on the base route's wires sits on the wrong half. How the
split and the ECO's route changed the trunk nets has not been examined
further. Next: keep the trunk out of the ECO's split and reroute, give new
clock nets the rule, and plan the balance on the wires that stay. The balance
stays in the flow behind ``CLOCK_TOP=1`` only; the release flow
(``CLOCK_TOP=0``) does not run it.
