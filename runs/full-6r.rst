.. ============================================================================
.. full-6r.rst                  Run full-6r: a second repair round on full-6
.. ============================================================================

=====================================================
Run full-6r: a second repair round on run full-6
=====================================================

1 Setup
=======

Run full-6r is run full-6's routed and repaired database with one more
repair round, by ``flow/eco.tcl`` at commit ``d1c2043`` (worktree
``run_m``), followed by fill, the final stage and the GDS at that commit.
Its round 1 is the round that run full-6 ran (``eco.tcl`` at ``20d0bd0``):
its output was put in place as ``5_2_route_eco1.odb`` and round 2 was
started by hand (``ECO_ROUND=2``), so this run did not repeat round 1
with the new script. From an empty build folder, ``make final`` runs both
rounds with the new script. The design, constraints and every earlier
stage are run full-6's. The round ran at 12 threads, the final stage at 8.

The changes to the round, each with its reason, are listed below.

=========================================  =============================================
Change                                     Reason
=========================================  =============================================
One extraction; each corner's SPEF takes   ``adjust_rc`` scales against the factor that
its capacitance factor (1.12 at slow,      it was given last, across extractions: run
0.88 at fast) in its ``*C_UNIT`` line,     full-6's second extraction, after routing,
as sign-off's parasitic corners do         came out 1/0.88 (1.136) times too large at
                                           both corners (section 2)
Setup and recovery sized first, with no    with placement estimates in force, each
parasitic estimate in force, so that a     resized cell's nets lost their extracted
resized cell's nets keep their extracted   wires to the placement estimate; run
wires; pin swaps left out                  full-6's round went from -1.673 to -0.753 ns
                                           in ten moves and ended at +0.022 ns, where
                                           sign-off found -0.428 ns
Hold and load repaired afterwards, on      their buffers make new nets, which need an
placement estimates for new nets with      estimate
the extracted SPEF read again
Each SRAM tie cell more than 20 um from    bank2's tie cells stood up to 1,349 um from
its pin moved outside the macro's halo     their pins; three such nets broke the pins'
under the pin (``flow/tie_cells.tcl``)     slew limit at typical and fast, and
                                           ``repair_design`` passes over constant nets
Two rounds from ``make final``, each       the round's routing changes what it
marked on its database                     repaired; a round that ran on the same
                                           database is not run again
=========================================  =============================================

2 The repair round's view against sign-off's
============================================

Run full-6's summary after its round gave setup -1.000 ns on the
extracted design, where sign-off gave -0.428 ns on the same database. The
SPEF files that the round wrote show the cause. After routing, its
capacitances were 1.136 times those before routing at both corners, net
for net in the median, and its final slow-corner SPEF held 1.273 times the
values of sign-off's raw extraction (1.12/0.88), against sign-off's 1.12.
``adjust_rc`` had been called with 1.12 and then 0.88 for the first
extraction, and the second extraction started from 0.88.

