# Ukmerge-BEV

Ukmerge-BEV (`bev_fusion`) is the bird's-eye-view fusion engine of a roadside-unit
controller. Four AXI4-Stream camera ports feed a fixed-latency lift pipeline
(time alignment, homography projection, CORDIC shift-add divides) that merges every
pixel into a 128 x 96 grid held in six 512x64 SRAM banks. At the end of each
fusion epoch the grid is labeled into objects, which leave as 64-bit AXI4-Stream
records. Calibration sits behind AXI4-Lite at half the core clock, and a
neighbour's 144-bit bus passes through in two register stages. The block is one
flat macro on IHP SG13G2 at 115 MHz, hardened with OpenROAD-flow-scripts and the
project's own Tcl hooks.

![Placement of run place-3](runs/place-3.png)

The figures below come from commit `83e9a56` (the bench runs and run place-3,
a CI run on a clean checkout).
The design is not signed off.

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained grid updates in 40,000 cycles | at least 20,000 | 34,348 | bench `test=workload` |
| Lift latency, no contention | at most 24 cycles | 17 | bench `test=workload` |
| Single-bank update rate | 1 per 2 cycles | 3,500 in 7,000 cycles | bench `test=single_bank` |
| Core clock at slow, placed | WNS no worse than -0.44 ns | -0.416 ns (own script, kit Liberty); the flow's report reads -1.08 ns | place-3 |
| Stage balance | every lift stage at least 5.22 ns | shortest 6.20 ns (placed) | place-3 |
| Fanout of lift registers | at most 32 loads | 45 registers above, worst 397 | place-3 |
| Starting utilization | 52% | 52.00% | place-3 |
| Outline | about 1.6:1 | 1.604:1 (2,128 x 1,327 um core) | place-3 |
| Cells | about 33,000 (ceiling 66,000) | 46,926 logic cells, 6,922 flops, CAM_FIFO_DEPTH 4 | place-3 |
| Coverage, lines and branches | 90% | passes | `make mutants` |
| Mutants | 26 of 30, 14 of 20 control | passes, 5 survivors listed below | `make mutants` |
| Static IR drop | 3% per rail | not run | |
| Hold at fast, setup at slow after routing | 0 ns | not run | |

## What is closed and what is open

Closed: the specification (`doc/spec.rst`), ports and registers
(`doc/interface.rst`), the design review table (`doc/design_review.rst`), the
bit-exact reference model and its cases, the full-size RTL, and the
self-checking testbench, whose nine runs pass on the RTL and on the RTL as
Yosys reads it, with coverage and mutants passing. The constraints, the
floorplan, the power grid and placement run in CI.

Open, each with its figure in `signoff/pending`: the fanout of the lift
registers and scan stitching. The placed slack meets its bar by the
project's own check, but the flow's report reads 0.66 ns worse and the gap
is not explained (runs/place-3.rst). Not yet
run: scan stitching, the balanced clock tree, routing, GDS and the whole
sign-off run. The block is flat, so flat timing across a hierarchy does not
apply.

Five mutants survive, and each was read against the RTL. None changes
what the ports show, so no test at the ports can catch it, and each stays
listed as a weakness that the tool's proof did not settle in time: the
memory enable of the equivalence memory stuck at 1 (`u_label`, idle SRAM
pins only); the clock-gate enable `run` of the label unit stuck at 1 (power
only, the registers hold their values anyway); bit 28 of the AXI4-Lite
slave's read-data register stuck at 0 on its hold path, which is always
overwritten when the acknowledge arrives; a constant on the abort path of
the slave's `x_we`, which the next transfer always rewrites; and the first
stage of the synchronizer that clears the core-side crossing registers
(`u_core_srst`) stuck at 1, whose effect the datapath reset masks because it
also blocks new requests.

## Tools

The project needs the installed `signoff` command, which is its sign-off; only
SIGNOFF PASS counts as signed off. It also uses OpenROAD and
OpenROAD-flow-scripts, Yosys with read_slang, Verilator, Python 3 and the IHP
SG13G2 kit with its SRAM macros, all as installed on the build machine.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-check and case comparison, the bench with coverage and mutants, the flow through placement, the own checks against `signoff/pending`, and `signoff run --early` on the placed database |
| `make cases` | regenerate `tests/cases/` from the reference model |
| `make bench` | `signoff run signoff/bev_fusion.toml --only lock,design,bench` |
| `make place` | synthesis, floorplan and placement in `build/flow` |
| `make signoff` | the whole flow and the whole sign-off run (routing is not scripted yet) |

`build/` holds every result and can be a link to a cache folder. The own
checks (`scripts/`) each print PASS or FAIL with their figures, and
`scripts/own_checks.py` holds their misses to `signoff/pending`.
