clean-06: make signoff and make handoff from a fresh clone of commit b4d4bfc
=============================================================================

``make signoff NUM_CORES=8`` from a fresh clone of commit b4d4bfc with an empty build folder, on the
same machine, 11:10 to 14:30 (200 minutes, the first 70 shared with run clean-05). Commit b4d4bfc adds the
partition pin trim of run top-10 to the closing ECO rounds and keeps the figures recorded from run
clean-04 in ``runs/signoff.csv``.

The closing rounds trimmed the pins as in run top-10 (one buffer stage ahead of ``u_part0`` and
``u_part1`` in round 2, pins at 1.950 to 1.972 ns from round 3 on), and the top's final DEF is byte
for byte that of run top-10 (equal SHA-256). The figures, skews and stricter antenna result of run
top-10 therefore hold for this layout.

Sign-off
--------

::

   SIGNOFF PASS corr_part: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS corr_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
   figures (corr_top): die_area_um2=6.1817e+06 cell_area_um2=4.5081e+05 wire_length_um=2.5888e+06
     power_mw=39.638 setup_slack_ns=0.016822 hold_slack_ns=0.056976 timed_endpoints=12049
     exceptions=12 excepted_endpoints=214
   FLAT TIMING func_slow, func_fast, shift_slow, shift_fast PASSED
   crossing skew at most 0.239 ns slow (u_part0/u_pass to u_peak.u_lane0), every slack positive
   LAYOUT TARGETS PASSED: partition; LAYOUT TARGETS PASSED; TM2 SPACING PASSED
   FOURSTATE PASS
   SCAN SHIFT PASS: corr_part, 2 chains, 2850 shift cycles
   SCAN SHIFT PASS: corr_top, 8 chains, 3486 shift cycles
   make signoff: exit status 0

The partition is the layout of run part-08 again. The top's ``record`` compares with the figures of
run clean-04, which lie within its 2% (wire length 2.5888e+06 against 2.5892e+06, setup slack
within 1 ps).

The release bars
----------------

While ``make signoff`` ran its own checks, each release bar ran in the same clone, with its own
output folder, once the layouts were built:

::

   signoff run signoff/corr_part.toml --release --out (own folder), 13:20 to 13:23
   SIGNOFF PASS corr_part: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
     note: the kit's extra rules were not run: this is a release of over 10,000 cells

   signoff run signoff/corr_top.toml --release --out (own folder), 13:50 to 14:00
   SIGNOFF PASS corr_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
     note: the kit's extra rules were not run: this is a release of over 10,000 cells

make handoff
------------

``make handoff NUM_CORES=8`` in the same clone after ``make signoff``, 14:30 to 14:34: the layouts
were reused, the top's abstract was written for each corner in a session of its own, the own
scripts passed again, and every view and constraint file was written. The read-back of the
handed-off files in a fresh timing session:

::

   mode, corner   setup read-back (sign-off)   hold read-back (sign-off)
   func, slow     0.017 (0.017)                0.262 (0.262)
   func, fast     2.660 (2.664)                0.060 (0.057)
   shift, slow    15.532 (15.532)              0.248 (0.248)
   shift, fast    17.472 (17.472)              0.060 (0.060)
   READBACK PASSED in all four sessions (allowed difference 0.174 ns)

Commit b4d4bfc is release 1.1. The lock check had nothing to compare in the clone, which sits
outside the project's checkout; the landing checks compare it. The stricter antenna deck was not
run again on this clone's GDS; the DEF equals run top-10's, where it was run.
