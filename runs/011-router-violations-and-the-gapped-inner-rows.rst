Router violations and the gapped inner rows
===========================================

Run 17's detailed route stopped after iteration 4 with 9,915 violations. We
mapped them (``scripts/drc_map.py`` on its ``5_route_drc.rpt``; the table is
``runs/img/run17-drc-map.txt``) before changing anything.

.. image:: img/run17-drc-map.png

Where the violations were
-------------------------

==============================  ========
Place                           Count
==============================  ========
over the six inner-row macros   9,169
within 10 um of a macro         219
elsewhere (logic)               507
==============================  ========

=============  ======  ===================================================
Layer          Count   Kind
=============  ======  ===================================================
Metal4         4,869   3,847 shorts, 1,022 spacing; 3,945 of the
                       offending shapes belong to VDD or VSS
TopMetal1      2,430   1,537 spacing, 893 shorts, almost all signal to
                       signal
Metal5         1,764   981 spacing, 783 shorts; 1,385 with VDD or VSS
Via4             397   cut spacing
Metal2           366
others            89
=============  ======  ===================================================

The map confirms two of the suspected causes and adds a third:

- TopMetal1 track demand over the inner rows. The violations are signal to
  signal on TopMetal1 over the macros. The technology LEF gives TopMetal1 a
  pitch of 2.28 um but a width and a spacing of 1.64 um each, so the tracks
  the router was given are 0.64 um apart at the wire edges and neighbouring
  tracks cannot both be used. Global routing counted every one of them, 44%
  more than fit, which is why it reported only 21 overflows there.
- The macro grid. Most Metal5 violations are signal wires against the
  macro grid's Metal5 straps (3 um every 20 um, taking 30% of Metal5 over a
  macro and extended over the halo), and the Via4 cut-spacing faults sit on
  the straps' via arrays.
- Metal4 over the macros, which we had not expected. The SRAM abstract
  obstructs Metal4 in bars 2.3 um wide every 5.6 um and puts its VDD!,
  VDDARRAY! and VSS! pins on Metal4 between them. Global routing counted the
  gaps as free and planned vertical wires there, and the detailed router
  could not fit them beside the supply pins and the Via4 arrays.

Pin access on the macros' bottom edges is not a cause: fewer than 300
violations lie within 10 um of a macro.

Underneath all three, every outer-row net that reaches the spine had to cross
an inner row (610 nets for the south half in run 15), and over a macro only
Metal5 and TopMetal1 are usable.

Fix
---

Commit 3f66fe1 changes the floorplan and the routing set-up:

- The three macros of each inner row stand 100 um apart. The two gaps give
  about 400 free vertical tracks on Metal2 and Metal4 together, so the outer
  rows' buses reach the spine without crossing a macro. Cells are held to
  30% density in the gaps. The die and the keep-out do not move.
- TopMetal1 tracks are laid at 3.28 um (width plus spacing).
- Metal4 over every macro is taken out of the global router's capacity
  (``flow/macro_layers.tcl``), for placement's estimate as well as for
  global routing.
- The macro grid is three pairs of 3 um Metal5 straps at 36 um, inside the
  macro outline. A 3 um strap may carry 2.9 mA at the derated limit, and an
  SRAM draws under 4 mA in the BIST window (43.3 mW for all 16 in run 17).
- Repair after global routing runs when the first route leaves no overflow.

Run 18
------

Run 18 is ``make route NUM_CORES=10`` with the flow of commit 3f66fe1, from
run 17's synthesis. Placement and the tree are those of the flow; only the
floorplan and the routing set-up changed.

+-----------------------------------+-----------------+-----------------+
|                                   | Run 17          | Run 18          |
+===================================+=================+=================+
| Placed utilisation                | 50.8%           | 50.8%           |
+-----------------------------------+-----------------+-----------------+
| Placed WNS, slow (ns)             | -0.190          | -0.147          |
+-----------------------------------+-----------------+-----------------+
| Global-route overflow (edges)     | 21              | 68              |
+-----------------------------------+-----------------+-----------------+
| TopMetal1 use at global route     |                 | 6.9%            |
+-----------------------------------+-----------------+-----------------+
| Router violations after           | 34,340 / 17,501 | 30,210 / 11,974 |
| iterations 0, 1, 2, 3, 4          | / 20,200 /      | / 10,516 / 323  |
|                                   | 10,528 / 9,915  | / 72            |
+-----------------------------------+-----------------+-----------------+
| Detailed route                    | stopped after   | 0 violations in |
|                                   | iteration 4     | 38 min, 10      |
|                                   |                 | threads         |
+-----------------------------------+-----------------+-----------------+

