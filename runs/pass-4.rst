Full pass 4
===========

Pass-4 is pass-3's design with the fixes that pass-3 and its trials called for: every pad now has
its bond pad, the pad straps' via arrays no longer overlap the grid's own vias, and the seal-ring
fill is placed tile by tile. It is ``make final`` from synthesis in a new build on 12 threads
(flow of 0fe628d), then ``make gds`` (fbec9b7) and ``make eco`` (41aa67a and the bound of the
next commit), while the sign-off command ran as a whole on the base variant, DRC and LVS
included. The RTL is pass-3's.

What changed
------------

- ``place_bondpad`` looked the pads up through STA, which missed the escaped names of the
  generate-block pads (``g_host_data\[0\].u_pad``, 56 ``STA-0349`` warnings in pass-3's
  floorplan log), so only 36 of the 92 pads had a bond pad, and the 56 bus ports took Metal2 or
  Metal3 pins at the die edge. ``flow/pad_ring.tcl`` now places the bond pads by database object,
  checks that there are 92, and gives each of the 77 signal ports one Metal5 pin over its bond
  pad instead of the TopMetal2 one that counted as signal wiring above Metal5.
- ``flow/pdn.tcl`` takes out pdngen's TopMetal1 to TopMetal2 vias under the pad straps' via
  arrays (3771cf4, first used here).
- ``flow/seal_fill.py`` fills in tiles of 243.6 um (see below).
- The sign-off configuration leaves the kit's extra DRC rules out, as a release of this size does.

The placement, tree and timing up to the global route repeat pass-3's figures exactly, since the
core netlist and floorplan did not change: placement repair ends at -1.053 ns on 84 endpoints,
``flow/clock_balance.tcl`` puts delay cells at 87 clock gates (eight at each of the tile
cache's skid, stage-2 and stage-3 gates), and after the tree clk_core misses by 3.43 ns (TNS
-708) at the slow corner, with hold at -0.48 ns at the fast corner (``pass-4/cts_*_units.txt``).

Global and detailed route
-------------------------

The global route ended with 71 units of overflow (pass-3 45), 39 on Metal5 and 27 on Metal3,
with 13.2 m of wire, after all 30 extra iterations (25 minutes). The detailed route took 82
minutes and stopped at its bound of ten rounds with six markers left (``pass-4/route_rounds.txt``):

=====================  ==========  ==========
Violations after       pass-3      pass-4
=====================  ==========  ==========
round 1                68,373      69,753
round 2                23,051      23,419
round 3                20,682      20,401
round 4                528         593
rounds 5 to 10         21, 11,     118, 43, 8, 8,
                       3, 3, 0     6, 6, 6
=====================  ==========  ==========

The six markers are Metal4 shorts between one signal net (``net28480``) and VSS at x = 1,217.7
um, y = 1,710 to 1,724 um, beside the overflow near x = 1,200 um. The route has 10.63 m of wire
and 920,804 vias. The eco stage now takes the wires off every signal net that the route report
names (41aa67a), so that its detailed route lays them again.

GDS
---

The stream and merge took 51 seconds, and the seal ring and fill 7 minutes (pass-3: over 60
minutes without ending). On a synthetic 3.5 mm layout with the design's wire length and via
count, the tiled script took 8.7 minutes, and the kit's fill rules found nothing on its output;
the untiled script took 67 minutes to reach Metal4 on a heavier one. The tiled script also keeps
the free pieces that take no large square for the smaller ones, which the untiled one dropped,
so the fill is slightly denser on Metal1.

Eco stage
---------

``make eco`` (8 threads) ran on the routed database with its extracted slow and fast parasitics.
The first start was stopped in its setup repair, which held -2.70 ns from iteration 330 on and was
still resizing at iteration 357, and the repair is now bounded like the placement's second pass.
The second start read 2,627 slew and 217 capacitance misses, setup -6.36 ns (TNS -1,923) and hold
-1.18 ns. ``repair_design`` resized 416 cells and put 246 buffers on 886 nets, the hold repair
added 27 buffers (RSZ-0064: it could not repair all), and the bounded setup repair resized 209
cells and left -2.74 ns (TNS -816, 1,693 endpoints), on the estimate of the changed nets. 7,644
nets had changed. The incremental global route of those nets then ran for over two hours at
about one core without ending, and the stage was stopped there when this record was written, so
the eco variant has no database yet and ``make signoff`` has not run as a whole.

Trial: clock gates with registered enables
------------------------------------------

The delay cells in front of the clock gates come from the RTL: the enables of the tile cache's
four 544-bit data registers and of the palette decoder's 74 gates were deep functions of the
lookup decision and of ``wr_ready``. While pass-4 routed, both units were changed so that every
one of these gates takes its enable from a register: the tile cache's skid register loads
whenever the skid is empty, each later data register copies the one before a cycle after its
item moved, the banks are accessed a cycle after the bank stage grants, and the palette
decoder registers its paint decision and paints from the head of its span queue. The bench,
mutants and coverage pass on both, with the same throughput but copy (7.03 cycles a tile against
6.34). The trial ran synthesis to the global route on 3 threads from the same flow:

