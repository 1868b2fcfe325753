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

Samples arrive at a nominal 6.912 MS/s, 3 samples in every 50 clk_core cycles, so ``fe_valid``
pulses are nominally 16 or 17 cycles apart. The input stage registers each sample and flips a toggle. The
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
2. form ``e`` from the registered inputs with the four 16x12 multipliers and register ``e``, the
   quantized residual and the broadcast toggle;
3. form ``u`` on the same multipliers;
4. form the sample's residual power on the same multipliers and take ``LMS_SHIFT`` for the update;
5. form ``delta`` from ``u`` and the ``LMS_SHIFT`` taken in step 4, and add it to ``G`` with saturation
   to 32 bits.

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

The four multipliers are one unit (``canceller_products``) that forms both complex sums at once.
Each product is recoded into six radix-4 Booth rows, and the twelve rows of each output, an addend
and a constant for the rows' sign bits are reduced in one carry-save tree, with one carry-propagate
adder per output. In step 2 the rows take the opposite sign and the addend is ``rx * 2**14 + 2**13 - 1``,
so the residual comes out of the tree in one addition:

``e = (rx * 2**14 - P + 2**13 - 1) >>> 14``

where ``P`` is the product sum of ``c``. This equals ``rx - ((P + 2**13) >>> 14)`` for every ``P``:
subtracting the product turns the floor of the rounding into a ceiling, which the constant
``2**13 - 1`` in place of ``2**13`` corrects. In steps 3 and 4 the rows keep their sign and the
addend is zero. The operand selects of each multiplier are driven by their own copies of the step
flags, kept as separate registers in synthesis.

The quantizer decides saturation from ``e`` and ``QSHIFT`` directly, beside the selection of its four
bits. It saturates high when ``e`` is positive and any bit of ``e[13:s+3]`` is set, and low when ``e``
is negative and not all of those bits are set. The decode is combinational from the setting
register, so a sample is quantized wholly with one ``QSHIFT`` value.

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
the partition is idle, in the cycle of its ``reg_ack``. At the top that cycle lies between the
setup phase of the ``START`` transfer and its ``apb_pready``. The partition takes a residual at the
second clk_core edge after ``res_toggle`` changes, which is 6 or 7 clk_core cycles after the edge at
which the input stage took the sample's ``fe_valid``, by the phase of clk_div2. Which sample is the
first of a dwell is therefore free within that span, and ``DWELL_EPOCH`` gives it.

At the start the partition copies ``CODE_PHASE``, ``DWELL_BLOCKS``,
``FREQ0`` and ``FREQ1`` into working registers, clears both NCO phases and records the epoch of the
dwell's first sample ``s0`` in ``DWELL_EPOCH``. ``BLOCK_COUNT`` is cleared at the start and counts
each block of the dwell. ``DWELL_EPOCH``, ``BLOCK_COUNT``, ``DROPPED`` and ``STATUS.DROP`` show a
sample within four clk_core cycles after the partition takes it. From an accepted start on,
``STATUS`` reads 1 (dwell) and the partition is busy, also before the dwell's first sample. Sample ``j`` of the dwell (``j = 0, 1, ...``) has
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
block's last sample is taken, and its last read ``16 * W - 1`` cycles after the first, so a block whose last sample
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
``64 * W`` words in all (2,048 at width 32). The first dump word follows the last accumulator read
of the dwell within 16 clk_core cycles. Every word is held for exactly four clk_core cycles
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
header, then a power word and a delay word for each peak, strongest first).

A lane forms the candidate of a delay (its stronger bin power, with the bin) in the cycle after
its fourth word is captured and registers it. One comparator then compares the candidate with
one place of the list a cycle, from the strongest down: the candidate registered at edge ``t`` is
compared with place ``k`` after edge ``t + k`` and written there at edge ``t + k + 1``, moving the
weaker entries down, when it is stronger than the entry or the place is empty. The next candidate
comes four cycles later, after the search has ended. After the last delay the report is ready at
edge ``t + 3``, and the formatter reads peak ``k`` no earlier than edge ``t + 5 + 2k``, so every
insertion lands before its place is read. Each place of the list has its own clock gate, enabled
when the place is written, and the lane's clock runs until the search has ended.

