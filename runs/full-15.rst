===========================================================
Run full-15: the lane and register-crossing repairs
===========================================================

1 Setup
=======

Run full-15 is ``make final`` in an empty build folder at ``f41c7bc``, the
first build of the eighth and ninth RTL changes (specification section 8).
The flow is the one of runs full-12 to full-14: the repair rounds with the
buffer-chain fix of ``ddb5314`` and the long-net repair of ``33871ed`` and
``aed27b7``. The thread counts are those of the Makefiles (placement 4,
clock tree 8, routing and repair rounds 12, fill and final stage 8).

A first start at ``53c1bbf`` stopped in synthesis, because the new stamp
arrays were inferred as memories that synthesis does not map. A second
start read -0.438 ns at placement, at the epoch time, whose loop held the
rebuild's 4 x 32 product and its add in one cycle. ``f41c7bc`` registers
the product a cycle ahead, and the run was started again.

2 Placement
===========

Synthesis gives 48,557 cells (46,654 in run full-9), and the floorplan
netlist holds 886,206 um2 of standard cells, 53.7% of the frozen core. The
own checks of the placed database all pass. They are listed in the table
below.

====================  ===============================================================
Check                 Result on ``3_place.odb``
====================  ===============================================================
``placed_slack``      worst setup -0.128 ns (``u_project.s2_partial[135]``), TNS
                      -0.39 ns, against a bar of -0.44 ns
``check_floorplan``   19 items pass. Scan has 8 chains of 918 or 919 flops (7,351 scan
                      flops) and 2 lockup latches
``stage_balance``     16 stages at or above 5.22 ns, shortest grid issue at 5.99 ns
``fanout``            3,047 lift registers at or below 32 loads, worst 29
====================  ===============================================================

After the clock tree's repair, setup read -0.13 ns and hold +0.05 ns on
placement parasitics.
