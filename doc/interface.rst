.. ============================================================================
.. interface.rst                Ports and registers of bev_fusion
.. ============================================================================

===================================
Ukmerge-BEV ports and registers
===================================

1 Ports
=======

The ports of ``bev_fusion`` are listed in the table below. N is 0 to 3.

========================  =====  =====  ===========  ==========================================
Port                      Dir    Width  Clock        Function
========================  =====  =====  ===========  ==========================================
``core_clk``              in     1                   core clock, 115 MHz
``fabric_clk``            in     1                   fabric clock, 57.5 MHz, same source
``core_rst_n``            in     1      async        core reset, active low
``fabric_rst_n``          in     1      async        fabric reset, active low
``camN_tdata``            in     32     core_clk     header timestamp or pixel beat
``camN_tuser``            in     1      core_clk     header beat
``camN_tlast``            in     1      core_clk     last beat of a line
``camN_tvalid``           in     1      core_clk     beat valid
``camN_tready``           out    1      core_clk     buffer has room
``pt_in``                 in     144    core_clk     pass-through input
``pt_out``                out    144    core_clk     ``pt_in`` two cycles later
``obj_tdata``             out    64     core_clk     object stream record
``obj_tlast``             out    1      core_clk     last record of an epoch
``obj_tvalid``            out    1      core_clk     record valid
``obj_tready``            in     1      core_clk     sink ready
``csr_awaddr``            in     12     fabric_clk   write address
``csr_awvalid``           in     1      fabric_clk
``csr_awready``           out    1      fabric_clk
``csr_wdata``             in     32     fabric_clk   write data
``csr_wstrb``             in     4      fabric_clk   byte strobes, all four required
``csr_wvalid``            in     1      fabric_clk
``csr_wready``            out    1      fabric_clk
``csr_bresp``             out    2      fabric_clk   OKAY (0) or SLVERR (2)
``csr_bvalid``            out    1      fabric_clk
``csr_bready``            in     1      fabric_clk
``csr_araddr``            in     12     fabric_clk   read address
``csr_arvalid``           in     1      fabric_clk
``csr_arready``           out    1      fabric_clk
``csr_rdata``             out    32     fabric_clk   read data
``csr_rresp``             out    2      fabric_clk   OKAY (0) or SLVERR (2)
``csr_rvalid``            out    1      fabric_clk
``csr_rready``            in     1      fabric_clk
``scan_en``               in     1      core_clk     scan shift enable, 0 in function
``test_mode``             in     1      core_clk     reset bypass, 0 in function
``scan_in``               in     8      core_clk     scan chain inputs
``scan_out``              out    8      core_clk     scan chain outputs
========================  =====  =====  ===========  ==========================================

2 Camera streams
================

Each camera port is an AXI4-Stream sink on ``core_clk``. A beat is accepted
at the core edge at which ``camN_tvalid`` and ``camN_tready`` are both high.
A beat with ``camN_tuser`` at 1 is a header, whose ``camN_tdata`` is the
frame's timestamp (u32, 1 us per LSB). Every other beat is a pixel, laid out
as in the table below. ``camN_tlast`` ends a line, and it is ignored on a
header. The framing rules are those of the specification, section 3.1.

=============  =====  ===================================
Bits           Field  Format
=============  =====  ===================================
``[3:0]``      class  u4
``[11:4]``     conf   u8, 0 means no detection
``[21:12]``    fu     s10, flow along columns
``[31:22]``    fv     s10, flow along lines
=============  =====  ===================================

``camN_tready`` does not depend on ``camN_tvalid``, and it follows the
conditions of the specification, section 3.1, also for a disabled camera.

3 Object stream
===============

The object stream is an AXI4-Stream source on ``core_clk``. ``obj_tvalid``
does not wait for ``obj_tready``, and a record stays unchanged on
``obj_tdata`` and ``obj_tlast`` until it is taken. Every epoch sends one
packet, a header record followed by its object records, and ``obj_tlast``
marks the packet's last record. Bit 63 tells the two kinds apart. The header
record is laid out as in the table below.

