top-05: scan boundary registers, the top rebuilt by make, and its sign-off
=========================================================================

Top from the committed scripts on the views of part-07 (``base_eco``), RTL 451260b, variant
``base``: ``make place-corr_top``, ``make finish-corr_top``, ``make eco-corr_top`` (one round, hold
margin 0.15 ns), written as ``base_eco``. Then the whole sign-off run,
``signoff run signoff/corr_top.toml --record``. Unlike top-04, every stage ran from synthesis with
no database reused or edited by hand.

.. image:: images/top-05_routed.png

Cause
-----

In run top-04 ``equiv`` and ``rtl`` failed on the eight partition scan inputs:

::

   unmatched macros u_part3/scan_in[0]
   differs macros u_part3/scan_in[1]
   ...

Scan insertion had put a top segment between each ``scan_in`` port and its partition chain, so the
netlist drove ``u_part*/scan_in`` from the segment's last flop where the RTL drove it from the port.
``[[inserted]]`` ports takes only top ports (``u_part*/scan_in*`` "matches no port of the final
netlist", tried again with signoff 1.6d). ``corr_top`` now has one scan boundary register a chain,
``scan_boundary[k]`` on clk_core, sampling ``scan_in[k]`` and driving the partition's scan input,
and ``flow/common/scan_stitch.tcl`` ends each top segment on it and keeps its output wiring. The
RTL and the netlist then drive the partition pins from the same register.

The shift-mode removal miss on ``presetn`` (-0.047 ns at the fast corner in top-04) is mended in
``flow/corr_top/eco.tcl``: a ``sg13g2_dlygate4sd3_1`` ahead of the two reset pins of the pclk reset
synchronizer. Tried first on the top-04 database with placement estimates, it moved the removal
slack at the fast corner from -0.04 to +0.20 ns.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - minutes (8 threads)
     - result
   * - synthesis
     - 1.3
     - 2,540 registers
   * - scan stitch (in global placement)
     - 4.5 (placement)
     - 8 chains of 317 to 318 top flops, each ending on its boundary register, 12 lockup latches
   * - clock tree
     - 3.1
     -
   * - global route
     - 3.1
     - no overflow, 29.1% usage
   * - detailed route
     - 13.9
     - 0 violations, 0 antenna violations
   * - flow report, routed
     - 1.7
     - setup +0.26 ns; 8 slew, 3 fanout, 2 capacitance violators; 24 hold violators in the flow's two-corner view
   * - ECO (one round)
     - about 15 with its report and GDS
     - 59 buffers for slew, fanout and capacitance, 244 hold buffers, the presetn delay cell,
       62 antenna diodes beside new partition loads, 598 nets rerouted; flow report: setup +0.31 ns,
       no electrical violators, 11 hold violators in the flow's view (removal into the divided
       domains' reset synchronizers, where the two-corner session gives the divided clocks the slow
       latency at the fast corner)

A first ECO round was written as ``base_eco1``; ``make eco-corr_top`` run again into ``base_eco`` gave
the same netlist and DEF (equal checksums).

Sign-off
--------

``signoff run signoff/corr_top.toml --record`` on ``base_eco`` (about 30 minutes, drc 18 of them):
30 checks passed, among them lock, design, size, structure, crossings, equiv (6 of 6), rtl (7 of 7;
one register, ``u_canceller.lms_i[27]``, rests on 20,000 random cycles rather than a proof), bench,
coverage, mutants, gatesim, placement, macros, grid, routing, antenna, power, ir, drc, lvs,
corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, levels and goals. The
only failure was ``record``, for the pending row ``corr_top:record`` that the recording made
obsolete; the row is removed and the figures are in ``signoff.csv``.

.. list-table::
   :header-rows: 1

   * - figure
     - top-04 (t04_eco3)
     - top-05
   * - setup slack, worst mode and corner
     - +0.543 ns (``--only timing``)
     - +0.760 ns (func, slow)
   * - hold slack, worst
     - -0.047 ns (removal, presetn, shift)
     - +0.053 ns (shift, fast)
   * - placed cells, cell area
     - 31,221, 443,600 um2
     - 31,529, 442,398 um2
   * - registers, logic cells
     -
     - 2,540, 25,549
   * - static IR drop
     - 0.063% (t04_eco)
     - 0.103% (1.24 mV)
   * - power, workload
     - 38.4 mW
     - 38.7 mW
   * - mean clock arrival, slow (clk_core, clk_div2, clk_div4, pclk)
     -
     - 3.317, 3.516, 3.384, 3.338 ns

Clock tree
----------

``make clock-report-corr_top FLOW_VARIANT=base_eco CLOCK_STAGE=6_final`` (flow extraction, no
derate, one corner per session, in ns):

