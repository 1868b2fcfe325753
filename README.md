# Cartagena-CORR

Cartagena-CORR is the transmitter-identification correlator of an airborne survey payload for a
single-frequency broadcast network, in IHP SG13G2 at 115.2 MHz. It cancels the host signal from
the received baseband with an adaptive complex gain, and four hardened correlator partitions
(`corr_part`) correlate the 4-bit residual against the 8,191-chip Gold sequences of four
transmitters, 512 delays in two Doppler bins each. A peak unit keeps the four strongest delays of
each dump and reports them on a 32-bit bus with a forwarded clock. The top (`corr_top`) holds the
canceller, the peak unit, the APB3 bridge and the clock and reset generation.

![placed top](runs/images/top-08_placed.png)

The placed top (run top-08), 1,572.48 x 3,931.20 um (2.50:1): the four partitions stacked on the
east side, the west column with the APB bridge, register hub, input stage, canceller and clock
generation, and the peak band under `u_part3` with lanes 0 and 1, the report formatter and lanes
2 and 3.

**State: the partition is signed off, the top is not.** The partition (run part-08, commit
4579a5d's RTL with the scripts of commit 62b7d48) gives SIGNOFF PASS with its figures recorded in
`runs/signoff.csv`, and the stricter antenna deck marks nothing in its GDS. The top was redrawn to
2.50:1 (1,572.48 x 3,931.20 um, 6.18 mm2) after four trial outlines (run top-07); its global route
ends with no overflow and it routes clean (run top-08), but it has not yet passed the sign-off
command: after the first ECO round only `slack` (the canceller's residual path, -0.70 ns) and
`electrical` (four pins over their slew limit) failed. A second ECO round on the first round's
extraction is in the committed flow, and `make signoff` has not been run from a clean checkout on
this floorplan. The last signed top is
run top-05 on the old 2.21:1 outline (commit 2132aa8, run clean-01), which no longer matches the
committed scripts. Figures below name their run; those of the top marked top-05 are from that
earlier layout.

## Targets and measured results

| target | specification | measured | run |
|---|---|---|---|
| clock, partition | 115.2 MHz, every mode and corner, 5% OCV | setup +1.211 ns, hold +0.054 ns; SIGNOFF PASS | part-08 |
| clock, top | the same | first ECO round: setup -0.700 ns (canceller, 7 endpoints), hold +0.027 ns; not signed off. Old outline: +0.760 ns, +0.053 ns | top-08, top-05 |
| crossing skew | 0.5 ns at every synchronous crossing, positive slack at both corners | at most 0.488 ns, all slacks positive | top-08 (first ECO round), `make signoff-scripts` |
| domain skew | 0.6 ns | clk_core 0.875 ns (one hub register at 3.87 ns): missed | top-08 (first ECO round) |
| insertion delay | 5.1 ns | 3.872 ns slow, 1.824 ns fast | top-08 (first ECO round) |
| column and band | about 43% and 62% | 36.7% and 62.4% | top-08 (first ECO round), layout targets |
| throughput | 533.34 cycles a block, 512-cycle pass, no drops | 533.33, 512, 0 | bench `test=workload` (part-08 sign-off) |
| outline, top | rectangle of about 2.5:1 | 1,572.48 x 3,931.20 um, 2.50:1 | top-08 (as set in the flow) |
| die area | partition at most 1,251,000 um2, top at most 6,200,000 um2 | 1,249,055 um2 and 6,181,733 um2 | part-08, top-08 |
| partition utilization | 52% | 51.8% (cell area 301,334 um2 over 582,068 um2 free) | part-08 |
| partition clock tree | 1.3 ns plus or minus 0.1 ns from its pin | mean 1.345 ns (slow), skew 0.230 ns | part-08 |
| channels between partitions | 30 um at most | 20.16 um | top-08 |
| stricter antenna deck (closing notes) | no mark above 220, aim 200 | partition: no mark; top: 18 items at 200.2, none above (top-05: 570) | part-08, top-08 (first ECO round) |
| static IR drop | 1.5% per level | partition 0.029%; top 0.103% on top-05 | part-08, top-05 |
| DRC, LVS | clean, no waiver | partition clean; top clean after the first ECO round | part-08, top-08 |
| cells as placed | about 17,000 a partition and 13,000 at the top | 14,621 a partition (11,652 logic, 2,786 registers) | part-08 |
| power (workload) | | partition 8.16 mW | part-08 |

## What is closed and what is open

Closed:

- Specification, interface, integration notes and design review (`doc/`), with the new floorplan,
  power and size sections and review cases R10 to R13; reference model and generated cases.
- Full-size RTL at `TREE_WIDTH` 32, with every register on a clock crossing found by the
  specification's queries (the `xing_` prefix or a synchronizer instance); the crossing report fails
  on any other, and was seen to fail on the top-05 netlist. The self-checking bench passes at both
  levels.
- The partition from RTL to GDS, ECO with a diode beside every driven SRAM input, views, SIGNOFF
  PASS with recorded figures (run part-08).
- The top's floorplan at 2.50:1 with its column and peak band, per-slice placement of the lanes,
  the clock tree built to the latency plan, and a global route with no overflow (runs top-07 and
  top-08); the layout-target script checks the ratio, die area and the utilization of column and
  band, and the floorplan check tests pin spacing (each seen to fail on a bad input).
- `make handoff`: SPEF at maximum, nominal and minimum RC, stand-alone SDC per level and mode,
  the partition abstract with pin antenna areas, and a read-back of the top in a fresh timer (run
  on the top-05 layouts; see `doc/integration.rst`).

Open:

- The top on the 2.50:1 outline is not signed off (run top-08). The second ECO round, now part of
  `make layouts`, had not finished: its detailed route was at 89 violations, in a guide-tile
  iteration on one thread for over 20 minutes, when the session ended. `make signoff` from a clean
  checkout, the release runs (`signoff run --release`) and the hand-off of the new layouts follow
  it. `signoff/pending` is empty, so the sign-off command reports the top's misses as failures.
- The top's clk_core domain skew (0.875 ns) misses the 0.6 ns limit, and the clk_div4 lane registers
  land at 3.45 to 3.58 ns, above the plan's band of 3.2 plus or minus 0.2 ns (`runs/top-08.rst`).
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

The ECO and view stages are plain targets, so `make layouts`, `make signoff` and `make handoff`
run them again each time.

The test command is `make ci`. `build/` may be a link to a cache folder; every result is rebuilt
from committed files.
