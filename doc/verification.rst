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
