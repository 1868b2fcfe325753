clean-03: the top's clock tree on fitted estimates, make signoff from a fresh clone
================================================================================

Run clean-02 showed that the committed flow rebuilt a top whose clk_div4 lane registers landed up
to 0.5 ns late and whose hub register set the clk_core domain skew at 0.733 ns. This run records
where that came from, the change to the tree script (commit 8f87c46), and ``make signoff
NUM_CORES=8`` from a fresh clone of that commit with an empty build folder.

Cause
-----

The tree script sets its trims on placement estimates, and targets were the plan's arrivals less a
fixed 0.15 ns for routing. On clean-02's routed top, extracted at sign-off's maximum RC (slow
corner, no derate), the placement estimate with the platform's clock wire values (the mean of
Metal4 and Metal5) read the 2,569 register and partition clock pins 0.495 ns early on average,
0.029 to 0.703 ns (``scripts/fit_clock_rc.tcl``). The error grew with the length of a branch: on
the path to lane 0's registers every trunk repeater took 0.16 to 0.19 ns against 0.14 ns
estimated, and the clk_div4 mux, which drove a 457 um wire itself, 0.59 ns against 0.45 ns. The
lanes, at the far end of the longest branch, were estimated at 3.12 ns and routed at 3.82 ns.

Three faults of the script's own showed once the estimates were right, in trials of the clock
tree step on clean-02's placement (``do-4_1_cts`` in a scratch folder, arrivals read on placement
estimates with the fitted values):

- the heads of the clock generation and partition branches still hung on the clk_core net when
  the core taps were grouped, so one tap's mean included them; no trim could move it, and its
  registers took extra stages (up to 4.1 ns);
- a tap early by 1.9 ns got 22 buffer stages stacked at one point, and legalization then spread
  them, which put the tap 0.67 ns past its target;
- pad groups of up to 32 registers had no span limit, so the hub's ``reg_valid[2]``, placed beside
  ``u_part2``, shared a tap with registers 1,000 um away and landed 0.3 ns after the tap's mean.

Change (commit 8f87c46)
-----------------------

- ``flow/corr_top/clock_rc.tcl``: clock wires at 1.5 times the resistance and 2.0 times the
  capacitance of the platform's Metal4 and Metal5 mean, read from a grid of scale factors by
  ``scripts/fit_clock_rc.tcl`` on clean-02's and top-09's routed tops: mean error -0.002 ns (rms
  0.062, -0.075 to +0.233 ns) on clean-02, +0.055 ns (rms 0.065, -0.034 to +0.165 ns) on top-09.
  The tree script and the first ECO round (placement estimates, hold repair) read them. The fit
  script stops with FAIL and exit status 1 on a missing input (seen with ``ODB=/nonexistent``).
- targets are the plan's arrivals; the divider flops are clocked as early as the generation buffer
  gives (0.29 ns); each clock mux drives a buf_16 beside it;
- trims: a delay cell for each 0.65 ns, then buffer stages of 0.14 ns, rounded to the nearest, in
  three rounds with the stages legalized before each round measures;
- pad groups span at most 300 um; branch heads are left out of the taps.

Trial on clean-02's placement: the tree step's estimates put every top register between 3.13 and
3.37 ns and the partition pins at 1.895 to 1.897 ns. The same trial taken through global route (no
overflow), detailed route and extraction at maximum RC, before any ECO, read:

::

   clock      registers   routed arrival (slow, max RC, no derate)
   clk_core   top          2.99 to 3.18 ns   (crossing registers 3.03 to 3.18 ns)
   clk_div2               3.03 to 3.20 ns   (crossing registers 3.12 to 3.18 ns)
   clk_div4               3.07 to 3.22 ns   (crossing registers 3.07 to 3.21 ns)
   pclk                   3.04 to 3.11 ns
   partition clock pins   1.88 to 2.00 ns

The same trial through the five ECO rounds and the sign-off command's timing group missed setup by
0.116 ns on the canceller's residual path, which the run below shows too.

make signoff at commit 8f87c46
------------------------------

Fresh clone, empty build folder, ``make signoff NUM_CORES=8``: 03:54 to 05:58 (124 minutes),
exit status 2, nothing else running on the machine but a trial of the same flow for part of the
time.

::

   SIGNOFF PASS corr_part: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   FAIL  slack   41 of 42 items passed
           fail setup/func/slow_1p08V_125C: -0.11628 ns, u_canceller.stage1$_DFF_PN0_/Q to
           u_canceller.xing_res_q[2]$_DFFE_PN0P_/D; 3 of 5306 endpoints miss, by 0.2828 ns in all
   FAIL  record  16 of 18 items passed
           fail setup_slack_ns: -0.11628, recorded as 0.15129 (within 0.174)
           fail wire_length_um: 2.5876e+06, recorded as 2.6737e+06 (within 5.35e+04)
   figures: ... cell_area_um2=4.5087e+05 wire_length_um=2.5876e+06 power_mw=39.562 period_ns=8.68
     setup_slack_ns=-0.11628 hold_slack_ns=0.027085 timed_endpoints=12048 exceptions=12
     excepted_endpoints=213
   SIGNOFF FAIL corr_top (not signed off): 28 passed; failed: slack, record

The partition is the layout of run part-08 again, its record passing. Every own script passed on
the top (``make signoff-scripts``, flat timing with the partition netlist inside):

::

   FLAT TIMING func_slow, func_fast, shift_slow, shift_fast PASSED (hold at least +0.069 ns, fast)
   crossings, slow: skew at most 0.173 ns (u_canceller to u_part2/u_sample); every pair's setup and
     hold slack positive; fast: at most 0.112 ns
   domain skew, slow: clk_core 0.448 ns (scan_boundary[7] at 2.914 ns, a register of u_part2 at
     3.362 ns), clk_div2 0.177 ns, clk_div4 0.167 ns, pclk 0.066 ns; in shift mode clk_core
     0.540 ns; fast: clk_core 0.282 ns
   insertion delay at most 3.362 ns slow, 1.575 ns fast (limit 5.1 ns)
   LAYOUT TARGETS PASSED (both levels), TM2 SPACING PASSED, FOURSTATE PASS,
   SCAN SHIFT PASS (corr_part 2 chains, corr_top 8 chains)

The clock tree now meets the crossing skew (0.173 ns against 0.5 ns, where clean-02 had 0.543 ns)
and the domain skew (0.448 ns against 0.6 ns, where clean-02 had 0.733 ns and top-09 0.878 ns), and
the flat hold miss of clean-02 is gone. The canceller's residual path misses setup: its capture
registers are clocked at 3.01 ns against a launch at 3.32 ns with the derate (both at about 3.17 ns
without it), where the earlier trees had happened to clock them later. The five ECO rounds read it
at -0.167, -0.111 and -0.114 ns before the last three rounds and repaired it in their own timing
each time (+0.012, -0.043, +0.050 ns), and rerouting took the gain back. The fix is in the next
commit: a planned offset of 0.2 ns on those registers' taps (run clean-04).
