Long wires, macro clock pins and the clock trunk rule
=====================================================

Runs: run 12 is ``make gds NUM_CORES=8`` with the flow of commit b253841 and
the RTL of commit 66d446f. It placed, built the tree and was stopped in global
routing. Run 13 is seven global routes of run 12's tree database in separate
sessions (two threads each), with the supply and cell placement as built and
the trunk rule and layer adjustments varied.

Long wires at placement
-----------------------

The placed WNS of run 11 (-0.504 ns) came from one unbuffered net, and a
report of the slew limits on the same database showed 377 more. The write
buses of the SRAMs were driven by fanout buffers that the resizer had clustered
next to the driver, 2 mm from the macro pins they fed::

   fanout11969/X (sg13g2_buf_2)   8 loads   0.597 pF   1.383 ns
   u_mem_chroma_h1_1.u_macro/A_DIN[21]     limit 0.60   slew 5.25   -4.65 (VIOLATED)

``repair_design`` fixes slew at the driver only, so the far end of such a net
was never repaired. The flow now runs ``repair_design -max_wire_length 600``
before the stock resizer step and again after setup repair
(``flow/place_resize.tcl``, ``flow/place_repair.tcl``).

+-----------------------------+----------+----------+
| Placed, slow corner         | Run 11   | Run 12   |
+=============================+==========+==========+
| Setup WNS (ns)              | -0.504   | -0.243   |
+-----------------------------+----------+----------+
| Setup TNS (ns)              | -0.754   | -4.255   |
+-----------------------------+----------+----------+
| Hold WNS slow / fast (ns)   | -0.423 / | -0.226 / |
|                             | -0.173   | -0.091   |
+-----------------------------+----------+----------+
| Slew violations             | 377      | 4        |
+-----------------------------+----------+----------+
| Cells (buffers)             | 56,005   | 58,524   |
|                             | (5,828)  | (8,347)  |
+-----------------------------+----------+----------+
| Standard-cell area (um2)    | 877,925  | 927,300  |
+-----------------------------+----------+----------+
| Utilisation (%)             | 53.7     | 54.9     |
+-----------------------------+----------+----------+

The worst path is now ``m_axis_tready`` into the packer's output register, on
the input budget. ``make check-placed`` passes in func, capture and shift.

Macro clock pins
----------------

Before the tree is built, each SRAM's ``A_CLK`` and ``A_BIST_CLK`` are taken off
the clock net (``flow/cts_prepare.tcl``). After it, each macro gets an
``sg13g2_buf_8`` on the net that feeds its capture register's leaf buffer
(``flow/cts_repair.tcl``). The tree builder then saw 5 macro-tree sinks (the
clock gates) instead of 21. ``make clock-check`` on the tree database, slow
corner, placement parasitics:

+---------------------------+----------+----------+
| Clock ``clk``             | Run 6    | Run 12   |
+===========================+==========+==========+
| Insertion delay (ns)      | 3.974    | 3.010    |
+---------------------------+----------+----------+
| Skew (ps)                 | 856      | 678      |
+---------------------------+----------+----------+
| Macro pins, min/max (ns)  | 3.492 /  | 2.516 /  |
|                           | 3.880    | 2.817    |
+---------------------------+----------+----------+

Both are still over the plan's 2.5 ns and 300 ps. After the post-tree repair
the flow SDC's setup WNS was -0.006 ns, and hold met its 50 ps margin with 425
buffers.

Global routing and the trunk rule
---------------------------------

Run 12's global route did not converge. After 30 congestion iterations the
router dropped the trunk rule from one clock net and started another 30, with
the overflow growing (2,052 at iteration 15, 4,869 at iteration 25). The
overflow sat east of the chroma pairs, in the 180 um strip that holds the
output packer and the m_axis pins, over x = 2.2 to 2.9 mm and y = 0.33 to
0.75 mm. The strip's cells fill only 26% of it, so the demand is wiring that
passes through: the chroma and window read buses, the packer's queue and the
output bus.

Run 13, global route of run 12's tree database:

+-----+--------------------------+---------------------------+------------+--------------------------+
| Run | Trunk rule               | Adjustments M2/M3/M4/M5   | Iterations | Result                   |
+=====+==========================+===========================+============+==========================+
| A   | 2x width, 2x spacing     | 0.65/0.5/0.1/0.15         | 10         | not finished in 12 min   |
+-----+--------------------------+---------------------------+------------+--------------------------+
| B   | none                     | 0.65/0.5/0.1/0.15         | 10         | 1,650 overflow, 2 min    |
+-----+--------------------------+---------------------------+------------+--------------------------+
| C   | 2x width, 2x spacing     | 0.45/0.3/0.1/0.1          | 10         | not finished in 12 min   |
+-----+--------------------------+---------------------------+------------+--------------------------+
| D   | none                     | 0.45/0.3/0.1/0.1          | 10         | 428 overflow, 1.3 min    |
+-----+--------------------------+---------------------------+------------+--------------------------+
| E   | none                     | 0.3/0.2/0.05/0.05         | 30         | 104 overflow, 10 min     |
+-----+--------------------------+---------------------------+------------+--------------------------+
| F   | 2x width, 1x spacing     | 0.45/0.3/0.1/0.1          | 30         | rule dropped from one    |
|     |                          |                           |            | net, second round of 30  |
|     |                          |                           |            | started; stopped         |
+-----+--------------------------+---------------------------+------------+--------------------------+
| G   | 2x width, 1x spacing     | 0.3/0.2/0.05/0.05         | 30         | as F                     |
+-----+--------------------------+---------------------------+------------+--------------------------+

TopMetal1 stays at 0 in every case. With the rule on its 396 trunk nets the
router does not finish, even at default spacing. Without it, the lighter
adjustments leave 104 overflows, all in the same strip.

Changes for the next run:

- The packer strip grows from 180 to 300 um (``EAST_LOGIC`` in
  ``flow/floorplan.py``). The chroma pairs move 120 um west.
- The layer adjustments are those of E.
- The trunk rule is taken out of the flow, so DR-10 is not met. A rule on
  fewer nets, or one that keeps the trunks to Metal4 and above, has not been
  tried.

Not checked: detailed routing and everything after it on this database.
