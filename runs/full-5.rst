.. ============================================================================
.. full-5.rst                   Run full-5: tree after full-4, filled grid read
.. ============================================================================

=========================================================
Run full-5: clock tree after run full-4, grid read filled
=========================================================

1 Setup
=======

The run went from synthesis to GDS at commit ``25e845f``, whose flow is
that of commit ``8d6a8ec``, with placement at 4 threads, the clock tree at
8, routing at 6 and the final stage at 8 (``make -C flow final-noeco``'s
stage, without the repair round). An earlier start of the same commit was
cut off with its machine before the final stage; this run repeats it from
an empty build folder. Its changes against run full-4 are listed below.

=========================================  =============================================
Change                                     Reason
=========================================  =============================================
Grid read filled: the issue register       review finding C1: the grid read was 2.86 ns
holds the cell, bank and word are decoded  of Liberty delay against the 5.22 ns floor
on the way to the bank pins (RTL)
Product registers of ``align`` and         ``rtl``: random simulation differed at
``project`` reset (RTL)                    registers without reset (run full-2)
Synthesis without ABC's buffer trees       ``files.synth`` held 93,599 cells against
(``flow/buffer_bypass.v``)                 sign-off's ``size`` bar of 99,000
Gates cloned also by span (250 um)         12 clock pins over 150 ps of slew, gate
                                           wires up to 378 um (run full-4)
A buffer per branch at the trunk           the south junction drove three branches
junction, trunk buffers 400 um apart,      600 um apart; the north band 0.3 ns late
taps within 200 um                         once routed
Platform cell views in the flow            sign-off reads them; the kit's newer views
                                           did not flag a 645 fF load
Global-route hook reports the region       global-route parasitics put the north band
means and pads no trunk                    0.6 ns late, the routed design 0.3 ns
=========================================  =============================================

2 Clock tree
============

On the clock-tree database (``4_1_cts.log``), 110 of the 188 gates were
cloned into 549 more, at most 16 registers and 250 um a gate. The hubs
stand at (1,412.3, 412.3) um for the south band (273 sinks), (1,510.3,
1,102.2) um for the north band (225) and (240.8, 812.6) um for the west
block (273); ``fabric_clk``'s hub at (843.3, 1,287.7) um has 9. Balancing
gave the south band 5 pad buffers and ``fabric_clk`` 8; the region means
were then 2.901, 2.819 and 2.842 ns, and ``fabric_clk``'s 2.844 ns against
2.854 ns, on placement parasitics. Each SRAM clock led its earliest read
register by 0.41 to 0.51 ns there, with no level moved.

The routed figures below come from ``scripts/clock_tree.tcl`` on the final
database with the flow's SPEF, at slow (``make -k final-checks``).

===================================  ===========  ===========  ==========
Figure                               full-4       full-5       target
===================================  ===========  ===========  ==========
core_clk register insertion, max     3.012 ns     3.469 ns     3.0 ns
core_clk register spread             0.812 ns     1.164 ns     0.5 ns
Region means (north, south, west)    2.735,       2.630,       equal
                                     2.508,       2.846,
                                     2.423 ns     2.629 ns
fabric_clk mean against core_clk     +0.054 ns    +0.104 ns    0.25 ns
Port registers, core_clk spread      0.331 ns     0.295 ns     0.5 ns
                                                  (2.447 to
                                                  2.742 ns)
SRAM clock lead                      0.391 to     0.472 to     0.1 to
                                     0.507 ns     0.510 ns     0.5 ns
Largest clock net fanout             8            8            8
===================================  ===========  ===========  ==========

The region means now lie within 0.22 ns of each other and the port
registers within 0.3 ns, and sign-off's ``clocks`` check passes in full
(port skew and clock-pin slew). The spread of 1.164 ns comes from a few
registers of the north band up to 3.469 ns (the latest a read register of
the statistics SRAM), against a north mean of 2.630 ns; the clock-pin slew
of run full-4 (12 pins, 969 ps) is gone with the gates cloned by span.
Three SRAM clocks lead by 0.501 to 0.510 ns, just over the 0.5 ns bar:
their lead was 0.50 ns at the tree already (section 2), with no margin
left for the drift at routing that review finding C4 gives.

The picture ``full-5-clocks.png`` is the flow's own clock picture of the
final stage.

3 Repair and routing
====================

=======================================  =====================  ==================
Step                                     Setup at slow (ns)     Hold (ns)
=======================================  =====================  ==================
Clock tree, after the tree's repair      +0.02                  +0.05
Global route, before repair              -1.678 (316 ends)      not reported
Global route, after setup repair         -0.007 (409 buffers,   not reported
                                         467 cells resized)
Global route, after hold repair          -0.24, TNS -3.25       +0.05
=======================================  =====================  ==================

