# Cartagena-CORR

Cartagena-CORR is the transmitter-identification correlator of an airborne survey payload for a
single-frequency broadcast network, in IHP SG13G2 at 115.2 MHz. It cancels the host signal from
the received baseband with an adaptive complex gain, and four hardened correlator partitions
(`corr_part`) correlate the 4-bit residual against the 8,191-chip Gold sequences of four
transmitters, 512 delays in two Doppler bins each. A peak unit keeps the four strongest delays of
each dump and reports them on a 32-bit bus with a forwarded clock. The top (`corr_top`) holds the
canceller, the peak unit, the APB3 bridge and the clock and reset generation.

![routed top](runs/images/top-09_routed.png)

The routed top (run top-09), 1,572.48 x 3,931.20 um (2.50:1): the four partitions stacked on the
east side (drawn as outlines), the west column with the APB bridge, register hub, input stage,
canceller and clock generation and the buses to each partition's west pins, and the peak band
under `u_part3` with lanes 0 and 1, the report formatter and lanes 2 and 3. The placed picture is
`runs/images/top-08_placed.png`.

**State: both levels give SIGNOFF PASS; release 1.0 is not declared.** The partition (run part-08)
and the top on its 2.50:1 outline (run top-09, flow of commit 2e0364a, figures recorded in
`runs/signoff.csv` by commit bf91413) pass every check of the sign-off command, and both pass its
release bars (`signoff run --release`). Two things keep the release back:

- the skew within the clk_core domain is 0.878 ns at the slow corner against 0.6 ns (one hub
  register clocked at 3.878 ns); the project's flat clock-skew script fails on it, and the
  sign-off command does not measure it;
- the signed top is not what the committed flow rebuilds. Its placement and clock tree came from
  the scripts of an earlier commit (see `runs/top-09.rst`). `make signoff` from a fresh clone
  (run clean-02) rebuilt the partition exactly and a top that passes 29 of the sign-off command's
  30 checks (only `record` fails, on figures of another layout), but misses the crossing skew at
  two partition-to-lane crossings (0.543 and 0.518 ns against 0.5 ns) as well as the domain skew.

Every crossing of the signed layout meets its 0.5 ns limit (at most 0.483 ns). Both misses are in
the top's clock tree, which the next step reworks; a release with a requirement missed is not a
release.

## Targets and measured results

