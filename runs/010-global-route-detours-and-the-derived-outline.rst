Global-route detours and the derived outline
============================================

Runs 15 to 17 start from run 14's placement and tree. Run 14's detailed route
was slow to converge and its global-route timing was far off, so we looked at
the global routes before routing in detail again.

Run 15: congestion iterations
-----------------------------

Run 14's global route (30 congestion iterations, 144 overflows left) read a
slow-corner WNS of -16.49 ns and a TNS of -1,282 ns in ``5_global_route.rpt``.
The worst paths ran through nets of 0.6 to 1.4 pF::

   8    1.36    6.88    2.82    7.11 ^ fanout12478/X (sg13g2_buf_1)
                                      net12469 (net)

``net12469`` has eight pins in a box of 300 x 260 um, and 8.4 mm of guides.
Over the whole design the guides came to 10.1 m against 4.7 m of
half-perimeter, and 634 nets had detours of over 1 mm. A BIST address net
from the south outer row to a buffer 240 um north of it went east along the
channel, up the east side, west along the north edge and back down the west
side. Of the 610 nets that join the south outer row to the spine, 176 went
round a row end instead of crossing the inner row on TopMetal1.

The overflow did not fall steadily with the iterations (221, 423, 269, 518,
203 and 170 at iterations 5 to 30). Nets ripped up in the late iterations
took whatever path was free, however long. Run 15 repeated the global route
on run 14's tree with five iterations:

+------------------------------+-----------------+----------------+
|                              | 30 iterations   | 5 iterations   |
|                              | (run 14)        | (run 15)       |
+==============================+=================+================+
| Overflow                     | 144             | 322            |
+------------------------------+-----------------+----------------+
| Global-route wire length     | 7.52 m          | 6.47 m         |
+------------------------------+-----------------+----------------+
| Nets with over 1 mm detour   | 634             | 85             |
+------------------------------+-----------------+----------------+
| Slow WNS / TNS at global     | -16.49 / -1,282 | -0.71 / -19.6  |
| route                        | ns              | ns             |
+------------------------------+-----------------+----------------+

The routing hook now sets five iterations and leaves the rest of the overflow
to the detailed router.

Run 16: SRAM diodes, trial outline
----------------------------------

The hook also places 2,440 diodes (``sg13g2_antennanp``) in front of the SRAM
inputs that logic drives, and 544 beside gates that SRAM outputs reach over
more than 50 um. Run 16 routed run 14's tree again with both changes: 349
overflows, 6.61 m, WNS -1.49 ns (an ``xor2_1`` driving 0.16 pF in the gain
unit). The detailed router took 17 minutes for its first pass and 11 to 15 for
each of the next, with 34,830, 23,972, 28,070 and 17,145 violations after
iterations 0 to 3. It was stopped there in favour of run 17.

Run 17: derived outline
-----------------------

Run 17 places the RTL-freeze netlist again in the outline derived at freeze
(core 2,993 x 1,501 um, die 3,243 x 1,622 um), with the same flow as run 16.

+-----------------------------+-----------------+-----------------+
|                             | Run 14/16       | Run 17          |
+=============================+=================+=================+
| Core                        | 2,880 x 1,440   | 2,993 x 1,501   |
+-----------------------------+-----------------+-----------------+
| Placed utilisation          | 55.1%           | 50.8%           |
+-----------------------------+-----------------+-----------------+
| Placed WNS / TNS (slow)     | -0.149 / -3.21  | -0.190 / -4.96  |
+-----------------------------+-----------------+-----------------+
| Setup after the tree        | -0.025          | +0.006          |
+-----------------------------+-----------------+-----------------+
| Hold buffers at the tree    | 399             | 309             |
+-----------------------------+-----------------+-----------------+
| Skew / insertion (slow,     | 700 ps / 3.185  | 747 ps / 3.238  |
| ``make clock-check``)       | ns              | ns              |
+-----------------------------+-----------------+-----------------+
| Overflow at global route    | 349             | 21              |
+-----------------------------+-----------------+-----------------+
| Global-route wire length    | 6.61 m          | 6.47 m          |
+-----------------------------+-----------------+-----------------+
| Nets with over 1 mm detour  | 98              | 31              |
+-----------------------------+-----------------+-----------------+
| WNS / TNS at global route   | -1.49 / -35.9   | -0.70 / -20.1   |
+-----------------------------+-----------------+-----------------+

The 21 overflows left are on Metal5 and Metal3 over the chroma pairs. The
tree is no better: its insertion is set by the distance from the ``clk`` pin
at the west edge to the far macro rows, not by the core's size.

Run 17: detailed route
~~~~~~~~~~~~~~~~~~~~~~

