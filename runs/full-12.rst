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
