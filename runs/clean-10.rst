clean-10: antenna diodes on every partition net of the top
==========================================================

The stricter antenna deck marks the top of run clean-09 at one gate, with the driver or diode of
a net counted on a layer only where metal up to that layer joins it. The sign-off command's
antenna check and OpenROAD's ``check_antennas`` pass the same layout. The deck now runs as an own
check (``scripts/strict_antenna.py``, ``make strict-antenna-corr_top``). On the final GDS of a
fresh build of commit 5eff9ca, which is clean-09's layout, it gave (9 minutes on 4 threads):

::

   STRICT ANTENNA FAIL corr_top: 25 marks on 2 cells, 1 over 220 or of another rule
     FAIL   wire9549 (sg13g2_buf_4): 463.0 cumulative from Metal3 up, limit 200, at (827.24, 278.00)
     stands u_canceller.xing_set_qshift[3]$_DFF_PN0_ (sg13g2_sdfrbpq_1): 200.4 cumulative from Metal3 up, limit 200, at (104.59, 2083.37)

Cause
-----

``wire9549`` is the only load of ``u_part3/dump_data[31]``, 662 um east of the pin on Metal3. It is
a buffer that ``repair_design`` put on the net ahead of global routing, after the diodes beside the
partitions' loads had been placed, so the lane's flop and its diode went behind it. The ECO rounds
gave diodes only to cells new in their own round. On the final layout 55 partition pins and loads
had no diode within 15 um. Inside the partition, the pin's wire climbs to Metal4 before it reaches
the driver (``output3553``), so on Metal3 the gate sees the top's wire and the partition's stub and
no diffusion. The partition abstract that the top reads gave the pin its driver's diffusion area,
and OpenROAD counts that on every layer whatever layer the entry names. With ``LAYER Metal1`` or
``LAYER Metal4`` in the entry, ``check_antennas -net`` found no violation on this net. Without
the entry it reported a cumulative ratio of 454.86 on Metal3 against 200.

Changes (commit fa74a8b)
------------------------

- ``flow/corr_top/antennas.tcl``: ``::partition_diodes`` adds an ``sg13g2_antennanp`` beside each
  partition input and each gate that a partition output drives, where no diode on the net lies
  within 15 um. ``pre_global_route.tcl`` calls it after the repairs, and ``eco.tcl`` calls it in
  every round after the trims.
- ``scripts/part_antenna_lef.py``: an output whose wire inside the partition climbs above the pin's
  layer gets no ``ANTENNADIFFAREA`` (``dump_data[27]`` and ``dump_data[31]``), so the top's
  antenna check judges those nets as undriven.

The partition is unchanged. Its GDS, rebuilt from this commit, gives no mark in the stricter deck.

Result
------

``make layouts NUM_CORES=8`` with the partition of the same commit (14:33 to 16:14, the top from
synthesis). The base layout's pre-route step placed 523 diodes, and the ECO rounds added 45, 27,
27, 27 and 27 beside the partitions' pins and loads. Round 1 also put 143 beside the pins that the
base route's check marked (135 in clean-09) and ``repair_antennas`` 230 more. The same 27 pins and
loads get a new diode in every closing round, because the legalizer puts the diodes 15 to 30 um
from them in the crowded area at ``u_part3``'s pins and among the lane 3 buffers, outside the
15 um that the procedure takes as beside. The final top holds 1,142 diodes, against 980 in
clean-09.

::

   STRICT ANTENNA PASS corr_top: 23 marks on 2 cells, 0 over 220 or of another rule
     stands place8266 (sg13g2_buf_4): 200.3 cumulative from Metal3 up, limit 200, at (135.10, 1675.13)
     stands _29580_ (sg13g2_a22oi_1): 200.3 cumulative from Metal4 up, limit 200, at (100.03, 1117.28)

The antenna fault is gone, but the layout misses three other targets, so it is not signed off:

::

   FAIL  slack   fail setup/func/slow_1p08V_125C: -0.21764 ns (at least 0),
                 u_hub.reg_addr[5]$_DFFE_PN0P_/Q to u_input.early$_DFFE_PN0P_/D; 2 of 5064 endpoints miss
   FAIL skew within clk_core is 0.680 ns, over 0.6 ns (u_peak.u_lane3.xing_dump_data[24]$_DFF_P_/CLK
     at 2.885, u_part2/u_tree_b1i.carry3_d1[2]$_DFF_P_/CLK at 3.565)          (own flat timing, shift mode)
   FAIL the top's cell area is 380257 um2, over 380000                       (own layout targets)

The sign-off command (``signoff run signoff/corr_top.toml``) passed 26 checks up to ``mutants``,
``antenna`` and ``electrical`` among them, failed ``slack`` as above, and ended ``lvs`` in an error
because the partition had not been signed off in this build folder. The partition's sign-off then
gave SIGNOFF PASS (30 passed, ``record`` among them, so its figures equal those recorded for
part-08), and ``signoff run signoff/corr_top.toml --only lvs`` passed on the top. The last closing round placed
the partition clock pins at 2.054 to 2.103 ns, 0.049 ns apart, against 1.993 to 2.023 ns in
clean-09, and the partitions' registers follow their pins, so the shift-mode domain skew grew
from 0.5999 to 0.680 ns. The diodes that each round adds on the partition clock nets
(``clktree_5_net`` to ``clktree_7_net`` among the 27) take those nets through a new route in every
round, after the trim has placed the pins, which is the likely cause; it was not isolated in a run
of its own. The 162 extra diodes are 882 um2 of the 1,125 um2 that the cell area grew.

The next layout needs the diodes that legalization moves counted once, the partition clock nets
kept out of the closing rounds' diode additions, and the setup path from the register hub to
``u_input.early`` repaired. Until then the layouts of clean-09 remain the signed-off ones, with the
antenna fault above.

.. image:: images/clean-10_routed.png
   :width: 300
