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

The figures below come from run full-9, `make final` of this flow in an
empty build folder (`runs/full-9.rst`), and its whole sign-off run at commit
`a37a42b` (`--record`, `runs/signoff.csv`): **SIGNOFF PASS**, 29 checks
passed, with frozen, rebuilt, levels, faults and record not applicable
(1 h 51 min at 10 jobs). Setup is met by
+0.028 ns at slow and hold by +0.021 ns at fast, in both modes, with no
slew, capacitance or fanout miss at any corner.

Run full-9's synthesis, placement and clock tree ran at `cb3b106`, its
routing and first repair round at `221cb76`, its second round at `c17b502`
and the long-net repair, the third round and the final stage at `a37a42b`.
None of the commits between them changes an input of a stage that had
already run (`runs/full-9.rst`, section 1), and the stages repeat byte for
byte at their pinned thread counts (synthesis to routing equal runs full-7
and full-8), so `make final` of `a37a42b` or of a later commit that
changes only documents builds this design. The commits from `a37a42b` to
release `cfe6734` change documents, records and the project rows of
`signoff/pending` only; main has since changed the RTL and the flow
(below), so `make final` of main builds another design.

On run full-9's routed design the own checks passed (floorplan and scan
rules, fanout, clock tree, four-state simulation, scan shift) except stage
balance: the grid issue stage held 4.25 ns against 5.22 ns. It was a
project row in `signoff/pending`, which sign-off does not judge, until the
fifth RTL change (below). The earlier signed-off design, run full-6r3b (SIGNOFF PASS at
`52534ac`), was built by hand from rounds of three commits and is
superseded by run full-9 (`runs/full-6r3.rst`).

**Release 1.0 is commit `cfe6734` with run full-9.** At that commit
`signoff run signoff/bev_fusion.toml --release` on run full-9's database
found nothing open: 30 checks passed, record among them, with frozen,
rebuilt, levels and faults not applicable (36 min at 10 jobs; the release
run leaves out the kit's extra DRC rules for a design of this size, which
the full run above ran). The hand-off views build from the Makefile and
read back (`runs/full-9.rst`, sections 9 and 10). A first `--release` run
at `5a82db9` had failed `record` alone, on run full-6r3b's recorded
figures. `make signoff` was not run from a clean checkout of `cfe6734` as
one command: run full-9 was built by the same stages at the commits named
above, whose inputs equal `cfe6734`'s. Stage balance stays open as a
project row (below), which the release records with its figure.

**Since release 1.0, main carries three more RTL changes and a fourth
repair round.** The fifth RTL change (`f813bde`, specification section 8)
moves the quotient's rounding from divide 6 into the grid issue stage, for
stage balance. Run full-10 built it with `make final` up to three repair
rounds (`runs/full-10.rst`). Every own check passes on its final database,
and stage balance after routing passes with it: divide 6 5.31 ns, grid
issue 6.87 ns (4.25 ns in run full-9), grid read 7.14 ns, floor 5.22 ns.
So the routed stage-balance row of `signoff/pending` was removed. Run
full-10's whole sign-off run at `1f25169` ended **SIGNOFF FAIL**: 26 checks
passed, and three failed.
- `slack`: setup -0.033 ns at six clock-gate enables, behind a fanout
  buffer that round 3's slew and load repair inserted after its setup
  sizing.
- `electrical`: two loads over their limit (324.6 fF against 300, and
  608.8 fF against 600).
- `rtl`: `d_round` differed from the RTL at the first pipeline advance.

Fixes followed for each:
- Round 4 (`edbbf3e`; every round since `79ba596`) sizes up drivers over
  their load limit and sizes setup again after its repairs. On a copy of
  run full-10's database, round 4 read setup +0.056 ns, hold +0.035 ns and
  no slew or load miss after routing. 23 layout and timing checks of
  sign-off then passed there, `slack` and `electrical` among them.
- The `rtl` cause is a placement copy of an unreset register. The sixth RTL
  change (`f5eec59`) puts divide's stage 5 registers on the core reset.
  With it, `signoff run --only rtl` passes on run full-11's placed database,
  and the bench passes unchanged.

