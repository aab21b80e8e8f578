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

![Routed layout of run full-6r, Metal2 to TopMetal1](runs/full-6r.png)

The figures below come from run full-6r: run full-6's design and flow
(commit `20d0bd0`, earlier stages at `afe76ad` with equal files), and a
second repair round on its routed database by the round of commit
`d1c2043`, with its whole sign-off run (`--record`, `runs/signoff.csv`,
`runs/full-6r.rst`). The design is not signed off. The whole run ended
SIGNOFF FAIL: `electrical` failed only on its stale pending row (every one
of its items passed), which is now removed, and `slack` is open under its
row (setup -0.094 ns on 8 endpoints). Hold and recovery are met, and 27
checks pass, among them DRC (862 rules, 0 violations), LVS, equiv,
gatesim, rtl, antenna, routing, clocks, IR drop, power, bench, coverage
and mutants.

This commit's flow differs from run full-6r's in synthesis (no clock gate
behind a gate of the RTL), the clock trunk (gates given to their
registers' region), placement (SRAM tie cells beside their pins) and the
repair rounds (two, from `make final`). Run full-7 used these changes, with
a global-route hook that timed the clock nets on placement parasitics,
which is now taken back. Its clock-tree database met every clock-tree
target on placement parasitics. Once routed, the north trunk's detour
through the spine channel put the north band 0.59 ns late, and its first
repair round began at setup -1.429 ns and hold -0.426 ns
(`runs/full-7.rst`). It had not finished when these figures were written,
and nothing of it is signed off.

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained grid updates in 40,000 cycles | at least 20,000 | 34,348 | bench `test=workload` |
| Lift latency, no contention | at most 24 cycles | 17 | bench `test=workload` |
| Single-bank update rate | 1 per 2 cycles | 3,500 in 7,000 cycles | bench `test=single_bank` |
| Setup at slow, placed | WNS no worse than -0.44 ns | -0.075 ns, TNS -0.34 ns (own script) | CI placement of commit `757da17` |
| Setup at slow, routed | 0 ns | -0.094 ns, 8 of 15,723 endpoints, TNS -0.42 ns; recovery met | full-6r sign-off |
| Hold, routed | 0 ns | met at slow and fast, both modes, +0.031 ns at fast | full-6r sign-off |
| Port skew | 0.5 ns from the mean | met: core_clk 0.412 ns at slow, fabric_clk 0.018 ns | full-6r sign-off |
| Clock-pin slew | 150 ps at typical | 43 ps | full-6r sign-off |
| Slew, capacitance and fanout limits | none over | none at slow, typical or fast, in either mode | full-6r sign-off |
| Stage balance | every lift stage at least 5.22 ns | routed: all 16 stages, shortest 8.82 ns (grid issue); placed: grid issue 4.20 ns, grid read 5.20 ns | full-6r (`final-checks`), CI of `757da17` |
| Fanout of lift registers | at most 32 loads | placed: worst 28; routed: worst 29 | CI of `757da17`, full-6r |
| RTL against the final netlist | no difference | none in the random runs, the rest proved | full-6r sign-off |
| Starting utilization | 52% | 51.84% | full-6r |
| Outline | about 1.6:1, die at most 2,894,110 um2 | 1.601:1, die 2,144.64 x 1,349.46 um (2,894,110 um2) | full-6r |
| Cells | about 33,000 (ceiling 66,000) | 46,386 cells in the synthesized netlist, 6,913 registers, CAM_FIFO_DEPTH 4; 46,654 at this commit's synthesis | full-6r sign-off; full-7 |
| Scan | 8 chains of nearly equal length | 878 to 880 flops each, 3 lockup latches, shift simulated on the final netlist | full-6r |
| Clock tree | register insertion 3.0 ns, spread 0.5 ns, fabric_clk within 0.25 ns, SRAM lead 0.1 to 0.5 ns | routed: 3.556 ns, 1.072 ns, +0.008 ns, -0.082 ns (bank4) and 0.368 to 0.412 ns (the other seven); run full-7: 2.809 ns, 0.424 ns, +0.035 ns, 0.333 to 0.448 ns on its clock-tree database, and 3.301 ns, 1.058 ns, -0.177 ns, 0.338 to 0.488 ns routed, before its repair rounds | full-6r (`clock_tree.tcl`); full-7 |
| Routing | Metal2 to Metal5, no violation | 0 router violations, 0 antenna violations, no global-route overflow | full-6r |
| Kit DRC | no violation | 0 (862 rules of the kit's deck) | full-6r sign-off |
| Static IR drop | 3% per rail | 0.18% (2.17 mV) on VSS, 0.20% (2.34 mV) on VDD | full-6r sign-off |
| Power, bench workload at typical | none given | 71.4 mW | full-6r sign-off |
| Coverage, lines and branches | 90% | 99.2% and 98.3% | full-6r sign-off |
| Mutants | 26 of 30, 14 of 20 control | 29 of 30 and 18 of 20 | full-6r sign-off |
| Liberty views against flat timing | port slacks within 50 ps | 0.5 ps at most at slow and fast | full-6r hand-off views and sign-off (`make handoff-check`) |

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
antenna repair, two repair rounds on the routed and extracted database
(`flow/eco.tcl`) that `make final` runs, and fill without decap. In this
commit's flow, synthesis puts no clock gate behind a gate of the RTL, each
clock gate is given to its registers' region before the hubs are placed,
and the SRAM tie cells sit beside their pins. The hand-off views build from the
Makefile and read back on run full-6r (`doc/handoff.rst`), and the
integration notes are in `doc/integration.rst`.

Open, each with its figure in `signoff/pending`:

- Setup at slow, -0.094 ns on 8 endpoints after the second repair round
  (run full-6r): two enables of clock gates that synthesis placed behind
  gates of the RTL, three of bank4's data pins, the statistics SRAM's
  memory enable and two output registers of `project`. Sizing on the
  extracted wires could not close them. This commit's synthesis removes
  the gates behind gates; run full-7 with it is not yet repaired.
- The own clock-tree check on the routed design (run full-6r): register
  insertion 3.556 ns and spread 1.072 ns, from registers behind those
  gates, and bank4's SRAM clock 0.082 ns after its earliest read register,
  because the north hub's tree was rooted in the spine channel. With both
  causes removed, run full-7's clock-tree database met every target on
  placement parasitics, but routed it gave 3.301 ns and 1.058 ns: the north
  trunk's segment through the spine channel took a 0.70 ns detour
  (0.145 ns in run full-6), and the cause of the channel's congestion is
  not yet found.
- Stage balance on the placed database (the CI check): grid issue 4.20 ns
  and grid read 5.20 ns against 5.22 in CI of `757da17`; after routing
  every stage passes (8.82 ns the shortest).
- Release 1.0 waits for a whole sign-off run that passes.

Closed in this round: `electrical` (no slew, capacitance or fanout miss at
any corner in run full-6r: the SRAM tie cells moved beside their pins) and
recovery (sized on the extracted wires). The repair round now sees
sign-off's figures: its extraction scaled each corner through the SPEF's
unit instead of `adjust_rc`, which had made run full-6's second extraction
1/0.88 times too large, and setup is sized with the extracted wires kept
on resized cells (`runs/full-6r.rst`, section 2).

Three mutants survive in the whole run of full-6r, as in full-6, one of
the 30 drawn and two of the 20 control mutants: the core reset
synchronizer's first stage stuck at 1, an inverted constant bit in the
AXI4-Lite write condition, and the label unit's run enable stuck at 1.
None of them changes a port. Side by side with the RTL through the ten
bench runs, they gave no output difference in 1,210,462 cycles, while a
caught mutant differed in every run. They change only the crossing's reset
and the time at which it loads the direction, and the label unit's clock
gates, which the bench cannot see (Ukmerge-BEV verification plan,
section 3).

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
| `make final` | the clock tree, routing, two repair rounds on the routed database (`flow/eco.tcl`), fill and GDS; `make -C flow final-noeco` stops short of the rounds |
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
repeats. The hand-off views were last built and read back on run full-6r
(`doc/handoff.rst`).
