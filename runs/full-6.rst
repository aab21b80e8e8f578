.. ============================================================================
.. full-6.rst                   Run full-6: resets, enable copies, free repair
.. ============================================================================

=============================================================
Run full-6: lift resets, enable copies, repair with scan free
=============================================================

1 Setup
=======

The run went from synthesis to the clock tree at commit ``afe76ad``, and
from global routing on at commit ``20d0bd0`` (branch ``run6``, merged into
main), whose files for the earlier stages equal those of ``afe76ad``.
Placement ran at 4 threads, the clock tree at 8, and routing and the repair
round at 12. Its changes against run full-5 are listed below.

=========================================  =============================================
Change                                     Reason
=========================================  =============================================
Every lift-stage register of ``align``     ``rtl``: ``s3_up`` was loaded at the first
and ``project`` reset (RTL)                advance from stage-2 operands never written
Enable registers copied when cloned        ``fanout_routed``: two enable registers at
gates load them above 28                   37 and 36 loads (run full-5)
SRAM clock lead above 0.45 ns cut by       bank1, bank3 and bank5 led by 0.501 to
up to two buffers ahead of the pin         0.510 ns once routed (limit 0.5)
Slew and load repaired with ``scan_en``    ``repair_design`` passes over nets that case
and ``test_mode`` free, at global route    analysis holds constant; a scan enable leaf
and in the repair round                    net drove 134 loads at 4.36 ns of slew
Slew and load at global route repaired     the kit's extraction gave nets above 100 fF
on 1.4 times the platform's capacitance    1.45 to 1.59 times the platform's estimate
Reroutes inside the global-route hook      the first start stopped at GRT-0116 after
allow overflow; the stage's own route      726 setup buffers; the stage's own route
still stops on any                         judges the result
=========================================  =============================================

Two starts of the global-route stage were stopped. In the first, setup was
also repaired on the scaled capacitance and began at -3.46 ns on 1,097
endpoints (-1.68 ns on 316 in run full-5), since the short nets that make
up most of a path are already estimated high; it was stopped, and setup is
now repaired on the platform's own values. The second stopped at GRT-0116
in the incremental reroute after setup repair.

2 Clock tree
============

On the clock-tree database (``4_1_cts.log``), 112 of the 188 gates were
cloned into 542 more, and three enable registers got one copy each
(``scan_start_reg`` with 37 loads, the ``project`` stage 1 and stage 2
enables with 34 and 33). The hubs stand at (1,424.3, 430.1) um for the
south band (241 sinks), (1,470.2, 1,104.8) um for the north band (239) and
(250.2, 803.7) um for the west block (291). The region means were 2.967,
2.910 and 2.897 ns on placement parasitics, and ``fabric_clk``'s 2.976 ns
against 2.925 ns. The SRAM clocks lead their earliest read registers by
0.387 to 0.419 ns, with two delay buffers ahead of six of the eight macros
and one ahead of two. Setup and hold were met at the end of the stage on
placement parasitics (+0.05 ns each, the margins).

3 Global route
==============

The region means on global-route parasitics were 3.009 ns (south),
3.190 ns (north) and 2.783 ns (west), and 2.996 ns for ``fabric_clk``.
The hook's steps are listed below.

========================================  =========================================
Step                                      Result
========================================  =========================================
Slew and load, 1.4 times the capacitance  226 slew, 131 capacitance and 70 fanout
                                          misses; 447 buffers in 357 nets, 111
                                          cells resized
Setup                                     -1.767 ns on 430 endpoints to -0.343 ns
                                          on 16; 726 buffers, 472 cells resized,
                                          455 pin swaps (17 minutes)
Slew and load again                       16 buffers in 37 nets
Hold, functional and shift                10 and 4 buffers
Slew and load for the hold buffers        1 buffer in 21 nets
End of the hook                           setup -0.45 ns, TNS -12.5 ns; hold
                                          -0.07 ns