=============  ======================================================
Bits           Field
=============  ======================================================
``[31:0]``     epoch time ``E(k)``
``[39:32]``    object count, 0 to 254
``[40]``       overflow, at least one object was absorbed
``[41]``       timeout, the epoch closed on its timeout
``[42]``       discard, a frame was discarded while the epoch was open
``[62:43]``    0
``[63]``       1, header
=============  ======================================================

The object record is laid out as in the table below. Columns and rows are
cell indices.

=============  ======================================================
Bits           Field
=============  ======================================================
``[6:0]``      smallest column
``[13:7]``     largest column
``[20:14]``    smallest row
``[27:21]``    largest row
``[41:28]``    area in cells
``[49:42]``    peak confidence
``[53:50]``    class
``[57:54]``    camera mask, the OR over the object's cells
``[62:58]``    0
``[63]``       0, object
=============  ======================================================

4 Registers
===========

Registers are 32 bits wide at word addresses. Unused bits read as 0 and are
ignored on write. Address bits 1 and 0 are ignored. The global registers are
listed in the table below. The write rule column names the condition under
which a write is accepted.

=======  ================  ====  ===========  ===============  ==============================================
Offset   Name              Type  Reset        Write rule       Function
=======  ================  ====  ===========  ===============  ==============================================
0x000    ID                RO    0x42560100                    block identifier
0x004    CAM_ENABLE        RW    0x0          any time         ``[3:0]`` camera enables
0x008    STATUS            RO    0x0                           ``[0]`` grid ready, ``[1]`` lane held for
                                                               close or scan, ``[2]`` label busy, from
                                                               the scan start until the epoch's last
                                                               record has been taken, ``[7:4]`` pixels
                                                               in flight per camera, ``[11:8]`` camera
                                                               active
0x00C    EPOCH_BASE        RW    0x0          all disabled     time of epoch 0
0x010    EPOCH_PERIOD      RW    33333        all disabled     epoch period in us
0x014    TIMEOUT           RW    0x0          all disabled     ``[23:0]`` core cycles, 0 disables
0x018    THRESHOLD         RW    0x1          all disabled     ``[7:0]`` occupancy threshold
0x01C    EPOCH_INDEX       RO    0x0                           open epoch ``k``
0x020    UPDATES           RO    0x0                           grid writes, wraps at 2^32
0x024    LIFT_LATENCY      RO    0x0                           ``[7:0]`` latency of the last frame-end mark
                                                               to retire, in core cycles, saturating at 255
0x028    DROPS             RO    0x0                           ``[15:0]`` pixels dropped in the lift
                                                               (specification, section 3.5) or off the
                                                               grid (section 3.6), saturating
0x030    DISCARDS0         RO    0x0                           ``[15:0]`` frames discarded, camera 0,
                                                               saturating
0x034    DISCARDS1         RO    0x0                           camera 1
0x038    DISCARDS2         RO    0x0                           camera 2
0x03C    DISCARDS3         RO    0x0                           camera 3
=======  ================  ====  ===========  ===============  ==============================================

Camera N's calibration lies at 0x100 + 0x40 x N. Its registers are listed in
the table below, with offsets from that base. Each is written only while the
camera is disabled.

=======  ==============  ===========  ==================================================
Offset   Name            Reset        Function
=======  ==============  ===========  ==================================================
0x00     LATENCY         0x0          ``[19:0]`` s20, us, read sign-extended
0x04     LINE_PERIOD     0x5C80       ``[15:0]`` Q8.8 us (92.5 us)
0x08     LAST_LINE       359          ``[8:0]`` index of the frame's last line
0x0C     H00             0x0          ``[15:0]`` s16, read sign-extended
0x10     H01             0x0          ``[15:0]`` s16
0x14     H02             0x0          ``[19:0]`` s20
0x18     H10             0x0          ``[15:0]`` s16
0x1C     H11             0x0          ``[15:0]`` s16
0x20     H12             0x0          ``[19:0]`` s20
0x24     H20             0x0          ``[15:0]`` s16
0x28     H21             0x0          ``[15:0]`` s16
0x2C     H22             0x0          ``[19:0]`` s20
=======  ==============  ===========  ==================================================

