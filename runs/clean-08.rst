clean-08: the clock divider mend laid out, and the first ECO round's stalled route
==================================================================================

``make signoff NUM_CORES=8`` on commit 156c1ae, which holds both clock dividers on the registered
core reset (review case R19, specification's Resets section), in a copy of run clean-07's clone
with its build folder, pulled to that commit. Only ``rtl/clock_gen.sv`` among the flow's inputs
changed, so the partition's results stood (its GDS merge was redone, 6 s, and its antenna abstract
was current) and the top was built again from synthesis. The first ECO round's detailed route stalled
twice and the run was stopped; commit 2879661 mended the round, and the rounds then ran through to
a final layout, which passed every check of the sign-off command but ``levels`` and ``record``. The
layouts and figures of the README stay those of release 1.2 (run clean-07).

Base layout
-----------

Synthesis to global route took 15 minutes (17:03 to 17:18), the detailed route 23 minutes, and it
ended clean:

::

   iteration              0      1      2     3    4   5 (guides tiles)   6 (guides tiles)
   violations         25373  15496  14076  1069   76   4                  0

The flow's final report read -1.15 ns of setup at the slow corner on its own extraction
(``clk_core period_min = 9.83``), where run clean-07's base layout read -0.15 ns. The first ECO
round, on placement estimates with a setup margin of 1.0 ns, therefore had more to repair:

::

   worst slack max -1.149 -> +0.051 (placement estimates; run clean-07: -0.153 -> +0.016)
   [INFO FLW-0962] ECO: 7 antenna diodes beside new loads of the partitions
   [INFO FLW-0967] ECO: 135 antenna diodes beside pins over the rule in the source, 0 such pins removed by the repairs
   [INFO FLW-0982] 19 cells moved off the partitions
   [INFO FLW-0960] ECO: 692 new or resized cells
   [INFO FLW-0961] ECO: 1180 nets rerouted

The stalls
----------

First attempt (commit 156c1ae): the round's detailed route of the 1,180 changed nets between the
kept wires fell slowly and then stopped in its first guides-tiles iteration at 90% with 22
violations. For over 20 minutes one thread was busy in ``drt::FlexGridGraph::search`` (from
``FlexDRWorker::routeNet``; stack read with gdb) and the log did not move, as in the antenna loop's
third route of run clean-07. The run was stopped.

::

   iteration              0      1      2     3     4    5    6    7    8   9   10 (guides tiles)
   violations         30581  13862  12880  3486  1302  646  435  275  165  59  stalled

Second attempt (commit 5391d40, ``ECO_REROUTE=all`` in round 1): every signal net lost its wires
after the incremental global route (19,363 nets), so the router routed the whole top from the
guides, which ``6_final.odb`` keeps for 22,041 of its 22,043 signal nets. It converged no better
than the incremental route and stopped in the same way; after more than 5 minutes the guides-tiles
iteration had not reported its first 10%, and the run was stopped:

::

   iteration              0      1      2     3     4    5    6    7    8   9   10 (guides tiles)
   violations         35796  22643  21525  3327   943  510  268  161  106  65  stopped

Diagnosis
---------

The round's database just before its detailed route was written in a separate session (the round's
script with ``detailed_route`` wrapped, variant ``base_diag``), and routed alone at 14 threads with a
DRC report after each iteration. It gave the same counts as the second attempt (35,796 after the
first iteration, 65 after the ninth). At the ninth iteration all 106 remaining markers lay in the
column, x 47 to 100 um, y 1,200 to 1,525 um: shorts and spacing on Metal2 to Metal4 among the
canceller's and hub's nets (``gain``, ``gain_preset``, ``lms_shift``, ``xing_set_preset_i``,
``hub_rdata``, two clock tree nets) and against the VSS via stacks of the TopMetal1 strap at x 68.5
to 72.5 um. The cells at those markers are all unchanged and unmoved by the round (compared by name,
master and location with the base layout), and the power grid there is the same shape for shape.

