Design review
=============

The plan was reviewed before design work against the requirements alone, by working concrete
cases through it. A second review of the plan added cases S1 to S4. Each fault below was fixed in
the plan or the specification. The last column names the test or run that covers it and its state
at the commit of this file.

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
       latency bands themselves are missed by up to 0.14 ns on some crossing registers
   * - R5
     - divider flops at about 1.0 ns break the domain skew figure and need large shift hold
       delay; in shift mode the bypass skips the divider's clock-to-output
     - medium
     - divider flops are clock generation outside the domain window, head a top scan segment
       behind a lockup latch; the bypass input is delayed by the clock-to-output time
     - skew script in shift mode (0.515 ns in clk_core at the slow corner, run top-05); scan shift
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
