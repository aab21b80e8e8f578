.. ============================================================================
.. place-2.rst                  Placement at a camera buffer depth of 4
.. ============================================================================

==============================================
Run place-2: placement with CAM_FIFO_DEPTH 4
==============================================

1 Setup
=======

The run is the CI flow on a clean checkout of commit c6d9305, from synthesis
through placement at 4 threads, with ``CAM_FIFO_DEPTH`` 4 and the projection
sums scaled by 2^-6. The whole CI run took 26:52. The picture
``place-2.png`` shows the placed cell density and the macros.

2 Results
=========

The figures of place-1 and place-2 are compared in the table below. Setup
slack is at slow after detailed placement, from the flow's report and from
``scripts/placed_slack.tcl``.

=============================  ==============  ==============
Figure                         place-1         place-2
=============================  ==============  ==============
Logic cells (without buffers)  43,143          42,657
Flops                          7,452           6,896
Standard-cell area             866,860 um2     831,320 um2
Core                           2,245 x 1,263   2,191 x 1,263
Aspect                         1.78            1.74
WNS, flow report               -0.708 ns       -0.83 ns
TNS, flow report               -21.7 ns        -15.22 ns
WNS, own script                -1.005 ns       -1.127 ns
Hold, fast, ideal clocks       -0.60 ns        -0.63 ns
Shortest stage                 5.74 ns         6.32 ns
Lift registers over 32 loads   73              73
=============================  ==============  ==============

The depth of 4 saved 486 logic cells and 556 flops. The cell count stays
about 29% over the plan, mostly in ``project`` (see place-1). The outline is
still 1.74:1, since the sizing keeps the plan's height. The worst paths are
again the divider residues and ``p_keep``, and the fanout misses are the
same registers.

The own script reads the database with the functional SDC, ``scan_en`` held
at 0 and the platform's RC values, and gives 0.30 ns less slack than the
flow's report. The cause was not found in this run, and the project's figure
is the worse one.

3 Not run
=========

Scan stitching, the clock tree, routing and sign-off were not run.
