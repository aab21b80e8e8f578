===========================================================
Run full-16: the rebuild's digits of k from flops
===========================================================

1 Setup
=======

Run full-16 is ``make final`` at ``e8241dc`` in an empty build folder
(``build_16``). Its RTL is run full-15's with the digits of ``k`` loaded
into flops at the start of the epoch-time rebuild and shifted one digit a
cycle (specification section 8, eighth change), which takes the step
increment and the 8:1 digit select out of the path into the digit product
(``runs/full-15.rst``, section 7). The flow and the thread counts are run
full-15's (placement 4, clock tree 8, routing and repair rounds 12, fill
and final stage 8). The run started at 14:07 and is under way.

On this RTL the bench passes its twelve runs (16 of 16 items,
``signoff run --only lock,design,bench``). Synthesis gave 49,035 cells,
against run full-15's 48,557.