Stage's own global route                  no overflow after extra iterations;
                                          129 and 7 diodes, 72 jumpers, no
                                          antenna violation left
========================================  =========================================

4 Detailed route and repair round
=================================

Detailed routing took 60 minutes at 12 threads: 37 minutes to 0 violations,
then two antenna rounds (30 and 2 violations, 49 and 2 diodes). The repair
round (``flow/eco.tcl``) took 49 minutes and the final stage 6. The
layout after routing is ``full-6.png`` (Metal2 to TopMetal1). The round's
steps on the hand-off parasitics are listed below.

======================================  ======================================
Step                                    Result
======================================  ======================================
Before the round                        setup -1.673 ns, TNS -168.3 ns; hold
                                        -0.006 ns; 13 slew and 3 capacitance
                                        pins over, none on scan enable pins
Slew and load, test inputs free         5 slew, 13 capacitance and 14 fanout
                                        misses; 20 buffers in 32 nets, 3 cells
                                        resized
Setup repair, sizing and pin swaps      65 cells resized, 28 pin swaps;
                                        +0.022 ns on its estimates
Hold repair, both modes                 3 buffers
Slew and load for the hold buffers      no change
Detailed route of every signal net      65,436 nets cleared; 0 violations,
                                        one antenna round (8 violations, 9
                                        diodes), none left
After the round                         setup -1.000 ns, TNS -146.8 ns; hold
                                        +0.039 ns
After the round, the flow's report      setup -0.06 ns, TNS -0.06 ns
======================================  ======================================

The figure after the round is wrong: its extraction came out 1/0.88 times
too large at both corners, because ``adjust_rc`` scales against the factor
that it was given last, even across extractions (``full-6r.rst``,
section 2). Sign-off's -0.428 ns is the design's figure.

5 Whole sign-off run
====================