The global route's overflow lay in two places: 20 gcells at the keep-out's
north-east corner (x 360 to 396 um, y 280 to 310 um), where the south inner row
started 5 um from the keep-out and global routing put a few wires over the
keep-out (capacity 0), and about 40 gcells between the two chroma pairs. The
detailed router routed round both; ``make check-targets`` on the routed
database finds no wire in the keep-out.

Run 19: a passage by the keep-out
---------------------------------

Run 19 (commit 66dc7c6) moved the south inner row 60 um east to open a passage
by the keep-out, held cells to 50% between the chroma pairs, let every supply
strap pair cross the inner rows and dropped the SRAM output-side diodes. It
placed at -0.899 ns (``u_output_packer.read_pointer[4]``) and its global route
left 4,783 overflowing edges (13,898 in all), almost all over x 2.2 to 2.8 mm,
y 0.2 to 0.6 mm, between the south inner row's east end and the lower chroma
pair. We stopped it before the detailed route and went back to run 18's
floorplan (commit 2c85959).

DR-10, attempt 2
----------------

On run 18's tree database, with the gapped floorplan and five congestion
iterations, a rule of twice the minimum width (default spacing) on the 371
trunk nets of ``clk`` went the way of run 13: while any overflow was left the
global router took the rule off one net at a time (GRT-0273), seven nets in
six minutes, and we stopped it.

DR-10, attempt 3
----------------

The third attempt puts the rule on after routing, as an ECO: on run 18's routed
database the 371 trunk nets of ``clk`` took a rule of twice the minimum width
(0.4 um on Metal2 to Metal5, 3.28 um on TopMetal1), their wires were taken
out, the global routes were rebuilt from run 18's guides and the nets routed
again in detail, with every other wire in place. The rule stayed on all 371
nets. The detailed route left 38 violations after eight iterations (70 min,
four threads), and ``scripts/clock_tree_check.py`` on that database read:

+-------------------------------------+----------------+------------------+
|                                     | Run 18         | Attempt 3        |
+=====================================+================+==================+
| Trunk segments under 2 x minimum    | 2,297          | 209 (206 Metal2) |
+-------------------------------------+----------------+------------------+
| Skew, slow corner, extracted        | 302 ps         | 302 ps           |
+-------------------------------------+----------------+------------------+
| Insertion, slow corner, extracted   | 1.697 ns       | 1.697 ns         |
+-------------------------------------+----------------+------------------+

The register arrivals did not move. The narrow pieces are Metal2 jogs more than
0.5 um from a pin, and 38 router violations remain, so this is not yet part of
the flow. It is the best of the
three attempts; the next step is to run it as a session of the ECO stage with
the router's full iteration count.

Whole sign-off of run 18 before the ECO
---------------------------------------

``signoff run -D variant=base -j 8 --record`` on run 18's routed, filled and
streamed database (96 min; figures in ``runs/signoff.csv``): SIGNOFF FAIL, 23
passed. Routing, DRC (kit deck, no waiver) and LVS pass; their pending rows
failed only as rows with nothing under them. IR fails: VDD 2.41% (28.9 mV at
(900.9, 1176.0) um) against 1.6%, where run 17 passed; run 17's macro grid ran
over the halos, so its Metal5 straps were continuous along each abutted row
and carried current east to west. Open: one antenna net (231.75 on Metal2),
func setup -2.75 ns, func hold -0.197 ns, capture and shift hold -0.715 ns and
recovery -0.356 ns, 620 slew pins, clock slew 305.6 ps (typical).

The ECO stage
-------------

The ECO's repair sessions ran on run 18 (func before -2.753 ns and 620 slew
pins, equal to sign-off; after func repair 0.000 ns, hold +0.163 ns; capture
hold -0.715 to +0.163 ns with one delay cell). Its route session routed to no
violation and no antenna net, but 176 nets made by the repairs had no wires
(ODB-0232), and a second incremental route of those nets left them so. No ECO
database was written. The failed database is kept for the next pass.
