Cartagena-CORR specification
============================

Cartagena-CORR is the transmitter-identification correlator of an airborne survey payload for a
single-frequency broadcast network. It removes the host signal from the received baseband and
correlates the residual against the 8,191-chip Gold sequences of four transmitters at once. Each
of four identical correlator partitions (``corr_part``) searches ``16 * TREE_WIDTH`` delays (512 at
the planned width of 32) in two Doppler bins for one transmitter per dwell. The shared top
(``corr_top``) holds the input stage, the host canceller, the peak unit, the report formatter, the
APB bridge and the clock and reset generation. The block is built in IHP SG13G2 at 115.2 MHz as a
hardened partition placed four times in the top.

Port, register and report formats are given in the interface specification (``interface.rst``).
This document gives the function, the numeric formats, the clocking and the physical plan.

Data flow
---------

Samples arrive at 6.912 MS/s, exactly 3 samples in every 50 clk_core cycles, so ``fe_valid``
pulses are 16 or 17 cycles apart. The input stage registers each sample and flips a toggle. The
canceller (clk_div2) sees the toggle change, subtracts the scaled host from the received sample,
adapts its gain and broadcasts a 4-bit residual with its own toggle to the four partitions. Each
partition counts residual samples, derotates them in two Doppler bins, collects blocks of
``TREE_WIDTH`` samples and correlates every block against its code replica at every delay, one
delay per clk_core cycle. After the last block of a dwell the partition dumps its accumulators to
its lane of the peak unit (clk_div4), which keeps the four strongest delays and queues a report.
The formatter sends the reports on ``rpt_data``.

.. list-table:: Units
   :header-rows: 1

   * - unit
     - level
     - clock
     - module
   * - input stage
     - top
     - clk_core
     - ``input_stage``
   * - host canceller and quantizer
     - top
     - clk_div2
     - ``host_canceller``
   * - sample detect and epoch count
     - partition
     - clk_core
     - ``sample_input``
   * - carrier NCO and derotator (x2)
     - partition
     - clk_core
     - ``nco_derotator``
   * - residual fill and hold buffers (x2)
     - partition
     - clk_core
     - ``residual_buffer``
   * - code replica and window
     - partition
     - clk_core
     - ``code_window``, ``code_sram``
   * - despread tree (x4, I and Q of each bin)
     - partition
     - clk_core
     - ``despread_tree``
   * - accumulator (x4)
     - partition
     - clk_core
     - ``accumulator``, ``acc_sram``
   * - pass control and dump engine
     - partition
     - clk_core
     - ``pass_control``
   * - partition registers
     - partition
     - clk_core
     - ``part_regs``
   * - peak lane (x4)
     - top
     - clk_div4
     - ``peak_lane``
   * - report formatter
     - top
     - clk_div4
     - ``report_formatter``
   * - APB bridge
     - top
     - pclk
     - ``apb_bridge``
   * - register hub and top registers
     - top
     - clk_core
     - ``reg_hub``
   * - clock divider and muxes
     - top
     - clk_core
     - ``clock_gen``
   * - reset synchronizers
     - top
     - each domain
     - ``reset_sync``

Numeric formats
---------------

All values are two's complement unless marked unsigned. ``>>>`` is an arithmetic right shift,
which rounds toward minus infinity.

