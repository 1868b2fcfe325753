Design review
=============

The plan was reviewed before design work against the requirements alone, by working concrete cases
through it. A second review of the plan added cases S1 to S4. The revised top floorplan, with the
peak unit moved into a band south of the partitions, was reviewed the same way and added cases R10
to R13. The area release 1.2 (a carry-save residual in the canceller and one comparator a peak
lane) was reviewed against the released RTL and specification and added cases R14 to R18. Each
fault below was fixed in the plan or the specification. The last column names the test
or run that covers it and its state at the commit of this file.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - case
     - failing case
     - severity
     - fix
     - test or run
   * - R1
     - ``CODE_PHASE`` 0: delay 1 needs chip 8190 in word 511, and a fetcher that takes 16 chips
       from every word shifts in the unused bit, so delays 1 to 511 correlate one chip late
     - high
     - word 511 supplies 15 chips, the read after word 0 is word 511, the window position is a
       chip index modulo 8191
     - bench run ``test=code_wrap`` (wrap inside the pass and inside the prefill, bit-exact
       against the model)
   * - R2
     - a dwell has no sample reference, so ``CODE_PHASE`` moves by thousands of samples between
       dwells and partitions started by separate writes disagree
     - high
     - epoch count modulo 8191 from the end of reset, chips indexed by epoch, one top start
       register with a bit per partition
     - bench run ``test=epoch`` (two dwells at different times and two partitions together give
       the same delay)
   * - R3
     - a short reset during a transfer leaves the APB handshake half done, so a write is carried
       out later or a read returns old data
     - high
     - both resets at least 160 ns with clocks running; the hub arms only after seeing the
       request low since its reset; outcomes stated in the interface
     - bench runs ``test=reset_core``, ``test=reset_apb``, ``test=reset_both``
   * - R4
     - crossing registers inside 3.2 plus or minus 0.3 ns give 0.6 ns of skew against 0.5 ns
     - high
     - crossing registers at 3.2 plus or minus 0.2 ns, others plus or minus 0.25 ns, partition
       tree 1.3 plus or minus 0.1 ns
     - crossing report and skew script (``make signoff-scripts``) at both corners; on the routed
       top (run top-05) every crossing keeps its skew within 0.219 ns with positive slack; the
       latency bands themselves are missed by up to 0.14 ns on some crossing registers. On the
       present outline (run top-10) the worst crossing has 0.239 ns (0.151 ns fast), every slack
       positive, and only lane 0's inputs fall 0.04 ns under their band
   * - R5
     - divider flops at about 1.0 ns break the domain skew figure and need large shift hold
       delay; in shift mode the bypass skips the divider's clock-to-output
     - medium
     - divider flops are clock generation outside the domain window, head a top scan segment
       behind a lockup latch; the bypass input is delayed by the clock-to-output time
     - skew script in shift mode (0.515 ns in clk_core at the slow corner, run top-05; 0.512 ns on
       run top-10); scan shift
       simulation through every chain passes on the routed partition and the routed top
   * - R6
     - blocks arrive 532 or 534 cycles apart, and counts fixed at 2,048 break at widths other
       than 32
     - medium
     - gaps stated as 532 or 534, copy, prefill and drain within 16 cycles, dump length follows
       ``TREE_WIDTH``
     - bench run ``test=workload`` (figures ``block_cycles``, ``pass_cycles``,
       ``dropped_blocks``)
   * - R7
     - a path midway between the bins fills two places with one delay, and a third echo is lost
     - medium
     - per delay only the larger bin power is inserted
     - bench run ``test=bins`` (four distinct delays)
   * - R8
     - an asynchronous divider reset cuts an ``rpt_clk`` pulse short
     - medium
     - divider flops held synchronously, finishing the high phase
     - bench assertion on ``rpt_clk`` high and low times in every run
   * - R9
     - SRAM timing taken at the smallest table entries, and hold, tie and clock cells left out of
       the cell budget
     - medium
     - SRAM figures at planned slew and load, hold delay budgeted per SRAM input, these cells
       counted before the outline is set
     - trial synthesis counts (``runs/trial_synthesis.rst``); the routed partition passed sign-off's
       hold at every corner (+0.041 ns at the fast corner, run part-07), and so did the routed top
       (+0.053 ns, run top-05)
   * - S1
     - a 16-bit gain with 14 fraction bits rounds the LMS update of a residual of 31 on a host of
       1024 to zero, so the loop stalls 30 dB short
     - high
     - 32-bit gain accumulator with 16 more fraction bits and a rounded update, top 16 bits to
       the multipliers
     - model self-test of the guard-bit case, bench run ``test=canceller`` (residual power falls
       by at least 25 dB)
   * - S2
     - a truncating quantizer adds half a step of offset, which on an unbalanced code builds a
       false floor 13 dB above noise in a long dwell
     - medium
     - mid-rise quantizer, odd levels ``2q + 1`` in the derotator, derotator output rounded half
       away from zero
     - model self-tests of the quantizer mean and the rounding symmetry; bit-exact bench runs
   * - S3
     - ``presetn`` clears the crossing's address, data and write flag while the hub reads them,
       so a write can land at another address
     - high
     - crossing address, data and write-flag registers have no reset and load only while request
       and acknowledge are both low
     - bench run ``test=reset_apb`` (presetn in each cycle of a write, read back)
   * - S4
     - an asynchronous core reset moves SRAM inputs inside an access, which can disturb stored
       words that the plan said were kept
     - medium
     - the specification makes the code SRAM contents undefined after a reset that meets an
       access or a running dwell, and software reloads; accumulators are never carried across a
       reset
     - stated in the specification and the interface; no test can show the disturbance in RTL
       simulation
   * - R10
     - each lane hands the formatter a 187-bit report, so with all four lanes east of a formatter
       at the band's west end the cut beside it carries about 890 nets against about 836
       global-routing tracks in a 260 um band on Metal3 and Metal5
     - high
     - formatter in the middle of the band with lanes 0 and 1 west of it, so the worst cut
       carries about 480 nets, and only the 33 report outputs run west to the ``rpt_`` pins with
       about 19.8 ns of the clk_div4 period
     - global route of the new top with no overflow and its congestion map committed (run
       top-08), output timing of ``rpt_data`` and ``rpt_valid`` at both corners; closed: the
       sign-off command's slack check passes at its three corners in both modes on the routed top,
       the report bus against ``rpt_clk`` included (runs top-09 and clean-04)
   * - R11
     - beside ``u_part2`` about 209 nets run through a 110 um column against about 263 tracks on
       Metal2, Metal4 and TopMetal1 after the power straps, which leaves about 50 tracks for the
       canceller and the 153 settings and status wires between hub and canceller
     - high
     - trial global routes before the outline was fixed (run top-07). The 110 um column
       overflowed (about 5,500 units of vertical overflow, 340 to 520 nets across a line in the
       column), so the column was widened to 142.16 um within the die area, TopMetal1 was opened
       over the partitions in the abstract that the top reads, and the top's global route keeps
       less reserve on the vertical layers. The read-back buses were not merged
     - global routes of runs top-07 (outlines A to D, overflow recorded) and top-08 (no
       overflow); closed by the global route of run top-08
   * - R12
     - the band was sized for a peak unit of half the top's cell area, but with about 1,700 of
       the 2,540 top flops it is nearer 60% (253,000 to 275,000 um2), which at equal utilization
       needs a band of 310 to 354 um and gives 2.59 to 2.62 to 1
     - medium
     - band sized from the measured cell area of the peak unit after the tree (258,485 um2 in
       run top-07) at 62%, 269.72 um, and the column at 142.16 um, giving 2.50 to 1 and
       6,181,733 um2 against the goal of 6,200,000 um2 (a 209 um band at 78% overflowed in run
       top-07)
     - layout-target script on the routed top (ratio, die area, utilization of column and band);
       closed: 2.50:1, 6,181,733 um2, column 36.5%, band 62.6% on the top of the clean rebuild (run
       clean-04; 36.8% and 62.4% on run top-09)
   * - R13
     - 87 APB ports spread over 80 um of the north edge and snapped to 0.48 um Metal4 tracks put
       six pairs 0.48 um apart, where their 0.6 um pins overlap
     - medium
     - APB pins a whole number of Metal4 tracks apart, at least two (0.96 um), so 87 pins take
       82.56 um, and the pin script stops when the edge is too short
     - floorplan check of pin spacing on every edge, seen to fail on a crowded edge; closed (the top of run top-08 passes, closest north-edge gap 0.840 um)
   * - R14
     - a three-multiplier complex product keeps the gain pre-add ``a + b`` from the last LMS update,
       so after a switch to preset mode from a nonzero gain the residual is formed with a stale
       pre-add (``rx = h = (1000, 0)``, gain 0x2000 then preset 0x4000 gives ``q = (7, 7)`` in place
       of ``(0, 0)``), and ``c + d`` wraps at 12 bits
     - high
     - the three-multiplier form is not taken: the canceller keeps four multipliers, whose
       operands are the gain and host registers themselves, so no pre-add can go stale
     - canceller unit bench (``tests/units/host_canceller_tb.sv``): preset and freeze entered from
       an adapted nonzero gain and ``GAIN_PRESET`` rewritten in preset mode, against the bench's
       model
   * - R15
     - quantizer thresholds registered from ``QSHIFT`` lag it by one clk_div2 cycle and wrap at 15
       bits, so a ``QSHIFT`` write during a sample mixes the old saturation with the new bits, and
       every residual saturates from ``QSHIFT`` 11 on
     - high
     - saturation decoded combinationally from ``e`` and the ``QSHIFT`` setting register
       (``residual_quantizer``): high when ``e`` is positive and any bit of ``e[13:s+3]`` is set,
       low when it is negative and not all are set
     - quantizer unit bench (every 15-bit residual at every shift) and canceller unit bench
       (``QSHIFT`` written at each clk_div2 phase of a sample, ``QSHIFT`` 11 and 14)
   * - R16
     - with one comparator a lane, the last candidate of a dump is inserted after the formatter has
       read the list, and the list's clock gate stops one edge after the last candidate, so a late
       insertion never runs (list 900/100 to 600/400, then delay 511 at 1000 reports 900/100 twice)
     - high
     - place ``k`` is compared after edge ``t + k`` and written at ``t + k + 1`` with the weaker
       entries shifted down, while the formatter reads peak ``k`` at ``t + 3 + 2k`` at the earliest;
       the lane's clock gate stays on while a search runs and each place has its own gate
     - peak unit bench (``tests/units/peak_unit_tb.sv``): the strongest path at delay 511 and a
       last-delay candidate landing at each place 0 to 3, against the bench's model
   * - R17
     - ``rx - ((P + 2**13) >>> 14)`` written as one sum turns the floor into a ceiling, so the
       constant ``2**13`` gives residual 0 in place of -1 for ``P = 8192``, ``rx = 0``
     - medium
     - ``e = (rx * 2**14 - P + 2**13 - 1) >>> 14``
     - unit bench of ``canceller_products`` (every corner operand and at least a million random
       ones, step 2 against the released expression) and the formal comparison in
       ``tests/formal/``
   * - R18
     - the area targets lean on levers that had no figure, and the flow's synthesis count cannot
       locate the excess, because its buffers are removed at the floorplan
     - medium
     - the final netlist of release 1.1 counted by unit and by the step that added each cell
       before the RTL changed, each lever given its figure (run top-11), the step flag copies kept
       apart with a keep attribute
     - run top-11 (accounting and levers) and the counts of each later top run beside it
   * - R19
     - an asynchronously asserted reset, or a flag that it clears, is read as data by several flops
       of the receiving clock: after ``rst_n`` alone the APB bridge hangs when ``request`` misses the
       fall that ``apb_pready`` takes, a read that the hub had answered can end with OKAY and
       cleared data, and a divider flop that takes the hold one edge after the other cuts a
       ``rpt_clk`` high phase to one clk_core cycle
     - high
     - the bridge reads the pclk core-reset flag through one flop without reset; the hub's read data
       and error flag have no reset; both clock dividers read one registered copy of the core reset,
       so no divider flop decides on its asynchronous fall, and both hold and restart from the copy
     - reset benches (``scripts/reset_benches.sh``: the bridge with ``request`` holding its value
       at the edge of the fall, an answered read with the flag's fall late, a sweep of the fall;
       ``clock_gen`` with either divider taking the hold an edge late), which fail on the previous
       RTL; the reset receivers report of the flat timing (``scripts/reset_receivers.tcl``)
