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

3 Clock tree and routing
========================

The clock tree took 11 minutes. It gave 29 early roots one buffer each,
and the region means on placement parasitics were 2.644 ns (south),
2.678 ns (north) and 2.680 ns (west), with ``fabric_clk`` padded to the
same 2.667 ns as ``core_clk``. Its setup repair ended at +0.02 ns and its
hold repair at +0.05 ns on placement parasitics. Read again afterwards,
``u_align.s1_dt[2]`` stood at -0.879 ns behind 44 ``sg13g2_buf_1`` in
series, a chain of the setup repair's rebuffering that the repair rounds
take out (round 1 below). On the same parasitics the path into the digit
product, now from ``epoch_index[28]`` through the 2:1 digit select to
``u_lane.u_epoch.partial[31]``, had +0.065 ns.

The global route took 23 minutes, 9 of them in its setup repair, and
ended at setup -0.45 ns (TNS -8.82 ns) and hold +0.05 ns on global-route
parasitics, with no overflow (Metal2 64.7%, Metal3 62.3%, Metal4 25.3%,
Metal5 33.4%, 5,463,712 um) and no clock net detoured. The detailed route
took 30 minutes at 12 threads and ended with no violation and no antenna
violation (4,232,377 um, 462,057 vias). The MD5 checksums begin
``89b95176`` (``4_cts.odb``), ``1ea970ba`` (``5_1_grt.odb``) and
``171520e0`` (the router's database, ``5_2_route_before_eco.odb``).

On the extracted wires of the router's database the digit product's
paths hold +0.47 ns (``partial[31]``), where run full-15's
``partial[28]`` still read -0.379 ns after its first round, so the digit
shift closes that path. The worst paths are now the project's last stage (``p_high[26]``,
-1.14 ns) and the enables of the label unit's clock gates (about
-1.0 ns), which the rounds size, with 27 slew and 17 load misses for the
long-net stage.

A second change was tried at placement before these figures were read.
It formed the digit product by two levels of 3:2 compressors and a
parallel-prefix carry, and the product's paths then held 1.00 ns at
placement with ideal clocks. Synthesis mapped its carry back to a chain
of about 25 gates. It was not needed and was not built.

4 Round 1
=========

On the extracted wires of the router's database round 1 read setup
-1.137 ns (TNS -108.3 ns) and hold -0.056 ns, with 27 slew and 17 load
misses and 2 early clock roots (3 buffers). It took out four buffer chains
of the setup repairs (59 buffers), the 44-buffer chain to
``u_align.s1_dt[2]`` among them (37 of its buffers, -0.227 to +0.139 ns).
859 cells were new, resized or moved, and every signal net was routed
again (56 router violations after the first passes, none at the end). The
round took 33 minutes and ended, on the extracted wires after routing,
at:

.. code-block:: text

   == Round 1: after the repair and routing
   worst slack max -0.339
   worst slack min 0.028
   tns max -1.448

Sixteen endpoints miss. The worst, ``l_line_product[24]`` (-0.339 ns),
loses 0.84 ns in one ``sg13g2_nor4_2`` that drives 0.075 pF of wire at
1.03 ns of slew, the kind of driver that the long-net stage buffers. The
project's ``s2_partial[135]`` follows at -0.20 ns. Thirteen slew and seven
load misses remain, among them bank5's ``A_ADDR[8]`` at 2.30 ns of slew,
two ``bank_capture`` outputs at 0.74 and 0.68 pF and five SRAM read-data
pins at 0.07 to 0.08 pF. The digit product's paths hold +0.47 ns.

5 Round 2
=========

Round 2 found no early clock root and no buffer chain, and its setup
sizing left the worst slack at -0.339 ns: ``l_line_product[24]``'s
``sg13g2_nor4_2`` has no stronger variant. Slew and load repair and the
reroute left the same thirteen slew and seven load misses, since
``repair_design`` buffers them on a Steiner estimate of each net, and the
round ended at:

.. code-block:: text

   == Round 2: after the repair and routing
   worst slack max -0.451
   worst slack min 0.034
   tns max -2.117

with no router violation. Thirteen endpoints miss: ``l_line_product[24]``
at -0.45 ns, the project's ``s2_partial[133]`` to ``[135]`` and
``p_high[24]`` to ``[26]`` at -0.10 to -0.24 ns, and two more lane line
products.

