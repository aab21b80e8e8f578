.. ============================================================================
.. verification.rst             Testbench, cases and reference model
.. ============================================================================

=================================
Ukmerge-BEV verification plan
=================================

1 Reference model and cases
===========================

The reference model in ``model/`` computes, from the register writes and the
camera beats of a case, every object record and the counters that the
specification defines. Its generator writes each case into ``tests/cases/NAME/``
as two files of hexadecimal words, one word per line, which the testbench
reads with ``$readmemh``. Each file starts with a comment line that names the
generator.

``stim.hex`` holds 64-bit commands, executed in order by the testbench's
driver. The commands are listed in the table below.

=======  =========================================================================
[63:60]  Command
=======  =========================================================================
0x1      register write: address ``[43:32]``, data ``[31:0]``, expected response
         ``[45:44]`` (0 OKAY, 2 SLVERR). The driver waits for the response.
0x2      camera beat: camera ``[57:56]``, tuser ``[49]``, tlast ``[48]``, tdata
         ``[31:0]``. The beat joins that camera's queue, which the driver sends
         as fast as ``tready`` allows, each camera on its own.
0x3      wait ``[31:0]`` core cycles.
0x4      wait until every camera queue is empty.
0x5      wait until ``[31:0]`` records in total have been received.
0x6      register read: address ``[43:32]``, expected data ``[31:0]``, expected
         response ``[45:44]``.
0xF      end of the case.
=======  =========================================================================

``expect.hex`` holds the 64-bit object stream records that the case must
produce, over all its epochs, in order. The testbench compares every record
it receives with the next expected one, and checks ``obj_tlast`` on the last
record of each epoch from the header's object count.

2 Testbench runs
================

The testbench ``tb/bev_fusion_tb.sv`` is written from this specification. Its
runs are listed in the table below. Every run also checks ``pt_out`` against
``pt_in`` two cycles earlier in every cycle, and ends with BENCH PASS only
when every check held.

============================================  ==========================================================
Run                                           Checks
============================================  ==========================================================
``test=workload +case=workload``              four cameras streaming; UPDATES over 40,000 cycles inside
                                              one epoch (``FIGURE sustained_updates``); LIFT_LATENCY after
                                              each uncontended frame-end mark equals 17
                                              (``FIGURE lift_latency_cycles``); every record
``test=single_bank +case=single_bank``        one update every two cycles for a single-bank stream
``test=cases`` (three runs)                   every other case, record by record, with random
                                              ``obj_tready`` and camera gaps in two of the runs
``test=crossing`` (two runs)                  each reset alone and both, asserted in each cycle of a
                                              write and a read, odd and even transfer counts, the
                                              register map and its write rules, access right after
                                              each release
``test=resets`` (two runs)                    each reset alone in mid-traffic and both at their minimum
                                              length from a random state; ``tready``, ``tvalid`` and the
                                              AXI4-Lite handshakes during reset; a case after the reset
                                              gives exact records; a core reset with ``test_mode`` at 0
                                              and at 1 (below)
``test=directed``                             the requests that meet in Ukmerge-BEV ports and registers,
                                              section 6, and ``csr_rdata`` outside a response (below)
``test=lane``                                 headers of several cameras at the lane together, a camera
                                              enabled again after all were disabled, LIFT_LATENCY with
                                              the next frame ending at the port first, the epoch time
                                              rebuilt at k = 0x11 to 0x1F (below)
``test=acknowledge``                          a core reset just before and after each core edge of a
                                              write and a read, and the slave alone against a core-side
                                              model (below)
============================================  ==========================================================

The reset bypass is checked from an idle core with every camera ready. A
core reset of minimum length is applied once with ``test_mode`` at 0 and
once at 1. In both, every ``tready`` and ``obj_tvalid`` must be low before the
next core edge after the assertion. The release is timed by the first
``tready`` to rise after it. With ``test_mode`` at 1 that rise must come
exactly two core cycles earlier than with ``test_mode`` at 0, which is the
delay of the two synchronizer stages, and still after the grid clear.

The directed run cannot see the core edge at which a register access takes
effect, so it sweeps the timing of one request against the other in steps
of one core cycle and checks the outcome of every step. Its checks are
listed in the table below.

