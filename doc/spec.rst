.. ============================================================================
.. spec.rst                     Ukmerge-BEV specification
.. ============================================================================

==============================================
Ukmerge-BEV bird's-eye-view fusion engine
==============================================

1 Overview
==========

Ukmerge-BEV (``bev_fusion``) fuses the per-pixel detection maps of four
roadside cameras into one ground-plane occupancy grid and reports the objects
found in it. Every pixel is moved to the fusion epoch along its image flow,
projected onto the ground by its camera's homography, and merged into a
128 x 96 grid of 0.5 m cells that keeps the highest confidence seen in each
cell. When an epoch closes, the grid is scanned in raster order, connected
cells of one class are labeled, and one 64-bit record per object leaves on an
AXI4-Stream port. Calibration and status registers sit behind an AXI4-Lite
slave.

The block is one flat macro on IHP SG13G2. It runs at 115 MHz (8.70 ns) at the
slow corner (1.08 V, 125 C) and holds about 33,000 standard cells and eight
single-port SRAM macros.

The main figures are listed in the table below.

================================  ==================================  =========
Parameter                         Value                               Note
================================  ==================================  =========
Core clock                        115 MHz (8.70 ns)                   slow corner
Fabric clock                      57.5 MHz (17.40 ns), same source    synchronous
Lane rate                         1 pixel per core cycle
Grid rate, worst address order    1 update per 2 core cycles
Lift latency, no contention       17 core cycles                      limit 24
Grid                              128 x 96 cells of 16 bits           six banks
Objects per epoch                 254 at most
Camera buffer depth               ``CAM_FIFO_DEPTH`` beats            4 to 12
================================  ==================================  =========

2 Number formats
================

Every arithmetic step is defined on integers so that the RTL and the
reference model agree bit for bit. ``>>>`` is an arithmetic shift right, which
rounds toward minus infinity. The only rounding to nearest in the datapath is
the half-up rounding at the end of the divide (section 4.5).

The formats are listed in the table below.

=======================  ============  ===================================================
Quantity                 Format        Meaning
=======================  ============  ===================================================
Time base                u32           1 us per LSB, compared modulo 2^32
Column ``u``             u10           pixel column, counted from 0 in each line
Line ``v``               u9            line index, counted from 0 after a header
Class                    u4            detector class code
Confidence               u8            0 means no detection
Flow ``fu``, ``fv``      s10           2^-16 pixel per us
LATENCY                  s20           us, added to the frame timestamp
LINE_PERIOD              u16           2^-8 us (Q8.8)
``dt``                   s18           us, saturated
``u'``, ``v'``           s20           2^-6 pixel (Q6)
H00, H01, H10, H11,      s16           homography, columns 0 and 1
H20, H21
H02, H12, H22            s20           homography, column 2
X, Y, W                  s22           projected coordinates, common scale
Quotient ``z``           s17           2^-8 cell (Q8), divider accumulator
Rounded quotient ``q``   s11           2^-2 cell (Q2)
Cell index               u7            column ``cx`` 0 to 127, row ``cy`` 0 to 95
=======================  ============  ===================================================

3 Function
==========

3.1 Camera ports and frames
---------------------------

Each camera port is an AXI4-Stream sink. A frame starts with one header beat
(``camN_tuser`` = 1), whose ``tdata`` is the frame's timestamp in the time base.
Pixel beats follow in raster order, and ``camN_tlast`` ends each line. The
frame ends with the beat that carries ``tlast`` on line LAST_LINE. That beat is
the frame's last pixel and also carries the frame-end mark. Beats after it,
and pixel beats before the first header, are dropped until the next header. A
header always starts a new frame, also in the middle of a frame. ``tlast`` on a
header is ignored.

The fields of a pixel beat (class, confidence and the flows ``fu`` and
``fv``) are laid out in Ukmerge-BEV ports and registers, section 2.

The column ``u`` counts pixel beats from 0 in each line and saturates at 1023.
The line ``v`` counts ``tlast`` beats from 0 after the header.

Each camera has a buffer of ``CAM_FIFO_DEPTH`` beats (parameter, 4 by default,
4 to 12 allowed). ``camN_tready`` is high when the buffer has room, the grid
has been cleared after reset, and the core is out of reset. A disabled camera
keeps ``tready`` high under the same conditions and its beats are dropped
without being counted.

3.2 Epochs and frame assignment
-------------------------------

Epoch ``k`` has the time ``E(k) = EPOCH_BASE + k x EPOCH_PERIOD`` (modulo
2^32). ``k`` is 0 after a core reset and is readable in EPOCH_INDEX. With
``P`` = EPOCH_PERIOD and ``h = P >>> 1``, a header with timestamp ``ts`` is
classified against the open epoch by the signed 32-bit difference
``d = ts - E(k)``:

