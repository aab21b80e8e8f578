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

![Routed layout of run full-6, Metal2 to TopMetal1](runs/full-6.png)

The figures below come from run full-6, built from an empty build folder
by the flow of commit `20d0bd0` (its earlier stages ran at `afe76ad`, with
equal files), whose design and flow files equal those of this commit, and
from its whole sign-off run with `--record` (`runs/signoff.csv`,
`runs/full-6.rst`). The design is not signed off. The whole run ended
SIGNOFF FAIL. `rtl` failed only on its stale pending row (it found no
difference from the RTL), which is now removed, and slack and electrical
are open under their rows. Hold is met, and 26 checks pass, among them DRC
(862 rules, 0 violations), LVS, equiv, gatesim, antenna, routing, clocks,
IR drop, power, bench, coverage and mutants.

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained grid updates in 40,000 cycles | at least 20,000 | 34,348 | bench `test=workload` |
| Lift latency, no contention | at most 24 cycles | 17 | bench `test=workload` |
| Single-bank update rate | 1 per 2 cycles | 3,500 in 7,000 cycles | bench `test=single_bank` |
| Setup at slow, placed | WNS no worse than -0.44 ns | -0.019 ns, TNS -0.02 ns (own script) | CI placement of commit `afe76ad` |
| Setup at slow, routed | 0 ns | -0.428 ns, 70 of 15,723 endpoints, TNS -8.6 ns; recovery -0.090 ns on 11 registers | full-6 sign-off |
| Hold, routed | 0 ns | met at slow and fast, both modes, +0.028 ns at fast | full-6 sign-off |
| Port skew | 0.5 ns from the mean | met (own script: core_clk port registers 2.599 to 3.241 ns, mean 2.761 ns) | full-6 sign-off, `clock_tree.tcl` |
| Clock-pin slew | 150 ps at typical | met | full-6 sign-off |
| Slew and capacitance limits | none over | none at slow; 1 pin at typical and 3 at fast, tie-off inputs of bank2 (`A_BIST_BM[17]`, `A_BIST_BM[18]`, `A_BIST_DIN[18]`) | full-6 sign-off |
| Stage balance | every lift stage at least 5.22 ns | routed: all 16 stages, shortest 8.78 ns (grid issue); placed: grid issue 5.19 ns, grid read 5.10 ns | full-6 (`final-checks`), CI of `afe76ad` |
| Fanout of lift registers | at most 32 loads | placed and routed: worst 29 | CI of `afe76ad`, full-6 |
| RTL against the final netlist | no difference | none in 64 random runs of 20,000 cycles, the rest proved | full-6 sign-off |
| Starting utilization | 52% | 51.84% | full-6 |
| Outline | about 1.6:1, die at most 2,894,110 um2 | 1.601:1, die 2,144.64 x 1,349.46 um (2,894,110 um2) | full-6 |
| Cells | about 33,000 (ceiling 66,000) | 46,386 cells in the synthesized netlist; 65,081 placed and routed, 6,913 registers, CAM_FIFO_DEPTH 4 | full-6 sign-off |
| Scan | 8 chains of nearly equal length | 878 to 880 flops each, 3 lockup latches, shift simulated on the final netlist | full-6 |
| Clock tree | register insertion 3.0 ns, spread 0.5 ns, fabric_clk within 0.25 ns, SRAM lead 0.1 to 0.5 ns | 3.555 ns, 1.089 ns, +0.022 ns, -0.089 ns (bank4) and 0.370 to 0.410 ns (the other seven); fanout 8 | full-6 (`clock_tree.tcl`) |
| Routing | Metal2 to Metal5, no violation | 0 router violations, 0 antenna violations, no global-route overflow | full-6 |
| Kit DRC | no violation | 0 (862 rules of the kit's deck) | full-6 sign-off |
| Static IR drop | 3% per rail | 0.18% (2.17 mV) on VSS, 0.20% (2.34 mV) on VDD | full-6 sign-off |
| Power, bench workload at typical | none given | 71.4 mW | full-6 sign-off |
| Coverage, lines and branches | 90% | 99.2% and 98.3% | full-6 sign-off |
| Mutants | 26 of 30, 14 of 20 control | 29 of 30 and 18 of 20 | full-6 sign-off |
| Liberty views against flat timing | port slacks within 50 ps | 0.5 ps at most at slow and fast | full-6 hand-off views and sign-off (`make handoff-check`) |

## What is closed and what is open

Closed: the specification (`doc/spec.rst`), ports and registers
(`doc/interface.rst`), the design review table (`doc/design_review.rst`,
R1 to R16 and the closure findings C1 to C5), the bit-exact reference
model and its cases, the full-size RTL, and the self-checking testbench,
whose runs pass on the RTL, on the RTL as Yosys reads it and on the final
netlist, with coverage and mutants in CI. The RTL was frozen at commit
`dfb2519`; four changes followed, each for a reason from a sign-off report
or a review finding (the label line buffer as one packed vector, the grid
read filled for finding C1, resets on the product registers of `align` and
`project`, and resets on every other lift-stage register of both, for the
`rtl` comparison). The flow runs from RTL to GDS at the frozen outline:
clock gates, synthesis without ABC's buffer trees, scan replacement and
stitching by placement, clock gates cloned by count and span with their
enable registers copied above 28 loads, a designed clock tree (trunk and
hubs placed by query, leaf trees by the tree builder, region balancing at
the trunk, `fabric_clk` padded at its root, SRAM clocks led by 0.36 to
0.45 ns), `scan_en` held at 0 for the timing repairs with the shift mode's
hold repaired in a pass of its own, routing without `-allow_congestion`,
antenna repair, a repair round on the routed and extracted database
(`flow/eco.tcl`) that `make final` runs, and fill without decap. The
hand-off views build from the Makefile and read back on run full-6
(`doc/handoff.rst`), and the integration notes are in `doc/integration.rst`.

Open, each with its figure in `signoff/pending`:

- Setup at slow, -0.428 ns after the repair round, and recovery -0.090 ns
  on eleven registers that the reset change added to the reset tree. Most
  setup misses start at `u_label.cell_record` in the north band, where the
  routed clock tree came out latest; the others end at clock gates that
  synthesis added, at bank4's data pins and in the AXI4-Lite decode.
- Slew at typical and fast on two tie-off inputs of bank2, each driven by
  its own tie cell (none at slow, where run full-5e had 90 slew and 40
  capacitance pins).
- The own clock-tree check: register insertion 3.555 ns and spread
  1.089 ns, from the north band and registers behind nested clock gates,
  and bank4's SRAM clock 0.089 ns after its earliest read register, since
  its clock came out 0.38 ns later routed than on the tree.
- Stage balance on the placed database (the CI check): grid issue 5.19 ns
  and grid read 5.10 ns against 5.22; after routing every stage passes.
- Release 1.0 waits for a whole sign-off run that passes.

Closed in this round: `rtl` (no difference from the RTL, after the reset
change), the routed fanout (the enable registers of cloned gates are
copied), and slew and capacitance at slow (repair with `scan_en` and
`test_mode` free of case analysis, which `repair_design` needs to see the
scan enable tree, and load repair at global route on 1.4 times the
platform's capacitance).

Three mutants survive in the whole run of full-6, one of the 30 drawn and
two of the 20 control mutants: the core reset synchronizer's first stage
stuck at 1, an inverted constant bit in the AXI4-Lite write condition, and
the label unit's run enable stuck at 1. None of them changes a port. Side by
side with the RTL through the ten bench runs, they gave no output difference
in 1,210,462 cycles, while a caught mutant differed in every run. They
change only the crossing's reset and the time at which it loads the
direction, and the label unit's clock gates, which the bench cannot see
(Ukmerge-BEV verification plan, section 3).

## Tools

The project needs the installed `signoff` command, which is its sign-off;
only SIGNOFF PASS counts as signed off. It also uses OpenROAD and
OpenROAD-flow-scripts, Yosys with read_slang, Verilator, Icarus Verilog,
KLayout, ImageMagick (pictures only), Python 3 and the IHP SG13G2 kit with
its SRAM macros, all as installed on the build machine. The flow and
sign-off time the cells with the platform's Liberty views; the SRAM views
are the kit's.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-check and case comparison, the bench with coverage and mutants, the flow through placement, the own checks against `signoff/pending`, and `signoff run --early` on the placed database |
| `make cases` | regenerate `tests/cases/` from the reference model |
| `make bench` | `signoff run signoff/bev_fusion.toml --only lock,design,bench` |
| `make place` | synthesis, floorplan and placement in `build/flow` |
| `make final` | the clock tree, routing, the repair round on the routed database (`flow/eco.tcl`), fill and GDS; `make -C flow final-noeco` stops short of the round |
| `make signoff` | the whole flow and the whole sign-off run |
| `make handoff` | GDS, LEF, Liberty and SPEF at slow and fast, netlists and the integration SDC in `build/handoff`, from the routed database (`doc/handoff.rst`) |
| `make handoff-check` | reads every view back; the Liberty check needs a sign-off run of the same database (`SIGNOFF_OUT`, default `build/signoff/bev_fusion`) |
| `make handoff-faults` | each read-back on a damaged copy of its view, which it must fail |
| `make -k final-checks` | the own scripts on the routed database: floorplan and scan rules, stage balance, fanout, clock tree, four-state simulation from reset (Icarus) and the scan shift |

`build/` holds every result and can be a link to a cache folder. The own
checks (`scripts/`) each print PASS or FAIL with their figures, and
`scripts/own_checks.py` holds their misses to `signoff/pending`. Placement
runs at 4 threads, the clock tree and finishing at 8, and routing and the
repair round at 12 (at 6 and 8 up to run full-5), so that each stage
repeats. The hand-off views were last built and read back on run full-6
(`doc/handoff.rst`).
