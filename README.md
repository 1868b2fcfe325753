# Cartagena-CORR

Cartagena-CORR is the transmitter-identification correlator of an airborne survey payload for a
single-frequency broadcast network, in IHP SG13G2 at 115.2 MHz. It cancels the host signal from
the received baseband with an adaptive complex gain, and four hardened correlator partitions
(`corr_part`) correlate the 4-bit residual against the 8,191-chip Gold sequences of four
transmitters, 512 delays in two Doppler bins each. A peak unit keeps the four strongest delays of
each dump and reports them on a 32-bit bus with a forwarded clock. The top (`corr_top`) holds the
canceller, the peak unit, the APB3 bridge and the clock and reset generation.

![routed top](runs/images/clean-11_routed.png)

The routed top of run clean-11, 1,572.48 x 3,931.20 um (2.50:1): the four partitions stacked on the
east side (drawn as outlines), the west column with the APB bridge, register hub, input stage,
canceller and clock generation and the buses to each partition's west pins, and the peak band along
the south edge with the four lanes and the report formatter.

**The signed-off layouts are those of run clean-11 (the flow of commit 835b4b2, `runs/clean-11.rst`).**
They passed `signoff run --release` at both levels on commit 7ed5945, which records the top's
figures in `runs/signoff.csv` (`record` included). The top carries a diode beside every partition input and every gate that a
partition output drives, and passes the stricter antenna deck (`make strict-antenna-corr_top`) with
four marks of 200.4 to 200.5 that stand, against the kit's 200 and the 220 that may stand. Every
own script (`make signoff-scripts`), the scan shift through every chain and the four-state
simulation passed on these layouts. `make layouts NUM_CORES=8` in a fresh clone of commit 28e1b82
with an empty build folder gave the same databases (checksums of `6_final.odb` and `6_final.def`
of both levels and of every ECO round). The layouts of run clean-09, signed off before, fail that deck at
one gate (wire9549, a cumulative ratio of 463), and run clean-10, the first top with the diodes,
missed setup, the shift-mode clk_core domain skew and the cell area target (`runs/clean-10.rst`).
The design is clean-09's. Both clock dividers hold on one registered copy of the core reset (review
case R19, specification's Resets section), so no divider flop decides on its asynchronous fall, and
the locked top testbench's present version (one more full `rpt_clk` high phase may begin at either
of the first two clk_core edges after `rst_n` falls) passes. The top's ECO recovers area in its
fourth round, isolates weak drivers in its last two rounds and trims the partition clock pins finer
in them. The steps of `make handoff` (`abstract-corr_top`, `handoff-views` with the
own scripts' output of this layout, `handoff-readback`) passed their read-back in every mode and
corner.

| figure (top, sign-off, slow corner) | release 1.2 (run clean-07) | target | run clean-11 |
|---|---|---|---|
| placed cells, as the sign-off command counts them | 22,940 | at most 26,000 | 23,221 |
| cell area | 379,983 um2 | at most 380,000 um2 | 379,736 um2 |
| setup slack | +0.407 ns, no offset | at least +0.3 ns, no offset | +0.549 ns, no offset |
| hold slack | +0.076 ns | positive | +0.082 ns |
| workload power, typical | 39.4 mW | measured | 39.7 mW |
| crossing skew (scripts) | 0.242 ns slow, 0.128 ns fast | at most 0.5 ns | 0.293 ns slow, 0.157 ns fast |
| domain skew, clk_core (scripts) | 0.354 ns, 0.522 ns in shift mode | at most 0.6 ns | 0.435 ns, 0.471 ns in shift mode |
| insertion delay (scripts) | 3.323 ns | at most 5.1 ns | 3.461 ns |
| partition clock pins | 0.041 ns apart | within 0.05 ns | 0.036 ns apart |
| column and band (scripts) | 30.6%, 52.9% | at most 50% and 70% | 30.3%, 53.2% |
| wire length | 2.293 m | | 2.439 m |

**Release 1.2 is commit 682f137.** It recovers the top's area and repairs the reset crossings.
`make signoff` from a fresh clone with an empty build folder (run clean-07, `runs/clean-07.rst`)
built both levels, gave SIGNOFF PASS for the partition, and passed every check of the top but
`record`, which compared the new layout with run top-19's figures (2.6% less wire, three more
excepted endpoints); every own script, the scan shift through every chain and the four-state
simulation passed. `signoff run --record` then wrote the layout's figures, commit 682f137 holds
them, and `signoff run --release` passed at both levels on that commit, `record` included; `make
handoff` in the same clone passed its read-back. The area recovery was planned from a count of
release 1.1's final netlist by unit and by the step that added each cell (run top-11): ABC's own
Liberty script in the top's synthesis, the canceller's residual as one carry-save sum of Booth
partial products with a decoded quantizer, one comparator a peak lane, fewer pipeline and step
registers, and the second multiplier operands as registers (run top-19, `runs/top-19.rst`). The
reset crossing repair (review case R19): the APB bridge reads the pclk core-reset flag through one
flop of its own, the hub's read data and error flag have no reset, and the clk_div2 divider reads a
registered copy of the core reset. In release 1.2's layout the clk_div4 divider flop still takes the
asynchronous fall of the core reset at the next clk_core edge; a fall inside its setup window can
leave it metastable and give a runt on clk_div4 and `rpt_clk`. The present layouts mend that.