Run full-11 (`7393a3b`, `runs/full-11.rst`) was the first build of both
fixes. Its divide 6 fell to 5.01 ns at placement, under the floor, since
that stage held the step 3 add and the round decision alone. Its global
route stopped on the project's clock-detour check: the north trunk's
segment through the spine channel still needed 670 um for 346 um after the
reroute. The seventh RTL change (`12733b9`, merged as `eb55aa5`) adds the
round carry to quotient bits 5 to 2 in divide 6. Run full-12 of it
(`runs/full-12.rst`) holds every lift stage at or above the floor at
placement: divide 6 6.07 ns, grid issue 6.59 ns, grid read 5.65 ns. On the
same database `rtl` passes. Run full-12's global route passed the
clock-detour check (the trunk rerouted at 425 um for 344 um) with no
overflow, setup -0.38 ns and hold +0.05 ns on estimates. Its stages,
rebuilt on a new build machine by `make final`, repeated byte for byte up
to the detailed route (no routing or antenna violation). Its repair
rounds found two faults of the flow (`runs/full-12.rst`, section 7). The
chain removal stopped OpenROAD on an assertion in round 2, when two
endpoints reported one buffer chain (fixed in `ddb5314`). The long-net
repair saw only each endpoint's worst path, and after it setup stayed at
-0.352 ns, behind gates with no stronger variant that the rounds cannot
size. A partial sign-off run on that database (`slack` and
`electrical`) failed on the same path and on two loads over their limit
(612.6 and 608.6 fF against 600). The long-net repair now takes the
driver of every long net whose worst path is within the margin
(`33871ed`). Run full-13 (`runs/full-13.rst`) took run full-12's round 2
database on with that change: after its long-net stage setup read
-0.109 ns (TNS -0.302 ns), and two bank capture registers that hover at
their load limit from one routing to the next were over it again (0.62
and 0.63 pF against 0.60), with one SRAM read-data pin. The stage now
searches slew and load misses with 10% more wire capacitance at slow
(`aed27b7`), and run full-14 (`runs/full-14.rst`) takes run full-12's
round 2 database on with both changes: after its long-net stage setup
read -0.104 ns (TNS -0.232 ns) with no slew or load miss. Runs full-13
and full-14 have no final database yet; run full-14 goes on from its
round 3.

No build of main's RTL has a passing sign-off run yet, and release 1.0
stays the signed-off design. The figures in the table below are run full-9's and describe commit `a37a42b` (release `cfe6734`),
except where a row names runs full-10 or full-11.

