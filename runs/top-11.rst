top-11: cell accounting of release 1.1 and the area levers
=========================================================

The sign-off command counts 32,546 placed cells on the top of release 1.1 (runs top-10 and clean-06)
against the 26,000 of its size limit, while the unit trial synthesis gave 21,027. This run counts the
final netlist of run clean-06 by unit and by the step that added each cell, finds what the trial
synthesis left out, and gives each area lever its expected figure before the RTL is changed.

Method
------

``scripts/cell_accounting.py`` reads the final netlist (``base_eco5/6_final.v``) and the slow
Liberty. A register takes its unit from its instance name. The flow names the cells that it adds, so
the step that added a cell comes from its name: ``place*``, ``wire*``, ``fanout*`` and ``max_cap*`` are
design repair in global placement, ``hold*`` hold repair, ``clktree_*`` and ``clktrim_*`` the clock
tree, ``input*`` and ``output*`` the port buffers, ``rebuffer*`` and the closing round's names setup
repair. Unnamed combinational cells take the unit of the registers that they feed. Cells that feed
registers of more than one unit are counted as shared. Antenna diodes are not in the netlist and are
counted from the DEF. ``scripts/unit_synth.sh`` synthesizes one unit on the slow Liberty, with ABC's
own script for Liberty mapping (the trial synthesis) or with the flow's area script
(``MAPPING=area``), and counts cells without the buffers that ABC inserts, which the floorplan
removes again.

By unit and origin
------------------

::

   unit                 synthesized  design   port  setup  hold  clock  ties  lockup  total   area um2  flops
                                     repair   buf   repair       tree
   host canceller         8,427      1,693     0      5    346    190    49     0    10,710   135,359    492
   peak lane 0            3,286        341     0      0     28     81    60     0     3,796    59,202    422
   peak lane 1            3,281        366     0      0     38     90    68     0     3,843    58,989    417
   peak lane 2            3,377        286     0      0     30     80    64     0     3,837    58,166    417
   peak lane 3            3,366        335     0      0     54     77    68     0     3,900    59,813    417
   report formatter       1,912        362     0      1      9      8     0     0     2,292    22,267     40
   APB bridge and hub     1,046        237    49      0     70     46    10     0     1,458    26,546    227
   input stage              237         21    48      1     52     87    14     0       460    10,135     88
   shared                   492        420     7      0     17    161     0     6     1,103    10,901      0
   no sequential load         0         88    69      0      0     27     0     0       184     2,351      0
   top registers              8          0     0      0     14     31     5    13        71     1,555      8
   clocks and resets         19          3     0      0      1     20     3     0        46     1,370     12
   total                 25,451      4,152   173      7    659    898   341    19    31,700   446,654  2,540
   antenna diodes (DEF)                                                                   846     4,157
   sign-off count                                                                      32,546   450,811

The flip-flops are 161,890 um2 of the cell area. Design repair in global placement is 41,078 um2,
the clock tree 15,408 um2 and hold repair 10,718 um2.

Where the 11,519 cells between the trial synthesis and sign-off come from
--------------------------------------------------------------------------

The trial synthesis mapped each unit with ABC's own script for Liberty mapping at the clk_core
period. The flow's synthesis (``ABC_AREA = 1``) maps with its area script, whose ``map -B 0.9`` gives
more and smaller cells. The same RTL synthesized unit by unit both ways:

::

   unit               ABC's script       flow's area script
   host canceller     8,006  101,247     8,740  104,783
   peak lane          2,683   43,864     3,441   46,866   (each of four)
   report formatter   1,037   18,219     2,505   22,736
   register hub         696   12,599       931   13,850
   APB bridge           248    5,897       257    6,071
   input stage          225    6,125       252    6,314

On the whole top the flow's synthesis gave 25,455 cells without its 7,449 buffers, which is 4,424
more than the trial. The other 7,095 cells were added by the flow:

::

   design repair in global placement    4,152   (2,730 buffers in 588 nets in the first timing-driven
                                                 iteration, 447 of them over the fanout limit of 8)
   antenna diodes                         846   (522 beside the partitions' pins)
   clock tree                             898
   hold repair                            659
   ties                                   341
   port buffers                           173
   lockup latches and setup repair         26

The largest fanout trees are ``scan_en`` (475 buffers for 2,540 scan enables), the report formatter's
word and lane selects (214 buffers on four nets of 232 to 527 loads), the resets of the divided
domains (81) and the lanes' list controls (about 25 a lane on nets of 148 to 168 loads). In the
canceller 1,067 of its 1,693 repair buffers sit alone on a net, on multiplier operands and partial
products of 9 to 15 loads. Hold repair sits on the crossings into clk_div2 (``xing_set_preset_*``,
``xing_cap_*``) and on scan shift paths between registers of different clock branches.

Levers and their expected figures
---------------------------------

::

   lever                                            cells        area um2    judged by
   ABC's own script in the top's synthesis         -4,300       -20,000     global placement (below)
   canceller step 2 as one carry-save sum          -1,550       -15,000     unit synthesis (trial figure for
                                                                             Booth recoding)
   one comparator a peak lane                      -1,000        -8,000     unit synthesis
   design repair and hold that follow the logic      -700        -7,000     global placement
   sum                                             -7,550       -50,000
   expected sign-off figure                        about 25,000  about 401,000

The cell target of 26,000 is within reach of these levers. The area target of 380,000 um2 is not: about
161,900 um2 are scan flip-flops, and the levers above leave about 20,000 um2 to find in the design
repair, the clock tree and the logic.

Settings first
--------------

The top was synthesized and globally placed with the release 1.1 RTL and every other setting unchanged,
once with the flow's area script and once with ABC's own script (``flow/common/synth.tcl``, which runs
the flow's synthesis without the area script):

::

   synthesis        synthesized  without buffers  placed (3_3)   area at 3_3 um2
   area script       32,904         25,455           29,408         408,338
   ABC's script      22,344         21,374           25,113         388,247

Timing-driven global placement inserted 2,605 buffers in 601 nets with ABC's script against 2,730 in
588. The setting is taken first.

Levers as taken
---------------

Unit synthesis with ABC's own script, before and after each RTL lever (``scripts/unit_synth.sh``):

::

   lever                                        unit          cells           area um2          flops
   canceller step 2 as one carry-save sum       canceller     8,006 -> 6,381  101,247 -> 85,103 492 -> 502
   gain step formed in step 5                   canceller     6,381 -> 5,856   85,103 -> 79,374 502 -> 435
   operand registers, power as two sums         canceller     5,856 -> 5,834   79,374 -> 80,721 435 -> 455
   one comparator, a clock gate a list place    peak lane     2,683 -> 2,235   43,864 -> 39,970 422 -> 420
   candidate in the cycle after capture         peak lane     2,235 -> 2,069   39,970 -> 36,633 420 -> 349

The step flag copies add ten flip-flops to the canceller, and the operand registers twenty. The
placed and routed counts of each run are in runs top-13 to top-16.