6 Long nets
===========

The long-net stage found 15 slew and 17 load misses (with 10% more wire
capacitance at slow) and 85 drivers of nets longer than 200 um on paths
within 0.15 ns of setup. It inserted 24 buffers and sized up 4 drivers for
slew and load, and inserted 35 buffers and sized up 30 drivers for setup,
a buffer beside ``l_line_product[24]``'s ``_42504_`` among them. Hold
repair found nothing in either mode. Routing every net again left no
router violation and no antenna violation, and the stage ended at:

.. code-block:: text

   == Long nets: after the repair and routing
   worst slack max -0.257
   worst slack min 0.030
   tns max -1.056

with no load miss and one slew miss. ``_81584_`` (an
``sg13g2_a221oi_1`` beside bank4's west edge) drives one
``sg13g2_nand2_1`` 75 um north through 0.146 pF at 2.90 ns of slew,
against its limit of 2.51 ns. Its global-route guide runs 300 um west on
Metal3, north on Metal4 and back east on Metal5, round a crowded column,
and every round kept that guide, because the net never changed. The
long-net stage does not group loads within 150 um of their driver.

7 Round 3
=========

Round 3 found no early clock root, no buffer chain and no load miss. Its
setup sizing (17 cells) moved the worst slack from -0.257 to -0.256 ns
and the slack after its slew, load and hold repair read -0.249 ns. 186
cells were new, resized or moved, every signal net was routed again, and
one antenna pass repaired four nets. It ended with no router violation at:

.. code-block:: text

   == Round 3: after the repair and routing
   worst slack max -0.300
   worst slack min 0.033
   tns max -1.201

The worst endpoint is ``u_project.s2_partial[135]``. Its path loses
0.67 ns in ``_51526_``, an ``sg13g2_xnor2_1`` that drives a net of 197 um
(0.054 pF) to an ``sg13g2_buf_8``, just under the long-net stage's 200 um,
and its capture clock comes 0.27 ns before its launch clock on the
derated arrivals. The slew miss of ``_81584_`` remains at 2.87 ns.

8 Round 4 and the detour stage
==============================

Round 4's setup sizing moved the worst slack from -0.300 to -0.299 ns
(7 cells). The rounds can only size, and neither ``_51526_`` nor
``_81584_`` has a stronger variant. The run's ``make`` was stopped during
round 3, so that a new stage (``flow/detours.tcl``, ``2285a70``) could
run between round 4 and fill. The stage buffers a driver over its slew or
load limit whose loads lie within 150 um when its routed wire spans over
three times their half perimeter, and treats the drivers of nets between
150 and 200 um on paths within 0.15 ns of setup as the long-net stage
treats longer ones. A dry run on round 3's database found ``_39946_`` (the
net of ``_81584_``, a wire spanning 386 um for a half perimeter of 79 um)
and 26 drivers, ``_51526_`` among them. The flow's ``make final`` runs the
stage since ``2285a70``.

9 The detour stage
==================

Round 4 ended with no router violation at setup -0.264 ns (TNS
-1.084 ns) and hold +0.039 ns on the extracted wires, with the slew miss of
``_81584_`` at 2.86 ns. The first version of the stage (``2285a70``) then
buffered ``_39946_`` and, of 23 drivers of nets between 150 and 200 um on
paths within 0.15 ns of setup, buffered 15 and sized up 8. Hold repair
found nothing in either mode, and after routing every signal net again
(no router violation, no antenna violation) it read:

.. code-block:: text

   == Detours: after the repair and routing
   worst slack max -0.173
   worst slack min 0.034
   tns max -0.483

with no slew or load miss. Four endpoints missed, ``u_project.s2_partial``
``[134]``, ``[135]``, ``[202]`` and ``[203]``, all from
``u_project.s1_vp[11]``. The path to ``[134]`` lost 0.65 ns in ``_51586_``,
an ``sg13g2_xor2_1`` that drives 0.056 pF on a net of only 133 um half
perimeter. Its outgoing paths had 5.5 ns to spare, but its capture clock
(2.607 ns) could not be delayed by enough within the register spread
target. Fill and the final stage ran on this database (``6_final.odb``,
MD5 prefix ``94a8adc9``), and the own checks of it gave:

====================  ===============================================================
Check                 Result on the first final database
====================  ===============================================================
``clock_tree``        passes: core_clk registers 2.290 to 2.646 ns (spread 0.356 ns),
                      port registers 0.236 ns of skew, fabric_clk +0.030 ns