Figures of the top are from the layout of run top-09 (commit 2e0364a's flow); those of the
partition from run part-08. "sign-off" marks a figure of the sign-off command's run, "scripts" one
of `make signoff-scripts` on the same layout.

| target | specification | measured | run |
|---|---|---|---|
| clock, partition | 115.2 MHz, every mode and corner, 5% OCV | setup +1.211 ns, hold +0.054 ns; SIGNOFF PASS (also `--release`) | part-08 |
| clock, top | the same | setup +0.151 ns, hold +0.028 ns (sign-off); SIGNOFF PASS (also `--release`) | top-09 |
| crossing skew | 0.5 ns at every synchronous crossing, positive slack at both corners | at most 0.483 ns slow, 0.296 ns fast, all slacks positive (scripts) | top-09 |
| domain skew | 0.6 ns | clk_core 0.878 ns slow (missed), 0.459 ns fast; clk_div2 0.144 ns; clk_div4 0.189 ns (scripts) | top-09 |
| insertion delay | 5.1 ns | 3.878 ns slow, 1.825 ns fast (scripts) | top-09 |
| port skew | 0.5 ns at port registers | clk_core 0.386 ns slow (sign-off) | top-09 |
| throughput | 533.34 cycles a block, 512-cycle pass, no drops | 533.33, 512, 0 | bench `test=workload` (sign-off) |
| outline, top | rectangle of about 2.5:1 | 1,572.48 x 3,931.20 um, 2.50:1 (scripts) | top-09 |
| die area | partition at most 1,251,000 um2, top at most 6,200,000 um2 | 1,249,055 um2 and 6,181,733 um2 (sign-off) | part-08, top-09 |
| column and band | about 43% and 62% | 36.8% and 62.4% (scripts) | top-09 |
| partition utilization | 52% | 51.8% (cell area 301,334 um2 over 582,068 um2 free) | part-08 |
| partition clock tree | 1.3 ns plus or minus 0.1 ns from its pin | mean 1.345 ns (slow), skew 0.230 ns | part-08 |
| channels between partitions | 30 um at most | 20.16 um | top-09 |
| stricter antenna deck (closing notes) | no mark above 220, aim 200 | partition: no mark; top: 18 items at 200.2, none above 220 | part-08, top-09 |
| static IR drop | 1.5% per level | partition 0.029%, top 0.042% (sign-off) | part-08, top-09 |
| DRC, LVS | clean, no waiver | clean at both levels (sign-off) | part-08, top-09 |
| cells as placed | about 17,000 a partition and 13,000 at the top | 14,621 a partition; 31,407 at the top (2,576 sequential), cell area 451,550 um2 | part-08, top-09 |
| power (workload, typical) | | partition 8.16 mW, top 39.5 mW with the partitions' SRAMs | part-08, top-09 |

The five worst setup paths of each level at the slow corner, and what limits them, are in
`runs/top-09.rst` and `runs/part-08.rst`.

## What is closed and what is open

Closed:

- Specification, interface, integration notes and design review (`doc/`), with the floorplan,
  power and size sections and review cases R10 to R13 (all closed by runs top-08 and top-09).
- Full-size RTL at `TREE_WIDTH` 32, with every register on a clock crossing found by the
  specification's queries (the `xing_` prefix or a synchronizer instance); the crossing report fails
  on any other, and was seen to fail on the top-05 netlist. The self-checking bench passes at both
  levels.
- The partition from RTL to GDS, ECO with a diode beside every driven SRAM input, views, SIGNOFF
  PASS with recorded figures (run part-08) and its release bars (`signoff run --release`, in
  `runs/top-09.rst`).
- The top at 2.50:1: column and peak band, per-slice placement of the lanes, the clock tree, a
  global route with no overflow (runs top-07, top-08), and the ECO in five rounds: one on
  placement estimates with hold repair, then four closing rounds on an extraction at sign-off's
  maximum RC in a one-corner session (`flow/corr_top/closing.tcl`), which took the canceller's
  path from -0.700 ns to +0.151 ns at sign-off. SIGNOFF PASS with recorded figures and the
  release bars (run top-09).
- The layout-target script (ratio, die area, column and band utilization) and the floorplan check
  (pin spacing) pass on the signed top; each was seen to fail on a bad input.

Open:

- clk_core domain skew 0.878 ns against 0.6 ns (run top-09): `u_hub.reg_valid[2]`, placed beside
  `u_part2` and fed at the end of three trunk repeaters, is clocked at 3.878 ns, and the input
  stage's host-sample registers at 3.636 ns, against an SRAM clock pin of `u_part0` at 3.000 ns.
  Moving late leaves to earlier taps by ECO, judged on placement estimates, made them later
  (run top-09, trial 1); the fix belongs in the tree script. Release 1.0 waits for it.
- The clk_div4 lane registers land at 3.45 to 3.58 ns, above the plan's band of 3.2 plus or minus
  0.2 ns; the specification gives the bands reached and the margins they leave.
- Stricter antenna deck on the top: 18 items at 200.2, under the 220 that the closing notes allow
  but over the kit's 200.
- The committed flow does not rebuild the signed top: a clean `make signoff` (run clean-02, in two
  passes with the clone updated between them) gave a top with the crossing skew missed at
  `u_part0` to lane 0 (0.543 ns) and `u_part2` to lane 2 (0.518 ns), domain skew 0.733 ns, one
  flat-timing hold miss of 0.011 ns in shift mode at the fast corner, and sign-off's `record`
  failing. `make handoff` was run only on the main build of run top-09.
- The top is over its planned cell count; the savings named in `runs/trial_synthesis.rst` are not
  taken.
- One canceller register (`u_canceller.lms_i[27]`) rests in the `rtl` check on 20,000 random
  cycles, not a proof.

## Build and test

The project needs the machine's `signoff` command (the project's sign-off), OpenROAD-flow-scripts
with the IHP SG13G2 platform, Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout
and Python 3 with NumPy.

| command | what it does |
|---|---|
| `make ci` | the landing checks (`scripts/ci.sh`): model self-tests, case regeneration, sign-off of lock, design, bench, coverage and mutants at both levels, partition placement with its checks, early sign-off of both levels, floorplan check |
| `python3 model/gen_cases.py` | regenerate `tests/cases/` |
| `make layouts` | both levels from RTL to GDS, ECOs and partition views included |
| `make signoff` | `make layouts`, then the sign-off command on each level and the own scripts |
| `make handoff` | hand-off views of both levels in `build/handoff/` and their read-back in a fresh timer (`doc/integration.rst`) |
| `make signoff-scripts` | flat timing, crossing report, skew and insertion delay, layout targets |
| `scripts/fourstate.sh` | four-state reset simulation in Icarus |
| `scripts/scan_shift.py LEVEL NETLIST` | scan shift simulation through every chain |
| `make part-antenna-lef` | the partition abstract that the top reads and that is handed off: pin antenna areas, TopMetal1 open between the supply straps |
| `scripts/congestion_map.py` | a congestion picture from the top's global-route guides |

The ECO and view stages are file targets, redone only when their source layout is newer, so
`make handoff` after `make signoff` reuses the layouts.

The test command is `make ci`. `build/` may be a link to a cache folder; every result is rebuilt
from committed files.
