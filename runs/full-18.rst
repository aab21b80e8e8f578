==========================================================================
Run full-18: diodes beside the SRAM pins and the gates their outputs drive
==========================================================================

1 Setup
=======

Run full-18 is ``make final`` of run full-17's RTL and flow with two
stages added after the detour stage: the diode stage
(``flow/macro_diodes.tcl``) and the slew and load stage after it
(``flow/diode_loads.tcl``). The stages up to the detour stage were run at
``aa2dbe9`` in an empty build folder (``build_19`` in the cache): its flow
equals main's but for the two new stages, their lines in
``flow/Makefile`` and the GDS check. ``make final`` at ``aa2dbe9`` ended
in 6 h 09 min. The diode stage then ran at ``22f4a71`` and the load stage,
fill and GDS at ``241022f`` (``make final`` at main, which found each
earlier stage's mark and left it alone). Thread counts are pinned as before
(placement 4, clock tree 8, routing, repair rounds and the new stages 12,
fill and final stage 8).

Up to the detour stage the run repeats run full-17: the placed database
and the router's database before the rounds have run full-17's MD5
(``be27a21b`` and ``7c21e9ce``), and each round's summary reads as in run
full-17's record (``runs/full-17.rst``, section 4): round 1 -0.183 ns
setup and +0.029 ns hold, round 2 -0.118 / +0.035, the long-net stage
-0.018 / +0.026, round 3 +0.077 / +0.034, round 4 and the detour stage
with nothing to change (+0.077 / +0.033). The router's global route took
30 minutes here against 17 in run full-17's record.

2 Diode trial on the router's database
======================================

The diode stage was tried on a copy of the router's database of this run
(``5_2_route_before_eco.odb``), in a folder of its own and at 3 threads
beside the run, with the stage's marks left out (the router's database
carries no detour mark), before the margin pass of section 3 was added
and before the stage gave the gates that SRAM outputs drive a diode too
(section 5). Of the SRAMs' 2,076 input pins, 936 are driven by logic and each
got an ``sg13g2_antennanp``; the 1,140 tied-off inputs have their tie cell
within 20 um of the pin (``flow/tie_cells.tcl``). With every other cell
locked, the legaliser put the diodes a mean 18.9 um from their pins (the
halo is 10 um), 143 of them over 25 um and the farthest 44.4 um away
(bank2 ``A_DIN[3]``). On the placed database the same placement gave a
mean of 16.3 um and a farthest of 29.8 um.

Every signal net was routed again on its guides (the diodes' nets on new
ones): the detailed router ended with 0 violations and 4,088,793 um of
wire, and ``check_antennas`` found 0 net and 0 pin violations. On the
extracted wires the trial database reads -1.198 ns setup at slow and
+0.021 ns hold at fast; the router's database it started from read
-1.334 ns and +0.018 ns before round 1's repair, so the diodes cost no
setup or hold there. No GDS of the trial was measured.

3 GDS antenna check
===================

``scripts/antenna_gds.py`` runs the kit's antenna deck with each layer
counted only until a diffusion joins the gate, on the GDS with the macros'
metal and gates. ``make antenna-selftest`` runs it on two small layouts:
on a 0.2 um2 gate with about 50 um2 of Metal1 and no diffusion it fails
with ``Ant.b_Metal1`` at 249.6 on each of the seven metal steps, and with a
1 um2 diode joined at Metal1 it passes (0 markers; about 6 s each).

On the router's database of this run without diodes (DEF written by
OpenROAD, GDS merged by the flow's ``do-gds`` step without fill), the
check ran 19.9 minutes at one thread and failed with 36 markers on four
gates, each gate drawn as two polygons:

===========================  ============================  =====================
Gate at (um)                 Inside                        Highest ratio
===========================  ============================  =====================
880.5, 181 to 183.5          bank0's macro                 232.8 (Metal4 up)
2019.5, 606 to 609           bank3's macro                 208.6 (Metal4 up),
                                                           205.9 at Metal3
519.9, 981 to 983.6          bank4's macro                 202.3 (Metal4 up)
105.8, 968 to 971            ``hold26479``                 200.4 (Metal3 up)
                             (``sg13g2_dlygate4sd3_1``)
===========================  ============================  =====================

