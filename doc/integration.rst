Integration notes
=================

Cartagena-CORR is delivered as one hard block, ``corr_top``, which contains four instances of the
hardened partition ``corr_part``. The block is placed with its long west edge against the
front-end and recorder neighbor. It takes ``clk_core`` from the chip clock pad, ``pclk`` and the
APB signals from the APB controller, and its supply from chip TopMetal2.

The figures in these notes are those of the views of run clean-11 (the flow of commit 835b4b2),
written by the steps of ``make handoff`` in that run's build folder.

Views
-----

``make handoff`` writes every view into ``build/handoff/`` from the final databases of both
levels (the partition's ECO variant named by ``PART_VARIANT`` and the top's ECO variant of
``FLOW_VARIANT``), and then reads the top's views back in a fresh timer.

.. list-table::
   :header-rows: 1

   * - file
     - content
     - how it is made
   * - ``corr_top.gds``, ``corr_part.gds``
     - layout
     - the flow's final GDS of each level
   * - ``corr_top.lef``
     - abstract of the block
     - ``make abstract-corr_top``, from the top's final database
   * - ``corr_part.lef``
     - abstract of the partition, with ``ANTENNAGATEAREA`` on each input pin and
       ``ANTENNADIFFAREA`` on each output pin
     - ``make part-antenna-lef`` (``scripts/part_antenna_lef.py``), the abstract that the top's
       router reads
   * - ``corr_top_{slow,typ,fast}.lib``, ``corr_part_{slow,typ,fast}.lib``
     - timing model of each corner
     - ``make abstract-corr_top`` and ``make abstract-corr_part``, one corner per session
   * - ``corr_top.v``, ``corr_part.v``
     - netlist with every cell that has a signal pin, antenna diodes included
     - ``scripts/handoff_extract.tcl``, from the final database
   * - ``corr_top_slow.spef``, ``corr_part_slow.spef``
     - parasitics at maximum RC, for the slow corner
     - ``scripts/handoff_extract.tcl``, extracted with the platform's rules, capacitance times 1.12
   * - ``corr_top_typ.spef``, ``corr_part_typ.spef``
     - parasitics at nominal RC, for the typical corner
     - the same extraction, unscaled
   * - ``corr_top_fast.spef``, ``corr_part_fast.spef``
     - parasitics at minimum RC, for the fast corner
     - the same extraction, capacitance times 0.88
   * - ``corr_top.{func,shift}.sdc``, ``corr_part.{func,shift}.sdc``
     - constraints of each mode with every figure resolved
     - ``scripts/handoff_sdc.tcl``, from the committed constraints on the routed layout at the
       slow corner
   * - ``crossings_{slow,fast}.txt`` and ``.tsv``
     - every synchronous crossing with its skew and its setup and hold slack, from flat timing of
       the whole hierarchy
     - ``make signoff-scripts`` (``scripts/crossing_report.tcl``)

The platform's extraction rules are nominal only, so the maximum and minimum RC corners scale
every capacitance by 1.12 and 0.88, as the sign-off command does. The netlist is written from the
same database as the parasitics. The flow's own netlist leaves out the antenna diodes, whose
instances the parasitics name, so it is not handed off. Fill, decap and tap cells have no signal
pin and are left out of both netlists.

The committed constraints use the sign-off command's helper and switch on the sign-off mode and on
the state of the clock tree, so a timer outside this repository cannot read them.
``scripts/handoff_sdc.tcl`` reads each level's final database with its slow-corner parasitics,
sources the committed constraints as the sign-off command does (mode set, clock tree built), and
writes every constraint that they issue with its figures and objects resolved. Each paragraph keeps
the comment of the committed file, so every exception carries its written reason, and the script
fails on an exception without one. ``write_sdc`` gives the same constraints and the same flat names
on these databases, but without any comment and with one command for each port bit.

The read-back (``scripts/handoff_readback.tcl``) runs in a fresh ``sta`` session for each mode at
the slow and fast corners. It reads only the kit's cell Liberty and the hand-off's
``corr_top.v``, ``corr_part_CORNER.lib``, ``corr_top_CORNER.spef`` and ``corr_top.MODE.sdc``, with
the partition as a black box timed by its Liberty, as the top's sign-off times it. Its setup and
hold slack must each be within 2% of the clk_core period (0.174 ns) of the sign-off command's
figures of the same mode and corner in ``build/signoff/corr_top/report.json``. It fails when a view
is missing or a reader refuses it or warns, when a loaded net has no parasitics, and when an
endpoint other than the forwarded clock's port is unconstrained. ``make handoff`` also fails when
that report was made on another top database or partition Liberty.