``stage_balance``     passes after routing: 16 stages at or above 5.22 ns, shortest
                      grid read at 5.83 ns
``fanout``            42 loads on ``u_project.g_stage[1].u_gate.en_reg``: 27
                      clock-gate copies, one register and 14 antenna diodes of the
                      router's repair. The check now leaves antenna diodes out
                      (``6193f85``), and then passes with 29 at worst
``xsim``              passes: 13 control outputs known at all 994 core edges, ID read
``scan_shift``        passes: 8 chains of 922 to 924 flops (7,384 scan flops)
====================  ===============================================================

The second version of the stage (``2c4b1ba``) also takes drivers whose
routed wire is over 200 um, keeps round 4's database as
``5_2_route_eco4.odb`` and starts from it once it has run. Since the first
version had written over round 4's database, round 4 ran again from round
3's (``5_2_route_eco3.odb``) at the same script and thread count.

10 Where the run stands
=======================

Round 4 ran again from round 3's database and ended exactly as before
(-0.264 ns, TNS -1.084 ns, hold +0.039 ns). The second version of the
detour stage then buffered ``_39946_`` and, of 25 drivers on paths within
0.15 ns of setup, buffered 16 (``_51526_`` and ``_51586_`` among them) and
sized up 9. Hold repair found nothing, routing every signal net again
left no router violation, and the stage ended at:

.. code-block:: text

   == Detours: after the repair and routing
   worst slack max -0.203
   worst slack min 0.033
   tns max -0.525

with no slew or load miss. Five endpoints miss or touch zero, all
``u_project.s2_partial`` registers fed from ``u_project.s1_vp[11]``:
``[134]`` -0.20 ns, ``[203]`` -0.19 ns, ``[202]`` -0.09 ns, ``[133]``
-0.05 ns and ``[135]`` 0.00 ns. Taking the weak drivers off one path
shows the next one of the same stage, and each routing of every net moves
these endpoints by a few tens of picoseconds. The repairs on the routed
design have not closed the project's stage 2. Its registers have over
5 ns to spare on their outgoing paths, so moving part of the stage 2 logic
into stage 3 would give the slack, but that is an RTL change and a run
from synthesis, not made here.

Fill, the final stage and the GDS ran on this database: ``6_final.odb``
(MD5 prefix ``908a261b``), ``5_2_route.odb`` (``e9633414``) and round 4's
copy ``5_2_route_eco4.odb`` (``85d36f81``), all in ``build_16``. The whole
sign-off run was not started, since setup misses. Sign-off's timing checks
alone (``signoff run signoff/bev_fusion.toml --only timing -j 8`` in the
run's worktree, 3 minutes) agree with the flow's figures to the
picosecond and fail only ``slack``:

.. code-block:: text

   FAIL  slack        35 of 36 items passed
         setup/func/slow_1p08V_125C  -0.20286 ns, u_project.s1_vp[11]_reg/Q to
                                     u_project.s2_partial[134]_reg/D; 5 of 16405
                                     endpoints miss, by 0.5248 ns in all
         hold/func/fast_1p32V_m40C   0.032728 ns, scan_lockup_3/Q to u_cam1.line[6]_reg/SCD
         recovery/func/slow_1p08V_125C  0.20694 ns
   PASS  parasitics, electrical, corners, constrained, clocks, exceptions, sdc
   figures: clock_slew_ps 65.679, port_skew_ns 0.237

``make -k final-checks`` on this final database (worktree at ``3d573e7``,
whose flow and scripts equal ``2c4b1ba``'s with the fanout check of
``6193f85``) passed every own check:

====================  ===============================================================
Check                 Result on ``6_final.odb`` and ``6_final.spef``
====================  ===============================================================
``check_floorplan``   19 items pass, 54.33% utilization at floorplan, 70.68% in the
                      final database with fill; 8 chains of 922 to 924 flops
``stage_balance``     16 stages at or above 5.22 ns, shortest grid read at 5.82 ns
``fanout``            3,079 lift registers at or below 32 loads, worst 29
``clock_tree``        core_clk registers 2.285 to 2.660 ns (spread 0.375 ns), port
                      registers 0.233 ns of skew (core_clk) and 0.183 ns
                      (fabric_clk), fabric_clk +0.010 ns from core_clk's mean
``xsim``              13 control outputs known at all 994 core edges, ID read
                      0x42560100
``scan_shift``        8 chains, 7,384 scan flops, a 2,102-cycle pattern intact
====================  ===============================================================

The routed layout (Metal2 to TopMetal1, from ``6_final.gds``):

.. image:: full-16.png
   :width: 100%

Sign-off's layout and logic groups alone (``signoff run
signoff/bev_fusion.toml --only layout,logic -j 12``, 10 minutes) passed
``size``, ``placement``, ``structure``, ``crossings``, ``grid``,
``antenna``, ``macros``, ``equiv``, ``routing`` (0 of 68,917 signal nets
open, no violation, no short), ``power`` (69.19 mW on the workload at
typical, 100% of pins annotated) and ``ir`` (0.148% on VDD, 0.171% on
VSS), and failed ``rtl``:

