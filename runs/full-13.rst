======================================================
Run full-13: the long-net repair on every long driver
======================================================

1 Setup
=======

Run full-13 is run full-12 (``runs/full-12.rst``) from its round 2
database on, with the long-net repair of ``33871ed``
(``flow/long_nets.tcl``): the stage takes the driver of every signal net
longer than 200 um (half perimeter) whose worst path is within 0.15 ns of
setup, where run full-12's took only the drivers on the worst path to
each endpoint. Synthesis to round 2 are run full-12's: their inputs are
unchanged except ``flow/hold_trade.tcl`` (``ddb5314``), whose change
skips a buffer chain reported a second time and so leaves round 1, which
had no such report, as it was. The build folder (``build_13``, worktree
``wt_13`` at ``33871ed``) is a copy of run full-12's with its round 2
database back as ``5_2_route.odb``; the stages run as ``make final``
runs them, and rounds 1 and 2 found their databases marked as run by the
same script and were left alone.

2 Long-net repair
=================

The stage found 3,677 signal nets longer than 200 um, 101 of whose
drivers were within 0.15 ns of setup (65 in run full-12). It gave 33 of
them an ``sg13g2_buf_8`` beside them, among them ``_51156_`` and
``_51273_`` (the two ``sg13g2_xnor2_1`` in project) and
``u_label.cell_record[48]``, sized 43 buffers and inverters to
``sg13g2_buf_8`` or ``sg13g2_inv_8``, and inserted seven buffers for
slew and load, as run full-12's did: six beside register and SRAM outputs
over their load limit and one for a net's far loads. On
placement estimates for the new nets setup read -0.534 ns (TNS
-2.694 ns), hold +0.033 ns.

After routing every signal net again (no routing violation), setup read
-0.109 ns (TNS -0.302 ns, 4 endpoints) and hold +0.032 ns, against
-0.352 ns (TNS -1.745 ns) after run full-12's stage. Round 3's start
found 1 slew and 3 load misses:

.. code-block:: text

   u_grid.bank5.u_macro/A_ADDR[2]          slew 0.62 ns   (at most 0.60)
   u_grid.bank_capture[92]_reg/Q           0.63 pF        (at most 0.60)
   u_grid.bank_capture[84]_reg/Q           0.62 pF        (at most 0.60)
   u_grid.bank2.u_macro/A_DOUT[10]         0.07 pF        (at most 0.06)

The two capture registers were over their limit after run full-12's
round 1 too (0.62 and 0.61 pF), under it after round 2, and over it
again after each long-net stage: they hover at the limit, and each
routing of every net moves them across it. ``bank_capture[92]`` sits at
(990, 1005) um and drives a load at (1186, 559) um, across the spine.
The four setup misses are project's ``s2_partial[96]``, ``[31]``, ``[33]``
and ``[32]``: on the worst, the launching register's clock arrives at
2.596 ns and the capturing register's at 2.343 ns, and an
``sg13g2_xor2_1`` (``_50430_``) drives 0.043 pF in 0.532 ns, a net under
the stage's 200 um.

3 Round 3, and the end of the run
=================================

Round 3 gave three early clock roots a buffer each (registers from 2.380
to 2.788 ns), found no buffer chain, and could not size the four setup
misses away: -0.111 ns (TNS -0.243 ns) after its repairs, hold
+0.032 ns. It moved 121 SRAM tie cells back beside their pins and had
146 cells new, resized or moved. The three loads over their limit stayed,
since the round's load step can only size a driver up and neither
register nor SRAM output has a stronger variant.

The run was ended in round 3's detailed route, to give the cores to run
full-14 (``runs/full-14.rst``), whose long-net stage searches slew and
load misses with a margin on the wire capacitance (``aed27b7``). Run
full-13 has no database after its long-net stage.