=====================================  ================================================================
Check                                  Method
=====================================  ================================================================
Write and read in one cycle            Both channels are driven from one process. The write must be
                                       answered first and the read must return the written value,
                                       or the old value after a refused write. With the write data
                                       one cycle late, the read goes first.
``csr_rdata`` outside a response       EPOCH_BASE is written with all ones and read, then a read of
                                       ID is cut by a core reset in each cycle of its transfer.
                                       While ``csr_rvalid`` is low, ``csr_rdata`` may show only all
                                       ones, 0 or the ID.
Calibration with the last pixel in     Two cameras send a line of 40 pixels to one cell each, so the
flight                                 last pixel stays in flight for about 37 cycles. The enabled
                                       camera's write must return SLVERR before that pixel retires
                                       (LIFT_LATENCY gives the retire edge). The disabled camera's
                                       write must be answered after it, and must have started early
                                       enough to be answered before it if it were not held. Both
                                       pixels land in their old cells and the next frame in the new
                                       one.
Counter read as it counts              One pixel (UPDATES), one pixel off the grid (DROPS) or one
                                       late header (DISCARDS2) is queued 0 to 48 cycles after a
                                       fabric edge, and the read starts 32 cycles after it. Each
                                       read must return the count before or after the event, the
                                       answer may change from after to before only once over the
                                       sweep, and the next read must show exactly one event.
CAM_ENABLE as a header arrives         The enable write starts at a fabric edge and a one-pixel frame
                                       follows 0 to 39 cycles later. Each frame must be either served
                                       whole, closing its epoch with exact records, or ignored
                                       without a count, and served from one offset on. A clear at
                                       the offset just before the first served one (the same edge)
                                       must drop the header uncounted, and a clear inside an open
                                       frame must count one discard.
``obj_tready`` low through a scan      With the sink stalled, epoch 0 closes and its scan ends
                                       (EPOCH_INDEX 1), the header record waits unchanged, and
                                       epoch 1's pixel is served. Epoch 1's scan must not start in
                                       the next 15,000 cycles, and a THRESHOLD write must wait until
                                       epoch 0's records have been taken. All four records are
                                       compared after the sink resumes.
=====================================  ================================================================

Each of these checks was seen to fail on a copy of the RTL, outside the
repository, with one fault put in. The faults and first failures are listed
in the table below.

=====================================  ================================================================
Check                                  Fault and first failure
=====================================  ================================================================
Write and read in one cycle            reads taken ahead of a write in the same cycle: read answered
                                       at fabric edge 5, write at 10
``csr_rdata`` outside a response       bit 28 of the slave's read data cleared while a request waits:
                                       ``csr_rdata`` ``efffffff`` outside a response
Calibration with the last pixel in     calibration writes not held for pixels in flight: answered 32
flight                                 cycles after the last pixel, which retired after 37
Counter read as it counts              DISCARDSn counting two per frame: 0 before and 2 after one
                                       event
CAM_ENABLE as a header arrives         headers dropped from a disabled camera's buffer counted as
                                       discards: DISCARDS0 1 after the same-edge clear
``obj_tready`` low through a scan      epoch register writes not held for the label unit: THRESHOLD
                                       write answered while the records waited
=====================================  ================================================================

The checks of the lane and acknowledge runs are listed in the table below.
Beats are queued at a falling core edge, so each is accepted at a known
edge while ``tready`` stays high.

=====================================  ================================================================
Check                                  Method
=====================================  ================================================================
Headers together, one later            EPOCH_PERIOD 1000. Camera 0's later header and camera 1's
                                       current one are accepted at one edge, and camera 1's two pixels
                                       31 and 32 edges later. Epoch 0 must carry camera 1's two
                                       objects, and DISCARDS1 must stay 0.
Three cameras, two frames each         Cameras 0 to 2 each send a current header, a pixel, a later
                                       header and a pixel, back to back from one edge. Epochs 0 and 1
                                       must each carry three objects, and every DISCARDSn stay 0.
Late frames beside a current frame     In epoch 1, camera 0 sends 300 late one-beat frames while
                                       camera 1 sends a current frame of 200 pixels. In the first 300
                                       cycles each camera must have 50 beats or more accepted, and
                                       ``cam1_tready`` may stay low for 32 cycles at most. The epoch
                                       must carry camera 1's object, with DISCARDS0 at 300.
