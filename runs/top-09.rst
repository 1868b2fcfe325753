top-09: the top's closing ECO round at sign-off's maximum RC
=============================================================

The layout of run top-08 after its first ECO round (``base_eco``: routed clean, sign-off failed only
``slack``, the canceller's residual path at -0.700 ns, and ``electrical``, four pins over their slew
limit and one over capacitance), closed by a second ECO round that reads the layout as sign-off
does. Flow on 8 threads. The partition is that of run part-08.

Provenance: this layout's synthesis, floorplan, placement and clock tree were built in run top-08
from the scripts of their time (before commit 62b4ac9), and its global and detailed routing and
first ECO round from the flow of commit 62b7d48; the closing rounds from the commits named below.
A clean build of the committed flow gives the same synthesis and partition but a different top
placement (its scan chain table differs), so the clean run of this session is the test of the
committed flow from RTL (see ``runs/README.rst``).

Why the second round of run top-08 did not serve
------------------------------------------------

It read the flow's nominal extraction in the flow's two-corner session. Three things in it were
wrong for closing: the canceller's path read -0.002 ns there against -0.700 ns at sign-off's
maximum RC, so its setup margin was a guess; hold repair in the two-corner session, whose divided
clocks mix the corners' latencies, added 228 buffers for misses that sign-off did not see (the
first round's hold already passed sign-off at every corner); and the 1,045 rerouted nets left its
detailed route in single-threaded guide-tile iterations for over 20 minutes.

The closing rounds as committed
-------------------------------

``make eco-round2-corr_top`` to ``eco-round5-corr_top`` (``flow/corr_top/eco.tcl`` with
``ECO_PARASITICS=max_rc``), each on the previous round's layout:

1. ``scripts/extract_max_rc.tcl`` extracts the first round's layout in a session of its own with
   the platform's rules and every capacitance 12% up, sign-off's maximum RC. Extracting in the ECO's
   own session left wires that the detailed router then refused (``DRT-1010``, non-orthogonal wires
   on ``scan_out[0]``, ``scan_out[6]`` and ``reg_wdata[12]``, nets the ECO had not touched).
2. The ECO runs with the slow corner alone (``CORNERS=slow``) on that extraction. Before any change
   it read the worst setup at -0.700 ns on the same canceller endpoint as sign-off, and the same
   four slew pins and one capacitance pin.
3. Slew and capacitance (``closing.tcl``, ``::fix_electrical``): each net over its Liberty limits
   gets the next larger size of its driver, or an ``sg13g2_buf_8`` beside a driver that has none,
   once.
4. ``repair_timing -setup`` with a margin of 0.5 ns, by sizing and pin swaps only
   (``-skip_buffering -skip_gate_cloning -skip_buffer_removal``): buffering stopped a round on a
   net whose global route it could not rebuild (``RSZ-0074``), and a new net has no parasitics
   in this session.
5. Repeaters on long single-load nets of paths still under the margin (``::split_long_wires``): the
   scan input ``scan_in[2]`` reaches the clk_div4 divider flop, the first flop of its chain, over
   one 1,001 um net, and missed setup in functional mode by 0.047 ns at sign-off (it is one of the
   seven endpoints that sign-off counted in top-08).
6. In the last round only (``ECO_ISOLATE=1``): a ``sg13g2_buf_4`` beside each driver without a
   larger size whose net reaches more than 100 um, on the data part of the paths still under the
   margin (``::isolate_weak_drivers``).
7. No hold repair, and the partition-load diodes, legalization, rerouting of the touched nets,
   antenna check and fill as in the first round.

Trials on the way, each judged by a whole sign-off run or stopped earlier
----------------------------------------------------------------------------

Trial 1 (commit 2931d06) also moved late clock leaves of clk_core to earlier taps of the tree,
judged on placement estimates for the last hop, and repaired slew and capacitance with
``repair_design``. In session it predicted the latest top sink of clk_core near 3.5 ns; sign-off
and the flat scripts read it later than before: ``u_input.xing_host_i[0]`` at 3.899 ns (3.629 ns
before; the leaf had been hung on a buf_16 net whose driver lay 1,000 um away, which the estimates
missed), domain skew 0.909 ns, the input-stage crossing to the canceller at 0.678 ns of skew (limit
0.5), port skew 0.668 ns, hold misses at ``scan_lockup_4`` (-0.159 ns at the fast corner) and a
recovery miss of 0.005 ns at the hub. ``repair_design`` in a session that reads extracted
parasitics gives its new nets none, so it put ``sg13g2_buf_1`` cells beside the drivers of nets of
up to 1,500 um, which then drove up to 586 fF (slew up to 4.3 ns). Setup read +0.203 ns in session
and -0.155 ns at sign-off. The clock-leaf step was taken out of the flow; the domain skew stays open.

Trial 2 kept ``repair_design`` with the fanout limit lifted; it inserted the same 24 buffers (the
limit of 8 is the Liberty's) and was stopped before routing. A driver-sizing repair with a margin
of 5% on all pins multiplied to 890 changes, because a limit set in the session applies to every
pin, the large cells' own 2.4 pF limit included; it was replaced by the one-pass repair at the
Liberty limits above, which makes three changes.

Trial 3 is the committed round 2. Because each round's resized cells move and their nets are
rerouted, sign-off read the canceller's path slower than the round's own timing, and further rounds
followed from each result:

::

   round  from   session before  changes                                 nets rerouted  session after  sign-off after
   2      eco    -0.700          3 buffers (slew, cap), 102 resized,     233            +0.477         -0.162
                                 49 pin swaps, 1 long-wire repeater
   3      eco2   -0.162          9 resized, 48 pin swaps                  21            +0.141         -0.006
   4      eco3   -0.006          7 resized, 50 pin swaps                  21            +0.149         -0.205
   5      eco4   -0.205          2 weak drivers isolated, 44 pin swaps     4            +0.149         +0.151

The in-session figure before each round equalled sign-off's on the same layout every time (the
extraction and the one-corner session are right); what the round cannot see is its own rerouting.
In rounds 3 and 4 the worst path ran through xnor2_1 cells that have no larger size, one of them
driving 78 fF in 0.88 ns, which sizing could not touch; isolating two of them closed the path with
4 nets rerouted.

