# Cartagena-CORR

Cartagena-CORR is the transmitter-identification correlator of an airborne survey payload for a
single-frequency broadcast network, in IHP SG13G2 at 115.2 MHz. It cancels the host signal from
the received baseband with an adaptive complex gain, and four hardened correlator partitions
(`corr_part`) correlate the 4-bit residual against the 8,191-chip Gold sequences of four
transmitters, 512 delays in two Doppler bins each. A peak unit keeps the four strongest delays of
each dump and reports them on a 32-bit bus with a forwarded clock. The top (`corr_top`) holds the
canceller, the peak unit, the APB3 bridge and the clock and reset generation.

![routed top](runs/images/clean-07_routed.png)

The routed top of release 1.2 (run clean-07), 1,572.48 x 3,931.20 um (2.50:1): the four partitions
stacked on the east side (drawn as outlines), the west column with the APB bridge, register hub,
input stage, canceller and clock generation and the buses to each partition's west pins, and the
peak band along the south edge with the four lanes and the report formatter.

**Release 1.2 is commit 682f137.** It recovers the top's area and repairs the reset crossings.
`make signoff` from a fresh clone with an empty build folder (run clean-07, `runs/clean-07.rst`)
built both levels, gave SIGNOFF PASS for the partition, and passed every check of the top but
`record`, which compared the new layout with run top-19's figures (2.6% less wire, three more
excepted endpoints); every own script, the scan shift through every chain and the four-state
simulation passed. `signoff run --record` then wrote the layout's figures, commit 682f137 holds
them, and `signoff run --release` passed at both levels on that commit, `record` included; `make
handoff` in the same clone passed its read-back. The partition's RTL and flow are release 1.1's,
and its layout was rebuilt in the same clone. The table below compares the top with release 1.1.

| figure (top, sign-off, slow corner) | release 1.1 (run clean-06) | target | release 1.2 (run clean-07) |
|---|---|---|---|
| placed cells, as the sign-off command counts them | 32,546 | at most 26,000 | 22,940 |
| cell area | 450,811 um2 | at most 380,000 um2 | 379,983 um2 |
| setup slack | +0.017 ns with a 0.2 ns offset | at least +0.3 ns, no offset | +0.407 ns, no offset |
| hold slack | +0.057 ns | positive | +0.076 ns |
| workload power, typical | 39.6 mW | measured | 39.4 mW |
| crossing skew (scripts) | 0.239 ns | at most 0.5 ns | 0.242 ns slow, 0.128 ns fast |
| domain skew, clk_core (scripts) | 0.409 ns | at most 0.6 ns | 0.354 ns |
| insertion delay (scripts) | 3.345 ns | at most 5.1 ns | 3.323 ns |
| partition clock pins | 0.022 ns apart | within 0.05 ns | 0.041 ns apart |
| column and band (scripts) | 36.5%, 62.6% | at most 50% and 70% | 30.6%, 52.9% |
| stricter antenna deck | 88 items, at most 207.8 | none above 220, aim 200 | no item |
| wire length | 2.589 m | | 2.293 m |

The area recovery was planned from a count of release 1.1's final netlist by unit and by the step
that added each cell (run top-11). The levers, in this order: ABC's own Liberty script in the top's
synthesis in place of the flow's area script, the canceller's residual as one carry-save sum of
Booth partial products with a decoded quantizer, one comparator a peak lane, pipeline and step
registers that the clk_div2 and clk_div4 periods do not need, and the second multiplier operands as
registers. Every port of the changed units behaves cycle for cycle as before (run top-19 on the
RTL before the reset repair, `runs/top-19.rst`). The reset crossing repair (review case R19): the
APB bridge reads the pclk core-reset flag through one flop of its own, the hub's read data and error
flag have no reset, and the clk_div2 divider reads a registered copy of the core reset. Release
1.2's RTL passed the locked top testbench as it then stood. The RTL after it holds both dividers on
that copy, so that no divider flop decides on the asynchronous fall, and passes the bench's present
locked version, which lets one more full `rpt_clk` high phase begin at either of the first two
clk_core edges after `rst_n` falls; that RTL is laid out but not yet signed off (see Open). The reset benches (`scripts/reset_benches.sh`, in CI) fail on
the RTL before the repair and pass on it. The ECO rounds now put a diode beside each pin that is
over the antenna rule in their source before they route, because a repair after routing stalled
the detailed router in that run, and the first round routes every net again from a new global
route (run clean-08).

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

Figures of the top are from the layout of release 1.2 (run clean-07). Those of the partition are
from run part-08, which runs clean-03 to clean-06 rebuilt exactly; run clean-07 rebuilt it with
every recorded figure within the record's 2%. "sign-off" marks a figure of the sign-off command's
run, "scripts" one of `make signoff-scripts` on the same layout.

