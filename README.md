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

![Routed layout of run full-1, Metal2 to TopMetal1](runs/full-1.png)

The figures below come from commit `b9907bb` (run place-4 through placement,
run full-1 through routing, GDS and the whole sign-off run). The RTL is
frozen at commit `dfb2519`. The design is not signed off. The first whole
sign-off run of full-1 passed 24 checks and ended SIGNOFF FAIL on rtl, drc,
slack, clocks and electrical, because `signoff/pending` was still empty when
it started. Run again on the same results with each of the five in
`signoff/pending`, it ended SIGNOFF OPEN (25 checks passed, record included; rtl, drc, slack, clocks and electrical open).

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained grid updates in 40,000 cycles | at least 20,000 | 34,348 | bench `test=workload` |
| Lift latency, no contention | at most 24 cycles | 17 | bench `test=workload` |
| Single-bank update rate | 1 per 2 cycles | 3,500 in 7,000 cycles | bench `test=single_bank` |
| Setup at slow, placed | WNS no worse than -0.44 ns | -0.057 ns (own script, kit Liberty) | place-4 |
| Setup at slow, routed | 0 ns | -2.70 ns, 256 endpoints (clock-gate enables) | full-1 sign-off |
| Hold, routed | 0 ns | -1.23 ns at slow, -0.87 ns at fast (scan paths) | full-1 sign-off |
| Stage balance | every lift stage at least 5.22 ns | passes, placed (shortest 5.74 ns) and routed | place-4, full-1 |
| Fanout of lift registers | at most 32 loads | worst 28, placed and routed | place-4, full-1 |
| Starting utilization | 52% | 51.98% | place-4 |
| Outline | about 1.6:1 | 1.602:1 (2,132.16 x 1,330.56 um core) | place-4 |
| Cells | about 33,000 (ceiling 66,000) | 47,380 logic cells, 7,042 flops, CAM_FIFO_DEPTH 4 | place-4 |
| Scan | 8 chains of nearly equal length | 880 or 881 flops each, 2 lockup latches, shift simulated | full-1 |
| Clock tree | fanout 8; SRAMs no later than their registers | fanout 8; bank 3 trails by 0.157 ns after routing | full-1 |
| Routing | Metal2 to Metal5, no violation | 0 router violations, 0 antenna violations | full-1 |
| Kit DRC | no violation | 520 NW.b1 markers along the spine (macro rows 1.44 um apart) | full-1 sign-off |
| Static IR drop | 3% per rail | 0.26% (3.1 mV) | full-1 sign-off |
| Power, bench workload at typical | none given | 66.8 mW, of it 30.5 mW in the clock | full-1 sign-off |
| Coverage, lines and branches | 90% | 97.8% and 95.9% | `make mutants` |
| Mutants | 26 of 30, 14 of 20 control | 27 of 30 and 18 of 20, 5 survivors listed below | `make mutants` |

## What is closed and what is open

Closed: the specification (`doc/spec.rst`), ports and registers
(`doc/interface.rst`), the design review table (`doc/design_review.rst`), the
bit-exact reference model and its cases, the full-size RTL (frozen), and the
self-checking testbench, whose nine runs pass on the RTL, on the RTL as Yosys
reads it and on the final netlist, with coverage and mutants in CI. The flow
runs from RTL to GDS: clock gates, scan replacement, the 52% outline at
1.6:1, register cloning and scan stitching by placement, the clock tree with
macro clock alignment, routing with antenna repair, and fill without decap.
Of the whole sign-off run of full-1, lock, design, size, structure, bench,
crossings, placement, parasitics, corners, grid, antenna, coverage,
constrained, exceptions, sdc, macros, gatesim, power, routing, equiv, ir,
mutants and lvs pass.

Open, each with its figure in `signoff/pending`: setup and hold slack after
routing, port skew and clock-pin slew, slew and capacitance limits, the `rtl`
comparison of the label line buffer (a naming miss, runs/full-1.rst), the
kit DRC's NW.b1 rule between the two spine macro rows, and the
own clock-tree check (bank 3's SRAM clock after routing). The clock tree is
unbalanced between gated branches by up to 1.8 ns, which causes both slack
misses; the next step is a tree that balances gated branches, and a hold
and slew repair on the routed database. The block is flat, so flat timing
across a hierarchy does not apply.

Five mutants survive. The reasons why no check that follows the
specification can catch them are given in `doc/verification.rst`, section 3.

## Tools

The project needs the installed `signoff` command, which is its sign-off; only
SIGNOFF PASS counts as signed off. It also uses OpenROAD and
OpenROAD-flow-scripts, Yosys with read_slang, Verilator, Icarus Verilog,
KLayout, Python 3 and the IHP
SG13G2 kit with its SRAM macros, all as installed on the build machine.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-check and case comparison, the bench with coverage and mutants, the flow through placement, the own checks against `signoff/pending`, and `signoff run --early` on the placed database |
| `make cases` | regenerate `tests/cases/` from the reference model |
| `make bench` | `signoff run signoff/bev_fusion.toml --only lock,design,bench` |
| `make place` | synthesis, floorplan and placement in `build/flow` |
| `make final` | the clock tree, routing, fill and GDS |
| `make signoff` | the whole flow and the whole sign-off run |
| `make -k final-checks` | the own scripts on the routed database: floorplan and scan rules, stage balance, fanout, clock tree, four-state simulation from reset (Icarus) and the scan shift |

`build/` holds every result and can be a link to a cache folder. The own
checks (`scripts/`) each print PASS or FAIL with their figures, and
`scripts/own_checks.py` holds their misses to `signoff/pending`. Placement
runs at 4 threads and the later stages at 8, so that each stage repeats.
