Sizing rounds and release 1.0
=============================

This record covers three findings on run 21e's final database (the clock
check's timing, the strict antenna markers, the ECO's lost slack), the ECO
trials on run 21 that led to two sizing rounds after the two repair rounds
(commit 2feed94), and the release run from a clean checkout.

The clock check timed the clocks on pin loads alone
---------------------------------------------------

``scripts/clock_tree_check.py`` extracted the routed wires with
``extract_parasitics``, which keeps the result in the database: the timer
sees it only once it is written out and read back with ``read_spef``. The
check therefore timed the clock tree with pin capacitance only, and read
298 ps of skew and 1.697 ns of insertion on run 21e, where sign-off's paths
show arrivals up to 2.67 ns. The check now writes and reads the SPEF, reports
the number of drivers left without parasitics (a missing report stops it),
and on run 21e's final database reads:

==============================  ==========  =========  =========
Clock ``clk``, slow corner      Min ns      Mean ns    Max ns
==============================  ==========  =========  =========
6,702 register clock pins       2.196       2.503      3.198
32 SRAM clock pins              2.389       2.715      3.209
==============================  ==========  =========  =========

Skew 1,014 ps and insertion 3.209 ns, both over the plan's 300 ps and 2.5 ns;
444 drivers without parasitics (nets with no routed wire). These equal what
OpenSTA read with the flow's SPEF, so the difference noted in runs/013 is
explained, and the earlier passes of skew and insertion (runs 011 to 013)
were read on pin loads alone. The latest sinks are the
``u_mem_chroma_h0_0`` SRAM and its read-data registers; the tree under the
port has 13 to 15 levels of ``sg13g2_buf_8``, with chains of two or three
buffers between branch points where the tree builder covered distance. The
sign-off ``clocks`` check does not bound this skew (it judges slew, port
skew and latency), and timing closes with it (below); the plan's figures
stay not met.

The strict antenna markers
--------------------------

The 33 markers of ``make antenna-strict`` on run 21e are seven gate polygons
in three cells, each repeated on every layer from the one that breaks the rule
up to TopMetal2, since the deck checks the cumulative ratio per layer. The
report now lists each gate polygon with its worst cumulative ratio:

==========================  ===================================  ==========
Place, um                   Cell at the place                    Ratio
==========================  ===================================  ==========
(1186.5, 885.1)             ``u_gain_unit.horizontal_sum[0]``,   200.80
                            two gate polygons
(2200.2, 1467.2)            ``u_mem_gain_h0.dout[16]``, two      200.18
(2047.9, 802.0)             ``wire14050`` (sg13g2_buf_4), three  200.03
==========================  ===================================  ==========

The limit is 200; the worst is 0.4% over it, with no diode on the net and the
collecting metal on Metal3. OpenROAD's antenna check and sign-off's pass every net
of that database; the nets at these gates were not identified. They are not repaired;
the check stays failing and listed in signoff/pending.

Trials on run 21
----------------

All figures are the ECO's own timing after routing (the extraction of the
whole database with sign-off's capacitance scaling, which matched sign-off
within 1 ps on run 21e). Trials ran by hand, session by session, with the
committed scripts of their time, at 4 to 6 threads.

========================================  =========  =========  =========  ======
Trial                                     Setup ns   Hold slow  Hold fast  Slew
========================================  =========  =========  =========  ======
round 1 with the adjustments (run 21e)    -1.739     -0.099     -0.185     43
round 1 at full capacity                  -1.883     -0.248     -0.315     31
round 2 at full capacity (run 21e)        -0.797     -0.005     +0.004     6
sizing round on run 21e                   -0.138     +0.007     -0.025     2
second sizing round, delay cells trimmed  +0.085     +0.179     +0.040     0
========================================  =========  =========  =========  ======

- Round 1 at full capacity was worse than with the base route's adjustments,
  so the first round keeps them.
- The worst path of run 21e ran through an ``sg13g2_buf_1`` (``fanout11738``)
  driving 245 fF of wire that round 2's route had detoured, at 1.55 ns of
  slew, then an ``sg13g2_nand2_2`` driving 234 fF at 1.77 ns. Round 2's repair
  had ended at -0.239 ns before that route. A sizing round repairs the routed,
  extracted database: drivers of stages slower than 0.6 ns on paths within the
  setup margin get a larger cell (29) or a buffer where the family has none
  (76), then sizing-only setup repair and hold repair. It took setup from
  -0.797 to -0.135 ns before legalisation; it touched 143 instances and 331
  nets, and its route kept the gain (-0.138 ns).
- What was left was one port path: ``m_axis_tready`` through a hold delay
  cell (``hold17918``, ``sg13g2_dlygate4sd3_1``, 0.85 ns) into a buffer tree
  that setup repair had added later. The sizing round now swaps delay cells on
  paths within the setup margin for shorter ones (sd3, sd2, sd1) while every
  hold path through the cell keeps the hold margin at both corners; here sd3
  became sd1. The second sizing round ended its repair at +0.103 ns and
  +0.051 ns hold, touched 33 instances and 72 nets, and its route (12 min at
  6 threads) ended at +0.085 ns.
- On that database, ``signoff run --only slack,electrical,clocks`` (4 min)
  passed every item and failed only because the pending rows had nothing
  under them: setup +0.085 ns (func, slow), +0.114 ns in capture and shift;
  hold +0.040 ns (fast); no slew, capacitance or fanout pin; clock slew
  142.7 ps at the typical corner.