* current, when ``-h <= d < P - h``;
* late (for an epoch already closed), when ``d < -h``;
* later, when ``d >= P - h``.

A camera becomes active when the lane classifies the first header that
reaches the head of its buffer while its enable bit is set, and inactive at
once when the bit is cleared. A header is classified at the second edge after
it reaches the head of its buffer, or later while the lane classifies another
camera's header (one every two cycles) or is held. The lane serves at most one frame of each camera in each epoch. A
current header of a camera that has no frame in the epoch yet is taken, and
the frame's pixels are served. A late frame, and a second current frame of a
camera in the same epoch, are discarded up to the next header and counted in
DISCARDSn. A later header is not taken. It waits at the head of its buffer,
and the camera counts as finished for the open epoch.

An active camera is finished when its frame-end mark has retired at the grid,
or when the lane has classified the header at the head of its buffer as
later. The epoch closes when at least one camera is active and every active
camera is finished, or when the timeout expires. On the finished condition
the epoch closes at the edge after the one at which the condition first
holds. It does not close on the finished condition while the header
of an enabled camera that is not yet active waits at the head of its buffer
to be classified. The timeout close is not held by such a header. The timeout
counter starts at the first finished event of the epoch and runs for TIMEOUT
core cycles (0 disables it). While no camera is active the timeout counter is
stopped, and it starts again from TIMEOUT at the next finished event. The
timeout plus the scan time (section 3.7) must be shorter than the epoch
period. At a timeout the rest of every open frame is discarded up to its next
header and counted, and the header record of the epoch carries the timeout
flag. A frame whose last pixel has been granted is not open. It is written
and not counted.

Clearing an enable bit stops the camera's grants at once. The rest of its
frame is discarded up to the next header and counted, and the camera no longer
takes part in the close condition. The cut frame remains the camera's frame
in that epoch. Setting the bit takes effect at the camera's next header.

3.3 Epoch close and scan
------------------------

From the close until the scan has cleared the grid, the lane grants nothing.
The pipeline and the bank slices drain first, and the scan starts once they
are empty and the label unit has sent every record of the previous epoch. When
the scan has cleared the grid, ``k`` increments and the lane serves the new
epoch. The camera buffers keep filling while the lane is held, so ``tready``
falls once a buffer is full.

3.4 Time alignment
------------------

The lane keeps the timestamp ``ts`` of each camera's open frame. For a pixel
at column ``u`` and line ``v`` of camera ``c``:

* ``line_time = ts + LATENCY[c] + ((v x LINE_PERIOD[c]) >>> 8)``, modulo 2^32;
* ``dt = E(k) - line_time`` as a signed 32-bit difference, saturated to the
  range -131,072 to 131,071;
* ``u' = (u << 6) + ((fu x dt) >>> 10)`` and ``v' = (v << 6) + ((fv x dt) >>> 10)``.

3.5 Projection and divide
-------------------------

The projection uses camera ``c``'s homography ``H``:

* ``X = (H00 x u' + H01 x v' + (H02 << 6)) >>> 6``;
* ``Y = (H10 x u' + H11 x v' + (H12 << 6)) >>> 6``;
* ``W = (H20 x u' + H21 x v' + (H22 << 6)) >>> 6``.

The sums are exact. A pixel whose X, Y or W does not fit in 22 signed bits is
dropped. W is the common scale of the three sums and equals H22 on the
optical axis, so a homography should be scaled to give W between about 2^11
and 2^13 over the frame. A smaller W leaves the last divider steps with
nothing to subtract and costs quotient precision. A pixel with ``W <= 0`` is dropped. A pixel with ``|X| >= W x 2^8`` or
``|Y| >= W x 2^8`` is dropped as a divider overflow.

Each quotient X / W and Y / W is computed by the linear CORDIC iteration in
vectoring mode, in which the residual is driven to zero by shift-and-add steps
and the accumulated steps give the quotient (基于FPGA的求模运算器, sections 3.2
and 3.4). The iteration starts at negative shift counts to extend its range,
as in the CORDIC logarithm module in Chisel, section 3.1. The iteration is
fixed at 16 steps, ``i = -7, -6, ..., 8``. For the dividend ``N`` (X or Y),
starting from ``y = N`` and ``z = 0``:

* ``s = W << -i`` for ``i < 0``, and ``s = W >>> i`` for ``i >= 0``;
* if ``y >= 0``: ``y = y - s`` and ``z = z + 2^(8-i)``;
* else: ``y = y + s`` and ``z = z - 2^(8-i)``.