A lane has one report buffer, the peak list itself, which the next dump's first delay clears. Every queued report
has left within 40 clk_div4 cycles of its lane's last dump word (four reports of nine words, after
the lane's pipeline). The end of a dump and the start of the partition's next dump are at least 128
clk_div4 cycles apart, because a dwell of at least one block lies between them (32 samples, each at
least 16 clk_core cycles after the last), so the buffer is always free when it is cleared. A lane
fed a second dump sooner, which no partition can send, loses part of its first report.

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
and error flag, which it holds until the request falls. The read data and error flag have no
reset, so a read that the hub has answered ends with its data even when a core reset clears the
acknowledge before the bridge has taken it. The acknowledge returns through a two-flop
synchronizer, the bridge ends the transfer with ``apb_pready`` and drops the request. The core
reset reaches the bridge as a flag of the pclk domain (``u_rst_core_pclk``), which is cleared
asynchronously. One pclk flop without reset takes the flag, and every state flop of the bridge
reads that copy, so all of them see the fall at the same edge. A read that meets the fall of
``rst_n`` as the hub answers ends with ``apb_pslverr``, because the bridge's core-reset flag is low
before the acknowledge leaves its synchronizer. The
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

Every register on a crossing is found in the netlist by one of the three queries below. The
crossing report (``scripts/crossing_report.tcl``) fails when a register on a crossing path is found
by none of them, and when a register named ``xing_`` is on no crossing path.

.. list-table::
   :header-rows: 1

   * - registers
     - netlist names
   * - every register on a synchronous crossing, unless listed below
     - ``*.xing_*``
   * - synchronizer stages, which are every register of a ``reset_sync`` instance (``u_rst_*``) and
       of a ``sync_2ff`` instance (``u_sync_*``)
     - ``u_rst_*.*``, ``*.u_sync_*.*``

Synthesis names a register that drives an output port of its module after that port. A crossing
register must therefore be the output port itself or drive no port, and the second stage of a
``sync_2ff`` is named after its output (``u_hub.u_sync_req.data_out``). Only the integer halves of
the canceller's gain accumulators are read in clk_core, so only they carry the prefix
(``xing_gain_i``, ``xing_gain_q``). Their fraction bits (``gain_fraction_i``, ``gain_fraction_q``)
stay in clk_div2. The synchronous crossings are:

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
     - ``u_canceller.xing_gain_i``, ``xing_gain_q``, ``xing_res_power``, ``xing_res_windows``
     - hub read data register ``u_hub.xing_rdata``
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
     - about 0.3 ns

This gives at most 0.4 ns of skew at a crossing against the limit of 0.5 ns, 0.5 ns within a
domain against 0.6 ns, and 3.45 ns of insertion delay against 5.1 ns. The same limits hold at the
fast corner, where every delay is about half as long. SRAM clock pins can lead their flops by up
to 0.2 ns, which helps the read path and the hold at the SRAM inputs.

The top's tree is balanced on placement estimates whose clock wire values are fitted to the routed
layout (run clean-03). On the layout of run clean-11 (slow corner, routed, without derate; ``make
signoff-scripts``) the crossing skew is at most 0.293 ns at the slow corner and 0.157 ns at the fast
corner, with positive setup and hold slack on every crossing pair at both corners. The domain skew
at the slow corner is 0.435 ns in clk_core (0.471 ns in shift mode, where the divided domains'
registers join it), 0.198 ns in clk_div2, 0.169 ns in clk_div4 and 0.026 ns in pclk; at the fast
corner clk_core has 0.231 ns. The insertion delay is at most 3.461 ns (1.522 ns fast). In shift
mode the divided trees take the bypass delay cell in place of the divider's clock-to-output time.
The cell has two buffer stages ahead of it, and the divided registers arrive 0.015 to 0.022 ns
earlier in shift mode than in functional mode at the slow corner. The divider
flops are clocked early (0.269 ns), so that clk_div4 reaches the peak band by 3.2 ns. The table
below gives the crossing registers of release 1.2 (run clean-07), where the crossing skew was at
most 0.242 ns slow and 0.128 ns fast.