Three gates lie inside SRAM macros, and their nearest input pins are
bank3's ``A_DIN[54]`` (6.3 um) and bank4's ``A_DIN[2]`` (7.2 um); bank0's
gate lies 32 um from the nearest input pin (``A_CLK``), so its pin is not
named here. The fourth is ``hold26479``, the first gate behind the input
port ``cam0_tdata[3]``, which ``check_antennas`` passed. The diode stage
therefore ends with a second pass of ``repair_antennas -ratio_margin 20``
after routing; on this run it found no net to repair (section 5).

4 GDS check on the layout without diodes
========================================

The final GDS of ``make final`` at ``aa2dbe9`` (fill included; the same
flow as release 1.1's run full-17, and the same round figures, section 1)
was checked at two threads in 25.3 minutes: it fails with 44 markers on
five gates. The same three macro gates as on the router's database stand
out, bank0's at 234.0 (the issue's 236 for ``A_ADDR[0]``), and two more
standard-cell gates reach the limit:

===========================  =====================================
Gate at (um)                 Highest ratio
===========================  =====================================
880.5, 181 to 183.5          234.0 (Metal4 up), in bank0's macro
2019.5, 606 to 609           202.7 (Metal4 up), in bank3's macro
2041.9, 981 to 983.6         201.0 (Metal4 up)
105.7, 968.5 to 970.9        200.5 (Metal4 up), ``hold26479``
851.1, 371 to 373.4          200.5 (Metal4 up)
===========================  =====================================

At Metal3 bank3's gate holds 201.7 and ``hold26479`` 200.5 (four
markers).


5 Diode stage
=============

The diode stage (``22f4a71``) ran on the detour stage's database, kept as
``5_2_route_detours.odb``. Of the SRAMs' 2,076 input pins, 936 are driven
by logic and got an ``sg13g2_antennanp`` each, a mean 20.2 um from the pin
(205 over 25 um, the farthest 48.1 um at bank1 ``A_BM[45]``); the 1,140
tied-off inputs have their tie cell. The 464 SRAM outputs drive 520
standard-cell gate inputs, and each got a diode a mean 14.3 um from its
pin (32 over 25 um, the farthest 39.6 um at
``u_grid.bank_capture[367]_reg/D``). Every signal net (67,441) was routed
again, the diodes' nets on new guides: the detailed router ended with 0
violations, ``check_antennas`` found three nets, ``repair_antennas`` put
three diodes on them and the router ended clean again with 0 antenna
violations and 4,083,997 um of wire. The margin pass
(``-ratio_margin 20``) found nothing to repair. The stage with fill and
GDS took 56 minutes.

On the extracted wires the database reads +0.123 ns setup at slow, TNS 0,
and +0.008 ns hold at fast in both modes (+0.077 and +0.033 before). It
has 24 slew and 8 load misses (with 10% more wire capacitance at slow; 8
and 3 without): the eight ``A_BM`` pins of bank4, on one ``sg13g2_buf_1``
with eight diodes now, reach 0.62 ns of slew against 0.60, and
bank0's ``A_DOUT[3]`` drives 0.08 pF and bank4's ``A_DOUT[31]`` and
``A_DOUT[16]`` 0.07 pF against the SRAM's 0.06. The diode itself adds
1.1 fF; the nets came out longer on their new guides: bank0's
``A_DOUT[3]`` went from 0.049 to 0.065 pF of extracted wire capacitance.

The GDS of this database, with fill, was checked at four threads in 22.6
minutes: no marker lies inside a macro. It fails with 20 markers on two
standard-cell gates, each at Metal3 and up:

===========================  ===============================================  =============
Gate at (um)                 Cell                                             Highest ratio
===========================  ===============================================  =============
105.7, 968.5 to 970.9        ``hold26479`` (``sg13g2_dlygate4sd3_1``), the    200.4
                             first gate behind the input port
                             ``cam0_tdata[3]``
762.3, 537.4 to 539.8        ``u_project.g_stage[1].u_gate.u_cell_clone27``   200.1
                             (``sg13g2_slgcp_1``), a clock gate whose inputs
                             standard cells drive
===========================  ===============================================  =============

Neither gate is at an SRAM: the first is driven by a port of the block, the
second by standard cells, and ``check_antennas`` and the margin pass passed
both on the database's model.

6 Slew and load stage
=====================