.. code-block:: text

   FAIL  rtl          4 of 6 items passed
         registers  1486 of 7179 registers' next states differ from the RTL:
                    l_cls[0], l_cls[1], l_cls[2], l_cls[3], l_conf[0] and 1481 more
         macros     604 of 2076 macro inputs differ from the RTL:
                    u_grid.bank5.u_macro/A_ADDR[0] ... and 599 more
         ports, outputs (255 of 255 proved), clocks, resets pass

Its list of points names 671 registers that differ, 815 that it did not
match (``a_up[1]`` to ``[17]`` among the first), 31 undecided
(``l_line_product[22]`` to ``[24]`` and ``u_lane.u_epoch.partial`` among
them) and 312 register copies found only in the final netlist. ``equiv``
proved the final netlist equal to the synthesized one, so the difference
lies between the RTL and synthesis or in how the check matches the
registers. Among the runs recorded here, run full-9's is the last whole
sign-off run whose ``rtl`` check passed. The cause was not found in this
session.

11 Cause of the rtl failure
===========================

The ``rtl`` check alone (``signoff run signoff/bev_fusion.toml --only rtl
-D final=<stage> -j 2``, 6 to 10 minutes each) then ran on the run's
earlier databases in ``build_16``:

====================================  ======================================
Database                              ``rtl``
====================================  ======================================
``2_floorplan.odb``                   pass, 403 of 24,098 points on random runs
``3_place.odb``                       fail, 1,387 of 7,201 registers
``5_2_route_before_eco.odb``          fail, 1,486 of 7,179 registers
====================================  ======================================

So the difference comes in at placement, where the register copies are
made (``flow/clone_registers.tcl``). The cloning pass was run alone on
the run's global placement (``3_1_place_gp_skip_io.odb``), with the lift
register patterns of the pass cut down, and each result went to the same
check (``-D results=<folder> -D final=out``):

====================================================  ===========  ==========================
Registers cloned                                      Copies       ``rtl``
====================================================  ===========  ==========================
all lift registers (the committed pass)               130          fail, 1,438 registers
all, copies joined as before ``3e3a30c``              130          fail, 1,530 registers
none                                                  0            pass
``u_lane.*``                                          14           fail, 764 registers
``u_project.*``, ``a_*``                              71           pass
``u_align.*``, ``u_divide.*``, ``u_grid.*``, the      45           pass
other unit outputs
``u_lane.flight_read*``                               4            fail, 623 registers
``u_lane.g_camera*`` (the age counters ``now``)       7            pass
``u_lane.u_epoch.*`` (``recompute_run``)              3            pass
all, the register's own D kept on the original        130          fail, 1,438 registers
all but ``u_lane.flight_read*``                       126          pass, 404 of 24,566 points
                                                                   on random runs
====================================================  ===========  ==========================

The copies of the lane's in-flight read pointer alone make the check
fail. Bit 0 of the pointer had 100 loads through its repeaters and got
three copies, bit 1 (44 loads) one. Every copy shares the original's D,
clock, reset and scan enable, and ``equiv`` proves the final netlist equal
to the synthesized one with them, but with them the check leaves 73 RTL
registers and 63 netlist registers without a partner (``d_valid`` and
``u_cam1.read_index`` among them), and it then reports the
differences. The eleventh RTL change (specification section 8, run
full-17) holds the pointer in five copies in the RTL, each its own
counter with a keep attribute and about 20 loads, below the cloning
limit. On run full-17's placed database the check passes.
