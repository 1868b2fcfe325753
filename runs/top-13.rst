top-13: the first area run, settings, carry-save canceller and one comparator a lane
===================================================================================

The top was built from the RTL to its fifth ECO round with the first two levers of run top-11
taken: ABC's own Liberty script in the top's synthesis (``flow/common/synth.tcl``), the canceller's
step 2 as one carry-save sum with the quantizer's decoded saturation and the step flag copies, and
one comparator a peak lane with a clock gate a list place. The canceller's residual registers
were back at the clk_div2 target, without the 0.2 ns offset of release 1.1. The partition is the
layout of run part-08. The run used the RTL of commit ec798c7 and the flow of commit 2429071, at
eight threads.

Counts
------

::

   stage                        cells    cell area um2   (release 1.1)
   global placement (3_3)       20,558   347,897         29,408   408,338
   global route, ties and
   antenna diodes included      23,093   383,101
   final (layout targets)       23,810   392,295         32,546   450,811

The cell count met the target of 26,000; the cell area missed 380,000 um2 by 12,300 um2. The
accounting script on the routed netlist gave the flip-flops 161,926 um2, design repair 27,504 um2,
the clock tree 17,251 um2 and hold repair 5,013 um2 before the ECO.

Sign-off
--------

``signoff run`` on the final layout (the partition's sign-off of run clean-06 beside it):

::

   FAIL  electrical   capacitance/func/slow_1p08V_125C: u_canceller.stage2$_DFF_PN0_/Q 304.1 fF (at most 300)
   FAIL  slack        setup/func/slow_1p08V_125C: -0.027174 ns, scan_in[0] to u_clkgen.div2_q$_SDFF_PN0_/SCD
   worst setup by group, slow corner: clk_core -0.027, clk_div2 -0.014, clk_div4 +0.591
   worst hold: +0.389 slow, +0.123 fast

::

   SIGNOFF FAIL corr_top (not signed off): 26 passed; failed: slack, electrical, levels, record
   figures: cell_area_um2=3.923e+05 synth_cells=18669 power_mw=39.613 setup_slack_ns=-0.027174
            hold_slack_ns=0.026913 wire_length_um=2.5404e+06

DRC and LVS passed. ``levels`` failed because the partition's sign-off run beside it predates the
RTL change (the partition is tested through the top's bench), and ``record`` because the figures
are new.

Three faults, each with its cause:

- The clk_div2 path ends at ``u_canceller.power[27]`` and starts at ``sample_host_q[1]``: the host
  reaches the multipliers in steps 2 and 3 only, and the power register loads in step 4, so the
  path is false. It exists because the second multiplier operand was selected between the host
  and the split residual in front of the tree. The true single-cycle paths (host to residual,
  step flag to power) read 0.25 ns and 0.40 ns better on the flow's extraction.
- ``scan_in[0]`` fed ``u_clkgen.div2_q`` first in chain 0. The divider is clocked 0.26 ns from the
  port, 3 ns before the reference of the port budget, and its scan input sat 1 mm from the scan
  pins behind five buffers.
- ``u_canceller.stage2`` drives the product clock gate's enable. The closing round's electrical
  repair took a net with a clock gate's ``GATE`` pin for a clock net and left its driver alone.

The partition clock pins landed at 1.886 to 1.941 ns, 0.055 ns apart against the plan's 0.05 ns;
the trim adds a stage for every 0.12 ns, so 0.055 ns rounded to none.

Fixes taken into the next runs
------------------------------

- The second multiplier operands became registers, loaded with the host in step 1 and with the
  split residual in step 3, so that no select and no false path lies in front of the tree; the
  sample power is kept as its two partial sums, which step 5 adds (commit 902c2f3).
- The scan stitcher puts another domain between ``scan_in`` and a chain that would start with the
  dividers (commit dae6469).
- A clock gate's enable net is sized like any other net (commit 2e905b4).
- Further area: the peak lane forms its candidate in the cycle after capture (71 flip-flops a lane
  fewer) and the canceller forms the gain step in step 5 (67 fewer), commits 2e03c1d and efe0d33.