.. list-table::
   :header-rows: 1

   * - quantity
     - format
     - definition
   * - received and host samples ``rx``, ``h``
     - 12-bit integer, I and Q
     - from ``fe_rx_*`` and ``fe_host_*``
   * - gain accumulator ``G``
     - 32-bit, 30 fraction bits (real value ``G / 2**30``)
     - per component, saturating
   * - gain ``g``
     - 16-bit, 14 fraction bits
     - ``g = G[31:16]``
   * - host estimate ``c``
     - 16-bit integer
     - ``c_i = (g_i*h_i - g_q*h_q + 2**13) >>> 14``, ``c_q = (g_i*h_q + g_q*h_i + 2**13) >>> 14``
   * - residual ``e``
     - 15-bit integer
     - ``e = rx - c``
   * - LMS product ``u``
     - 28-bit
     - ``u_i = e_i*h_i + e_q*h_q``, ``u_q = e_q*h_i - e_i*h_q`` (``e * conj(h)``)
   * - gain step ``delta``
     - 45-bit
     - ``delta = ((u << 16) + 2**(k-1)) >>> k`` for ``k = LMS_SHIFT`` of 1 to 31, ``u << 16`` for 0
   * - quantized residual ``q``
     - 4-bit, I and Q
     - ``q = min(7, max(-8, e >>> s))``, ``s = QSHIFT``
   * - residual level ``x``
     - odd integer from -15 to 15
     - ``x = 2*q + 1``
   * - NCO phase ``phi``
     - 24-bit unsigned
     - 0 at the first sample of a dwell, then ``phi + FREQn`` per sample
   * - derotated sample ``y``
     - 6-bit integer, I and Q
     - see Derotator
   * - chip value
     - +1 or -1
     - +1 for a stored 0 bit, -1 for a stored 1 bit
   * - partial sum ``P``
     - 11-bit integer
     - sum of ``TREE_WIDTH`` signed ``y`` values
   * - accumulator ``A``
     - 32-bit integer
     - 65,535 blocks of 32 samples of magnitude 31 fit without overflow
   * - lane value ``v``
     - 16-bit integer
     - ``v = min(32767, max(-32768, A >>> PEAK_SHIFT))``
   * - power ``p``
     - 32-bit unsigned
     - ``v_i**2 + v_q**2``

Host canceller
--------------

The canceller runs on clk_div2. Every clk_div2 cycle it copies the input stage's sample registers
and toggle into its own capture registers. These paths are timed as synchronous paths of one
clk_core period, and the input stage holds each sample for at least 16 clk_core cycles, so the
captured sample is always consistent with the captured toggle. When the captured toggle differs
from the last one seen, the sample is registered and processed in this order, one clk_div2 cycle
each:

1. register ``rx`` and ``h``;
2. form ``c`` and ``e`` from the registered inputs with the four 16x12 multipliers and register
   ``e``, the quantized residual and the broadcast toggle;
3. form ``u`` on the same multipliers;
4. form ``delta``;
5. add ``delta`` to ``G`` with saturation to 32 bits.

The gain used for a sample is therefore the gain after every earlier sample's update, since the
update lands 5 clk_div2 cycles after the sample is registered and the next sample is registered no
earlier than 8 clk_div2 cycles later. ``GAIN_CTRL.MODE`` selects adapt (0), freeze (1 and 3) or
preset (2). In preset mode ``G`` is loaded with ``GAIN_PRESET << 16`` in every clk_div2 cycle. ``G``
is 0 after reset.

The 32-bit accumulator keeps 16 fraction bits below the 16-bit gain. With ``h = 1024``, a residual of
31 and ``LMS_SHIFT`` 16, the update is 31,744 accumulator steps, where a 16-bit gain would have
rounded it to zero and stalled the loop 30 dB short of full cancellation. The loop gain per sample
is ``|h|**2 * 2**(-14-k)``, so a host of magnitude 1024 converges with a time constant of about
``2**(k-6)`` samples.

The residual power is measured over windows of 1,024 samples counted from reset. ``e_i**2 + e_q**2``
of each sample is summed over the window, and at its end ``RES_POWER`` takes the sum shifted right
by 10 and ``RES_WINDOWS`` counts up. The sum is held in 40 bits, which full-scale residuals cannot
overflow.

The quantizer takes the floor of ``e / 2**s`` and saturates it to 4 bits. A code ``q`` stands for the
middle of its interval, ``(2q + 1) * 2**(s-1)``, so the quantizer adds no offset. The partition
uses the odd level ``x = 2q + 1``. A plain truncating quantizer would add half a step to every
sample, which accumulates into a false floor on unbalanced codes over long dwells.

The broadcast ``res_i``, ``res_q`` and ``res_toggle`` leaves clk_div2 registers, changes only on a
clk_div2 edge and is held until the next sample.

Correlator partition
--------------------