The result ``z`` has 8 fraction bits, six of them guard bits. It is rounded
once, half up, to a quarter cell, ``q = (z + 32) >>> 6``, and the cell index
is ``q >>> 2``. Every step moves ``z`` by an odd multiple of its weight, so
``z`` is odd, and ``q`` depends only on the decisions of steps -7 to 4. The
divider therefore carries the residual through step 3, takes the decision of
step 4 from its sign, and leaves out steps 5 to 8, which cannot change ``q``.
A quotient of 1,024 quarter cells is held at 1,023. Both lie outside the grid.

3.6 Grid merge
--------------

A pixel that reaches the grid with ``0 <= cx <= 127`` and ``0 <= cy <= 95``
updates cell (``cx``, ``cy``); others are dropped and counted in DROPS. A
cell is 16 bits: confidence in ``[7:0]``, class in ``[11:8]`` and the camera
mask in ``[15:12]`` (bit 12 + ``c`` for camera ``c``). The merge takes the new
confidence and class when the new confidence is higher than the stored one,
or equal to it with a higher class code. The result therefore does not depend
on the order in which pixels arrive. The camera bit is always set.

The grid is held in six banks. Row ``cy`` lies in bank ``cy mod 6``, and word
``(cy div 6) x 32 + (cx div 4)`` of that bank holds columns ``cx`` rounded
down to a multiple of 4 through the next three. Column ``cx`` occupies bits
``16 (cx mod 4)`` to ``16 (cx mod 4) + 15``.

3.7 Labeling and object records
-------------------------------

A cell is occupied when its confidence is not zero and is at least THRESHOLD.
Occupied cells of one class that touch along an edge or a corner belong to one
object. The scan visits rows 0 to 95 and, in each row, columns 0 to 127. A cell
whose already-visited neighbours (west, north-west, north, north-east) hold no
occupied cell of its class starts a new provisional label. The labels 1 to 254
are given in that order. From the 255th such start on, the overflow label 255
is given. Every object that holds a cell labeled 255 is absorbed into the
overflow label, is not sent, and sets the overflow flag in the header. Each
grid word is cleared after it is read, so the grid is empty when the scan
ends.

The scan handles one cell per cycle and stalls where it has to find and link
two label trees in the equivalence memory, or write back one label's
statistics and fetch another's. For an empty grid the header record is valid
12,297 cycles after ``scan_start``, and for a grid with one occupied cell
12,300 cycles after it. The worst case is bounded at 173,459 cycles from
``scan_start`` to the last cell and 175,497 cycles to the header record
(1.53 ms). The bound counts at most 11,970 cells that can link two trees, each
costing 9 cycles plus 2 for every compression write of a parent, and at most
32,385 such writes in a scan, because every write lowers a label's parent and
label ``v`` can be lowered at most ``v`` times. It keeps the scan well inside
the 33.3 ms epoch.

After the scan the records leave in one packet. The header record comes first,
then one record for each object in the order of the object's first cell in
the scan. ``obj_tlast`` marks the last record, which is the header when there
is no object.

The header record carries the epoch time, the object count and the
overflow, timeout and discard flags. An object record carries the box, the
area, the peak confidence, the class and the camera mask (the OR over the
object's cells). Both are laid out in Ukmerge-BEV ports and registers,
section 3.

4 Calibration
=============

A camera's calibration (LATENCY, LINE_PERIOD, LAST_LINE and the nine
coefficients) can be written only while the camera is disabled. EPOCH_BASE,
EPOCH_PERIOD, TIMEOUT and THRESHOLD can be written only while every camera is
disabled. A write that breaks the rule returns SLVERR and changes nothing. An
allowed write completes only after every pixel of the affected cameras has
left the pipeline and, for the epoch registers, after the label unit has sent
its records, so a pixel never sees two coefficient sets. The register map is
in Ukmerge-BEV ports and registers, section 4.

5 Clocks, resets and modes
==========================

5.1 Clocks
----------

``core_clk`` (8.70 ns) runs the datapath, the calibration registers and the
object stream. ``fabric_clk`` (17.40 ns) runs the AXI4-Lite slave. Both come
from one source with aligned rising edges and are timed as synchronous
clocks. A register access crosses between them by a four-phase handshake. The
fabric side loads the direction and address, and for a write the data, at the
fabric edge that accepts the transfer, and raises a request level at that
edge. They stay unchanged until the next transfer is accepted. A write with
byte strobes other than 0xF raises no request and is refused at once. The core
performs the access and raises an acknowledge level with the response and
read data, the fabric side drops the request, and the core then drops the
acknowledge. The fabric side answers once the acknowledge has dropped and two
fabric edges have passed since the edge that took it, so that its view of the
core reset (section 5.2) postdates the acknowledge. A write takes effect at
the core edge that raises the acknowledge.