.. list-table:: Read-back of the layouts of run clean-11 (the steps of make handoff in its build folder)
   :header-rows: 1

   * - mode, corner
     - setup slack, read-back (sign-off)
     - hold slack, read-back (sign-off)
   * - func, slow
     - 0.549 ns (0.549 ns)
     - 0.373 ns (0.373 ns)
   * - func, fast
     - 2.572 ns (2.558 ns)
     - 0.132 ns (0.132 ns)
   * - shift, slow
     - 13.755 ns (13.755 ns)
     - 0.309 ns (0.309 ns)
   * - shift, fast
     - 16.785 ns (16.785 ns)
     - 0.082 ns (0.082 ns)

Hand-off constraints
--------------------

The port budgets of the hand-off constraints are those of the committed constraints. The
functional budgets are the specification's, and in shift mode every port has 10 ns on each side,
a quarter of the 40 ns test clock. The budgets of ``clk_core`` and ``pclk`` count from the mean
arrival of that clock at the registers of the level, which depends on the built tree. The
committed constraints name the register nearest the mean, and the hand-off constraints name the
same register as ``-reference_pin``. A timer then takes that register's own clock arrival at
every corner, so the budgets follow the tree at the fast corner as well. The report bus is timed
against ``rpt_clk``, the generated clock on its port, and needs no latency term.

The table below gives the reference registers that ``make handoff`` wrote into the hand-off
constraints of run clean-11, with their clock arrival and the clock's mean arrival at the slow
corner as the hand-off constraints record them.

