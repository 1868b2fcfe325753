top-08: the top on its 2.50:1 outline
=====================================

The top on outline D of run top-07 (1,572.48 x 3,931.20 um, 2.50:1, 6.18 mm2, column 142.16 um,
band 269.72 um, channels 20.16 um), with the partition of run part-08 and its abstract opened on
TopMetal1. Flow on 8 threads, from the committed scripts of their time; the variants named below
share synthesis, floorplan, placement and clock tree, and differ from global routing on.

Placement
---------

.. image:: images/top-08_placed.png

After global placement of the whole design each lane and the formatter were placed again alone in
their slices of the band (``FLW-0980``: lane 0 4,581 cells, lane 1 4,525, formatter 448, lane 2
4,643, lane 3 4,613; 17 column cells moved out of the band). The column's logic lies beside
``u_part0`` and ``u_part1`` and the top half of ``u_part2``; beside ``u_part2`` and ``u_part3`` the
column carries buses. The floorplan check passes on the placed top, with the closest pins on the
north edge 0.840 um apart (``make check-floorplan-corr_top``).

Clock tree
----------

The tree script's own figures on placement estimates, slow corner, without derate (``FLW-0975``):

::

   generation, 1 taps, 0.480 to 0.480 ns
   partition, 4 taps, 1.716 to 1.760 ns
   core, 8 taps, 3.010 to 3.128 ns
   div2, 12 taps, 3.008 to 3.105 ns
   div4, 28 taps, 3.059 to 3.145 ns
   forward, 1 taps, 3.059 to 3.059 ns
   pclk, 3 taps, 3.033 to 3.057 ns

The targets are the plan's arrivals less 0.15 ns, the share that routing added in run top-05.
The divider flops are clocked at about 0.5 ns rather than 1.0 ns, so that clk_div4 can cross the
column to the band and still land at 3.2 ns; its first trial (run top-07, outline A) landed the
band at 4.1 to 4.4 ns with the dividers at 0.8 ns and one more buffer level.

Global routing
--------------

The first global routes of this outline overflowed in the column (run top-07). With TopMetal1 open
over the partitions and the vertical layers' reserve lowered at global routing (Metal2 0.10,
Metal3 0.40, Metal4 and TopMetal1 0.05), global routing ended with no overflow:

::

   Metal2          261066        121966           46.72%             0 /  0 /  0
   Metal3          223793         75875           33.90%             0 /  0 /  0
   Metal4          278395         96261           34.58%             0 /  0 /  0
   Metal5          306495         54742           17.86%             0 /  0 /  0
   TopMetal1        39609          8022           20.25%             0 /  0 /  0
   Total          1109358        356866           32.17%             0 /  0 /  0

.. image:: images/top-08_congestion.png

The congestion picture (``scripts/congestion_map.py`` on the router's guides) shows the use of
each 7.2 um routing cell over the router's capacity, blue idle to red full and magenta over. The
guides cover a cell beyond each wire end, so the picture reads higher than the router: it shows 322
column cells and 21 band cells over 100% where the router reported none. The column carries most
of its load beside ``u_part1`` and ``u_part2``, and the band's fullest cells are beside the
formatter.

Repairs after global routing
----------------------------

With the flow's repairs after global routing, hold repair on the two-corner session chased a miss
at the first scan flop of lane 0 (``u_peak.u_lane0.half_power[26]``, -0.399 ns in the flow, +0.829
ns in a one-corner session at the fast corner) for over half an hour at a few buffers an
iteration. Those repairs are now skipped (``SKIP_INCREMENTAL_REPAIR``), design and setup repair run
on placement estimates just ahead of global routing, and hold repair is left to the ECO.

Variant ``s2`` skipped the repairs ahead of global routing too. It routed clean (detailed routing
from 31,038 violations to none in 20 minutes), with 96 antenna violations left to the ECO, but
after routing the canceller's residual path missed setup by 1.13 ns:

::

   u_canceller.xing_res_q[2]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_2)   19.97   21.10   -1.13 (VIOLATED)

Its ECO then rerouted 131 nets for slew and capacitance and its detailed route stalled in its
guide-tile iterations at about 80 violations, over 20 minutes an iteration; it was stopped. The
flow's own second detailed route after antenna repair had stalled the same way on variant ``s1``,
so antenna repair after routing is left to the ECO as well (``SKIP_ANTENNA_REPAIR_POST_DRT``).