A read of an address that holds no register returns 0 with SLVERR. A write to
such an address, to a read-only register, with byte strobes other than 0xF, or
against its write rule returns SLVERR and changes nothing.

5 Register access
=================

The AXI4-Lite slave handles one transfer at a time. It takes the write
address and the write data together, in one cycle with ``csr_awready`` and
``csr_wready`` both high, and it accepts no new address until the response
of the transfer before has been taken. The transfer crosses to
``core_clk`` by the handshake of the specification, section 5.1. A write
takes effect at the core edge that raises the acknowledge, and a read
returns the register as it stood just before that same edge.

A refused write is answered at once. An allowed write to a camera's
calibration is answered only after every pixel of that camera has left the
pipeline, and an allowed write to EPOCH_BASE, EPOCH_PERIOD, TIMEOUT or
THRESHOLD only after every pixel has left the pipeline and the label unit
has sent every record. A write to CAM_ENABLE is never held.

``csr_rdata`` keeps the data of the last read response while
``csr_rvalid`` is low, with two exceptions. It becomes 0 when a write is
accepted and when a reset ends a transfer, and it takes the data of a read
in progress shortly before that read's ``csr_rvalid`` rises. It shows no
other value.

6 Requests that meet
====================

Where two requests meet on one register, buffer or unit, the outcome is
given in the table below. The last column names the testbench run that
checks it.

====================================  ===============================================  =======================
Requests                              Outcome                                          Run
====================================  ===============================================  =======================
A write and a read presented in the   The write goes first when its address and data   ``test=directed``
same cycle, to one register or two    are both valid. The read is accepted after the
                                      write's response has been taken and returns the
                                      register as the write left it.
A read address presented before the   The read goes first and returns the register     ``test=directed``
write data of a write to the same     as it stood before the write.
register
A CAM_ENABLE write that takes effect  The beat sees the enable bits as they stood       ``test=directed``
at the edge that accepts a header     before that edge. A header of a camera that is
                                      being enabled is dropped uncounted, and the
                                      camera starts at its next header. A header of a
                                      camera that is being disabled is dropped
                                      uncounted from its buffer, and the camera's
                                      open frame, if any, is discarded and counted.
A read of UPDATES, DROPS or           The read returns the count before that edge,     ``test=directed``
DISCARDSn at the edge at which the    and the event shows in the next read. No event
counter counts                        is lost or counted twice.
``obj_tready`` low during a scan      The scan does not wait for the sink. The grid    ``test=directed``
                                      is cleared, EPOCH_INDEX increments and the lane
                                      serves the next epoch while the records wait,
                                      with the header record presented as soon as it
                                      is ready. The next scan starts only after the
                                      last record has been taken, and an allowed
                                      write to an epoch register is answered only
                                      then and takes effect before the scan of an
                                      epoch that closed meanwhile.
A calibration write while the         With the camera enabled the write returns        ``test=directed``
camera's last pixel is in flight      SLVERR and changes nothing. With the camera
                                      disabled it is held until the pixel has been
                                      written to the grid, and then returns OKAY.
                                      In both cases the pixel is projected with the
                                      calibration it was granted with, and the
                                      camera's next frame with the registers as they
                                      stand at its header.
Pixels of several cameras for one     The order is free. The merge keeps the highest   ``test=cases``
cell in flight together               confidence, then the highest class, and ORs the
                                      camera bits, whatever the order.
Headers of several cameras waiting    Headers are classified one every two cycles in   ``test=cases``
at the lane in one cycle              round-robin order, each against the open epoch,
                                      and the cameras' frames share the lane in
                                      round-robin order.
A camera's first header and the       The header is classified against the open        ``test=lane``; the
event that finishes the epoch's last  epoch if it reaches the head of its buffer no    close-first case is
active camera                         later than the edge of that event (the retire    not run
                                      of the frame-end mark, or the classification of
                                      a later header). Otherwise the epoch closes
                                      first.
A reset during a register transfer    The transfer ends as the specification, section  ``test=crossing``,
                                      5.2, gives for that reset.                       ``test=resets``
====================================  ===============================================  =======================
