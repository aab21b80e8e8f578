.. ============================================================================
.. integration.rst              Notes for the chip integrator
.. ============================================================================

====================================
Ukmerge-BEV integration notes
====================================

1 Block and views
=================

``bev_fusion`` is one flat hard macro on IHP SG13G2 with its own power grid
up to TopMetal1. It is handed over as GDS, LEF, slow and fast Liberty views,
and the final netlist with its SPEF and SDC. The views give the pins, the
blockages and the port timing. This note gives what the views do not show:
how the chip must feed the supplies, the clocks, the resets and the scan
ports, and which figures of the block are still open.

The measured figures come from one run, so that a later run replaces them in
one place. They are listed in the table below. The die and core are the
outline frozen at RTL freeze and are the same as in run full-2.

=======================================  ==============================  =======  =========================
Figure                                   Value                           Run      Source
=======================================  ==============================  =======  =========================
Die                                      2,144.64 x 1,349.46 um          full-17  sign-off ``placement``
Core                                     2,124.48 x 1,326.78 um          full-17  sign-off ``placement``
Static IR drop, VSS                      1.48 mV (0.12%)                 full-17  sign-off ``ir``
Static IR drop, VDD                      2.26 mV (0.19%)                 full-17  sign-off ``ir``
Power, bench workload, typical           71.7 mW (36.1 mW clock)         full-17  sign-off ``power``
``core_clk`` insertion, port registers   2.465 ns slow, 1.577 ns         full-17  sign-off ``clocks``
(mean)                                   typical, 1.083 ns fast
``core_clk`` insertion, port registers   2.269 to 2.583 ns at slow       full-17  ``clock_tree.tcl``
(spread)
``fabric_clk`` insertion, port           2.510 ns slow, 1.590 ns         full-17  sign-off ``clocks``
registers (mean)                         typical, 1.090 ns fast
Scan chain lengths                       925, 926, 927, 927, 926, 926,   full-17  ``scan_shift.py``
                                         926, 926 flops (chains 0 to 7)
Lockup latches                           2 (chains 3 and 5)              full-17  final netlist
=======================================  ==============================  =======  =========================

2 Pins and layers
=================

Signal pins are on Metal2 along the north and south edges and on Metal3
along the west and east edges. Signals inside the block route on Metal2 to
Metal5, and the supply grid uses Metal5 over the macros and TopMetal1
everywhere. TopMetal2 is free over the whole block and belongs to the chip.
The pin groups are listed in the table below, with die coordinates from the
LEF view of run full-17. The ranges follow the macro rows and move with the
outline.

==========================================  =====  =====  ======  ==========================================
Pins                                        Count  Edge   Layer   Range (um)
==========================================  =====  =====  ======  ==========================================
``cam0_*`` to ``cam3_*``                    144    west   Metal3  y 868 to 988, the cameras interleaved
``pt_in[143:0]``                            144    west   Metal3  y 1,059 to 1,179, bit 0 north
``pt_out[143:0]``                           144    east   Metal3  y 999 to 1,119, bit 0 north
``obj_*``                                   67     north  Metal2  x 429 to 1,072
``csr_*``                                   106    north  Metal2  x 428 to 1,071
``core_clk``                                1      south  Metal2  x 1,289.8, between banks 0 and 1
``fabric_clk``, ``core_rst_n``,             4      south  Metal2  x 481 to 484
``fabric_rst_n``, ``test_mode``
``scan_en``, ``scan_in[7:0]``               9      south  Metal2  x 10 to 18
``scan_out[7:0]``                           8      south  Metal2  x 428 to 434
==========================================  =====  =====  ======  ==========================================

The north and south edges carry no pins over the macro rows, except for
``core_clk``, which enters between grid banks 0 and 1.

3 Power
=======

The block's supply pins are vertical TopMetal1 straps, 2.2 um wide, placed
in VDD and VSS pairs 35.6 um apart at a pitch of 75.6 um and centred on the
core. The LEF view of run full-17 has 28 pairs that run the full height of
the core, and two short VSS pieces in the gap between the grid banks. Every
standard-cell rail joins every strap that crosses it through a via stack,
and the macros' Metal4 supply pins are strapped in Metal5 and tied up to
the same TopMetal1 straps.

The chip's TopMetal2 grid lands on these straps. Its straps run east-west
over the block, at a pitch that the chip grid chooses, with a TopVia2 at
each crossing of a strap of the same net. One via fits the 2.2 um strap
width. The block's IR figure holds each TopMetal1 strap at the supply over
its whole length, so the drop along a strap between two TopMetal2 crossings
belongs to the chip's share.

