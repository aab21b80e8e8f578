.. ============================================================================
.. full-6r3.rst                 Runs full-6r3 and full-6r3b: a third round
.. ============================================================================

=====================================================================
Runs full-6r3 and full-6r3b: a third repair round on run full-6r
=====================================================================

1 Setup
=======

Both runs take run full-6r's database (run full-6 with two repair rounds,
``runs/full-6r.rst``) and run a third repair round on it by hand
(``ECO_ROUND=3``), then fill, the final stage and the GDS. ``make final``
runs two rounds; the third exists for this continuation and is run by
hand (``flow/eco.tcl``, header). The design, constraints and every stage
before the rounds are run full-6's. The rounds ran at 12 threads, the
final stage at 8.

===========  ===========  ====================================================
Run          ``eco.tcl``  Round
===========  ===========  ====================================================
full-6r3     ``6979006``  setup sized to a 0.05 ns margin, then delay cells on
                          paths within 0.05 ns traded
                          (``flow/hold_trade.tcl``), hold and load repaired,
                          every signal net routed again
full-6r3b    ``eaf9c56``  the same with a 0.15 ns margin for sizing and trade
===========  ===========  ====================================================

2 Results
=========

Figures of the round's own extraction (the kit's OpenRCX rules, 1.12 at
slow and 0.88 at fast through each SPEF's unit), which equalled sign-off's
on run full-6r to the picosecond.

=====================================  =============  =============
Figure                                 full-6r3       full-6r3b
=====================================  =============  =============
Setup before the round                 -0.094 ns,     -0.094 ns,
                                       TNS -0.420 ns  TNS -0.420 ns
Setup after sizing                     +0.052 ns      +0.149 ns
Delay cells traded                     none on paths  none on paths
                                       within 0.05    within 0.15
Setup after routing every net again    -0.033 ns,     +0.037 ns,
                                       TNS -0.053 ns  TNS 0
Hold after routing (fast)              +0.032 ns      +0.030 ns
Router violations, antenna             0, 0 (4        0, 0 (10
                                       diodes)        diodes)
=====================================  =============  =============

Sizing alone closed setup on the extracted wires in both runs; routing
every signal net again, which the round does because narrower reroutes
failed (``runs/full-2.rst``, ``runs/full-4.rst``), took 0.085 ns of it
back in run full-6r3. Run full-6r3 was therefore not signed off, and the
margin was raised for run full-6r3b (commit ``eaf9c56``). Run full-6r3's
database is kept in the build folder (``full6r3_keep``).

3 Sign-off of run full-6r3b
===========================

The whole sign-off run at ``eaf9c56`` (``--record``, ``-j 8``) ended
SIGNOFF FAIL with 28
checks passed and ``slack`` failed: every one of its 37 items passed, and
the check failed only because the pending row ``bev_fusion:slack`` no
longer had anything to hold. Its figures:

===================================  =====================================
Figure                               run full-6r3b
===================================  =====================================
Setup, functional mode, slow         +0.037 ns
Hold, functional mode, fast          +0.030 ns (slow +0.105, typical
                                     +0.070)
Shift mode                           setup +17.69 ns at slow, hold
                                     +0.030 ns at fast
Port skew, clock-pin slew            0.419 ns, 43 ps
Kit DRC, LVS, antenna, routing       0 violations; LVS, antenna and
                                     routing pass
Static IR drop                       0.20% (2.34 mV) at most
Power, bench workload, typical       71.4 mW
Cell area, cells placed              1,127,020 um2, 65,105
Wire length                          4,043,938 um, 440,299 vias
===================================  =====================================

The row was then removed (``52534ac``) and the whole run repeated on the
same database (``--record``, ``-j 10``, worktree ``run_m3s``): it ended
SIGNOFF PASS, 29 checks passed, with frozen, rebuilt, levels, faults and
record not applicable, in 123 minutes. Its recorded figures equal those
above (``runs/signoff.csv``).

The own checks after routing (``make -k final-checks``): floorplan and
scan rules, stage balance (shortest stage 8.72 ns), fanout (worst 29),
four-state simulation and the scan shift pass; the clock-tree check fails
with run full-6's tree (insertion 3.564 ns, spread 1.075 ns, bank4's SRAM
clock 0.086 ns after its earliest read register), under its pending row.

3 Stage balance measured again
==============================

The stage-balance script read the data arrival of each stage's worst path
and took off the path end's source latency. With the clock tree
propagated, that latency is 0 and the arrival holds the launching
register's whole insertion delay, so every routed stage read about 2.5 to
3 ns long (the shortest, grid issue, 8.72 ns, over 100% of the period).
The script now keeps the clocks ideal on every database
(``scripts/stage_balance.tcl``), so that an arrival is the data path alone,
with the extracted wires where a SPEF is given. It fails when a clock is
propagated. On the placed database the figures are unchanged.

The table below gives the routed database of run full-6r3b (``6_final.odb``
with its SPEF, slow corner), read with the script before and after the
change.

===========  =============  ==============
Stage        before (ns)    after (ns)
===========  =============  ==============
lane         9.70           7.17
align 2      9.37           6.81
divide 1     9.28           6.50
divide 6     9.39           6.60
grid issue   8.72           5.90
grid read    9.15           6.36
capture      9.60           7.09
===========  =============  ==============

Every stage still passes after routing: the shortest is grid issue at
5.90 ns (67.9% of 8.70 ns) against the 5.22 ns floor. The routed figures
in the records of runs full-5 to full-6r3b were read with the old script
and are too long by the same amount. The placed check of run full-8's
database gives grid issue 4.20 ns and grid read 5.20 ns, as before.

The routed grid issue passes on wire delay. Its worst path,
``d_qy[7]`` to ``u_grid.issue_mark``, reaches 3.57 ns through its logic;
an ``a21oi_1`` into 78 fF (0.89 ns) and a ``buf_2`` into 418 fF (1.09 ns,
then 0.35 ns of wire) carry it to the register. The stage's logic alone
stays below the floor, as the placed check shows.

::

    grid issue  d_qy[7]_reg                          u_grid.issue_mark_reg                  844     5.90    67.9  ok
    grid read   u_grid.issue_row[6]_reg              u_grid.bank4.u_macro/A_ADDR[5]         840     6.36    73.1  ok
    PASS stage_balance: 16 stages at or above 5.22 ns, shortest grid issue at 5.90 ns (67.9 %)
