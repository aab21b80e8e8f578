.. ============================================================================
.. full-8.rst                   Run full-8: clock nets kept off detours
.. ============================================================================

======================================================================
Run full-8: run full-7's clock tree, with clock nets kept off detours
======================================================================

1 Setup
=======

Run full-8 starts from run full-7's clock-tree database (synthesis to the
clock tree at ``dab4eac``, at 3 threads; ``runs/full-7.rst``, sections 1
and 2), whose files for those stages equal those of this run's commits.
A rebuild from an empty folder runs the clock tree at 8 threads and may
differ in its last digits. Global and detailed routing ran at ``84d51c0``
(worktree ``run_o``, 12 threads), repair round 1 at ``eaf9c56`` and round
2 at ``2db7ad6``, each at 12 threads; the final stage at 8. The worktree
was moved to the later commits between stages: the commits between
``84d51c0`` and ``2db7ad6`` change only the repair round and the scripts
that it and the global-route hook source (``flow/eco.tcl``,
``flow/hold_trade.tcl``, ``flow/grt_repair.tcl``).

=========================================  =============================================
Change against run full-7                  Reason
=========================================  =============================================
Clock nets routed far beyond their pins'   run full-7's north trunk segment took a
half perimeter are made anew and rerouted  detour round the spine's west end, 2,477 um
on the other nets' usage, after the        of route for 362 um, 0.70 ns once routed;
hook's route and after the stage's own     the router reroutes a net only when its pins
(``flow/clock_detours.tcl``, ``flow/``     have moved, so the net is made anew
``grt_post.tcl``); a clock net still
detoured stops the flow
The global-route hook times every net on   run full-7, section 4
global routes again
Delay cells on setup paths given a faster  sizing never takes a delay cell out; run
master where hold keeps its margin         full-6r's worst path had two of 0.95 and
(``flow/hold_trade.tcl``), at global       0.63 ns
route and in each round
Repair rounds size setup to 0.15 ns        run full-6r3: sized to +0.052 ns, -0.033 ns
(``eaf9c56``)                              once every net was routed again
Runs of four or more single-load buffers   section 3
within 100 um on setup paths taken out
where hold keeps its margin (round 2,
``2db7ad6``)
=========================================  =============================================

2 Global route
==============

The hook's own route sent three clock nets round; each was rerouted
straight, and the stage's own route sent one, rerouted the same way.

==========================================  ===========  ===========  ================
Clock net                                   Pins' half   Routed       Rerouted
                                            perimeter    (guides)     (guides)
==========================================  ===========  ===========  ================
``clktrunk_core_north_start_net`` (hook)    348 um       2,138 um     353 um
``clktrunk_core_north_0_net`` (hook)        362 um       2,059 um     360 um
``clktrunk_fabric_1_net`` (hook)            314 um       936 um       331 um
``clktrunk_fabric_1_net`` (stage)           314 um       605 um       346 um
==========================================  ===========  ===========  ================

The same reroute on run full-7's final global route, in a session of its
own, took its north trunk segment from 2,477 um to 360 um with no
overflow left. Reconnecting a pin of the net (the first attempt) changed
nothing, since the router keeps a net whose pins have not moved.

With the trunk straight, the region means on global-route parasitics
were within 0.08 ns of each other (run full-7: north 1.03 ns late).

========================================  ==================================
Step of the hook                          Result
========================================  ==================================
Region means on global routes             south 2.733, north 2.701, west
                                          2.654, fabric 2.677 ns
Slew and load, 1.4 times the capacitance  429 buffers in 347 nets, 94 cells
                                          resized
Setup                                     -1.377 ns on 458 endpoints (TNS
                                          -154.9 ns) to -0.23 ns; 543
                                          cells resized, 445 pin swaps (14
                                          minutes)
Hold, functional and shift                4 hold buffers
Delay cells on setup paths                none on the 64 failing paths
End of the hook                           setup -0.23 ns (TNS -4.64 ns),
                                          hold +0.05 ns
Stage's own global route                  no overflow; 5,255,042 um
========================================  ==================================

3 Detailed route
================

Detailed routing ended with no violation. The routed design, extracted by
the first repair round (``5_2_route_eco1_before_slow.spef``), gave the
figures below from the own clock-tree check (``scripts/clock_tree.tcl``).

===================================  ===========  ===========  ==========
Figure, routed and extracted         full-7       full-8       target
===================================  ===========  ===========  ==========
core_clk register insertion, max     3.301 ns     2.740 ns     3.0 ns
core_clk register spread             1.058 ns     0.511 ns     0.5 ns
core_clk mean, south / north / west  2.640 /      2.628 /
                                     3.228 /      2.665 /
                                     2.589 ns     2.571 ns
fabric_clk mean against core_clk     -0.177 ns    +0.033 ns    0.25 ns
SRAM clock leads                     0.338 to     0.341 to     0.1 to
                                     0.488 ns     0.483 ns     0.5 ns
Port registers, spread               not read     0.140 ns     0.5 ns
===================================  ===========  ===========  ==========

Every clock-tree target but the spread is met on the routed design; the
spread misses by 11 ps, from early west-band registers (west minimum
2.229 ns against a mean of 2.571 ns).

Setup on the routed design was -1.028 ns (TNS -99.1 ns), hold -0.013 ns.
The worst path, ``u_project.s2_tag_copy[32]`` to ``p_w[0]``, ran through
35 ``rebuffer`` cells of about 0.11 ns each (3.9 ns), within a few um of
each other: a chain that setup repair at global route had strung on a
side path. Slew reached 3.87 ns at slow on scan connections between
``u_grid.bank_capture`` registers (Q to the next register's SCD) and at
the loads of such nets; ``u_core_rst.stage2``'s scan connection runs
500 um to ``u_grid.bank_capture[336]``.

In a session of its own on this database with placement estimates, taking
the chain out moved that endpoint from -0.357 to +3.468 ns, with about
0.42 ns of hold left at its load; the worst slack read -10.2 ns until the
parasitics were estimated again, and then -0.052 ns. The removal was added
to the repair round for round 2 (``2db7ad6``).

4 Repair rounds
===============

Round 1 (``eaf9c56``): setup sizing on the extracted wires took -1.028 ns
(TNS -99.1 ns) to -0.924 ns (TNS -4.5 ns); no delay cell lay on the 15
paths within 0.15 ns. Slew and load repair added 26 buffers and hold
repair 16; 837 cells were new, resized or moved, and every signal net was
routed again (0 violations, 38 diodes). On its extraction after routing:
setup -0.876 ns (TNS -3.9 ns), still the rebuffer chain, and hold
+0.025 ns.

Round 2 (``2db7ad6``, with the chains taken out) started from round 1's
database at the end of a session and was stopped with it. It ran again at
``9371ba1``, which also delays early clock roots, at 3 threads beside
other runs: the pass delayed ``u_lane.u_product_gate.u_cell_clone4``
(earliest register 2.226 ns) by two buffers and
``u_lane.u_position_gate.u_cell_clone1`` (2.327 ns) by one, and taking out
the 35-buffer chain moved its endpoint from -0.876 to +3.092 ns, leaving
-0.491 ns (TNS -2.05 ns) as the worst setup slack before hold repair. Its
detailed route was stopped at 15 violations, since run full-9's first
round covers the same ground at 12 threads from the same routed database
(``runs/full-9.rst``), and the run goes no further.