5.2 Resets
----------

Each reset is active low and is released through a two-stage synchronizer in
its own domain. ``core_rst_n`` asserts asynchronously for the datapath.
``fabric_rst_n`` is synchronized on assertion too, and the AXI4-Lite slave and
every register that feeds the crossing are reset synchronously, so no
register at the crossing changes except on a clock edge. On the core side
these are the acknowledge, its response and the read data. The core reset
clears them through a two-stage synchronizer of its own, at the third core
edge after the assertion, and the core answers a request only when both this
synchronizer and the datapath reset are released. Each domain sees the other
reset through a two-stage synchronizer of its own.

The effect of each reset alone is listed in the table below.

=================  ==============================================================
Reset              Effect
=================  ==============================================================
``core_rst_n``     Clears the datapath, the calibration registers and the
                   counters. Camera ports hold ``tready`` low and the object
                   stream holds ``tvalid`` low. The AXI4-Lite slave ends every
                   transfer in progress with SLVERR, except that one the core
                   acknowledged before the assertion may end normally, and
                   from the fourth fabric edge after the assertion it accepts
                   no address or data. After release the grid is written to
                   zero (512 cycles) before any ``tready`` rises.
``fabric_rst_n``   Clears the AXI4-Lite slave alone. The core keeps running with
                   its calibration. A request not yet acknowledged is dropped
                   with no register changed, and the core accepts no new request
                   until the fabric side is out of reset.
=================  ==============================================================

SRAM contents are not reset. The pass-through stages have no reset. Each reset
must stay low for at least 8 ``fabric_clk`` cycles (139.2 ns), which covers
both synchronizers and one handshake phase at the slower clock.

5.3 Modes
---------

The block has two modes. In ``func`` both clocks run at their rates. In
``shift``, ``test_mode`` and ``scan_en`` are 1, both clock ports carry the
25 MHz tester clock, and the resets are held inactive. While ``test_mode`` is
1, the core's registers take ``core_rst_n`` directly, past its reset
synchronizer, so that shifting through the synchronizer cannot reset them.
Eight scan chains of nearly equal length run from ``scan_in[7:0]`` to
``scan_out[7:0]``, ordered by placement. A chain that passes from
``fabric_clk`` registers to ``core_clk`` registers does so through a lockup
latch (``sg13g2_dllrq_1``), transparent while the launching clock is low, and
no chain ends on the first stage of a synchronizer. Every register group is clocked
through a clock gate (``sg13g2_slgcp_1``) whose test enable is ``scan_en``.
Setup uncertainty is 0.26 ns and hold uncertainty 0.05 ns in both modes.
Timing is signed off at slow (1.08 V, 125 C) and fast (1.32 V, -40 C) with 5%
on-chip variation.

5.4 Clock tree
--------------

The registers lie in three regions that the macro rows separate: the west
block, the south band and the north band. Each clock has a trunk of
buffers placed by the flow from its pin to one hub per region, and the tree
builder makes only the leaf trees below the hubs. The ``core_clk`` pin lies
under the channel between the south banks. Its trunk runs up that channel
to a junction in the south band, where each of the three branches starts
with its own buffer, and trunk buffers stand at most 400 um apart. The
north branch reaches its hub through the spine channel. Each hub sits at
the centre of its region's clock sinks, and no clock buffer stands over the
macro rows except in the trunk.

Every register group that synthesis or the RTL gives one clock gate is split
by placement into compact groups of at most 16 registers within 250 um
(half perimeter), and each group gets its own copy of the gate, with the
same enable and test enable, placed at the group's centre. Registers that no
gate drives are grouped the same way behind one leaf buffer each, so every
register sits one gate or leaf buffer and one or two tree levels below its
region's tree. The tree keeps the kit's fanout limit of 8 on every clock
net.

The regions are balanced at the trunk. On the built tree, a gate or leaf
buffer whose registers arrive more than 0.08 ns after its region's median
is tapped one level higher (never across a gate, never onto a net with 8
loads, never further than 200 um), a gate that drives its registers with no
tree below it gets one buffer at its input, and buffers in front of the
earlier hubs bring every region's mean arrival to within 0.06 ns of the
latest. ``fabric_clk`` is padded after its root buffer to the mean arrival
of ``core_clk``. Each SRAM clock pin is a sink of its region's tree at the
level of the clock gates, about 0.45 to 0.5 ns ahead of the registers that
capture its read data. It moves higher in its branch only if it would lead
by less than 0.36 ns.

