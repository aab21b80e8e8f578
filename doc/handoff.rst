.. ============================================================================
.. handoff.rst                  Hand-off views and their read-back
.. ============================================================================

=================================
Ukmerge-BEV hand-off views
=================================

1 Views
=======

``make handoff`` builds the views that chip integration takes from the
routed database (``6_final.odb`` and ``6_final.gds`` of the flow results)
into ``build/handoff``. It does not rebuild the database. The views are
listed in the table below.

==============================  ============================================================
File                            Content
==============================  ============================================================
``bev_fusion.gds``              the layout, merged with the SRAM macros' layouts
``bev_fusion.lef``              abstract: outline, signal pins on their edges (Metal2 and
                                Metal3), blockages over the whole outline on Metal1 to
                                Metal5, the TopMetal1 supply straps as VDD and VSS pins,
                                nothing on TopMetal2
``bev_fusion_slow.lib``         late timing view at slow (1.08 V, 125 C), for setup
``bev_fusion_slow_early.lib``   early timing view at slow, for hold
``bev_fusion_fast.lib``         late timing view at fast (1.32 V, -40 C)
``bev_fusion_fast_early.lib``   early timing view at fast
``bev_fusion.v``                final netlist, without fill cells
``bev_fusion_pg.v``             final netlist with supply pins, every cell included
``bev_fusion_slow.spef``        parasitics at slow
``bev_fusion_fast.spef``        parasitics at fast
``bev_fusion.sdc``              integration constraints, functional mode
==============================  ============================================================

The late and early views of a corner differ only in their clock-to-output
tables. A timer reads the late view for setup and the early view for hold
(in OpenSTA, ``read_liberty -max`` and ``read_liberty -min``).

2 Parasitics
============

Each corner is extracted in its own session with the kit's nominal OpenRCX
rules. The cut layers take the resistances of the kit's technology LEF,
since the platform's LEF gives them none. Every capacitance is then scaled
by 1.12 at slow and 0.88 at fast, as in sign-off's parasitic corners. The
SPEF of run full-17 holds 67,459 nets at each corner.

3 Timing views
==============

The views are written in two sessions for each corner, with the cell views
that sign-off times the block with (the platform's Liberty).
``flow/handoff_corner.tcl`` extracts the parasitics and times the block flat
with the functional SDC as sign-off reads it, port drivers included.
``flow/handoff_model.tcl`` then reads that SPEF and the functional SDC
without its ``set_driving_cell`` line, with clocks propagated. It starts
from ``write_timing_model`` and changes its output in four ways, each
because the plain model missed the flat timing:

- ``write_timing_model`` sets the derates aside, so its setup and hold
  values lack the block's 5% OCV (0.15 to 0.37 ns at slow in run full-6,
  between the plain model and the view; not measured again since). Each is found again from the
  worst derated path for its input, data edge and capture clock, as the
  data delay less the capture clock delay plus the setup time, or the
  reverse for hold.
- The model gives each output its late delay alone. The early view takes
  the early delay of the shortest path, and both views move each table to
  the flat delay at the SDC's output load and the pin's own wire. In run
  full-17 the late tables moved by 55.9 ps at most at slow and 22.1 ps at
  fast (1,024 output tables, 1,416 input checks).
- OpenSTA moves every check of a macro by its clock tree path delay, while
  these checks count from the pin already. The clock pins therefore carry
  no clock tree path arcs, and the insertion is given in the SDC.
- The resets carry no arc. Their bound is a path delay without clock
  latency, which a check on a clock pin cannot express (section 4).

Every arc counts from the pin, and no driver is inside the views. With a
driving cell set, ``write_timing_model`` counts the clock port's driver into
every arc, and a top that drives the pins with its own cells then counts a
driver twice. Each input of the model session takes instead the transition
that sign-off's ``sg13g2_buf_2`` gives its pin in the flat session
(``set_input_transition``, 0.109 ns rising on ``core_clk`` at slow in run
full-17), because the checks are scalar and cannot follow a transition. Two
sessions are needed because OpenSTA cannot remove a driving cell once it is
set. The delay arcs are nominal and take the top's derates, and the setup
and hold values carry the derate already.

The change against the earlier views of run full-9, which had the driver
inside, is given in the table below. The clock tree arc is that of the
plain model, before the clock pin loses it. Of the 708 hold values of each
view, the median falls by 35.9 ps at slow and by 16.9 ps at fast, because
the clock pin's driver was slower than that of most data pins. On a pin
with a long net, such as ``cam1_tdata[7]``, the data pin's driver is the
slower one, and its hold value rises.