The detailed router (12 threads) left 34,340, 17,501, 20,200, 10,528, 9,915
and 9,623 violations after iterations 0 to 5. The first pass took 17 minutes,
later ones 7 to 10, and each removed only 3 to 6% of what was left, so a
clean route was hours away. To have a streamed layout for a whole sign-off
run, the route was run again (the router repeats exactly at a fixed thread
count) and stopped after iteration 3::

   make -f $FLOW_HOME/Makefile ... FLOW_VARIANT=base NUM_CORES=12 \
       DETAILED_ROUTE_END_ITERATION=4 SKIP_ANTENNA_REPAIR_POST_DRT=1 route

The routed database therefore carries about 10,500 router violations, and
the post-route antenna repair did not run. The ECO stage (``flow/eco.tcl``)
was not run on it, because its incremental route would have to clear those
violations first. Its repair and legalisation half ran on run 15's
global-route database, with placement parasitics; the extraction and the
incremental detailed route have not run yet.

Run 17: whole sign-off
~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/boonville_shp.toml -D variant=base -j 12 --record``
on the routed database before the ECO (``6_final`` of the base variant).
The flow's own final report read a slow WNS of -1.05 ns and a TNS of
-27.1 ns with its extraction and the flow SDC.

+-------------+---------------------------------------------------------------+
| Check       | Result                                                        |
+=============+===============================================================+
| lock,       | pass                                                          |
| design,     |                                                               |
| bench,      |                                                               |
| coverage,   |                                                               |
| mutants     |                                                               |
+-------------+---------------------------------------------------------------+
| size,       | pass on the final netlist (crossings 11 of 11)                |
| structure,  |                                                               |
| crossings,  |                                                               |
| equiv, rtl, |                                                               |
| gatesim     |                                                               |
+-------------+---------------------------------------------------------------+
| placement,  | pass                                                          |
| macros,     |                                                               |
| grid,       |                                                               |
| parasitics, |                                                               |
| corners,    |                                                               |
| sdc,        |                                                               |
| constrained,|                                                               |
| exceptions  |                                                               |
+-------------+---------------------------------------------------------------+
| power, ir   | pass: 111.8 mW on the workload at the typical corner          |
+-------------+---------------------------------------------------------------+
| routing     | fail: 9,915 router violations left (shorts and spacing to the |
|             | macro grid on Metal4 and Metal5, TopMetal1 spacing)           |
+-------------+---------------------------------------------------------------+
| lvs         | fail: 108 shorts                                              |
+-------------+---------------------------------------------------------------+
| drc         | fail: 11 of 14 rules, among them TM1.b (873), M5.b (502),     |
|             | M4.b (393), M4.e (136), M2.b (82); the deck took 80 minutes   |
+-------------+---------------------------------------------------------------+
| antenna     | fail: 332 nets, ratio up to 454 on Metal3                     |
+-------------+---------------------------------------------------------------+
| slack       | fail: func setup -1.67 ns (slow, 341 endpoints); func hold    |
|             | -0.14 ns at SRAM ``A_DIN``; capture and shift hold -1.09 ns   |
|             | on the ring_clk to clk configuration transfer                 |
+-------------+---------------------------------------------------------------+
| electrical  | fail: 451 slew pins at the slow corner (3.72 ns), 13          |
|             | capacitance, 7 fanout (``clkbuf_0_jtag_tck`` drives 16)       |
+-------------+---------------------------------------------------------------+
| clocks      | fail: clock slew 282 ps at five chroma capture registers      |
|             | (typical corner)                                              |
+-------------+---------------------------------------------------------------+

Every failing item is a row of ``signoff/pending``. The pending list was
written from this run, after it had started, so the run's own verdict is
FAIL rather than OPEN (22 passed; routing, antenna, drc, lvs, slack, clocks
and electrical failed). Its figures are in ``runs/signoff.csv``.

The project's own checks on the same layout:

- ``make scan-shift``, ``make reset-xcheck`` and ``make bist-netlist`` pass
  on ``6_final.v`` (8 chains of 868).
- ``make clock-check`` on ``6_final.odb`` (extracted, slow corner): insertion
  1.714 ns (pass), skew 408 ps (fail), 2,323 trunk segments at minimum width
  (fail, DR-10). The tree's placement estimate had read 3.24 ns and 747 ps.
- ``make grid-check`` with sign-off's instance power at 1.25 times 111.8 mW:
  drop 1.72% on VDD and 1.71% on VSS (pass), Metal1 rails at 195% of the
  derated limit (fail), Metal5 at 73%. On ``6_final.odb`` OpenROAD's
  ``write_pg_spice`` stopped with ``map::at``, so the check ran on the tree
  database, whose grid is the same, with the filler and diode rows (no power)
  left out of the table.
- DR-8: the BIST window on ``6_final.v`` draws 112.2 mW (43.3 mW in the
  macros) against the workload's 111.8 mW, a ratio of 1.004, which fails at
  1.0 and passes at the grid's 1.25.