After routing, each repair round reads the arrivals on the extracted wires.
A gate or leaf buffer whose earliest ``core_clk`` register comes more than
0.40 ns before the latest ``core_clk`` register gets buffers in series at
its clock input, one for each 0.10 ns of the shortfall and at most three.
The remaining 0.1 ns of the spread target is left to the rerouting of the
round.

The targets after routing at slow are a ``core_clk`` register insertion
delay of at most 3.0 ns, a spread of at most 0.5 ns over all ``core_clk``
registers, a ``fabric_clk`` mean within 0.25 ns of ``core_clk``'s, and an
SRAM lead of 0.1 to 0.5 ns. Outside the shared trunk a path between regions
has up to about 3 ns of clock path at each end, so 5% OCV costs up to
0.30 ns on it. A stage that crosses regions therefore holds at most about
7.0 ns of Liberty delay, and about 0.85 ns of hold padding is budgeted
between regions.

5.5 Clock gates
---------------

Every clock gate is open in the cycles in which the registers behind it must
load, and closed in every other cycle of the functional mode. A register
behind a closed gate holds its value. The gates that the RTL places are
listed by register group in the table below. Synthesis adds one gate for each
further group of at least four registers that share a load enable and that no
gate of the RTL clocks, and that gate is open exactly when the enable is 1.
A register behind a gate of the RTL takes any further load enable of its own
through a hold multiplexer, so that no clock passes two gates.

==================================  ===========================================================
Register group                      Gate open in a cycle in which
==================================  ===========================================================
Camera buffer entry                 a beat is stored in that entry
Camera column and line              the camera takes a header or is granted a pixel
Camera frame timestamp              the camera takes a header
DISCARDSn                           the camera discards a frame
Frame-end mark stamp                the port accepts a frame-end mark into that stamp
Frame-end mark in flight            a frame-end mark is granted into that entry
Lane output stage                   the lane grants a pixel and the pipeline advances
Lane side band, lift stages of      the pipeline advances
``align``, ``project``, ``divide``
Advance enable copies               every cycle (held open)
LIFT_LATENCY                        a frame-end mark retires
Grid issue stage and queue          an update issues or enters the queue
Bank slice                          its bank is read for an update, its read data is
                                    sampled, or its merge result is due
UPDATES, DROPS                      a beat retires kept, or dropped while DROPS is below
                                    its ceiling
Grid clear and scan access          the clear after reset runs, or the scan makes a request
Epoch timer                         the timer starts, or runs in an open epoch
Close record                        a scan starts
EPOCH_INDEX                         the epoch advances
Epoch time                          the epoch advances, the epoch time is rebuilt, or every
                                    camera is disabled in epoch 0
Label unit control, including the   from the cycle that starts a scan until the edge that
grid fetch                          hands over the last record of the epoch, and while the
                                    core reset is asserted
Label epoch fields                  a scan starts
Grid fetch address                  the scan issues a grid read, and while the core reset is
                                    asserted
Grid fetch word buffers             a grid word arrives for that buffer, or the current
                                    word is loaded or shifted
Label line buffer                   the scan moves to the next cell
Label statistics registers          a label's statistics are accumulated or fetched
Record output                       a record is loaded for the object stream
==================================  ===========================================================

In the ``shift`` mode every gate is open.

6 Pipeline
==========

The lift path runs from the lane to the grid write under one advance enable.
The stages are listed in the table below. Edge A is the core edge that
accepts a beat at its camera port.

=====  ===================  =============================================
Edge   Stage                Work
=====  ===================  =============================================
A      buffer write         beat enters its camera buffer
A+1    lane                 round-robin grant, counters, frame timestamp,
                            ``v x LINE_PERIOD``
A+2    align 1              line time, ``dt`` with saturation
A+3    align 2              flow products, low part of ``dt``
A+4    align 3              flow products, high part, ``u'``, ``v'``
A+5    project 1            six products, first half
A+6    project 2            six products, second half, and each row's
                            low products and offset added
A+7    project 3            sums, X, Y, W
A+8    divide 1             range checks, pre-checks, steps -7 and -6
A+9    divide 2             steps -5 and -4
A+10   divide 3             steps -3 and -2
A+11   divide 4             steps -1 and 0
A+12   divide 5             steps 1 and 2
A+13   divide 6             step 3, decision of step 4, round carry into
                            quotient bits 5 to 2
A+14   grid issue           carry into bits 10 to 6, quantize, range check,
                            bank, conflict compare, issue of the cell
A+15   SRAM read            bank, word and lane of the issued cell, bank
                            samples the read
A+16   capture              read data captured beside the macro, merge
A+17   SRAM write           bank samples the masked write
=====  ===================  =============================================

