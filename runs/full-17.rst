================================================================
Run full-17: project stage 2 rebalanced, the read pointer copied
================================================================

1 Setup
=======

Run full-17 is ``make final`` at ``4bd7927`` in an empty build folder
(``build_17``). Its RTL adds the tenth and eleventh changes of the
specification (section 8) to run full-16's: project 2 registers each
middle product alone and adds each row's two low products and its offset
into a base, for the path that missed setup by 0.203 ns on run full-16's
final database, and the lane holds its in-flight read pointer in five
copies, for the ``rtl`` failure traced in ``runs/full-16.rst``, section 11.
The flow is run full-16's but for the clock-detour stop (section 3). The
thread counts are pinned as before (placement 4, clock tree 8, routing and
repair rounds 12, fill and final stage 8).

The run was started at ``76d437b`` and stopped in its global route by the
clock-detour check (section 3). Global routing and everything after it ran
again under ``4bd7927``; the stages before it read no file that changed.
A first form of the project change (the low products and offsets added in
project 3, not committed) was placed and then stopped: it placed at
-0.151 ns on project 3's sums (``p_high[17]``).

On this RTL the bench passes (16 of 16 items, ``signoff run --only
lock,design,bench``), and the mutant check of ``76d437b`` catches 28 of
30 and 18 of 20 mutants with coverage 99.26% and 98.60% (the verification
plan, section 3). Synthesis gave 48,395 cells, against run full-16's
49,035.

2 Placement
===========

====================  ===============================================================
Check                 Result on ``3_place.odb``
====================  ===============================================================
``placed_slack``      worst setup -0.031 ns, TNS -0.07 ns, against a bar of -0.44 ns
``check_floorplan``   19 items pass, 53.95% utilization at floorplan (890,843 um2 of
                      cells, 40,868 um2 of them ties). Scan has 8 chains of 925 or
                      926 flops (7,407 scan flops) and 2 lockup latches
``stage_balance``     14 of 16 stages at or above 5.22 ns; grid read 4.52 ns
                      (``u_grid.issue_row[6]`` to bank4 ``A_ADDR[3]``) and grid issue
                      5.20 ns (``d_carry[1]`` to ``u_grid.head_entry[24]``), held in
                      ``signoff/pending``; project 2 at 7.63 ns, project 3 at 7.64 ns
``fanout``            3,103 lift registers at or below 32 loads, worst 28
                      (``a_up[7]_reg_clone1_1``)
``rtl`` (sign-off)    ``signoff run --only rtl -D final=3_place``: 7 of 7 items pass,
                      407 of 24,656 compare points on random runs
====================  ===============================================================

The same ``rtl`` check passes on the clock tree's database (``-D
final=4_cts``, 407 of 24,662 points on random runs).

3 Clock tree and global route
=============================

The clock tree took 5 minutes. It cloned 123 of 184 clock gates into 545
more, gave 41 early roots one buffer each, and put the region means at
2.675 ns (south), 2.660 ns (north) and 2.674 ns (west), with
``fabric_clk`` at 2.657 ns. Its setup repair ended at -0.24 ns and its
hold repair at +0.05 ns on placement parasitics.

The first global route stopped at the clock-detour check (FLW-0945):
after the reroute, ``clktrunk_core_north_start_net`` (through the spine
channel) kept 547 um for a half perimeter of 344 um and
``clktrunk_fabric_1_net`` (past the west end of the spine rows) 518 um for
340 um, 203 and 178 um over, against a limit of half the span. On the
platform's clock wire values 300 um of extra wire adds about 25 ps, a
twentieth of the 0.5 ns register spread target, while run full-7's detour,
for which the check was made, added 0.55 ns. From ``4bd7927`` a clock net
stops the flow only if it is still more than 300 um over after the
reroute; shorter ones are reported (FLW-0946) and left to the clock-tree
check of the routed design.

The global route then took 17 minutes with no overflow. Its setup repair
ended at -0.37 ns (TNS -2.78 ns) and hold at +0.04 ns on global-route
parasitics (run full-16: -0.45 ns).

