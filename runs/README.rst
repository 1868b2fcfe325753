Runs
====

Each run that decided something has a record beside this table. Slack is at the slow corner for
setup and at the worse corner for hold, in ns, with one corner loaded per session. Figures after
placement use ideal clocks and placement parasitics; routed figures use the flow's extracted
parasitics. Utilization is cell area without fill, tap and decap cells over the core area that
the macros leave free.

.. list-table::
   :header-rows: 1

   * - run
     - date
     - RTL
     - stage reached
     - WNS
     - TNS
     - hold WNS
     - overflow
     - DRC
     - cell area, utilization
   * - `part-01 <part-01.rst>`_
     - 2026-12-25
     - 6611fda
     - clock tree (stock builder)
     - +1.31 (placed)
     - 0
     - not measured
     - 3.37% of tiles (placer estimate)
     - not routed
     - 237,235 um2, 35.6% (first outline)
   * - `part-02 <part-02.rst>`_
     - 2026-12-25
     - 6611fda
     - GDS
     - +0.912
     - 0
     - -0.034
     - 0
     - 0
     - 260,954 um2, 51.9%
   * - `part-03 <part-03.rst>`_
     - 2026-12-25
     - 6611fda with uncommitted changes
     - GDS, ECO
     - +0.807
     - 0
     - +0.050
     - 0
     - 0
     - 262,968 um2, 52.3%
   * - `part-04 <part-04.rst>`_
     - 2026-12-25
     - 9463add
     - GDS, ECO, views
     - +0.825
     - 0
     - +0.050
     - 0
     - 0
     - 262,990 um2, 52.3%
   * - `part-05 <part-05.rst>`_
     - 2026-12-25
     - 9463add
     - GDS, ECO (scan)
     - +0.380
     - 0
     - +0.063
     - 0
     - 0
     - 300,238 um2, 49.8%
   * - `part-06 <part-06.rst>`_
     - 2026-12-25
     - 6fcc8be
     - GDS, ECO, views (scan)
     - +0.663
     - 0
     - +0.051
     - 0
     - 0
     - 300,423 um2, 51.6%
   * - `part-07 <part-07.rst>`_
     - 2026-12-25
     - 6fcc8be
     - GDS, ECO, views, SIGNOFF PASS
     - +1.214 (sign-off)
     - 0
     - +0.041 (sign-off)
     - 0
     - 0 (sign-off drc)
     - 300,583 um2, 51.6%
   * - `top-01 <top-01.rst>`_
     - 2026-12-25
     - 9463add
     - clock tree (stock builder)
     - -1.677 (placed), -2.813 (tree)
     - -11.43 (placed), -41.79 (tree)
     - -2.083 (tree)
     - 1.05% of tiles (placer estimate)
     - not routed
     - 356,288 um2 placed, 42.7%
   * - `top-02 <top-02.rst>`_
     - 2026-12-25
     - 6fcc8be
     - detailed placement (scan)
     - -1.280
     - -232.4
     - +0.351
     - 0.66% of tiles (placer estimate)
     - not routed
     - 399,206 um2, 43.4%
   * - `top-03 <top-03.rst>`_
     - 2026-12-25
     - 6fcc8be
     - GDS (own clock tree), sign-off
     - -5.248 (sign-off, lockup latch path)
     - -5.73
     - -2.070 (sign-off, shift)
     - 0
     - 0 (router), drc not finished
     - not measured
   * - `top-04 <top-04.rst>`_
     - 2026-12-25
     - 6fcc8be
     - GDS, three ECO rounds, sign-off
     - -0.078 (sign-off, scan input path)
     - -0.078
     - -0.047 (sign-off, removal in shift)
     - 0
     - 0 (router), drc passes (first ECO round)
     - 443,600 um2 (sign-off)
   * - `top-05 <top-05.rst>`_
     - 2026-12-25
     - 451260b
     - GDS, one ECO round, sign-off (record)
     - +0.760 (sign-off)
     - 0
     - +0.053 (sign-off, shift, fast)
     - 0
     - 0 (sign-off drc)
     - 442,398 um2 (sign-off)
   * - `clean-01 <clean-01.rst>`_
     - 2026-12-25
     - 451260b (commit 2132aa8)
     - ``make signoff`` from a clean checkout: both levels SIGNOFF PASS
     - +0.760 (sign-off)
     - 0
     - +0.053 (sign-off)
     - 0
     - 0 (sign-off drc)
     - 442,398 um2 (the same layout as top-05)
   * - `top-06 <top-06.rst>`_
     - 2026-12-25
     - 451260b (commit ee7a025 with the partition's gate areas in a copy of its abstract)
     - GDS, one ECO round, whole sign-off: 30 passed, record failed (experiment, not adopted)
     - +0.725 (sign-off)
     - 0
     - +0.056 (sign-off)
     - 0
     - 0 (sign-off drc)
     - 442,410 um2 (sign-off)
   * - `part-08 <part-08.rst>`_
     - 2026-12-25
     - 4579a5d (crossing registers renamed)
     - GDS, ECO with SRAM input diodes, sign-off (record)
     - +1.211 (sign-off)
     - 0
     - +0.054 (sign-off)
     - 0
     - 0 (sign-off drc)
     - 301,334 um2, 51.8%
   * - `top-07 <top-07.rst>`_
     - 2026-12-25
     - 4579a5d
     - global route of four trial outlines at 2.42 to 2.57:1, each stopped there
     - not judged
     - not judged
     - not judged
     - 9,928 to 149,795 (outlines A, B, D), none routed
     - not routed
     - not measured
   * - `top-08 <top-08.rst>`_
     - 2026-12-25
     - 4579a5d, flow of commit 058dbb7
     - GDS, first ECO round, whole sign-off: 28 passed, slack and electrical failed; second ECO round
       not finished
     - -0.700 (sign-off)
     - -4.019 (sign-off, 7 endpoints)
     - +0.027 (sign-off)
     - 0
     - 0 (sign-off drc)
     - 450,938 um2 (sign-off)
   * - `top-09 <top-09.rst>`_
     - 2026-12-26
     - 4579a5d, flow of commit 2e0364a
     - GDS, ECO in five rounds (four closing rounds at maximum RC), whole sign-off: SIGNOFF PASS
       (30 checks), figures recorded; release bars of both levels
     - +0.151 (sign-off)
     - 0
     - +0.028 (sign-off)
     - 0
     - 0 (sign-off drc)
     - 451,550 um2 (sign-off)
   * - `clean-02 <clean-02.rst>`_
     - 2026-12-26
     - 4579a5d, flow of commits d1b8e0d to 4a8831d (clone updated during the run)
     - make signoff from a fresh clone, in two passes (164 minutes): partition SIGNOFF PASS, the
       same layout as part-08; top 29 of 30 checks passed (record failed), crossing skew 0.543 ns
       and domain skew 0.733 ns missed
     - +0.183 (sign-off)
     - 0
     - +0.014 (sign-off)
     - 0
     - 0 (sign-off drc)
     - 451,800 um2 (sign-off)
   * - `clean-03 <clean-03.rst>`_
     - 2026-12-26
     - 4579a5d, flow of commit 8f87c46
     - top clock tree on estimates fitted to the routed layout; make signoff from a fresh clone
       (124 minutes): partition SIGNOFF PASS; top 28 checks passed, slack and record failed;
       crossing skew at most 0.173 ns, clk_core domain skew 0.448 ns, every own script passed
     - -0.116 (sign-off)
     - -0.283
     - +0.027 (sign-off)
     - 0
     - 0 (sign-off drc)
     - 450,870 um2 (sign-off)
   * - `clean-04 <clean-04.rst>`_
     - 2026-12-26
     - 4579a5d, flow of commit 6291821
     - the canceller's residual registers 0.2 ns late on purpose; make signoff from a fresh clone
       (171 minutes): partition SIGNOFF PASS; top 29 checks passed, record failed (figures of
       top-09), then recorded; every own script passed; make handoff in the same clone, read-back
       passed
     - +0.017 (sign-off)
     - 0
     - +0.057 (sign-off)
     - 0
     - 0 (sign-off drc)
     - 450,802 um2 (sign-off)
   * - `top-10 <top-10.rst>`_
     - 2026-12-26
     - 4579a5d, flow of clean-04 with the partition pin trim
     - closing rounds 2 to 5 again on run clean-04's databases, the partition clock pins trimmed on
       the extraction (0.022 ns apart, from 0.135 ns); top SIGNOFF PASS with record; own scripts
       and make handoff passed
     - +0.017 (sign-off)
     - 0
     - +0.057 (sign-off)
     - 0
     - 0 (sign-off drc)
     - 450,811 um2 (sign-off)
   * - `clean-05 <clean-05.rst>`_
     - 2026-12-26
     - 4579a5d, commit dc13dbb
     - make signoff from a fresh clone (181 minutes): SIGNOFF PASS at both levels, record included;
       every own script passed; make handoff read-back passed; signoff run --release passed at
       both levels: release 1.0
     - +0.017 (sign-off)
     - 0
     - +0.057 (sign-off)
     - 0
     - 0 (sign-off drc)
     - 450,802 um2 (sign-off)
   * - `clean-06 <clean-06.rst>`_
     - 2026-12-26
     - 4579a5d, commit b4d4bfc
     - make signoff from a fresh clone (200 minutes) with the partition pin trim: SIGNOFF PASS at
       both levels, record included; every own script passed; the top equals run top-10; make
       handoff read-back passed; signoff run --release passed at both levels: release 1.1
     - +0.017 (sign-off)
     - 0
     - +0.057 (sign-off)
     - 0
     - 0 (sign-off drc)
     - 450,811 um2 (sign-off)
   * - `top-11 <top-11.rst>`_
     - 2026-12-26
     - 4579a5d (release 1.1), and trial syntheses
     - cell accounting of release 1.1 by unit and origin; the top synthesized and globally placed
       with ABC's own script (25,113 placed cells against 29,408)
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 388,247 um2 at global placement (408,338 with the area script)
   * - `top-12 <top-12.rst>`_
     - 2026-12-26
     - 4579a5d (release 1.1 layouts)
     - flat timing at sign-off's extraction corners and the flow's IR report, on run clean-06's
       layouts; no layout changed
     - +0.017 (flat, slow)
     - 0
     - +0.054 (flat, fast)
     - 0
     - 0
     - 450,811 um2
   * - `top-13 <top-13.rst>`_
     - 2026-12-26
     - ec798c7, flow of 2429071
     - first area run to the fifth ECO round: 23,810 cells; sign-off failed slack (-0.027 ns,
       scan_in[0] to a divider) and electrical (one net at 304 fF)
     - -0.027 (sign-off)
     - -0.041
     - +0.123 (sign-off)
     - 0
     - 0 (router)
     - 392,295 um2
   * - `top-14 <top-14.rst>`_
     - 2026-12-26
     - efe0d33, flow of 2429071
     - stopped in detailed route: lanes' labels mixed by a merged shift register
     - not timed
     - not timed
     - not timed
     - 0
     - not finished
     - 322,818 um2 at global placement
   * - `top-15 <top-14.rst>`_
     - 2026-12-26
     - 902c2f3
     - global route failed with 750 units of overflow beside ``u_part2``
     - not timed
     - not timed
     - not timed
     - 750
     - not routed
     - 326,899 um2 at global placement
   * - `top-16 <top-14.rst>`_
     - 2026-12-26
     - e811929
     - stopped in detailed route: the lanes' one-cycle datapath 3.4 ns short at global route
     - -3.359 (global route)
     - not read
     - -0.224 (global route)
     - 0
     - 3,447 in the sixth iteration
     - 323,027 um2 at global placement
   * - `top-17 <top-14.rst>`_
     - 2026-12-26
     - e4d5869
     - stopped after placement: each lane's placement stalled at an overflow of 0.11
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 335,702 um2 at global placement
   * - `top-18 <top-14.rst>`_
     - 2026-12-26
     - e4d5869, flow of a04a743
     - lane 1's placement diverged at a target density of 0.70
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not placed
   * - `top-19 <top-19.rst>`_
     - 2026-12-27
     - e4d5869, flow of 91dabe8
     - the release 1.2 top to its fifth ECO round: 22,845 cells; SIGNOFF PASS, figures recorded;
       own scripts, scan shift and four-state passed; signoff run --release passed at both levels
     - +0.316 (sign-off)
     - 0
     - +0.047 (sign-off)
     - 0
     - 0 (sign-off drc)
     - 378,673 um2 (sign-off)
   * - `clean-07 <clean-07.rst>`_
     - 2026-12-27
     - e205763 (reset crossing repair), ECO rounds of 396e557
     - make signoff from a fresh clone: SIGNOFF PASS for the partition, the top failed only record
       against run top-19's figures; figures recorded; every own script, scan shift and four-state
       passed; the ECO's antenna loop stalled the router twice before 396e557: release 1.2
     - +0.407 (sign-off)
     - 0
     - +0.076 (sign-off)
     - 0
     - 0 (sign-off drc)
     - 379,983 um2 (sign-off)
   * - `clean-08 <clean-08.rst>`_
     - 2026-12-27
     - 156c1ae (both dividers on the registered core reset), ECO rounds of 2879661 (also 5391d40)
     - the first ECO round's detailed route stalled twice (incremental and whole-top reroute); with
       2879661's new global route all rounds ended clean; top sign-off failed only levels and
       record, own scripts only the cell area target
     - +0.380 (sign-off)
     - 0
     - +0.088 (sign-off)
     - 0
     - 0 (sign-off drc)
     - 381,977 um2 (sign-off), over the 380,000 target
   * - `clean-09 <clean-09.rst>`_
     - 2026-12-28
     - 156c1ae, ECO of 63bcab8 (trials on 28302fc, d57410a, edb263f, b57b9e7)
     - bounded area recovery in ECO round 4 and a finer partition clock pin trim; top SIGNOFF PASS
       with recorded figures, every own script passing (shift-mode clk_core skew 0.5999 ns);
       make layouts in a fresh clone gave the same databases
     - +0.363 (sign-off)
     - 0
     - +0.087 (sign-off)
     - 0
     - 0 (sign-off drc)
     - 379,132 um2 at the top
   * - `clean-10 <clean-10.rst>`_
     - 2026-12-28
     - 156c1ae, flow of fa74a8b
     - antenna diodes after the pre-route repairs and in every ECO round; stricter antenna deck
       passes; top sign-off fails slack, own scripts fail shift-mode skew (0.680 ns) and cell area
     - -0.218 (sign-off)
     - -0.331
     - +0.114 (sign-off reports, shift mode, fast corner)
     - 0
     - not judged (drc still running at the record)
     - 380,257 um2 at the top, over the 380,000 target
   * - `clean-11 <clean-11.rst>`_
     - 2026-12-28
     - 156c1ae, flow of 835b4b2
     - each diode names the pins it serves; closing rounds size without pin swaps; two stages ahead
       of each scan-bypass delay; weak drivers isolated in the third closing round too. Stricter
       antenna deck and every own script pass; SIGNOFF PASS at both levels with ``--release``
     - +0.549 (sign-off)
     - 0
     - +0.082 (sign-off, shift mode, fast corner)
     - 0
     - clean (sign-off)
     - 379,736 um2 at the top

The pictures in ``images/`` are rendered by ``scripts/render_layout.py`` from each stage's DEF,
for example ``make picture-corr_part PICTURE_STAGE=3_place PICTURE=$PWD/runs/images/part-06_placed.png``.