Sample input and epoch
~~~~~~~~~~~~~~~~~~~~~~

The partition captures ``res_i``, ``res_q`` and ``res_toggle`` in clk_core registers every cycle.
When the captured toggle differs from the last one seen, a new residual sample is taken. Each
partition counts samples modulo 8191 from the end of reset (the epoch count): the first sample
after reset has epoch 0. All four partitions see the same reset and the same toggles, so their
counts agree, and the delays of a dwell do not depend on when its start arrived.

Dwell
~~~~~

A dwell starts with the first sample taken after the start is accepted. A sample taken in the
same cycle as the start belongs to no dwell. A start is accepted when
the partition is idle. At the start the partition copies ``CODE_PHASE``, ``DWELL_BLOCKS``,
``FREQ0`` and ``FREQ1`` into working registers, clears both NCO phases and records the epoch of the
dwell's first sample ``s0`` in ``DWELL_EPOCH`` when that sample arrives. ``BLOCK_COUNT`` is
cleared at the start and counts each block of the dwell when its last sample arrives. Sample ``j`` of the dwell (``j = 0, 1, ...``) has
epoch ``(s0 + j) mod 8191``. Block ``b`` of the dwell holds samples ``j = b * W`` to
``j = b * W + W - 1`` with ``W = TREE_WIDTH``. The dwell has ``DWELL_BLOCKS`` blocks, then the
dump follows.

Derotator
~~~~~~~~~

Each bin ``n`` derotates every residual sample by its NCO phase and then advances the phase by
``FREQn`` modulo ``2**24``. With ``m = phi[23:20]``, ``C = round(16 * cos(2 * pi * m / 16))`` and
``S = round(16 * sin(2 * pi * m / 16))``, so that ``C`` and ``S`` take the values 0, 6, 11, 15 and 16
with their signs, the products are

``t_i = x_i * C + x_q * S`` and ``t_q = x_q * C - x_i * S``,

and each is rounded to ``y`` half away from zero: ``y = (t + 8) >>> 4`` for ``t >= 0`` and
``y = (t + 7) >>> 4`` for ``t < 0``. The magnitude of ``y`` is at most 21.

Code window
~~~~~~~~~~~

The code SRAM holds chip ``k`` at word ``k / 16``, bit ``k mod 16``. Bit 15 of word 511 is unused.
Delay ``d`` uses chip ``(CODE_PHASE + s - d) mod 8191`` for the sample of epoch ``s``. For block
``b``, delay ``d`` therefore uses the 32-chip window that starts at the base chip
``(CODE_PHASE + s0 + b * W - d) mod 8191``. The pass steps ``d`` from 0 upward, so the window moves
down by one chip a cycle and a new code word is needed about every 16 cycles. Below chip 0 the
window continues at chip 8190, word 511 supplies its 15 chips (bits 14 to 0), and the next read
after word 0 is word 511. The window position is kept as a chip index modulo 8191. The wrap
falls inside a pass whenever the base chip of delay 0 is at most ``16 * W - 2``, and inside the
prefill whenever the base chip is above ``8191 - W``.

Despread trees and accumulators
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For block ``b`` and delay ``d``, each bin forms

``P(d) = sum over m from 0 to W-1 of chip((CODE_PHASE + s0 + b*W + m - d) mod 8191) * y(b*W + m)``

for I and for Q. The accumulators ``ACC_B0I``, ``ACC_B0Q``, ``ACC_B1I`` and ``ACC_B1Q`` are one
512x32 two-port SRAM each, addressed by delay. The first block of a dwell writes ``A(d) = P(d)``,
and every later block writes ``A(d) + P(d)``. Port A reads delay ``d`` in cycle ``t``. The read data
goes into a register at ``t + 1`` with no logic in front of it, the sum is registered at ``t + 2``
and written through port B at ``t + 3``. Every address is written once a pass and passes are more
than three cycles apart, so a read never meets a pending write.

Blocks and passes
~~~~~~~~~~~~~~~~~

