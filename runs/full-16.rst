===========================================================
Run full-16: the rebuild's digits of k from flops
===========================================================

1 Setup
=======

Run full-16 is ``make final`` at ``e8241dc`` in an empty build folder
(``build_16``). Its RTL is run full-15's with the digits of ``k`` loaded
into flops at the start of the epoch-time rebuild and shifted one digit a
cycle (specification section 8, eighth change), which takes the step
increment and the 8:1 digit select out of the path into the digit product
(``runs/full-15.rst``, section 7). The flow and the thread counts are run
full-15's (placement 4, clock tree 8, routing and repair rounds 12, fill
and final stage 8). The run started at 14:07 (UTC) and is under way.

On this RTL the bench passes its twelve runs (16 of 16 items,
``signoff run --only lock,design,bench``). Synthesis gave 49,035 cells,
against run full-15's 48,557.

2 Placement
===========

The own checks of the placed database gave the figures below. Stage
balance misses its floor on the grid read, and ``signoff/pending`` holds
the figure as the project row ``stage_balance``. The grid read holds about
2.1 ns of logic up to the bank select, and the rest of its 4.90 ns is
buffered wire to the SRAM address pins, so the figure follows placement.
Run full-15 read 6.09 ns on the same grid RTL, and run full-9 read
5.20 ns placed and 6.52 ns routed. The floor of the specification applies
after routing (``final-stages``).

====================  ===============================================================
Check                 Result on ``3_place.odb``
====================  ===============================================================
``placed_slack``      worst setup -0.081 ns, TNS -0.20 ns, against a bar of -0.44 ns
``check_floorplan``   19 items pass, 54.33% utilization at floorplan (40,868 um2 of
                      ties). Scan has 8 chains of 922 or 923 flops (7,382 scan
                      flops) and 2 lockup latches
``stage_balance``     15 of 16 stages at or above 5.22 ns, grid read 4.90 ns
                      (``u_grid.issue_row[5]`` to bank2 ``A_ADDR[3]``); shortest
                      other stage grid issue at 6.12 ns
``fanout``            3,078 lift registers at or below 32 loads, worst 29
                      (``u_lane.flight_read[0]_reg_clone1_2``)
====================  ===============================================================
