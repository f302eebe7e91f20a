Scan run 1
==========

The first stitching of the scan chains and the first shift simulation through all of them. The
repository's RTL of the time (between commits 4e8b3e5 and f401dd4, with the cache sources not yet
committed) was taken through ``make global-place`` in a scratch copy with 8 threads, which runs
``flow/scan_stitch.py`` on the globally placed database, and ``make check-scan`` then simulated
the stitched netlist in Icarus.

=============================  ============================================
Item                           Result
=============================  ============================================
Scan flops                     17,519 (the shift phase counter's 4 stay plain)
Flops per shift group          4,380 / 4,380 / 4,379 / 4,380 (0.02%)
Chains                         16, of 1,095 flops, chain 11 of 1,094 (0.09%)
Lockup latches                 315
Stitching time                 about 9 s within the 187 s global placement
Shift simulation               2,197 shifts a group, 17,649 bits compared, 0 errors
Clock edges                    every flop one edge every 40 ns in its group's slot
Simulation time                498 s with the machine loaded
=============================  ============================================

The first simulation, on an earlier trial database, failed: group 0 shifted on three edges in four.
Synthesis keeps phase bit 0 of the shift phase counter inverted (the counter resets to 0001 and the
kit's flops reset to 0), so the group's test enable had the wrong sense. Group 0's enable is now a
nor2b of that flop's output and the scan enable, and the run above passes. With the scan inputs of
two neighbouring flops of chain 15 swapped, the simulation fails with 549 data errors on chain 15
and no clock errors.

The check was run on the placed database only. Hold on the shift paths, which needs the clock
tree, is not judged yet.
