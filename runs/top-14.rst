top-14 to top-18: stopped area runs
===================================

The runs took the fixes of run top-13 step by step and were stopped before their ECO rounds, each
for a cause that the next run fixed.

top-14
------

RTL of commit efe0d33 (the peak lane without its stage 1 and 2 registers, the canceller without its
step registers), flow of commit 2429071. Global placement held 19,313 cells and 322,818 um2 (run
top-13: 20,558 and 347,897), and global routing ended without overflow, but the band's wire grew:

::

   floorplan units: lane0, 1872 cells placed in its box      (run top-13: 3087)
   floorplan units: lane2, 3796 cells placed in its box      (run top-13: 3233)

Synthesis had merged the four lanes' copies of the shift setting into ``u_lane0.xing_set_shift``.
Its buffer tree reaches every lane's shifter, and ``place_units.tcl``, which labels gates by their
neighbours, carried lane 0's label from that tree into the other lanes' datapaths, now that no
pipeline register stops it. Part of lane 0 was labelled lane 2 and the rest of lane 2 shared its box.
The run was stopped in the detailed route of its base stage, since its scan chains still started
at a divider (run top-13).

top-15
------

RTL of commit 902c2f3 (the multiplier operand registers and the split power), with the stitcher and
closing-round fixes of run top-13. Global routing failed:

::

   [ERROR GRT-0116] Global routing finished with congestion.
   Total          1109358        376764           33.96%             2 /  5 / 750
   violations after 5 to 30 extra iterations: 394, 318, 283, 345, 1097, 815

The violations lay in the column beside ``u_part2`` (x 0 to 400 um, y 1,250 to 1,800 um), where the
partitions' buses run through it (design review R11). The canceller's registers had drifted south
into that part of the column: 67 canceller registers and 22 of the hub's lay there, against 29 and 1
in run top-13. Total wire length at global route was 3.28 m (run top-13: 2.97 m).

Fix
---

Each lane keeps its own copy of the shift setting behind a keep attribute (commit e811929), so that
its shifter hangs on its own register and the labels stay in their lanes. Run top-16 took it, and
its lanes were labelled evenly (2,935, 3,003, 2,909 and 2,982 cells). Its global route also needed
extra iterations and ended without overflow after 15. The wire growth in the band is not explained
by the labels: on the placed databases the nets that stay inside the band measure 688,974 um of
half-perimeter in run top-13 and 1,177,068 um in run top-16, while the column's fell from 891,788
to 724,470 um. The lanes lost their stage 1 and 2 registers between the two runs, and why their
nets came out longer was not found.

top-16
------

RTL of commit e811929, the flow of run top-15. Global placement held 19,287 cells and 323,027 um2,
and global routing ended without overflow after 15 extra iterations. Setup at global route read
-3.359 ns, in the peak lanes:

::

   u_peak.u_lane1.candidate_power[6]$_DFF_P_/D    required 36.29   arrival 39.65   -3.36 (VIOLATED)
   clk_div2 worst: u_canceller.xing_gain_q[4]     +0.90 (run top-13: -0.41 on u_canceller.power[27])

The lanes' path from the captured dump word through the shift, the squarer, the bin sum and the
comparison took 36.4 ns of arrival in one clk_div4 cycle, where the unit synthesis without wires had
given 17.1 ns. The detailed route converged slowly (38,548, 28,936, 27,350, 7,490, 4,317 and 3,447
violations in its first six iterations, against 26,906, 16,996, 15,578, 744, 9 and 0 in run top-13),
and the run was stopped there. The canceller's clk_div2 paths, with the operand registers and the
split power, no longer limit the top at global route.

The lanes register the square again (commit e4d5869): 2,144 cells and 38,656 um2 a lane in unit
synthesis, against 2,069 and 36,633 without the register and 2,235 and 39,970 with both stages.

top-17
------

RTL of commit e4d5869 with the square registered. Global placement held 19,715 cells and 335,702
um2. The nets inside the band measured 1,506,598 um of half-perimeter, against 688,974 um in run
top-13. The lanes' flip-flops sat in their boxes (lane 0's median at x 217 um, as in run top-13),
and the long nets were no more numerous (253 nets in the band over 250 um, against 290), so the
growth lay in the lanes' short nets. The placement of each lane alone in its box showed why:

::

   run top-13, lane 0:   545 |   0.0994 |  1.402568e+05 |          |  1.30e-04
   run top-17, lane 0:   440 |   0.1462 |  1.200431e+05 |   +0.24% |  2.38e-06
                        1073 |   0.0998 |  4.426375e+05 |          |  1.07e+05
   Minimum Feasible Density 0.6200 (cell_area / free_area), target 0.45

A lane's cells fill about 61% of its box, more than the target density of 0.45, so the placer can
hardly reach its overflow of 0.1. In run top-13 it did at iteration 545; in run top-17 it stalled near
0.11 while the density penalty grew by nine orders and the wire length tripled. The run was stopped
after placement.

top-18
------

The same RTL with the lanes placed at a target density of 0.70, above the 0.62 that their cells
need. Lane 1's placement diverged (``GPL-0305``, an invalid step length at iteration 2,860), and
the flow stopped. The lanes are now placed at 0.45 and stop at an overflow of 0.15, where run top-17
had 120,043 um on lane 0 (commit 91dabe8).

