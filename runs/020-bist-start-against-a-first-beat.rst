A BIST start against a packet's first beat, and check-targets at freeze
=======================================================================

This record covers a BIST request that started the BIST under an input
packet, its mend in the loader (commit 0127220), the bench run that finds it,
the check-targets settings held since RTL freeze, and run 32, the layout of
the mended RTL.

The miss
--------

On an idle core with ``s_axis_tready`` high, the cycle after the request
synchroniser's output rises is the BIST controller's first PENDING cycle.
``s_axis_tready`` is registered from the previous cycle's ``bist_hold``, so
the input is still open in that cycle. A first beat offered there is
accepted, and in the same edge the controller leaves PENDING, since
``core_idle`` is still high: the loader's ``idle`` term read only
``in_packet``, ``head_valid``, ``skid_valid`` and the write enables, none of
which sees a beat accepted in the current cycle. ``in_packet`` then keeps the
input open to the end of the packet while March C- runs on the window macros
that the loader writes.

The mend (commit 0127220) adds the accepted beat to the loader's ``idle``, so
the controller stays in PENDING for that edge and then waits for the packet's
end and an empty core, as the interface specification's TAP section asks.
``core_idle`` is the only decision that reads the loader's ``idle``.

The bench
---------

The ``bist`` run now starts with a sweep on packets 0 to 6 of the ``bist``
case (now ten tiles, ``model/gen_cases.py``). For each offset from 0 to 6,
on an idle core, the first beat of the next packet is offered from the
(offset + 1)-th ``clk`` edge after the ``jtag_tck`` edge that updates
``BIST_CTRL`` to 1. The run checks that exactly one input hold of at least a
BIST's length (10,240 cycles) follows, that the packet's first and last
accepted beats both lie outside it, that the BIST ends with done and fail
bits 0, and that the tile is exact. The rest of the ``bist`` run is
unchanged on packets 7 to 9. The bench still has twelve runs.

Both RTL versions were run with a Verilator build of the bench outside sign-off
(``--binary --timing``, the SRAM views' behavioural model and a latch model
of ``sg13g2_slgcp_1``), ``+test=bist +period_ns=7.5``:

========  =======================  ===========================  =============
Offset    Packet accepted, cycles  Input held, cycles           Outcome
========  =======================  ===========================  =============
0         1,622 to 2,975           2,976 to 16,926              packet first
1         18,556 to 19,909         19,910 to 33,310             packet first
2         34,903 to 36,256         36,257 to 49,694             packet first
3         51,251 to 52,604         52,605 to 66,078             packet first
4         77,847 to 79,200         67,599 to 77,847             BIST first
5         93,127 to 94,480         82,879 to 93,127             BIST first
6         109,513 to 110,866       99,265 to 109,513            BIST first
========  =======================  ===========================  =============

That is the mended RTL, ``BENCH PASS``. Before the mend, offsets 0 to 2
read the same and offset 3 stops on the wrapper assertion
(``sram_256x64: access next to a change of A_BIST_EN`` in
``u_mem_win_h1_b0``). With the run kept going past assertion errors
(``+verilator+error+limit+100000``), the bench's own checks fail it:
``BENCH FAIL bist: tile 3 (tag 0b0003) beat 0: expected (set 0) ... tdata
16a481a1016b8eb6, got ... tdata 16aa82aa02aa8eaa``.

The same two builds with ``SAD_COLUMNS`` set to 17 in a copy of the RTL,
and the cases generated for 17 columns (``model/gen_cases.py --sad-columns
17``) in that copy, read the same: offset 3 stops on the same assertion
before the mend, and every offset passes after it, with the same cycles.

``make bench`` (sign-off's lock, design and bench checks) passes on the
mended RTL with the new run: 17 of 17 items, 37 s at 3 jobs. ``make
mutants`` passes (2 of 2 items, 181 s), with the same two survivors as
before (22 and 90), and ``make coverage`` passes (3 of 3 items, 53 s).
Sign-off's gatesim check on run 32's synthesized netlist (``signoff run
--only gatesim``, 3 jobs, 88 s) passes every run from its three random starts
and from all ones; the ``bist`` run takes about 5 s of the simulator's time
there, against 0.6 s for ``workload``. Its final-netlist half could not run,
since no final database of the mended RTL exists yet.

check-targets at freeze
-----------------------

``make check-targets`` gave the script neither ``--freeze`` nor
``--stitched``, so utilisation was only reported and a design without scan
chains passed, and it read the placed database in CI and in ``make signoff``
alike. It now always passes both flags, ``make signoff`` gives it the ECO
variant's ``6_final.odb``, and the fault entry of sign-off's faults check
runs it with the same flags. A failing target with a row
``check-targets:TARGET:STAGE`` in signoff/pending reads OPEN and the check
exits 0, as sign-off treats its own open items; a row under which the target
passes, or that names no target, fails the check. The stage is read from
the database: routed once a signal net has a wire, tree once the clock
tree's buffers are in, else placed.

On run 32's databases (commit 9e8a956's script):

