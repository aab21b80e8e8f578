======================================================
Run full-12: the seventh RTL change (under way)
======================================================

1 Setup
=======

Run full-12 is ``make place``, then ``make -C flow final``, of commit
``12733b9`` (branch ``cut6``, merged into main as ``eb55aa5``; the next
commit of the branch, ``cfa44c8``, changes documents and
``signoff/pending`` only) in an empty build folder (worktree ``wt_12``,
cache ``build_12``). Against run
full-11 it carries the seventh RTL change (specification section 8): divide 6
adds the round carry to bits 5 to 2 of the quotient and passes the carry
out of bit 5, and the grid issue stage adds that carry to bits 10 to 6. The
grid uses bits 10 to 2 of the rounded quotient alone, so the function is
unchanged.

``signoff run signoff/bev_fusion.toml --only lock,design,bench`` on the
changed RTL passed with the same figures as before: 34,348 updates in the
sustained run, latency 17 cycles, 3,500 updates in the single-bank run.

2 Placement
===========

Synthesis, floorplan and placement took 19 minutes. The own placed checks,
run by hand on ``3_place.odb``:

.. code-block:: text

   PASS utilization: 52.39 % at floorplan (52 +- 3) from 865124 um2 of cells
   PASS scan chains: 8 chains of 879/879/879/880/879/880/879/880 flops, 7035 of 7035 scan flops, 3 lockup latches
   PASS check_floorplan: all 19 items pass
   divide 5    u_divide.s4_divisor[3]_reg     u_divide.s5_residue[41]_reg_clone1_1   100   7.43   85.4  ok
   divide 6    u_divide.s5_divisor[3]_reg     d_qx[5]_reg                             37   6.07   69.7  ok
   grid issue  d_qy[6]_reg                    u_grid.head_entry[28]_reg              844   6.59   75.7  ok
   grid read   u_grid.issue_row[5]_reg        u_grid.bank4.u_macro/A_ADDR[6]         840   5.65   65.0  ok
   PASS stage_balance: 16 stages at or above 5.22 ns, shortest grid read at 5.65 ns (65.0 %)
   PASS placed_slack: worst setup slack -0.086 ns, TNS -0.27 ns, bar -0.44 ns
   PASS fanout: 2752 lift registers at or below 32 loads, worst a_up[7]_reg with 28

Divide 6 went from 5.01 ns (run full-11) to 6.07 ns, and the grid issue
stage from 6.20 to 6.59 ns. The grid read, which this change does not
touch, is the shortest stage at placement; it held 6.22 ns placed and
7.14 ns on the final database in run full-10. The own check found the
``stage_balance`` row of ``signoff/pending`` stale, and the row is removed.

``signoff run signoff/bev_fusion.toml --only rtl -D final=3_place`` on the
placed database passed in 14 minutes: 7 of 7 items, 380 of 23,540 compare
points on the random runs, no difference.

3 Clock tree and after
======================

The clock-tree stage cloned 115 of 159 clock gates into 553 more and placed
the hubs (south at (1415.5, 424.6) um, north at (1491.3, 1104.5) um, west at
(253.0, 796.4) um). The region means after the hooks were 2.713 ns (south),
2.705 ns (north) and 2.735 ns (west), ``fabric_clk`` 2.728 ns, and the SRAM
clocks led their earliest read registers by 0.36 to 0.45 ns. After the
stage's repair, setup read +0.02 ns and hold +0.05 ns.

4 Global route
==============

The global-route stage took 36 minutes. The hook's first route sent the
north trunk's segment through the spine channel round again (2,498 um for
a half perimeter of 344 um), and its reroute straightened it this time:

.. code-block:: text

   [INFO FLW-0944] hook route: clock net clktrunk_core_north_0_net rerouted, 425 um for a half perimeter of 344 um
   [INFO FLW-0943] stage route: no clock net detoured