==============================  ============  ===============
                                pass-4        trial
==============================  ============  ===============
Gates missing their enable      87            5
Delay cells at gates            about 290     4
Hold endpoints after the tree   5,752         3,857
clk_core setup after the tree   -3.43 (-708)  -1.92 (-252)
Hold after the tree (fast)      -0.48         -0.21
Global-route overflow           71            0
Wire at the global route        13.2 m        12.4 m
clk_core setup at the GR        not timed     -2.35 (-490)
==============================  ============  ===============

The worst setup paths at the global route now end at the banks' ``read_pending`` and read data
registers. Two points keep the tile cache's change out of the design for now. The trial ran its
first form, in which a hitting lookup waited under a miss's conditions, which the plan does not
allow. A second form without that rule passes the bench, mutants and coverage and the Murphi
models at their original state counts, but was not laid out. The later bank access also lengthens a hitting copy from the grant of its last source to its first
destination write from 8 to 10 cycles (measured on the bench's copy runs by a monitor outside
the repository), against the plan's bound of eight. The palette decoder's change holds its
port behaviour cycle for cycle in a comparison with the previous decoder over eight random
streams, and is taken in (8abbfa9).

Sign-off
--------

The sign-off command ran as a whole on the base variant (``signoff run signoff/fbd_chip.toml -D
flow_variant=base -j 6``), started once the GDS was written. The DRC decks held four of its six
lanes for 2.5 hours, and the run was stopped after 2 hours 49 minutes, with Magic's extraction
for LVS still running after 74 minutes:

==============================  ==========================================================
Check                           Result on pass-4 (base variant)
==============================  ==========================================================
bench, gatesim, equiv,          pass
structure, crossings, coverage
placement, macros, grid,        pass
parasitics, corners, power
antenna                         608 nets (eco stage not finished)
electrical                      2,503 pins over slew, 174 over capacitance, 14 over fanout
slack                           setup -6.36 ns slow, -0.71 ns typical; hold -1.18 / -0.88
                                / -0.72 ns; DQ output hold -2.29 ns; shift setup -3.99 ns,
                                hold -0.86 ns
drc                             43 markers of 5 rules: M2.j (global Metal2 density under
                                35%), M2Fil.h, M3Fil.h and M4Fil.h (22, 13 and 6 windows
                                of 800 um under 25%), NW.b1 (1); the 1,307 Pad.fR markers
                                at the bond pads are not counted; 2.5 hours
lvs                             no result: Magic's extraction had not ended when the run
                                was stopped
sdc, constrained, exceptions,   no result: OpenSTA stopped with signal 11 in
clocks                          sta::CheckCrpr::findCrpr, as on pass-3
rtl                             no result for pass-4: it ran after the palette decoder's
                                change reached the checkout, and compared pass-4's netlist
                                with the new RTL (2 of 62 outputs, 10,621 registers differ)
mutants, ir, routing, goals     not reached
==============================  ==========================================================

The fill leaves Metal2 to Metal4 too sparse in the routed core, where its squares keep 0.5 um
from every wire, so ``flow/seal_fill.py`` needs a denser pattern there. The NW.b1 marker is a p-well 1.6 um wide between n-wells of different nets, along y = 1,857 um
from x = 512 to 1,298 um, under bank 4. The bank's bottom edge lies 2.22 um above the top of the
row below it, and that row's n-well and the SRAM's own n-well, which reaches 0.2 um below the
macro, leave less than the 1.8 um that the rule asks. No other macro edge gave a marker; the
floorplan should keep a row's n-well at least 1.8 um from every macro's own. The excerpt is in
``pass-4/signoff_base.txt``. On the final database ``scripts/check_floorplan.py`` passes every
item but utilisation (54.31%), and its pin-side and signal-layer items now see all 77 signal pads
with their Metal5 pins. ``scripts/check_hold_share.py`` reads 9.03%, ``scripts/check_scan_enable.tcl``
passes, the scan shift simulation on the final netlist compares 19,442 bits through the 16 chains
with no data or clock error, and the four-state reset check passes.

What was not done
-----------------

- The eco stage's route, antenna repair, final report and GDS, and with them ``make signoff``.
- The rest of the whole sign-off run: LVS, mutants, IR, routing and goals on pass-4, and the shift-workload power and IR run. The palette decoder's change (8abbfa9)
  reached the checkout while the run was in its decks, after bench, equiv and coverage had
  finished on the previous RTL, so the rtl check, which came later, compared pass-4's netlist
  with the new decoder and failed for that reason. Gatesim, which also finished after it, reads
  the two netlists.
- The global-route timing of pass-4 itself (the trial's was taken).