Camera enabled again                   Camera 1 alone, epoch 0 closed. CAM_ENABLE is written to 0 and
                                       then to 2, and a one-pixel frame follows. A sweep finds the
                                       first edge at which the header is served. There, 10, 20 and 25
                                       cycles later, and after a write of EPOCH_BASE or EPOCH_PERIOD
                                       while disabled, LIFT_LATENCY must read 17 and the frame must be
                                       classified against the epoch time as it then stands.
Next frame ends at the port first      Camera 0 alone, header at edge 0 and its only pixel at edge 21.
                                       The next header comes at edge 22, 23 or 24, later or late, with
                                       its only pixel one edge after it. LIFT_LATENCY must read 17
                                       after the first mark has retired.
Frame-end marks in a row               Cameras 0 to 3 each send a current one-pixel frame per epoch
                                       in epochs 0 to 6, one mark in flight at a time. LIFT_LATENCY
                                       must read 17 after each retire, and each epoch must carry the
                                       four objects. In epochs 4 and 5 camera 0 also sends the next
                                       epoch's header and pixel, which wait through the close and the
                                       scan. The second of them is sent 256 cycles earlier against its
                                       close. LIFT_LATENCY must read 255 after each has retired.
Epoch time rebuilt at k = 0x11 to      Camera 0 alone closes epochs 0 to 0x10 and 0x17 to 0x1E with
0x1F                                   one-pixel frames queued back to back, headers at 0, -h and
                                       P - h - 1 in turn. At k = 0x11, 0x13, 0x15 and 0x1F every
                                       camera is disabled and both epoch registers, EPOCH_PERIOD
                                       alone, EPOCH_BASE alone and both again are written. The
                                       periods are odd and large enough for k x P to wrap. The four
                                       cameras are then enabled at the edge that the re-enable sweep
                                       found, with headers at -h - 1, -h, P - h - 1 and P - h
                                       against the new E(k). EPOCH_INDEX must read k after the
                                       writes. Epoch k must carry the two current frames with the
                                       discard flag and epoch k + 1 all four frames, every header
                                       record must hold the epoch time of the specification, and
                                       only DISCARDS0 may count, once for each late frame.
Core reset at the acknowledge          The core reset falls 0.2 ns before and after each core edge
                                       from the accepting fabric edge until after the response.
                                       A read must end with SLVERR or the register's old value, a
                                       write with SLVERR or OKAY, and the register must read 0 after.
Slave alone                            A second ``axil_slave`` faces a model of the core side, whose
                                       reset pin reaches ``core_in_reset`` through two fabric stages.
                                       With the pin falling 0.5 ns before the core edge that captures
                                       the acknowledge, the model captures it with mixed read data.
                                       A read must then end with SLVERR or the old value, and a write
                                       with SLVERR. With the pin falling 0.5 ns after that edge, a
                                       read must end with SLVERR or the old value. Without a reset,
                                       both must end OKAY.
=====================================  ================================================================

The rebuild check was seen to fail on a copy of the testbench that writes
EPOCH_PERIOD 2 higher at k = 0x11 than it expects. The header record of epoch
0x11 then carried 0x8D2D6A06 in place of 0x8D2D69E4, which is 17 x 2 higher.

The whole block is simulated without delays, so a core reset clears every
crossing register at once, and the race between the reset and the
acknowledge shows only in the slave-alone check.

3 Mutants
=========

The latest mutant check ran ``signoff run signoff/bev_fusion.toml --only
lock,design,bench,coverage,mutants -j 3`` on the RTL and testbench of commit
``76d437b``, with later commits changing documents and the flow alone. Every
bench run passed, with 99.26% line and 98.60% branch coverage. The check caught 28 of
the 30 drawn mutants and 18 of the 20 in control logic, against bars of 26
and 14, with survivors 10, 22, 92 and 95. Its mutant lines are given below.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1606 s
           note: survivor 10 (all): rtl/label.sv:271: u_label.u_resolve.equiv_men stuck at 1
                 in 'scan_equiv_men | resolve_equiv_men', in the logic of u_label.equiv_men
           note: survivor 22 (all): rtl/sync2.sv:14: u_core_srst.stage1 stuck at 1
           note: survivor 92 (control): rtl/axil_slave.sv:100: bit 0 of a constant inverted in
                 'if (core_in_reset | ~awvalid | ~wvalid) begin', in the logic of u_axil.x_we
           note: survivor 95 (control): rtl/label.sv:43: u_label.u_fetch.run stuck at 1