The reroute depends on the room that the placement leaves in the channel:
in run full-11 the same reroute gave 670 um. A change of
``flow/clock_detours.tcl`` on branch ``detour`` (``038e510``) routes such a
net ahead of the signal nets on its straight path when the reroute fails
(353 um on run full-11's clock-tree database, no gcell over capacity). It
is not in main, and run full-12 did not use it. After the stage's repairs,
setup read -0.38 ns (TNS -3.22 ns) and hold +0.05 ns on the global-route
estimates. The route had no overflow and 5,236,927 um of wire.

Detailed routing started at 12 threads and was ended after six minutes,
before it had written anything, so that the run stops between stages. The
cache holds ``4_cts.odb`` (MD5 prefix ``c55f231b``) and
``5_1_grt.odb`` (``5df7f8c7``); run full-12 goes on from the latter.

5 Detailed route
================

The next session ran the stage from ``5_1_grt.odb`` as the ``final``
recipe does (``make -C /opt/orfs/flow ... NUM_CORES=12 do-5_2_route`` in
worktree ``wt_12`` at ``cfa44c8``, whose ``rtl``, ``flow`` and
``constraints`` equal ``12733b9``'s and main's). It took 69 minutes
(4,152 s, peak 5.5 GB), in three detailed routes. The first went from
18,317 violations after its first iteration to none after the sixth. The
antenna repair then found 27 violations and inserted 38 diodes, and the
second detailed route went from 519 violations to none in five
iterations. The repair found one violation more and inserted 2 diodes,
and the third detailed route went from 27 violations to none in three
iterations, with no antenna violation left. The routed design has
4,038,243 um of wire and 444,982 vias (``5_2_route.odb``, MD5 prefix
``8f2595eb``).

6 Stages rebuilt on a new machine
=================================

The build machine was replaced before the repair rounds had written
anything that the next stage could take, and the cache (``build_12``)
was lost with it. The stages were run again in an empty build folder,
by ``make final`` at ``78da630`` (worktree ``wt_12r``), whose ``rtl``,
``flow`` and ``constraints`` equal ``12733b9``'s. They repeated byte for
byte:

.. code-block:: text

   4_cts.odb                  c55f231b9a6a953df220b3d6b4b127e1   (section 4: c55f231b)
   5_1_grt.odb                5df7f8c7682532ac3282a74754182f0f   (section 4: 5df7f8c7)
   5_2_route_before_eco.odb   8f2595eba6c47631fdc9332228b7e7b8   (section 5: 8f2595eb)

Synthesis to placement took 10 minutes, the clock tree 10, global routing
24 and detailed routing 35 (2,094 s at 12 threads, against 4,152 s in
section 5).

7 Repair rounds
===============

The rounds ran at 12 threads, each reading its database on the
extracted wires at slow (capacitance times 1.12) and fast (times 0.88).
Setup is the slow corner's, with 5% OCV and 0.26 ns uncertainty, hold the
worst of both corners; the figures are the rounds' own (``flow/eco.tcl``,
``flow/long_nets.tcl``).

.. code-block:: text

   stage                      before repair        after repair (estimates)   after routing
                              setup     TNS        setup     TNS              setup     TNS       hold
   round 1                    -1.234   -195.860    -0.407    -1.668           -0.459    -7.159    +0.022
   round 2                    -0.459     -7.159    -0.459    -2.153           -0.709   -57.351    +0.033
   long-net repair            -0.709    -57.351    -0.517    -2.421           -0.352    -1.745    +0.029
   round 3                    -0.352     -1.745    -0.254    -1.301           not routed (below)

Round 1 took out two buffer chains (37 and 23 buffers), sized setup to -0.341 ns, and moved 687 SRAM
tie cells back beside their pins (at most 52.3 um). Its routed database
had 3 slew and 7 load misses: bank5's ``A_ADDR[5]`` (0.72 ns of slew
against 0.60), ``u_grid.g_slice[0].u_slice.read_cls[2]`` (0.68 pF against
0.60), two bank capture registers and four SRAM read-data pins
(``A_DOUT``, 0.07 pF against 0.06). The read-data pins drive capture
registers that placement put about 260 um from the bank (bank0's
``A_DOUT[13]`` at (651, 214) um, its register at (908, 232) um), where
their fanout is.