The lift latency is the number of core cycles from edge A to the edge at which
the bank samples the write, 17 cycles when the lane and the bank are free.
The frame-end mark travels with its pixel, so it retires at the same edge.
Dropped pixels travel the same stages and write nothing. LIFT_LATENCY holds the
latency of the most recent frame-end mark, counted from the edge that accepted
it at its port.

A two-entry queue ahead of the grid issue stage absorbs bank conflicts. A bank
accepts a new update in any cycle in which it is not writing, so one bank
runs read, read, write, write and takes one update every two cycles. An update
of a cell that is still in flight is forwarded from the merge register. The
advance enable is registered and computed from the queue's occupancy one
cycle ahead, so it never depends on the bank compare of the same cycle.
Without contention the queue is bypassed.

The queue entries and the issue register hold the cell (``cx``, ``cy``) of a
beat, not its bank and word. The bank enables, the word and the lane are
decoded from the issue register on the way to the bank pins, so that the grid
read holds its share of the period like every other stage. The grid issue
stage decodes the bank of the candidate beat as well, because the conflict
compare needs it one cycle earlier.

Each stage holds between 5.2 ns (60% of the period) and about 7.3 ns of
Liberty delay at the slow corner. A divide stage holds two steps. The four
outcomes of the pair are added in parallel from the stage's residue, and
the signs of the residue and of the first step select one of them, so a
stage holds one carry chain of up to 29 bits. The range checks of X, Y and
W use the sum bits above the result, which project 3 passes to divide 1.

7 Memories
==========

The macros are listed in the table below. Each is a single-port IHP macro with
a one-cycle read.

==========================  ================================  =======================
Instance                    Macro                             Use
==========================  ================================  =======================
``u_grid`` banks 0 to 5     RM_IHPSG13_1P_512x64_c2_bm_bist   grid rows, 4 cells a word
``u_label`` equivalence     RM_IHPSG13_1P_256x16_c2_bm_bist   parent label per label
``u_label`` statistics      RM_IHPSG13_1P_256x64_c2_bm_bist   box, area, peak, class, mask
==========================  ================================  =======================

Read data leaves a 512x64 macro about 6.9 ns after the edge once the 5%
derate is applied, which leaves about 1.3 ns for the wire and the capture
register's setup. The capture registers sit at the DOUT pins, and the SRAM
clock pins are clocked no later than their slice registers. The BIST inputs
are tied inactive, and A_DLY is tied to 1.

Each macro is enabled only in a cycle in which it is read or written, and
its enable is low in every other cycle. The cycles in which each is enabled
are listed in the table below.

==========================  ================================================================
Macro                       Enabled in a cycle in which
==========================  ================================================================
Grid bank ``b``             an update of a cell in bank ``b`` is read or written, the
                            scan reads or clears a word of bank ``b``, or the clear
                            after reset writes it
Equivalence                 the scan reads a label's parent while it looks for a root,
                            or writes the entry of a new label or a link between two
                            roots, or the resolve reads or writes a label's parent
Statistics                  the scan writes back one label's statistics or fetches
                            another's, or the resolve reads or writes a root's
                            statistics
==========================  ================================================================

The equivalence and statistics macros are never enabled while the label unit
is idle, and a grid bank is never enabled while the lane holds no pixel in
flight for it and no scan or clear runs.

8 Floorplan and sizes
=====================

The core is a rectangle of about 1.6:1, long east-west, sized so that the
standard cells of the floorplan netlist (after scan replacement, without taps
or fill) fill 52% of the core area less the macros and their 10 um halos. The
macros take 1.022 mm2 and their halos 0.145 mm2. At the planned 33,000 cells
(about 0.72 mm2) the core is 2,020 x 1,262.5 um. The outline is fixed at RTL
freeze.

The RTL is frozen at commit dfb2519. Its floorplan netlist holds 867,895 um2
of standard cells, which at 52% and 1.6:1 gives a core of 2,132.16 x
1,330.56 um (1.602:1, 51.98% starting utilization) in a die of 2,152.32 x
1,353.24 um (run place-4). After the freeze an RTL change needs a reason from
a report, a review or a failing test. Eleven such changes were made.

In the first, the label line buffer became one packed 1,536-bit vector in
place of an array of 128 12-bit entries, with the same function, because
synthesis named the array's registers as four 384-bit words and the sign-off
comparison with the RTL (run full-1, check ``rtl``) paired 36 of its
registers with the wrong bits. Synthesis of the changed RTL gives 858,601 um2
of standard cells in the floorplan netlist (1.1% less), and the same 52% rule
at 1.6:1 gives a core of 2,124.48 x 1,326.78 um (1.601:1, 52.0%) in a die of
2,144.64 x 1,349.46 um (run full-2).

