clean-05: make signoff and make handoff from a fresh clone of commit dc13dbb
=============================================================================

``make signoff NUM_CORES=8`` from a fresh clone of commit dc13dbb with an empty build folder, on the
same machine, 09:19 to 12:21 (181 minutes, shared for most of that time with run top-10 and a
landing check at four threads). Commit dc13dbb holds the figures recorded from run clean-04 in
``runs/signoff.csv`` and the flow of commit 6291821, without the partition pin trim of run top-10.

Sign-off
--------

::

   SIGNOFF PASS corr_part: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS corr_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
   figures (corr_top): die_area_um2=6.1817e+06 cell_area_um2=4.508e+05 wire_length_um=2.5892e+06
     power_mw=39.633 setup_slack_ns=0.017369 hold_slack_ns=0.057185 timed_endpoints=12049
     exceptions=12 excepted_endpoints=214
   FLAT TIMING func_slow, func_fast, shift_slow, shift_fast PASSED
   LAYOUT TARGETS PASSED: partition; LAYOUT TARGETS PASSED; TM2 SPACING PASSED
   FOURSTATE PASS (1120 checks, 230 rpt_clk edges, 0 errors)
   SCAN SHIFT PASS: corr_part, 2 chains, 2850 shift cycles
   SCAN SHIFT PASS: corr_top, 8 chains, 3486 shift cycles
   make signoff: exit status 0

Every figure of both levels equals run clean-04's, so ``record`` passed at both levels, and the own
scripts gave the same skews (clk_core 0.412 ns, crossings at most 0.270 ns at the slow corner).

make handoff and the release bars
---------------------------------

``make handoff NUM_CORES=8`` in the same clone, 12:32 to 12:35: the layouts were reused, the top's
abstract was written for each corner in a session of its own, and every view was written. The
read-back of the handed-off files in a fresh timing session:

::

   mode, corner   setup read-back (sign-off)   hold read-back (sign-off)
   func, slow     0.017 (0.017)                0.263 (0.263)
   func, fast     2.659 (2.663)                0.061 (0.057)
   shift, slow    15.538 (15.538)              0.253 (0.253)
   shift, fast    17.475 (17.475)              0.059 (0.059)
   READBACK PASSED in all four sessions (allowed difference 0.174 ns)

Then, in the same clone, each release bar with its own output folder:

::

   signoff run signoff/corr_part.toml --release --out (own folder), 12:36 to 12:42
   SIGNOFF PASS corr_part: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
     note: the kit's extra rules were not run: this is a release of over 10,000 cells

   signoff run signoff/corr_top.toml --release --out (own folder), 12:36 to 12:47
   SIGNOFF PASS corr_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
     note: the kit's extra rules were not run: this is a release of over 10,000 cells

The lock check had nothing to compare in the clone, which sits outside the project's checkout; the
landing checks compare it. Commit dc13dbb is release 1.0. The top's final DEF is byte for byte that
of run clean-04 (equal SHA-256), so the stricter antenna result of run clean-04 holds for it; the
deck was not run again on this clone's GDS.