Round 2's first start stopped OpenROAD on an assertion
(``std::vector::operator[]``, index out of range) two minutes in. The
chain removal (``flow/hold_trade.tcl``) had taken out a run of 4 buffers,
and a second endpoint reported the same run: the check against runs
already taken out read the first buffer's name through its destroyed
handle and let it through. The chain removal now keeps the names read when
the runs are found and skips a run that shares one with a run seen before
(``ddb5314``). The fix changes nothing where no run is reported twice, as
in round 1 (2 found, 2 taken out), so round 1 stands. Round 2 then ran:
setup sizing held -0.459 ns (TNS from -7.159 to -2.153 ns), and routing
every net again gave -0.709 ns, TNS -57.351 ns. The slew and load repair
after the sizing had put an ``sg13g2_buf_1`` (``fanout27956``) on the
label unit's ``cell_record[51]`` net, estimated short, which drove
0.291 pF once routed (1.48 ns); the label unit's scan-state paths fell
from -0.44 to -0.71 ns.

The long-net repair took 65 drivers of nets over 200 um on the worst path
to each endpoint within 0.15 ns, gave 10 of them a buffer beside them and
sized 35 up (``fanout27956`` to ``sg13g2_buf_8``), and put the six
register and SRAM outputs over their load limit behind buffers. After
routing, setup was -0.352 ns with no slew miss and two load misses. The
worst paths went through drivers that the stage had not seen, since it
read only each endpoint's worst path: ``_51156_`` (an ``sg13g2_xnor2_1``
driving 0.094 pF into ``u_project.s2_partial[65]``, 0.975 ns, behind
``_51391_``, which the stage had buffered), ``_51273_`` (an
``sg13g2_xnor2_1``, 0.083 pF, into ``s2_partial[67]``, -0.310 ns) and
``u_label.cell_record[48]`` (0.609 pF, 1.35 ns, into the label unit's
scan state, -0.212 ns). The rounds size cells only and cannot repair a
gate with no stronger variant, and round 3's sizing stopped at
-0.254 ns.

``signoff run signoff/bev_fusion.toml --only slack,electrical,clocks -D
final=5_2_route -j 3`` on the long-net repair's routed database (at
``ddb5314``, whose flow inputs from round 2 on equal this run's) gave:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 165 s
           fail capacitance/func/slow_1p08V_125C: 2 pins over; worst u_grid.bank_capture[92]_reg/Q 612.6 fF (at most 600), u_label.cell_record[48]_reg/Q 608.6 fF (at most 600)
           fail capacitance/shift/slow_1p08V_125C: 2 pins over; worst u_grid.bank_capture[92]_reg/Q 612.6 fF (at most 600), u_label.cell_record[48]_reg/Q 608.6 fF (at most 600)
   FAIL  slack        35 of 36 items passed, 165 s
           fail setup/func/slow_1p08V_125C: -0.35218 ns (at least 0), u_project.s1_tag_copy[7]_reg/Q to u_project.s2_partial[65]_reg/D; 9 of 15715 endpoints miss, by 1.745 ns in all
   PASS  clocks       16 of 16 items passed, 486 s

Hold passed at every corner in both modes, and the clock checks passed.
This is not a sign-off of the design: the run left out every other check
and the database is not the final one.

Round 3 was ended in its detailed route, by a watcher started to stop
run full-12 once round 3 had written its database: its condition counted
the log's date lines and fired at once. Run full-12 therefore has no
routed database after the long-net repair, and rounds 3 and 4, fill and
the final stage were not run. Run full-13 (``runs/full-13.rst``) takes
run full-12's round 2 database on with the long-net repair changed so
that it takes every long net's driver whose worst path is within the
margin (``33871ed``).