Mutants 22, 92 and 95 also survived the earlier runs on commits ``0448eed``
and ``1198066``. Mutant 10 survived the first of them, and the second set it
aside, without proof, by the rule for the pins of a RAM. The installed
sign-off (version 1.6d) counts it as a survivor.

3.1 Survivors
-------------

Each survivor was read against the RTL and the specification. Mutant 10
changes no port under any input once the core reset has acted, and mutants
22, 92 and 95 change none under inputs that keep to the specification. What
each one changes is given in the table below.

=============================================  ===============================================================
Mutant                                         Change
=============================================  ===============================================================
10, ``u_resolve.equiv_men`` stuck at 1 in      The equivalence macro is enabled in every cycle. Where
the enable of the equivalence macro            neither the scan nor the resolve enables it, the multiplexer
                                               passes the resolve's write enable, which is low there, so
                                               every added access is a read at the resolve's address and
                                               the macro contents never change. A read only moves the held
                                               read data, which ``equiv_value`` takes at the next edge. The
                                               scan uses ``equiv_value`` only in ``CHASE``, and the resolve
                                               only in ``PARENT``, ``ROOT`` and ``CHECK``. Each of these
                                               states comes exactly two cycles after the read that it uses,
                                               through one state (``WAIT``, ``PARENT_WAIT``, ``ROOT_WAIT``
                                               or ``FIND_WAIT``) in which the macro is idle or writes. A
                                               write leaves the read data as it is, because ``A_REN`` is
                                               low with it. A read added in that cycle therefore reaches
                                               ``equiv_value`` one cycle after the use. No such state lasts
                                               a second cycle. ``CHASE`` could wait only on
                                               ``stats_busy``, and a statistics fetch ends two cycles
                                               after the cell that started it, by the first ``CHASE`` of a
                                               link. Object records are loaded from the statistics macro
                                               and the header fields, never from ``equiv_value``.
22, ``u_core_srst.stage1`` stuck at 1          The core side of the crossing loses its synchronized core
                                               reset. ``x_ack``, ``x_err`` and ``x_rdata`` are no longer
                                               cleared at the third core edge after the assertion, and
                                               ``srst_n`` no longer holds back a request. ``x_ack`` still
                                               falls, because it follows ``x_req``, which the fabric side
                                               drops at the first fabric edge that sees the acknowledge or
                                               the core reset. An acknowledge raised before the assertion
                                               is seen by the fabric side one or two core edges later, and
                                               it falls at the next core edge, by the third edge at the
                                               latest. It therefore falls at the same edge in both
                                               designs. ``RELEASE`` waits for that fall or for the core
                                               reset to show through ``u_core_seen``, which the mutant
                                               leaves alone, so both designs answer at the same fabric
                                               edge with the same response. ``x_err`` and ``x_rdata`` are
                                               loaded with every acknowledge and read only with it, in
                                               ``REQUEST``. The datapath reset blocks every request while
                                               the core reset is asserted. With
                                               ``test_mode`` at 1 it is released two core cycles before
                                               ``srst_n``, but the fabric side raises no request until it
                                               sees the core out of reset, two fabric cycles after the
                                               release.
92, bit 0 of the ``WRITE_ACCEPT`` constant     The ``WRITE_ACCEPT`` match in the logic of ``x_we`` becomes
inverted in the logic of ``u_axil.x_we``       the ``IDLE`` match. ``x_we`` is then set in ``IDLE`` whenever
                                               both write valids are high outside a core reset, which
                                               includes the edge that enters ``WRITE_ACCEPT`` one fabric
                                               edge before the write is accepted, and it is left unchanged
                                               in ``WRITE_ACCEPT``. The direction still holds the right
                                               value from the edge that raises ``x_req`` until the
                                               transfer ends, because a read clears it in ``READ_ACCEPT``. The
                                               core reads ``x_we`` only with ``x_req`` high and the fabric
                                               side only in ``REQUEST`` and ``RELEASE``.
