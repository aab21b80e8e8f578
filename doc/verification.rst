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
                                              gives exact records
============================================  ==========================================================

3 Mutants
=========

Five mutants survive the drawn set. Each was read against the RTL, and none
changes what the ports show: a memory enable of the equivalence memory held
at 1, the power-saving clock-gate enable of the label unit held at 1, the
hold path of one read-data bit in the AXI4-Lite slave, a constant on the
slave's abort path, and the first stage of the synchronizer that clears the
core-side crossing registers.
