top-06: the partition's gate areas for the top's antenna repair (experiment, not adopted)
=======================================================================================

Cause
-----

The stricter antenna deck marked the gate behind ``u_part1``'s ``res_q[2]`` input at a cumulative
ratio of 570 at Metal4 in the signed top (run top-05): the top's route joined that pin's diode only
through a Metal5 jumper. The router's antenna check could not see the partition's gate, because
OpenROAD's abstract of the partition carries no antenna values.

Change
------

``scripts/part_antenna_lef.py`` (``make part-antenna-lef``) writes a copy of the partition's
abstract in which each input pin gets the gate area of the cells it feeds inside the partition
(from the partition's final DEF and the kit's cell LEF) and each output pin its driver's diffusion
area: 120 pins annotated, ``res_q[2]`` with 0.1092 um2. Given a missing input file, the script
stops with ``PART ANTENNA LEF FAIL``.

The top was run again from synthesis with that copy as its partition abstract, variant ``t06``:
``make finish-corr_top FLOW_VARIANT=t06 PART_VARIANT=base_eco ADDITIONAL_LEFS=.../corr_part_antenna.lef``
and ``make eco-corr_top`` with the same settings (one ECO round, as in top-05).

Result
------

::

   5_1_grt   [INFO GRT-0012] Found 64 antenna violations.   (62 in top-05)
             [INFO GRT-0015] Inserted 14 diodes.             (none in top-05)
   5_2_route [INFO GRT-0012] Found 33 antenna violations.   (none found in top-05)
             [INFO GRT-0015] Inserted 45 diodes.
             [INFO GRT-0012] Found 1 antenna violations.
             [INFO GRT-0015] Inserted 4 diodes.
             [INFO DRT-0199]   Number of violations = 0.
             [INFO ANT-0002] Found 0 net violations.

The ECO round was the same as in top-05 (59 buffers, 244 hold buffers, the presetn delay cell,
62 diodes beside new partition loads). The stricter deck on ``t06_eco``:

.. list-table::
   :header-rows: 1

   * - mark
     - top-05
     - top-06
   * - gate behind ``u_part1`` ``res_q[2]``
     - 570
     - 203.9
   * - a top-level net at x 212, y 195 (south end of the west column)
     - not marked
     - 201.1
   * - a net inside ``u_part3``
     - 219
     - 219

Every mark is now within the 220 that the closing notes allow to stand. ``signoff run --only``
placement, structure, equiv, antenna, grid, parasitics, electrical, slack, corners, constrained,
clocks, exceptions, sdc and routing on ``t06_eco`` (``build/lead/so_t06``): all 14 passed, setup
+0.725 ns and hold +0.056 ns (top-05: +0.760 and +0.053), cell area 442,410 um2.

A whole sign-off run on ``t06_eco`` followed (``signoff run`` with a copy of the configuration
naming the t06 files, ``build/lead/so_t06_full``): 30 checks passed, drc, lvs, ir, power, rtl,
bench, coverage, mutants and gatesim among them. It failed only ``record``, whose figures are those
of top-05:

::

   FAIL  record       17 of 18 items passed, 0 s
           fail excepted_endpoints: 213, recorded as 215 (within 0.02)

Why it is not adopted
---------------------

Adopting it changes the top's layout: the flow change (``ADDITIONAL_LEFS`` from
``make part-antenna-lef`` in the top's configuration), a run of the top from ``make``, a sign-off
run with ``--record`` and a ``make signoff`` from a clean checkout on the new commit take about two
and a half hours together, which did not fit in the time left after the probe. The signed layout
(top-05, clean-01) keeps the plain abstract; the change is the next step.