In the second, the grid's word and bank decode moved from the grid issue
stage into the stage that drives the bank pins (section 6), because the
review of the closure plan found that stage short (design review record,
finding C1). The issue register drove the bank pins through the address
multiplexer alone, and the stage-balance script measured the grid read at
2.86 ns on run full-2's placed database, against the specification's floor of
5.22 ns. The issue register now holds the cell in place of the bank and word.
The latency stays at 17 cycles, and every beat issues, reads and writes in
the same cycles as before. Synthesis of the changed RTL gives 858,924 um2 of
standard cells in the floorplan netlist (323 um2 more), which is 52.01% of
the frozen core.

In the third, the product registers of the lift path take the core
reset: dt, the low flow products and u', v' in ``align``, and the low
products, partial sums, results, high sum bits and the copied sign bits of
u' and v' in ``project``. The sign-off comparison with the RTL (run full-2,
check ``rtl``) could not prove 382 of these registers and found 355
differences in random simulation, first at ``a_up`` in cycle 515, the first
pipeline advance after the grid clear. Their next-state logic in the
synthesized netlist equals the RTL's for the same register contents, so the
differences come from start-up contents that the comparison cannot pair.
The two top bits of u' and v' in ``project`` are one example, because
synthesis keeps each pair as one register, whereas the RTL can start them
unequal. Every flop of the kit has a reset pin, so the change adds no flop.
The floorplan netlist of the changed RTL holds 860,321 um2 of standard
cells, and the outline of run full-2 is kept, at 52.1% starting utilization.

In the fourth, every other register of the lift stages in ``align`` and
``project`` takes the core reset as well: the tags, classes, confidences,
the coefficient-select tag copies, and the operands of the u' and v' sums
(u, v, the flows and the high part of dt). The sign-off comparison with the
RTL (run full-5, check ``rtl``) still found 67 differences, first at
``a_up`` in cycle 515. ``s3_up`` is loaded at the first advance from stage 2
registers that have never been written, so their start-up contents reach a
compared register. The change adds no flop.

In the fifth, the rounding of the quotient moved from divide 6 into the grid
issue stage. Divide 6 registers the truncated quotient and its round bit, and
the grid issue stage adds them ahead of the quantization. The stage-balance
script measured the grid issue stage at 4.25 ns on run full-9's routed
database, against the floor of 5.22 ns, while divide 6 held 5.76 ns. The
latency and the function are unchanged, and the change adds two flops. On the
placed database of run full-10 the grid issue stage holds 6.94 ns, divide 6
5.41 ns and the grid read 6.22 ns.

In the sixth, the stage 5 registers of ``divide`` take the core reset: the
residues, the divisor and the quotient digits (81 flops). The sign-off
comparison with the RTL (run full-10, check ``rtl``) found differences at
``d_round[0]`` and ``d_round[1]`` in cycle 515. The sign bit of each stage 5
residue has 38 loads in the synthesized netlist, so placement-driven cloning
gives it a copy that drives part of the step 3 add in divide 6. Without a
reset the copy can start unequal to its original, whereas the RTL holds one
register. Divide 6 reads stage 5 at the first advance, before stage 5 has been
loaded, and the round bit then differs from the RTL. The copy shares the
original's reset, so both now start at zero. The change adds no flop.

In the seventh, divide 6 adds the round carry to bits 5 to 2 of the
quotient, and the grid issue stage adds the carry out of bit 5 to bits 10
to 6. The grid uses bits 10 to 2 of the rounded quotient alone, so the
round bit reaches them as the carry out of bits 1 and 0, and the function
is unchanged. Divide 6 had held 5.01 ns on the placed database of run
full-11, with the step 3 add and the round decision alone, against the
floor of 5.22 ns. The whole rounding in divide 6, as before the fifth change,
had left the grid issue stage short (4.25 ns in run full-9). The bench
passes with the same figures. On the placed database of ``12733b9`` divide 6
holds 6.07 ns, the grid issue stage 6.59 ns and the grid read 5.65 ns, and
every lift stage is at or above the floor. The change adds no flop: the
round bit's register carries the carry.

In the eighth, the lane was repaired where directed tests broke the rules of
sections 3.2 and 6. Headers waiting at the lane were classified lowest camera
first, so a run of one camera's late headers could hold another camera's
header without limit. They are now classified in round-robin order, and the
epoch does not close on the finished condition while an enabled camera that
is not yet active has a header at the head of its buffer. The epoch time was
rebuilt bit serially whenever every camera had been disabled, which held the
headers for 33 cycles after the next enable. It is now rebuilt only after a
write of EPOCH_BASE or EPOCH_PERIOD, four bits of ``k`` a cycle, and the
rebuild ends 10 core cycles after the write, before the next register write
can take effect. The digits of ``k`` are loaded into flops at the start of
the rebuild and shifted one digit a cycle, so that each digit's product
reads its digit from a register. LIFT_LATENCY was read from one age counter per camera, which
every frame end accepted at the port restarted. Each stored frame end now
carries a flag, and its acceptance cycle follows the mark from the buffer to
the retire, in (CAM_FIFO_DEPTH + 1) / 2 stamps per camera and 18 for the
marks in flight.