**Release 1.0 is commit dc13dbb.** `make signoff` from a fresh clone of that commit gave SIGNOFF
PASS at both levels, `record` included, with every own script passing; `make handoff` in the same
clone wrote every view and passed its read-back, and `signoff run --release` passed at both levels
(run clean-05, `runs/clean-05.rst`). Its layouts equal those of run clean-04, and its documents
describe them.

**Release 1.1 is commit b4d4bfc**, which adds to the ECO's closing rounds a trim of the partition
clock pins on their extraction (run top-10): the pins land 0.022 ns apart in place of 0.135 ns,
within the plan's 0.05 ns. `make signoff` from a fresh clone of that commit (run clean-06, 200
minutes) gave SIGNOFF PASS at both levels, `record` included, with every own script passing, and
rebuilt run top-10's top byte for byte; `make handoff` passed its read-back and `signoff run
--release` passed at both levels (`runs/clean-06.rst`). The figures of releases 1.0 and 1.1 are in
their run records and in the README at their commits.

The signed layout of run top-09 came from scripts before commit 62b4ac9 and missed the clk_core
domain skew (0.878 ns); it is superseded.

## Targets and measured results

Figures of the top are from the layout of run clean-11 (commit 835b4b2's flow). Those of the
partition are from run part-08, which runs clean-03 to clean-06 rebuilt exactly; run clean-07
rebuilt it with every recorded figure within the record's 2%, run clean-09 rebuilt run clean-07's
partition byte for byte, and the partition of runs clean-10 and clean-11 gives SIGNOFF PASS with
`record` (the same figures). "sign-off" marks a figure of the sign-off
command's run, "scripts" one of `make signoff-scripts` on the same layout.

| target | specification | measured | run |
|---|---|---|---|
| clock, partition | 115.2 MHz, every mode and corner, 5% OCV | setup +1.211 ns, hold +0.054 ns; SIGNOFF PASS (also `--release`) | part-08, clean-07, clean-11 |
| clock, top | the same | setup +0.549 ns, hold +0.082 ns; SIGNOFF PASS with `record` (sign-off), also `--release` | clean-11 |
| crossing skew | 0.5 ns at every synchronous crossing, positive slack at both corners | at most 0.293 ns slow, 0.157 ns fast; every slack positive, at least +1.942 ns setup and +0.211 ns hold (scripts) | clean-11 |
| domain skew | 0.6 ns | clk_core 0.435 ns slow, 0.471 ns in shift mode, 0.231 ns fast; clk_div2 0.198 ns; clk_div4 0.169 ns; pclk 0.026 ns (scripts) | clean-11 |
| insertion delay | 5.1 ns | 3.461 ns slow, 1.522 ns fast (scripts) | clean-11 |
| partition clock pins | matched within 0.05 ns (latency plan) | 1.962 to 1.998 ns, 0.036 ns apart (slow, extraction at maximum RC, last closing round) | clean-11 |
| port skew | 0.5 ns at port registers | 0.123 ns in functional mode, 0.196 ns in shift mode (sign-off) | clean-11 |
| throughput | 533.34 cycles a block, 512-cycle pass, no drops | 533.33, 512, 0 | bench `test=workload` (sign-off) |
| outline, top | rectangle of about 2.5:1 | 1,572.48 x 3,931.20 um, 2.50:1 (scripts) | clean-11 |
| die area | partition at most 1,251,000 um2, top at most 6,200,000 um2 | 1,249,055 um2 and 6,181,733 um2 (sign-off) | part-08, clean-11 |
| column and band | about 43% and 62% | 30.3% and 53.2% (scripts) | clean-11 |
| partition utilization | 52% | 51.8% (cell area 301,334 um2 over 582,068 um2 free) | part-08 |
| partition clock tree | 1.3 ns plus or minus 0.1 ns from its pin | mean 1.345 ns (slow), skew 0.230 ns | part-08 |
| channels between partitions | 30 um at most | 20.16 um | clean-11 |
| stricter antenna deck (closing notes) | no mark above 220, aim 200 | partition: no mark; top: PASS, four marks of 200.4 to 200.5 from Metal4 up stand (`scripts/strict_antenna.py`) | partition of commit fa74a8b, clean-11 |
| static IR drop | 1.5% per level | partition 0.029%, top 0.043% (0.52 mV) (sign-off) | part-08, clean-11 |
| DRC, LVS | clean, no waiver | clean at both levels (sign-off) | clean-11 |
| cells as placed | about 17,000 a partition and 13,000 at the top | 14,621 a partition; 23,221 at the top, cell area 379,736 um2 (release 1.2 targets 26,000 and 380,000 um2) | part-08, clean-11 |
| power (workload, typical) | | partition 8.16 mW, top 39.7 mW with the partitions' SRAMs | part-08, clean-11 |

The five worst setup paths of the partition at the slow corner, and what limits them, are in
`runs/part-08.rst`; the top's worst paths are in `runs/clean-11.rst`.

## What is closed and what is open

Closed:

- Specification, interface, integration notes and design review (`doc/`), with the floorplan,
  power and size sections and review cases R10 to R13 (all closed by runs top-08 and top-09).
- Full-size RTL at `TREE_WIDTH` 32, with every register on a clock crossing found by the
  specification's queries (the `xing_` prefix or a synchronizer instance); the crossing report fails
  on any other, and was seen to fail on the top-05 netlist. The self-checking bench passes at both
  levels.
- Releases 1.0 (commit dc13dbb, run clean-05), 1.1 (commit b4d4bfc, run clean-06) and 1.2 (commit
  682f137, run clean-07): each a clean `make signoff` and `make handoff` from a fresh clone, every
  own script and the read-back passing, and `signoff run --release` passing at both levels with
  `record` (release 1.2's `make signoff` failed only the top's `record` before its figures were
  recorded). Release 1.1 adds the partition clock pin trim,
  release 1.2 the top's area recovery and the reset crossing repair.
- The partition from RTL to GDS, ECO with a diode beside every driven SRAM input, views, SIGNOFF
  PASS with recorded figures (run part-08, rebuilt exactly by runs clean-03 to clean-05) and its
  release bars (runs top-09 and clean-05).
- The top at 2.50:1: column and peak band, per-slice placement of the lanes, a global route with
  no overflow (runs top-07, top-08), the clock tree on placement estimates fitted to the routed
  layout (`flow/corr_top/clock_rc.tcl`, `scripts/fit_clock_rc.tcl`), and the ECO in five rounds: one on placement estimates
  with hold repair and diodes beside the source's antenna violations, then four closing rounds on an extraction at sign-off's maximum RC in a
  one-corner session (`flow/corr_top/closing.tcl`), where the partition clock pins are also
  trimmed on the extraction (run top-10: 0.022 ns apart). From a fresh clone (run clean-04): every
  check of the sign-off command but `record`, and every own script, pass. On run top-10 the top
  gives SIGNOFF PASS with `record`; crossing skew and domain skew are met with margin (0.239 ns and
  0.409 ns at the slow corner).
- The layout-target script (ratio, die area, column and band utilization) and the floorplan check
  (pin spacing) pass on the clean top; each was seen to fail on a bad input.
- Release 1.2 work: the cell accounting of release 1.1 (run top-11); flat timing at sign-off's
  extraction corners, which reads the canceller path as sign-off does (run top-12); the flow's
  13.5% IR report on the top traced to its default activity and estimated layer resistances (run
  top-12, specification's power section); the RTL levers with their unit benches
  (`scripts/unit_benches.sh`, in CI) and cycle-by-cycle comparisons against the previous RTL; the
  step 2 contract and the quantizer proved against the released expressions
  (`scripts/prove_step2.sh`); review cases R14 to R18 with their tests.
- The reset crossing repair (review case R19): the reset benches (`scripts/reset_benches.sh`, in
  CI), which fail on the RTL before the repair, and the reset receivers report of the flat timing
  (`scripts/reset_receivers.tcl`), which failed on that RTL's placement and passes on release 1.2.
- The clock divider mend (review case R19, specification's Resets section): both dividers hold on
  the registered core reset. `clock_gen_tb`'s pair of falls 50 ps before and after a clk_core edge
  fails on the RTL before the mend and passes on it; the reset receivers report expects
  `u_clkgen.hold_n` alone, fails on release 1.2's routed top and passes on the present one. Its
  layouts (run clean-09, then run clean-11) are signed off with recorded figures, with the cell
  area under the release 1.2 target by the ECO's bounded area recovery in round 4.
- The antenna fault that the stricter deck found on the top of run clean-09: wire9549
  (`sg13g2_buf_4`, net `u_peak.u_lane3.dump_data[31]`) at a cumulative ratio of 463 from Metal3
  up. A repair buffer placed after the diodes took the partition's net away from its diode, the ECO
  gave diodes only to cells new in its own round, and the partition abstract gave the output pin
  its driver's diffusion, which joins the pin only through Metal4. The flow now puts the diodes in
  after the pre-route repairs and checks every partition pin and load in each ECO round, each
  diode naming the pins it serves, and the abstract leaves that diffusion out (`doc/integration.rst`,
  Antenna areas at the ports). The deck is an own check (`scripts/strict_antenna.py`, `make
  strict-antenna-corr_part`, `make strict-antenna-corr_top`, both in `make signoff`), seen to fail
  on clean-09's top. The top of run clean-11 passes it with four marks of 200.4 to 200.5 that
  stand.
- The shift-mode clk_core domain skew, 0.5999 ns on clean-09 and 0.680 ns on clean-10, is 0.471 ns
  on clean-11. Two buffer stages ahead of each scan-bypass delay cell bring the divided trees'
  shift-mode arrival to within 0.03 ns of their functional one, and the partition clock pins land
  at 1.962 to 1.998 ns.
- The specification's and interface's rules on sample spacing, the first sample of a dwell,
  register update latencies, the first dump word, transfers around either reset, and stopped clocks
  in reset.

Open:

- The reset benches model a flop that resolves a fall late by holding it for one edge; Icarus has
  no delays, so their sweep without such holds passes on the RTL before the repair as well.
- `canceller_products` against its contract is undecided after 20 minutes in
  `scripts/prove_step2.sh` (which therefore fails); its unit bench checks 22.7 million operand sets,
  every corner combination among them.
- The peak unit bench's run with dumps back to back, which no partition can send, fails on both the
  released and the present lane and stays listed as a miss (`tb/README.rst`).

## Build and test

The project needs the machine's `signoff` command (the project's sign-off), OpenROAD-flow-scripts
with the IHP SG13G2 platform, Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout
and Python 3 with NumPy.

| command | what it does |
|---|---|
| `make ci` | the landing checks (`scripts/ci.sh`): model self-tests, unit benches, reset benches, case regeneration, sign-off of lock, design, bench, coverage and mutants at both levels, partition placement with its checks, early sign-off of both levels, floorplan check |
| `scripts/unit_benches.sh` | unit benches of the canceller's products, quantizer and canceller and of the peak unit, with the listed miss |
| `scripts/reset_benches.sh` | reset crossing benches of the APB bridge and the clock generation in Icarus |
| `scripts/prove_step2.sh` | formal comparisons of the canceller's step 2 and quantizer with the released expressions (about 20 minutes; fails while one proof is undecided) |
| `scripts/unit_synth.sh MODULE` | cells and area of one unit on the slow Liberty, with the top's ABC script or the flow's area script (`MAPPING=area`) |
| `scripts/cell_accounting.py NETLIST LIBERTY` | cells and area of a placed top netlist by unit and by the step that added them |
| `python3 model/gen_cases.py` | regenerate `tests/cases/` |
| `make layouts` | both levels from RTL to GDS, ECOs and partition views included |
| `make signoff` | `make layouts`, then the sign-off command on each level and the own scripts |
| `make handoff` | hand-off views of both levels in `build/handoff/` and their read-back in a fresh timer (`doc/integration.rst`) |
| `make signoff-scripts` | flat timing, crossing report, skew and insertion delay, reset receivers, layout targets |
| `scripts/fourstate.sh` | four-state reset simulation in Icarus |
| `scripts/scan_shift.py LEVEL NETLIST` | scan shift simulation through every chain |
| `make strict-antenna-corr_part`, `make strict-antenna-corr_top` | the stricter antenna deck on each level's final GDS (`scripts/strict_antenna.py`: the kit's deck edited at run time, marks named by cell, a metal mark up to 220 stands), also run by `make signoff` |
| `make part-antenna-lef` | the partition abstract that the top reads and that is handed off: pin antenna areas, TopMetal1 open between the supply straps |
| `scripts/congestion_map.py` | a congestion picture from the top's global-route guides |
| `scripts/fit_clock_rc.tcl` | the fit of the top's clock wire values (`flow/corr_top/clock_rc.tcl`) on a routed top and its sign-off extraction (ODB, SDC, SPEF, LIBS, LAYER_PARASITICS, PLATFORM_DIR by environment) |

The ECO and view stages are file targets, redone only when their source layout is newer, so
`make handoff` after `make signoff` reuses the layouts.

The test command is `make ci`. `build/` may be a link to a cache folder; every result is rebuilt
from committed files.
