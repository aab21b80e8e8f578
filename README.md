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

![Routed layout of run full-9, Metal2 to TopMetal1](runs/full-9.png)

**Release 1.0 is commit `cfe6734`, the design of run full-9** (`make final`
in an empty build folder, `runs/full-9.rst`). Its whole sign-off run at
`a37a42b` (`--record`, `runs/signoff.csv`) ended **SIGNOFF PASS** with 29
checks passed, and `signoff run --release` at `cfe6734` found nothing
open. The hand-off views build from the Makefile and read back on it
(`doc/handoff.rst`). The picture above and the routed figures in the table
below are run full-9's.

**Main has moved on from release 1.0 and is not signed off.** Its RTL
carries the fifth to eleventh changes after the freeze (specification
section 8): the quotient's rounding in the grid issue stage and its round
carry in divide 6, for stage balance, resets on divide's stage 5 registers,
for the `rtl` comparison, the lane and register-crossing repairs, project 2
with its middle products registered alone and each row's low products and
offset added beside them, and the lane's in-flight read pointer in five
copies. Run full-17 (`runs/full-17.rst`) built that RTL from synthesis to
GDS with `make final` (rounds 1 to 3 under `4bd7927`, round 4, the detour
stage and the finish under `5cacdae`, whose flow equals main's). Sign-off's
timing checks alone (`signoff run --only timing`) pass on its final
database, with setup +0.077 ns at slow, and its layout and logic groups
alone (`--only layout,logic`) pass, `rtl` and `routing` among them, and so
does `lvs` alone (`runs/full-17.rst`, section 5). The whole sign-off run (`--record`), with
the kit's DRC, has not been made on it, and the own routed stage-balance
figure misses its floor (see the open items).

## Targets

The table below gives each target with the figures of release 1.0 (run
full-9, its whole sign-off run at `a37a42b` unless the row says otherwise)
and of main (run full-17's final database, whose RTL and flow equal main's,
with sign-off's groups run alone as each row says, and the bench, coverage
and mutant checks of `signoff run --only
lock,design,bench,coverage,mutants` at `76d437b`, whose RTL and testbench
equal main's). Run full-16's figures are in `runs/full-16.rst`.

| Target | Specification | Release 1.0 (full-9) | Main (run full-17) |
|---|---|---|---|
| Sustained grid updates in 40,000 cycles | at least 20,000 | 34,348 (bench `test=workload`) | 34,349 (bench at `76d437b`) |
| Lift latency, no contention | at most 24 cycles | 17 (bench `test=workload`) | 17 (bench at `76d437b`), and 17 for every mark of the lane run's 28-mark train |
| Single-bank update rate | 1 per 2 cycles | 3,500 in 7,000 cycles | 3,500 in 7,000 cycles (bench at `76d437b`) |
| Setup at slow, placed | WNS no worse than -0.44 ns | not recorded | -0.031 ns, TNS -0.07 ns (own script) |
| Setup at slow, routed | 0 ns | met: +0.028 ns (`h_uv[22]` to `u_project.s2_partial[54]`), recovery +0.423 ns | met: +0.077 ns (`u_cam2.enable` to `l_line_product[14]`), recovery +1.239 ns (`signoff run --only timing`) |
| Hold, routed | 0 ns | met at slow and fast, both modes: +0.021 ns at fast (a write lane to bank4's `A_DIN[55]`) | met at slow, typical and fast, both modes: +0.034 ns at fast (`u_label.u_stats.total[29]` to the statistics macro's `A_DIN[29]`; `--only timing`) |
| Port skew | 0.5 ns from the mean | met: core_clk 0.177 ns at slow, fabric_clk 0.016 ns | met: core_clk 0.264 ns at slow, fabric_clk 0.032 ns (`--only timing`) |
| Clock-pin slew | 150 ps at typical | 49 ps | 49 ps (`--only timing`) |
| Slew, capacitance and fanout limits | none over | none at slow, typical or fast, in either mode (worst slew at slow 0.527 ns of 0.595 at bank0 `A_DIN[63]`) | none over (`--only timing`; worst slew at slow 0.536 ns of 0.595 at bank0 `A_BM[47]`) |
| Stage balance | every lift stage at least 5.22 ns after routing | routed: grid issue 4.25 ns, a project row of `signoff/pending` then (fixed by the fifth change) | missed: routed grid read 4.99 ns (`u_grid.issue_row[6]` to bank4 `A_ADDR[6]`), every other stage at or above 5.79 ns; placed grid read 4.52 ns and grid issue 5.20 ns; both are project rows of `signoff/pending` (run full-16 read 5.82 ns routed on the same grid RTL) |
| Fanout of lift registers | at most 32 loads | routed: worst 28 | routed: worst 28 (antenna diodes left out) |
| RTL against the final netlist | no difference | none in the random runs, the rest proved | none in the random runs (64 of 20,000 cycles), 7,040 of 7,447 registers' next states and 2,076 of 2,076 macro inputs proved, outputs 255 of 255 (`--only layout,logic` on the final database) |
| Starting utilization | 52% | 51.93% | 53.95% (the outline is frozen) |
| Outline | about 1.6:1, die at most 2,894,110 um2 | 1.601:1, die 2,144.64 x 1,349.46 um (2,894,110 um2) | the same outline |
| Cells | about 33,000 (ceiling 66,000) | 46,654 cells in the synthesized netlist, 7,080 registers in the final netlist, CAM_FIFO_DEPTH 4 | 48,395 cells in the synthesized netlist, CAM_FIFO_DEPTH 4 |
| Scan | 8 chains of nearly equal length | 878 to 880 flops each, 7,033 scan flops, 3 lockup latches, shift simulated on the final netlist | 925 to 927 flops each, 7,409 scan flops, 2 lockup latches, shift simulated on the final netlist |
| Clock tree | register insertion 3.0 ns, spread 0.5 ns, fabric_clk within 0.25 ns, SRAM lead 0.1 to 0.5 ns | 2.692 ns, 0.383 ns, +0.039 ns, 0.332 to 0.485 ns, all met (`clock_tree.tcl`) | 2.655 ns, 0.388 ns, +0.050 ns, 0.365 to 0.465 ns, all met (`clock_tree.tcl` on the final database) |
| Routing | Metal2 to Metal5, no violation | 0 router violations, 0 opens, 0 shorts, 0 antenna violations, no global-route overflow, 4,029,710 um of wire | sign-off's routing and antenna checks pass (`--only layout,logic`), no global-route overflow, 4,081,029 um of wire after detailed routing |
| Kit DRC | no violation | 0 violations (the kit's deck, 862 rules) | not yet run (LVS alone passes: 12 of 12 items, `--only lvs`) |
| Static IR drop | 3% per rail | 0.20% (2.41 mV, VSS) at most | 0.19% (2.26 mV, VDD) at most (`--only layout,logic`) |
| Power, bench workload at typical | none given | 69.3 mW | 71.7 mW (`--only layout,logic`) |
| Coverage, lines and branches | 90% | 99.2% and 98.3% | 99.26% and 98.60% (`76d437b`) |
| Mutants | 26 of 30, 14 of 20 control | 29 of 30 and 18 of 20 | 28 of 30 and 18 of 20 (`76d437b`) |
| Liberty views against flat timing | port slacks within 50 ps | 34.3 ps at slow, 17.3 ps at fast (1,220 port checks each), views written at `b5da756` | not yet built |

## What is closed and what is open

Closed: the specification (`doc/spec.rst`), ports and registers
(`doc/interface.rst`), the integration notes (`doc/integration.rst`), the
design review table (`doc/design_review.rst`), the bit-exact reference
model and its cases, the full-size RTL, and the self-checking testbench,
whose twelve runs pass on main's RTL, with coverage and mutants in CI. The
flow runs from RTL to GDS at the frozen outline: clock gates, synthesis
without ABC's buffer trees, scan replacement and stitching by placement,
clock gates cloned by count and span, a designed clock tree (trunk and hubs
placed by query, leaf trees by the tree builder, region balancing at the
trunk, `fabric_clk` padded at its root, SRAM clocks led ahead of their
capture registers), `scan_en` held at 0 for the timing repairs with the
shift mode's hold repaired in a pass of its own, routing without
`-allow_congestion`, antenna repair, four repair rounds on the routed and
extracted database (`flow/eco.tcl`) with the long-net repair between the
second and the third (`flow/long_nets.tcl`) and the repair of detoured and
mid-length nets after the fourth (`flow/detours.tcl`), all run by `make
final`, and fill without decap. `make signoff` runs that flow, the own checks of the
placed and the routed design and the whole sign-off run, and fails if any
of them fails outside `signoff/pending`. Sign-off's `rtl` comparison,
which failed on run full-16 from placement on, was traced to the
placement copies of the lane's in-flight read pointer (`runs/full-16.rst`,
section 11); with the pointer in five copies in the RTL it passes on run
full-17's placed, clock-tree and final databases.

Open:

- A signed-off layout of main. Run full-17's final database passes
  sign-off's timing group (setup +0.077 ns, hold +0.034 ns, no slew or load
  miss) and the layout and logic groups run alone (`runs/full-17.rst`,
  section 5), but the whole sign-off run (`signoff run
  signoff/bev_fusion.toml --record`, about two hours here, most of it the
  kit's DRC) has not been made on it, so `runs/signoff.csv`, the release
  run and the hand-off views are still release 1.0's.
- Stage balance after routing: the grid read holds 4.99 ns on run
  full-17's routed database against the 5.22 ns floor (5.82 ns in run
  full-16 on the same grid RTL); it is held in `signoff/pending` as the
  project row `stage_balance_routed`, beside the placed row
  `stage_balance`. The stage is about 2.1 ns of logic and then buffered
  wire to the SRAM address pins, so its figure follows placement.
- The lane run rebuilds the epoch time at k = 0x11, 0x13, 0x15 and 0x1F,
  so the two lowest digits of k are checked with non-zero values. The six
  higher digit positions are exercised only with zeros, since a third
  digit needs k of at least 0x111 (273 scans, about 3.4 M cycles), beyond
  the bench's time budget.

Two scripts of earlier layout fixes stay in `flow/` outside the build and
CI: `flow/delay_chains.tcl` and `flow/port_nets.tcl` ran on run full-2 at
commit `b5a144d` (`runs/full-2.rst`), and the current flow does not need
them.

Mutants that survive the bench are analysed in the verification plan
(`doc/verification.rst`, section 3), with the reason why each one changes
no port under inputs that keep to the specification, or the test that
was added for it.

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
| `make final` | the clock tree, routing, up to four repair rounds on the routed database (`flow/eco.tcl`; a round with nothing to repair writes its start database unchanged) with the long-net repair between rounds 2 and 3 (`flow/long_nets.tcl`) and the detour repair after round 4 (`flow/detours.tcl`), fill and GDS; `make -C flow final-noeco` stops short of the rounds |
| `make signoff` | the whole flow, the own checks of the placed and routed design (`flow-checks`, `final-checks`) and the whole sign-off run; fails if any of them fails outside `signoff/pending` |
| `make handoff` | GDS, LEF, Liberty and SPEF at slow and fast, netlists and the integration SDC in `build/handoff`, from the routed database (`doc/handoff.rst`) |
| `make handoff-check` | reads every view back; the Liberty check needs a sign-off run of the same database (`SIGNOFF_OUT`, default `build/signoff/bev_fusion`) |
| `make handoff-faults` | each read-back on a damaged copy of its view, which it must fail |
| `make -k final-checks` | the own scripts on the routed database: floorplan and scan rules, stage balance, fanout, clock tree, four-state simulation from reset (Icarus) and the scan shift |

`build/` holds every result and can be a link to a cache folder. The own
checks (`scripts/`) each print PASS or FAIL with their figures, and
`scripts/own_checks.py` holds their misses to `signoff/pending`. Placement
runs at 4 threads, the clock tree and finishing at 8, and routing and the
repair round at 12 (at 6 and 8 up to run full-5), so that each stage
repeats. The hand-off views were last built and read back on run full-9
(`make handoff handoff-check` against its sign-off run at `a37a42b`: LEF,
GDS, both netlists and both Liberty views pass; `doc/handoff.rst` gives
run full-9's figures, `runs/full-9.rst` section 9 the read-back).