Hold repair at global route found 464 functional endpoints under its
0.05 ns margin, inserted 24 buffers and stopped short of the margin on the
rest (RSZ-0064, slack +0.025 ns left), since a hold buffer there costs setup
on the same paths: the worst setup went from -0.007 to -0.24 ns. Global
routing left no overflow (Metal2 64%, Metal3 61%, Metal4 24%, Metal5 32%
of the resources). The global-route stage took 70 minutes, 61 of them in
the project's repair hook. On global-route parasitics the region means
were 2.931 ns (south), 3.408 ns (north), 2.727 ns (west) and 2.902 ns
(``fabric_clk``), which the hook only reports.

Detailed routing took 125 minutes at 6 threads, three antenna rounds
included, and ended with no router and no antenna violation; the final
stage added fill without decap.

4 Whole sign-off run
====================

``signoff run signoff/bev_fusion.toml -j 6 --record`` was run on the final
database in 128 minutes, with the pending list of that time (rows of run
full-2). It ended SIGNOFF FAIL: ``clocks`` failed only on its stale row,
and ``rtl`` failed without a row. Its figures are in ``runs/signoff.csv``.

=====================  ===========================================================
Check                  Result
=====================  ===========================================================
slack                  open: setup -1.958 ns at slow, 277 of 15,725 endpoints,
                       TNS -181.6 ns; hold met at slow and fast in both modes
clocks                 passes in full (port skew, clock-pin slew); the stale
                       pending row of run full-2 was its only failing item
electrical             open: slew over the limit on 133 pins and capacitance on
                       52 at slow (worst 834 fF, limit 300)
rtl                    open: 67 differences in 64 random runs, first a_up[10]
                       in cycle 515
lvs, routing,          pass; IR drop 0.22% on VSS and 0.13% on VDD, power
antenna, equiv,        69.0 mW on the workload at typical, 28 of 30 and 18
gatesim, power, ir,    of 20 mutants caught
macros, grid,
placement, crossings,
structure, size,
bench, coverage,
mutants, corners,
parasitics, sdc,
constrained,
exceptions, design,
lock
drc                    passes: 862 rules, 0 violations
=====================  ===========================================================

The worst setup path (``timing/func/slow_1p08V_125C/setup.rpt`` of the
run) starts at ``u_grid.g_slice[4].u_slice.write_lane[0]``, whose Q drives
199 fF and a hold delay cell (``hold27561``, ``sg13g2_dlygate4sd3_1``) that
drives 535 fF at 3.37 ns of slew and takes 3.08 ns. The global-route stage
repaired slew and load before its hold repair and not after, so the load
of the hold buffers was never repaired; ``flow/grt_repair.tcl`` now
repairs slew and load after the hold repair too. The worst capacitance,
``u_grid.g_slice[5].u_slice.read_sampled_reg`` Q at 834 fF, drives only
five pins (four clock-gate clones placed by span and the scan input of a
register in slice 3), so the load is wire; why the global-route repair left
such nets unbuffered is not yet found.

Hold was met everywhere. The capture gate clones of slice 5 show 5.6 ns of
slew on their GATE pins, from the same net.

5 Own checks after routing
==========================

``make -k final-checks`` on the final database: floorplan and scan rules
pass (19 items), stage balance passes (all 16 stages, shortest 7.96 ns,
the grid issue), four-state simulation from reset and the scan shift pass
(8 chains of 878 or 879 flops, 2 lockup latches). Fanout fails: the enable
registers of two clock gates of ``project`` drive 37 and 36 loads, since
each gate clone loads the enable. The clock-tree check fails as given in
section 2. The stage-balance script printed nine STA-0101 warnings (an
object 'NULL' not found) before its table; their source was not traced.

6 Repair round on the routed database
=====================================

``flow/eco.tcl`` was run on a copy of this run's routed database
(``5_2_route.odb``) at 8 threads, followed by fill, the final stage and
the GDS, in 104 and 8 minutes. Its parasitics are those of the hand-off
views; its starting figures equal sign-off's (setup -1.957 ns, TNS
-180.1 ns).

======================================  ======================================
Step                                    Result
======================================  ======================================
Slew, load and fanout repair            43 slew and 11 fanout misses, 23 cells
                                        resized, 16 buffers
Setup repair, sizing and pin swaps      64 cells resized, 24 pin swaps; +0.021
                                        ns on its estimates
Hold repair, both modes                 3 buffers
Detailed route of every signal net      18,191 violations at the first pass,
                                        0 after 7; 27 and then 1 diodes, no
                                        antenna violation left
After the round, hand-off parasitics    setup -0.951 ns, TNS -129.5 ns; hold
                                        +0.028 ns
