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

![Routed layout of run full-17, Metal2 to TopMetal1](runs/full-17.png)

**Release 1.1 is commit `bd5e508`, the design of run full-17**
(`runs/full-17.rst`). Its whole sign-off run at `d9127da` (`signoff run
signoff/bev_fusion.toml --record`, `runs/signoff.csv`) ended **SIGNOFF
PASS** with 29 checks passed (`frozen`, `rebuilt`, `levels` and `faults`
not applicable), and `signoff run --release` at `bd5e508` found nothing
open (30 checks passed, `record` among them). The hand-off views were built from
its final database and read back (`doc/handoff.rst`). The picture above
and the figures in the table below are run full-17's. Commits after
`bd5e508` add the GDS antenna check and the two diode stages of run
full-18 (below) to the flow, and change documents and records; the RTL is
release 1.1's.

The RTL carries the fifth to eleventh changes after release 1.0's freeze
(specification section 8): the quotient's rounding in the grid issue stage
and its round carry in divide 6, resets on divide's stage 5 registers, the
lane and register-crossing repairs, project 2 with its middle products
registered alone, and the lane's in-flight read pointer in five copies.
Release 1.0 (commit `cfe6734`, run full-9, `runs/full-9.rst`) is superseded.

Release 1.1's layout breaks the kit's antenna rule at SRAM pins, which
sign-off's `antenna` check does not see: that check judges the routed
database, where an SRAM pin is a gate or driver of its LEF's area with no
metal. Measured on the GDS with the macros' own metal and gates, each
layer counted only until a diffusion joins the gate
(`scripts/antenna_gds.py`, `make final-antenna`), the rebuild of release
1.1's flow in run full-18 fails with 44 markers on five gates, the highest
234.0 on Metal4 inside bank0's macro (reported as 236 at `A_ADDR[0]`;
`runs/full-18.rst`, section 4).

The flow at main puts a diode beside each SRAM input pin that logic drives
and beside each gate that an SRAM output drives (`flow/macro_diodes.tcl`),
then repairs the slew and load that the diodes' new routes cost
(`flow/diode_loads.tcl`). Its layout, run full-18 (flow of `241022f`),
has no marker at or inside an SRAM; the GDS check still fails on two
standard-cell gates at 200.4 and 200.0 against 200, listed in
`signoff/pending` (see Open). The whole sign-off run on run full-18's
final database (`signoff run signoff/bev_fusion.toml --record`, started
at `241022f`) ended **SIGNOFF PASS** with 29 checks passed
(`runs/full-18.rst`, section 8; figures in `runs/signoff.csv`). Run
full-18 has not been released: the release run and its hand-off views
have not run yet, so release 1.1 stays the release.

| Figure, run full-18 at main | Value (whole sign-off run unless an own check is named) |
|---|---|
| Setup at slow, routed | +0.079 ns (`u_project.s1_tag_copy[32]` to `u_project.s2_base[80]`), TNS 0 |
| Hold, routed | +0.012 ns at fast, both modes (`u_label.u_stats.total[57]` to the statistics SRAM) |
| Slew, capacitance and fanout limits | none over; worst slew at slow 0.582 ns of 0.595 at bank3 `A_BM[63]` |
| Antenna ratio on the GDS, macros' metal and gates | **missed**: 200.4 and 200.0 at two standard-cell gates, none at an SRAM (own script, `signoff/pending`) |
| Stage balance | **missed**: routed grid read 5.01 ns against 5.22 (own script, `signoff/pending`) |
| Clock tree | 2.655 ns insertion, 0.390 ns spread, SRAM lead 0.357 to 0.454 ns (own script) |
| DRC, LVS, gatesim, rtl | pass (kit deck with its extra decks, SRAMs black boxes); 12 of 12; 24 of 24; 7 of 7 |
| IR drop, power | 0.19% (2.27 mV, VDD); 71.76 mW |
| Wire, cell area | 4.0842e6 um; 1,166,990 um2 |