- ``3_place.odb`` with no open row: ``FAIL utilisation: 50.9% (cells 0.940
  mm2, macros 1.316 mm2, core less keep-out 4.429 mm2), target 52% within a
  point``, ``CHECK TARGETS FAIL``, exit 1; every other target PASS, among
  them ``8 chains, lengths [868, 868, 868, 868, 868, 868, 868, 868]``.
- The same with the row ``check-targets:utilisation:placed``: ``OPEN
  utilisation``, ``CHECK TARGETS OPEN``, exit 0.
- The same with two more rows, one on a passing target and one naming
  none: ``FAIL die aspect: ... passes, but is listed as open`` and ``FAIL
  open item check-targets:no-such:placed: names no target``, exit 1.
- A missing database: ``FAIL database: ... not found``, exit 1.
- ``4_cts.odb``: ``utilisation 52.0% (cells 0.985 mm2)``, ``CHECK TARGETS
  PASS``.

The plan defines utilisation with the cells after the tree and repair, and
the tree database meets the specification's 52%. The placed database does
not (50.9%), so it stands in signoff/pending as an open item, and the outline
fixed at RTL freeze is kept. The final database has not been checked yet.

The open item was first keyed ``check-targets:utilisation:placed``, the form
of a sign-off row, while the requirements keep an own script's miss under a
key without a colon. The row is now keyed ``check-targets``, and its reason
starts with the target and the stage (``utilisation, placed database: ...``),
from which the script reads them. A row keyed ``check-targets:...``, a reason
that names no target and stage, a target listed twice, and an open item on
utilisation on a routed database fail the check. On run 32's databases
(script of this change, signoff/pending with and without altered rows,
``--freeze --stitched``):

- ``3_place.odb`` with the pending list as committed: ``OPEN utilisation:
  50.9% ...; listed as open (check-targets utilisation, placed database)``,
  ``CHECK TARGETS OPEN``, exit 0.
- The row removed: ``FAIL utilisation: 50.9% ...``, exit 1.
- A row ``die aspect, placed database: ...`` added: ``FAIL die aspect: ...;
  passes, but is listed as open``, exit 1.
- A row ``no such, placed database: ...`` added: ``FAIL open item: names no
  target (check-targets no such, placed database)``, exit 1.
- A row whose reason names no target and stage: ``FAIL open item: names no
  target and stage``, exit 1.
- The row in the old form ``check-targets:utilisation:placed``: ``FAIL open
  item: key check-targets:utilisation:placed is not check-targets``, exit 1.
- ``4_cts.odb`` with the pending list as committed: ``CHECK TARGETS PASS``
  (the placed row does not apply to the tree stage).
- ``5_route.odb`` (the ECO's base) with a row ``utilisation, routed database:
  ...`` added: ``FAIL utilisation: 52.6% ...; listed as open, but the final
  database is held to the band with no open item``, exit 1; without it,
  every target passes (utilisation 52.6%, 8 chains of 868, keep-out clear of
  cells, pins and wires), ``CHECK TARGETS PASS``.

Run 32
------

A clean clone of commit 0127220 with an empty build folder, ``make signoff
NUM_CORES=12`` from 05:57 UTC. Synthesis and placement differ from run 31's
through the mend:

==========================  ==========  ==========  ==========
Figure                      Run 22      Run 31      Run 32
==========================  ==========  ==========  ==========
Placed utilisation          50.8%                   50.9%
Placed WNS, slow (ns)       -0.259                  -0.184
Global route overflow       102 edges   117 edges   408 edges
==========================  ==========  ==========  ==========

Run 31's placed figures are not in its records. Of the 391 regions in run
32's congestion report, 329 lie between the chroma pairs and east of them (x
2,000 to 3,000 um, y 500 to 1,500 um) and 62 by the keep-out's north-east
corner, the two places named for run 22; no edge is more than 5 horizontal or
10 vertical tracks over.