The slew and load stage (``flow/diode_loads.tcl``, ``241022f``) reads the
misses on the diode stage's extracted wires with 10% more wire
capacitance at slow, as the long-net stage does: 24 slew and 8 load
misses. It sized three ``sg13g2_buf_1`` up to ``sg13g2_buf_4``, each the
driver of eight ``A_BM`` pins and their eight diodes (bank4's bits 0 to 7
and 16 to 23, bank5's 56 to 63), and put an
``sg13g2_buf_4`` beside each of eight other drivers to take their loads:
bank0's ``A_DOUT[3]`` and ``A_DOUT[23]``, bank4's ``A_DOUT[1]``,
``A_DOUT[16]`` and ``A_DOUT[31]``, the statistics SRAM's ``A_DOUT[24]``
and ``A_DOUT[30]``, and the register ``u_grid.bank_capture[39]``. Each
buffer behind an SRAM output got a diode beside it (seven). Of 18 cells new
or resized, only these moved; every signal net was routed again, the
changed nets on new guides. The router ended with 0 violations; two rounds
of ``repair_antennas`` put in three and four diodes, after which
``check_antennas`` found 0 violations, and the margin pass found nothing.
Wire: 4,084,221 um. The stage took 75 minutes with fill and GDS.

On the extracted wires the final database reads +0.079 ns setup at slow,
TNS 0, and +0.012 ns hold at fast in both modes. No pin is over its slew
or load limit on the extracted wires; with 10% more wire capacitance at
slow, 18 slew and 1 load misses remain. The final database
``6_final.odb`` has MD5 prefix ``905df89e`` and the GDS ``3563f446``.

7 Own checks on the final database
==================================

``make -k final-checks`` on run full-18's final database (33 minutes):

====================  ===============================================================
Check                 Result
====================  ===============================================================
floorplan and scan    pass: all 19 items, and the routed items
stage balance         open (``signoff/pending``): grid read 5.01 ns
                      (``u_grid.issue_row[6]`` to bank4 ``A_ADDR[7]``) against
                      5.22 ns; grid issue 5.78 ns, every other stage at or above
                      6.53 ns
fanout                pass: worst 28 loads (``a_up[7]_reg_clone1_1``), diodes left
                      out
clock tree            pass: ``core_clk`` register insertion 2.655 ns, spread
                      0.390 ns, ``fabric_clk`` mean +0.052 ns from
                      ``core_clk``'s, SRAM leads 0.357 to 0.454 ns, largest clock
                      net fanout 8
xsim                  pass: 13 control outputs known at all 994 core edges after
                      reset, ID read good
scan shift            pass: 8 chains of 925 to 927 flops, 2,110-cycle pattern
                      intact through the final netlist
GDS antenna           open (``signoff/pending``): 20 markers on two
                      standard-cell gates, from Metal3 up: ``hold26479``
                      (``sg13g2_dlygate4sd3_1``, behind the input port
                      ``cam0_tdata[3]``) at 200.4 and ``_58874_``
                      (``sg13g2_a221oi_1``, at 1342.7, 560.0 to 562.5 um, its
                      inputs driven by standard cells) at 200.0; none at or
                      inside an SRAM (25 minutes at four threads)
====================  ===============================================================

``_58874_`` takes the place of the clock gate of section 5: the load
stage's new route moved the near-limit gate. Both gates pass ``check_antennas`` and the margin pass on the
database's model.

8 Whole sign-off run
====================

``signoff run signoff/bev_fusion.toml -j 10 --record`` on run full-18's
final database (started at ``241022f``; the commits after it change only
documents and the project rows of ``signoff/pending``) ended **SIGNOFF
PASS** in 114 minutes: 29 checks passed, and ``frozen``, ``rebuilt``,
``levels``, ``faults`` and ``record`` not applicable (the figures were
written to ``runs/signoff.csv``). Every group passed, DRC with the kit's
extra decks (the SRAM macros black boxes, density not checked), LVS 12 of
12, gatesim 24 of 24, rtl 7 of 7, mutants, power and IR. Its figures:

====================  ===============================================================
Figure                Value
====================  ===============================================================
setup at slow         +0.0794 ns (``u_project.s1_tag_copy[32]`` to
                      ``u_project.s2_base[80]``)
hold at fast          +0.0119 ns in both modes (``u_label.u_stats.total[57]`` to
                      the statistics SRAM)
worst slew at slow    0.582 ns of 0.595 at bank3 ``A_BM[63]``
IR drop               0.19% (2.27 mV, VDD)
power                 71.76 mW
cell area             1,166,990 um2 (run full-17: 1,158,840)
wire                  4.0842e6 um
====================  ===============================================================

The DRC group alone took 114 minutes here (its extra decks ran up to 57
minutes each), against 61 minutes for run full-17's whole run. Run
full-18 was not released: the release run and the hand-off views of this
layout were not run before this landing. The routed layout is in
``runs/full-18.png``.

