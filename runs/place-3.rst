.. ============================================================================
.. place-3.rst                  Placement at 1.6:1 with the divider rework
.. ============================================================================

=================================================
Run place-3: 1.6:1 outline and divider rework
=================================================

1 Setup
=======

The run is the CI flow on a clean checkout of commit 83e9a56, from synthesis
through placement at 4 threads. Against place-2 it adds three changes. The
core is sized at 1.6:1 in both directions, with the extra height in the
logic bands. Each divide stage forms the four outcomes of its two steps in
parallel and selects one by the two signs, so a stage holds one carry chain,
and the 22-bit range checks of X, Y and W move from project 3 to divide 1.
Synthesis maps the products with Booth recoding and the multi-operand sums
as carry-save trees (``synth -booth -arith_tree``). The whole CI run took
26:55. The picture ``place-3.png`` shows the placed cell density and the
macros.

2 Results
=========

The figures of place-2 and place-3 are compared in the table below.

=============================  ==============  ==============
Figure                         place-2         place-3
=============================  ==============  ==============
Logic cells (without buffers)  42,657          46,926
Flops                          6,896           6,922
Standard-cell area             831,320 um2     861,283 um2
Core                           2,191 x 1,263   2,128 x 1,327
Aspect                         1.74            1.604
WNS, flow report               -0.83 ns        -1.08 ns
TNS, flow report               -15.22 ns       -34.16 ns
WNS, own script                -1.127 ns       -0.416 ns
TNS, own script                -45.77 ns       -11.68 ns
Hold, ideal clocks             -0.63 ns        -0.32 ns
Shortest stage                 6.32 ns         6.20 ns
Lift registers over 32 loads   73              45
=============================  ==============  ==============

The project's own ``scripts/placed_slack.tcl`` reads the kit's slow Liberty
with the functional SDC and gives -0.416 ns, within the bar of -0.44 ns.
The flow's report, which times with the platform's own copy of the slow
library and with both corners loaded, gives -1.08 ns. In the trial runs of
the divider change the two figures were 0.00 and -0.37 ns, so the order of
the two readings changed with the floorplan, and the cause of the gap was
not found. Routing and extraction will decide. The hold figure is before
the clock tree and mostly at SRAM inputs.

The floorplan check passes 18 of its 19 items. The outline is 1.604:1 at
52.00% starting utilization, and the density is 58.5% in the west block,
56.5% in the south band and 60.9% in the north band (from the floorplan
trial of the same outline). The scan chains are not stitched yet.

3 Not run
=========

Scan stitching, the clock tree, routing and sign-off were not run. The
``-booth -arith_tree`` netlist was not proved against the RTL in this run.