Variant ``s3`` is the committed flow: design repair (97 buffers) and setup repair ahead of global
routing, no overflow, and a setup slack of -0.80 ns on global-routing estimates.

Variant ``s3`` is kept as ``base``. Detailed routing went from 31,026 violations to none, with 95
antenna violations left to the ECO; its setup slack after routing was -0.385 ns on the flow's
extraction.

ECO, first round
----------------

On placement estimates: setup repair at a 1.0 ns margin (44 cells resized, 7 buffers), 397 hold
buffers, the presetn delay cell and 63 diodes beside new partition loads; 1,017 nets rerouted,
detailed routing from 59 violations to none in its guide-tile iterations, one antenna diode more.
The whole sign-off run on it (``signoff run signoff/corr_top.toml --record``):

::

   FAIL  slack        41 of 42 items passed
           fail setup/func/slow_1p08V_125C: -0.70027 ns (at least 0), u_canceller.stage3$_DFF_PN0_/Q to u_canceller.xing_res_i[1]$_DFFE_PN0P_/D; 7 of 5306 endpoints miss, by 4.019 ns in all
   FAIL  electrical   15 of 19 items passed
           fail slew/func/slow_1p08V_125C: 4 pins over; worst _50451_/A_N 2.637 ns (at most 2.507), _50440_/Y 2.637 ns (at most 2.507)
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst scan_lockup_4/Q 303.1 fF (at most 300)
   SIGNOFF FAIL corr_top (not signed off): 28 passed; failed: slack, electrical

drc, lvs, antenna, routing, ir, power, crossings, equiv and the bench checks passed. The flow's
nominal extraction read the canceller's path at -0.002 ns, sign-off's maximum RC at -0.700 ns, and
the placement estimates of the repair 1.15 ns shorter still. The own scripts on this layout
(``make signoff-scripts``):

::

   u_part0/u_pass (clk_core)      u_peak.u_lane0 (clk_div4)       34  3.068..3.161   3.449..3.579    0.306..0.488    5.488   0.546  ok
   crossing report passed
   FAIL skew within clk_core is 0.875 ns, over 0.6 ns (u_part0/u_acc_b1i.u_sram.u_mem/A_CLK at 2.997, u_hub.reg_valid[2]$_DFF_PN0_/CLK at 3.872)
   insertion delay from clk_core, every flop and SRAM of clk_core, clk_div2, clk_div4: at most 3.872 ns (limit 5.1 ns)
   column utilization 36.7% (14121 cells, 189596 um2, in 517292 um2 free of x 10.08 to 152.24, y 281.06 to 3919.86), limit 50%
   band utilization 62.4% (18428 cells, 261343 um2, in 418692 um2 free of x 10.08 to 1562.40, y 11.34 to 281.06), limit 70%
   LAYOUT TARGETS PASSED
   TM2 SPACING PASSED

Every crossing has positive setup and hold slack at both corners and a skew of at most 0.488 ns
(limit 0.5). The clk_div4 lane registers land at 3.45 to 3.58 ns, above the plan's 3.2 ns plus or
minus 0.2 ns, and the hub register ``reg_valid[2]`` at 3.87 ns, so the clk_core domain skew of
0.875 ns misses the 0.6 ns limit. The stricter antenna deck on this GDS marks 18 items at 200.2,
above the kit's 200 and under the 220 that the closing notes allow; nothing is above.

ECO, second round
-----------------

The second round reads the first round's extraction (nominal RC) instead of placement estimates,
with a setup margin of 0.9 ns for the 0.7 ns that sign-off's maximum RC adds on the canceller's
path. It inserted 78 buffers for slew and capacitance (41 slew and 45 capacitance violations found
on the extraction), resized 81 cells for setup, reaching +0.124 ns at its worst endpoint on the
extraction (a scan input of the clk_div4 divider flop, which the flow times with ``scan_en`` free),
and added 228 hold buffers; 1,045 nets were rerouted. Its detailed route went from 35,028
violations to 89 in eight iterations (about 25 minutes) and was then in its ninth, a guide-tile
iteration on one thread, for over 20 minutes when the session's time ran out. The round was not
finished, so its layout has no sign-off figures; the first round's figures above are the top's
latest.

Not covered by this run: a whole sign-off of the second round, the top's views and ``make
handoff`` on this outline, ``signoff run --release``, and ``make signoff`` from a clean checkout.
A clean run of commit 2b129d3 (one ECO round) was started and stopped when the second round was
added.

