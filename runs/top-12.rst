top-12: flat timing at sign-off's RC corners, and the flow's IR-drop report on the top
======================================================================================

Both findings were read on the release 1.1 layouts of run clean-06 (commit b4d4bfc): the partition's
``base_eco`` and the top's ``base_eco5``. Flat timing read the canceller's path kinder than sign-off
did, and the flow's final report on the top gave a static IR drop nine times the specification's
share for the level. No layout was changed.

Flat timing
-----------

``scripts/flat_timing.tcl`` extracted each level once at nominal RC and timed both corners on that
extraction. Sign-off extracts each level once with the same rules (the platform's
``rcx_patterns.rules`` is the kit's ``IHP_rcx_patterns.rules``), after setting the kit's cut
resistances, and writes the extraction again for each corner with only its capacitance unit scaled:

::

   sign-off parasitics of corr_top      *C_UNIT     resistances
   slow_1p08V_125C.spef                 1.12 PF     as extracted
   typ_1p20V_25C.spef                   1 PF        as extracted
   fast_1p32V_m40C.spef                 0.88 PF     as extracted

So the slow corner is timed at maximum RC and the fast corner at minimum RC. At the slow corner the
flat script read clk_div2 setup at +0.630 ns, where sign-off reads +0.017 ns on the same path
(``u_canceller.stage1`` to ``u_canceller.xing_res_q[2]``).

Two more differences came out while the flat figures were compared path by path:

1. The timer keeps one parasitic network for each net, at the net's highest level. A net through a
   partition pin was therefore timed on the top's D_NET alone, which does not hold the partition's
   driver, so the 280 partition outputs drove their pin loads and no wire.
   ``report_parasitic_annotation`` listed 404 partially annotated drivers. On ``dump_data[3]`` of
   ``u_part0`` the output buffer saw 0.009 pF instead of 0.184 pF, and took 0.171 ns instead of
   0.929 ns.
2. The top's constraints were read without ``SIGNOFF_MODE``, so ``scan_en`` was left free in
   functional mode and the report bus was not timed for hold.

The script now extracts each level once, with the kit's cut resistances, and writes
``corr_part.max_rc.spef``, ``corr_part.min_rc.spef``, ``corr_top.max_rc.spef`` and
``corr_top.min_rc.spef`` with every capacitance scaled by 1.12 and 0.88 (``adjust_rc``). The slow
sessions read the maximum RC files and the fast sessions the minimum RC files. Against sign-off's
own SPEF files the totals agree exactly (top 540.724 pF and 424.855 pF, partition 124.712 pF and
97.988 pF), every net within 1e-5 and every resistor equal. The cut resistances do not change this
extraction (the old nominal SPEF of the top equals sign-off's typical one apart from its date), but
they are set as sign-off sets them.

Each net through a partition pin (426 on this top) is written again as one D_NET, the top's wire
and the partition's wire joined at the pin, and read last. The session then fails on any partially
annotated driver and on any unannotated driver that has a load. The 514 unannotated drivers that
remain have no load (the unused port B outputs of the accumulator SRAMs and ``apb_paddr[1:0]``). A
missing netlist or SPEF file, a SPEF that is not read, or an extraction that writes nothing also
fails the session, and the flow's own ``6_final.v`` and ``6_final.spef`` are no longer taken in
their place. ``SIGNOFF_MODE`` is set before the constraints are read.

In ``mk/signoff_scripts.mk`` the partition's preparation now makes ``corr_part.v``, written after
both SPEF files, and shows its log when it fails. The four flat sessions start two at a time
(``OWN_FLAT_JOBS``), so that with the two layout sessions at most four threads run.

``make signoff-scripts`` with ``BUILD_DIR`` and ``OWNCHECKS`` in a folder of their own and
``OWN_PART``, ``OWN_TOP`` at the two layouts, about two minutes:

::

   flat timing, mode func, corner slow
     top parasitics: extracted at maximum RC, .../corr_top.max_rc.spef
     boundary: 426 nets through partition pins joined in .../boundary_func_slow.spef
     annotation: every driver with a load, 514 drivers without a load left out
   clk_div2   setup      0.017     0.000       0
   FLAT TIMING func_slow PASSED
   FLAT TIMING func_fast PASSED
   FLAT TIMING shift_slow PASSED
   FLAT TIMING shift_fast PASSED
   LAYOUT TARGETS PASSED: partition
   TM2 SPACING PASSED

The flat design holds both levels, so its worst path is compared with the worse of the two
sign-off levels. Slack in ns.

.. list-table::
   :header-rows: 1

   * - mode, corner, check
     - flat before
     - flat after
     - worst path, flat after
     - sign-off (level)
   * - func, slow, setup
     - +0.540 (clk_div2 +0.630)
     - +0.017
     - ``u_canceller.stage1`` to ``u_canceller.xing_res_q[2]``
     - +0.017 (top), same path
   * - func, slow, hold
     - +0.255
     - +0.244
     - ``u_part0/u_buf0.hold_q[128]`` to ``u_part0/u_tree_b0i.stage1[1][1]``
     - +0.245 (partition), same path
   * - func, fast, setup
     - +2.491
     - +2.516
     - ``scan_in[2]`` to ``u_peak.u_lane0.xing_dump_data[10]``
     - +2.664 (top), same path
   * - func, fast, hold
     - +0.075
     - +0.054
     - ``u_part0/u_pass.acc_waddr[6]`` to ``u_part0/u_acc_b1q`` SRAM ``B_ADDR[6]``
     - +0.054 (partition), same path
   * - shift, slow, setup
     - +15.535
     - +15.532
     - ``scan_lockup_1`` to ``u_canceller.xing_res_power[25]``
     - +15.532 (top), same path
   * - shift, slow, hold
     - +0.233
     - +0.245
     - as in functional mode
     - +0.245 (partition), same path
   * - shift, fast, setup
     - +17.476
     - +17.472
     - as at the slow corner
     - +17.472 (top), same path
   * - shift, fast, hold
     - +0.075
     - +0.054
     - as in functional mode
     - +0.054 (partition), same path

The partition's own worst setup path (SRAM ``A_DOUT[31]`` of ``u_acc_b0q`` to ``read_data[31]``)
reads +1.211 ns in the flat session, as at the partition's sign-off. Every crossing passes at both
corners. The worst crossing skew at the slow corner is now 0.229 ns (before 0.239 ns), and the setup
slack of the dump crossings fell from 4.81 to 5.08 ns to 3.67 to 4.45 ns, now that the partitions'
output wires are timed.

One difference remains, at the top's ports. The constraints take each port's budget from the
register nearest the mean clock arrival of its clock, and in the flat design about 11,200 of the
11,420 clk_core sinks lie in the partitions. At the fast corner the flat session takes
``u_part1/u_buf1.fill_i[26]`` (1.504 ns) where sign-off takes ``u_hub.xing_rdata[31]`` (1.356 ns),
which accounts for all of the 0.148 ns on ``scan_in[2]``, the cell and wire delays being equal. For
the same reason hold from ``scan_in[3]`` to ``scan_boundary[3]`` reads +0.442 ns flat against
+0.262 ns at sign-off (slow corner, early arrival of the reference 3.104 ns against 2.923 ns).
Port paths of the top are therefore judged by sign-off, not by the flat figures.

Each kind of bad input fails the run:

::

   corr_part.min_rc.spef removed, make signoff-scripts
   FAIL .../bad_missing/corr_part.min_rc.spef is missing
   FLAT TIMING func_fast FAILED: 1 problems
   SCRIPT FAILED: flat_func_fast
   SCRIPT FAILED: flat_shift_fast                              (make: exit status 2)

   corr_part.max_rc.spef cut short at 9 MB
   Error: 1670 .../corr_part.max_rc.spef line 400860, syntax error  (exit status 1)

   100 D_NETs taken out of corr_part.max_rc.spef
   FAIL 400 drivers with loads have no parasitics, among them u_part0/_16734_/Y, ...
   FLAT TIMING func_slow FAILED: 1 problems                     (exit status 1)

   partition preparation on the unrouted 3_place.odb
   [WARNING RCX-0107] Nothing is extracted out of 13668 nets!
   Error: flat_timing.tcl, 58 the extraction wrote no .../corr_part.max_rc.spef  (exit status 1)

IR drop in the flow's final report
----------------------------------

The final report of every top variant from ``base`` to ``base_eco5`` gives 13.40 to 13.61% on VDD and
8.09 to 8.15% on VSS. From ``6_report.log`` of ``base_eco5``:

::

   Net              : VDD
   Corner           : slow
   Total power      : 3.04e-01 W
   Supply voltage   : 1.20e+00 V
   Worstcase IR drop: 1.61e-01 V
   Percentage drop  : 13.46 %

The flow's ``analyze_power_grid`` was run again on the top's final database in the flow's own
session, with the same voltages and the default activity, and gave the same figures (13.46% and
8.09%, 0.304 W). The worst VDD node is the supply pin of ``place8919`` (``sg13g2_buf_8``) at
(78.20, 1375.47) um on Metal1, 1.0385 V, and the worst VSS node that of ``place8777`` at
(84.92, 1160.16) um, 0.0971 V. Both lie in the west column beside ``u_part2`` and ``u_part3``, among
the canceller's repeaters, between the VDD TopMetal1 straps at x 45.3 um and 95.7 um. The
largest current in one connection is 9.87 mA, in the TopMetal1 to TopMetal2 via at (95.7, 1155.3) um.

Two things in the flow's session make this figure:

1. Power. With the default activity the top's cells draw 304.5 mW, of which 284 mW is in the west
   column and 116 mW between y 1,100 and 1,600 um, where the workload gives 0.56 mW. The busiest
   repeaters (``place8824``, ``place8629``) draw 5.1 mW each there against 2 uW in the workload. The
   partitions draw nothing, because their timing views carry no power. The workload gives 39.6 mW
   in all, 7.0 mW in the top's cells and 8.16 mW in each partition.
2. Resistance. In a session that has read the platform's ``setRC.tcl``, the solver takes each
   layer's resistance from those wire estimates: Metal1 1.367 ohm per square against the kit's
   0.135, Metal2 0.507 against 0.103, Metal3 0.309 against 0.103, and cuts of 2 ohm (TopVia1
   0.4 ohm, TopVia2 0.22 ohm) against 20, 4 and 2.2 ohm. Sign-off sets the kit's values.

The other two suspects are not causes. The flow feeds the grid at the TopMetal2 pin shapes, and with
sign-off's power and resistances those feed points give 0.589 mV, sign-off's own figure. The solver
draws each partition's current at one terminal node, but that node sits at 0.05 mV at sign-off's
8.16 mW, and in the flow's run the partitions draw nothing.

Note that in a session with Liberty loaded, ``set_pdnsim_inst_power`` adds to the timer's power
instead of replacing it: with every instance set to zero the voltage file was byte for byte the
default run's. The figures below were therefore solved without Liberty, as sign-off solves them,
with each instance's power given and the flow's feed points.

.. list-table:: Worst static drop of the top, VDD and VSS
   :header-rows: 1

   * - power
     - the flow's resistances
     - the kit's resistances
   * - default activity, 304.5 mW
     - 13.45%, 8.08%
     - 3.56%, 3.93%
   * - workload, 39.6 mW
     - 0.32%, 0.21%
     - 0.049%, 0.048%

The flow's report does not apply to this design: it rests on a power 7.7 times the workload's (43
times in the top's own cells) and on wire-estimate resistances ten times the kit's on Metal1. With
the kit's resistances and the workload the top drops 0.049%, against the specification's 1.5% for
the level (specification, Power). The grid in ``flow/corr_top/pdn.tcl`` has no weak point to fix.
Even at the default activity the drop follows the local power, not a gap in the grid: the worst
nodes lie between two straps of the regular 50.4 um pitch, beside the repeaters that draw most.

Not covered
-----------

The flat timing ran on the layouts of run clean-06, not in a fresh ``make signoff`` at the commit
that carries the change. ``layout_top`` fails in the same ``make signoff-scripts``, on the release
1.2 cell and area limits that the layout-target script now holds (32,546 cells over 26,000 and
450,811 um2 over 380,000), which this release's area work addresses. The typical corner is not timed
flat. The boundary join was seen to work on the top's placement estimates (404 nets, every loaded
driver annotated), but timing on placement estimates was not judged. The files in
``runs/crossings`` were not written again. For the IR drop only static analysis of the top was run.
The partition's own grid (0.029% at sign-off) was not analyzed again.
