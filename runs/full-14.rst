=====================================================
Run full-14: the long-net repair with a load margin
=====================================================

1 Setup
=======

Run full-14 is run full-13 (``runs/full-13.rst``) with the long-net
repair of ``aed27b7``: besides the drivers of long nets on setup paths
(``33871ed``), the stage searches slew and load misses with 10% more
wire capacitance at slow than the rounds read, so that a driver that
hovers at its limit from one routing to the next is repaired before the
last two rounds. Run full-12's and run full-13's long-net stages had left
``u_grid.bank_capture[84]`` and ``[92]`` at 0.62 and 0.63 pF against
their 0.60 pF limit, and both registers have no stronger variant. As
run full-13, it starts from run full-12's round 2 database, in a copy of
run full-12's build folder (``build_14``, worktree ``wt_14`` at
``aed27b7``); rounds 1 and 2 found their databases marked as run by the
same script and were left alone.

On the round 2 database, a run of the stage that stops before placement
(``NETS_DRY=1``, at 3 threads) took 4 slew and 22 load misses with the
margin, against 3 and 6 without it: seven SRAM read-data pins, the bank
capture registers 68, 84, 92, 119 and 127, ``read_cls[2]`` and
``u_label.cell_record[48]`` got a buffer beside them, the far loads of
ten nets got twelve buffers, and eight drivers were sized up (26
buffers in all for slew and load, against 7).

2 Long-net repair
=================

The stage ran as in the dry run: 4 slew and 22 load misses with the
margin, 101 long drivers within 0.15 ns of setup, 26 buffers and 8 sized
drivers for slew and load, 33 buffers and 42 sized drivers for setup. On
placement estimates for the new nets setup read -0.534 ns (TNS
-2.694 ns). After routing every signal net again (the detailed route
ended with no violation, and the antenna check after its repair found
none), setup read -0.104 ns (TNS -0.232 ns) and hold +0.033 ns, with no
slew or load miss at either corner (-0.109 ns and three load misses and
one slew miss after run full-13's stage). The database is
``5_2_route.odb`` (MD5 prefix ``0a990c6a``) in ``build_14``.

Round 3 started at once and was ended by the end of the session, before
it had written anything; the run goes on from round 3.

3 End of the run
================

The build machine was replaced before the next session, and ``build_14``
went with it, so rounds 3 and 4 and the final stage of run full-14 never
ran. Its RTL has since been superseded by the eighth and ninth changes
(specification section 8), so the run was not rebuilt. Run full-15
(``runs/full-15.rst``) builds the changed RTL with the same flow, the
long-net repair of ``aed27b7`` included.