.. list-table:: Latency terms of run clean-11, slow corner
   :header-rows: 1

   * - level, mode
     - clock
     - reference register's arrival
     - reference register
   * - ``corr_top``, func
     - ``clk_core``
     - 3.125 ns (mean 3.129 ns)
     - ``u_input.xing_host_q[2]``
   * - ``corr_top``, func and shift
     - ``pclk``
     - 3.054 ns (mean 3.054 ns)
     - ``u_rst_pclk.stage1``
   * - ``corr_top``, shift
     - ``clk_core``
     - 3.089 ns (mean 3.089 ns)
     - ``u_peak.u_lane0.g_list[3].power[27]``
   * - ``corr_part``, func and shift
     - ``clk_core``
     - 1.345 ns (the partition's mean, run part-08)
     - ``u_acc_b1i.sum[5]``

The partition keeps 4.3 ns of every boundary path for the top, about half of the clk_core period,
because the top owns the launch or capture register and the route down the west column. The
residual inputs are timed against a virtual ``clk_div2`` and the dump outputs against a virtual
``clk_div4``, and both virtual clocks take the partition's mean ``clk_core`` arrival as their
latency, because the top clocks its divided-domain registers at the same time as the partition's
own registers. That latency is a fixed figure in the hand-off constraints, 1.345 ns on part-08,
and holds at the slow corner only. The mean at the fast corner is 0.595 ns, and a timer that
checks the partition alone at the fast corner must set that figure instead. The read-back of the
top is not affected, because the top times the partition by its Liberty.

The reference registers are chosen at the slow corner. A register's arrival at the fast corner
differs a little from that corner's mean, so the read-back's fast-corner figures may differ from
the sign-off command's; on run clean-11 they differ by at most 0.014 ns (func, fast, setup).

Pins and edges
--------------

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - ports in order
   * - west, north to south
     - Metal3
     - ``fe_rx_i``, ``fe_rx_q``, ``fe_host_i``, ``fe_host_q``, ``fe_valid``, ``clk_core``,
       ``rst_n``, ``rpt_data``, ``rpt_valid``, ``rpt_clk``
   * - north, west to east
     - Metal4
     - ``pclk``, ``presetn``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``,
       ``apb_pwdata``, ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
   * - south, west to east
     - Metal4
     - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``

The west edge carries every wide interface in the neighbor's pin order. Bus bits run from the
highest index first. Every signal pin is a 0.6 um square on the die edge, and the APB and scan pins
are a whole number of Metal4 tracks apart, at least 0.96 um. The exact positions are in the block's
abstract. Inside the block every pin of ``corr_part`` is on its west edge, on Metal3, within the
span of its logic channel.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - source
     - ports timed against it
   * - ``clk_core``
     - 115.2 MHz
     - chip clock pad
     - ``fe_*``, scan ports in functional mode
   * - ``clk_div2``
     - 57.6 MHz
     - divided from ``clk_core`` inside the block
     -
   * - ``clk_div4``
     - 28.8 MHz
     - divided from ``clk_core`` inside the block
     -
   * - ``rpt_clk``
     - 28.8 MHz
     - ``clk_div4`` forwarded on port ``rpt_clk``
     - ``rpt_data``, ``rpt_valid``
   * - ``pclk``
     - 25 MHz
     - APB controller, asynchronous to ``clk_core``
     - ``apb_*``
   * - test clock
     - 25 MHz
     - tester, on ``clk_core`` and ``pclk``
     - every port in shift mode

The divided clocks have their rising edges aligned to ``clk_core``. The recorder captures
``rpt_data`` and ``rpt_valid`` on the rising edge of ``rpt_clk``, and the report bus is timed
against ``rpt_clk`` at the pin. In shift mode the tester drives ``clk_core`` and ``pclk`` from one edge, the dividers are bypassed, and
``rpt_clk`` carries the test clock out.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - domains
     - minimum length
   * - ``rst_n``
     - clk_core, clk_div2, clk_div4
     - 160 ns, with ``clk_core`` and ``pclk`` running
   * - ``presetn``
     - pclk
     - 160 ns, with ``clk_core`` and ``pclk`` running

A clock may be stopped while its reset is low. The 160 ns count while both clocks run. Both resets
are active low and asserted asynchronously. Each domain releases through its own
synchronizer, so in functional mode the release needs no timing from outside. While the core domains are in reset,
``fe_valid`` is ignored (and for 16 clk_core cycles after the release), ``rpt_valid`` is low,
``rpt_clk`` stops low after a full high phase, and every APB transfer ends with ``apb_pslverr``
and no effect. The code SRAMs must be reloaded after an ``rst_n`` that meets a code access or a
running dwell (see the specification's Resets). In test mode the synchronizers are bypassed.

Port budgets
------------

These are the specification's port budgets, the share of each path outside the block.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - mode
     - budget outside the block
   * - ``fe_*``
     - clk_core
     - functional
     - input delay 3.9 ns from the mean clock arrival at the block's registers
   * - ``rpt_data``, ``rpt_valid``
     - rpt_clk
     - functional
     - output delay 13.9 ns against ``rpt_clk`` at the pin
   * - ``apb_*``
     - pclk
     - functional
     - input and output delay 22 ns
   * - ``scan_in``, ``scan_out``
     - clk_core
     - functional
     - input and output delay 3.9 ns
   * - every port but the clocks, ``scan_en`` and ``test_mode``
     - test clock
     - shift
     - 10 ns on each side, a quarter of the 40 ns period
   * - every port
     -
     - both
     - driven by ``sg13g2_buf_4``, loaded by 10 fF

``rst_n`` and ``presetn`` are asynchronous inputs in functional mode. ``scan_en`` and ``test_mode``
are static and held low in functional mode.

Power
-----

The supply pins are the ``VDD`` and ``VSS`` straps on TopMetal2, which run east to west across the
core. They are 4 um wide at a pitch of 50.4 um, with 21.2 um between a ``VDD`` and a ``VSS``
strap. The block uses TopMetal2 for nothing else and routes its signals up to TopMetal1.

The straps are under the 5 um width above which the kit's TM2.bR rule applies. A chip TopMetal2
line wider than 5 um that runs beside one of the block's straps for more than 50 um must keep 5 um
from it.

The specification's static IR-drop limit of 3% per rail is shared between the block's levels,
because their drops add. The partitions and the top each have 1.5%, measured from their own supply
pins with an ideal supply. The partition measures 0.029% (run part-08). The top measures 0.043% (0.52 mV, run clean-11). The drop of the
chip grid up to the block's TopMetal2 pins is outside these figures.

Antenna areas at the ports
--------------------------

The partition's abstract as the top reads it (``corr_part_antenna.lef``, ``make
part-antenna-lef``) carries ``ANTENNAGATEAREA`` on each input pin, the gate area of the cells
behind the pin, and ``ANTENNADIFFAREA`` on each output pin whose wire inside the partition stays
on the pin's layer or below, the diffusion area of its driver. ``scripts/part_antenna_lef.py``
writes it from the partition's final DEF and the kit's cell LEF. An output whose wire climbs
above the pin's layer (``dump_data[27]`` and ``dump_data[31]`` on the present partition, through
Metal4) gets no diffusion area, because the kit's rule counts the driver on a layer only where
metal up to that layer joins it, and OpenROAD's antenna check counts a pin's ``ANTENNADIFFAREA`` on
every layer whatever layer the entry names. The abstract carries no metal area of the partition's
own wires, so the top puts an ``sg13g2_antennanp`` within 15 um of each partition input and of
each gate that a partition output drives.