.. list-table::
   :header-rows: 1

   * - group
     - slow
     - fast
   * - partition clock pins (4)
     - 1.993 to 2.036
     - 0.933 to 0.973
   * - divider flops
     - 1.074
     - 0.459
   * - clock mux inputs, divider (A0) and bypass (A1)
     - 1.457 / 1.447, 1.394 / 1.390
     - 0.623 / 0.619, 0.594 / 0.591
   * - clk_core crossing and hub registers (191)
     - 3.179 to 3.537
     - 1.415 to 1.682
   * - clk_core other registers (50)
     - 3.173 to 3.591
     - 1.408 to 1.728
   * - clk_div2 crossing registers (209)
     - 3.361 to 3.430
     - 1.482 to 1.544
   * - clk_div2 other registers (288)
     - 3.361 to 3.489
     - 1.482 to 1.591
   * - clk_div4 crossing registers (141)
     - 3.198 to 3.362
     - 1.394 to 1.547
   * - clk_div4 other registers (1,581)
     - 3.184 to 3.381
     - 1.393 to 1.546
   * - pclk registers (90)
     - 3.287 to 3.409
     - 1.419 to 1.458
   * - rpt_clk driver output
     - 3.283
     - 1.399

The plan's bands are not all met: some clk_core crossing and hub registers land at up to 3.537 ns and
the clk_div2 crossing registers at up to 3.430 ns against 3.4 ns, and four scan boundary registers
(3.58 to 3.59 ns) and ``u_hub.reg_valid[2]`` (3.54 ns) lie above the 3.45 ns band of the other
sinks. The crossing targets themselves are met in flat timing (below). Read from the own scripts'
arrival list: the whole clk_div2 domain lands about 0.19 ns late on average (3.36 to 3.49 ns), as
in top-04, because the tree's targets leave out the share that routing adds; the late clk_core
registers are the input stage's host sample registers (3.40 to 3.43 ns), ``u_hub.reg_valid[2]``,
and boundary registers 4 to 7, which sit beside the scan ports at the south end of the west
column, the sinks farthest from the clk_core pin. Correcting this needs new tree targets and a new
route of the top; it was not tried in this run.

Own scripts
-----------

``make signoff-scripts OWN_TOP=.../base_eco``: flat timing of both final netlists with each
partition's SPEF read by path, one corner per session, both modes; every session passed. The flat
figures use the flow's nominal extraction at both corners, where the sign-off command uses maximum
and minimum RC. The crossing report at both corners is in ``crossings/``.

.. list-table::
   :header-rows: 1

   * - figure
     - func slow
     - func fast
     - shift slow
     - shift fast
   * - setup WNS (ns)
     - +0.610 (clk_core)
     - +2.609 (clk_div4)
     - +14.494
     - +17.039
   * - hold WNS (ns)
     - +0.275
     - +0.060
     - +0.174
     - +0.060
   * - largest crossing skew, absolute (ns, limit 0.5)
     - 0.219
     - 0.190
     -
     -
   * - domain skew, largest (ns, limit 0.6)
     - 0.443 (clk_core)
     - 0.319 (clk_core)
     - 0.515 (clk_core)
     - 0.379 (clk_core)
   * - insertion delay, every flop and SRAM (ns, limit 5.1)
     - 3.591
     - 1.728
     - 3.591
     - 1.728

Every crossing group keeps positive setup and hold slack at both corners (the list is in
``build/ownchecks/crossings_slow.tsv`` and ``crossings_fast.tsv``). Partition utilization 51.64%,
three channels of 20.16 um, 85 west-edge pins in order, no TopMetal2 shape wider than 5 um in the
top's GDS. The scan shift simulation passed through all eight top chains (1,710 to 1,711 flops each,
partitions included, 3,486 shift cycles) and both partition chains (1,393 each), and the four-state
simulation gave 1,120 checks with 0 errors.

Probe: stricter antenna deck
----------------------------

The closing notes' stricter copy of the kit's antenna deck (a diode counts only where it joins
the net at the layer being judged) ran on the top's GDS in about 10 minutes and marked two nets:

- the gate of ``hold7216`` inside ``u_part1`` (at x 254.5, y 2200), the only load of the
  partition input ``res_q[2]``: cumulative ratio 570 at Metal4 (Metal4 alone 517) on 0.33 um2 of
  gate, with no diffusion joined. In the top's DEF, that pin's net ``net9073`` leaves the pin on
  Metal3 and Metal4 and reaches its diode ``antenna_part_255`` (14 um from the pin) only through a
  Metal5 jumper, and its driver ``place9074`` through TopMetal1, so up to Metal4 the partition's
  gate sees about 440 um of Metal4 with neither. The router's antenna check passed because the
  partition's abstract carries no gate area. The same pin of the other partitions is not marked.
- a net inside ``u_part3`` (at x 1076.5, y 170): ratio 219 at Metal2, within the 220 that the
  closing notes allow to stand.

The sign-off command's antenna and drc checks pass at both levels. The first net is an antenna
risk that neither the flow nor the sign-off command sees. It was found after the sign-off and
clean runs and is not mended in this layout. Giving the partition's input pins their gate areas
in a copy of its abstract, so that the router's antenna repair counts them, brought the mark to
203.9 in run top-06, which is not adopted yet.
