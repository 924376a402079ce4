Runs
====

One row per run that decided something. Slack is at the slow corner in func
with 5% OCV and 250 ps setup uncertainty; area is standard-cell area without
fill.

+-----+----------+-----------------------+--------+---------+---------+----------+-----+-----------+----------------------------------+
| Run | Commit   | Stage reached         | WNS ns | TNS ns  | Hold ns | Overflow | DRC | Area um2  | Record                           |
+=====+==========+=======================+========+=========+=========+==========+=====+===========+==================================+
| 1   | f789fb1  | synthesis, 17 columns |        |         |         |          |     | 1,275,080 | First synthesis and the choice   |
|     |          |                       |        |         |         |          |     |           | of SAD_COLUMNS                   |
+-----+----------+-----------------------+--------+---------+---------+----------+-----+-----------+----------------------------------+
| 2   | f789fb1  | synthesis, 9 columns  |        |         |         |          |     | 749,010   | First synthesis and the choice   |
|     |          |                       |        |         |         |          |     |           | of SAD_COLUMNS                   |
+-----+----------+-----------------------+--------+---------+---------+----------+-----+-----------+----------------------------------+
| 3   | 7811e3f  | placement, repaired   | -1.63  | -919    |         |          |     | 866,000   | First placement of the whole     |
|     |          |                       |        |         |         |          |     |           | design                           |
+-----+----------+-----------------------+--------+---------+---------+----------+-----+-----------+----------------------------------+
| 4   | bcd91d5  | placement, repaired   | -0.361 | -3.17   | -0.223  |          |     | 871,032   | Placement after the RTL timing   |
|     |          |                       |        |         |         |          |     |           | fixes                            |
+-----+----------+-----------------------+--------+---------+---------+----------+-----+-----------+----------------------------------+
| 5   | 6e5d8f3  | placement, repaired   | -0.330 | -1.60   | -0.286  |          |     | 871,097   | Placement of the committed RTL   |
+-----+----------+-----------------------+--------+---------+---------+----------+-----+-----------+----------------------------------+
| 6   | 6e5d8f3  | clock tree; global    | -0.208 | -9.7    | +0.050  | not      |     | 0.877 mm2 | Clock tree and the first global  |
|     |          | route stopped         |        |         |         | cleared  |     | +tree     | route                            |
+-----+----------+-----------------------+--------+---------+---------+----------+-----+-----------+----------------------------------+
| 7   | bcd91d5+ | global route trials   |        |         |         | 22,700   |     |           | Global-route experiments on the  |
|     |          | on the tree database  |        |         |         | at best  |     |           | tree database                    |
+-----+----------+-----------------------+--------+---------+---------+----------+-----+-----------+----------------------------------+
| 8   | trial    | clock tree, density   | -1.194 |         | +0.047  | 35,400   |     | 0.930 mm2 | Global-route experiments on the  |
|     | flow     | 0.50, capture at      |        |         |         |          |     |           | tree database                    |
|     |          | macros                |        |         |         |          |     |           |                                  |
+-----+----------+-----------------------+--------+---------+---------+----------+-----+-----------+----------------------------------+
| 9   | baf7b31  | placement, repaired   | -0.642 | -1.21   | -0.531  |          |     | 877,872   | Grid via stacks and the global   |
|     |          | (core Metal5 straps)  |        |         |         |          |     |           | route overflow                   |
+-----+----------+-----------------------+--------+---------+---------+----------+-----+-----------+----------------------------------+
| 10  | 6706c2c  | global route, 3       |        |         |         | 18,883   |     |           | Grid via stacks and the global   |
|     |          | iterations, on run 9  |        |         |         | before,  |     |           | route overflow                   |
|     |          |                       |        |         |         | 56 after |     |           |                                  |
+-----+----------+-----------------------+--------+---------+---------+----------+-----+-----------+----------------------------------+
| 11  | d6a6839  | placement, repaired   | -0.504 | -0.754  | -0.423  |          |     | 877,925   | Grid via stacks and the global   |
|     |          | (new grid)            |        |         |         |          |     |           | route overflow                   |
+-----+----------+-----------------------+--------+---------+---------+----------+-----+-----------+----------------------------------+
| 12  | b253841  | placement, repaired,  | -0.243 | -4.255  | -0.226  |          |     | 927,300   | Long wires, macro clock pins and |
|     |          | and tree              |        |         |         |          |     |           | the clock trunk rule             |
+-----+----------+-----------------------+--------+---------+---------+----------+-----+-----------+----------------------------------+
| 13  | c69033b  | global route of run   |        |         |         | 104 at   |     |           | Long wires, macro clock pins and |
|     |          | 12's tree, seven      |        |         |         | best     |     |           | the clock trunk rule             |
|     |          | variants              |        |         |         |          |     |           |                                  |
+-----+----------+-----------------------+--------+---------+---------+----------+-----+-----------+----------------------------------+
| 14  | cd1eedc  | placement, tree,      | -0.149 | -3.208  | -0.360  | 144      |     | 934,543   | Tree and global route at RTL     |
|     |          | global route;         |        |         |         |          |     |           | freeze                           |
|     |          | detailed route        |        |         |         |          |     |           |                                  |
|     |          | started               |        |         |         |          |     |           |                                  |
+-----+----------+-----------------------+--------+---------+---------+----------+-----+-----------+----------------------------------+
| 15  | 0c43dfd  | global route of run   | -0.71  | -19.6   |         | 322      |     |           | Global-route detours and the     |
|     |          | 14's tree, 5          |        |         |         |          |     |           | derived outline                  |
|     |          | congestion iterations |        |         |         |          |     |           |                                  |
+-----+----------+-----------------------+--------+---------+---------+----------+-----+-----------+----------------------------------+
| 16  | 0c43dfd  | global route with     | -1.49  | -35.9   |         | 349      |     |           | Global-route detours and the     |
|     |          | SRAM diodes; detailed |        |         |         |          |     |           | derived outline                  |
|     |          | route stopped at      |        |         |         |          |     |           |                                  |
|     |          | 17,145 violations     |        |         |         |          |     |           |                                  |
|     |          | after iteration 3     |        |         |         |          |     |           |                                  |
+-----+----------+-----------------------+--------+---------+---------+----------+-----+-----------+----------------------------------+
| 17  | fdadfc4  | derived outline:      | -1.67  | -115.3  | -0.14   | 21       |     | 0.936 mm2 | Global-route detours and the     |
|     |          | placement, tree,      |        |         |         |          |     | placed    | derived outline                  |
|     |          | route stopped after   |        |         |         |          |     |           |                                  |
|     |          | iteration 4 with      |        |         |         |          |     |           |                                  |
|     |          | 9,915 violations,     |        |         |         |          |     |           |                                  |
|     |          | GDS, whole sign-off   |        |         |         |          |     |           |                                  |
+-----+----------+-----------------------+--------+---------+---------+----------+-----+-----------+----------------------------------+
| 18  | 3f66fe1  | gapped inner rows,    | -0.147 |         | -0.406  | 68       | 0   |           | Router violations and the gapped |
|     |          | TopMetal1 tracks,     |        |         |         |          |     |           | inner rows                       |
|     |          | macro grid: placed,   |        |         |         |          |     |           |                                  |
|     |          | tree, routed with 0   |        |         |         |          |     |           |                                  |
|     |          | violations            |        |         |         |          |     |           |                                  |
+-----+----------+-----------------------+--------+---------+---------+----------+-----+-----------+----------------------------------+
| 19  | 66dc7c6  | passage by the keep-  | -0.899 | -18.2   | -0.397  | 4,783    |     | 0.949 mm2 | Router violations and the gapped |
|     |          | out, chroma-gap       |        |         |         |          |     | placed    | inner rows                       |
|     |          | density, all straps:  |        |         |         |          |     |           |                                  |
|     |          | placed, tree, global  |        |         |         |          |     |           |                                  |
|     |          | route; stopped        |        |         |         |          |     |           |                                  |
+-----+----------+-----------------------+--------+---------+---------+----------+-----+-----------+----------------------------------+
| 18e | 306aa78  | ECO on run 18:        | -2.52  | -91.0   | -0.173  |          | 0   |           | The ECO on run 18 and the grid   |
|     |          | repair, grid          |        |         |         |          |     |           | additions                        |
|     |          | additions (north      |        |         |         |          |     |           |                                  |
|     |          | jumpers, Metal5       |        |         |         |          |     |           |                                  |
|     |          | bars), incremental    |        |         |         |          |     |           |                                  |
|     |          | route, GDS, whole     |        |         |         |          |     |           |                                  |
|     |          | sign-off              |        |         |         |          |     |           |                                  |
+-----+----------+-----------------------+--------+---------+---------+----------+-----+-----------+----------------------------------+
| 20  | 5a16452  | grid at the floorplan | -0.259 | -4.32   | -0.410  | 102      | 0   |           | The ECO on run 18 and the grid   |
|     |          | (jumpers, Metal5      |        |         |         |          |     |           | additions                        |
|     |          | bars), 8 threads:     |        |         |         |          |     |           |                                  |
|     |          | placed, tree, routed  |        |         |         |          |     |           |                                  |
|     |          | with 0 violations,    |        |         |         |          |     |           |                                  |
|     |          | ECO started           |        |         |         |          |     |           |                                  |
+-----+----------+-----------------------+--------+---------+---------+----------+-----+-----------+----------------------------------+
| 21  | 021a0a8  | run 20's flow from an | -0.259 | -4.32   | -0.410  | 102      | 0   | 934,626   | Run 21 and the ECO in two rounds |
|     |          | empty build folder, 8 |        |         |         |          |     |           |                                  |
|     |          | threads: placed,      |        |         |         |          |     |           |                                  |
|     |          | tree, routed with 0   |        |         |         |          |     |           |                                  |
|     |          | violations in 1 h 45  |        |         |         |          |     |           |                                  |
|     |          | min                   |        |         |         |          |     |           |                                  |
+-----+----------+-----------------------+--------+---------+---------+----------+-----+-----------+----------------------------------+
| 21e | 322e931  | ECO on run 21 in two  | -1.641 | -38.5   | -0.063  |          | 0   |           | Run 21 and the ECO in two rounds |
|     |          | rounds (repair,       |        |         |         |          |     |           |                                  |
|     |          | legalised in session; |        |         |         |          |     |           |                                  |
|     |          | incremental route),   |        |         |         |          |     |           |                                  |
|     |          | GDS, views, whole     |        |         |         |          |     |           |                                  |
|     |          | sign-off              |        |         |         |          |     |           |                                  |
+-----+----------+-----------------------+--------+---------+---------+----------+-----+-----------+----------------------------------+
| 21t | 2feed94  | ECO trials on run 21: | +0.085 | 0       | +0.040  |          | 0   |           | Sizing rounds and release 1.0    |
|     |          | round 1 at full       |        |         |         |          |     |           |                                  |
|     |          | capacity; sizing      |        |         |         |          |     |           |                                  |
|     |          | rounds on run 21e     |        |         |         |          |     |           |                                  |
+-----+----------+-----------------------+--------+---------+---------+----------+-----+-----------+----------------------------------+
| 22  | 139340d  | release run: run 21's | +0.101 | 0       | +0.031  | 102      | 0   |           | Sizing rounds and release 1.0    |
|     |          | flow from a clean     |        |         |         |          |     |           |                                  |
|     |          | checkout (bit for bit |        |         |         |          |     |           |                                  |
|     |          | the same route), ECO  |        |         |         |          |     |           |                                  |
|     |          | in four rounds, GDS,  |        |         |         |          |     |           |                                  |
|     |          | views, whole sign-off |        |         |         |          |     |           |                                  |
|     |          | (SIGNOFF PASS)        |        |         |         |          |     |           |                                  |
+-----+----------+-----------------------+--------+---------+---------+----------+-----+-----------+----------------------------------+
| 23  | 85bd932  | grid additions at the | -0.002 | 0       | -0.001  | 117      | 0   |           | Grid at the floorplan and the    |
|     |          | floorplan, ECO        |        |         |         |          |     |           | designed clock top               |
|     |          | antenna margin; clean |        |         |         |          |     |           |                                  |
|     |          | checkout, 8 threads:  |        |         |         |          |     |           |                                  |
|     |          | routed (117 overflow  |        |         |         |          |     |           |                                  |
|     |          | edges, 0 violations), |        |         |         |          |     |           |                                  |
|     |          | ECO rounds 1 to 3     |        |         |         |          |     |           |                                  |
+-----+----------+-----------------------+--------+---------+---------+----------+-----+-----------+----------------------------------+
| 24  | dc638f8  | designed clock top    | -0.221 |         |         | 105      |     |           | Grid at the floorplan and the    |
|     |          | (CLOCK_TOP=1), 4      |        |         |         |          |     |           | designed clock top               |
|     |          | threads: tree 140 ps, |        |         |         |          |     |           |                                  |
|     |          | 2.344 ns; global      |        |         |         |          |     |           |                                  |
|     |          | route kept the rule   |        |         |         |          |     |           |                                  |
|     |          | on 589 of 603 nets;   |        |         |         |          |     |           |                                  |
|     |          | stopped in detailed   |        |         |         |          |     |           |                                  |
|     |          | route                 |        |         |         |          |     |           |                                  |
+-----+----------+-----------------------+--------+---------+---------+----------+-----+-----------+----------------------------------+
| 23a | b77d36d  | run 23's ECO round 4  | +0.024 | 0       | -0.116  |          | 0   |           | Antenna margin on the cumulative |
|     |          | route session again   |        |         |         |          |     |           | ratio, and release 1.1           |
|     |          | with the CAR margin   |        |         |         |          |     |           |                                  |
|     |          | of 40%, 3 threads:    |        |         |         |          |     |           |                                  |
|     |          | 1,024 diodes in three |        |         |         |          |     |           |                                  |
|     |          | margin rounds, 4 h 02 |        |         |         |          |     |           |                                  |
|     |          | min; strict deck PASS |        |         |         |          |     |           |                                  |
+-----+----------+-----------------------+--------+---------+---------+----------+-----+-----------+----------------------------------+
| 24  | dc638f8  | resumed from its      |        |         |         | 105      | 0   |           | Antenna margin on the cumulative |
|     |          | global route:         |        |         |         |          |     |           | ratio, and release 1.1           |
|     |          | detailed route 0      |        |         |         |          |     |           |                                  |
|     |          | violations, 4 h 42    |        |         |         |          |     |           |                                  |
|     |          | min; clock check      |        |         |         |          |     |           |                                  |
|     |          | extracted 555 ps,     |        |         |         |          |     |           |                                  |
|     |          | 2.442 ns, 58 narrow   |        |         |         |          |     |           |                                  |
|     |          | trunk segments        |        |         |         |          |     |           |                                  |
+-----+----------+-----------------------+--------+---------+---------+----------+-----+-----------+----------------------------------+
| 25  | b77d36d  | release 1.1 attempt:  | -3.054 | -226.67 | -0.224  | 117      | 0   |           | Antenna margin on the cumulative |
|     |          | clean checkout, 8     |        |         |         |          |     |           | ratio, and release 1.1           |
|     |          | threads; route bit    |        |         |         |          |     |           |                                  |
|     |          | for bit run 23's;     |        |         |         |          |     |           |                                  |
|     |          | stopped in ECO round  |        |         |         |          |     |           |                                  |
|     |          | 1                     |        |         |         |          |     |           |                                  |
+-----+----------+-----------------------+--------+---------+---------+----------+-----+-----------+----------------------------------+
| 26  | be0c217  | designed top with the | +0.010 | 0       |         | 106      |     |           | Antenna margin on the cumulative |
|     |          | local trees split:    |        |         |         |          |     |           | ratio, and release 1.1           |
|     |          | tree 147 ps, 2.417    |        |         |         |          |     |           |                                  |
|     |          | ns; rule dropped on   |        |         |         |          |     |           |                                  |
|     |          | 14 nets at global     |        |         |         |          |     |           |                                  |
|     |          | route; stopped in     |        |         |         |          |     |           |                                  |
|     |          | detailed route        |        |         |         |          |     |           |                                  |
+-----+----------+-----------------------+--------+---------+---------+----------+-----+-----------+----------------------------------+
| 27  | trial    | chroma middle gap 148 |        |         |         | 441      |     |           | Antenna margin on the cumulative |
|     |          | um, outer gaps about  |        |         |         |          |     |           | ratio, and release 1.1           |
|     |          | 10 um smaller: global |        |         |         |          |     |           |                                  |
|     |          | route only            |        |         |         |          |     |           |                                  |
+-----+----------+-----------------------+--------+---------+---------+----------+-----+-----------+----------------------------------+
| 28  | f11441c  | release 1.1, second   | +0.105 | 0       | +0.051  | 117      | 0   |           | Release 1.1, and repair on the   |
|     |          | attempt: clean        |        |         |         |          |     |           | global routes                    |
|     |          | checkout, 8 threads;  |        |         |         |          |     |           |                                  |
|     |          | route bit for bit run |        |         |         |          |     |           |                                  |
|     |          | 23's; a second make   |        |         |         |          |     |           |                                  |
|     |          | signoff in the same   |        |         |         |          |     |           |                                  |
|     |          | checkout redid the    |        |         |         |          |     |           |                                  |
|     |          | ECO (5 h 31 min;      |        |         |         |          |     |           |                                  |
|     |          | slack is the ECO's    |        |         |         |          |     |           |                                  |
|     |          | timing after its last |        |         |         |          |     |           |                                  |
|     |          | round, 2 slew pins    |        |         |         |          |     |           |                                  |
|     |          | left); sign-off FAIL: |        |         |         |          |     |           |                                  |
|     |          | 2 SRAM data pins over |        |         |         |          |     |           |                                  |
|     |          | the slew limit, 1 pin |        |         |         |          |     |           |                                  |
|     |          | at 300.8 fF, recovery |        |         |         |          |     |           |                                  |
|     |          | -0.009 ns in capture  |        |         |         |          |     |           |                                  |
|     |          | and shift; clock      |        |         |         |          |     |           |                                  |
|     |          | check 976 ps, 3.317   |        |         |         |          |     |           |                                  |
|     |          | ns                    |        |         |         |          |     |           |                                  |
+-----+----------+-----------------------+--------+---------+---------+----------+-----+-----------+----------------------------------+
| 24e | 3c0bf59  | ECO round 1 on run    | -2.238 | -34.01  | -0.105  |          | 0   |           | Release 1.1 run, and the clock   |
|     |          | 24's route, local     |        |         |         |          |     |           | balance on extracted wires       |
|     |          | trees balanced on the |        |         |         |          |     |           |                                  |
|     |          | extracted wires (141  |        |         |         |          |     |           |                                  |
|     |          | delay buffers in, 17  |        |         |         |          |     |           |                                  |
|     |          | out), 4 threads:      |        |         |         |          |     |           |                                  |
|     |          | clock check 856 ps,   |        |         |         |          |     |           |                                  |
|     |          | 2.353 ns, 976 narrow  |        |         |         |          |     |           |                                  |
|     |          | segments; not kept as |        |         |         |          |     |           |                                  |
|     |          | a fix                 |        |         |         |          |     |           |                                  |
+-----+----------+-----------------------+--------+---------+---------+----------+-----+-----------+----------------------------------+
| 29  | 6088a8c  | run 28's tree         | -2.003 | -95.54  | -0.086  | 117      | 0   |           | Release 1.1, and repair on the   |
|     |          | database:             |        |         |         |          |     |           | global routes                    |
|     |          | global-route step     |        |         |         |          |     |           |                                  |
|     |          | with GRT_REPAIR=1 (4  |        |         |         |          |     |           |                                  |
|     |          | threads, 18 min; func |        |         |         |          |     |           |                                  |
|     |          | at global route       |        |         |         |          |     |           |                                  |
|     |          | -1.628 to -0.600 ns), |        |         |         |          |     |           |                                  |
|     |          | detailed route 0      |        |         |         |          |     |           |                                  |
|     |          | violations (4         |        |         |         |          |     |           |                                  |
|     |          | threads, 3 h 43 min), |        |         |         |          |     |           |                                  |
|     |          | ECO base extraction;  |        |         |         |          |     |           |                                  |
|     |          | trial, no ECO         |        |         |         |          |     |           |                                  |
+-----+----------+-----------------------+--------+---------+---------+----------+-----+-----------+----------------------------------+
| 30  | 1113e0b  | one more ECO sizing   | +0.105 | 0       | +0.051  |          | 0   | 1.0239    | The ECO's last misses, and       |
|     |          | round with the fixes  |        |         |         |          |     | mm2       | release 1.1 again                |
|     |          | on run 28's final     |        |         |         |          |     |           |                                  |
|     |          | database, 6 threads;  |        |         |         |          |     |           |                                  |
|     |          | after its route       |        |         |         |          |     |           |                                  |
|     |          | capture and shift     |        |         |         |          |     |           |                                  |
|     |          | +0.066 ns; whole      |        |         |         |          |     |           |                                  |
|     |          | sign-off              |        |         |         |          |     |           |                                  |
|     |          | (unrecorded): 29      |        |         |         |          |     |           |                                  |
|     |          | design checks PASS,   |        |         |         |          |     |           |                                  |
|     |          | record FAIL (excepted |        |         |         |          |     |           |                                  |
|     |          | endpoints 3,302       |        |         |         |          |     |           |                                  |
|     |          | against release 1.0's |        |         |         |          |     |           |                                  |
|     |          | 3,214); own checks    |        |         |         |          |     |           |                                  |
|     |          | PASS but the clock    |        |         |         |          |     |           |                                  |
|     |          | check (977 ps, 3.318  |        |         |         |          |     |           |                                  |
|     |          | ns)                   |        |         |         |          |     |           |                                  |
+-----+----------+-----------------------+--------+---------+---------+----------+-----+-----------+----------------------------------+
| 31  | 1113e0b  | release 1.1, third    | -2.003 | -95.54  | -0.086  | 117      | 0   |           | The ECO's last misses, and       |
|     |          | attempt: clean        |        |         |         |          |     |           | release 1.1 again                |
|     |          | checkout, 12 threads; |        |         |         |          |     |           |                                  |
|     |          | routed in 2 h 51 min, |        |         |         |          |     |           |                                  |
|     |          | base -2.003 ns as run |        |         |         |          |     |           |                                  |
|     |          | 29; stopped in ECO    |        |         |         |          |     |           |                                  |
|     |          | round 1 (its first    |        |         |         |          |     |           |                                  |
|     |          | antenna margin round) |        |         |         |          |     |           |                                  |
|     |          | at the end of the     |        |         |         |          |     |           |                                  |
|     |          | session               |        |         |         |          |     |           |                                  |
+-----+----------+-----------------------+--------+---------+---------+----------+-----+-----------+----------------------------------+
| 32  | 0127220, | mended loader: clean  | +0.027 | 0       | +0.049  | 408      | 0   | 1.0337    | A BIST start against a packet's  |
|     | 3c92676, | checkout, 12 threads, |        |         |         |          |     | mm2 final | first beat, and check-targets at |
|     | 7f5c6a5  | three invocations of  |        |         |         |          |     |           | freeze                           |
|     |          | make signoff; placed  |        |         |         |          |     |           |                                  |
|     |          | 50.9%, tree 52.0%;    |        |         |         |          |     |           |                                  |
|     |          | routed with 0         |        |         |         |          |     |           |                                  |
|     |          | violations in 3 h 23  |        |         |         |          |     |           |                                  |
|     |          | min; ECO in four      |        |         |         |          |     |           |                                  |
|     |          | rounds (6 h 33 min),  |        |         |         |          |     |           |                                  |
|     |          | every route clean;    |        |         |         |          |     |           |                                  |
|     |          | whole sign-off        |        |         |         |          |     |           |                                  |
|     |          | SIGNOFF PASS (29      |        |         |         |          |     |           |                                  |
|     |          | checks, recorded),    |        |         |         |          |     |           |                                  |
|     |          | --release SIGNOFF     |        |         |         |          |     |           |                                  |
|     |          | PASS (30); own checks |        |         |         |          |     |           |                                  |
|     |          | pass but check-       |        |         |         |          |     |           |                                  |
|     |          | targets (final        |        |         |         |          |     |           |                                  |
|     |          | utilisation 53.05%)   |        |         |         |          |     |           |                                  |
|     |          | and the clock check   |        |         |         |          |     |           |                                  |
|     |          | (999 ps, 3.393 ns)    |        |         |         |          |     |           |                                  |
+-----+----------+-----------------------+--------+---------+---------+----------+-----+-----------+----------------------------------+
| 33  | 41c421b  | trial: one area       | -2.651 | -47.65  | +0.030  |          | 0   | 1.0327    | A BIST start against a packet's  |
|     |          | recovery round (power |        |         |         |          |     | mm2       | first beat, and check-targets at |
|     |          | recovery at 50% of    |        |         |         |          |     |           | freeze                           |
|     |          | the paths,            |        |         |         |          |     |           |                                  |
|     |          | electrical, setup and |        |         |         |          |     |           |                                  |
|     |          | hold repair) on run   |        |         |         |          |     |           |                                  |
|     |          | 32's final routed     |        |         |         |          |     |           |                                  |
|     |          | database, 12 threads; |        |         |         |          |     |           |                                  |
|     |          | 2,097 nets rerouted   |        |         |         |          |     |           |                                  |
|     |          | with 0 violations,    |        |         |         |          |     |           |                                  |
|     |          | 317 diodes; cell area |        |         |         |          |     |           |                                  |
|     |          | 1.0327 mm2 (53.03%),  |        |         |         |          |     |           |                                  |
|     |          | setup lost            |        |         |         |          |     |           |                                  |
+-----+----------+-----------------------+--------+---------+---------+----------+-----+-----------+----------------------------------+
| 34  | c225cc5  | run 32 with its tie   | +0.026 | 0.00    | +0.049  |          | 0   | 1.0234    | Tie sharing on the final         |
|     |          | cells shared after    |        |         |         |          |     | mm2       | database                         |
|     |          | the ECO (1,409 of     |        |         |         |          |     |           |                                  |
|     |          | 6,310 removed, 17 min |        |         |         |          |     |           |                                  |
|     |          | with finishing,       |        |         |         |          |     |           |                                  |
|     |          | rerouted with 0       |        |         |         |          |     |           |                                  |
|     |          | violations); final    |        |         |         |          |     |           |                                  |
|     |          | utilisation 52.8%;    |        |         |         |          |     |           |                                  |
|     |          | whole sign-off        |        |         |         |          |     |           |                                  |
|     |          | SIGNOFF PASS (29      |        |         |         |          |     |           |                                  |
|     |          | checks, recorded);    |        |         |         |          |     |           |                                  |
|     |          | own checks pass but   |        |         |         |          |     |           |                                  |
|     |          | the clock check (998  |        |         |         |          |     |           |                                  |
|     |          | ps, 3.391 ns)         |        |         |         |          |     |           |                                  |
+-----+----------+-----------------------+--------+---------+---------+----------+-----+-----------+----------------------------------+