- In the sizing round, the resizer's setup pass reads worse than it starts
  (-0.127 to -0.219 ns at one step, with or without its total-slack phase),
  which we take to be its re-estimate of a touched net in place of the
  extracted one; after routing the same database read -0.138 ns.

The ECO of make now runs four rounds (``ECO_ROUNDS = eco_1 eco_2 eco_3
eco``): two repair rounds, the first with the adjustments and the second at
full capacity, then two sizing rounds at full capacity.

Release run
-----------

The release run began from a clean checkout of commit 4dffadf in a new
worktree with an empty build folder (``make route``, 96 min 19 s from
synthesis to the routed database at 8 threads, on a machine shared with the
trials above). Its routed database is bit for bit run 21's (same MD5 for
``3_place.odb`` and ``5_route.odb``, same detailed-route sequence). The
checkout was then moved to commit 2feed94, whose changes are in the ECO
scripts only, and ``make gds`` ran the four ECO rounds and the finishing
steps without redoing any earlier stage (96 min 34 s). The checkout was then
moved to commit 139340d (signoff/pending only) and ``make signoff`` ran the
views, the whole sign-off with ``--record`` and the own checks.

ECO rounds of the release run (the ECO's own timing; slew counts are pins):

========================  ==========  =========  =========  =====  =========  ========
Point                     Setup ns    Hold slow  Hold fast  Slew   Instances  Time
========================  ==========  =========  =========  =====  =========  ========
routed base               -2.803      -0.221     -0.160     634
round 1, repaired         +0.103      +0.049     -0.030     0
round 1, routed           -1.739      -0.099     -0.185     43     913        36 min
round 2, repaired         -0.239      +0.136     +0.051     0
round 2, routed           -0.797      -0.005     +0.004     6      249        15 min
round 3 (sizing),         +0.094      +0.107     +0.051     0
repaired
round 3, routed           +0.038      +0.010     -0.027     2      136        21 min
round 4 (sizing),         +0.103      +0.178     +0.050     0
repaired
round 4, routed           +0.101      +0.178     +0.031     0      32         16 min
========================  ==========  =========  =========  =====  =========  ========

Rounds 1 and 2 equal run 21e's to the picosecond, though run 21e's round 2
was routed at 4 threads and this one at 8. Round 3 sized 29 slow drivers,
buffered 76 and shortened the delay cell ``hold17918`` from sd3 to sd1. Every
detailed route ended with no violation and no antenna net.

Whole sign-off of the release run
---------------------------------

``make signoff`` at commit 139340d built the views and ran ``signoff run
signoff/boonville_shp.toml -j 8 --record --out build/signoff/whole`` on the
ECO variant's final database, then the own checks; 56 min 17 s in all, DRC
2,737 s of it. Sign-off's last line::

    SIGNOFF PASS boonville_shp: 30 passed; not applicable: frozen, rebuilt, levels, record

Figures (runs/signoff.csv and the run's report): setup +0.101 ns (func,
slow), +0.115 ns in capture and shift; hold +0.031 ns (fast) and +0.178 ns
(slow); clock slew 142.7 ps at the typical corner; port skew 0.356 ns; power
114.15 mW on the workload (typical, extracted); drop VDD 1.28%, VSS 1.19%
against 1.6%; cell area 1.0166 mm2; wire length 5.763 m. DRC with the kit
deck and no waiver, LVS, routing and antennas pass. ``signoff run
signoff/boonville_shp.toml -j 8 --release --out build/signoff/release`` on
the same checkout and database, after the whole run had recorded its figures
(20 min 12 s, DRC 968 s)::

    SIGNOFF PASS boonville_shp: 31 passed; not applicable: frozen, rebuilt, levels

The release bars add the project's faults with ``release = true`` (4 of 4
passed) and the record check (16 of 16 figures equal to runs/signoff.csv).

Own checks on the release database:

==========================  =====================================================
Check                       Result
==========================  =====================================================
``make check-targets``      PASS (keep-out, pin edges, macro rows, layers, taps,
                            8 scan chains of 868 flops)
``make scan-shift``         PASS, 8 chains of 868 flops
``make reset-xcheck``       PASS
``make bist-netlist``       PASS (clean, stuck bit, shorted bits)
``make clock-check``        FAIL: skew 1,116 ps (limit 300), insertion 3.312 ns
                            (limit 2.5 ns), 2,974 trunk segments under twice the
                            minimum width (DR-10); latest sink the
                            ``chroma_h0_0`` SRAM's BIST clock pin
``make grid-check``         FAIL: drop 1.600% VDD, 1.492% VSS at 1.25 x
                            114.15 mW (limit 2%); Metal1 rails at 138.9% of the
                            derated limit at (1226.9, 241.9) um; Metal5 48.8%,
                            TopVia1 30.4%, TopMetal1 23.6%, Via1 to Via4 14.2%,
                            Metal4 11.2%
``make views-check``        PASS; OpenSTA on the views: clk setup +0.101 ns and
                            hold +0.178 ns (slow, func), +0.115 ns setup in
                            capture and shift, hold +0.031 ns (fast)
``make antenna-strict``     FAIL: the same 33 markers as on run 21e, 7 gate
                            polygons at 200.03 to 200.80 (17 min)
==========================  =====================================================

The layout picture (doc/layout.png) is drawn from this database.
