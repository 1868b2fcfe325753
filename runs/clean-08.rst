clean-08: the clock divider mend, laid out up to the first ECO round
=====================================================================

``make signoff NUM_CORES=8`` on commit 156c1ae, which holds both clock dividers on the registered
core reset (review case R19, specification's Resets section), in a copy of run clean-07's clone
with its build folder, pulled to that commit. Only ``rtl/clock_gen.sv`` among the flow's inputs
changed, so the partition's results stood (its GDS merge was redone, 6 s, and its antenna abstract
was current) and the top was built again from synthesis. The run did not reach sign-off: the first
ECO round's detailed route stalled twice, and the run was stopped. The layouts and figures of the
README stay those of release 1.2 (run clean-07).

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

Two further detailed routes from the ninth iteration's database (65 violations), neither of which is
in the flow:

- a new ``detailed_route`` alone: 65 violations after each of its first three iterations, then its
  guides-tiles iteration reported nothing for over 5 minutes, the same stall in a few minutes'
  run;
- the wires of the 50 signal nets named in the ninth iteration's markers removed first: 1,390,
  923 and 810 violations after the first three iterations (result at the end of this record).

What is open
------------

The cause of the column's unresolved markers after the first round's repairs is not found. The
base route of the same placement ends clean, the cells at the markers are unchanged, and both
routing modes of the round leave the same spots, so the round's new and resized cells and their nets
elsewhere in the column are the likely source; which of them was not traced. Commit 5391d40's full
reroute did not help and commit 1a69ad3 reverts it, so the flow is release 1.2's again; the next run
of the top has to settle the stall.
