The ECO's last misses, and release 1.1 again
============================================

This record covers the causes of run 28's three sign-off misses, the ECO
changes made for them (commit 1113e0b), one more sizing round with those
changes on run 28's final database (run 30) and its sign-off, and the
third release 1.1 run (run 31, commit 1113e0b).

Causes, read on run 28's final database
---------------------------------------

Each figure below is from run 28's final database (``eco/6_final.odb``)
with the ECO's own extraction or the final SPEF scaled as the ECO scales
it (1.12 slow, 0.88 fast), read in OpenROAD probe sessions outside the flow; the
ECO's extraction reproduces sign-off's figures there (capture recovery
-0.009 ns, ``A_DIN[20]`` slews 0.7355 and 0.7326 ns).

- The two SRAM data pins. ``net13704`` drives ``A_DIN[20]`` of
  ``u_mem_chroma_h0_0``, ``u_mem_chroma_h0_1`` and ``u_mem_win_h0_b2``
  and five antenna diodes. In the last round the ECO's driver sizing
  found ``wire13713`` (``sg13g2_buf_16``, no larger cell) on it and, as it
  does for a driver without a larger cell, put an ``sg13g2_buf_4``
  (``eco_slew_1118216``) beside it to take over the net: the weaker
  buffer then drove the whole net. Routed, the net is 1,123 um long
  (Metal2 308, Metal3 581, Metal4 215, Metal5 19 um) for loads within a
  box of about 120 x 430 um, so about twice its Steiner length; its wire
  capacitance reads 0.26 pF.
- ``_139635_/Y`` (``sg13g2_inv_1``) drives ``_059503_``: 0.29 pF of wire
  extracted against 0.09 pF estimated from its Steiner tree, 1,327 um
  routed (Metal3 827, Metal4 423 um) for about 510 um. The ECO's own
  extraction put it under 300 fF; sign-off's read 300.8 fF.
- The recovery miss. The path from ``rst_n`` through the test bypass mux
  ends in a chain of ``sg13g2_buf_2`` fanout buffers (``fanout17857``,
  ``fanout18098``, ``fanout18201``), each driving 130 to 300 fF, one
  added by each round's functional ``repair_design``. The functional
  mode does not time that path from the port; the test-mode sessions do
  repair it, to the 0.1 ns margin on Steiner estimates (runs/018 said
  they did not: that was wrong), and in the last round the estimate read
  +0.286 ns where sign-off read -0.009 ns.

The ECO changes (commit 1113e0b)
--------------------------------

- A pin within ``ECO_ELECTRICAL_MARGIN`` (10%) of its slew or capacitance
  limit counts as violating in the ECO's driver sizing, and
  ``repair_design`` repairs with the same slew and capacitance margins.
- A violating net whose driver is a buffer or inverter at its family's
  largest size has its loads split in two by place, each half behind an
  ``sg13g2_buf_8`` at the load nearest its centre, instead of a weaker
  buffer beside the driver.
- A slew buffer goes at the driver's violating output pin, on that pin's
  net (it went at the instance's origin, on its first output: on an SRAM
  that is a far corner and maybe another pin), and a driver is buffered
  once per call.
- Buffers that ``repair_design`` adds as ``sg13g2_buf_1``, ``buf_2`` or a
  delay cell are swapped for ``sg13g2_buf_4`` at once. Barring ``buf_1``
  and ``buf_2`` alone was tried first: ``repair_design`` then took
  ``sg13g2_dlygate4sd3_1`` as its weakest buffer.
- The test modes repair setup and recovery to ``ECO_TEST_SETUP_MARGIN``
  (0.3 ns).
- After each round's route, two sessions time the capture and shift modes
  on its extraction (``flow/eco_after.tcl``) and change nothing.

Run 30: one more sizing round on run 28's final database
--------------------------------------------------------