The whole run (``signoff run signoff/bev_fusion.toml -j 12 --record``)
was started from the run's checkout once the flow ended, with the pending
rows of that commit (run full-5's). The figures below are sign-off's, at
slow unless named, against run full-5e, the repaired database of run
full-5.

=====================================  ===============  ===============
Check                                  full-5e          full-6
=====================================  ===============  ===============
Setup, worst                           -0.432 ns        -0.428 ns
Setup, endpoints missed                71               70
Setup, TNS                             -7.9 ns          -8.6 ns
Recovery, worst                        met              -0.090 ns (11)
Hold, worst (fast)                     +0.034 ns        +0.028 ns
Slew, pins over the limit, slow        90               0
Capacitance, pins over the limit       40               0
Slew, pins over, typical and fast      55 and 12        1 and 3
``rtl`` random differences             66               0
DRC                                    0                0
=====================================  ===============  ===============

The run ended SIGNOFF FAIL after 1 h 56 min, with 26 checks passed, the
kit's DRC (862 rules, 0 violations) among them. The ``rtl`` check finds no difference from the RTL in its 64 random runs of
20,000 cycles, so the reset change closes it. The check failed only because
the run's pending list still held the ``rtl`` row, which is now removed. With
the other rows of that list, ``slack`` and ``electrical`` are open. LVS,
equivalence, gate-level simulation, mutants, clocks (port skew and
clock-pin slew), antenna, routing, IR drop and power pass.

The slew and capacitance misses at slow are gone. The four that remain
are tie-off inputs of bank2 (``A_BIST_BM[17]`` at typical, and
``A_BIST_BM[17]``, ``A_BIST_BM[18]`` and ``A_BIST_DIN[18]`` at fast), each
driven by its own tie cell, against the macro's limit of 0.38 ns at fast. The
setup misses are grouped below. Most start at ``u_label.cell_record``, in
the north band, where the routed clock tree is latest (section 6).

==========================================================  =====  =========
Start to end                                                Paths  Worst
==========================================================  =====  =========
``u_lane.g_camera[0].u_camera.active`` to a clock gate      1      -0.428 ns
that synthesis added (``_77158_``)
``u_label.cell_record`` to the label line's gate clones     13     -0.402 ns
``u_label.cell_record`` to the ``stats`` and ``equiv``      11     -0.391 ns
SRAMs
``u_label.cell_record`` to the fetch gate and the stats     12     -0.379 ns
totals
Write lanes to ``bank4`` data pins                          7      -0.203 ns
AXI4-Lite address to read data and synthesized gates        9      -0.196 ns
Camera header (``read_index`` to ``header_position``)       2      -0.177 ns
Others (``project`` tags, camera state, counters)           15     -0.109 ns
==========================================================  =====  =========

The recovery misses are new. The RTL change gave about 230 more registers
the core reset, and eleven ``a_tag[0]`` copies at the end of the reset
tree miss by up to 0.090 ns.

6 Own checks after routing
==========================

``make -k final-checks`` on the final database gave the results below.

===========================  ======================================================
Check                        Result
===========================  ======================================================
Floorplan and scan rules     pass; 8 chains of 878 to 880 flops, 3 lockup latches
Stage balance, routed        pass; shortest stage (grid issue) 8.78 ns
Fanout, routed               pass; worst 29 loads (``a_tag[0]`` copy), the enable
                             registers now copied
Clock tree                   fail; insertion 3.555 ns, spread 1.089 ns, bank4's
                             SRAM clock 0.089 ns after its earliest read register
Four-state simulation        pass
Scan shift                   pass; 7,032 of 7,032 scan flops
===========================  ======================================================

The clock figures at slow, from ``scripts/clock_tree.tcl``, are listed
below against run full-5e.

===================================  ===========  ===========  ==========
Figure                               full-5e      full-6       target
===================================  ===========  ===========  ==========
core_clk register insertion, max     3.475 ns     3.555 ns     3.0 ns
core_clk register spread             1.149 ns     1.089 ns     0.5 ns
core_clk mean, north band            2.638 ns     2.952 ns
core_clk mean, south band            2.847 ns     2.915 ns
core_clk mean, west block            2.645 ns     2.733 ns
fabric_clk mean from core_clk's      +0.093 ns    +0.022 ns    0.25 ns
Port registers from their mean       0.154 ns     0.480 ns     0.5 ns
SRAM clock lead                      0.475 to     -0.089 to    0.1 to
                                     0.507 ns     0.410 ns     0.5 ns
===================================  ===========  ===========  ==========

Seven SRAM leads land at 0.370 to 0.410 ns, as aimed. Bank4's clock came
out 0.38 ns later routed than on the tree (2.835 against 2.451 ns), with
its two delay buffers beside the pin and its capture registers no later,
so the cause lies on the north hub's branch that feeds it. The north band's
mean rose by 0.31 ns from run full-5e. The picture ``full-6-clocks.png`` is the flow's
own clock picture of the final stage.

7 Hand-off views
================

``make handoff`` built the views from the final database in 6 minutes, and
``make handoff-check`` against this run's sign-off passed every read-back.
The Liberty views agree with sign-off's port slacks within 0.3 ps at slow
and 0.5 ps at fast (1,220 checks at each corner). The mean insertion in
the integration SDC is 2.780 ns for ``core_clk`` and 2.783 ns for
``fabric_clk`` at slow, and 1.237 and 1.200 ns at fast.

8 Next
======

- Find why bank4's clock and the north band came out later once routed,
  and tap the parents of nested clock gates (the label statistics) higher
  in the tree.
- Give the reset tree to the new reset registers the same repair as the
  data paths (recovery at -0.090 ns).
- Place each SRAM tie cell beside its pin.
- The repair round judges setup on the hand-off parasitics, which gave
  -1.000 ns where sign-off gives -0.428 ns; its setup repair ends on its own
  estimates at +0.022 ns. Find the gap before the next round.
- The paths from ``u_label.cell_record`` and into the clock gates that
  synthesis added.
