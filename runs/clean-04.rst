clean-04: make signoff from a fresh clone, the useful skew on the canceller's residual registers
===============================================================================================

``make signoff NUM_CORES=8`` from a fresh clone of commit 6291821 with an empty build folder, on the
same machine, 05:30 to about 08:30 (the first two hours shared with run clean-03's sign-off and a
trial of the same flow at six threads, which gave the same slack in every ECO round). The flow is
that of run clean-03 with one change: the taps of the canceller's residual output registers
(``u_canceller.xing_res_i``, ``xing_res_q``) land 0.2 ns after the clk_div2 target
(``flow/corr_top/clock_tree.tcl``, ``late_sinks``), since run clean-03 missed setup on the path into
them by 0.116 ns while their own paths to the partitions kept 4.0 ns.

ECO rounds
----------

Worst setup slack before and after each round's repairs, in the round's own session (the first on
placement estimates with the fitted clock wires, the others on an extraction at sign-off's maximum
RC with the slow corner alone):

::

   round   before     after repairs   new or resized cells   nets rerouted
   1       -0.177     +0.154          440                    820
   2       -0.577     +0.512           66                    158
   3       -0.069     +0.512           11                     27
   4       +0.150     +0.513            2                      6
   5       +0.213     +0.503            1                      2

Sign-off
--------

::

   SIGNOFF PASS corr_part: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   FAIL  record  16 of 18 items passed
           fail excepted_endpoints: 214, recorded as 213 (within 0.02)
           fail wire_length_um: 2.5892e+06, recorded as 2.6737e+06 (within 5.35e+04)
   figures: ... die_area_um2=6.1817e+06 cell_area_um2=4.508e+05 wire_length_um=2.5892e+06
     power_mw=39.633 period_ns=8.68 setup_slack_ns=0.017369 hold_slack_ns=0.057185
     timed_endpoints=12049 exceptions=12 excepted_endpoints=214
   SIGNOFF FAIL corr_top (not signed off): 29 passed; failed: record

Every check of the sign-off command passed on the top but ``record``, which compared the figures
with those recorded from run top-09, another layout. The partition is the layout of run part-08
again (its record passed). Further figures of the top's report: IR drop 0.049% (0.587 mV), port
skew 0.192 ns, clock slew 87 ps, 32,548 placed cells, 0 router violations, 0 DRC violations; setup
slack at the slow corner +0.017 ns, hold at the fast corner +0.057 ns (+0.059 ns in shift mode).

The five worst setup paths at the slow corner (func):

::

   +0.017  u_canceller.stage1 -> u_canceller.xing_res_q[2]
   +0.054  u_canceller.stage1 -> u_canceller.xing_res_q[1]
   +0.073  u_canceller.stage1 -> u_canceller.xing_res_q[0]
   +0.557  u_canceller.stage3 -> u_canceller.xing_res_i[1]
   +0.559  u_canceller.stage3 -> u_canceller.xing_res_i[2]

The first three are the canceller's residual path, the 16x12 complex product and the residual in
one clk_div2 cycle: 16.49 ns of data path from a launch clocked at 3.38 ns to a capture at 3.24 ns
(with the derate), 0.52 ns of uncertainty and 0.34 ns of setup time in 17.36 ns. The logic depth
sets it; the 0.2 ns offset on the capture registers turned -0.116 ns into +0.017 ns.

Own scripts (make signoff-scripts, flat timing with the partition netlist inside)
--------------------------------------------------------------------------------

::

   FLAT TIMING func_slow, func_fast, shift_slow, shift_fast PASSED
     (setup at least +0.595 ns slow; hold at least +0.075 ns fast)
   crossing skew, slow: at most 0.270 ns (u_canceller to u_part0/u_sample, the residual registers
     clocked 0.2 ns late on purpose); every pair's setup and hold slack positive; fast: at most
     0.150 ns
   domain skew, slow: clk_core 0.412 ns, clk_div2 0.377 ns (the residual registers), clk_div4
     0.175 ns, pclk 0.059 ns; shift mode clk_core 0.508 ns; fast: clk_core 0.250 ns
   insertion delay at most 3.347 ns slow, 1.555 ns fast (limit 5.1 ns)
   LAYOUT TARGETS PASSED (both levels), TM2 SPACING PASSED

Stricter antenna deck of the closing notes on the top's GDS (``klayout -b -r`` on the deck edited
as the notes give, about 10 minutes): 78 items at four gate sites, at most 207.8 (Ant.b on Metal3
to TopMetal2), none above 220; the kit's 200 is not met at those four sites.

make handoff
------------

``make handoff NUM_CORES=8`` in the same clone after ``make signoff``, 08:24 to 08:27: the layouts
were up to date and reused, the top's abstract was written for each corner in a session of its
own, the own scripts passed again, and every view and constraint file was written. The read-back of
the handed-off files in a fresh timing session:

::

   mode, corner   setup read-back (sign-off)   hold read-back (sign-off)
   func, slow     0.017 (0.017)                0.263 (0.263)
   func, fast     2.659 (2.663)                0.061 (0.057)
   shift, slow    15.538 (15.538)              0.253 (0.253)
   shift, fast    17.475 (17.475)              0.059 (0.059)
   READBACK PASSED in all four sessions (allowed difference 0.174 ns)

Record
------

``signoff run signoff/corr_top.toml --record`` on this clone's layout, with its own output folder,
wrote the figures of this layout to ``runs/signoff.csv``; its result is in the section below.

::

   signoff run signoff/corr_top.toml --record --out (own folder), 08:15 to 08:38
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS corr_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

   signoff run signoff/corr_top.toml --release --out (own folder), 08:38 to 08:50, with that file
   SIGNOFF PASS corr_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
     note: the kit's extra rules were not run: this is a release of over 10,000 cells

   signoff run signoff/corr_part.toml --release --out (own folder), 08:51 to 09:01, same clone
   SIGNOFF PASS corr_part: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The figures equal those of the clean run's own sign-off. The file was committed to the main line
(commit 40992d7), whose landing checks (``.ci/run`` in a fresh clone with an empty home folder)
passed: ``ci: 8 passed, 0 failed``.

Not covered by this run: ``make signoff`` and ``make handoff`` from a fresh clone at a commit that
already holds these figures, which the release bar asks for; the clone here made them.