| target | specification | measured | run |
|---|---|---|---|
| clock, partition | 115.2 MHz, every mode and corner, 5% OCV | setup +1.211 ns, hold +0.054 ns; SIGNOFF PASS (also `--release`) | part-08, clean-07 |
| clock, top | the same | setup +0.407 ns, hold +0.076 ns; SIGNOFF PASS with `record` (sign-off), also `--release` | clean-07 |
| crossing skew | 0.5 ns at every synchronous crossing, positive slack at both corners | at most 0.242 ns slow, 0.128 ns fast; every slack positive, at least +2.705 ns setup and +0.289 ns hold (scripts) | clean-07 |
| domain skew | 0.6 ns | clk_core 0.354 ns slow, 0.522 ns in shift mode, 0.162 ns fast; clk_div2 0.196 ns; clk_div4 0.191 ns; pclk 0.029 ns (scripts) | clean-07 |
| insertion delay | 5.1 ns | 3.323 ns slow, 1.437 ns fast (scripts) | clean-07 |
| partition clock pins | matched within 0.05 ns (latency plan) | 1.819 to 1.860 ns, 0.041 ns apart (slow, extraction at maximum RC, last closing round) | clean-07 |
| port skew | 0.5 ns at port registers | 0.231 ns (sign-off) | clean-07 |
| throughput | 533.34 cycles a block, 512-cycle pass, no drops | 533.33, 512, 0 | bench `test=workload` (sign-off) |
| outline, top | rectangle of about 2.5:1 | 1,572.48 x 3,931.20 um, 2.50:1 (scripts) | clean-07 |
| die area | partition at most 1,251,000 um2, top at most 6,200,000 um2 | 1,249,055 um2 and 6,181,733 um2 (sign-off) | part-08, clean-07 |
| column and band | about 43% and 62% | 30.6% and 52.9% (scripts) | clean-07 |
| partition utilization | 52% | 51.8% (cell area 301,334 um2 over 582,068 um2 free) | part-08 |
| partition clock tree | 1.3 ns plus or minus 0.1 ns from its pin | mean 1.345 ns (slow), skew 0.230 ns | part-08 |
| channels between partitions | 30 um at most | 20.16 um | clean-07 |
| stricter antenna deck (closing notes) | no mark above 220, aim 200 | partition: no mark; top: no mark | part-08, clean-07 |
| static IR drop | 1.5% per level | partition 0.029%, top 0.042% (0.5 mV) (sign-off) | part-08, clean-07 |
| DRC, LVS | clean, no waiver | clean at both levels (sign-off) | clean-07 |
| cells as placed | about 17,000 a partition and 13,000 at the top | 14,621 a partition; 22,940 at the top, cell area 379,983 um2 (release 1.2 targets 26,000 and 380,000 um2) | part-08, clean-07 |
| power (workload, typical) | | partition 8.16 mW, top 39.4 mW with the partitions' SRAMs | part-08, clean-07 |

The five worst setup paths of the partition at the slow corner, and what limits them, are in
`runs/part-08.rst`; the top's worst paths are in `runs/clean-07.rst`.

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
- The specification's and interface's rules on sample spacing, the first sample of a dwell,
  register update latencies, the first dump word, transfers around either reset, and stopped clocks
  in reset.

Open:

- The clock divider mend (both dividers on the registered core reset, specification's Resets
  section) is laid out but not signed off (run clean-08, `runs/clean-08.rst`), so the layouts and
  figures of this README remain release 1.2's. In release 1.2's layout the clk_div4 divider flop
  still takes the asynchronous fall of the core reset at the next clk_core edge, and a fall inside
  that flop's setup window can leave it metastable and give a runt on clk_div4 and `rpt_clk`. On the
  new top (commit 2879661, whose first ECO round routes every net again from a new global route,
  after the round's incremental route stalled the detailed router twice) the sign-off command
  passed 28 checks, DRC and LVS among them (setup +0.380 ns, hold +0.088 ns), and failed `record`
  (2.4321 m of wire against release 1.2's recorded 2.2933 m, 212 excepted endpoints against 214) and
  `levels`: the partition's sign-off report predates the change of `rtl/clock_gen.sv`, which the
  partition's bench reads. `signoff run --record` and the partition's new sign-off were not
  completed. The own scripts, the scan shift and the four-state simulation passed, but for the
  top's cell area: 381,977 um2 in 23,118 cells, over the release 1.2 target of 380,000 um2. Its
  partition clock pins lie 0.051 ns apart, over the latency plan's 0.05 ns. The reset receivers
  report on it lists `u_clkgen.hold_n` alone for the core reset.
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
| `make part-antenna-lef` | the partition abstract that the top reads and that is handed off: pin antenna areas, TopMetal1 open between the supply straps |
| `scripts/congestion_map.py` | a congestion picture from the top's global-route guides |
| `scripts/fit_clock_rc.tcl` | the fit of the top's clock wire values (`flow/corr_top/clock_rc.tcl`) on a routed top and its sign-off extraction (ODB, SDC, SPEF, LIBS, LAYER_PARASITICS, PLATFORM_DIR by environment) |

The ECO and view stages are file targets, redone only when their source layout is newer, so
`make handoff` after `make signoff` reuses the layouts.

The test command is `make ci`. `build/` may be a link to a cache folder; every result is rebuilt
from committed files.