95, ``u_label.u_fetch.run`` stuck at 1         ``run`` is one net of the label unit after flattening, so
                                               the mutant holds open all five clock gates on it: the label
                                               control, the grid fetch, the scan, the statistics and the
                                               resolve. Outside a scan and its records, every register
                                               behind these gates has its own value as its next state,
                                               because no scan starts, no grid word arrives, no cell is
                                               done and no record is loaded.
=============================================  ===============================================================

The specification gives the behaviour that each of them changes, and the
places are listed in the table below.

=============================================  ===============================================================
Mutant                                         Specification
=============================================  ===============================================================
10                                             Ukmerge-BEV bird's-eye-view fusion engine, section 7: each
                                               macro is enabled only in a cycle in which it is read or
                                               written, and the equivalence macro never while the label
                                               unit is idle. The mutant breaks this, which costs power
                                               alone. The records of section 3.7 do not change.
22                                             Section 5.2 of the same document: the core reset clears the
                                               acknowledge, its response and the read data at the third
                                               core edge after the assertion. The mutant breaks this, but
                                               the ports do not show it, because the acknowledge also falls
                                               with the request, at the same edge in both designs.
92                                             Section 5.1 of the same document: the direction is loaded at
                                               the fabric edge that accepts the transfer. The mutant loads
                                               it one fabric edge early, while no request is raised.
95                                             Section 5.5 of the same document: the label unit control,
                                               including the grid fetch, is clocked from the cycle that
                                               starts a scan until the edge that hands over the last record,
                                               and while the core reset is asserted.
=============================================  ===============================================================

None of the four can be caught at the ports. Section 3.3 proves this for
mutant 92 under any input, and for mutant 22 under every reset of at least
the specification's minimum length, both on the slave before ``RELEASE``
waited for its view of the core reset. On the present slave, mutant 22
rests on the reading above and the side-by-side simulation of section 3.2,
as do mutants 10 and 95. The internal signals that they change cannot be
checked either. The mutant check simulates each mutant as one flat netlist
of the RTL, read without its assertions, in which no net of the crossing or
of the label unit keeps its name. The same runs simulate the synthesized
and the final netlists, in which the gates are cloned and renamed, and a
bench under sign-off makes no reference into the design. No check was added
to the testbench for them, so no new check had to be seen failing. The four
stay as survivors, which the bars allow for.

3.2 Side-by-side simulation
---------------------------

Mutants 22, 92 and 95 were each put by hand into a copy of the RTL outside
the repository, together with mutant 106 of the same draw
(``u_axil.x_we`` stuck at 1), which the mutant check catches, as a control.
The edits are listed in the table below.

=======  ======================================================================================
Mutant   Edit of the copy
=======  ======================================================================================
22       ``sync2`` copy for ``u_core_srst`` with ``stage1 <= 1'b1``
92       ``axil_slave`` copy with ``x_we <= 1'b1`` moved from ``WRITE_ACCEPT`` into ``IDLE``,
         under ``!(core_in_reset | ~awvalid | ~wvalid)``
95       ``label`` copy with ``assign run = 1'b1``
106      ``axil_slave`` copy with its ``x_we`` output tied to 1
=======  ======================================================================================

A copy of the testbench instantiates the RTL and the four copies side by
side and drives all five with the same inputs, its drivers following the
RTL alone. At every falling core edge it compares the 263 output bits of
each copy with those of the RTL. It was built with the kit's SRAM models
and a latch model of ``sg13g2_slgcp_1``, and each of the ten runs of the
testbench was started with the start state of the mutant check:

.. code-block:: sh

   verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
       --top-module bev_fusion_tb -j 3 -o side_by_side gate_model.sv \
       RM_IHPSG13_1P_256x16_c2_bm_bist.v RM_IHPSG13_1P_256x64_c2_bm_bist.v \
       RM_IHPSG13_1P_512x64_c2_bm_bist.v RM_IHPSG13_1P_core_behavioral_bm_bist.v \
       rtl/*.sv MUTANT_COPIES side_by_side_tb.sv
   side_by_side RUN_PLUSARGS +period_ns=8.7 +verilator+seed+1 +verilator+rand+reset+1

The results are listed in the table below. Every run ended with BENCH PASS.

===============================================================================  =========  ===============  ==================
Run                                                                              Cycles     Differences      Control 106,
                                                                                            of 22, 92, 95    first difference
===============================================================================  =========  ===============  ==================
``test=workload +case=workload``                                                 141,549    0, 0, 0          cycle 587
``test=single_bank +case=single_bank +window=7000``                              22,445     0, 0, 0          cycle 587
``test=cases +case=smoke,r1_staggered,r4_frames``                                148,167    0, 0, 0          cycle 539
``test=cases +case=r5_objects,r6_calibration +ready=random +seed=3``             102,401    0, 0, 0          cycle 587
``test=cases +case=review_cases,random +ready=random +gaps=random +seed=5``      101,545    0, 0, 0          cycle 587
``test=crossing +seed=11``                                                       24,841     0, 0, 0          cycle 539
``test=crossing +seed=12 +axi=random``                                           28,067     0, 0, 0          cycle 539
``test=resets +case=smoke +seed=13 +ready=random``                               184,292    0, 0, 0          cycle 539
``test=resets +case=random +seed=17``                                            335,562    0, 0, 0          cycle 587
``test=directed +seed=19``                                                       121,593    0, 0, 0          cycle 549
===============================================================================  =========  ===============  ==================

The three survivors differ from the RTL in none of the 1,210,462 compared
cycles, among them a core reset, a fabric reset and both in every cycle of
a write and of a read, and a core reset with ``test_mode`` at 1. The
control differs in every run.

The comparison was repeated on commit ``0448eed`` with the same edits. The
ten runs again showed no difference from mutants 22, 92 and 95, and four
more seeds (21 to 24) of ``test=cases +case=review_cases,random``,
``test=resets +case=random`` and ``test=crossing +axi=random`` added
1,879,238 compared cycles without a difference. The control differed in
each of these runs.

The same comparison from random start states (``+verilator+rand+reset+2``,
seeds 2 and 3) is not used as evidence. With seed 3 the copy in the place
of mutant 92 differs from the RTL from cycle 553 on, and it still differs
with the unchanged ``axil_slave`` put back. When the simulator starts with
the core's datapath reset already low, a register with an asynchronous
reset sees no reset edge, and one behind a closed clock gate keeps its
start value. Here the lane's ``l_valid`` and the last valid flag of
``project`` kept a 1, beats of cameras 3 and 1 retired that had never been
granted, and their counts of pixels in flight wrapped, which held a write of
EPOCH_PERIOD. Silicon resets these registers by level.
With the all-ones start of the mutant check every register sees its reset
edge.

Mutant 10 was compared in the same way on the RTL and testbench of commit
``0659158``, with a ``label`` copy in which ``assign equiv_men = 1'b1``.
The control was mutant 25 of the latest draw (bit 1 of the equivalence
macro's data input stuck at 0), which the mutant check catches. Besides the
twelve runs of the testbench, the case generator's random case was written
again with generator seeds 101 to 200 in place of its own, into the scratch
folder. The 100 cases were run with ``test=cases +ready=random
+gaps=random``, and the first eight of them also with ``test=resets``
(seeds 21 to 28). Every run started as in the mutant check and ended with
BENCH PASS. The results are listed in the table below.

=================================================  ==========  ===========  =========================
Runs                                               Cycles      Differences  Runs in which the
                                                               of 10        control differs
=================================================  ==========  ===========  =========================
The twelve runs of the testbench                   1,625,408   0            9 (every run with a scan)
100 random cases, ``test=cases``                   4,875,710   0            100
8 random cases, ``test=resets``                    2,681,706   0            8
=================================================  ==========  ===========  =========================

In 7,213,201 of the 9,182,824 compared cycles the label unit was busy and
neither the scan nor the resolve enabled the macro, so the mutant added a
read there.

Mutant 22 was compared again on the same commit, after ``RELEASE`` had come
to wait for the slave's view of the core reset, with the ``sync2`` edit of
the table above. The control was the edit of mutant 106 above, which is
mutant 105 of the latest draw. The twelve runs of the testbench were
repeated, together with seeds 21 to 28 of ``test=crossing +axi=random`` and
of ``test=resets +case=random``. Every run ended with BENCH PASS. The
results are listed in the table below.

=================================================  ==========  ===========  =========================
Runs                                               Cycles      Differences  Runs in which the
                                                               of 22        control differs
=================================================  ==========  ===========  =========================
The twelve runs of the testbench                   1,625,408   0            12
``test=crossing +axi=random``, 8 seeds             323,026     0            8
``test=resets +case=random``, 8 seeds              2,651,126   0            8
=================================================  ==========  ===========  =========================

3.3 Crossing proof and stress
-----------------------------

The miters, the proof scripts, the stress bench and the side-by-side
comparison of section 3.2 were run from a scratch folder outside the
repository and are not committed, so the figures of this section and of
section 3.2 cannot be rerun from this repository.

Mutant 92 was also checked by proof. A miter holds ``axil_slave`` and its
copy with the edit of mutant 92 side by side. Every input is shared and
free, including the core's acknowledge, response and read data, and
``srst_n`` is low in the first cycle. The miter asserts that every output
of the two agrees, and that ``x_we`` agrees whenever ``x_req`` is high.
SymbiYosys (``smtbmc`` with Yices) proves it by k-induction at depth 20,
with equal state and response registers as strengthening. The core reads
``x_we`` only while ``x_req`` is high, so the whole design cannot tell
mutant 92 from the RTL under any input. The same miter fails at its third
step when the copy marks reads as writes.

Mutant 22 was checked on the crossing alone: ``rst_sync``, the four
``sync2`` instances, ``csr`` and ``axil_slave``, instantiated twice, once
as in the RTL and once with ``stage1`` of ``u_core_srst`` held at 1. Every
AXI4-Lite output and every configuration and calibration register of the
two is compared. For the proof both copies start from zeros, the clocks run
at their 2:1 ratio with aligned rising edges, every input changes only
while ``core_clk`` is low, and the register traffic and datapath status are
free. SymbiYosys (``abc pdr``, multiclock) gives the results listed in the
table below, with the reset length counted in core edges.

=================  =============================  ====================================================
``test_mode``      Least length of each reset     Result
=================  =============================  ====================================================
0                  1                              equal, proved in 15 min
0                  16                             equal, proved in 18 min
0 or 1, constant   16                             equal, proved in 16 min
0 or 1, constant   1                              differs: with ``test_mode`` at 1, a core pulse of
                                                  two edges during a read lets the mutant answer it,
                                                  and ``csr_rdata`` differs from the second core
                                                  edge after the release
=================  =============================  ====================================================

The same pair was also simulated with random register traffic (refused
strobes, unmapped addresses and held writes included), random datapath
status, and resets of the core, the fabric side or both at random times
and phases, with ``test_mode`` fixed for each run. The results are listed
in the table below.

============================  ===========  =======  ===========  ==============
Core reset length             test_mode    Seeds    Cycles       Differences
============================  ===========  =======  ===========  ==============
16 to 40                      0            1 to 4   10,000,000   0
16 to 40                      1            1 to 4   10,000,000   0
16                            1            7        3,000,000    0
15                            1            7        3,000,000    0
6, 8 and 10                   1            5        3,000,000    0
1 to 20                       0            1        1,000,000    0
2                             0            7        3,000,000    0
1 to 20                       1            1        1,000,000    1,349
1, 2, 3, 4 and 5              1            5        5,000,000    991 to 12,665
============================  ===========  =======  ===========  ==============

Mutant 22 therefore shows only after a core reset shorter than the
minimum with ``test_mode`` at 1, and in the stress only after pulses of one
to five core edges. Such a pulse can end before the fabric side
sees it, so a request is still pending when the datapath reset is released
with ``core_rst_n``. The RTL holds that request for two more core edges
through the core reset's own synchronizer, and the mutant answers it at
once. The specification requires each reset to stay low for at least 8
``fabric_clk`` cycles (16 core edges) and does not define a shorter one, so
no check of short pulses was added.

4 Gate-level and implementation checks
======================================

The project's own scripts check the netlist and the layout. Each prints
PASS or FAIL with its figures, and ``scripts/own_checks.py`` holds its misses
to ``signoff/pending``. Each was seen to fail once on a bad input, as listed
in the table below.

=========================  ===============================================  ==============================================
Script                     Checks                                           Seen to fail on
=========================  ===============================================  ==============================================
``check_floorplan.tcl``    outline, macros, keep-outs, pins, layers,        a chain whose lockup latch is bypassed, a
                           supply, scan enable; eight chains of nearly      chain whose last flop is renamed as a
                           equal length, a lockup latch at every change     synchronizer's first stage, and run full-1's
                           of clock, no chain ending on a first stage;      placement, whose spine rows stand 1.44 um
                           spine rows 1.8 to 5.58 um apart                  apart (row order)
``stage_balance.tcl``      every lift stage from acceptance to the grid     run full-2's routed database before the
                           read holds at least 60% of the period (5.22      stage groups took in the cloned clock gates
                           ns) of Liberty delay at slow, the grid read      (no path found for project stage 2), and run
                           ending at the banks' request and write pins,     full-2's placed database, whose grid read
                           measured with ideal clocks                       held 2.86 ns
``fanout.tcl``             no lift register above 32 loads through          the placed database before cloning
                           buffers and inverters, antenna diodes left       (45 registers over); run full-16's first
                           out                                              final database with a limit of 27 (19 over)
``clock_tree.tcl``         core_clk insertion delay at most 3.0 ns and      the tree as built, before the SRAM clock pins
                           spread at most 0.5 ns, fabric_clk mean within    were moved (all eight SRAMs late); run full-2's
                           0.25 ns of core_clk's, each SRAM 0.1 to 0.5 ns   placed tree with the trunks (spread 0.651 ns,
                           ahead of its earliest read register, clock       four leads above 0.5 ns); run full-4's routed
                           fanout of 8; prints the port registers and       database (3.012 ns, spread 0.812 ns)
                           the region means
``xsim.py``                four-state Icarus simulation of the netlist      a flop behind ``cam0_tready`` with its reset
                           from reset: no control output unknown after      tied off, a floating ``fabric_rst_n``, an
                           the synchronizers settle, and the ID read        undriven output, a cut netlist, a time-out
``scan_shift.py``          a pseudo-random pattern through each of the      the unstitched netlist, an open and a tied
                           eight chains in shift mode, chain lengths and    scan input in one chain, flops without output
                           the count of shifted flops                       delay in the models, a time-out
``handoff_lef.tcl``        the LEF abstract placed in an empty design: a    a copy without the pin ``pt_out[7]``, and the
                           pin for every port of the netlist, on its edge   abstract as first written, whose TopMetal1
                           and on Metal2 to Metal5; VDD and VSS as          blockage covered the supply straps
                           TopMetal1 straps; blockages over the outline
                           on Metal1 to Metal5 and none above
``handoff_gds.py``         one top cell; each SRAM placed as often as in    a copy in which the 256x16 SRAM has no layout
                           the netlist, with its layout; the boundary of
                           the LEF size; nothing on TopMetal2
``handoff_netlist.tcl``    the netlist links at the corner and its SPEF     a SPEF without its first net
                           annotates every loaded net; every cell of the
                           power-pin netlist joins VDD and VSS, and the
                           cells besides fill are the netlist's
``handoff_liberty.tcl``    a wrapper of the Liberty views, timed with the   a copy whose setup arcs of ``pt_in[135]`` are
                           integration SDC, gives every port's setup and    0.2 ns later; and the first views, which kept
                           hold slack within 50 ps of the flat figure of    the clock tree path arcs (``cam0_tdata[0]``
                           sign-off's report; arcs of both clocks and of    setup 3.5 ns off at slow)
                           both pass-through stages; an SDC that reads
                           no other file
=========================  ===============================================  ==============================================

The four hand-off checks run by ``make handoff-check``, and ``make
handoff-faults`` repeats each on its damaged copy. The views and the
results are described in ``doc/handoff.rst``.

The gate-level simulations use the kit's cell models with a 0.1 ns (xsim)
or 10 ps (scan shift) delay on flop and latch outputs, because the models
have no delay and a flop behind a deeper clock buffer chain otherwise takes
its neighbour's new value. They check logic and connectivity, not timing.
The scan shift uses empty stubs for the SRAMs.
