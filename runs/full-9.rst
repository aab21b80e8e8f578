.. ============================================================================
.. full-9.rst                   Run full-9: make final from an empty folder
.. ============================================================================

=====================================================
Run full-9: ``make final`` from an empty build folder
=====================================================

1 Setup
=======

Run full-9 is ``make final`` in an empty build folder (worktree
``run_p``), the candidate for release 1.0. Synthesis to the clock tree ran
at ``cb3b106``. The clock-tree database equals run full-7's and run
full-8's byte for byte (``4_cts.odb``, MD5 ``a5446b10``), so synthesis,
placement and the tree repeat exactly at their pinned thread counts.

Global routing failed twice (section 2) and ran a third time at
``221cb76``, detailed routing after it. The commits between ``cb3b106``
and ``221cb76`` change the repair rounds and the scripts that they source
(``flow/eco.tcl``, ``flow/clock_outliers.tcl``, a third round in
``flow/Makefile``), the global-route hook (section 2), the stage-balance
script and documents, and none of the inputs of synthesis, placement or
the tree. Against run full-8 the rounds take out buffer chains
(``2db7ad6``), size to 0.15 ns (``eaf9c56``), delay early clock roots
(``9371ba1``) and write a round with nothing to repair unchanged
(``8ed2937``).

2 Global route
==============

The global-route hook of ``2db7ad6`` took out buffer chains that setup
repair had strung, by deleting the buffers in the database: 39 buffers in
three chains, the worst moving its endpoint from -0.231 to +1.790 ns. The
next ``repair_design`` then stopped, at ``cb3b106``:

.. code-block:: text

   [INFO FLW-0947] buffer chains on setup paths: 4 found, 3 taken out (39 buffers)
   repair_design -verbose -cap_margin 20 -slew_margin 20
   [ERROR EST-0104] inconsistent parasitics state

With a placement estimate after the deletion (``975799a``), the same
``repair_design`` ended in a segmentation fault in
``RepairDesign::repairDriver`` (``dbNetwork::findFlatDbNet``), apparently
on a driver of a deleted buffer that the resizer still held. The repair
rounds delete chains the same way without either fault, since no
``repair_design`` has run in their session before it. The hook takes out
no chain since ``221cb76``; the rounds do.

The third global route equals run full-8's byte for byte (``5_1_grt.odb``,
MD5 ``f5f7e64c``): the hook's trade of delay cells changed no cell in
either run. Its figures are therefore run full-8's (``runs/full-8.rst``,
section 2): setup -0.23 ns and TNS -4.64 ns on the flow's parasitics, hold
+0.05 ns, no overflow, 5,255,042 um. It took 42 minutes at 12 threads.

3 Detailed route
================

Detailed routing at 12 threads took 83 minutes with its antenna passes
and ended with no violation. Its database equals run full-8's router
database byte for byte (``5_2_route_before_eco.odb``, MD5 ``35ee3bd6``),
so run full-8's routed figures stand for it (``runs/full-8.rst``,
section 3): setup -1.028 ns (TNS -99.1 ns), hold -0.013 ns, clock register
spread 0.511 ns.

4 Repair rounds
===============

Round 1 read the router's database as follows and delayed two early clock
roots before the setup repair:

.. code-block:: text

   == Round 1: before the repair
   [INFO FLW-0962] setup -1.028 ns, hold -0.013 ns, shift hold -0.013 ns; 17 slew and 18 load misses; 2 early clock roots
   [INFO FLW-0949] u_lane.u_product_gate.u_cell_clone4: earliest register at 2.229 ns, 2 buffers
   [INFO FLW-0949] u_lane.u_position_gate.u_cell_clone1: earliest register at 2.324 ns, 1 buffers
   == Round 1: after setup sizing on the extracted wires
   worst slack max -0.924
   [INFO FLW-0946] 35 buffers from rebuffer27310 to place22431 taken out: setup -0.924 to 2.999 ns, hold about 0.339 ns
   == Round 1: after trading hold cells on setup paths
   worst slack max -0.660
   tns max -3.577

Slew and load repair then added 26 buffers and hold repair 16, 834 cells
were new, resized or moved, and every signal net was routed again with
three antenna passes (19, then 1, then 0 nets), ending with no router or
antenna violation. The round's extraction after routing read:

.. code-block:: text

   == Round 1: after the repair and routing
   worst slack max -0.595
   worst slack min 0.036
   tns max -3.288
   u_grid.bank5.u_macro/A_ADDR[6]          0.60    0.91   -0.32 (VIOLATED)
   place24464/X                            0.60    0.71   -0.11 (VIOLATED)

The own clock-tree check on round 1's database and its extraction after
routing (``5_2_route_eco1.odb``, ``5_2_route_eco1_after_slow.spef``)
passes every target. The spread was 0.511 ns on the router's database.

.. code-block:: text

   core_clk all                         6945    2.357    2.630    2.750    0.393
   port registers, core_clk             1020    2.459    2.603    2.706    0.144
   fabric_clk mean arrival +0.030 ns from core_clk's (limit 0.25)
   u_grid.bank4.u_macro                            2.338    2.671    2.729    0.333
   u_grid.bank2.u_macro                            2.143    2.631    2.659    0.488
   PASS clock_tree: insertion delay, skew, clock means, macro leads and tree fanout within their targets

Eight slew and nine load misses remain on the grid's bank pins and
their write-lane registers, for round 2. Round 2 started at once and was
stopped with the session. It ran again in the next session at ``c17b502``
(whose round script equals ``221cb76``'s; round 1 was skipped by its mark).

Round 2 found no early clock root. Setup sizing took the worst slack from
-0.595 to -0.283 ns (31 cells sized up); no hold cell or buffer chain lay on
the paths left. Slew and load repair inserted 4 buffers in 28 nets, 134
cells were new, resized or moved, and every signal net was routed again: 99
router violations after the first passes, 0 at the end, 8 antenna nets
repaired in one pass. The round's extraction after routing read:

.. code-block:: text

   == Round 2: after the repair and routing
   worst slack max -0.333
   worst slack min 0.017
   tns max -1.206
   u_grid.g_slice[5].u_slice.write_cls[1]_reg/D    2.51    2.85   -0.35 (VIOLATED)
   u_grid.bank5.u_macro/A_ADDR[6]          0.60    0.92   -0.33 (VIOLATED)
   place24464/X                            0.60    0.72   -0.12 (VIOLATED)

Seven slew and eleven load misses remain, on the same nets as after
round 1: ``repair_design`` found them on the extracted wires and buffered
them again, and the routed wires missed again.

5 Long nets
===========

Each of those nets runs from one band to the other, through the 60 um
channel between the spine banks or round the spine. On round 1's database,
``sg13g2_buf_2`` ``place21471`` at (1529, 510) drove one load at (1147, 1009)
through 0.676 pF, and ``place24464`` drove ``write_cls[1]`` of slices 2, 4
and 5, one south and two north of the spine, through 0.709 pF.
``repair_design`` places its repeaters on a Steiner estimate of the net,
and with the platform's 0.17 fF/um such a net meets the limits on that
estimate, so the repair stops short of what the routed wire needs. The
worst setup path had the same cause: ``u_project.s2_tag_copy[32]`` to
``p_high[25]`` (-0.595 ns) spent 1.33 ns in an ``sg13g2_o21ai_1`` in the
north band driving 0.111 pF across the spine, a cell that has no stronger
variant, and the rounds only size cells.

``flow/long_nets.tcl`` (``a37a42b``) runs between rounds 2 and 3 in
``make final``. On the extracted wires it groups the far loads of each
net over its slew or load limit by band behind an ``sg13g2_buf_4``, sizes
up a buffer still over its load limit, puts a buffer beside a register or
SRAM output over it, and makes each driver of a net longer than 200 um on a
path within 0.15 ns of setup an ``sg13g2_buf_8`` or gives it one beside it.
Round 3 then repairs what its routing changes. A dry run on round 1's
database chose 13 buffers and 5 sizings for slew and load, and 8 buffers
and 17 sizings for setup, among them a buffer beside the ``o21ai_1`` above.

The stage ran on round 2's database at ``a37a42b``. It found 20 paths within
0.15 ns of setup with 29 drivers of long nets on them, and inserted 15
buffers and sized up 6 drivers for slew and load, and inserted 11 buffers
and sized up 7 drivers for setup, the buffer beside ``_39238_`` (the
``o21ai_1`` above) among them. Hold repair added one buffer. Routing every
net again left no router violation, and its antenna pass repaired 3 nets.
Its extraction after routing read no slew or load miss:

.. code-block:: text

   == Long nets: after the repair and routing
   worst slack max -0.203
   worst slack min 0.036
   tns max -0.453

Five ``p_high`` endpoints of the project's last stage miss, -0.203 ns the
worst. Its path now loses 2.1 ns at one net: ``place23037``, an
``sg13g2_buf_2``, drives 0.420 pF across the spine at 1.317 ns of slew,
and the ``xnor2_1`` after it takes 1.246 ns. The start register
``u_project.s2_tag_copy[32]`` is in the north band, ``p_high`` in the
south.

6 Round 3
=========

Round 3 started from the long-net repair's database (kept as
``5_2_route_eco2.odb``) and found no early clock root and no slew or load
miss. Setup sizing took the worst slack from -0.203 to +0.092 ns (17 cells
sized up, ``place23037`` among them), one path stayed within 0.15 ns with
no hold cell on it, and slew and load repair with the test inputs free
inserted 1 buffer in 13 nets, on the placement estimates of the changed
nets. Hold repair found nothing in either mode. 117 cells were new, resized
or moved, every signal net was routed again (23 router violations after
the first passes, 0 at the end) and 2 antenna nets were repaired in one
pass. The round's extraction after routing read, at both corners:

.. code-block:: text

   == Round 3: after the repair and routing
   worst slack max 0.028
   worst slack min 0.021
   tns max 0.000

with no slew or load miss. Fill, the final stage and the GDS followed at
8 threads.

7 Final database and own checks
===============================

``make -k final-checks`` on the final database (``6_final.odb`` and
``6_final.spef``, commit ``a37a42b``) passed the floorplan and scan rules
(19 items, utilization 51.93% at floorplan and 67.53% final), fanout (worst
28 loads on ``u_project.s1_vp[16]_reg_clone1_1``), the four-state
simulation from reset (13 control outputs known at all 994 core edges, ID
read 0x42560100) and the scan shift (8 chains of 878 to 880 flops, 7,033
scan flops). The own clock-tree check passes every target:

.. code-block:: text

   port registers, core_clk             1020    2.410    2.548    2.653    0.137
   core_clk all                         6945    2.309    2.582    2.692    0.383
   fabric_clk mean arrival +0.039 ns from core_clk's (limit 0.25)
   u_grid.bank4.u_macro                            2.287    2.619    2.669    0.332
   u_grid.bank2.u_macro                            2.108    2.593    2.631    0.485
   Largest clock net fanout: 8 (clknet_leaf_58_clkhub_core_west_net), limit 8
   PASS clock_tree: insertion delay, skew, clock means, macro leads and tree fanout within their targets

Stage balance fails after routing, on one stage:

.. code-block:: text

   divide 6    u_divide.s5_divisor[3]_reg           d_qx[9]_reg                             35     5.76    66.2  ok
   grid issue  d_qy[7]_reg                          u_grid.head_entry[20]_reg              844     4.25    48.8  short
   grid read   u_grid.issue_row[6]_reg              u_grid.bank4.u_macro/A_ADDR[5]         840     6.52    74.9  ok
   FAIL stage_balance: 1 of 16 stages below 5.22 ns: grid issue 4.25 ns

Run full-6r3b's grid issue passed at 5.90 ns on wire delay alone (a
``buf_2`` into 418 fF toward ``u_grid.issue_mark``); the stage's logic is
3.3 to 3.6 ns, and this run's repairs left no such wire. The three stages
hold 16.53 ns together, against 3 x 5.22 = 15.66 ns, so moving part of the
bank and word select from the grid read back into the grid issue stage
could meet the floor; that is an RTL change and a run from synthesis, not
made here. The row ``stage_balance_routed`` in ``signoff/pending`` holds
the figure.

The routed layout (Metal2 to TopMetal1, from ``6_final.gds``):

.. image:: full-9.png
   :width: 100%

8 Sign-off
==========

The whole sign-off run of the final database at ``a37a42b`` (worktree
``run_p``, ``signoff run signoff/bev_fusion.toml -j 10 --record``) ended
**SIGNOFF PASS** after 1 h 51 min: 29 checks passed, with frozen, rebuilt,
levels, faults and record not applicable. Its figures are in
``runs/signoff.csv``. Among them:

.. code-block:: text

   setup/func/slow_1p08V_125C   0.028303 ns, h_uv[22]_reg/Q to u_project.s2_partial[54]_reg/D
   recovery/func/slow_1p08V_125C  0.42346 ns, u_core_rst.stage2_reg/Q to a_tag[0]_reg_clone1_13/RESET_B
   hold/func/fast_1p32V_m40C    0.021305 ns, u_grid.g_slice[4].u_slice.write_conf[7]_reg/Q to u_grid.bank4.u_macro/A_DIN[55]
   hold/shift/fast_1p32V_m40C   0.021334 ns
   port_skew/func/slow_1p08V_125C/core_clk  0.17652 ns (at most 0.5), 0 of 1030 port registers over
   slew/func/typ_1p20V_25C      49.167 ps (at most 150), 0 of 7036 clock pins over
   slew/func/slow_1p08V_125C    0 pins over; worst u_grid.bank0.u_macro/A_DIN[63] 0.5271 ns (at most 0.5952)
   capacitance/func/slow_1p08V_125C  0 pins over; worst u_grid.bank0.u_macro/A_DOUT[44] 63.42 fF (at most 64)
   drop/VSS                     0.201 % (at most 3), 2.41 mV
   power total                  69.27 mW, bench workload, typical
   drc deck                     862 KLayout rules, 0 violations
   routing                      0 of 65268 signal nets open, 0 violations, 0 shorts

The flow's own figures after round 3 (setup +0.028 ns, hold +0.021 ns)
equal sign-off's to the picosecond. The same three mutants as before
survive (22, 92 and 95).

A ``--release`` run at ``5a82db9`` (worktree ``run_r``, 5 jobs, started
before the run above had written its figures) passed 29 checks and failed
``record`` alone: the recorded figures were still run full-6r3b's, and
power differed by more than the allowed 1.43 mW (69.267 against 71.418).
Its DRC ran the kit's main deck only, as sign-off does for a release of
over 10,000 cells (590 rules). The commits after ``a37a42b`` that this run
and the README name change documents, records and the project rows of
``signoff/pending`` only.

9 Hand-off views
================

``make handoff`` and ``make handoff-check SIGNOFF_OUT=<the run above>`` in
the same worktree built the views from the final database and read them
back. The LEF abstract (2,144.64 x 1,349.46 um, 627 signal pins against
627 ports, 28 VDD and 30 VSS TopMetal1 straps), the GDS (all eight SRAMs
placed, boundary equal to the LEF), the netlist at both corners (0 loaded
drivers without parasitics) and the Liberty views pass. Each Liberty view,
timed in a wrapper against the port budgets, gave every port's setup and
hold slack within 0.3 ps (slow) and 0.5 ps (fast) of the flat sign-off
figures, over 1,220 port checks each. Mean insertion delays written into
the integration SDC: ``core_clk`` 2.498 ns and ``fabric_clk`` 2.527 ns at
slow, 1.099 and 1.092 ns at fast.

These views counted every arc from the input of sign-off's
``sg13g2_buf_2`` at the pin. They were rebuilt from the same database at ``b5da756`` without the
driver, so that every arc counts from the pin and the integration SDC
drives the inputs outside the views (Ukmerge-BEV hand-off views, sections
3 and 4). ``make handoff``, ``make handoff-check`` against the same
sign-off run and ``make handoff-faults`` pass. Every port's slack now comes
within 34.3 ps at slow (``cam1_tdata[7]`` hold) and 17.3 ps at fast
(``cam1_tdata[1]`` hold) of the flat figures. The mean insertion delays
from the pins are ``core_clk`` 2.428 ns and ``fabric_clk`` 2.457 ns at
slow, 1.069 and 1.061 ns at fast.

10 Release 1.0
==============

With run full-9's figures recorded (``runs/signoff.csv``), ``signoff run
signoff/bev_fusion.toml -j 10 --release`` ran at ``cfe6734`` (worktree
``run_r``, build linked to run full-9's folder) and found nothing open:
30 checks passed, ``record`` among them, and frozen, rebuilt, levels and
faults were not applicable (36 min). As for any release of over 10,000
cells, sign-off left out the kit's extra DRC rules; the full run of
section 8 ran them with no violation. Release 1.0 is therefore commit
``cfe6734`` with this run's database. The project rows of ``signoff/pending``
stay open with their figures: stage balance, placed (grid issue 4.20 ns,
grid read 5.20 ns) and routed (grid issue 4.25 ns), against 5.22 ns.
