.. ============================================================================
.. place-1.rst                  First placement of the full design
.. ============================================================================

==========================================
Run place-1: first full-size placement
==========================================

1 Setup
=======

The run took the full RTL (``CAM_FIFO_DEPTH`` 8, the RTL of commit c9a3c1e
with the register and projection fixes that followed it) through synthesis,
the designed floorplan and placement, with ``CORNERS = slow fast``, 8.70 ns
and 4 threads. Synthesis took 1:40, the floorplan 0:26 and placement 10:20.
The picture ``place-1.png`` shows the placed cell density (blue) and the
eight macros.

2 Size
======

Synthesis gave 86,494 cells, of which 43,351 are ABC buffers that the
floorplan removes, so 43,143 logic cells and 7,452 flops, against the plan's
33,000 cells and 6,850 flops. The standard-cell area after scan replacement
is 866,860 um2 against about 720,000 um2 planned. The units that are off the
plan are listed in the table below, from the unit synthesis of each RTL unit
(Yosys, slow library, no placement).

=========================  ===========  ===========  =============================================
Unit                       Cells        Plan         Cause
=========================  ===========  ===========  =============================================
``project``                17,883       9,000        each 16 x 20 product costs about 2,450 cells
``cam_in`` (4) and lane    7,864        3,000        buffers of registers, per-camera frame state
``label``                  3,845        4,000        previous row holds class as well as label
``divide``                 5,556        5,500
``align``                  3,517        4,500
=========================  ===========  ===========  =============================================

``CAM_FIFO_DEPTH`` was then set to 4, the nearest to 33,000 cells that the
allowed range gives. It removes about 1,300 cells. The outline of the next
run follows from that netlist.

3 Floorplan and density
=======================

The sizing kept the plan's core height of 1,262.5 um and widened the west
block, which gave a core of 2,245.44 x 1,262.52 um (1.78:1). That misses the
1.6:1 outline and stands in ``signoff/pending``. The starting standard-cell
utilization was 52.0%, and 59.3% after placement and repair. The density by
region after placement is given in the table below (finding R8).

=============  =========
Region         Density
=============  =========
West block     58.3%
South band     58.2%
North band     65.3%
Spine channel  0.1%
=============  =========

The first placement (place-0) filled the 60 um gap between the spine banks,
and a global-route trial overflowed 1,289 times, all in that gap. A soft
placement blockage over the gap (``flow/place_blockages.tcl``) brought the
overflow to 0, with Metal2 at 50%, Metal3 56%, Metal4 14% and Metal5 32%.

4 Timing
========

In place-0, ``repair_timing`` strung 25 to 46 single-load buffers onto the
worst paths and cost 2 to 3 ns. ``flow/place_repair.tcl`` now removes such
chains and repairs again by sizing alone, which moved WNS from -1.34 to
-0.64 ns on the earlier RTL. The flow reports -0.708 ns (TNS -21.7 ns) for
place-1. The project's own ``scripts/placed_slack.tcl`` reads the same
database with the functional SDC and gives -1.005 ns. The bar for this stage
is -0.44 ns, so the run misses it. The worst path, from the project's own
script:

::

  Startpoint: u_divide.s4_divisor[3]_reg
  Endpoint: u_divide.s5_residue[41]_reg
                  9.08   data arrival time
                 -1.00   slack (VIOLATED)

The path has 53 cell levels for two dependent divider steps, the pattern of
two ripple carries. The adders were mapped by Kogge-Stone before ABC, and
the ABC script restructured them. The next fault in line is ``p_keep``, the
22-bit fit check behind the 37-bit projection sums. The fix goes into the
RTL and the synthesis script, not the placement.

Stage balance passed (15 stages, shortest the grid issue stage at 5.74 ns,
65.9%). Fanout failed, with 73 of 2,613 lift registers above 32 loads, worst
``a_tag[0]`` with 397, because synthesis merged the kept tag copies in
``project``. Both figures come from ``scripts/stage_balance.tcl`` and
``scripts/fanout.tcl`` on this database.

5 Clock-tree trial
==================

A trial of the clock-tree step showed that the hook works. The SDC is read
again with reference pins, setup after the tree and repair was -0.98 ns, and
983 buffers brought hold to +0.05 ns at fast. Reloading ``4_cts.odb`` alone
gives -2.26 ns, because gated branches reach about 4 ns of latency and one
``u_label`` clock gate sees 2.3 ns of skew. The tree is not balanced yet.

6 Not run
=========

Scan stitching, detailed routing, extraction, the full sign-off run, DRC and
LVS were not run.