The canceller's residual output registers (``u_canceller.xing_res_i``, ``xing_res_q``) end its
longest path. They sit at the clk_div2 target with the other crossing registers, with no offset.

The tree matches the four partition clock pins within 0.002 ns on its estimates, but the router
can detour a trunk net (in run clean-04 the net toward the southern pair took 280 um of Metal5 on a
460 um span, and those pins landed 0.135 ns after the northern pair). The ECO's closing rounds
therefore read the pins on their extraction at sign-off's maximum RC and put a buffer stage ahead of
each early pin's driver for every 0.12 ns that it is early. The last two rounds then take the
earliest pin's driver, or that driver's driver, one size down while the pins span more than
0.025 ns, as long as the span narrows and the latest pin gets no later: the partitions' registers
are clocked about 1.46 ns after their pin, so the latest pin sets the top of the clk_core domain,
which in shift mode also holds the clk_div4 lane registers (0.6 ns limit). On the top of run
clean-11 the pins land between 1.962 and 1.998 ns on that extraction (0.036 ns apart), and the
shift-mode clk_core domain reaches 0.471 ns.

.. list-table::
   :header-rows: 1

   * - registers
     - band of the plan
     - reached
   * - partition ``dump_`` launch registers (clk_core)
     - 3.0 to 3.4 ns
     - 3.05 to 3.18 ns
   * - peak lane inputs (clk_div4)
     - 3.0 to 3.4 ns
     - 2.93 to 3.08 ns
   * - canceller registers on crossings (clk_div2)
     - 3.0 to 3.4 ns
     - 3.06 to 3.22 ns
   * - input stage and hub registers on crossings (clk_core)
     - 3.0 to 3.4 ns
     - 2.97 to 3.17 ns

The lane inputs of lane 3 reach 0.07 ns below the band's lower edge, and the input stage's
registers 0.03 ns, which the skew limits absorb: the worst crossing, ``u_part3``'s dump launch
registers to lane 3, keeps 0.26 ns of its 0.5 ns limit at the slow corner.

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
of the APB handshake. A clock may be stopped while its reset is low. The 160 ns count while both
clocks run. In test mode the synchronizers are bypassed.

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

The divider flops have no asynchronous reset. Both dividers take the clk_core domain's
synchronized reset, which falls asynchronously, through one registered copy, so no divider flop
decides on the fall, and one more full high phase of clk_div4 and ``rpt_clk`` can begin within two
clk_core cycles after ``rst_n`` falls. Both take the hold at the same edge and start again from
that copy. While the clk_core domain is in reset they finish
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

Floorplan
---------

Utilization is the standard-cell area, without fill, tap and decap cells, over the core area that
the macros leave free.

Partition
~~~~~~~~~

The partition is a rectangle with one accumulator SRAM in each corner and the logic channel
between the two SRAM rows. The channel opens onto the west edge, where every pin lies.

.. list-table:: Partition outline
   :header-rows: 1

   * - item
     - figure
   * - die
     - 1,400.16 x 892.08 um, 1,249,055 um2 (goal at most 1,251,000 um2)
   * - core
     - 1,390.56 x 884.52 um, 234 rows of 3.78 um, inset 4.80 um (x) and 3.78 um (y)
   * - macros
     - four 685.49 x 219.77 um two-port SRAMs and one 236.8 x 191.34 um code SRAM, 647,910 um2
   * - core left free by the macros
     - 582,068 um2
   * - standard cells (run part-07)
     - 300,583 um2, 51.6%

