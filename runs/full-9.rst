.. ============================================================================
.. full-9.rst                   Run full-9: make final from an empty folder
.. ============================================================================

=====================================================
Run full-9: ``make final`` from an empty build folder
=====================================================

1 Setup
=======

Run full-9 is ``make final`` in an empty build folder (worktree
``run_p``), the candidate for release 1.0. Synthesis to detailed routing
ran at ``cb3b106``. The worktree moved to ``683dc67`` and then to
``8ed2937`` before the repair rounds: the commits in between change the
repair round and the scripts that it sources (``flow/eco.tcl``,
``flow/clock_outliers.tcl``, the third round in ``flow/Makefile``), the
stage-balance script and documents, and none of the inputs of the earlier
stages. The ``make`` that was running had read ``flow/Makefile`` at
``cb3b106``, so it runs two rounds; ``make final`` again runs the third.

The clock-tree database equals run full-7's and run full-8's byte for byte
(``4_cts.odb``, MD5 ``a5446b10``), so synthesis, placement and the tree
repeat exactly at the pinned thread counts. Against run full-8 the
global-route hook also takes out buffer chains on setup paths
(``2db7ad6``), the rounds size to 0.15 ns (``eaf9c56``), and the rounds
delay early clock roots (``9371ba1``, section 4).
