clean-02: make signoff from a fresh clone on the 2.50:1 outline
===============================================================

A fresh clone with an empty build folder, ``make signoff NUM_CORES=8``, on the same machine while
other runs shared it. The clone was taken at commit d1b8e0d (three closing rounds) and updated to
commit 6ea7643 while its layouts were being built, before its closing rounds began; the rounds'
script was then the same for the rounds that both commits have. Its ``make`` had read the Makefile
of d1b8e0d, so it built the layouts through the third closing round (``base_eco4``), while the
sign-off configuration that it then read named the fourth round's layout (``base_eco5``). ``make
signoff`` was then run again in the same folder at commit 4a8831d, which built only the fourth
closing round and signed off.

First pass: 00:31 to 02:30 (119 minutes), exit status 2
--------------------------------------------------------

::

   SIGNOFF PASS corr_part: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF FAIL corr_top (not signed off): 5 passed; failed: ... (its layout files did not exist yet)
   FAIL crossing u_part0/u_pass to u_peak.u_lane0: skew 0.543 ns over 0.5 ns
   FAIL crossing u_part2/u_pass to u_peak.u_lane2: skew 0.519 ns over 0.5 ns
   FAIL skew within clk_core is 0.733 ns, over 0.6 ns (u_part2/u_acc_b1i.u_sram.u_mem/A_CLK at 3.035,
        u_hub.reg_valid[2]$_DFF_PN0_/CLK at 3.769)
   FAIL hold slack -0.011 ns at clk_core (1 endpoints), worst u_apb.request$_DFFE_PN0N_/Q to
        u_hub.u_sync_req.stage1$_DFF_P_/D   (flat timing, shift, fast)
   LAYOUT TARGETS PASSED (both levels), TM2 SPACING PASSED, FOURSTATE PASS
   SCAN SHIFT PASS: corr_part, 2 chains, 2850 shift cycles
   SCAN SHIFT PASS: corr_top, 8 chains, 3486 shift cycles

The own scripts here ran on the third closing round's layout. The partition is the layout of run
part-08 again: the same final DEF and netlist (equal checksums) and the same figures. The top is
not the layout of run top-09: synthesis and floorplan are equal, but placement differs (the scan
chain table differs), because run top-09's placement and clock tree were built from the scripts of
an earlier commit. On the clean layout the closing rounds read, before each round, -0.734, -0.089
and +0.116 ns of setup slack at sign-off's maximum RC.

The clean layout misses the crossing skew limit at two of the four partition-to-lane crossings:
the clk_div4 lane registers of lanes 0 and 2 land up to 3.697 ns and 3.638 ns against partition
launch registers at 3.11 ns, where the signed layout of run top-09 had at most 0.483 ns. The
committed flow therefore does not yet reproduce a top that meets every requirement.

Second pass: 02:29 to 03:14 (45 minutes), exit status 2
--------------------------------------------------------

``make signoff NUM_CORES=8`` again in the same folder at commit 4a8831d: the fourth closing round
(before it, +0.079 ns at sign-off's maximum RC; five weak drivers isolated), then the sign-off
command at both levels and the own scripts on the fourth round's layout.

::

   SIGNOFF PASS corr_part: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   FAIL  record       17 of 18 items passed
           fail excepted_endpoints: 211, recorded as 213 (within 0.02)
   figures: ... cell_area_um2=4.518e+05 wire_length_um=2.621e+06 power_mw=39.436 period_ns=8.68
     setup_slack_ns=0.18305 hold_slack_ns=0.014468 timed_endpoints=12047 exceptions=12 excepted_endpoints=211
   SIGNOFF FAIL corr_top (not signed off): 29 passed; failed: record
   FAIL crossing u_part0/u_pass to u_peak.u_lane0: skew 0.543 ns over 0.5 ns
   FAIL crossing u_part2/u_pass to u_peak.u_lane2: skew 0.518 ns over 0.5 ns
   FAIL skew within clk_core is 0.733 ns, over 0.6 ns
   FAIL hold slack -0.011 ns at clk_core (1 endpoints), u_apb.request to u_hub.u_sync_req.stage1
        (flat timing, shift, fast)
   LAYOUT TARGETS PASSED (both levels), TM2 SPACING PASSED, FOURSTATE PASS, SCAN SHIFT PASS (both)

Every check of the sign-off command passes on the clean top but ``record``: its figures are those
of another layout than run top-09's, and one of them, the count of excepted endpoints, is outside
the record's tolerance. The clean layout misses the crossing skew at two crossings and the domain
skew, and the flat timing of the whole block (partition netlist inside) finds one hold miss of
0.011 ns at the APB request synchronizer in shift mode at the fast corner, where sign-off, which
times the partition by its Liberty view, reads +0.014 ns. ``make handoff`` was not run in this
clone.

Not covered: a clean run of a single commit from start to end (the clone was updated during the
first pass), and ``make handoff`` from a clean checkout.

Where the late lane registers come from
---------------------------------------

The clock path of the latest capture registers on the clean top (its final database, the flow's
nominal extraction, slow corner, with the 5% late derate of the constraints), read after the run:

::

   u_peak.u_lane0.xing_dump_data[10]/CLK   leaf clktree_443 (buf_4, 8 sinks, at x 77) arrives 3.851 ns,
      fed by clktree_450 (buf_16 at x 498) at 3.596 ns, behind two buf_2 trim stages after
      clktree_488 at 2.977 ns
   u_peak.u_lane2.xing_dump_data[20]/CLK   leaf clktree_470 arrives 3.805 ns, behind three buf_2 trim
      stages after clktree_489 at 2.979 ns
   u_peak.u_lane1.xing_dump_data[10]/CLK   leaf clktree_434 arrives 3.706 ns

The tree script sets its trim stages and leaf positions on placement estimates; once routed, the
leaf of lane 0 spans about 420 um from its driver to its sinks and takes 0.25 ns, and the trims
stay in. The lanes' crossing registers are the hard case that the latency plan named; the next
step is to place their leaves beside their sinks and trim on extracted figures.