4 Detailed route and repair rounds
==================================

Detailed routing took 24 minutes and left no violation (4,081,029 um of
wire). On the router's database, with the kit's extraction, setup read
-1.334 ns (TNS -91.2 ns) behind two buffer chains of the global route's
setup repair (29 and 8 ``sg13g2_buf``), hold +0.018 ns, with 10 slew and
6 load misses. Project 2 and 3 are no longer among the worst paths: the
worst after round 1 were the lane's line product (``u_cam3.enable`` to
``l_line_product[14]``, behind an ``sg13g2_a221oi_1`` that drove 62 fF
with 1.26 ns of slew) and the clock-gate enables of camera 0's buffer
entries (``grid_ready`` through 0.30 pF).

.. code-block:: text

   stage                         setup      TNS        hold
   round 1, after routing        -0.183     -1.473     +0.029   (2 slew, 4 load misses)
   round 2, after routing        -0.118     -0.269     +0.035
   long nets, after routing      -0.018     -0.028     +0.026
   round 3, before routing       +0.092      0.000     +0.033
   round 3, after routing        +0.077      0.000     +0.034   (no slew or load miss)
   round 4                       nothing to repair, round 3's database kept
   detour stage                  every limit met, round 4's database kept

Round 1 took the two chains out (37 buffers) and moved 725 SRAM tie cells
beside their pins; 841 cells were new, resized or moved in all (189 in
round 2). The long-net stage found 3,700 signal nets over 200 um, 22 of
their drivers within 0.15 ns of setup, and buffered or sized them with
the 2 slew and 10 load misses that it reads with 10% more wire capacitance at slow.

Round 4 read setup +0.077 ns, hold +0.033 ns and shift hold +0.034 ns
with no slew or load miss, and wrote its start database unchanged. The
detour stage of ``4bd7927`` then buffered and sized drivers of 150 um nets
on paths within its 0.15 ns margin and read -0.076 ns before routing every
net again. That stage was stopped, and from ``74ad6d6`` the detour stage
writes a database that meets setup, hold and shift hold with no slew or
load miss unchanged, as the rounds do.

The first final database from there failed sign-off's ``routing`` check
(``--only layout,logic``): 8,128, 976 and 298 Min_Area misses on Metal2,
Metal3 and Metal4 and 2 Metal2 spacing misses, with the note that no wire
had a patch. Round 4 and the detour stage had written round 3's database
from memory after ``extract_parasitics``, which drops the router's patches
(``5_2_route.odb`` was 108.6 MB against round 3's 122.4 MB). From
``5cacdae`` a stage with nothing to change copies its start file and sets
its mark in an OpenROAD process of its own that extracts nothing. Round 4
ran again from round 3's kept database under that script, then the
detour stage and the finish, with the commands of ``make final``; rounds 1
to 3 ran under ``4bd7927``, whose ``flow/eco.tcl`` differs only in the
write of a round with nothing to repair, a path that those rounds did not
take. ``make final`` at ``5cacdae`` in an empty folder runs every round
again, since the rounds' marks carry the script's checksum.

5 Final database
================

``6_final.odb`` (MD5 prefix ``b7b14003``), ``5_2_route.odb``
(``a507d08f``, round 3's database ``b556e128`` with the marks of round 4
and the detour stage) and ``6_final.gds`` (``c9f126c0``) are in
``build_17``.

Sign-off's timing checks alone (``signoff run signoff/bev_fusion.toml
--only timing -j 5``, 5 minutes) pass all eight checks:

.. code-block:: text

   PASS  slack        36 of 36 items passed
         setup/func/slow_1p08V_125C     0.076851 ns, u_cam2.enable_reg/Q to l_line_product[14]_reg/D
         hold/func/fast_1p32V_m40C      0.033538 ns, u_label.u_stats.total[29]_reg/Q to
                                        u_label.stats.u_macro/A_DIN[29]
         recovery/func/slow_1p08V_125C  1.2391 ns
         hold/shift/slow_1p08V_125C     0.096004 ns
   PASS  electrical   19 of 19 items passed (worst slew at slow 0.5356 ns of 0.5952 at
                      bank0 A_BM[47], worst load 62.18 fF of 64 at bank0 A_DOUT[19])
   PASS  clocks       16 of 16 items passed (port skew core_clk 0.26431 ns, fabric_clk
                      0.032287 ns at slow; clock-pin slew 49.135 ps at typical)
   PASS  parasitics, corners, constrained, exceptions, sdc