Run full-17 was built with `make final` in its own folder: synthesis to
round 3 under `4bd7927`, and round 4, the detour stage, fill and GDS under
`5cacdae`, whose flow equals main's (`runs/full-17.rst`, sections 1 and
4). `make final` at `bd5e508` (main's RTL and flow) in an empty folder
rebuilt it in 3 h 47 min with the same final DEF, netlist and SPEF, byte
for byte (`runs/full-17.rst`, section 9). `make final` at main adds the
diode stage and the slew and load stage after the detour stage, so it
ends at run full-18's database, not run full-17's.

## Targets

The table below gives each target with the figures of run full-17: those
of its whole sign-off run at `d9127da` unless the row names an own check
(`make -k final-checks` on the final database, or the placed database's
checks). Release 1.0's figures (run full-9) are in `runs/full-9.rst`.

| Target | Specification | Release 1.1 (run full-17) |
|---|---|---|
| Sustained grid updates in 40,000 cycles | at least 20,000 | 34,349 (bench `test=workload`) |
| Lift latency, no contention | at most 24 cycles | 17 (bench `test=workload`), and 17 for every mark of the lane run's 28-mark train |
| Single-bank update rate | 1 per 2 cycles | 3,500 in 7,000 cycles |
| Setup at slow, placed | WNS no worse than -0.44 ns | -0.031 ns, TNS -0.07 ns (own script) |
| Setup at slow, routed | 0 ns | met: +0.077 ns (`u_cam2.enable` to `l_line_product[14]`), recovery +1.239 ns |
| Hold, routed | 0 ns | met at slow, typical and fast, both modes: +0.034 ns at fast (`u_label.u_stats.total[29]` to the statistics macro's `A_DIN[29]`) |
| Port skew | 0.5 ns from the mean | met: core_clk 0.264 ns at slow, fabric_clk 0.032 ns |
| Clock-pin slew | 150 ps at typical | 49 ps |
| Slew, capacitance and fanout limits | none over | none at slow, typical or fast, in either mode (worst slew at slow 0.536 ns of 0.595 at bank0 `A_BM[47]`) |
| Stage balance | every lift stage at least 5.22 ns after routing | **missed**: routed grid read 4.99 ns (`u_grid.issue_row[6]` to bank4 `A_ADDR[6]`), every other stage at or above 5.79 ns; placed grid read 4.52 ns and grid issue 5.20 ns; both are project rows of `signoff/pending` (own script) |
| Fanout of lift registers | at most 32 loads | routed: worst 28 (own script, antenna diodes left out) |
| RTL against the final netlist | no difference | none in the random runs (64 of 20,000 cycles), 7,040 of 7,447 registers' next states and 2,076 of 2,076 macro inputs proved, outputs 255 of 255 |
| Starting utilization | 52% | 53.95% (the outline is frozen) |
| Outline | about 1.6:1, die at most 2,894,110 um2 | 1.601:1, die 2,144.64 x 1,349.46 um (2,894,106 um2) |
| Cells | about 33,000 (ceiling 66,000) | 48,387 cells and 7,280 registers in the synthesized netlist, CAM_FIFO_DEPTH 4 |
| Scan | 8 chains of nearly equal length | 925 to 927 flops each, 7,409 scan flops, 2 lockup latches, shift simulated on the final netlist (own scripts) |
| Clock tree | register insertion 3.0 ns, spread 0.5 ns, fabric_clk within 0.25 ns, SRAM lead 0.1 to 0.5 ns | 2.655 ns, 0.388 ns, +0.050 ns, 0.365 to 0.465 ns, all met (`clock_tree.tcl`) |
| Routing | Metal2 to Metal5, no violation | 0 violations, 0 opens, 0 shorts, antenna check passes, no global-route overflow, 4,067,576 um of wire |
| Antenna ratio on the GDS, macros' metal and gates included | the kit's 200, each layer counted until a diffusion joins the gate | **missed**: 234.0 on Metal4 inside bank0's macro (reported as 236 at `A_ADDR[0]`), 44 markers on five gates, on the rebuild of this flow in run full-18 (`runs/full-18.rst`, section 4); run full-18's layout at main: 200.4 and 200.0 at two standard-cell gates, none at an SRAM (own script) |
| Kit DRC | no violation | 0 violations (the kit's deck, 862 rules; the SRAM macros black boxes, density not checked) |
| LVS | matches | 12 of 12 items, the SRAM macros black boxes |
| Static IR drop | 3% per rail | 0.19% (2.26 mV, VDD) at most |
| Power, bench workload at typical | none given | 71.7 mW |
| Coverage, lines and branches | 90% | 99.26% and 98.60% |
| Mutants | 26 of 30, 14 of 20 control | 28 of 30 and 18 of 20 |
| Liberty views against flat timing | port slacks within 50 ps | 30.8 ps at slow, 14.3 ps at fast (1,220 port checks each), views written at `d9127da` |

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
mid-length nets after the fourth (`flow/detours.tcl`), a diode beside
each SRAM input pin that logic drives and beside each gate that an SRAM
output drives (`flow/macro_diodes.tcl`), the slew and load repair after
it (`flow/diode_loads.tcl`), all run by `make final`, and fill without
decap. `make signoff` runs that flow, the own checks of the
placed and the routed design and the whole sign-off run, and fails if any
of them fails outside `signoff/pending`. Run full-17's final database is
signed off (SIGNOFF PASS, `runs/full-17.rst`, section 6), and its hand-off
views read back (section 7). Run full-18's final database, built by main's
flow, is signed off too (SIGNOFF PASS, `runs/full-18.rst`, section 8), and
not released.

Open:

- Antenna ratio on the GDS: run full-18's layout, with the diodes, fails
  the GDS check at two standard-cell gates, `hold26479` (the first gate
  behind the input port `cam0_tdata[3]`) at 200.4 and `_58874_` (an
  `sg13g2_a221oi_1` whose inputs standard cells drive) at 200.0, each from
  Metal3 up, against the kit's 200 (20 markers, five `antenna_gds` rows
  of `signoff/pending`). `check_antennas` and `repair_antennas
  -ratio_margin 20` pass both on the database's model, and a new route
  moves such gates (the diode stage's own database had a clock gate at
  200.1 instead). No marker lies at or inside an SRAM. A diode beside each
  gate behind an input port, and a check of the database's ratios with a
  margin that matches the GDS, are the fixes in view; neither has been
  tried. Release 1.1's own layout keeps its faults (234.0 at bank0 on the
  rebuild of its flow).
- Run full-18 is signed off but not released: `signoff run --release`,
  `make handoff`, `make handoff-check` and `make handoff-faults` have not
  run on its database, and `doc/handoff.rst` gives run full-17's views.
  The diode and load stages repair no hold, since a hold buffer could take
  an SRAM input away from its diode: hold fell from +0.034 ns (run
  full-17) to +0.012 ns.
- Stage balance after routing: the grid read holds 5.01 ns on run
  full-18's routed database (4.99 ns on run full-17's) against the 5.22 ns
  floor; it is held in
  `signoff/pending` as the project row `stage_balance_routed`, beside the
  placed row `stage_balance` (grid read 4.52 ns, grid issue 5.20 ns). The
  stage is about 2.1 ns of logic and then buffered wire to the SRAM address
  pins, so its figure follows placement (5.82 ns routed in run full-16 on
  the same grid RTL). Sign-off does not judge this project target; the
  requirements count the design done only with it met. Moving logic into
  the grid read, and a new run, is the fix in view.
