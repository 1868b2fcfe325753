part-08: renamed crossing registers, slew margin and SRAM input diodes
======================================================================

Partition from synthesis after the crossing registers were renamed (``u_pass.xing_dump_*`` and
``u_sample.xing_res_*``, see the specification's RTL freeze section), with
``make finish-corr_part eco-corr_part abstract-corr_part part-antenna-lef`` on 8 threads, kept as
``base`` and ``base_eco``, then ``signoff run signoff/corr_part.toml --record``. The floorplan,
the scripts up to routing and the outline are those of part-07.

Slew at the code SRAM
---------------------

The first whole sign-off run on the new layout passed every check but one:

::

   FAIL  electrical   17 of 19 items passed
           fail slew/func/slow_1p08V_125C: 1 pins over; worst u_code.u_mem/A_ADDR[1] 0.6181 ns (at most 0.5952)

Sign-off extracts at maximum RC, 1.12 times the nominal capacitance that the flow's ECO reads, so
the ECO's design repair now takes a slew margin of 20% in place of 10%. The next run gave
SIGNOFF PASS (30 checks, setup +1.214 ns, hold +0.050 ns).

Antennas at the SRAM inputs
---------------------------

The stricter antenna deck of the closing notes, run on that GDS, marked one gate at a cumulative
ratio of 233.8 on Metal4 to TopMetal2, inside ``ACC_B0Q`` behind its ``A_ADDR`` pins (x 1,054 um,
y 720 um); part-07 had a mark of 219 of the same kind. The sign-off command's antenna check and the
router's own check pass both. The kit's deck counts the driver's diffusion only where a lower metal
joins it, and the route to the SRAM pin climbs to Metal4 before it meets the driver. The ECO now
puts an ``sg13g2_antennanp`` beside every driven SRAM input (235 of them), just outside the SRAM's
halo on the channel side, and runs design repair again after them.

The first order tried put the diodes after the repairs, on the SRAM pins, with a slew margin of
20%: the code SRAM's ``A_DIN[7]`` came out 0.3 ps over its slew limit at sign-off (0.5955 ns
against 0.5952 ns). With the diodes ahead of the repairs, the repairs buffered nets to pins that
the legalizer then moved far away, and twelve SRAM inputs missed their slew limit by up to 0.91 ns
(``u_acc_b1i`` ``A_ADDR[2]`` at 1.51 ns). With a second design repair after the diodes the shared
address nets did the same (1.39 ns). The ECO kept is the first order with a slew margin of 25%
and the diodes placed outside the halos.

Result
------

::

   SIGNOFF PASS corr_part: 30 passed; not applicable: frozen, rebuilt, levels, faults

The stricter antenna deck on the final GDS (``klayout -b -r strict.drc``, about 5 minutes) marks
nothing: the largest ratio it reports is below the kit's 200. The figures were then recorded with
``signoff run signoff/corr_part.toml --record`` (29 passed, record written).

.. list-table::
   :header-rows: 1

   * - figure
     - part-07
     - part-08
   * - setup slack, worst mode and corner
     - +1.214 ns
     - +1.211 ns
   * - hold slack, worst
     - +0.041 ns
     - +0.054 ns
   * - placed cells, cell area
     - 14,448, 300,583 um2
     - 14,621, 301,334 um2 (235 diodes added)
   * - stricter antenna deck, largest mark
     - 219
     - none
   * - clock latency (mean, slow), skew
     - 1.354 ns, 0.166 ns
     - 1.345 ns, 0.230 ns
   * - static IR drop
     - 0.028%
     - 0.029% (0.35 mV)
   * - power on the workload
     - 8.15 mW
     - 8.16 mW

The partition's clock skew figure from the sign-off command (0.230 ns) is within the
specification's 0.6 ns.

Five worst setup paths
----------------------

From the sign-off command's timing of this layout (its ``--release`` run of 2026-12-25 22:47,
mode func, slow corner):

::

   +1.211  u_acc_b0q.u_sram.u_mem/A_DOUT[31] to u_acc_b0q.read_data[31]
   +1.220  u_acc_b0q.u_sram.u_mem/A_DOUT[28] to u_acc_b0q.read_data[28]
   +1.222  u_acc_b0q.u_sram.u_mem/A_DOUT[26] to u_acc_b0q.read_data[26]
   +1.223  u_acc_b0q.u_sram.u_mem/A_DOUT[24] to u_acc_b0q.read_data[24]
   +1.223  u_acc_b1q.u_sram.u_mem/A_DOUT[24] to u_acc_b1q.read_data[24]

Each is an accumulator SRAM's read, which goes straight into a register: the SRAM's clock-to-output
of 6.92 ns at the slow corner takes most of the 8.68 ns period, and the read-data register is
clocked 0.66 ns after the SRAM through its clock gate, which the path uses. The limit is the SRAM's
access time.
