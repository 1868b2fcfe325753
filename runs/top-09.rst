top-09: the top's closing ECO round at sign-off's maximum RC
=============================================================

The layout of run top-08 after its first ECO round (``base_eco``: routed clean, sign-off failed only
``slack``, the canceller's residual path at -0.700 ns, and ``electrical``, four pins over their slew
limit and one over capacitance), closed by a second ECO round that reads the layout as sign-off
does. Flow on 8 threads. The partition is that of run part-08.

Why the second round of run top-08 did not serve
------------------------------------------------

It read the flow's nominal extraction in the flow's two-corner session. Three things in it were
wrong for closing: the canceller's path read -0.002 ns there against -0.700 ns at sign-off's
maximum RC, so its setup margin was a guess; hold repair in the two-corner session, whose divided
clocks mix the corners' latencies, added 228 buffers for misses that sign-off did not see (the
first round's hold already passed sign-off at every corner); and the 1,045 rerouted nets left its
detailed route in single-threaded guide-tile iterations for over 20 minutes.

The closing round as committed
------------------------------

``make eco-round2-corr_top`` (``flow/corr_top/eco.tcl`` with ``ECO_PARASITICS=max_rc``):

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
4. ``repair_timing -setup`` with a margin of 0.5 ns (sizing only was found: 102 cells up).
5. Repeaters on long single-load nets of paths still under the margin (``::split_long_wires``): the
   scan input ``scan_in[2]`` reaches the clk_div4 divider flop, the first flop of its chain, over
   one 1,001 um net, and missed setup in functional mode by 0.047 ns at sign-off (it is one of the
   seven endpoints that sign-off counted in top-08).
6. No hold repair, and the partition-load diodes, legalization, rerouting of the touched nets,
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
