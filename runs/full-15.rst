===========================================================
Run full-15: the lane and register-crossing repairs
===========================================================

1 Setup
=======

Run full-15 is ``make final`` at ``3e3a30c``, the first build of the
eighth and ninth RTL changes (specification section 8). Its synthesis and
floorplan ran at ``f41c7bc``, whose RTL and flow equal ``3e3a30c``'s except
for the register cloning of placement (section 3), and every stage from
placement on ran again after that fix. The flow is the one of runs full-12 to full-14: the repair rounds with the
buffer-chain fix of ``ddb5314`` and the long-net repair of ``33871ed`` and
``aed27b7``. The thread counts are those of the Makefiles (placement 4,
clock tree 8, routing and repair rounds 12, fill and final stage 8).

A first start at ``53c1bbf`` stopped in synthesis, because the new stamp
arrays were inferred as memories that synthesis does not map. A second
start read -0.438 ns at placement, at the epoch time, whose loop held the
rebuild's 4 x 32 product and its add in one cycle. ``f41c7bc`` registers
the product a cycle ahead, and the run was started again.

2 The start at f41c7bc
======================

The start at ``f41c7bc`` ran to round 1 and was stopped there
(section 3). Its figures stand here because the restart repeats the same
flow up to the register cloning. Its placement read -0.128 ns
(``u_project.s2_partial[135]``), TNS -0.39 ns. The clock tree's setup
repair on placement parasitics reported -2.965 ns at its start and
-0.130 ns at its end, and its hold repair added 240 buffers. Read again
afterwards, ``u_lane.u_epoch.partial[4]`` stood at -1.153 ns: the setup
repair's rebuffering had strung about 40 ``sg13g2_buf_1`` in series on one
net of the rebuild's digit product, each driving one load, as setup repair
at global route had done on one path of run full-9. The repair rounds take
such chains out (``flow/hold_trade.tcl``).

The global route took 51 minutes, 31 of them in its setup repair, which
could not move the chain (-1.886 ns at its start, -0.921 ns at its end).
It ended with no overflow (Metal2 64.9%, Metal3 61.2%, Metal4 24.6%,
Metal5 31.3%, 5,333,277 um), no antenna violation, and every clock net
within the detour limit after the reroute (the north trunk segment
2,023 um before, 338 um after, for a half perimeter of 329 um). Setup read
-1.11 ns and hold +0.04 ns on global-route parasitics. The detailed route
took 36 minutes at 12 threads and ended with no violation. On the
extracted wires round 1 read setup -1.496 ns and hold -0.038 ns, with 22
slew and 13 load misses, and took out seven buffer chains of 11 to 39
buffers (156 in all; the chain above went from -0.925 to +3.413 ns).

3 A fault of the register cloning
=================================

While round 1 ran, a CI run of the same commit failed sign-off's
``constrained`` check on the placed database: two endpoints,
``u_lane.flight_read[0]_reg_clone1_1/D`` and ``..._clone1_2/D``, were
unconstrained. The copies had no D connection at all. The bit toggles, so
synthesis made its D the inverted Q, and that inverter was one of the
repeaters that ``flow/clone_registers.tcl`` takes out with a split
register's own loads. The copies were then made and read the original's D
net, which no longer existed, and the script left the pin open. The
routed design was therefore wrong, and the run was stopped.

``3e3a30c`` joins the copies to their original's pins only after every load
of the pass has its new driver, and stops the flow (FLW-0939) if an
original still has no D net. On ``3_2_place_iop.odb`` with the D of
``u_lane.flight_read[0]_reg`` disconnected beforehand, the script stops
with ``[ERROR FLW-0939] u_lane.flight_read\[0\]_reg_clone1_1:
u_lane.flight_read\[0\]_reg has no D net to share``, and on the same
database as it is every copy of that register gets a D net. Placement, the
clock tree, routing and the rounds then ran again from the floorplan
database.

4 Placement
===========

The cloning pass split 83 registers and then 2 (129 copies). The own
checks of the placed database all pass, and sign-off's early run
(``signoff run --early``) passes ``constrained``, ``exceptions`` and
``sdc``. The checks are listed in the table below.

====================  ===============================================================
Check                 Result on ``3_place.odb``
====================  ===============================================================
``placed_slack``      worst setup -0.177 ns (``u_project.s2_partial[135]``), TNS
                      -0.55 ns, against a bar of -0.44 ns
