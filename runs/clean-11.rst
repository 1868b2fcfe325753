clean-11: diodes counted once, sizing without pin swaps, bypass stages
======================================================================

Run clean-10 gave the top a diode beside every partition pin and load and passed the stricter
antenna deck, but missed three targets: setup at the slow corner (-0.218 ns, ``u_hub.reg_addr[5]``
to ``u_input.early``), the shift-mode clk_core domain skew (0.680 ns) and the cell area
(380,257 um2). This run keeps the diodes and mends the three misses in the top's flow. The
partition is unchanged.

Causes
------

Diodes
   ``::partition_diodes`` looked for a diode within 15 um of each pin. Legalization puts some of
   them 15 to 30 um away in the crowded area at ``u_part3``'s pins and among the lane 3 buffers, so
   every closing round added a new one beside the same 27 pins and loads (45, 27, 27, 27 and 8 in
   the five rounds). The extra 162 diodes were 882 um2 of cell area, and the new diodes on the
   partition clock nets took those nets through a new route after the trim in each round.

Setup
   Each closing round reported the path to ``u_input.early`` at +0.49 to +0.50 ns after its repair,
   and each routed result read it at -0.22 to -0.26 ns at the maximum RC. The repair was pin swaps
   and one resize. The rounds swapped the inputs of ``_28195_``, ``_28217_`` and ``_28354_`` one way
   and back (round 3's result had ``reg_addr[7]`` on pin A of ``_28195_``, round 4's
   ``reg_addr[5]``, round 5's ``reg_addr[7]`` again), so the round's view credited the swaps with
   time that the routed layout does not give. On round 4's database, a setup repair with sizing
   alone took the path from -0.236 to +0.043 ns in the same view, with 22 cells sized up.

Shift-mode skew
   In shift mode the divided trees bypass the divider flops through a delay cell, which had one
   buffer stage ahead of it. The clk_div2 and clk_div4 registers then arrived 0.134 and 0.132 ns
   earlier than in functional mode at the slow corner (0.05 ns at the fast corner), and the clk_div4
   lane registers (2.885 ns) became the earliest sinks of the shift-mode clk_core window, whose
   latest sinks are the partitions' registers.

Changes (commit 835b4b2)
------------------------

- ``flow/corr_top/antennas.tcl``: each diode names the pins it serves in the database property
  ``antenna_for``. A later call counts that diode wherever legalization moved it, and adds one only
  for a pin with none or whose net a repair changed.
- ``flow/corr_top/eco.tcl``: the closing rounds' setup repair takes ``-skip_pin_swap``.
- ``flow/corr_top/clock_tree.tcl``: two ``sg13g2_buf_2`` stages ahead of each bypass delay cell.
- ``Makefile``: the third closing round (``eco-round4-corr_top``) isolates weak drivers of long nets,
  as the fourth does, so that the fourth reads their buffers on its extraction.

Result
------

The top from its clock tree onward (18:20 to 19:33, eight threads), in a copy of run clean-10's
build folder, whose synthesis, floorplan and placement have the same inputs as this commit's. The tree came out as before with two more
buffers, and the base layout's pre-route step placed the same 523 diodes.

::

   round                          source     after repairs   diodes (partition, source)   partition clock pins
   1 (placement estimates)        -1.159     +0.217          12, 135
   2                              -1.817     -0.665          0, 1                         1.856 to 1.989 (2 stages)
   3                              -0.262     -0.056          0, 0                         1.967 to 2.005
   4 (recovery, 10 isolated)      -0.053     +0.554          0, 0                         1.967 to 2.005
   5                              +0.549     +0.549          0, 0                         1.962 to 1.998

Round 4 took 312 cells one size down for 2,979 um2 and put a ``sg13g2_buf_4`` after ten weak
drivers, among them ``_28195_``, ``_28217_`` and ``_28354_`` on the path to ``u_input.early``.
Round 5 read the result at +0.549 ns and changed one cell.

.. list-table::
   :header-rows: 1

   * - figure (top)
     - clean-10
     - clean-11
     - target
   * - setup slack, slow corner (sign-off)
     - -0.218 ns
     - +0.549 ns
     - at least +0.3 ns
   * - hold slack (sign-off)
     - +0.114 ns
     - +0.082 ns
     - positive
   * - clk_core domain skew, shift mode, slow (scripts)
     - 0.680 ns
     - 0.471 ns (2.990 to 3.461 ns)
     - at most 0.6 ns
   * - clk_core domain skew, functional mode, slow (scripts)
     - 0.495 ns
     - 0.435 ns
     - at most 0.6 ns
   * - partition clock pins, last closing round
     - 2.054 to 2.103 ns
     - 1.962 to 1.998 ns
     - within 0.05 ns
   * - cell area (scripts)
     - 380,257 um2
     - 379,736 um2
     - at most 380,000 um2
   * - antenna diodes
     - 1,142
     - 1,042
     -
   * - stricter antenna deck
     - PASS, two marks of 200.3
     - PASS, four marks of 200.4 to 200.5
     - no mark above 220

The stricter deck (``make strict-antenna-corr_top``, 4 threads) gave:

::

   STRICT ANTENNA PASS corr_top: 32 marks on 4 cells, 0 over 220 or of another rule
     stands u_canceller.error_q[10]$_DFF_P_ (sg13g2_sdfrbpq_1): 200.5 cumulative from Metal4 up, limit 200, at (51.05, 2745.00)
     stands place8534 (sg13g2_buf_2): 200.5 cumulative from Metal4 up, limit 200, at (136.21, 1567.37)
     stands place8423 (sg13g2_buf_2): 200.5 cumulative from Metal4 up, limit 200, at (117.48, 2776.97)
     stands _30216_ (sg13g2_a21oi_1): 200.4 cumulative from Metal4 up, limit 200, at (66.89, 1580.64)

``make signoff-scripts`` passed in all four sessions and both layout targets (23,221 cells,
379,736 um2). The crossing skew is at most 0.293 ns slow and 0.157 ns fast, with at least
+1.942 ns of setup and +0.211 ns of hold on the crossings, and the insertion delay is 3.461 ns slow
and 1.522 ns fast.

The five worst setup paths of the top at the slow corner (sign-off, functional mode) are all in
the column:

::

   +0.549  u_canceller.xing_gain_q[7]     -> u_canceller.xing_res_i[1]
   +0.557  u_canceller.lms_shift[1]       -> u_canceller.gain_fraction_i[8]
   +0.569  u_canceller.lms_shift[0]       -> u_canceller.xing_gain_q[6]
   +0.583  u_input.sample_count[1]        -> u_input.sample_count[30]
   +0.615  scan_in[4]                     -> u_peak.u_lane0.word_power[5]

Sign-off
--------

``signoff run signoff/corr_top.toml`` passed 30 checks, ``drc`` (1,127 s), ``lvs``, ``slack``,
``electrical`` and ``antenna`` among them, and failed ``record`` alone, on two figures that moved
beyond the record's tolerance:

::

   fail excepted_endpoints: 214, recorded as 212 (within 0.02)
   fail setup_slack_ns: 0.5486, recorded as 0.36294 (within 0.174)

The excepted endpoints are the sum of each functional-mode exception's coverage, and antenna diode
pins count among them. The diodes that ``repair_antennas`` places follow the route: here the lockup
latches' ``set_max_delay`` covers 15 endpoints, diode pins among them, and each reset-port
exception 8, where clean-10 had 13 and 9 and also summed to 214. Timed endpoints went from 11,394
to 11,396. The partition's ``signoff run signoff/corr_part.toml --release``
gave SIGNOFF PASS (30 passed). The scan shift through every chain of both levels and the four-state
simulation passed. ``signoff run signoff/corr_top.toml --record`` then gave SIGNOFF PASS
(30 passed) and wrote the top's figures to ``runs/signoff.csv``. The steps of ``make handoff``
(``abstract-corr_top``, ``handoff-views``, ``handoff-readback``) passed their read-back in every
mode and corner, within 0.014 ns of the sign-off figures. On commit 7ed5945, which holds those figures,
``signoff run --release`` gave SIGNOFF PASS for the partition (30 passed) and the top (31 passed,
``record`` included), and ``.ci/run`` in a fresh clone with an empty home folder passed (10 passed).
``make strict-antenna-corr_part`` gave no mark on the partition.

``make layouts NUM_CORES=8`` in a fresh clone of commit 28e1b82 with an empty build folder (20:30 to
21:57) gave the same ``6_final.odb`` and ``6_final.def`` as this run at both levels, for the
top's base layout and each of its five ECO rounds (by checksum).

.. image:: images/clean-11_routed.png
   :width: 300