The width is set by the two accumulator SRAMs of a row, 2 x 685.49 um, with a slot of 19.58 um
between them that their halos close. The height follows from the cell area at 52%. The macros
cover 4 x 685.49 x 219.77 + 236.8 x 191.34 = 647,910 um2, and the 300,583 um2 of cells need
300,583 / 0.52 = 578,043 um2 of free core. The core then needs 1,225,953 um2, which is 881.6 um at
the core width of 1,390.56 um and is rounded up to 234 rows (884.52 um). The die adds 4.80 um on
the east and west sides and one row on the north and south sides.

.. list-table:: Partition macros
   :header-rows: 1

   * - instance
     - lower-left corner (um)
     - orientation
     - pins face
   * - ``u_acc_b0i.u_sram.u_mem`` (``ACC_B0I``, northwest)
     - 4.80, 668.53
     - R0
     - south
   * - ``u_acc_b0q.u_sram.u_mem`` (``ACC_B0Q``, northeast)
     - 709.87, 668.53
     - R0
     - south
   * - ``u_acc_b1i.u_sram.u_mem`` (``ACC_B1I``, southwest)
     - 4.80, 3.78
     - MX
     - north
   * - ``u_acc_b1q.u_sram.u_mem`` (``ACC_B1Q``, southeast)
     - 709.87, 3.78
     - MX
     - north
   * - ``u_code.u_mem`` (code SRAM)
     - 1,158.56, 350.37
     - R0
     - south

The accumulator SRAMs are flush with the core corners, and the south pair is mirrored so that all
four have their pins on the channel. The channel between the SRAM rows is 884.52 - 2 x 219.77 =
444.98 um high. The code SRAM is flush with the east core edge and centred on the middle of the
core (y 446.04 um). Placement blockages keep standard cells 10 um from each accumulator SRAM and
20 um from the code SRAM, which leaves a channel of 424.98 um between the halos for every standard
cell. The placer is given no regions inside the channel.

The 129 signal pins are on Metal3 on the west edge, from 25 um inside the north SRAM row to 25 um
inside the south one (y 643.44 to 248.64 um), about 3.08 um apart. North to south they are the
register bus, ``test_mode``, ``scan_en`` and the scan ports, ``clk_core`` and ``rst_n`` (y 384.3 um),
the residual inputs and the dump bus.

Top
~~~

The four partitions stand in a column against the east edge. The top's own logic lies in a west
column beside them and in a band south of them. The figures below are the outline as set in the
flow.

.. list-table:: Top outline
   :header-rows: 1

   * - item
     - figure
   * - die
     - 1,572.48 x 3,931.20 um, 2.50 to 1, 6,181,733 um2 (goal at most 6,200,000 um2)
   * - core
     - 1,552.32 x 3,908.52 um, 1,034 rows, inset 10.08 um (x) and 11.34 um (y)
   * - partitions
     - four ``corr_part`` in R0, flush with the east core edge, 10 um halo
   * - channels between partitions
     - 20.16 um (the specification allows 30 um at most)
   * - west column
     - 142.16 x 3,638.80 um, x 10.08 to 152.24 um, y 281.06 to 3,919.86 um
   * - south band
     - 1,552.32 x 269.72 um, y 11.34 to 281.06 um

.. list-table:: Partition placement
   :header-rows: 1

   * - instance
     - lower-left corner (um)
   * - ``u_part0``
     - 162.24, 3,027.78
   * - ``u_part1``
     - 162.24, 2,115.54
   * - ``u_part2``
     - 162.24, 1,203.30
   * - ``u_part3``
     - 162.24, 291.06

``u_part0`` is flush with the north edge of the core, and each partition below it sits
892.08 + 20.16 = 912.24 um lower. The core height is four partitions, three channels, the halo
under ``u_part3`` and the band, 4 x 892.08 + 3 x 20.16 + 10 + 269.72 = 3,908.52 um. The core
width is the column, the partitions' west halo and one partition, 142.16 + 10 + 1,400.16 =
1,552.32 um. The channels carry routing only and are covered by placement blockages. The power
grid needs them at 20.16 um: at 10.08 um it cannot place its straps there (run top-07).