After the round, the flow's report      setup -0.024 ns, TNS -0.09 ns, 7
                                        endpoints; hold +0.016 ns
======================================  ======================================

The round routes clean and repeats the router at a pinned thread count, so
``make final`` now runs it. The gap between its own estimate and the
re-extracted figure, and between the hand-off parasitics (the kit's rules,
as sign-off) and the flow's report (the platform's rules), is not yet
explained; the worst slew after the round is on the scan-enable pins of the
label line's gate clones (4.36 ns against 2.51). The repaired database has
had no sign-off run.

The round's earlier designs failed as follows, each seen here:
rebuffering inside setup repair stops at RSZ-0074 (a tree from global
routes reaching 1 of 3 pins) on a routed database, also after a fresh
global route in the session; cloning and buffer removal reach the same
code; without ``global_route -start_incremental`` the router's net
callbacks crash (``addDirtyNet``, ``getPinGridPositions``).

7 Sign-off of the repaired database
===================================

The database that the repair round left (section 6) had a whole sign-off
run of its own, from a checkout of commit ``e41e167``, whose design and
flow inputs up to routing equal those of this run, with the round of
branch ``eco`` at ``351295f``. It is called full-5e in the run table.
The figures below are sign-off's, at slow unless named.

=====================================  ===============  ===============
Check                                  full-5           full-5e
=====================================  ===============  ===============
Setup, worst                           -1.958 ns        -0.432 ns
Setup, endpoints missed                277              71
Setup, TNS                             -181.6 ns        -7.9 ns
Hold, worst (fast)                     +0.005 ns        +0.034 ns
Slew, pins over the limit              133              90
Capacitance, pins over the limit       52               40
``rtl`` random differences             67               66
DRC                                    0                0
=====================================  ===============  ===============

The run ended SIGNOFF FAIL with ``slack``, ``electrical`` and ``rtl`` open
under the rows of their time, and ``record`` failed, since
``runs/signoff.csv`` holds run full-5's figures and this run was not
recorded. Every other check passes, equivalence with the synthesized
netlist and gate-level simulation among them, so the round changed no
function. The worst setup path now runs from ``u_cam3.read_index[1]`` to
``u_lane.header_position[29]``. The remaining misses are grouped below (the synthesized gates are the clock
gates that synthesis added for register enables, named ``_786xx_``).

========================================================  =====  =========
Start to end                                              Paths  Worst
========================================================  =====  =========
``u_cam3.read_index`` to ``u_lane.header_position``       6      -0.432 ns
``u_label.cell_record`` to ``u_label.u_stats.total``      3      -0.368 ns
``scan_done`` to ``epoch_time``                           3      -0.235 ns
``u_axil.x_addr`` to read data and synthesized gates      18     -0.231 ns
``u_cam2.enable`` to synthesized clock gates              24     -0.162 ns
``cam1_tvalid`` to the camera 1 entry gates               5      -0.058 ns
``u_label.cell_record`` to fetch and ``stats`` macro       3      -0.150 ns
Others (camera state, ``project`` stage 2)                3      -0.095 ns
Write lanes to ``bank4`` data pins                        6      -0.077 ns
========================================================  =====  =========

The electrical misses are on the same nets as before the round. The worst
slew is on the scan enable pins of the label line's gate clones (3.92 ns
against 2.51), whose scan enable leaf net drives 134 loads across the die.
``repair_design`` passes over nets that case analysis holds constant, and
the functional constraints hold ``scan_en`` at 0, so neither the flow nor
the round buffered it. On the repaired database, the same repair with
``scan_en`` and ``test_mode`` free took that slew from 2.37 to 1.07 ns on
placement parasitics, with 174 buffers in 79 nets. The worst load,
``read_sampled`` of slice 5 (805 fF), is a long net that the flow's
global-route parasitics put at 445 fF: the kit's extraction rules gave the
nets above 100 fF 1.45 to 1.59 times the platform's estimate on run full-5's
routed database.

The own scripts on the repaired database (``make -k final-checks``) give
the same results as before the round: floorplan, stage balance (shortest
stage 7.95 ns), four-state simulation and scan shift pass; the clock tree
(insertion 3.475 ns, spread 1.149 ns, bank1, bank3 and bank5 leading by
0.501 to 0.507 ns) and the routed fanout (``u_project.g_stage[1]`` enable
register with 38 loads) fail.

8 Next
======

- Reset the stage registers of ``align`` named in the ``rtl`` pending row.
- Repair slew and load after the hold repair (in the flow now), and find
  why far-apart loads stay unbuffered.
- Give gate clones their own enable buffer, or clone the enable register
  with the gate.
- Aim the SRAM clock lead at about 0.40 ns at the tree.
- Repair slew and load with ``scan_en`` and ``test_mode`` free of case
  analysis, in the flow and in the round.