=======================================  ======  ==========  ========  ========
Figure                                   Corner  Driver in   From pin  Change
=======================================  ======  ==========  ========  ========
``core_clk`` maximum clock tree arc      slow    2.614 ns    2.543 ns  -70.7 ps
``core_clk`` maximum clock tree arc      fast    1.156 ns    1.126 ns  -30.4 ps
``csr_wdata[19]`` hold, data rising      fast    0.899 ns    0.881 ns  -18.8 ps
``cam1_tdata[7]`` hold, data rising      fast    0.869 ns    0.906 ns  +37.6 ps
=======================================  ======  ==========  ========  ========

4 Integration SDC
=================

``flow/handoff_sdc.tcl`` writes ``bev_fusion.sdc`` from figures that the
corner sessions measure. It sources no file. A reader sets
``bev_fusion_corner`` to ``slow`` or ``fast`` before it. It holds the two
clocks and their uncertainty, the scan inputs at 0, sign-off's driver and
load at the inputs, the output load, the 5% derates, and the port budgets
of the specification counted from the clock insertion. The port budgets
count from the register nearest the mean clock arrival, as sign-off's do,
so the SDC carries the mean and that register's early and late arrival. A maximum delay counts from the late
arrival and a minimum delay from the early one. The figures of run full-17
are given in the table below (ns, from the clock's edge at its pin).

==============  ======  =====  =====  =====
Clock           Corner  Mean   Early  Late
==============  ======  =====  =====  =====
``core_clk``    slow    2.395  2.275  2.514
``core_clk``    fast    1.053  1.000  1.106
``fabric_clk``  slow    2.445  2.322  2.566
``fabric_clk``  fast    1.061  1.008  1.115
==============  ======  =====  =====  =====

The SDC drives every input with an ``sg13g2_buf_2`` and loads it with
0.010 pF, as sign-off does. The specification's input budgets were signed
off at the input of that driver, and the views no longer count it, so the
views timed alone with the SDC give sign-off's port slacks (section 5). In
the chip the top's own cells drive the pins, and a top leaves these two
lines out, so that no driver is counted twice.

Each reset must reach all of its synchronizers within 8.70 ns of its
source. Inside the block in run full-17, from the pin, ``core_rst_n`` takes
1.979 ns at slow and 0.714 ns at fast, and ``fabric_rst_n`` 0.516 ns and
0.221 ns. The rest of the bound belongs to the chip.

5 Read-back
===========

``make handoff-check`` reads every view back with a short script, and
``make handoff-faults`` runs each script on a damaged copy, which it must
fail (Ukmerge-BEV verification plan, section 4). The Liberty check builds a
wrapper with the block's ports around the view and times it with the
integration SDC, whose drivers sit at the wrapper's ports outside the
view, as in flat sign-off timing. For each port it takes the sign-off row
of the port's worst endpoint. Where sign-off names another start point at
that endpoint, the flat timing of the corner session stands in. The
results on run full-17, with the views written at ``d9127da`` and compared
with its whole sign-off run at the same commit (``SIGNOFF_OUT`` pointed at
that run's folder), are given in the table below. The LEF (627 signal pins
against 627 ports, 28 VDD and 30 VSS TopMetal1 straps), GDS (all eight SRAMs
placed, boundary equal to the LEF) and netlist (0 loaded drivers without
parasitics at either corner) read-backs of the same views pass, and ``make
handoff-faults`` passes.

======  ===========  ==================  ===========  ======================
Corner  Port checks  From sign-off rows  From flat    Largest difference
======  ===========  ==================  ===========  ======================
slow    1,220        1,135               85           30.8 ps (``cam1_tdata[4]`` hold)
fast    1,220        1,138               82           14.3 ps (``cam2_tuser`` hold)
======  ===========  ==================  ===========  ======================

The differences come from the input drivers. In the wrapper each driver
sees the view's pin capacitance as one load, while in sign-off it drives
the resistance of the port net as well. They are largest on camera pins
with long nets. In run full-9 ``cam1_tdata[7]`` had 0.089 pF on its net in
the slow SPEF, and its pin saw a 0.363 ns rising edge in the wrapper against
0.330 ns in the flat session. Views written with an ideal edge at every pin, without
the transitions of section 3, missed the limit at 49 ports at slow, by up
to 109.4 ps (``cam1_tdata[7]`` setup).

The check covers the functional mode only. Scan shift has no view, and no
typical view is written. Run full-17 meets setup and hold at every port
at slow and fast, so the views carry no miss. In the flat timing of the
corner sessions the smallest setup slack is +0.238 ns at slow, from
``cam1_tvalid`` to a clock-gate enable, and the smallest hold slack is
+0.071 ns at fast, from ``csr_wdata[17]``.
