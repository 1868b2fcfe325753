Integration notes
=================

Cartagena-CORR is delivered as one hard block, ``corr_top``, which contains four instances of the
hardened partition ``corr_part``. Chip integration places ``corr_top`` beside the front-end and
recorder neighbor, feeds it from the chip clock pad and the APB controller, and connects its
TopMetal2 supply straps to the chip grid.

Views
-----

``make handoff`` builds every view from the repository into ``build/handoff/``.

.. list-table::
   :header-rows: 1

   * - view
     - ``corr_top``
     - ``corr_part``
   * - layout
     - ``corr_top.gds``
     - ``corr_part.gds``
   * - abstract
     - ``corr_top.lef``
     - ``corr_part.lef``
   * - timing
     - ``corr_top_{slow,typ,fast}.lib``
     - ``corr_part_{slow,typ,fast}.lib``
   * - netlist
     - ``corr_top.v``
     - ``corr_part.v``
   * - parasitics (the flow's extraction, nominal RC)
     - ``corr_top.spef``
     - ``corr_part.spef``
   * - constraints
     - ``corr_top.func.sdc``, ``corr_top.shift.sdc``
     - ``corr_part.func.sdc``, ``corr_part.shift.sdc``
   * - crossing report, flat timing of the whole hierarchy
     - ``crossings_{slow,fast}.txt`` and ``.tsv``
     -

The timing views are written one corner per session, because with several corners loaded the
fast view takes the slow corner's clock-to-output and hides hold misses at the level above.

Pins and edges
--------------

The long west edge faces the front-end and recorder neighbor and carries every wide interface in
that neighbor's order, north to south: ``fe_rx_i``, ``fe_rx_q``, ``fe_host_i``, ``fe_host_q``,
``fe_valid``, ``clk_core``, ``rst_n``, ``rpt_data``, ``rpt_valid``, ``rpt_clk``. APB with ``pclk``
and ``presetn`` is on the north edge, and the scan ports and ``test_mode`` on the south edge. Bus
bits run from the highest index at the north end. Signal pins are on Metal2 and Metal3.

The top routes signals on Metal1 to TopMetal1. TopMetal2 carries the supply straps ``VDD`` and
``VSS`` across the whole die and is the block's supply connection. Chip-level TopMetal2 that runs
beside a strap for more than 50 um must keep 5 um from it where either line is wider than 5 um.

Clocks and resets
-----------------

``clk_core`` comes from the chip clock pad at 115.2 MHz. The block divides it by 2 and by 4 itself,
and forwards the divided-by-4 clock on ``rpt_clk`` with the report bus. The recorder captures
``rpt_data`` and ``rpt_valid`` on the rising edge of ``rpt_clk``. ``pclk`` is asynchronous to
``clk_core`` and runs at 25 MHz.

``rst_n`` and ``presetn`` are asynchronous, active low, and must each stay low for at least 160 ns
with ``clk_core`` and ``pclk`` running. The code SRAMs must be reloaded after an ``rst_n`` that
meets a code access or a running dwell (see the specification's Resets).

Timing budgets at the ports
---------------------------

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - budget outside the block
   * - ``fe_*``
     - clk_core
     - input delay 3.9 ns from the mean clock arrival at the block's registers
   * - ``rpt_data``, ``rpt_valid``
     - rpt_clk
     - output delay 13.9 ns against ``rpt_clk`` at the pin
   * - ``apb_*``
     - pclk
     - input and output delay 22 ns
   * - every port
     -
     - driven by ``sg13g2_buf_4``, loaded by 10 fF

Test
----

The functional mode holds ``test_mode`` and ``scan_en`` low. In the shift mode ``test_mode`` and
``scan_en`` are high, the divided clocks are replaced by ``clk_core``, the reset synchronizers are
bypassed, and ``clk_core`` and ``pclk`` run at 25 MHz from the tester. ``scan_in[k]`` and
``scan_out[k]`` are the ends of chain ``k`` of eight. SRAM BIST pins are tied inactive inside the
block and are not brought out.
