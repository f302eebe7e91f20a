Full pass 3
===========

Pass-2's detailed route fell from 72,329 to 28,381 violations in three rounds, 92% of them
Metal2 shorts and spacing, and its RUDY map showed the logic packed into the middle of the core.
Pass-3 spreads the placement and carries the fixes that pass-2 and the checks on its global-route
database called for. It is ``make route`` from synthesis in a build of its own, every stage on 12
threads, with the flow of 39721a4 up to the global route and of f6206ac for the route. Timing
figures come from ``flow/report_timing.tcl`` run by hand with the ``timing-cts`` and ``timing-grt``
settings (3 threads, one corner a session), because the route was running in the same build.

What changed
------------

- Placement density 0.50 (0.55 before) and one site of padding on each side of every cell, in
  global and detailed placement.
- Rebuffer chains are taken out after the setup repair on the built tree. Pass-2 had 21 buf_1
  in series on its worst lookup path; on pass-2's tree database the worst setup slack moved from
  -1.35 to -1.01 ns.
- The second setup pass after placement is bounded to 300 iterations.
- Shift-hold delay cells in front of lockup latches, and SRAM clock delay cells after the pin's
  own buffer (both from the end of the previous session, first used here).
- The eco stage keeps the forwarded clocks out of its two-corner repair and is what ``make
  signoff`` judges.

The first start stopped in the placement repair, whose second setup pass kept resizing around
the banks' read paths (-1.03 ns) for over 1,000 iterations at about two seconds each. It was
killed, the pass was bounded, and the run restarted from placement.

Placement
---------

With the padding the placer saw 42.0% utilisation against 34.9% before. The cells now cover
most of the free core (``place_views.py``, 20 um bins): after detailed placement 1.05% of the
bins were over 1.0 and the 99th percentile was 1.01. At the global route, with the trees and
hold cells in, 3.87% were over 1.0 (99th percentile 1.18), against 5.0% and 1.25 for pass-2.
The spread costs timing. The placement repair began at -9.88 ns on 2,899 endpoints (pass-2
-6.39 ns on 1,458) and ended at -1.05 ns on 84, most of them the banks' read data.

Tree and hold cells
-------------------

The tree step took 71 chained rebuffer cells out after its setup repair. Its hold repair then
found 5,752 endpoints at the fast corner, the worst at -5.52 ns, and the database left the step
with 13,940 hold cells (pass-2 about 9,400). The cause is the delay cells in front of the tile
cache's stage gates. The skid gate has eight of them (2.1 ns at the fast corner), so the skid
registers are clocked 2.6 ns after the copy engine and lookup registers that feed them, and every
one of the 530 skid bits needs about nine delay cells for hold::

    clkbuf_leaf_27_clk_core_in/X                         1.99
    clkdly_u_core_u_tile_cache_u_cg_skid_u_cell_0..7     4.10
    u_core.u_tile_cache.skid_beat[521]$_DFF_P_/CLK       5.05
    u_core.u_copy_engine.u_aligner.head_meta[13]/CLK     2.40

The hold share at the global route is 9.03% of cell area (``scripts/check_hold_share.py``,
limit 10%). The read-return step stopped at 13 delay cells with the transfer at -0.95 ns and
read_data's launches at -1.66 ns (slow corner), and shift hold was met after the shift-hold step
(+0.036 ns).

========================================  =============  =============  =============
After the tree (ns)                       pass-2         pass-3         pass-3 at GR
========================================  =============  =============  =============
clk_core setup, worst                     -1.35          -3.43          -4.39
Setup TNS (slow)                          -124           -708           -1,089
Hold WNS (fast)                           -0.02          -0.48          -1.35
Shift setup                               0.00           -0.66          -0.82
Shift hold                                -2.42          -0.45          -1.35
========================================  =============  =============  =============

The worst hold at the global route is on the bank SRAMs' data inputs (779 endpoints). Their clock
comes through the pin's buffer and four delay cells at 3.75 ns, and the data at 2.76 ns. The unit
tables are in ``pass-3/cts_units_*.txt`` and ``pass-3/grt_units_*.txt``.

Global route
------------

The global route ended with 45 units of overflow (``pass-3/grt_congestion.txt``) in 43 gcells,
41 of them horizontal, all at mid-height (y = 1,700 to 1,900 um): 24 at the mouths of the channels between
the banks (x = 500 to 700 um) and 19 near x = 1,200 um. It used 33.7%, 28.1%,
11.2% and 4.9% of Metal2 to Metal5, and 13.2 m of wire (11.6 m in pass-2).
``scripts/check_floorplan.py`` passes every item but utilisation on the global-route database,
which reads 54.31% (cells 2.521 mm2).

Detailed route
--------------

The route converged. Unlike pass-2, whose third round was cut off, the third round here cleared
almost everything, and the stubborn-tile round ended at zero (``pass-3/route_rounds.txt``):