The detailed route reached 0 violations in its first pass (about 36 min,
18 violations left after the twelfth iteration, 0 after the stubborn-tile
iteration). The antenna repair rounds found 539, 34 and 1 nets, each routed
again to 0 violations, and the routed database was written at 09:20 UTC
(3 h 23 min from the start; run 31: 2 h 51 min, rounds of 477, 23, 2, 1 and
1 nets). The antenna rounds took about 2 h 25 min of that, the first
round's reroute starting from 19,976 violations.

The ECO's base session read the routed database, extracted:

==========================  =================  =================
ECO base, slow corner       Run 31             Run 32
==========================  =================  =================
func setup WNS / TNS (ns)   -2.003 / -95.54    -1.616 / -275.46
func hold WNS (ns)          -0.032             -0.227
fast hold WNS (ns)          -0.086             -0.117
slew / capacitance pins     227 / 10           285 / 29
==========================  =================  =================

Round 1's functional repair swapped 66 weak buffers, sized 111 drivers and
buffered 98, and ended at +0.105 ns setup and +0.095 ns hold (slow), +0.050
ns hold (fast), with 0 slew and capacitance pins, on its estimates; the
capture and shift sessions ended at +0.493 ns setup and +0.050 ns fast
hold. Its route session started at 09:33 UTC: the incremental route and
two antenna rounds (42 and 2 nets), then the first antenna margin round (498
nets), whose reroute was still converging (921 violations after its fifth
iteration) when the run was stopped at the end of the working session.
Round 1 is not stamped and will be redone by the next ``make signoff`` in
the same checkout, which keeps synthesis to route.

The ECO, second invocation
--------------------------

The checkout was brought from commit 0127220 to 3c92676 with ``git pull
--ff-only`` (the later commits change the bench, its cases,
``scripts/check_targets.py``, signoff/pending, the sign-off configuration's
fault entry and documents, none of the flow's stage sources), and ``make
signoff NUM_CORES=12`` ran again from 11:11:42 UTC. It found synthesis to
route up to date and redid the ECO from round 1, which was not stamped. The
base session read the same figures as the first invocation, to the
picosecond.

ECO rounds, in the ECO's own timing of the functional mode (slow setup, fast
hold; slew and capacitance counts are pins):

=====  =====  ==========  ===========  ===========  ===========  ===========  =================
Round  Start  Nets        Setup WNS    Setup TNS    Hold WNS     Slew / cap   Antenna rounds:
       (UTC)  touched by  after route  after route  after route  after route  kit limit;
              the edits   (ns)         (ns)         (ns)                      40% margin
=====  =====  ==========  ===========  ===========  ===========  ===========  =================
base   11:11              -1.616       -275.46      -0.117       285 / 29
eco_1  11:13  1,531       -3.142       -32.66       -0.012       31 / 12      42, 2; 498, 62, 8
eco_2  14:46  614         -1.685       -51.20       +0.029       14 / 2       13; 17, 3, 2
eco_3  17:27  386         -0.210       -0.21        +0.045       0 / 0        4; 19, 2, 1
eco    18:44  40          +0.027       0            +0.049       0 / 0        1; none
=====  =====  ==========  ===========  ===========  ===========  ===========  =================