A read of run full-6's final database with sign-off's slow-corner SPEF,
by ``openroad`` with one corner and then with both, gave -0.428 ns in
each, as sign-off does. With the new extraction, round 2 of this run began
at -0.428 ns (TNS -9.46 ns over both corners' paths), the sign-off figure.
The rest of the gap in run full-6 came from the estimates that the
repair used on the nets of resized cells.

3 Round 2
=========

The steps of round 2 (``5_2_route_eco2.log``), on the extracted design at
slow and fast, are listed below. The round took 51 minutes, the final
stage 5.

======================================  ======================================
Step                                    Result
======================================  ======================================
Before the round                        setup -0.428 ns, TNS -9.46 ns; hold
                                        +0.028 ns; slew over at three bank2
                                        tie-off pins at fast
Setup sizing on the extracted wires     113 endpoints in the 0.05 ns margin;
                                        66 cells sized up; -0.060 ns, TNS
                                        -0.103 ns
Slew and load, test inputs free         4 slew and 8 load misses in its
                                        10% margins, no cell changed (the
                                        tie-off nets are constant)
Hold repair, both modes                 1 buffer
SRAM tie cells                          879 moved, the farthest from
                                        1,349 um away; legalised within
                                        42.6 um
Detailed route of every signal net      942 cells new, resized or moved;
                                        65,302 nets cleared; 0 violations,
                                        one antenna round (7 nets), none
                                        left; wire length 4,044,193 um
                                        against 4,076,755 um
After the round                         setup -0.094 ns, TNS -0.420 ns; hold
                                        +0.031 ns; no slew or load over
======================================  ======================================

The round's own figure after routing equals sign-off's (section 4). The
route lost 0.034 ns against the sized view. Sizing alone could not mend
the last endpoints: the two clock gates end paths that pass two hold
buffers (``hold27697``, 0.96 ns, and ``hold27689``, 0.63 ns, on the path
into ``_77158_``), and the gates' clocks already come from a first gate.

4 Whole sign-off run
====================

The whole run (``signoff run signoff/bev_fusion.toml -j 9 --record``) was
started from the run's checkout (commit ``d1c2043``, whose pending list
is run full-6's) once the final stage ended.

The run ended SIGNOFF FAIL after 1 h 41 min with 27 checks passed.
``electrical`` failed only because the run's pending list still held its
row: every one of its items passed, and the row is now removed.
``slack`` is open under its row. DRC (the kit's 862 rules, 0
violations), LVS, equivalence, ``rtl`` (no difference in its random
runs), gate-level simulation, mutants, clocks, antenna, routing, IR drop
and power pass. The figures below are sign-off's, at slow unless named.

=====================================  ===============  ===============
Check                                  full-6           full-6r
=====================================  ===============  ===============
Setup, worst                           -0.428 ns        -0.094 ns
Setup, endpoints missed                70               8
Setup, TNS                             -8.6 ns          -0.42 ns
Recovery, worst                        -0.090 ns (11)   met
Hold, worst (fast)                     +0.028 ns        +0.031 ns
Slew, pins over, slow                  0                0
Slew, pins over, typical and fast      1 and 3          0 and 0
Capacitance and fanout, pins over      0                0
Port skew, core_clk, slow              not listed       0.412 ns (0.5)
Clock-pin slew at typical              met              43 ps (150)
IR drop, VDD and VSS                   0.20% and 0.18%  0.20% and 0.18%
Power, workload at typical             71.4 mW          71.4 mW
Cell area                              1,126,269 um2    1,126,650 um2
Wire length                            4,076,755 um     4,044,190 um
DRC                                    0                0
=====================================  ===============  ===============

The eight setup misses are listed below.

==============================================================  =========
End                                                             Slack
==============================================================  =========
``_77158_`` GATE, the gate that synthesis added behind camera   -0.094 ns
0's position gate, from its ``active`` register
``u_grid.bank4.u_macro`` ``A_DIN[5]``, ``A_DIN[21]``,           -0.08 to
``A_DIN[37]``                                                   -0.05 ns
``u_label.stats.u_macro`` ``A_MEN``                             -0.05 ns
``_77213_`` GATE, behind a gate of the RTL                      -0.03 ns
``p_high[8]`` and ``p_w[1]``, outputs of ``project``            -0.03 and
                                                                -0.02 ns
==============================================================  =========

The hand-off views were built from this database (``make handoff``) and
read back (``make handoff-check`` against this sign-off run): every check
passes, and the Liberty views' port slacks differ from the flat figures by
0.4 ps at slow and 0.5 ps at fast at most. ``runs/signoff.csv`` holds the
run's recorded figures.

5 Own checks after routing
==========================

``make -k final-checks`` on the final database gave the results below. The
clock tree is run full-6's: the round moves no clock cell.

===========================  ======================================================
Check                        Result
===========================  ======================================================
Floorplan and scan rules     pass; 8 chains of 878 to 880 flops, 3 lockup latches
Stage balance, routed        pass; shortest stage (grid issue) 8.82 ns
Fanout, routed               pass; worst 29 loads (``a_tag[0]`` copy)
Clock tree                   fail; insertion 3.556 ns, spread 1.072 ns, bank4's
                             SRAM clock 0.082 ns after its earliest read register
Four-state simulation        pass
Scan shift                   pass; 7,032 of 7,032 scan flops
===========================  ======================================================

The layout after the round is ``full-6r.png`` (Metal2 to TopMetal1).
