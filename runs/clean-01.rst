clean-01: make signoff from a clean checkout
============================================

A fresh clone of commit 2132aa8 with an empty build folder, then ``make signoff NUM_CORES=8``:
both levels from RTL to GDS (ECOs and partition views included), the sign-off command on each
level, and the project's own scripts. Started 11:40, ended 13:05 (85 minutes), exit status 0.

::

   SIGNOFF PASS corr_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS corr_top: 31 passed; not applicable: frozen, rebuilt, faults
   figures: ... cell_area_um2=4.424e+05 ... power_mw=38.683 period_ns=8.68 setup_slack_ns=0.76013 hold_slack_ns=0.052524 ...
   FLAT TIMING func_slow PASSED
   FLAT TIMING func_fast PASSED
   FLAT TIMING shift_slow PASSED
   FLAT TIMING shift_fast PASSED
   LAYOUT TARGETS PASSED: partition
   LAYOUT TARGETS PASSED
   TM2 SPACING PASSED
   FOURSTATE PASS
   SCAN SHIFT PASS: corr_part, 2 chains, 2850 shift cycles
   SCAN SHIFT PASS: corr_top, 8 chains, 3486 shift cycles

The top's ``record`` check passed against ``signoff.csv`` as committed from run top-05. The layouts
equal the ones of part-07 and top-05: the same final netlists and DEF files (equal checksums),
the same partition LEF and Liberty views, and the same scan chain table at the top. The GDS files
differ only in their header dates (the partition's were compared by geometry, with no difference).

Not covered by this run: ``make handoff``, which was run separately on the main build folder
(GDS, LEF, Liberty for three corners, netlist, SPEF and SDC of both levels in ``build/handoff/``).
Because the ECO and view stages are plain targets, ``make layouts`` runs them again each time;
each rerun gave the same netlists and DEF files.
