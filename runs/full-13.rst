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