The column and the band are sized from measured cell areas. After the clock tree of a trial
outline (run top-07, outline B) the peak unit held 258,485 um2 of standard cells and the rest of the
top 172,664 um2. The band takes the peak unit at 62%, 258,485 / 0.62 = 416,900 um2, which is
268.6 um over the core width and is rounded to whole rows. The column is then as wide as the die
area allows, because it carries about 210 through-nets beside ``u_part2`` (register bus,
read-back and dump buses, residual broadcast, scan, clocks) on top of its own logic's wiring: at
110 um it had about 305 vertical tracks and overflowed, at 142.16 um it has about 400.

.. list-table:: Column and band
   :header-rows: 1

   * - region
     - area
     - cells after the tree of run top-07 (outline B)
     - utilization at those cells
     - measured, routed (run top-08)
   * - west column
     - 142.16 x 3,638.80 = 517,292 um2
     - 172,664 um2
     - 33%
     - not yet measured
   * - south band
     - 1,552.32 x 269.72 = 418,692 um2
     - 258,485 um2
     - 62%
     - not yet measured

The column holds, north to south, the APB bridge and register hub under the APB pins, the input
stage and canceller beside ``u_part0`` and ``u_part1`` and the ``fe_`` pins, and the clock
generation and reset synchronizers beside ``clk_core`` and ``rst_n``. The residual broadcast,
the register bus and the read-back buses run south in the column to each partition's west pins,
and each dump bus runs down it to its lane. Beside ``u_part2`` and ``u_part3`` it carries wiring
and little logic.

The band holds, west to east, peak lanes 0 and 1, the report formatter and lanes 2 and 3. The
formatter has a slice of 60 um in the middle and each lane a quarter of the rest (373.08 um).
Each lane hands the formatter a 187-bit report, so with the formatter in the middle the worst cut
beside it carries about 480 nets, and only the 33 report outputs run west to the ``rpt_`` pins.
After global placement of the whole design, each lane and the formatter are placed again alone in
their slices (``flow/corr_top/place_units.tcl``), because the placer's own fence regions diverge
with the partitions in the design (run top-07). A gate joins the unit of its flops' neighbours,
first where they agree and then by majority. Both placements aim at a density of 0.45, so that
repair and clock buffers land among the cells.

.. list-table:: Top pins
   :header-rows: 1

   * - edge
     - layer
     - ports in order
   * - west, north to south
     - Metal3
     - ``fe_rx_i``, ``fe_rx_q``, ``fe_host_i``, ``fe_host_q``, ``fe_valid`` beside ``u_part0`` and
       ``u_part1``, then ``clk_core`` and ``rst_n`` at the channel between ``u_part1`` and
       ``u_part2``, then ``rpt_data``, ``rpt_valid`` and ``rpt_clk`` beside the band
   * - north, west to east
     - Metal4
     - ``pclk``, ``presetn`` and the ``apb_`` ports, above the column
   * - south, west to east
     - Metal4
     - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``, below the column

Bus bits run from the highest index first. The west edge follows the neighbor's pin order.
``clk_core`` sits near the middle of the four partition clock pins, where the trunk to them
starts. The APB pins are a whole number of Metal4 tracks apart, at least two (0.96 um), which
needs at least 86 x 0.96 = 82.56 um for the 87 pins. Over the column's 142.16 um they take three
tracks each (1.44 um, 123.84 um in all).

Power
-----

Both levels have Metal1 rails on every row, fed from TopMetal1 straps. The partition's TopMetal1
straps are its supply pins. The top's TopMetal2 straps run east to west across the core and are the
block's supply pins.

.. list-table:: Power grid (um)
   :header-rows: 1

   * - level
     - layer
     - use
     - width
     - pitch
     - VDD to VSS
     - offset
     - direction
   * - partition
     - Metal1
     - rails
     - 0.44
     - one row
     -
     -
     - horizontal
   * - partition
     - Metal5
     - straps over each SRAM
     - 2.0
     - 20.0
     - 8.0
     - 5.0
     - horizontal
   * - partition
     - TopMetal1
     - straps, supply pins
     - 4.0
     - 50.4
     - 21.2
     - 10.0
     - vertical
   * - top
     - Metal1
     - rails
     - 0.44
     - one row
     -
     -
     - horizontal
   * - top
     - TopMetal1
     - straps
     - 4.0
     - 50.4
     - 21.2
     - 10.0
     - vertical
   * - top
     - TopMetal2
     - straps, supply pins
     - 4.0
     - 50.4
     - 21.2
     - 10.0
     - horizontal

