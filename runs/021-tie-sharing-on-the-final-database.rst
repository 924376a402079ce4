Tie sharing on the final database
=================================

This record covers the tie sharing stage after the ECO (``flow/tie_share.tcl``,
``make final``, commit c225cc5) and run 34, which applies it to run 32's last
ECO round and signs the result off.

The miss
--------

Run 32's final database read 53.05% utilisation against the specification's
52% within a point (runs/020): 1,033,671 um2 of cells and 1,316,183 um2 of
macros over 4,429,396 um2 of core less the keep-out. The ECO adds 0.0216
mm2 of cells to the routed database (52.6%), over half of it antenna diodes
and hold delay cells; power recovery in an ECO-style round gave its area
back in the route and lost setup (run 33, runs/020).

Where the area is
-----------------

A count on run 32's final database (an OpenROAD Python session outside the
repository, which reads each tie cell's output net):

- 8,118 ``sg13g2_tiehi`` cells of 7.2576 um2 (0.0589 mm2), each with one
  load. The floorplan's ``repair_tie_fanout`` gives every constant pin a tie
  of its own.
- 6,307 of them hold a flop's ``RESET_B`` high (``sg13g2_sdfrbpq_1``: 6,207,
  ``sg13g2_sdfrbpq_2``: 100): the kit's flops all have a reset pin, so a flop
  without a reset gets a tie on it (plan, Size). Two hold a flop's
  ``D`` high, one a lockup latch's ``RESET_B``; 1,808 are on SRAM pins.

A tie net is a constant, so a tie cell can drive several pins as well as
one, and sharing ties costs only the wire from the kept tie to the moved
load. The same session counted, for a greedy pairing shortest first, how
many ties go at a reach D (the tie cell's centre within D um of the moved
load's pin, Manhattan) and at most K loads a tie, with the new wire on that
estimate:

======  ======  ==============  ================  ================
D (um)  K       Ties removed    Area freed (um2)  New wire (um)
======  ======  ==============  ================  ================
4       2 to 4  22              160               81
6       2 to 4  376             2,729             1,835
8       3       752             5,458             4,541
10      3       1,408           10,219            10,383
12      3       2,032           14,747            17,245
15      3       2,631           19,095            25,204
20      3       3,263           23,682            36,076
======  ======  ==============  ================  ================

No tie lies within 3 um of another tie's load pin: each tie sits beside its
own flop. The band needs at least 2,300 um2; 8 um would leave 52.93%, 0.07
points inside it. The stage uses 10 um and 3 loads: about 52.8%, with about
10 mm of new wire on the estimate against 6.18 m routed.

The stage
---------

``flow/tie_share.tcl`` runs in a variant of its own (``final``) on the ECO's
last routed database. It takes the tie-high cells with one standard-cell
load and no port, pairs them as above (``TIE_SHARE_DISTANCE`` 10,
``TIE_SHARE_FANOUT`` 3 in ``flow/flow.mk``), moves each load to its kept tie
and removes the other tie and its net. The kept ties' nets are routed again
as in the ECO's full-capacity rounds (the base guides read first, the
changed nets' pins taken off and put back inside the incremental window),
then the antenna repair at the kit's limits and inside the ECO's 40% margin,
fill cells in the gaps, and the same check for nets without wires. Its log
times the functional mode on its own extraction, and two sessions of
``eco_after.tcl`` time capture and shift. The flow's finishing steps (fill,
final report, GDS) now run on this variant, and the views, the own checks
and sign-off read it (``variant = "final"`` in the sign-off configuration).
The stage is redone when the ECO's routed database, its scripts or its
settings change in content; it leaves the ECO's rounds as they are.

Run 34
------

Run 32's checkout and build, brought from commit 5c9c819 to c225cc5 with
``git pull`` (the commits between change documents, run records, the pending
list's reasons and two trial scripts outside the flow, and c225cc5 adds the
stage), ``make final NUM_CORES=12`` from 23:08 UTC. Synthesis to the ECO's
last round were kept (their stamps unchanged); the tie session ran 23:10 to
23:17 UTC:

==============================  ==============================================
Figure                          Run 34's tie session
==============================  ==============================================
Candidates                      6,310 tie-high cells
Removed                         1,409; 1,334 ties keep 2 loads (1,259) or 3
                                (75)
Design area (cells and macros)  2,349,854 um2 before, 2,339,628 um2 after
Detailed route                  403, 70, 52, 1, 1 and 0 violations in six
                                passes