The incremental global route sees the routed wires as lost capacity rather than as demand: moving
300 buffers of the base layout by one site and ending the incremental route rerouted 39 nets with a
Metal2 resource of 127,335 against the base route's 261,066, and a demand of 412.

Three further routes, from the ninth iteration's database (65 violations) or from the round's
pre-route database, at 10 to 14 threads:

- a new ``detailed_route`` on the ninth iteration's database: 65 violations after each of its first
  three iterations, then its guides-tiles iteration reported nothing for 18 minutes and was stopped,
  the same stall;
- the wires of the 50 signal nets named in the ninth iteration's markers removed first (nine more
  named nets were missed by the script's unescaped bus names): 1,390, 923, 810, 255, 182, 28, 24, 24,
  then a stubborn-tiles iteration of 11.5 minutes to 2 and one more to 0, in 20 minutes;
- from the pre-route database, every wire removed, ``pin_access`` and a new global route of every
  net (no overflow, 29.7% usage; the base route's was 29.5%), then the detailed route: 26,905,
  14,731, 14,556, 1,350, 223, 41, 2, 2 and 0 in 23 minutes, as the base route converged (1,069, 76,
  4, 0 from its fourth iteration).

The cause is therefore the round's incremental global route: the changed nets' guides count the kept
wires only as lost capacity, and the kept guides do not count the changed nets, so the column's
guides held more than its tracks. Commit 5391d40's full detailed reroute kept those guides, which
is why it did no better; commit 1a69ad3 reverts it.

The mend
--------

Commit 2879661 gives round 1 ``ECO_GLOBAL_ROUTE=full``: after its edits it removes every signal
wire, runs ``pin_access`` and the flow's global route of every net, and only then the detailed route.
The closing rounds, with a few dozen changed cells, keep the incremental route. The rounds were run
again on the base layout of this run with that commit (``make layouts``, 20:49 to 21:58):

::

   round                          source (its extraction)   after the repairs   changes                    detailed route
   1 (placement estimates)        -1.149                    +0.051              692 cells, 142 diodes      full: 25,434 to 0 in 7 iterations; 3 antenna repairs, 2 nets left
   2 (maximum RC)                 -1.146                    +0.117              61 cells, 2 diodes         0 violations, no antenna violation
   3                              -0.385                    +0.498              13 cells                   0, none
   4                              -0.327                    +0.387              2 cells                    0, none
   5 (weak drivers isolated)      -0.254                    +0.506              5 cells                    0, none

Round 1's full route took 22 minutes (iteration counts 25,434, then as the diagnosis route). Each
closing round read its source about 0.7 ns worse than the previous round's repairs had left it, where
run clean-07's closing rounds read +0.033, +0.391 and +0.414. The partition clock pins landed at
1.970 to 2.021 ns in round 5 (0.051 ns apart; plan 0.05 ns; run clean-07: 1.819 to 1.860 ns).

Reset receivers
---------------

``scripts/reset_receivers.tcl`` now expects ``u_clkgen.hold_n`` alone as the core reset's data
receiver in the clock generation. On release 1.2's routed top (run clean-07, extracted, func, slow)
it fails:

::

   reset receivers: u_rst_core.stage2 reaches 2 data receivers (u_clkgen.div4_q, u_clkgen.hold_n),
     1795 reset pins and 1 scan pins timed from it
   FAIL reset receivers: u_rst_core.stage2 must reach only u_clkgen.hold_n as data

On this run's placement of the mended RTL (``3_place.odb``, placement estimates, before the clock
tree; the flat timing's own slack checks fail there, as on any database without a clock tree) it
passes:

::

   reset receivers: u_rst_core_pclk.stage2 reaches 1 data receivers (u_apb.core_ready_q), 0 reset pins
     and 1 scan pins timed from it
   reset receivers: u_rst_core.stage2 reaches 1 data receivers (u_clkgen.hold_n), 1795 reset pins
     and 1 scan pins timed from it
   reset receivers: every asynchronously cleared flag read as data reaches only its listed registers

On the final routed top of this run (extracted, every flat session) it passes with the same lists;
see the own scripts below.

.. image:: images/clean-08_routed.png

The final top of this run (``6_final``, rendered by ``make picture-corr_top``), with the same
floorplan as run clean-07.

Sign-off of the mended top
--------------------------

On the final layout of those rounds, in the same clone (22:00 onward): ``signoff run
signoff/corr_top.toml`` in its own output folder, ``make signoff-scripts`` (own output folder), the
top's scan shift and the four-state simulation. The partition's sign-off was not run again; its
inputs are release 1.2's and its results in this clone were current.

::

   drc 3 of 3 passed (1,792 s, the kit's extra rules included), lvs 10 of 10, slack 42 of 42,
     rtl, equiv, gatesim, mutants, ir, power and the other 20 checks passed
   FAIL  levels  fail corr_part: build/signoff/release2_part/report.json says PASS, but changed
     since: rtl/clock_gen.sv
   FAIL  record  fail excepted_endpoints: 212, recorded as 214 (within 0.02)
                 fail wire_length_um: 2.4321e+06, recorded as 2.2933e+06 (within 4.59e+04)
   figures: synth_cells=18055 cell_area_um2=3.8198e+05 wire_length_um=2.4321e+06 power_mw=39.689
            setup_slack_ns=0.37973 hold_slack_ns=0.088024 timed_endpoints=11394 exceptions=12
            excepted_endpoints=212
   SIGNOFF FAIL corr_top (not signed off): 28 passed; failed: levels, record; not applicable: lock,
     frozen, rebuilt, faults

``levels`` fails because the partition's bench reads ``rtl/clock_gen.sv`` (the top's files stand
around the partition in its bench), so the partition's sign-off report of release 1.2 no longer
covers the present sources; a new sign-off of the partition was started at the end of the session
and its result is not in this record. ``record`` compares with release 1.2's figures: 6.1% more wire
and two fewer excepted endpoints.

Own scripts:

::

   FLAT TIMING func_slow, func_fast, shift_slow, shift_fast PASSED
     slow, func: clk_core +0.668, clk_div2 +0.380, clk_div4 +0.459 setup; hold at least +0.244
   reset receivers: u_rst_core_pclk.stage2 reaches 1 data receivers (u_apb.core_ready_q)
   reset receivers: u_rst_core.stage2 reaches 1 data receivers (u_clkgen.hold_n), 1795 reset pins
     and 1 scan pins timed from it
   reset receivers: every asynchronously cleared flag read as data reaches only its listed registers
   crossing skew at most 0.314 ns slow, 0.164 ns fast; every setup and hold slack positive (at least
     +2.015 and +0.185 ns)
   domain skew, slow: clk_core 0.452 (0.594 in shift mode, 0.253 fast), clk_div2 0.163,
     clk_div4 0.160, pclk 0.026 ns
   insertion delay at most 3.484 ns slow, 1.546 ns fast; divider flops at 0.269 ns
   LAYOUT TARGETS PASSED: partition
   FAIL the top's cell area is 381977 um2, over 380000
   LAYOUT TARGETS FAILED: 1 problems (2.50:1, column 30.7%, band 53.4%, channels 20.16 um,
     top cells 23,118 of 26,000)
   TM2 SPACING PASSED
   SCAN SHIFT PASS: corr_top, 8 chains, 3454 shift cycles
   FOURSTATE PASS

The top misses the release 1.2 cell area target by 1,977 um2 (0.5%), where release 1.2's layout
came in 17 um2 under it; the cells behind the difference were not counted. ``signoff run
--record``, the partition's new sign-off and the release bars were not completed on this layout, and the README's figures stay release
1.2's until they are.