In the partition the rails connect straight to TopMetal1. The SRAM supply pins (``VDD!``,
``VDDARRAY!`` and ``VSS!``) run upright on Metal4, so each SRAM has a grid of its own, with a 2 um
halo, whose Metal5 straps cross those pins and connect to them and to TopMetal1. ``VDD!`` and
``VDDARRAY!`` both join VDD. The partition routes signals below TopMetal1.

In the top the rails connect to TopMetal1 and TopMetal1 to TopMetal2. Over each partition a grid
with connections only joins the partition's TopMetal1 straps to the TopMetal2 straps that cross
it. The top routes signals up to TopMetal1, and TopMetal2 carries supply only. The TopMetal2 straps
are 4 um wide, under the 5 um width above which the kit's TM2.bR rule applies. A chip TopMetal2
line wider than 5 um must therefore keep 5 um from the block's straps where it runs beside them for
more than 50 um.

The static IR-drop limit of 3% per rail is shared between the levels, because the partition's drop
adds to the top's. Each level is held to 1.5%, measured from its own supply pins with an ideal
supply.

.. list-table:: Static IR drop
   :header-rows: 1

   * - level
     - share
     - measured
     - fed at
   * - partition
     - 1.5%
     - 0.029% (0.35 mV), run part-08
     - its TopMetal1 pins
   * - top
     - 1.5%
     - 0.042% (0.5 mV), release 1.2 (run clean-07); 0.049% (0.59 mV) on release 1.1 (run top-10)
     - its TopMetal2 pins

The measured drops use the power of the sign-off workload (``test=workload``) and the kit's layer
and via resistances. The flow's own final report on the top of release 1.1 gives 13.5% on VDD
(161 mV) and 8.1% on VSS, at buffers in the west column. That report does not apply to the block:
it takes a default switching activity, which gives 304.5 mW in the top's cells against 7.0 mW on
the workload, and the platform's wire estimates as layer resistances (1.367 ohm per square on
Metal1 against the kit's 0.135). With the kit's resistances the same default activity gives 3.6%
and 3.9%, and the workload's power with the flow's resistances 0.32% and 0.21%, so neither the
feed points nor the grid have a weak point (run top-12).

Sizes
-----

Cells are counted as placed in the final layout, after placement and design repair, without fill,
tap, decap, tie and antenna cells. Cell area counts every standard cell except fill, tap and decap
cells, as utilization does.

.. list-table::
   :header-rows: 1

   * - level
     - plan
     - cells as placed
     - of which sequential
     - tie, antenna
     - cell area
     - run
   * - partition
     - 17,000
     - 13,783
     - 2,812
     - 570, 268
     - 301,334 um2
     - part-08
   * - top, previous outline
     - 13,000
     - 30,525
     - 2,577
     - 347, 657
     - 442,398 um2
     - top-05
   * - top, this outline
     - 13,000
     - 31,351
     - 2,576
     - 349, 846
     - 450,811 um2
     - top-10
   * - top, release 1.2 RTL before the reset repair
     - 13,000
     - 21,682
     - 2,459
     - 359, 804
     - 378,673 um2
     - top-19
   * - top, release 1.2
     - 13,000
     - 21,728
     - 2,461
     - 354, 858
     - 379,983 um2
     - clean-07
   * - top, divider mend and area recovery in the ECO
     - 13,000
     - 21,796
     - 2,461
     - 370, 980
     - 379,132 um2
     - clean-09
   * - top, a diode beside every partition pin and load
     - 13,000
     - 21,809
     - 2,461
     - 370, 1,042
     - 379,736 um2
     - clean-11