Each round's repair ended at +0.100 to +0.105 ns setup and +0.050 to +0.051
ns fast hold on its estimates, with no slew or capacitance pin. Round 1's
route session took 3 h 26 min, about 2 h 25 min of it in the margin rounds
(the 498 nets' reroute began at about 12:19 UTC and took 15 iterations,
from 22,799 violations to 0; the 62 nets' took 12), and every detailed route
in it ended with no violation. After round 1 three
nets stayed inside the margin and one was over the kit's limit; round 2's
first antenna round (13 nets) repaired it, and after round 2 none was over
the limit and two were inside the margin. After each route the capture and
shift modes read +0.306 ns (round 1) and +0.321 ns (round 2) of setup with
the same hold as the functional mode.

Round 3, the first sizing round, sized 51 drivers and buffered 62 on failing
paths, swapped 7 weak buffers and sized or buffered 9 drivers near a limit,
to +0.100 ns setup and +0.051 ns fast hold on its estimates; its route
session started at 16:02 UTC (386 nets touched). At 16:57 UTC it had
routed clean, repaired 4 nets at the kit's limit and 19 in its first margin
round, and was rerouting its second margin round (2 nets) when the run was
stopped at the end of the working session. Round 3 was not stamped.

The ECO, third invocation
-------------------------

The checkout was brought to commit 7f5c6a5 with ``git pull --ff-only`` while
the run below was in round 3 (the commits change ``scripts/check_targets.py``,
signoff/pending and documents, no flow stage source), and ``make signoff
NUM_CORES=12`` ran from 17:27:11 UTC. It kept rounds 1 and 2 by their stamps
and redid round 3 from its start; round 3's sessions gave the same figures
as in the second invocation to the picosecond (the table above gives its
start in this invocation).

- Round 3's route session (17:34 to 18:42 UTC) routed the 386 nets clean,
  repaired 4 nets at the kit's antenna limit (11 diodes) and 19, 2 and 1 nets
  in three margin rounds (31, 2 and 1 diodes), leaving none inside the
  margin. After its route: -0.210 ns, one failing endpoint
  (``u_gain_unit.prior_motion[0][7]$_DFF_P_/D``), fast hold +0.045 ns, no
  slew or capacitance pin; capture and shift +0.323 ns.
- Round 4 (18:44 to 19:16 UTC) repaired by sizing to +0.106 ns on its
  estimates (16 new or resized cells, 40 nets touched). Its route found 1 net
  at the kit's limit (2 diodes) and none inside the margin. After its
  route: +0.027 ns setup, hold +0.150 ns (slow) and +0.049 ns (fast), no
  slew or capacitance pin.
- Finishing steps 19:16 to 19:23 UTC, views to 19:26 UTC.

The ECO took 4 h 44 min in the second invocation (rounds 1 and 2) and
1 h 49 min in the third (rounds 3 and 4). At 12 threads, run 32 took 3 h 23
min to the routed database and 6 h 33 min of ECO rounds, with round 3's
first 55 min of routing done twice.

Sign-off of run 32
------------------

The whole sign-off (``signoff run signoff/boonville_shp.toml -j 12 --record
--out build/signoff/whole``, 19:26 to 20:22 UTC, DRC 3,350 s of it) on the
ECO variant's final database:

``SIGNOFF PASS boonville_shp: 29 passed; not applicable: lock, frozen,
rebuilt, levels, record``

(lock is not applicable because the checkout is not beside the shared lock
folder; ``signoff lock`` in the working checkout reads LOCK PASS.) Its
figures are in runs/signoff.csv, written by that run:

==============================  ==============================================
Figure                          Run 32
==============================  ==============================================
Setup, func, slow               +0.027 ns (typical +1.331, fast +1.992)
Setup, capture and shift, slow  +0.321 ns
Hold, fast, every mode          +0.049 ns (slow: +0.150 func, +0.114 test)
Clock slew, typical             112.37 ps against 150 ps
Port skew, clk, slow            0.317 ns against 0.5 ns
Power, workload, typical        116.31 mW (clock 32.47 mW, macros 24.99 mW)
IR drop (sign-off)              VDD 1.315%, VSS 1.197% against 1.6%
Cells, cell area                68,197 placed, 1.0337 mm2; 42,490 without
                                buffers and ties; 90,220 synthesised
Router violations, DRC          0, 0
==============================  ==============================================

The own checks ran beside it, one after the other, on the same database
(commit 7f5c6a5's scripts):

- check-targets FAIL: ``FAIL utilisation: 53.1% (cells 1.034 mm2, macros
  1.316 mm2, core less keep-out 4.429 mm2), target 52% within a point``;
  every other target passes, among them ``keep-out clear: ... holds no cell,
  pin or wire`` and ``8 chains, lengths [868, ...]``. See below.
- scan-shift, reset-xcheck, bist-netlist, views-check PASS; the views' STA
  reads clk setup +0.027 ns and hold +0.150 ns in func at the slow corner.
- antenna-strict PASS on the final GDS (``ANTENNA PASS``).
- clock-check FAIL: skew 999 ps against 300 ps, insertion 3.393 ns against
  2.5 ns, 3,475 trunk segments narrower than twice the minimum width (stock
  tree).
- grid-check, after the run, with its power table (116.31 mW x 1.25): GRID
  CHECK PASS; drop 1.732% VDD and 1.597% VSS with the rails as drawn
  (1.642% and 1.500% in the solver's model); Metal1 63.8% of the derated
  limit as drawn (157.0% in the solver's model), Metal5 49.8%, TopMetal1
  23.3%, every via under 31%.

``make signoff`` exited 2, since check-targets and clock-check failed.

``signoff run signoff/boonville_shp.toml -j 12 --release --out
build/signoff/release`` in the same checkout, 20:23 to 20:52 UTC:
``SIGNOFF PASS boonville_shp: 30 passed; not applicable: lock, frozen,
rebuilt, levels``. Its record check compared 16 figures with
runs/signoff.csv within 2%, and its faults check caught all four entries:
``set_valid_no_reset`` (``FAIL s_axis_tready unknown``), ``keepout_cell``
(``FAIL keep-out clear``, on the base variant's ``3_place.odb``, whose
clean copy reads OPEN with the committed pending list), ``scan_chain_broken``
(``SCAN SHIFT FAIL: 1 of 8 chains``) and ``sram_din_tied`` (``FAIL fail
bits [8], expected []``), the last two on the ECO variant's ``6_final.v``.

Utilisation of the final database
---------------------------------

The final database holds 1.0337 mm2 of cells (fill and decap aside), and
its utilisation is 53.05% (printed 53.1%), against the band of 51% to 53% to which
``make signoff`` holds the final database with no open item. The tree
database read 52.0% and the ECO's base (the routed database) 52.6%. The
cell area by master, from the ECO's base to the final database (an odb
script over both databases):

==========================  ===========  ===========  ===========
Cells                       Base         Final        Area added
==========================  ===========  ===========  ===========
sg13g2_antennanp            3,890        5,312        0.0077 mm2
sg13g2_dlygate4sd3_1        343          612          0.0044 mm2
sg13g2_buf_4                1,351        1,716        0.0053 mm2
sg13g2_buf_8                4,077        4,185        0.0025 mm2
sg13g2_sdfrbpq_2            65           119          0.0036 mm2
all cells                   66,027       68,197       0.0216 mm2
==========================  ===========  ===========  ===========

(the sized flops come from ``sg13g2_sdfrbpq_1``, 54 fewer, so the net
change there is smaller.) The diodes of the ECO's antenna rounds and the
hold delay cells are over half of the ECO's area. The database also holds
8,118 ``sg13g2_tiehi`` cells (0.0589 mm2, 1.3 points), one for each tied
pin, as does the ECO's base.

A trial on the final round's routed database (``scripts/area_recovery_trial.tcl``:
OpenROAD's ``repair_timing -recover_power`` with a 0.15 ns setup margin in
an ECO-style session on its slow and fast extraction, 2 threads, no route;
not part of the flow) freed, by the share of paths it was given:

=======  ===========  ============  ==========  ==================
Paths    Area freed   Setup, slow   Hold, fast  Pins within 10% of
         (um2)        (ns)          (ns)        a slew limit
=======  ===========  ============  ==========  ==================
(none)   0            +0.027        +0.049      0
10%      161          +0.027        +0.051      2
30%      294          +0.027        +0.051      8
50%      6,220        +0.010        +0.028      304
70%      9,705        +0.016        +0.028      388
100%     10,326       -0.082        +0.028      391
=======  ===========  ============  ==========  ==================

The 100% row is 0.23 points (to 52.82%). Meeting the band needs at least
2,300 um2 less cell area (53.0%). From 50% of the paths on the recovery
frees enough, but leaves about 300 pins within the ECO's 10% slew margin;
a recovery stage would follow it with the ECO's electrical repair and a hold
check, then route, and the layout would be signed off again. Not done. (The
100% session then stopped on a line of the trial's first version that read
a variable of another session; its figures above were printed before it.)

Area recovery round, trial (run 33)
-----------------------------------

``scripts/area_recovery_round_trial.sh`` (``TRIAL_PERCENT=50``, 12
threads, 21:15 to 22:22 UTC, in run 32's build folder, variant folder
``trial_round``) ran one ECO round on run 32's last routed database with
``scripts/area_recovery_round_trial.tcl`` in place of the functional
session: ``repair_timing -recover_power 50``, then the ECO's electrical
repair, setup repair by sizing and hold repair; the test-mode sessions, the
route and the antenna rounds are the ECO's own (sizing round, full
capacity). The run used copies of the two scripts made before they were
committed (41c421b); the Tcl is the same, and the shell script then named
run 32's checkout by its path instead of the checkout it stands in.

- The recovery freed 6,196 um2 (1,033,671 to 1,027,475 um2) and left
  +0.010 ns and 304 pins within the 10% slew margin; the electrical repair
  put back 262 buffers on 213 nets, and the session ended at 1,030,859 um2
  (52.99%) with +0.104 ns setup, +0.051 ns fast hold and no slew pin on its
  estimates. 1,276 cells were new, resized or moved and 2,097 nets touched.
- The route (21:24 to 22:20 UTC) ended with 0 violations; the antenna
  rounds added 165 diodes at the kit's limit and 152 in the margin rounds,
  none left inside the margin.
- After its route: ``slow setup WNS -2.651 ns TNS -47.65 ns``, at
  ``u_mem_gain_h0.u_macro/A_DIN[25]`` (-2.65 ns) and
  ``u_mem_gain_h1.u_macro/A_DIN[17]`` (-2.06 ns); fast hold +0.030 ns;
  133 slew and 28 capacitance pins; capture and shift +0.366 ns. Cell area
  1.0327 mm2 (53.03%): the diodes (317, 0.0017 mm2) and the electrical
  repair took back more than the 2,300 um2 needed.

So a recovery round over about 2,100 nets does what the ECO's first rounds
did: the reroute lengthens the touched nets, and the downsized drivers then
miss on the long ones. It would need the sizing rounds again, which add area
back. This trial decides against power recovery as the way to the band; the
area has to come out where it is added (the antenna diodes of the margin
rounds, the hold delay cells) or the band on the final database has to be
decided again.

Where the base TNS lies
-----------------------

``scripts/tns_by_unit.tcl`` (OpenSTA in OpenROAD, 2 threads) timed the ECO
base session's database (``objects/.../eco_1/eco_base.odb``) with its slow
extraction and ``constraints/func.sdc``, clocks propagated, and grouped the
failing setup endpoints by the top-level instances of start and end. It
reads -1.62 ns and TNS -286.81 ns over 532 endpoints (the ECO's own report:
-1.616 ns and -275.46 ns; the script does not set the test pins free as the
ECO's sessions do). The largest groups:

==================================  =========  ==========  ===========
Start -> end                        Endpoints  Worst (ns)  Sum (ns)
==================================  =========  ==========  ===========
u_mem_gain_h0 -> u_gain_unit        113        -1.616      -79.79
u_block_matcher -> u_block_matcher  66         -1.386      -47.29
u_gain_unit -> u_gain_unit          82         -1.031      -34.70
u_block_matcher -> u_gain_unit      47         -1.315      -25.31
u_mbist_ctrl -> the SRAMs           147        -1.052      -63.98
u_output_packer -> u_output_packer  30         -1.413      -14.78
==================================  =========  ==========  ===========

The rest are 47 endpoints and -20.94 ns in ten smaller groups: reads of
the gain and luma macros into the output packer and the sharpener, the
sharpener's own paths, four paths from an SRAM's output to its own inputs,
one from the block matcher to a luma macro, and two from the loader to the
gain macro of half 1. No failing endpoint lies in ``u_mbist_ctrl``,
where the mended ``idle`` term ends, so the mend itself is not among the
paths that fail. Without the same figures for run 31 (its build is gone)
this shows where the loss lies, not why it is larger than run 31's.

Open
----

- The final database's utilisation, 53.05% against the band's 53%
  (above); check-targets fails on it, and no open item may stand for it.
  A recovery round (run 33) did not meet the band after its route and lost
  setup.
- The clock check (999 ps, 3.393 ns, 3,475 narrow trunk segments; stock
  tree), as for every run since release 1.0.
- Run 32 is not one invocation at one commit: synthesis to route ran at
  commit 0127220, whose bench lacks the sweep, the ECO's rounds 1 and 2 at
  3c92676, and round 3 onwards, the views and the sign-off at 7f5c6a5. The
  commits between change none of the flow's stage sources, so every stage
  kept by its content stamp is the stage that 7f5c6a5 would make; no run has
  shown that by building it from empty. It is therefore not release 1.1 as
  the README defines it (one ``make signoff`` at one commit from a clean
  checkout).
- The global route's overflow (408 edges against run 31's 117) is not
  traced, and the base TNS (-275.46 ns against -95.54 ns) only as far as
  where it lies (above).
- The sweep's before and after runs, and the runs at 17 columns, used a
  Verilator build of the bench outside sign-off; sign-off's bench ran on the
  mended RTL alone.