In the ninth, the fabric side of the register crossing answers two fabric
edges after the edge that took the acknowledge (section 5.1). A core reset
asserted just before the core edge that captures the acknowledge can leave
the response and read data mixed, because their inputs depend on the reset's
asynchronous assertion while the registers are reset synchronously. The
fabric side now answers only once its view of the core reset postdates the
acknowledge, with SLVERR if the reset shows, and every register access takes
one fabric cycle longer. With both changes synthesis gives 48,557 cells, and
the floorplan netlist holds 886,206 um2 of standard cells, 53.7% of the
frozen core (run full-15).

In the tenth, project 2 registers each middle product alone, and adds each
row's two low products and its offset into a base, which project 3 adds to
the middle and top products. The path from ``s1_vp`` through the middle
product and the add of the low product into the partial-sum registers
missed setup by 0.203 ns on run full-16's final database. Registering the
middle and low products apart, with the low products and the offset added in
project 3, left the sums of project 3 at -0.151 ns after placement, so the
low products and the offset are added in project 2 beside the middle product.
The offsets are selected in project 2 by six more tag copies, and project 3
keeps the twelve copies of its coefficient select. The function and the
latency are unchanged, since a calibration write completes only after the
camera's pixels have left the pipeline (section 4), and the change adds 27
flops.

In the eleventh, the lane's in-flight read pointer is held in five copies,
each its own counter with a keep attribute, and each selects two bits of the
retiring stamp. Bit 0 of the single pointer had 100 loads, so
placement-driven cloning gave it copies, and the sign-off comparison with the
RTL (check ``rtl``) failed on every later database of run full-16: on its
global placement, the copies of the pointer alone left 623 registers' next
states reported different, and every other copy with the pointer left
uncloned passed. Each copy now has about 20 loads. The function is unchanged,
and the change adds 20 flops.

Both width and height follow from the cell area. Height beyond the planned
1,262.5 um is shared by the south and north bands in proportion to their
planned heights, and the west block takes the width beyond 2,020 um. The macro
rows keep their shapes, halos and spine gap, and the pin ranges and the power
straps follow the rows and the outline.

The macros lie in four rows with their pins facing logic bands. The rows and
bands are listed from north to south in the table below, for the planned core.

================  ===================  =====================  ==========================================
Row or band       x (um)               y (um)                 Content
================  ===================  =====================  ==========================================
North row         967.7 to 2,009.0     1,133.7 to 1,252.5     equivalence, statistics (R0, pins south)
North band        380 to 2,009         944.0 to 1,123.7       label unit, slices of banks 4 and 5,
                                                              pass-through second stage
Spine, upper      380.0 to 2,009.0     742.7 to 934.0         banks 4 and 5 (MX, pins north)
Spine, lower      380.0 to 2,009.0     551.3 to 742.7         banks 2 and 3 (R0, pins south)
South band        380 to 2,009         211.3 to 541.3         project, divider, grid issue,
                                                              slices of banks 0 to 3
South row         380.0 to 2,009.0     10.0 to 201.3          banks 0 and 1 (MX, pins north)
West block        0 to 370             0 to 1,262.5           camera buffers, lane, registers,
                                                              AXI4-Lite slave, align, pass-through
                                                              first stage
================  ===================  =====================  ==========================================

In each row the two banks lie 60 um apart (x 1,164.5 to 1,224.5), which gives
about 250 vertical tracks through the spine. The two spine rows stand back to
back with a gap of 5.22 um in the built core (run full-2): the kit's rule
NW.b1 wants their NWells at least 1.8 um apart, and the step between the rows
is rounded up to the row grid. Their halos keep every cell out of the gap. Camera ports and ``pt_in`` are on
the west edge, ``pt_out`` on the east edge in the north band's opening, and the
object stream and AXI4-Lite on the north edge west of x = 960. Clocks, resets
and test ports are on the south edge. Signals route on Metal2 to Metal5. The
power grid uses Metal1 rails, vertical TopMetal1 straps that are the block's
supply pins and join the rails through via stacks, and Metal5 straps over each
macro that cross its Metal4 supply pins. Between the macros Metal5 keeps its
tracks for signals. TopMetal2 is left to the chip. The static IR drop limit is 3% of
the supply on each rail.