Blocks complete 532 or 534 clk_core cycles apart (533.3 on average), because ``res_toggle`` moves
only on clk_div2 edges. A pass updates ``16 * W`` delays, one a cycle, so it uses 512 cycles at the
planned width. The copy into the hold buffers, the code window prefill and the pipeline drain fit
in the remaining 16 cycles, which is the spare at every allowed width (20 cycles at 32, 16 at 24).
When a block completes and the previous pass has read its last delay, both fill buffers are copied
into the hold buffers and the pass starts. The first read of a pass comes 9 cycles after the
block's last sample is taken, and its last read ``16 * W`` cycles later, so a block whose last sample
comes fewer than ``16 * W + 9`` cycles after the last sample of the previous accepted block finds
the pass still reading. Such a block is dropped: it is not accumulated (its samples still advance the NCOs), it still counts toward the dwell's ``DWELL_BLOCKS``, and
``DROPPED`` and ``STATUS.DROP`` record it. ``PASS_MAX`` holds the longest pass since reset, counted
from the first accumulator read to the last one inclusive, which is exactly ``16 * W`` (512
cycles at width 32). At the fastest legal cadence of one sample every 16 cycles, blocks complete
``16 * W`` cycles apart and every second block is dropped.

Dump
~~~~

After the pass of the dwell's last block, the dump engine reads delays 0 to ``16 * W - 1`` from
all four SRAMs and sends, for each delay, the words B0 I, B0 Q, B1 I and B1 Q on ``dump_data``,
``64 * W`` words in all (2,048 at width 32). Every word is held for exactly four clk_core cycles
with ``dump_valid`` high, and ``dump_sof`` is high with the first word. The dump takes
``256 * W`` cycles (8,192 at width 32). Samples that arrive during the dump are not accumulated.
The partition then counts the dwell in ``DWELL_COUNT`` and waits for the next start.

Peak unit and report
--------------------

Each lane captures its partition's dump bus once per clk_div4 cycle. Every word is held for four
clk_core cycles and the clk_div4 edges fall on every fourth clk_core edge, so each word is captured
exactly once, whatever the phase of the dump. A captured word with ``dump_sof`` starts a new dump
with an empty peak list; words are then counted, and word ``w`` belongs to delay ``w / 4``.

The lane shifts I and Q to ``v`` with saturation and forms the power of each bin with one squarer
used in consecutive cycles. For each delay it keeps only the larger bin power with its bin (bin 0
when they are equal), so one delay never takes two places. It keeps the four strongest delays in
descending order of power. A new entry goes behind every entry of equal or greater power, so the
earlier delay wins a tie. The saturation flag of the report is set when any of the four values of
any delay (I and Q of both bins) saturated in the shift. After word ``64 * W - 1`` the lane queues a report of nine words (a
header, then a power word and a delay word for each peak, strongest first). A lane has one
report buffer. Dumps of one partition are at least ``256 * W`` clk_core cycles apart and a report
leaves in at most 36 clk_div4 cycles, so the buffer is always free when a dump ends.

The formatter sends queued reports whole, one word per clk_div4 cycle with ``rpt_valid`` high,
choosing lanes round robin: after lane ``n`` it takes the next pending lane in the order ``n + 1``,
``n + 2``, ... modulo 4. Lane 0 is first after reset. ``rpt_data`` is zero whenever ``rpt_valid`` is
low.

Register access
---------------

APB3 runs on pclk, asynchronous to the core clocks. The APB bridge registers each transfer in
registers that have no reset and are loaded only while its request and the returned acknowledge
are both low, then raises a request. The request crosses into clk_core through a two-flop
synchronizer. The register hub takes a request only after it has seen the request low since its
own reset ended, performs one register bus access and raises its acknowledge with the read data
and error flag, which it holds until the request falls. The acknowledge returns through a
two-flop synchronizer, the bridge ends the transfer with ``apb_pready`` and drops the request. The
address, data and read data are a qualified crossing: they are stable whenever the synchronized
flag that qualifies them is high.