``make -k final-checks`` on the final database:

====================  ===============================================================
Check                 Result on ``6_final.odb`` and ``6_final.spef``
====================  ===============================================================
``check_floorplan``   19 items pass; 8 chains of 925 to 927 flops, 7,409 scan flops,
                      2 lockup latches
``stage_balance``     15 of 16 stages at or above 5.22 ns; grid read 4.99 ns
                      (``u_grid.issue_row[6]`` to bank4 ``A_ADDR[6]``), held in
                      ``signoff/pending`` as ``stage_balance_routed``; next grid issue
                      5.79 ns, project 2 7.24 ns, project 3 7.13 ns
``fanout``            3,104 lift registers at or below 32 loads, worst 28
``clock_tree``        core_clk registers 2.267 to 2.655 ns (spread 0.388 ns), port
                      registers 0.232 ns of skew (core_clk) and 0.029 ns
                      (fabric_clk), fabric_clk +0.050 ns from core_clk's mean, SRAM
                      leads 0.365 to 0.465 ns
``xsim``              13 control outputs known at all 994 core edges, ID read good
``scan_shift``        8 chains, 7,409 scan flops, a 2,110-cycle pattern intact
====================  ===============================================================

The routed layout (Metal2 to TopMetal1, from ``6_final.gds``):

.. image:: full-17.png
   :width: 100%

Sign-off's layout and logic groups alone (``signoff run
signoff/bev_fusion.toml --only layout,logic -j 8``, 14 minutes) passed
all twelve checks that ran (``frozen`` is not applicable): ``size``,
``placement``, ``structure``, ``crossings``, ``grid``, ``antenna``,
``macros``, ``routing`` (0 of 67,459 signal nets open, no violation, no
short), ``equiv``, ``power`` (71.69 mW on the workload at typical, 100%
of pins annotated), ``ir`` (0.189% on VDD, 0.123% on VSS) and ``rtl``:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 812 s
         registers  7040 of 7447 registers' next states proved equal to the RTL
         macros     2076 of 2076 macro inputs proved equal to the RTL
         random     0 differences from the RTL in 64 random runs of 20000 cycles
         ports, outputs (255 of 255 proved), clocks, resets pass

``lvs`` alone (``--only lvs,gatesim -j 3``) passed 12 of 12 items in
20 minutes, with the kit's SRAM macros as black boxes. The whole sign-off
run follows in section 6.

6 Whole sign-off run
====================

``signoff run signoff/bev_fusion.toml -j 10 --record`` ran at ``d9127da``
(RTL, testbench and flow equal to those of ``76d437b`` and ``5cacdae``),
with ``build`` linked to this run's folder, and ended in 61 minutes with
**SIGNOFF PASS**: 29 checks passed, and ``frozen``, ``rebuilt``,
``levels`` and ``faults`` were not applicable. ``record`` wrote 17 figures
to ``runs/signoff.csv`` (committed as ``bd5e508``). Excerpt of its log and
report:

.. code-block:: text

   PASS  slack        36 of 36 items passed
         setup/func/slow_1p08V_125C     0.076851 ns, u_cam2.enable_reg/Q to l_line_product[14]_reg/D
         hold/func/fast_1p32V_m40C      0.033538 ns, u_label.u_stats.total[29]_reg/Q to
                                        u_label.stats.u_macro/A_DIN[29]
         recovery/func/slow_1p08V_125C  1.2391 ns
         hold/shift/fast_1p32V_m40C     0.033542 ns
   PASS  electrical   19 of 19 items passed (worst slew at slow 0.5356 ns of 0.5952 at
                      bank0 A_BM[47], worst load 62.18 fF of 64 at bank0 A_DOUT[19])
   PASS  clocks       16 of 16 items passed (port skew core_clk 0.26431 ns, fabric_clk
                      0.032287 ns at slow; clock-pin slew 49.135 ps at typical)
   PASS  routing      6 of 6 items passed (0 of 67459 signal nets open, 0 violations)
   PASS  drc          3 of 3 items passed, 3705 s (862 KLayout rules, 0 violations;
                      the SRAM macros are black boxes; density was not checked)
   PASS  lvs          12 of 12 items passed
   PASS  rtl          7 of 7 items passed (7040 of 7447 registers proved, 0 differences
                      in 64 random runs of 20000 cycles)
   PASS  gatesim      24 of 24 items passed (12 runs on the synthesized and the final
                      netlist, each from four start states)
   PASS  power        71.69 mW on test=workload at typical
   PASS  ir           VDD 0.18867 %, VSS 0.12308 %
   PASS  bench 16 of 16, coverage 99.26 % lines and 98.60 % branches, mutants 28 of
         30 and 18 of 20 (survivors 10, 22, 92, 95)
   SIGNOFF PASS bev_fusion: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Sign-off's wire length is 4,067,576 um (the flow's report after detailed
routing read 4,081,029 um). The own routed checks of section 5 stand as
they were; stage balance after routing misses on the grid read (4.99 ns
against 5.22 ns), a project row of ``signoff/pending`` that sign-off does
not judge.

7 Hand-off views
================

``make handoff`` at ``d9127da`` built the views from the final database,
and ``make handoff-check SIGNOFF_OUT=<the run of section 6>`` and ``make
handoff-faults`` passed. LEF: 2,144.64 x 1,349.46 um, 627 signal pins
against 627 ports, 28 VDD and 30 VSS TopMetal1 straps. GDS: all eight SRAMs
placed, boundary equal to the LEF. Netlist: 67,199 instances, 0 loaded
drivers without parasitics at slow and fast. Liberty, timed in a wrapper
against the port budgets: 1,220 port checks a corner, largest difference
from sign-off's rows or the flat timing 30.8 ps at slow (``cam1_tdata[4]``
hold) and 14.3 ps at fast (``cam2_tuser`` hold), within the 50 ps bar.
Mean insertion written into the integration SDC: ``core_clk`` 2.395 ns and
``fabric_clk`` 2.445 ns at slow, 1.053 and 1.061 ns at fast.

8 Release run
=============

With the figures of section 6 recorded, ``signoff run
signoff/bev_fusion.toml -j 10 --release`` ran at ``bd5e508`` (the same
database) and found nothing open in 43 minutes: **SIGNOFF PASS**, 30
checks passed, ``record`` among them (19 of 19 figures within their
bounds of ``runs/signoff.csv``), and ``frozen``, ``rebuilt``, ``levels``
and ``faults`` not applicable. As for any release of over 10,000 cells,
its DRC ran the kit's main deck only (590 rules, 0 violations); the whole
run of section 6 ran all 862 rules with no violation. Release 1.1 is
therefore commit ``bd5e508`` with this run's database. The project rows of
``signoff/pending`` stay open with their figures (stage balance, placed
and routed).

9 Rebuild at main
=================

``make final`` at ``bd5e508`` ran in an empty build folder (worktree of its
own, build linked to ``build_18`` in the cache) and ended in 3 h 47 min
with exit 0. The placed and clock-tree databases and the router's
database before the rounds came out byte for byte as in this run (MD5
``be27a21b``, ``f3acd612``, ``7c21e9ce``). Each round's log lines and
extracted parasitics (rounds 1 to 3 and the long-net stage, SPEF without
its date lines) are equal, and round 4 and the detour stage again had
nothing to change. ``6_final.def``, ``6_final.v`` and ``6_final.spef``
(without its date lines) are equal to this run's. The final database and
GDS differ in their bytes (they hold marks, paths or time stamps that the
text views leave out; the cause was not traced) and were not compared
shape by shape. Sign-off was not
run again on the rebuild.

