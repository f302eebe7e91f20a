Full pass 10 (not finished)
===========================

Pass-10 began as ``make final NUM_CORES=8`` at d6ac9c1 in a clean checkout and an empty build.
Placement's design repair, with buf_1, buf_2 and the delay cells kept out, inserted 15,838 buffers
in 4,861 nets, and the detailed placement moved cells up to 489 um within its 600 um search. The
tree step's own legalisation then stopped with DPL-0036 on 53 cells in the channels between bank
pairs (y 2,366 to 2,381 um under bank 2, 1,735 to 1,746 um under bank 4, 2,903 to 2,911 um),
among them 14 clock buffers, wire buffers of the design repair and bank 2's read data registers.

9928a6b runs a failed call of the tree step again within 600 um. From the same placement the tree
step then passed (``before_cts: DPL-0036; placing again within 600 um``, 50 cells), and the run
reached detailed routing before the session ended. It has no routed database, no eco stage and
no sign-off run, so every figure of the README still comes from pass-9.

The cause is left open: the channels hold more logic than they have rows for, so clock buffers
land far from their sinks, which is also the cause of pass-9's clock-pin slew misses. The design
repair's larger buffers made it worse.

Bench and mutants at d6ac9c1 (``signoff run --only lock,design,bench,mutants``): bench 17 of 17 in
49 s, mutants passed in 455 s with six survivors (11, 14, 90, 100, 101, 109), and
``bench_transform_cycles_per_tile`` read 48.002 against the goal of 48.0.