The register bus from the hub to each partition is a single-cycle request (``reg_valid``) and a
single-cycle answer (``reg_ack``), both on clk_core, described in the interface specification. A
start written to the top ``START`` register is sent to every selected partition in the same cycle,
so partitions started together begin on the same sample.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source
     - uncertainty setup, hold
   * - clk_core
     - 8.680 ns (115.2 MHz)
     - port
     - 0.2604 ns, 0.05 ns
   * - clk_div2
     - 17.361 ns
     - divider flop, clock mux
     - 0.5208 ns, 0.05 ns
   * - clk_div4
     - 34.722 ns
     - divider flop, clock mux
     - 1.0417 ns, 0.05 ns
   * - rpt_clk
     - 34.722 ns
     - clk_div4 forwarded at port ``rpt_clk``
     - 1.0417 ns, 0.05 ns
   * - pclk
     - 40.0 ns
     - port, asynchronous
     - 1.2 ns, 0.05 ns
   * - shift mode, clk_core and pclk
     - 40.0 ns
     - ports, dividers bypassed
     - 1.2 ns, 0.05 ns

Both divided clocks come from flops clocked by clk_core, with rising edges aligned to clk_core
rising edges, and pass through clock muxes that select a delayed clk_core in test mode. The delay
on the bypass input matches the divider's clock-to-output time, so the divided trees keep their
latency in both modes. Crossings between clk_core and a divided clock are timed as ordinary
synchronous paths over one clk_core period, with no exception. Their receivers rely on the toggle
and hold rules above instead of synchronizers. Only the APB handshake and the reset inputs have
synchronizers.

Registers on synchronous crossings have names that begin with ``xing_``, and synchronizer flops
sit in instances of ``sync_2ff``. The crossings are:

.. list-table::
   :header-rows: 1

   * - from
     - to
     - launch registers
     - capture registers
   * - clk_core input stage
     - clk_div2 canceller
     - ``u_input.xing_rx_*``, ``u_input.xing_host_*``, ``u_input.xing_toggle``
     - ``u_canceller.xing_cap_*``
   * - clk_div2 canceller
     - clk_core partitions
     - ``u_canceller.xing_res_i``, ``xing_res_q``, ``xing_res_toggle``
     - ``u_partN.u_sample.xing_res_*``
   * - clk_core partitions
     - clk_div4 peak lanes
     - ``u_partN.u_pass.xing_dump_*``
     - ``u_peak.u_laneN.xing_dump_*``
   * - clk_core register hub
     - clk_div2 canceller settings
     - ``u_hub.xing_gain_ctrl``, ``u_hub.xing_gain_preset``
     - ``u_canceller.xing_set_*``
   * - clk_core register hub
     - clk_div4 lane settings
     - ``u_hub.xing_peak_shift``
     - ``u_peak.u_laneN.xing_set_shift``
   * - clk_div2 canceller status
     - clk_core register hub
     - ``u_canceller.xing_gain_*``, ``xing_res_power``, ``xing_res_windows``
     - hub read data register ``u_hub.rdata``
   * - clk_core reset synchronizer
     - clk_div2, clk_div4 reset synchronizers
     - ``u_rst_core``
     - ``u_rst_div2``, ``u_rst_div4``

Skew is the difference of propagated clock arrival times at register clock pins at one corner,
without the OCV derate. The latency plan at the slow corner, from the clk_core port, is:

.. list-table::
   :header-rows: 1

   * - sinks
     - arrival
   * - every register on a crossing
     - 3.2 ns plus or minus 0.2 ns
   * - every other flop and SRAM clock pin, both levels, every domain
     - 3.2 ns plus or minus 0.25 ns
   * - partition tree, from its clk_core pin
     - 1.3 ns plus or minus 0.1 ns
   * - top trunk to the four partition clock pins
     - 1.9 ns, matched within 0.05 ns
   * - divider flops (clock generation, outside the domain window)
     - about 1.0 ns

This gives at most 0.4 ns of skew at a crossing against the limit of 0.5 ns, 0.5 ns within a
domain against 0.6 ns, and 3.45 ns of insertion delay against 5.1 ns. The same limits hold at the
fast corner, where every delay is about half as long. SRAM clock pins can lead their flops by up
to 0.2 ns, which helps the read path and the hold at the SRAM inputs.

