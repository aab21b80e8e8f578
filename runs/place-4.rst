.. ============================================================================
.. place-4.rst                  Placement with scan chains, clones and kit views
.. ============================================================================

==========================================================
Run place-4: stitched scan chains, cloning and kit views
==========================================================

1 Setup
=======

The run is the flow of commit dc47cf8 from synthesis through placement at
4 threads, in its own work folder. Against place-3 it adds four changes.
The flow reads the kit's own cell Liberty in place of the platform's older
copy. After global placement every lift register above 28 loads is cloned
into copies at its load clusters, and the eight scan chains are stitched
by placement with lockup latches. The RTL has the test-mode bypass of the
core reset synchronizer. The picture ``place-4.png`` shows the placed cell
density and the macros.

2 Cause of the slack gap
========================

In place-3 the flow's report and the project's own placed-slack script
read the same database 0.66 ns apart. The platform's cell Liberty is
revision 0.1.3 and the kit's is 0.1.4, whose pin capacitances are ranges
(for example 0.00238 to 0.00269 pF where 0.1.3 gives 0.00256 pF). Sign-off
and the own scripts read the kit's views, so the flow repaired against
other delays than those it was judged by. With the kit's views in the flow,
the flow's repair ends at 0.00 ns and the own script reads -0.057 ns, the
difference being the flow's setup margin of 0.05 ns.

3 Results
=========

The figures of place-3 and place-4 are compared in the table below.

=============================  ==============  ==============
Figure                         place-3         place-4
=============================  ==============  ==============
Logic cells (without buffers)  46,926          47,380
Flops                          6,922           7,042
Standard-cell area at sizing   861,283 um2     867,895 um2
Core                           2,128 x 1,327   2,132 x 1,331
Starting utilization           52.00%          51.98%
WNS, own script                -0.416 ns       -0.057 ns
TNS, own script                -11.68 ns       -0.11 ns
Shortest stage                 6.20 ns         5.74 ns
Lift registers over 32 loads   45              0 (worst 28)
Scan chains                    not stitched    8 of 880 or 881
=============================  ==============  ==============

Cloning added 120 register copies in three passes (72 registers in the
first, 2 in the second, whose loads had grown by the first pass's copies)
and took out 618 buffers and inverters of the trees it rebuilt. The chains
hold 7,042 flops and two lockup latches, one for each chain whose region
holds ``fabric_clk`` flops. All 19 items of the floorplan check pass, as
do the stage balance, the fanout check and ``signoff run --early``.

4 Weaknesses
============

Timing-driven global placement diverged near the end and went back to its
snapshot at an overflow of 0.20, so legalization moved cells by 3.0 um on
average and 164 um at most. The shortest lift stage fell from 6.20 to
5.74 ns, which is still above the 5.22 ns floor.