The top's abstract as the flow writes it (``corr_top.lef``) carries no antenna values, so a chip
router that reads it cannot count the gates behind the block's inputs. The same script, run on
the top's abstract and final DEF, gives them (``make handoff``, with the top's TopMetal1 blockage
kept, since the top routes signals on TopMetal1). An output whose wire inside the top climbs above
the pin's layer gets no diffusion area, as on the partition, so a chip router judges it as
undriven. On the top of run clean-11 they are:

.. list-table::
   :header-rows: 1

   * - ports
     - gate area (um2)
     - diffusion area (um2)
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``, ``apb_pwdata``
     - 0.1092 (none on ``apb_paddr[1:0]``, which the block does not read)
     -
   * - ``fe_rx_i``, ``fe_rx_q``, ``fe_host_i``, ``fe_host_q``
     - 0.1092 to 0.1807
     -
   * - ``presetn``, ``rst_n``
     - 0.1807
     -
   * - ``fe_valid``
     - 0.7254
     -
   * - ``scan_en``
     - 0.1092
     -
   * - ``test_mode``
     - 0.7254
     -
   * - ``scan_in``
     - 0.1092 to 0.3146
     -
   * - ``clk_core``, ``pclk``
     - 1.4508
     -
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     -
     - 0.7086 (none on ``apb_prdata[28]``)
   * - ``scan_out``
     -
     - 0.7086 to 1.4136 (none on ``scan_out[3]`` and ``scan_out[4]``)
   * - ``rpt_data``, ``rpt_valid``, ``rpt_clk``
     -
     - none

Scan
----

The block has eight scan chains from ``scan_in[k]`` to ``scan_out[k]``. Chain ``k`` is a top
segment followed by chain ``k mod 2`` of partition ``k / 2``, so ``u_part0`` carries chains 0 and
1. Each top segment ends on a scan boundary register, which feeds the partition's scan input. The
pclk flops sit at the start of one top segment and the divider flops at the start of another, each
behind a lockup latch.

.. list-table::
   :header-rows: 1

   * - chain
     - partition chain
     - flops (top segment and partition chain)
     - lockup latches
   * - 0 to 2
     - ``u_part0`` chains 0 and 1, ``u_part1`` chain 0
     - 302 + 1,393 = 1,695
     - 2
   * - 3
     - ``u_part1`` chain 1
     - 302 + 1,393 = 1,695
     - 1
   * - 4 to 7
     - ``u_part2`` and ``u_part3``, chains 0 and 1
     - 301 + 1,393 = 1,694
     - 1

``test_mode`` high selects ``clk_core`` at the clock muxes in place of the dividers and bypasses
the reset synchronizers. ``scan_en`` high makes every scan flop take its scan input and holds every
clock gate open. Shift runs at 25 MHz on ``clk_core`` and ``pclk``, with both ``test_mode`` and
``scan_en`` high. The shift constraints hold ``scan_en`` high, so capture cycles (``test_mode``
high and ``scan_en`` low) are timed by neither constraint set. SRAM BIST pins are tied inactive
inside the block and are not brought out.

Open items
----------

The layouts of run clean-11 (the flow of commit 835b4b2) give SIGNOFF PASS at both levels in their
release bars (``signoff run --release`` on commit 7ed5945, ``record`` included), and the views of this document's tables come
from the steps of ``make handoff`` in that run's build folder. They carry a diode beside every
partition input and every gate that a partition output drives, and the stricter antenna deck
(``make strict-antenna-corr_top``) passes them with four marks of 200.4 to 200.5 that stand,
against the kit's 200 and the 220 that may stand. The layouts of run clean-09, signed off before,
fail that deck at one gate (wire9549, a cumulative ratio of 463). Both hold the clock dividers on
one registered copy of the core reset (specification, Resets). In the layout of release 1.2 (commit
682f137, run clean-07) the clk_div4 divider flop takes the asynchronous fall of the core reset at
the next clk_core edge, so a fall inside that flop's setup window can leave it metastable and give
one short pulse on clk_div4 and ``rpt_clk``. Release 1.1 is commit b4d4bfc (run clean-06) and
release 1.0 commit dc13dbb (run clean-05); the notes at those commits describe their layouts. No
figure of these notes is open.
