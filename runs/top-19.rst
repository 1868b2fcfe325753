top-19: the release 1.2 top, its area targets met
=================================================

The top was built from the RTL to its fifth ECO round on commit 91dabe8 (RTL of commit e4d5869),
at eight threads, in a copy of the commit's tree outside the checkout; the sign-off command and the
own scripts then ran from the checkout on that layout. The partition is the layout of run part-08;
its sign-off was run again on the new RTL (SIGNOFF PASS, 30 checks), because it is tested through
the top's bench.

Stages
------

::

   stage                         cells     cell area um2   notes
   global placement (3_3)        19,715    335,702         band nets 557,303 um (run top-13: 688,974)
   global route                  22,144    368,400         2.72 m of wire, no overflow, setup -0.763
   detailed route                                          0 violations after its iterations
   ECO round 1 (placement est.)                            setup -1.134 -> +0.030 (margin 1.0)
   ECO round 2 (maximum RC)                                setup -2.606 -> +0.427
   ECO round 3                                             setup +0.052 -> +0.388
   ECO round 4                                             setup +0.042 -> +0.410
   ECO round 5                                             setup +0.099 -> +0.500
   final (layout targets)        22,845    378,673

Cell counts include ties and antenna diodes, as the sign-off command counts them. The partition
clock pins landed at 1.852 to 1.885 ns, 0.033 ns apart (plan 0.05 ns).

At global route the worst path was the canceller's step 5 (``lms_shift[0]`` to ``gain_fraction_q[11]``,
-0.76 ns), whose shift bits fan out through six ``sg13g2_buf_1`` stages to both barrel shifters;
the closing rounds sized it.

Sign-off
--------

``signoff run signoff/corr_top.toml --record`` from the checkout, with the partition's new sign-off
run beside it:

::

   SIGNOFF PASS corr_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   figures: synth_cells=18074 cell_area_um2=3.7867e+05 wire_length_um=2.3543e+06 power_mw=39.407
            setup_slack_ns=0.316 hold_slack_ns=0.047343 timed_endpoints=11451 exceptions=12
            excepted_endpoints=211
   drc 3 of 3 passed (1,445 s), lvs 10 of 10, slack 42 of 42, electrical 19 of 19, levels passed

The figures were written to ``runs/signoff.csv``. Setup and hold by mode and corner:

::

   mode, corner   setup     hold
   func, slow     +0.316    +0.374
   func, fast     +2.476    +0.109
   func, typical  +1.815    +0.212
   shift, slow    +13.664   +0.292
   shift, fast    +16.745   +0.047
   shift, typ     +15.631   +0.132

The five worst setup paths at the slow corner:

::

   slack   group     start                                  end
   0.316   clk_div2  u_canceller.error_i[1]                 u_canceller.xing_res_q[2]
   0.411   clk_core  u_hub.reg_addr[7]                      u_hub.xing_rdata[24]
   0.420   clk_div2  u_canceller.lms_shift[0]               u_canceller.gain_fraction_i[7]
   0.421   clk_core  u_hub.reg_addr[7]                      u_hub.xing_rdata[22]
   0.445   clk_core  u_input.sample_count[0]                u_input.sample_count[31]

The first is the residual path through the multipliers' first operand select from the error
registers, which the canceller selects only in steps 3 and 4; it is timed as a single-cycle path
with no exception. The true step 2 paths from the gain and the operand registers have more slack.
The canceller's residual registers sit at the clk_div2 target (clk_div2 arrivals 3.026 to 3.246 ns
without derate), with no offset.

Own scripts
-----------

::

   FLAT TIMING func_slow, func_fast, shift_slow, shift_fast PASSED
     slow, func: clk_core +0.411, clk_div2 +0.316, clk_div4 +0.545 setup; hold at least +0.244
   crossing skew at most 0.205 ns slow (u_part0/u_pass to u_peak.u_lane0), 0.127 ns fast, every
     setup and hold slack positive (at least +2.157 and +0.219 ns)
   domain skew, slow: clk_core 0.338, clk_div2 0.220, clk_div4 0.187, pclk 0.021 ns
   insertion delay at most 3.349 ns slow, 1.452 ns fast
   LAYOUT TARGETS PASSED: 2.50:1, 6,181,733 um2, column 30.4%, band 52.8%,
     top cells 22,845 (limit 26000), cell area 378,673 um2 (limit 380000)
   TM2 SPACING PASSED
   SCAN SHIFT PASS: corr_top, 8 chains, 3454 shift cycles
   FOURSTATE PASS

The stricter antenna deck of the closing notes (the kit's antenna deck without its diode credit for
drivers joined only through higher metal) marks nothing on this GDS. The same deck, run on release
1.1's GDS in the same session, gave its 88 items again (run top-10).

Against release 1.1
-------------------

::

   figure (top, sign-off, slow corner)   release 1.1 (clean-06)        run top-19
   placed cells                          32,546                        22,845
   cell area                             450,811 um2                   378,673 um2
   setup slack                           +0.017 ns, 0.2 ns offset      +0.316 ns, no offset
   hold slack                            +0.057 ns                     +0.047 ns
   workload power, typical               39.6 mW                       39.4 mW
   wire length                           2,588,800 um                  2,354,250 um

The release bars on this layout and the partition's, each run from the checkout with its own output
folder:

::

   signoff run signoff/corr_part.toml --release
   SIGNOFF PASS corr_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff run signoff/corr_top.toml --release
   SIGNOFF PASS corr_top: 31 passed; not applicable: frozen, rebuilt, faults

Not covered by this run: it was built in a copy of the commit's tree with the partition's results
linked in, not by ``make signoff`` from a fresh clone with an empty build folder, and ``make
handoff`` was not run on it.
