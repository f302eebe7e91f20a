Full pass 1
===========

This run takes the place-5 floorplan (bank channels blocked) through the flow's own clock tree
and global route for the first time. It is ``make signoff`` at 79292bc with 8 threads, from
synthesis, in a build of its own. Figures are from the stage logs and, after the tree, from
``make timing-cts`` (3 threads, one corner a session, placement parasitics).

Placement
---------

The placement repeats place-5 exactly: its repair ends at -0.341 ns with 13 endpoints and
-12.8 ns of TNS, inside the placed bar of -0.42 ns.

Clock tree (cts-2)
------------------

``flow/clock_balance.tcl`` found 79 clock gates missing their enable check and put seven delay
cells in front of the tile cache's stage-3 gate (-3.41 ns), six at stage 2 and five at the skid
register. The hold repair then inserted 1,988 buffers (4.1% of cell area), mostly on the inputs of
those registers. After the tree the core held 2.384 mm2 of cells, which with the macros fill 60.2% of the
2,540.16 um core, against the 53% that the outline is meant for. The outline was
therefore sized again (pass-2).

=========================  ======================  ==============================
Slow corner setup (ns)     cts-1 (place-3 layout)  cts-2 (channels blocked)
=========================  ======================  ==============================
clk_mem, read return       -5.76                   -6.50
clk_core, scan-data pins   -3.17                   -3.23
clk_core, worst real path  -1.09 (bank enable)     -1.88 (bank read_pending)
clk_core, bank read data   -1.03 (228)             -1.41 (512)
Setup TNS                  -211                    -478
Hold WNS (fast)            -0.29                   -0.03
Shift setup (slow)         -6.42 (chain head)      -7.92 (chain head, host_ready)
Shift hold (fast)          -2.60                   -1.30
=========================  ======================  ==============================

The unit tables are in ``pass-1/cts_units_*.txt``. The bank read data now misses on all 512
registers: each bank's clock pin hangs on a buffer of its own that is fed from a leaf up to
640 um away (``after_cts: ... whose leaf buffer is 642 um away``), so the macro is clocked late
against the registers that take its output.

Global route (grt-3)
--------------------

Pin access took 14 minutes and the route 20 (30 rounds, 8 threads), and it ended with 46 gcells
of overflow (``pass-1/grt_congestion.txt``), against 4,211 on cts-1's placement. Metal2 to
Metal5 are used 31.9%, 27.9%, 13.6% and 6.1%.

The stage's antenna repair then found 653 violations, inserted 506 diodes and spent over 35
minutes in the incremental reroute on one thread without ending, as grt-2 had. The run was
stopped, and the stage was run again with ``MAX_REPAIR_ANTENNAS_ITER_GRT`` empty on the command
line, which leaves antennas to the detailed-route stage; the flow now sets that in
``flow/backend.mk``.

The detailed route then started on 8 threads. It was stopped 23 minutes after the stage began,
in its first round, to give its threads to pass-2, which carries the resized core and the fixes
below.

Not run or open
---------------

- The flow's own global-route timing (``make timing-grt``) was not run.
- This pass has none of the changes of pass-2: the read return is not balanced, shift hold is not
  repaired after the tree, and two chains start on falling-edge flops.
