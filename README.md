# Cartagena-CORR

Cartagena-CORR is the transmitter-identification correlator of an airborne survey payload for a
single-frequency broadcast network, in IHP SG13G2 at 115.2 MHz. It cancels the host signal from
the received baseband with an adaptive complex gain, and four hardened correlator partitions
(`corr_part`) correlate the 4-bit residual against the 8,191-chip Gold sequences of four
transmitters, 512 delays in two Doppler bins each. A peak unit keeps the four strongest delays of
each dump and reports them on a 32-bit bus with a forwarded clock. The top (`corr_top`) holds the
canceller, the peak unit, the APB3 bridge and the clock and reset generation.

![routed partition](runs/images/part-04_routed.png)

A routed partition (run part-04): four accumulator SRAMs in the corners, the code SRAM at the east
end of the logic channel, every pin on the west edge. The routed top is in
`runs/images/top-05_routed.png` (run top-05).

**State: both levels are signed off (SIGNOFF PASS).** `make signoff` on a fresh clone of commit
2132aa8 with an empty build folder (run clean-01) rebuilt both levels and gave SIGNOFF PASS for
`corr_part` and `corr_top`, with every own script passing. The figures below come from that
commit's layouts, which equal those of runs part-07 (partition) and top-05 (top); records in
`runs/`. Later commits change documents, run records and the hand-off target, and add the
`part-antenna-lef` target, which the default flow does not use.

## Targets and measured results

| target | specification | measured | run |
|---|---|---|---|
| clock, partition | 115.2 MHz, every mode and corner, 5% OCV | setup +1.214 ns, hold +0.041 ns; SIGNOFF PASS | part-07, `signoff run signoff/corr_part.toml` |
| clock, top | the same | setup +0.760 ns, hold +0.053 ns; SIGNOFF PASS | top-05 (recorded), clean-01 (`make signoff`) |
| flat timing, whole hierarchy | every mode and corner | setup +0.610 ns (func, slow), hold +0.060 ns (fast) | top-05, `make signoff-scripts` |
| throughput | 533.34 cycles a block, 512-cycle pass, no drops | 533.33, 512, 0 | bench `test=workload` |
| partition utilization | 52% | 51.6% | part-07 |
| partition clock tree | 1.3 ns plus or minus 0.1 ns from its pin | 1.233 to 1.377 ns (slow), skew 0.166 ns | part-06, part-07 |
| top trunk to partition pins | 1.9 ns, matched within 0.05 ns | 1.993 to 2.036 ns (slow, routed) | top-05 |
| top registers | 3.2 ns plus or minus 0.25 (crossings 0.2) | 3.17 to 3.59 ns (slow, routed); some clk_core crossing and hub registers up to 3.54 ns, clk_div2 crossing registers up to 3.43 ns, four scan boundary registers at 3.58 to 3.59 ns | top-05 |
| insertion delay | 5.1 ns | 3.591 ns slow, 1.728 ns fast, every flop and SRAM, flat | top-05, `make signoff-scripts` |
| crossing skew | 0.5 ns at every synchronous crossing, positive slack at both corners | at most 0.219 ns, all slacks positive | top-05, `make signoff-scripts` |
| domain skew | 0.6 ns | at most 0.443 ns in func, 0.515 ns in shift (clk_core, slow) | top-05, `make signoff-scripts` |
| channels between partitions | 30 um at most | 20.16 um | top-05 |
| static IR drop | 1.5% per level | partition 0.028%, top 0.103%, each fed at its own pins | part-07, top-05 |
| DRC, LVS | clean, no waiver | clean at both levels | part-07, top-05 |
| cells | about 17,000 a partition and 13,000 at the top | 14,448 a partition, 31,529 at the top as placed (25,549 logic cells, 2,540 registers) | part-07, top-05 |
| power (workload) | | partition 8.15 mW, top 38.7 mW with its four partitions | part-07, top-05 |

The top is about 2.4 times its planned cell count (`runs/trial_synthesis.rst`), which made its
west column 230 um wide against the planned 200 um.

## What is closed and what is open

Closed:

- Specification, interface, integration notes and design review (`doc/`); reference model and
  generated cases (`model/`, `tests/cases/`).
- Full-size RTL of every unit at `TREE_WIDTH` 32. The self-checking bench (11 runs) passes at both
  levels, bit-exactly against the model; line and branch coverage 99.5% and 98.3%; mutants pass at
  both levels, with the survivors listed in `tb/README.rst`.
- The partition from RTL to GDS with scan, its own clock tree, the ECO stage and its views; its
  whole sign-off run gives SIGNOFF PASS with recorded figures (`runs/signoff.csv`). A second run
  from an empty build folder in a fresh clone gave the same netlist, DEF, LEF and Liberty views
  and the same GDS geometry, and SIGNOFF PASS.
- The top from RTL to GDS by `make` (synthesis, scan with boundary registers, its own clock tree,
  routing, one ECO round, GDS), with every sign-off check passing and its figures recorded
  (`signoff/pending` is empty).
- The own scripts (`make signoff-scripts`, scan shift simulation, four-state simulation) pass on
  the final layouts.
- `make signoff` from a clean checkout (run clean-01, 85 minutes on 8 threads): both levels
  SIGNOFF PASS, flat timing in both modes at both corners, crossing report, skew and insertion
  delay, layout targets, four-state and scan shift simulations all passing.
- `make handoff` wrote GDS, LEF, Liberty (three corners), netlist, SPEF and SDC of both levels and
  the crossing report at both corners (also in `runs/crossings/`).
- Early sign-off of both levels' constraints and the placement checks run in CI.
- RTL freeze at commit 6fcc8be, with one later change: the top's scan boundary registers
  (commit 451260b), for the reason given in the specification's RTL freeze section.

Open:

- The top's clock tree misses parts of the plan's latency bands (see the table above and
  `runs/top-05.rst`); the crossing and domain skew targets are met in flat timing.
- The top is over its planned cell count; the savings named in `runs/trial_synthesis.rst` are not
  taken.
- One canceller register (`u_canceller.lms_i[27]`) rests in the `rtl` check on 20,000 random
  cycles, not a proof.
- The stricter antenna deck of the closing notes marks the gate behind `u_part1`'s `res_q[2]` input
  at a cumulative ratio of 570 at Metal4 (limit 200) in the signed top: the top's route joins that
  pin's diode only through a Metal5 jumper, and the router's antenna check could not see the
  partition's gate, whose abstract has no gate area. The sign-off command's antenna and drc checks
  pass. With the gate areas in a copy of the abstract (`make part-antenna-lef`), the top's router
  repaired it to 203.9, every mark within the 220 that the notes allow, and a whole sign-off run
  of that layout passed 30 checks, failing only `record` against top-05's figures (run top-06).
  It is not adopted: that needs the flow change, a recorded run and a clean `make signoff` of its
  own (`runs/top-05.rst`, `runs/top-06.rst`).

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
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels and the crossing report in `build/handoff/` |
| `make signoff-scripts` | flat timing, crossing report, skew and insertion delay, layout targets |
| `scripts/fourstate.sh` | four-state reset simulation in Icarus |
| `scripts/scan_shift.py LEVEL NETLIST` | scan shift simulation through every chain |
| `make part-antenna-lef` | a copy of the partition's abstract with its pins' gate and diffusion areas (run top-06; not yet read by the default flow) |

The ECO and view stages are plain targets, so `make layouts`, `make signoff` and `make handoff`
run them again each time; a rerun gives the same netlists and DEF files (run clean-01).

The test command is `make ci`. `build/` may be a link to a cache folder; every result is rebuilt
from committed files.
