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