At the slow corner the 512x32 SRAM's access time is 6.61 ns at 0.1 ns clock slew and 5 fF. Of the
8.68 ns period, the 5% derate, the scan flop's setup and the uncertainty leave about 1.0 ns for the
read data, which is why it goes straight into a register. Its hold times at that slew are 0.92 ns
on the address and 1.05 ns on B_DIN, so every used SRAM input needs 0.5 to 0.8 ns of hold delay at
the slow corner.

Resets
------

``rst_n`` resets the clk_core, clk_div2 and clk_div4 domains (the core domains) through a reset
synchronizer per domain, and ``presetn`` resets the pclk domain. The divided domains' synchronizers
take the clk_core domain's synchronized reset, because their clocks stop during a reset and a
synchronizer fed from ``rst_n`` would then never see its clock while the reset is low. Both are asserted asynchronously
and released through two flops of the domain's clock. Each must stay low for at least 160 ns
(four pclk periods) with clk_core and pclk running, which clears every synchronizer and both sides
of the APB handshake. In test mode the synchronizers are bypassed.

.. list-table:: Reset of one domain alone
   :header-rows: 1

   * - reset
     - effect
   * - ``rst_n``
     - Every core register returns to its reset value, a running dwell, dump or report is
       abandoned, ``rpt_valid`` falls at once and ``rpt_clk`` stops low after a full high phase.
       The epoch count restarts at 0 with the first sample after reset. ``fe_valid`` is ignored
       during the reset and for 16 clk_core cycles after the clk_core synchronizer releases. The
       APB side stays in service and ends every transfer with ``apb_pslverr`` and no effect until
       it has seen the core reset end.
   * - ``presetn``
     - The APB bridge returns to idle with ``apb_pready`` low. A transfer that had already been
       handed to the core is carried out whole or not at all, because the address, data and
       write flag of the crossing have no reset. The core domains are not affected.

The divider flops have no asynchronous reset. While the clk_core domain is in reset they finish
the current high phase of each divided clock and then stop low, so neither a divided clock nor
``rpt_clk`` ever gives a short pulse. The SRAMs are not reset. The code SRAM's contents are
undefined after an ``rst_n`` that meets a code access or a running dwell or dump, because the SRAM
inputs then change inside the access. Software reloads the code after such a reset. The
accumulator contents are never carried across a reset, because the first block of every dwell
writes without adding.

Test
----

Every flop is a scan flop. Each partition has two chains and the top has eight, where chain ``k``
is a top segment followed by chain ``k mod 2`` of partition ``k / 2``. Each top segment ends on a
scan boundary register of the RTL (``scan_boundary[k]``, clocked by clk_core, sampling
``scan_in[k]`` in functional mode), whose output is the partition chain's scan input, so that the
RTL and the stitched netlist drive the partitions' scan inputs alike. The pclk flops sit at the
start of one top segment behind a lockup latch, and the divider flops head a top segment behind a
lockup latch. Clock gates are ``sg13g2_slgcp_1`` behind the ``clock_gate`` wrapper, with their test
enable on ``scan_en``. In test mode the clock muxes select clk_core and the reset synchronizers are
bypassed. SRAM BIST inputs are tied inactive and ``A_DLY`` and ``B_DLY`` are tied to 1. The scan
ports stand in the RTL with their outputs tied low until scan insertion stitches the chains.

RTL freeze
----------

The RTL is frozen at commit 6fcc8be. The partition's whole sign-off run and the top's routed runs
were made on it, with line and branch coverage of 99.5% and 98.3%. A later RTL change needs a
reason from a report, a review or a failing test.

Changes after the freeze:

- ``corr_top``: the eight scan boundary registers (see Test). The top's ``equiv`` and ``rtl`` checks
  in run top-04 found each partition's ``scan_in`` pins driven from the end of a stitched top
  segment in the netlist and from the ``scan_in`` ports in the RTL (``u_part*/scan_in`` unmatched
  or differing). With the boundary registers both drive them from the same register.