- The lane run rebuilds the epoch time at k = 0x11, 0x13, 0x15 and 0x1F,
  so the two lowest digits of k are checked with non-zero values. The six
  higher digit positions are exercised only with zeros, since a third
  digit needs k of at least 0x111 (273 scans, about 3.4 M cycles), beyond
  the bench's time budget.
- Of the ports and registers section 6 row for a camera's first header
  meeting the event that finishes the epoch's last active camera, the bench
  runs only the case in which the header joins the open epoch; the case in
  which the epoch closes first is not run.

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
| `make ci` | the test command: model self-check and case comparison, the GDS antenna check on its two small cases (`make antenna-selftest`), the bench with coverage and mutants, the flow through placement, the own checks against `signoff/pending`, and `signoff run --early` on the placed database |
| `make cases` | regenerate `tests/cases/` from the reference model |
| `make bench` | `signoff run signoff/bev_fusion.toml --only lock,design,bench` |
| `make place` | synthesis, floorplan and placement in `build/flow` |
| `make final` | the clock tree, routing, up to four repair rounds on the routed database (`flow/eco.tcl`; a round with nothing to repair writes its start database unchanged) with the long-net repair between rounds 2 and 3 (`flow/long_nets.tcl`) the detour repair after round 4 (`flow/detours.tcl`), a diode beside each SRAM input pin that logic drives and beside each gate that an SRAM output drives (`flow/macro_diodes.tcl`), the slew and load repair after it (`flow/diode_loads.tcl`), fill and GDS; `make -C flow final-noeco` stops short of the rounds |
| `make signoff` | the whole flow, the own checks of the placed and routed design (`flow-checks`, `final-checks`) and the whole sign-off run; fails if any of them fails outside `signoff/pending` |
| `make handoff` | GDS, LEF, Liberty and SPEF at slow and fast, netlists and the integration SDC in `build/handoff`, from the routed database (`doc/handoff.rst`) |
| `make handoff-check` | reads every view back; the Liberty check needs a sign-off run of the same database (`SIGNOFF_OUT`, default `build/signoff/bev_fusion`) |
| `make handoff-faults` | each read-back on a damaged copy of its view, which it must fail |
| `make -k final-checks` | the own scripts on the routed database: floorplan and scan rules, stage balance, fanout, clock tree, four-state simulation from reset (Icarus), the scan shift, and the antenna ratios of the final GDS with the macros' metal and gates (`make final-antenna`, about half an hour) |

`build/` holds every result and can be a link to a cache folder. The own
checks (`scripts/`) each print PASS or FAIL with their figures, and
`scripts/own_checks.py` holds their misses to `signoff/pending`. Placement
runs at 4 threads, the clock tree and finishing at 8, and routing and the
repair round at 12 (at 6 and 8 up to run full-5), so that each stage
repeats. The hand-off views were built and read back on run full-17
(`make handoff`, `make handoff-check` against its whole sign-off run at
`d9127da`, and `make handoff-faults`: LEF, GDS, both netlists and both
Liberty views pass; `doc/handoff.rst` gives the figures, `runs/full-17.rst`
section 7 the read-back).
