Tree and global route at RTL freeze
===================================

Run 14 is ``make gds NUM_CORES=12`` on the RTL with the alternating BIST
background (commit ec39b98) and the flow of commits c69033b to cd1eedc. It
placed once and was restarted three times at the tree or global route, for the
reasons below. The database of each stage stays in the build folder.

Placement
---------

``make place``, from ``3_8_placed.rpt``::

   FIGURE cells 59179
   FIGURE cells_without_buffers 50535
   FIGURE flops 7005
   FIGURE cell_area_um2 934543
   FIGURE utilisation_pct 55.1
   FIGURE slow_setup_wns_ns -0.149
   FIGURE slow_setup_tns_ns -3.208
   FIGURE slow_hold_wns_ns -0.360
   FIGURE fast_hold_wns_ns -0.145

``make check-placed`` passes in func, capture and shift, ``make
check-targets`` passes (8 chains of 868 flops, 61 TAP flops left out), and
``signoff run --early`` passes (sdc, constrained, exceptions). On the tree
database, sign-off's size, structure, equiv, rtl, crossings and gatesim pass.

Clock tree
----------

The tree step's repair leaves the flow SDC's setup WNS at -0.025 ns, and hold
meets its 50 ps margin with 399 buffers. ``make clock-check`` on the tree
database, slow corner, placement parasitics::

   registers                  6702    2.485    2.757    3.185
   macro clock pins             32    2.492    2.849    3.136
   Skew (latest - earliest arrival): 700 ps, limit 300 ps  FAIL
   Insertion delay (latest arrival): 3.185 ns, limit 2.50 ns  FAIL

Global routing
--------------

The first global route stalled as run 12's had. The trunk rule was gone, but
the tree builder's own spacing rule on 46 root nets was not, and the router
again dropped it one net per 30 congestion iterations. The routing hook now
takes every rule off first. Then 30 iterations ended with 144 overflows::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          619435        195687           31.59%             0 /  1 /  2
   Metal3          859331        358277           41.69%             1 /  0 / 23
   Metal4          874331         93878           10.74%             1 /  1 /  6
   Metal5         1175019        185060           15.75%             2 /  0 / 110
   TopMetal1       251966         34571           13.72%             1 /  0 /  3
   Total          3780082        867473           22.95%             5 /  2 / 144

What is left lies over the chroma pairs, on the chroma read buses. The wider
packer strip cleared the strip itself.

Two flow faults followed. The incremental route after the global-route repair
(185 slew and 78 capacitance repairs) ran over 25 minutes on one thread and
was stopped, so repair after global routing is skipped and left to an ECO on
the routed database. The flow's last incremental route then stopped with
GRT-0116 on the overflow that the first route had been allowed to leave. The
routing hook now passes ``-allow_congestion`` to incremental routes too.

The tree hook had also named each macro clock buffer after its net, which a
Verilog netlist cannot hold, so the scan-shift, BIST and reset simulations
failed to compile. The buffers now have names of their own, and the routing
hooks rename any instance that still shares a net's name.

Grid
----

``make grid-check`` on the tree database, the first check of the grid without
core Metal5 straps. The load is an assumed 76 mW spread by OpenSTA's default
activity and scaled to 1.25 times, fed at the five tap pins of each rail::

   VDD        5      95.00     14.40    1.200  PASS
   VSS        5      95.00     13.00    1.083  PASS
   Metal1          1    0.600    0.480     0.4700     0.5059       84.3%  FAIL    (1907.3, 1149.1) 0.44 um wide
   Metal5          2    1.200    0.960     0.4706     0.3670       39.2%  PASS    (688.3, 34.1) 12.00 um wide
   TopMetal1      15    9.000    7.200     1.4117     1.7178       19.1%  PASS    (608.5, 54.0) 4.00 um wide

The drop rose from 0.77% (run 6, with core Metal5 straps) to 1.20%, within the
2% line. The Metal1 rails fell from 133% to 84% of the derated limit with the
smaller clock buffers, still over the 80% allowed.

Detailed routing
----------------

Detailed routing of the global-route database started at 22:15 with 12
threads. Violations after each optimization iteration::

   iteration   0       1       2       3       4       5       6       7
   violations  37,959  19,252  18,506  5,793   4,489   4,111   3,855   3,534

It was about five minutes an iteration and still running when this record was
written, so there is no routed database, GDS or whole sign-off run from this
pass. The next pass starts detailed routing again from ``5_1_grt.odb``.

Reproduction
------------

CI's flow part (``.ci/run`` in a clean clone of commit 1a6a756, 8 threads)
gave the same placed figures (59,179 cells, slow WNS -0.149 ns), passed
check-placed, the early sign-off run and check-targets, and took 19 minutes
for the whole CI run.