Run 30 ran the ECO's six sessions and the two new ones as a sizing round at
full layer capacity (variant ``eco_5`` in run 28's build folder, from run
28's ``eco/5_route.odb``), with the working tree's scripts at 6 threads,
then the flow's finishing steps. It was started five times, each time from
the base session:

1. 17:33 UTC: stopped in the base session (``CLOCK_TOP`` unset in the
   script that ran it).
2. 17:44 UTC: the functional repair buffered one SRAM output
   (``u_mem_luma_h0_r0``, data output limit 60 fF) in each of four
   driver sizing rounds, each buffer at the macro's origin corner and on
   its first output net; stopped.
3. 17:51 UTC, with the slew buffer at the violating pin and once per call:
   the capture mode read -0.699 ns before its repair, on a new
   ``sg13g2_buf_1`` (``fanout18227``) driving 0.19 pF at the end of the
   reset chain; stopped.
4. 18:05 UTC, with ``sg13g2_buf_1`` and ``buf_2`` barred: the same buffer
   came as ``sg13g2_dlygate4sd3_1``, -1.239 ns; stopped.
5. 18:18 to 19:33 UTC, the scripts as committed in 1113e0b, beside run 31:

==========================  ===========  ===========  ================
Session (fifth start)       Setup WNS    Hold WNS     Slew / cap pins
                            ns, slow     ns, fast
==========================  ===========  ===========  ================
base (run 28 final), func   +0.105       +0.051       2 / 0
func repair                 +0.105       +0.051       0 / 0
capture, before repair      +0.166       +0.041       0 / 0
capture, after repair       +0.311       +0.051       0 / 0
after route, func           +0.105       +0.051       0 / 0
after route, capture        +0.066       +0.041       0 / 0
after route, shift          +0.066       +0.041       0 / 0
==========================  ===========  ===========  ================

The functional repair sized 37 drivers and buffered 20 nets within the
margin, swapped one new weak buffer, and touched 162 nets; the route
session took one antenna margin round and left no router violation.

``signoff run -D variant=eco_5 -j 3 --only electrical,slack`` in run 28's
checkout: electrical PASS (28 of 28 items), slack PASS (57 of 57), setup
+0.066 ns and hold +0.041 ns. The whole sign-off run on that variant
followed (``signoff run -D variant=eco_5 -j 3``, no ``--record``, from
19:40 to 21:37 UTC): 29 checks pass, DRC (6,809 s), LVS, antenna,
electrical, slack, IR, gatesim, equiv and mutants among them; lock, frozen,
rebuilt and levels are not applicable; ``record`` fails, since without
``--record`` it compares the run's figures with runs/signoff.csv as of
that checkout (release 1.0's): 15 of 16 figures lie within 2%, and the
excepted endpoints read 3,302 against 3,214 recorded (2.7%). Its figures:
setup +0.066 ns, hold +0.041 ns, 114.15 mW, cell area 1.0239 mm2, wire
length 5.788 m, 51,449 timed endpoints. Run 30 is a trial on a database
that no single run at one commit made, not a release.

Own checks on run 30's variant, outside make signoff, in run 28's checkout (commit
f11441c, whose Makefile, scripts, constraints and sign-off configuration
equal commit 1113e0b's but for the global-route probe and the pending
list), at low priority beside run 31:

- ``make scan-shift``, ``reset-xcheck`` and ``bist-netlist`` on its final
  netlist: SCAN SHIFT PASS (8 chains of 868), RESET XCHECK PASS, BIST
  NETLIST PASS.
- ``make antenna-strict`` on its final GDS: 31 rules, ANTENNA PASS.
- ``make grid-check`` on its final database with the power table of its
  sign-off run (114.15 mW, load 1.25 times that): GRID CHECK PASS, Metal1
  77.9% of the derated limit as drawn (119.8% in the solver's model),
  Metal5 49.3%, TopMetal1 23.3%, vias at most 30.7%, drop 1.709% VDD and
  1.562% VSS.
- ``make clock-check`` on its final database: FAIL, skew 977 ps and
  insertion 3.318 ns against 300 ps and 2.5 ns, 2,792 narrow trunk
  segments (the stock tree, as on run 28).

Run 31: release 1.1, third attempt
----------------------------------

Run 31 is ``make signoff NUM_CORES=12`` at commit 1113e0b in a new clone
with an empty build folder, from 18:30:47 UTC, with repair on the global
routes (``GRT_REPAIR=1``, the default since run 29). Its tree step ended
at 18:57 UTC and its global-route step, with the repair, at 19:12 UTC. The
detailed route (antenna repair rounds of 477, 23, 2, 1 and 1 nets, one net
still listed by the router's antenna check at the end of the step) and the fill ended at 21:22 UTC, 2 h 51
min after the start at 12 threads, and the ECO's base session reads its routed
database exactly as run 29's: -2.003 ns, TNS -95.54 ns, hold -0.032 /
-0.086 ns, 227 slew and 10 capacitance pins. Round 1's functional repair
swapped 36 new weak buffers, sized 100 drivers and buffered 75 nets within
the margin, split the loads of one largest buffer, and ended at +0.100 ns
setup and +0.050 ns hold on its estimates with no slew or capacitance pin
(run 28's round 1 touched 1,792 nets, this one 1,230). Its route session
started at 21:30 UTC; at 22:36 UTC it had finished its detailed route and
one antenna repair round (17 nets) and was in its first margin round (466
nets within 40% of the cumulative limit). The run was stopped there, at
the end of the working session, with round 1 unfinished: a second ``make
signoff NUM_CORES=12`` in the same checkout keeps the route and redoes the
ECO from round 1.

Open from this record
---------------------

- Release 1.1 is not made: run 31 has no verdict.
- The ECO's first round spends most of its time in the antenna margin
  rounds (run 28: 49 min for the first at 8 threads). Run 31 took 2 h 51
  min to its routed database at 12 threads, and run 28's ECO took 5 h 31
  min at 8 threads: a whole run is more than one working session.
- The clock check fails on every whole run with the stock tree (run 30:
  977 ps, 3.318 ns, 2,792 narrow trunk segments).