Sign-off of the final layout
----------------------------

``signoff run signoff/corr_top.toml --record`` on ``base_eco5`` (commit 2e0364a's flow; the record
is commit bf91413):

::

   PASS  electrical   19 of 19 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       22 of 22 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          10 of 10 items passed
   figures: ... die_area_um2=6.1817e+06 core_area_um2=6.0673e+06 cell_area_um2=4.5155e+05
     wire_length_um=2.6737e+06 power_mw=39.528 period_ns=8.68 setup_slack_ns=0.15129
     hold_slack_ns=0.027707 timed_endpoints=12048 exceptions=12 excepted_endpoints=213
   SIGNOFF PASS corr_top: 30 passed; not applicable: frozen, rebuilt, faults, record

drc passed with no violation, ir at 0.042% (0.50 mV), port skew of clk_core 0.386 ns at the slow
corner. Hold: +0.086 ns in func and +0.028 ns in shift at the fast corner, the latter at the hub's
request synchronizer.

The five worst setup endpoints at the slow corner (func), from sign-off's timing report:

::

   +0.151  scan_in[2] to u_clkgen.div4_q/SCD
   +0.183  u_canceller.xing_gain_q[3] to u_canceller.xing_res_i[0]
   +0.193  u_canceller.xing_gain_q[3] to u_canceller.xing_res_i[2]
   +0.204  u_canceller.stage1 to u_canceller.xing_res_q[2]
   +0.206  u_canceller.stage1 to u_canceller.xing_res_q[0]

The first is the scan input in functional mode, timed against the mean clk_core arrival, into the
clk_div4 divider flop, whose clock arrives at about 0.5 ns: its 1,001 um net now has a repeater at
the middle. The others are the canceller's residual path, a 16 x 12 complex product and its sum in
one clk_div2 cycle (about 70 cells deep), limited by its logic depth and by the wires of a
multiplier spread over the column.

The project's own scripts on the same layout (``make signoff-scripts OWN_TOP=.../base_eco5``):

::

   clk_core   setup      0.435 (func, slow, flat, nominal RC)   hold 0.062 (func, fast)
   crossing report passed: at most 0.483 ns of skew (u_part0 to lane 0, slow), 0.296 ns fast
   FAIL skew within clk_core is 0.878 ns, over 0.6 ns (u_part0/u_acc_b1i.u_sram.u_mem/A_CLK at 3.000,
        u_hub.reg_valid[2]$_DFF_PN0_/CLK at 3.878)
   clk_div2 0.144 ns, clk_div4 0.189 ns; fast corner: clk_core 0.459 ns
   insertion delay at most 3.878 ns (limit 5.1 ns)
   column utilization 36.8%, band utilization 62.4%, ratio 2.50:1, area 6,181,733 um2
   LAYOUT TARGETS PASSED, TM2 SPACING PASSED

The flat scripts fail on the clk_core domain skew only, at the slow corner in both modes.

The stricter antenna deck of the closing notes on the final GDS (run by hand, about 10 minutes):

::

   items 18 over 200: 18 over 220: 0
   (200.20005534, 'Ant.b_TopMetal2', '(825.18,104.4;825.31,105.24)')

The 18 items are four gate areas, two in the band near (825, 104) and two in the column near
(131, 2534), each counted on the layers from Metal3 to TopMetal2, all at a ratio of 200.2.

Release bars
------------

``signoff run signoff/corr_part.toml --release`` on the layout of run part-08 (22:47 to 23:05 on
2026-12-25, commit 955bea5) and ``signoff run signoff/corr_top.toml --release`` on the final top
(01:05 to 01:30 on 2026-12-26, commit bf91413):

::

   SIGNOFF PASS corr_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS corr_top: 31 passed; not applicable: frozen, rebuilt, faults

Both runs note that the kit's extra rules were not run, since each release has over 10,000 cells.
``signoff/pending`` is empty. Release 1.0 is still not declared, because the clk_core domain skew
(0.878 ns against 0.6 ns), a requirement that the sign-off command does not measure, is missed.

Hand-off
--------

``make abstract-corr_top``, ``make handoff-views`` and ``make handoff-readback`` on the main build
folder with the signed layouts (the stages of ``make handoff`` after ``make layouts``). The first
``handoff-views`` stopped: the annotation script refused the top's DEF because the top routes
signals on TopMetal1; with ``--keep-topmetal1`` (commit 6ea7643) it wrote every view. The read-back
in a fresh timer, from the handed-off files alone:

::

   func slow   setup 0.151 (sign-off 0.151)   hold 0.389 (0.389)   READBACK PASSED
   func fast   setup 2.658 (2.657)            hold 0.085 (0.086)   READBACK PASSED
   shift slow  setup 15.018 (15.018)          hold 0.136 (0.136)   READBACK PASSED
   shift fast  setup 17.241 (17.241)          hold 0.028 (0.028)   READBACK PASSED
