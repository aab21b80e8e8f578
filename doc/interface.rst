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

2 Registers
===========

Registers are 32 bits wide at word addresses. Unused bits read as 0 and are
ignored on write. The global registers are listed in the table below. The
write rule column names the condition under which a write is accepted.

=======  ================  ====  ===========  ===============  ==============================================
Offset   Name              Type  Reset        Write rule       Function
=======  ================  ====  ===========  ===============  ==============================================
0x000    ID                RO    0x42560100                    block identifier
0x004    CAM_ENABLE        RW    0x0          any time         ``[3:0]`` camera enables
0x008    STATUS            RO    0x0                           ``[0]`` grid ready, ``[1]`` lane held for
                                                               close or scan, ``[2]`` label busy,
                                                               ``[7:4]`` pixels in flight per camera,
                                                               ``[11:8]`` camera active
0x00C    EPOCH_BASE        RW    0x0          all disabled     time of epoch 0
0x010    EPOCH_PERIOD      RW    33333        all disabled     epoch period in us
0x014    TIMEOUT           RW    0x0          all disabled     ``[23:0]`` core cycles, 0 disables
0x018    THRESHOLD         RW    0x1          all disabled     ``[7:0]`` occupancy threshold
0x01C    EPOCH_INDEX       RO    0x0                           open epoch ``k``
0x020    UPDATES           RO    0x0                           grid writes, wraps at 2^32
0x024    LIFT_LATENCY      RO    0x0                           ``[7:0]`` latency of the last frame-end mark
0x028    DROPS             RO    0x0                           ``[15:0]`` pixels dropped, saturating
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