The static IR drop limit of the specification is 3% of the supply on each
rail, counted from the chip's supply to the cells. The block was analysed
with ideal supplies at its TopMetal1 pins, so its figure is only the drop
inside the block. The drops of the two levels add, so the chip's own grid,
from its pads to the block's TopMetal1 pins, may drop what the table below
leaves. The block's power under the bench workload is 71.7 mW at typical
(run full-17, sign-off ``power``), about 59.7 mA at 1.2 V.

=====  ===========  ===============  ====================
Rail   Limit        Block (full-17)  Left for the chip
=====  ===========  ===============  ====================
VSS    36.0 mV, 3%  1.48 mV, 0.12%   34.5 mV, 2.88%
VDD    36.0 mV, 3%  2.26 mV, 0.19%   33.7 mV, 2.81%
=====  ===========  ===============  ====================

4 Clocks
========

``core_clk`` (8.70 ns) and ``fabric_clk`` (17.40 ns) must come from one
source, with every rising edge of ``fabric_clk`` aligned at the block's pins
with a rising edge of ``core_clk``. The block times the two clocks as
synchronous, and its register crossing has no synchronizer in the data path.
Any offset between the two pins therefore adds to the clock uncertainty that
the block's constraints allow (0.26 ns for setup and 0.05 ns for hold), and
must be held well inside it.

Every port budget counts from the mean clock arrival at the block's own port
registers, not from the clock pin. A register of the chip that drives or
samples a port of the block must therefore be balanced against that
insertion delay (section 1, run full-17), and a ``core_clk`` port register
against the ``core_clk`` figure and an AXI4-Lite one against the
``fabric_clk`` figure. In run full-17 the ``fabric_clk`` figure is the later
by 0.045 ns at slow and by 0.007 ns at fast, so one balancing point at the
top serves both clocks only to within those differences. These delays are properties of the clock tree of that
run and not design constants. The Liberty views of each later run carry its
own figures. The figures of section 1 are sign-off's and count from the
input of the ``sg13g2_buf_2`` that sign-off puts at each port. The
integration SDC counts from the pin itself, which gives 2.395 ns for
``core_clk`` and 2.445 ns for ``fabric_clk`` at slow in run full-17
(Ukmerge-BEV hand-off views, section 4). A top that drives the clock pins
with its own cells balances against the SDC's figures.

5 Resets
========

Both resets are active low and asynchronous at the pins. Each is released
through a two-stage synchronizer in its own domain. The chip must hold each
reset low for at least 8 ``fabric_clk`` cycles (139.2 ns). Shorter pulses
are not allowed, because the length covers both synchronizers and one
handshake phase at the slower clock. The effect of each reset is listed in
the table below.

=================  ===============================================================
Reset              Clears
=================  ===============================================================
``core_rst_n``     The datapath, the calibration and epoch registers, the
                   counters and the label unit. The camera ports and the object
                   stream stop at once. Every register access in progress
                   ends with SLVERR, except that one the core acknowledged
                   before the assertion may end normally, and from the fourth
                   fabric edge after the assertion the AXI4-Lite slave accepts
                   no address or data. After the release the grid is cleared
                   (512 cycles) before any ``camN_tready`` rises.
``fabric_rst_n``   The AXI4-Lite slave alone. The core keeps its calibration and
                   its traffic, and an access in progress is dropped.
=================  ===============================================================

Inside the block each reset is bounded to one core period from its pin to
every synchronizer, so the chip can release a reset at any time, without
timing it to a clock edge. SRAM contents and the pass-through stages are not
reset.

6 Scan
======

The block has eight scan chains from ``scan_in[N]`` to ``scan_out[N]``,
ordered by placement, with the lengths of section 1. Chains 3 and 5
pass from ``fabric_clk`` to ``core_clk`` registers through a lockup latch
(``sg13g2_dllrq_1``), which is open while ``fabric_clk`` is low. Every
clock gate opens while ``scan_en`` is 1.

Shift runs at 25 MHz (40 ns). The tester must apply one clock to both clock
pins in phase, hold ``scan_en`` and ``test_mode`` at 1, and hold both resets
inactive. With ``test_mode`` at 1 the core registers take ``core_rst_n``
directly, past its synchronizer, so that a shift through the synchronizer
cannot reset them. In functional use ``scan_en`` and ``test_mode`` must be
tied to 0 and the ``scan_in`` pins to a constant.