Routed wire                     6,181,262 um (run 32's last round) to
                                6,183,050 um
Antennas                        no net at the kit's limits or inside the 40%
                                margin
Fill                            1,404 fill cells placed in the gaps
func, slow                      setup +0.026 ns, hold +0.151 ns
func, fast                      setup +1.996 ns, hold +0.050 ns
capture and shift, slow         setup +0.325 ns, hold +0.116 ns
capture and shift, fast         hold +0.050 ns
Slew and capacitance pins       0 in every mode
==============================  ==============================================

The finishing steps ended at 23:25 UTC. ``make check-targets`` on the final
database then read ``PASS utilisation: 52.8% (cells 1.023 mm2, macros 1.316
mm2, core less keep-out 4.429 mm2)`` and ``CHECK TARGETS PASS``, every
other target passing as on run 32. The final database holds 61,476 standard
cells and 5,312 antenna diodes besides fill (run 32: 62,885 and 5,312).

Sign-off of run 34
------------------

``make signoff NUM_CORES=12`` in the same checkout from 23:25 UTC: the
hand-off views from the final variant, the whole sign-off (``signoff run
signoff/boonville_shp.toml -j 12 --record --out build/signoff/whole``; DRC
3,370 s of it) and the own checks beside it, grid-check after it; it ended
at 00:30 UTC with exit 2 (clock-check):

``SIGNOFF PASS boonville_shp: 29 passed; not applicable: lock, frozen,
rebuilt, levels, record``

(lock is not applicable because the checkout is not beside the shared lock
folder.) Its figures are in runs/signoff.csv, written by that run:

==============================  ==============================================
Figure                          Run 34 (run 32)
==============================  ==============================================
Setup, func, slow               +0.026 ns (+0.027); typical +1.330, fast
                                +1.992
Recovery, capture and shift,    +0.323 ns from rst_n (+0.321); setup on data
slow                            +0.899 ns
Hold, fast, every mode          +0.0495 ns (+0.049); slow +0.151 func, +0.116
                                capture and shift
Clock slew, typical             112.37 ps against 150 ps (the same)
Port skew, clk, slow            0.317 ns against 0.5 ns (the same)
Power, workload, typical        116.32 mW (116.31)
IR drop (sign-off)              VDD 1.315%, VSS 1.198% against 1.6%
Cell area (sign-off)            1.0234 mm2 (1.0337)
Routed wire                     6,183,050 um (6,181,262)
Router violations, DRC          0, 0
==============================  ==============================================

The own checks on the final database (commit c225cc5's scripts):

- check-targets PASS: ``PASS utilisation: 52.8% (cells 1.023 mm2, macros
  1.316 mm2, core less keep-out 4.429 mm2), target 52% within a point``,
  keep-out clear of cells, pins and wires, 8 chains of 868, every other
  target passing.
- scan-shift, reset-xcheck, bist-netlist PASS on the final netlist.
- views-check PASS; the views' STA reads clk setup +0.026 ns and hold
  +0.151 ns in func at the slow corner.
- antenna-strict PASS on the final GDS (``ANTENNA PASS``).
- grid-check PASS at 1.25 x 116.32 mW (sign-off's power table): drop
  1.732% VDD and 1.597% VSS with the rails as drawn, Metal1 63.8% of the
  derated limit as drawn (156.9% in the solver's model), Metal5 49.8%,
  TopMetal1 23.3%, every via under 31%.
- clock-check FAIL: skew 998 ps against 300 ps, insertion 3.391 ns against
  2.5 ns, 3,474 trunk segments narrower than twice the minimum width (stock
  tree; listed in signoff/pending).

Release check of run 34
-----------------------

``signoff run signoff/boonville_shp.toml --release -j 12 --out
build/signoff/release`` in the same checkout, 00:30 to 01:07 UTC (a CI
rehearsal ran beside it from 00:31 to 00:58):

``SIGNOFF PASS boonville_shp: 30 passed; not applicable: lock, frozen,
rebuilt, levels``

The record check compared 16 figures with runs/signoff.csv, all within 2%.
The faults check caught all four entries: the reset entry, the keep-out
cell on run 32's placed database, and the SRAM data tie and the broken scan
chain on run 34's final netlist.

Run 35: a clean checkout at one commit
--------------------------------------

A clean clone of commit a3e2ff6 with an empty build folder, ``make signoff
NUM_CORES=12`` from 01:07 UTC, meant as release 1.1 (one ``make signoff`` at
one commit). Its synthesised netlist (``1_2_yosys.v``), ``3_place.odb`` and
``4_cts.odb`` are bit for bit run 32's (same SHA-1), and the placed report's
figures are the same; global route left 408 overflowing edges, as run 32's.
At 04:46 UTC the detailed route was in its second antenna round (the first
round's reroute started from 19,976 violations, as run 32's; the second
round's was down to 5), with no routed database written yet, and the run
goes on beyond this record. A stop ends it; ``make signoff`` in the same
checkout at the same commit then goes on from the last finished stage.

Open
----

- The clock check, as before (signoff/pending).
- The placed database's utilisation, 50.9% (signoff/pending).
- Run 34 is five invocations of make in one checkout at four commits (run
  32's three, then ``make final`` and ``make signoff``), so it is not
  release 1.1; run 35 (above) has not finished.
- ``flow/tie_share.tcl`` repeats ``eco_route.tcl``'s guide writer,
  incremental window and antenna repair loops. Moving them into one file
  that both read changes the ECO's content hash and redoes its four rounds
  (6 h 33 min on run 32), so it waits for the next change to the ECO's
  scripts.
- The stage's reach and fanout were chosen from the count above, on run 32's
  database; a new placement gives other counts, and the stage reports its
  own (``TIES:`` lines of ``5_5_ties.log``). The final utilisation has 0.18
  points of margin.