=====================  ==========  ==========
Violations after       pass-2      pass-3
=====================  ==========  ==========
round 1                72,329      68,373
round 2                32,518      23,051
round 3                28,381      20,682
round 4                stopped     528
rounds 5 to 9                      21, 11, 3, 3, 0
=====================  ==========  ==========

It took 57 minutes, with 10.63 m of wire (3.48 m on Metal2) and 919,599 vias. The stage then
found 607 antenna violations, and its repair stopped because two of the inserted diodes
(ANTENNA_407 and ANTENNA_795) could not be legalised (DPL-0036), before the routed database was
written. The route was run again from the same global route with the stage's antenna repair
off (f6206ac); antennas are repaired in the eco stage.

The second route (same global route, same 12 threads) repeated the first round for round: 68,373,
23,051, 20,682, 528 and then 0 after the stubborn-tile round.

Final database and sign-off
---------------------------

``make gds`` wrote the final database, its netlist and the nominal, slow and fast SPEF. The
GDS streamed in 42 seconds, but the seal ring and fill (``flow/seal_fill.py``) took over 50
minutes on the routed layout (7 minutes on the unrouted trial), so it was not ready for DRC and
LVS when this record was written. The sign-off command ran every other check on the base
variant (``signoff run ... -D flow_variant=base --only`` all but drc and lvs, 9 cores); the eco
stage has not run.

==============================  ==========================================================
Check                           Result on pass-3 (base variant)
==============================  ==========================================================
gatesim                         pass, both netlists, three random starts and all ones
equiv, rtl                      pass (functional mode)
structure, crossings            pass
placement, macros, grid         pass
corners, parasitics             pass
power, IR (functional)          pass; IR 0.79% on VDD, 0.51% on VSS
antenna                         607 nets (eco stage not run)
electrical                      2,343 pins over slew, 174 over capacitance, 14 over fanout
slack                           setup -6.59 ns slow, -0.78 ns typical; hold -1.20 / -0.89
                                / -0.73 ns; shift setup -3.35 ns, hold -1.09 ns
sdc, constrained, exceptions,   no result: OpenSTA stopped with signal 11 in
clocks                          sta::CheckCrpr::findCrpr (from Latches::latchBorrowInfo)
routing                         no open, short or rule violation; 21 port nets have a
                                TopMetal2 pin on their bond pad (above Metal5)
goals                           the transform figure (47.89 at 4 lanes, locked 24)
levels, faults                  not applicable
drc, lvs                        not run (GDS not ready)
==============================  ==========================================================

The run took 54 minutes and reported 186.5 mW on the functional workload. The second run for
the shift workload (power and IR, ``make signoff-shift-power`` settings on the base variant, 23
minutes) passed with 175.2 mW and 0.71% of drop on VDD and 0.32% on VSS. Its verdict lists
gatesim, equiv, rtl, structure, crossings, placement, macros, grid, power, IR, corners and
parasitics as failed only because their pending rows still described pass-2: each passed every
other item and reported that nothing fails under its row, and those rows are now removed. The
excerpt is in ``pass-3/signoff_base.txt``.

The worst setup path starts at the tile cache's refill set register and ends at bank 4's
``read_pending``, and the worst hold paths end at the skid registers, whose gate carries eight
delay cells. ``scripts/check_floorplan.py`` passes every item on the final database but
utilisation (54.31%), ``scripts/check_hold_share.py`` reads 9.03%,
``scripts/check_scan_enable.tcl`` passes, the scan shift simulation on the final netlist compares
19,442 bits through the 16 chains with no data or clock error, and the four-state reset check
passes.

Trials on the previous database
-------------------------------

While pass-3 ran, the GDS step and the deck checks were tried on pass-2's global-route database,
streamed as if it were final. The merge took 11 seconds and the seal ring and fill 7 minutes.
LVS ran in 39 minutes and found only the opens of an unrouted layout. The DRC parts ran for
over five hours on one thread, and the last part had not finished when it was stopped. The
parts that finished found 155 TopVia2 errors (TV2.a, TV2.b) where the pad straps' via arrays
overlap the grid's own vias at the ring, and 'Pad.fR' recommended exit lengths. The via overlap
is fixed in 3771cf4 (a floorplan input, so pass-3 still has it). The same netlist failed gatesim
from one random start, because the testbench's host driver took the power-up ``host_clk`` edge
before the first reset as a bus cycle; d019f35 fixes the driver, and pass-3's gatesim passes.

What was not done
-----------------

- The eco stage, and with it ``make signoff`` as a whole, the antenna repair and the slew repair.
- DRC and LVS on pass-3's GDS, whose seal ring and fill were still being written.
- While the sign-off run was reading pass-3's final database, a ``make check-scan`` on it asked
  make for the final database as a target, and make rebuilt the floorplan and placement in the
  same build (on 8 threads), because 3771cf4 had changed the grid script. It was stopped in the
  tree stage. Pass-3's tree, route and final databases were not touched, but its floorplan and
  placement databases in that build are now the new floorplan's.