Only the shift mode is timed. The scan inputs and outputs have 10 ns each
way at the tester clock.

7 Pass-through bus
==================

``pt_in`` and ``pt_out`` carry a neighbour's 144-bit write path across the
block. ``pt_out`` follows ``pt_in`` exactly two ``core_clk`` cycles later.
The two register stages have no reset, so the bus keeps flowing through
either reset of the block. After power-up, ``pt_out`` is unknown until two
``core_clk`` edges have passed. The budgets are 3.9 ns at ``pt_in`` and
4.3 ns at ``pt_out``, counted from the block's mean ``core_clk`` arrival
(section 4).

8 SRAM macros
=============

The eight SRAM macros are used only through their functional port. Their
BIST ports are tied inactive inside the block, and ``A_DLY`` is tied to 1,
as the macro's datasheet requires. No BIST access reaches a pin, so the
memories cannot be tested by the macros' own BIST from the chip. The macros
are not in the scan chains.

9 Fill and decoupling
=====================

The block holds filler cells (``sg13g2_fill_1`` and ``sg13g2_fill_2``) and no
decoupling cells, because the kit's decoupling cells break rule M1.b of its
DRC deck in this layout. Any decoupling that the chip's supply needs must
come from the chip.

10 Status
=========

The block passes sign-off. The figures of this note come from run full-17,
and the hand-off views are built from its final database, the one that its
whole sign-off run at commit ``d9127da`` checks. That run ended SIGNOFF
PASS, with 29 checks passed and the frozen, rebuilt, levels and faults
checks not applicable. The kit's DRC deck (862 rules) found no violation.
Release 1.1 is commit ``bd5e508`` with the database of run full-17, and
sign-off's release run found nothing open there. The state of the checks
that matter to the chip is listed in the table below.

=============  ==============================================================
Check          State in run full-17
=============  ==============================================================
slack          setup met by +0.077 ns at slow and hold by +0.034 ns at
               fast, in both modes, and recovery by +1.239 ns at slow on
               the registers reset by ``core_rst_n``
electrical     no slew, capacitance or fanout limit exceeded at any corner
               (worst slew 0.536 ns against 0.595 ns at slow, at
               ``A_BM[47]`` of bank0)
clocks         port skew 0.264 ns for ``core_clk`` and 0.032 ns for
               ``fabric_clk`` at slow, and clock-pin slew 49 ps at typical
rtl            no difference from the RTL in 64 random runs of 20,000
               cycles, and all 255 outputs proved equal
clock_tree     own check after routing: ``core_clk`` register insertion
               2.655 ns (limit 3.0 ns) and spread 0.388 ns (limit 0.5 ns),
               and the SRAM clocks lead their read registers by 0.365 to
               0.465 ns (limit 0.1 to 0.5 ns)
stage balance  own check after routing, open: the grid read stage holds
               4.99 ns (57.4% of the period) against 5.22 ns, and every
               other lift stage holds at least 5.79 ns
=============  ==============================================================

Stage balance is a target of the project that sign-off does not judge.
On run full-17 it misses by one stage, a margin inside the lift pipeline,
where setup is met, which touches neither the port timing nor the views.

The port skew and clock-pin slew items of sign-off's ``clocks`` check pass,
so the port timing in the Liberty views of run full-17 rests on a clock
tree that meets its skew limit at the port registers. Every port meets
setup and hold at slow and fast, so the views carry no port miss
(Ukmerge-BEV hand-off views, section 5). The LVS, DRC, equivalence,
gate-level simulation, mutant, antenna, routing, power grid, IR drop and
power checks pass. Sign-off's antenna check judges the routed database, in
which an SRAM pin is a gate or driver with no metal of its own; measured
on the GDS with the macros' metal and gates, each layer counted only until
a diffusion joins the gate, the rebuild of release 1.1's flow holds 234.0
on Metal4 inside bank0's macro (reported as 236 at ``A_ADDR[0]``) against
the kit's 200, with four more gates at 200.5 to 202.7. The layout of
release 1.1 therefore breaks the kit's antenna rule at SRAM inputs. The
flow at main places a diode beside each SRAM input that logic drives and
beside each gate that an SRAM output drives; its layout, run full-18, has
no such fault at an SRAM, and two standard-cell gates at 200.4 and 200.0
(record of run full-18, sections 4 to 7). Run full-18 has not been
released. The project's own floorplan and scan rules, fanout,
four-state simulation and scan shift checks pass as well, and routed stage
balance is the only own check that misses.