Sequential cells include the clock gates and lockup latches. The sign-off command counts 32,546
placed cells on the top of run top-10, 22,845 on the top of run top-19, 22,940 on the top of
release 1.2, 23,146 on the top of run clean-09 and 23,221 on the top of run clean-11, their tie and
antenna cells included. For
top-05 it counts 25,549 logic cells and 2,540 registers.

At ``TREE_WIDTH`` 32 the partition is 19% under its estimate of 17,000 cells, because the
residual buffers and accumulators came out as plain gated registers (``runs/trial_synthesis.rst``).
The top of release 1.1 was 2.3 times its estimate of 13,000 cells, mostly because of the
canceller's four 16x12 multipliers (about 1,150 cells each), the peak lanes (about 2,700 cells each)
and the flow's ABC area script. With the release 1.2 RTL and ABC's own Liberty script the canceller
synthesizes to about 5,800 cells and each lane to about 2,100, and the placed top holds 21,682
cells without ties and antenna diodes, of which 2,410 are scan flip-flops (about 154,000 um2). Four partitions
and the top of run top-05 make 85,897 cells against the 81,000 of the plan. The outlines above are
derived from the measured cell areas, 300,583 um2 for the partition and 442,398 um2 for the top,
and ``TREE_WIDTH`` stays at 32.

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
- ``pass_control``, ``sample_input``, ``corr_part``, ``host_canceller``, ``reg_hub`` and ``corr_top``: crossing
  registers renamed, with the function unchanged. A review of the crossing report of run top-05
  found crossing registers without the prefix that the specification's query uses. Synthesis had
  named the partition's dump launch registers and residual capture registers after the ports that
  they drove (``u_pass.dump_*``, ``u_sample.sample_*``), and these ports now carry the register
  names (``xing_dump_*``, ``xing_res_i``, ``xing_res_q``). The report also found the 16 fraction
  bits of each gain accumulator, named ``xing_gain_*``, on no crossing path, since the hub reads only
  the integer halves. Each accumulator is split into its integer half (``xing_gain_i``,
  ``xing_gain_q``), which is an output port of the canceller, and its fraction (``gain_fraction_i``,
  ``gain_fraction_q``). The hub's read data register, which captures the canceller status, is
  renamed ``xing_rdata``.
- ``host_canceller``, ``canceller_products``, ``residual_quantizer``, ``peak_lane`` and the top's
  synthesis script (release 1.2): the top was 2.5 times its planned size (run top-11). The
  canceller forms its residual as one carry-save sum of Booth partial products, decodes the
  quantizer's saturation from the residual and ``QSHIFT``, forms the gain step in step 5 in place
  of registering it, and drives each multiplier's operand selects from its own step flag copies.
  Each peak lane compares a candidate with one list place a cycle on one comparator, gates each
  list place's clock, and forms its candidate in the cycle after capture. Every port of both
  units behaves cycle for cycle as before (each was compared with its previous RTL in a
  cycle-by-cycle bench), and the top's testbench and case files are unchanged.
- ``apb_bridge``, ``reg_hub`` and ``clock_gen`` (release 1.2, review case R19): the bridge reads
  the pclk core-reset flag through one flop of its own, the hub's read data and error flag have no
  reset, and the clk_div2 divider reads a registered copy of the core reset. The reset benches
  (``scripts/reset_benches.sh``) fail on the RTL before the change.
- ``clock_gen`` (after release 1.2): the clk_div4 divider holds on that registered copy too, so no
  divider flop decides on the asynchronous fall of the core reset (see Resets). With the previous
  RTL, ``clock_gen_tb`` read 100 on ``{clk_div2, clk_div4, rpt_clk}`` with the fall 50 ps before a
  clk_core edge and 111 with it 50 ps after, from the state in which both divided clocks are low;
  with the change both read the same. The top's locked testbench has a new version for it: one more
  full ``rpt_clk`` high phase may begin at either of the first two clk_core edges after ``rst_n``
  falls.