``check_floorplan``   19 items pass, 53.67% utilization at floorplan. Scan has 8
                      chains of 919 flops (7,352 scan flops) and 2 lockup latches
``stage_balance``     16 stages at or above 5.22 ns, shortest grid issue at 6.01 ns
``fanout``            3,048 lift registers at or below 32 loads, worst 29
====================  ===============================================================

5 Clock tree and routing
========================

The clock tree took 10 minutes. Its setup repair ended at +0.012 ns on
placement parasitics and its hold repair at +0.050 ns. Read again
afterwards, the worst endpoint is ``u_project.s2_partial[135]`` at
-0.130 ns. The global route took 40 minutes, 34 of them in its setup
repair, which started at -1.325 ns (a clock-gate enable of the label line
buffer) and ended at -0.669 ns on ``u_lane.u_epoch.partial[28]``, the
path into the rebuild's registered digit product. That path reads
-0.07 ns on placement parasitics, so most of it is wire between the
epoch registers and the rebuild. The route ended with no overflow
(Metal2 65.0%, Metal3 60.3%, Metal4 24.2%, Metal5 30.4%, 5,250,045 um),
no antenna violation and no clock net detoured, at setup -0.92 ns and hold
+0.05 ns on global-route parasitics. The detailed route took 44 minutes at
12 threads and ended with no violation (4,059,818 um, 453,810 vias), and
the antenna check found none. The MD5 checksums begin ``dc468e1f``
(``4_cts.odb``), ``8f63d8ca`` (``5_1_grt.odb``) and ``13019abf`` (the
router's database, kept as ``5_2_route_before_eco.odb``).

On the extracted wires round 1 read setup -0.882 ns and hold +0.017 ns,
with 11 slew and 8 load misses and 3 early clock roots. It found six
buffer chains of the setup repairs on setup paths and took out five (120
buffers), the worst from -0.727 to +3.445 ns.

6 Round 1
=========

Round 1 ended with setup -0.379 ns and hold +0.031 ns on the extracted
wires after routing every signal net again, with no router violation. One
slew and five load misses remain, four of them SRAM read-data pins with
no stronger driver (``u_grid.bank2`` ``A_DOUT[4]`` and ``[5]``, ``bank3``
``A_DOUT[49]``, ``bank4`` ``A_DOUT[21]``). Its database is
``5_2_route_eco1.odb`` (MD5 prefix ``91338f78``) in ``build_15``.

7 Round 2 and the end of the run
================================

Round 2 started again in the next session (round 1 skipped itself by its
mark). It found no early clock root and no buffer chain, sized
``place26050`` up to ``sg13g2_buf_4`` for its load, and its setup sizing
left the worst slack where it was:

.. code-block:: text

   == Round 2: before the repair
   worst slack max -0.379
   worst slack min 0.031
   tns max -2.461
   == Round 2: after setup sizing on the extracted wires
   worst slack max -0.379
   worst slack min 0.031
   tns max -1.621

The sizing tried all 105 violating endpoints and sized 26 cells, and the
worst one stayed ``u_lane.u_epoch.partial[28]``. Timed on round 1's
database and extraction at slow, that path is logic depth rather than
wire. It starts at ``u_lane.u_epoch.recompute_step[0]`` (clock at
2.652 ns), and its data takes 8.27 ns through 45 cells, none of them
driving more than 0.06 pF. About 1.9 ns go to the step increment and the
8:1 digit select of ``epoch_index`` and the rest to the 4 x 32 product.
The capture register needs 0.327 ns of setup. Capture clock
delay does not reach it. The outgoing paths of the product registers
have 2.03 ns to spare and their hold at fast 0.46 ns, but their clock
(2.63 ns on the late arrival) could move at most 0.21 ns before the
register spread of the clock-tree targets (0.5 ns, lowest register
2.339 ns) is exceeded.

The change that loads the digits of k at the rebuild's start and shifts
them through flops takes the increment and the select out of that path
(specification section 8, eighth change). It went into main as
``e8241dc``. Round 2 was stopped in its detailed route, before it wrote a
database, and run full-16 builds that commit from synthesis
(``runs/full-16.rst``). Run full-15 ends here. Its databases stay in
``build_15`` and are not signed off.