The hand-off Liberty views no longer count a port driver inside their
arcs (`b5da756`, `doc/handoff.rst` section 3), as the sign-off tool's
notes on timing models advise. They were rebuilt on run full-9 and read
back against its sign-off run within 34.3 ps at slow and 17.3 ps at fast.

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained grid updates in 40,000 cycles | at least 20,000 | 34,348 | bench `test=workload` |
| Lift latency, no contention | at most 24 cycles | 17 | bench `test=workload` |
| Single-bank update rate | 1 per 2 cycles | 3,500 in 7,000 cycles | bench `test=single_bank` |
| Setup at slow, placed | WNS no worse than -0.44 ns | -0.086 ns, TNS -0.27 ns (own script) | full-12 placement at `12733b9` |
| Setup at slow, routed | 0 ns | met: +0.028 ns (`h_uv[22]` to `u_project.s2_partial[54]`), recovery +0.423 ns | full-9 sign-off |
| Hold, routed | 0 ns | met at slow and fast, both modes: +0.021 ns at fast (a write lane to bank4's `A_DIN[55]`) | full-9 sign-off |
| Port skew | 0.5 ns from the mean | met: core_clk 0.177 ns at slow, fabric_clk 0.016 ns | full-9 sign-off |
| Clock-pin slew | 150 ps at typical | 49 ps | full-9 sign-off |
| Slew, capacitance and fanout limits | none over | none at slow, typical or fast, in either mode (worst slew at slow 0.527 ns of 0.595 at bank0 `A_DIN[63]`) | full-9 sign-off |
| Stage balance | every lift stage at least 5.22 ns after routing | routed (full-10, fifth RTL change): all 16 stages, shortest divide 6 at 5.31 ns, grid issue 6.87 ns; placed (full-12, seventh change): all 16 stages, shortest grid read at 5.65 ns, divide 6 6.07 ns, grid issue 6.59 ns | full-10 final database at `1f25169` (`make final-checks`, `runs/full-10.rst` section 10), full-12 placement at `12733b9` |
| Fanout of lift registers | at most 32 loads | placed: worst 28; routed: worst 29 | full-12 placement, full-10 final database |
| RTL against the final netlist | no difference | none in the random runs, the rest proved | full-9 sign-off |
| Starting utilization | 52% | 51.93% | full-9 |
| Outline | about 1.6:1, die at most 2,894,110 um2 | 1.601:1, die 2,144.64 x 1,349.46 um (2,894,110 um2) | full-9 |
| Cells | about 33,000 (ceiling 66,000) | 46,654 cells in the synthesized netlist (46,634 with buffers and ties aside), 7,080 registers in the final netlist, CAM_FIFO_DEPTH 4 | full-9 sign-off |
| Scan | 8 chains of nearly equal length | 878 to 880 flops each, 7,033 scan flops, 3 lockup latches, shift simulated on the final netlist | full-9 |
| Clock tree | register insertion 3.0 ns, spread 0.5 ns, fabric_clk within 0.25 ns, SRAM lead 0.1 to 0.5 ns | 2.692 ns, 0.383 ns, +0.039 ns, 0.332 to 0.485 ns, all met | full-9 (`clock_tree.tcl`, `runs/full-9.rst` section 7) |
| Routing | Metal2 to Metal5, no violation | 0 router violations, 0 opens, 0 shorts, 0 antenna violations, no global-route overflow, 4,029,710 um of wire | full-9 sign-off |
| Kit DRC | no violation | 0 violations (the kit's deck, 862 rules) | full-9 sign-off |
| Static IR drop | 3% per rail | 0.20% (2.41 mV, VSS) at most | full-9 sign-off |
| Power, bench workload at typical | none given | 69.3 mW | full-9 sign-off |
| Coverage, lines and branches | 90% | 99.2% and 98.3% | full-9 sign-off |
| Mutants | 26 of 30, 14 of 20 control | 29 of 30 and 18 of 20 | full-9 sign-off |
| Liberty views against flat timing | port slacks within 50 ps | 34.3 ps at slow, 17.3 ps at fast (1,220 port checks each) | full-9 hand-off views, written at `b5da756` without a port driver inside, against its sign-off run at `a37a42b` (`make handoff-check`) |

## What is closed and what is open

Closed: the specification (`doc/spec.rst`), ports and registers
(`doc/interface.rst`), the design review table (`doc/design_review.rst`,
R1 to R16 and the closure findings C1 to C5), the bit-exact reference
model and its cases, the full-size RTL, and the self-checking testbench,
whose runs pass on the RTL, on the RTL as Yosys reads it and on the final
netlist, with coverage and mutants in CI. The RTL was frozen at commit
`dfb2519`; seven changes followed, each for a reason from a sign-off report
or a review finding (the label line buffer as one packed vector, the grid
read filled for finding C1, resets on the product registers of `align` and
`project`, and resets on every other lift-stage register of both, for the
`rtl` comparison, the quotient's rounding moved into the grid issue
stage, for stage balance, resets on divide's stage 5 registers, for the
`rtl` comparison of placement's register copies, and the round carry into
quotient bits 5 to 2 in divide 6, for stage balance). The flow runs from RTL to GDS at the frozen outline:
clock gates, synthesis without ABC's buffer trees, scan replacement and
stitching by placement, clock gates cloned by count and span with their
enable registers copied above 28 loads, a designed clock tree (trunk and
hubs placed by query, leaf trees by the tree builder, region balancing at
the trunk, `fabric_clk` padded at its root, SRAM clocks led by 0.36 to
0.45 ns), `scan_en` held at 0 for the timing repairs with the shift mode's
hold repaired in a pass of its own, routing without `-allow_congestion`,
antenna repair, four repair rounds on the routed and extracted database
(`flow/eco.tcl`: drivers over their load limit sized up, setup sized before
and after the slew, load and hold repair) with the long-net repair between
the second and the third (`flow/long_nets.tcl`: far loads of nets across
the spine behind their own buffers, strong drivers for long nets on setup
paths), all run by `make final`, and fill without decap. In this
commit's flow, synthesis puts no clock gate behind a gate of the RTL, each
clock gate is given to its registers' region before the hubs are placed,
and the SRAM tie cells sit beside their pins. The hand-off views build from the
Makefile and read back on run full-9 (`doc/handoff.rst`), and the
integration notes are in `doc/integration.rst`.

Closed in the last round, on run full-9, the design that `make final` of
`a37a42b` builds: setup, hold, slew and load after routing, and the own
clock-tree targets. The first repair round took out a chain of 35 buffers
that setup repair at global route had strung on one path (-1.028 to
-0.595 ns); the second sized to -0.333 ns, but 7 slew and 11 load misses
stayed on nets from one band to the other, which `repair_design` buffers on
a Steiner estimate far shorter than the routed wire. The long-net repair
(`flow/long_nets.tcl`, `a37a42b`) puts far loads behind their own buffers
and gives the drivers of long nets on setup paths strong buffers (the worst
path had spent 1.33 ns in an `o21ai_1` driving 0.111 pF across the spine):
no slew or load miss was left, and setup -0.203 ns. Round 3 sized to
+0.092 ns and read +0.028 ns after routing, as sign-off does
(`runs/full-9.rst`, sections 4 to 6).

Open, for the design of main (runs full-10 to full-12):

- A routed design of main's RTL, and its whole sign-off run. Run full-14
  (seventh RTL change, run full-12's stages up to round 2, then the
  long-net repair of `aed27b7`) is under way. Round 4 and the sixth RTL change
  address the three checks that run full-10's whole run failed, but so far
  only round 4's own figures, a partial sign-off run on run full-10, and
  the placed `rtl` checks of runs full-11 and full-12 show it. Run
  full-12's round 2 showed that routing every net again after a round's
  slew and load repair can cost 0.25 ns of setup (a `sg13g2_buf_1` fanout
  buffer on a net that its estimate took for short drove 0.291 pF once
  routed), which the later rounds must win back.
- Loads over their limit after the last rounds. On run full-12's
  long-net database sign-off found `u_grid.bank_capture[92]` (612.6 fF)
  and `u_label.cell_record[48]` (608.6 fF) over 600 fF, both
  `sg13g2_sdfrbpq_2` with no stronger variant. The long-net repair puts
  such a driver's loads behind a buffer beside it, now with a 10% margin
  on the wire capacitance, but in rounds 3 and 4 the load step can only
  size a driver up, and their slew and load repair buffers on the Steiner
  estimate of the net, which has missed such nets before. Whether run
  full-14 ends with such a miss is open.
- Setup after the long-net stage of run full-13 (-0.109 ns) was held by
  project's `s2_partial` registers, whose clock arrived 0.25 ns before
  their launching registers' and which an `sg13g2_xor2_1` on a net under
  the stage's 200 um fed; round 3's sizing did not move it (-0.111 ns).
  Whether rounds 3 and 4 of run full-14 close it is open.
- Stage balance after routing for the seventh change. It passes at
  placement with the grid read shortest (5.65 ns), a stage that gained
  about 0.9 ns from placement to the final database in run full-10.
- The clock-detour check stopped run full-11's global route: the north
  trunk's segment through the spine channel stayed at 670 um for a 346 um
  half perimeter after the reroute. The channel is near its capacity (108
  signal nets crossed its middle, 103 in run full-10), and whether the
  reroute finds a straight path depends on the placement; run full-12's
  did. Branch `detour` (`038e510`) routes such a net ahead of the signal
  nets on its straight path when the reroute fails. It is not merged,
  since run full-12 runs without it.

Three mutants survive in the whole run of full-9, as in full-6, full-6r
and full-6r3b, one of the 30 drawn and two of the 20 control mutants: the core
reset synchronizer's first stage stuck at 1 (22), an inverted constant bit
in the AXI4-Lite write condition (92), and the label unit's run enable
stuck at 1 (95). None of them changes a port under inputs that keep to the
specification, and the bench under sign-off cannot refer to the internal
signals that they change, so no bench check was added for them. Mutant 92
was proved equal to the RTL at every output by k-induction on a miter of
`axil_slave`. Mutant 22 was proved equal on the register crossing for
every reset of at least the specification's minimum length, and differs
only after shorter core pulses with `test_mode` at 1. Mutant 95 rests on
reading the RTL and on side-by-side simulation (3.1 million cycles without
a difference). The proofs and stress benches ran outside the repository
and are not committed (Ukmerge-BEV verification plan, section 3).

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
| `make final` | the clock tree, routing, up to four repair rounds on the routed database (`flow/eco.tcl`; a round with nothing to repair writes its start database unchanged) with the long-net repair between rounds 2 and 3 (`flow/long_nets.tcl`), fill and GDS; `make -C flow final-noeco` stops short of the rounds |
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
repeats. The hand-off views were last built and read back on run full-9
(`make handoff handoff-check` against its sign-off run at `a37a42b`: LEF,
GDS, both netlists and both Liberty views pass; `doc/handoff.rst` gives
run full-9's figures, `runs/full-9.rst` section 9 the read-back).
