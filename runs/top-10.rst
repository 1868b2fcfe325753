top-10: the partition clock pins trimmed on the routed top
==========================================================

Run clean-04 met every skew limit but left the four partition clock pins 0.135 ns apart against the
plan's 0.05 ns. This run reads why and fixes it in the ECO's closing rounds.

Cause
-----

The trunk to the partitions is symmetric: from the root buffer at y 2045 um one buffer goes 460 um
north and one 460 um south, each then 450 um on to the buffer pair's head, each pair with the same
trim (a delay cell and three buffers) ahead of a buffer beside each pin. The tree matched the pins
within 0.002 ns on its placement estimates. On the routed layout of run clean-04, read with the
hand-off's slow-corner extraction, the southern branch is 0.12 ns late before its trim, and the
difference comes from one net:

::

   net               span     routed wire                  R        C
   clktree_12_net    460 um   449 um Metal4                363 ohm  97 fF    (north)
   clktree_11_net    460 um   454 um Metal4, 280 um Metal5 685 ohm  127 fF   (south)

The router detoured the southern net by 280 um through Metal5, which the placement estimates could
not foresee.

Fix
---

``flow/corr_top/closing.tcl`` (``trim_partition_pins``, called in every closing round of
``flow/corr_top/eco.tcl``) reads the four pin arrivals on the round's extraction at sign-off's
maximum RC, with the slow corner alone and without derate, and puts a ``sg13g2_buf_2`` stage ahead
of the buffer that drives each pin for every 0.12 ns that the pin is early, rounded to the nearest
stage. The stages are legalized and routed with the round's other changes, and the next round reads
them on its own extraction.

The run repeated closing rounds 2 to 5 on copies of run clean-04's databases after round 1 (the
flow is deterministic up to there), at four threads:

::

   round 2: u_part0/clk_core clocked at 1.835 ns, 0.131 ns before the latest pin, 1 stages
            u_part1/clk_core clocked at 1.841 ns, 0.125 ns before the latest pin, 1 stages
            u_part2/clk_core clocked at 1.966 ns, 0.000 ns before the latest pin, 0 stages
            u_part3/clk_core clocked at 1.963 ns, 0.002 ns before the latest pin, 0 stages
   round 3: u_part0 1.950 ns, u_part1 1.959 ns, u_part2 1.972 ns, u_part3 1.969 ns, no stage
   rounds 4 and 5: the same, no stage

   round   worst setup before   after repairs   new or resized cells
   2       -0.577               +0.512          68
   3       -0.073               +0.484          11
   4       +0.150               +0.509           2
   5       +0.206               +0.513           0

Before the trim the hold slack into the northern partitions was at least 0.28 ns at the fast corner
(``scan_in`` and ``reg_wdata`` pins), which leaves room for their pins to move later.

Results
-------

::

   signoff run signoff/corr_top.toml --out (own folder)
   SIGNOFF PASS corr_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
     record 18 of 18 items passed (figures of run clean-04 in runs/signoff.csv)
     setup +0.0168 ns slow, hold +0.0570 ns fast, IR drop 0.049%, port skew 0.194 ns

.. list-table::
   :header-rows: 1

   * - figure (slow corner unless stated)
     - clean-04
     - top-10
   * - partition clock pins (sign-off extraction, no derate)
     - 1.839 to 1.974 ns, 0.135 ns apart
     - 1.950 to 1.972 ns, 0.022 ns apart
   * - crossing skew, slow and fast
     - 0.270 ns, 0.150 ns
     - 0.239 ns, 0.151 ns
   * - clk_core domain skew (shift mode), fast
     - 0.412 ns (0.508 ns), 0.250 ns
     - 0.409 ns (0.512 ns), 0.248 ns
   * - insertion delay, slow and fast
     - 3.347 ns, 1.555 ns
     - 3.345 ns, 1.554 ns
   * - setup, hold (sign-off)
     - +0.017 ns, +0.057 ns
     - +0.017 ns, +0.057 ns
   * - cells as placed (sign-off count), cell area
     - 32,548, 450,802 um2
     - 32,546, 450,811 um2

The own scripts (``make signoff-scripts``) pass: flat timing in both modes at both corners, the
crossing report with positive setup and hold on every pair, the layout targets and TopMetal2
spacing. The worst crossing is now ``u_part0``'s dump launch against lane 0 (0.239 ns, the partition
registers later than the lane inputs), where before it was the canceller's residual registers into
``u_part0`` (0.270 ns). ``make handoff`` (abstracts, views, read-back) passed in the same clone, the
read-back within 0.004 ns of sign-off in all four sessions. The five worst setup paths are those of
run clean-04, the canceller's residual path (+0.017, +0.054, +0.073, +0.562, +0.564 ns).

The stricter antenna deck of the closing notes on this GDS: 88 items over 200, at most 207.8, none
above 220 (78 items in run clean-04, the same maximum).

At the fast corner the northern partitions' registers land 0.06 ns before the southern ones (0.11 ns
before the trim, crossing report), since the trim is sized at the slow corner, where the plan
states the match.

Not covered by this run: it started from run clean-04's databases, not from an empty build folder.
The clean ``make signoff`` at the commit that carries this change is recorded separately.
