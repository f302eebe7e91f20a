Release 1.0 (pass-15)
=====================

Release 1.0 is one clean clone of the repository at 470dfc0 and one build folder, empty at the
start (the machine had been replaced, so nothing was reused). ``make -j2 signoff NUM_CORES=8
SIGNOFF_FLAGS=--record`` built synthesis to the eco variant's GDS in one go and ran the sign-off
steps. Its sign-off run was killed by the out-of-memory killer 25 minutes in, when ``signoff run
--release`` had been started beside it (``Out of memory: Killed process 5574 (python3)
anon-rss:15631924kB``), so ``make handoff`` stopped for want of its report; the project's own
checks and the shift-power run finished. ``signoff run signoff/fbd_chip.toml --release`` ran to
its end in the same clone, and ``make signoff-run NUM_CORES=8 SIGNOFF_FLAGS=--record`` and
``make handoff`` were then run again on the same database, alone (below).

The change since pass-14 (a10c7ad) that reaches this build is the scan stitch's rule that keeps
the SDRAM interface's capture and read-return clock gates in different shift groups (470dfc0),
and with it 120ce3e (capture-hold room from the slow corner) runs for the first time. CI
(``make ci NUM_CORES=3``, a fresh clone at 2407bbc with an empty HOME) passed in 10.6 minutes.

Stage times on 8 threads: synthesis 1.0 min, global placement 2.1, resize and detailed placement
2.8, timing repair 10.6, tree 9.6 (then the read return, shift hold and capture hold), global
route 3.4, detailed route 25.4, final report 6.7, eco rounds 23 and 22 min of repair and route
with 2 min of timing each.

Tree stage
----------

The stitch put ``u_cg_capture`` in group 3 and ``u_cg_return`` in group 1 (pass-14: both in
group 3). The read return again needed nine delay cells for the transfer (+0.77 ns at the slow
corner) and two in front of most DQ capture registers for hold. The capture-hold step then found
81 data pins at the slow corner and 28 at the fast one, none of them read_data's, and left none
missing (video_timing's configuration registers took one or two cells each). The tree's hold
repair inserted 1,350 cells (pass-14: 864). Global route: no overflow, 12.40 m of wire (pass-14:
12.33 m). Detailed route: 0 violations.

Stage timing
------------

``flow/report_timing.tcl`` (one corner a session), the eco stage's own timing of each database.

======================================  ========  ========  ===========  ===========
Stage                                    setup     setup     hold, fast   shift hold,
                                         WNS (ns)  TNS (ns)  WNS (ns)     fast (ns)
======================================  ========  ========  ===========  ===========
routed, extracted                         -1.43    -62.39     -0.14        -0.14
eco round 1, extracted                    -0.85    -55.17     -0.04         0.00
eco round 2, extracted (written)          -0.63    -48.66      0.00         0.00
pass-14, eco round 2                      -0.43     -2.02      0.00         0.00
======================================  ========  ========  ===========  ===========

The routed database's worst path ran from the tile cache's ``touch_select`` to bank 0's
``A_WEN``: an ``a21oi_2`` drove 0.38 pF with a 2.45 ns edge (1.77 ns), and a 0.91 ns hold cell
from the tree stage sat on the same path. After round 2 every failing endpoint is a bank's read
data (``A_DOUT`` to ``rdata``, 135 endpoints, bank 6 worst), where the bank's clock stands behind
two or three delay cells that the tree stage gave it for its inputs. A copy of this routed
database went through the eco rounds with ``flow/sram_balance.tcl`` (``runs/trials-15.rst``):
-0.61 ns and TNS -20.50 after round 2. Round 2 ended with one antenna net, and no route
violation.

Sign-off
--------

``signoff run signoff/fbd_chip.toml --release -j 4`` in the release clone (signoff 1.6d; about
105 minutes, beside the killed run for its first minutes). Verdict: **SIGNOFF FAIL**, not signed
off. 22 checks passed, lock, design, size, bench, structure, equiv, crossings, coverage,
placement, corners, power, grid, IR, exceptions, sdc, rtl, DRC, LVS (28 of 28), routing, macros,
gatesim and mutants among them. Failed: antenna, parasitics, slack, clocks, electrical,
constrained (the ``sdram_clk`` 'tool:' rows), goals (palette) and record, which holds the run to
pass-14's recorded figures (setup -0.630 against -0.430 ns, hold -1.142 against -3.397 ns,
excepted endpoints 101,106 against 101,022). Antenna and parasitics have no pending row from
before this run, so a plain run fails on them too.

.. code-block:: text

   FAIL  antenna      net40321 on Metal4 at _166604_/A2 (ratio 222.82, at most 200.00)
   FAIL  parasitics   1 of 110891 loaded nets have no or partial parasitics (unrouted or open?): net40715
   fail setup/func/slow_1p08V_125C: -0.63038 ns, g_bank[6] A_DOUT[38] to rdata[38]; 135 of 40905 endpoints miss, by 48.66 ns in all
   fail hold/shift/slow_1p08V_125C: -1.1417 ns, scan_lockup_7_8/Q to read_data[14]/SCD; 1 of 20176 endpoints
   fail hold/capture/fast_1p32V_m40C: -0.059916 ns, phase[0]/Q to g_bank[1] u_cg_free/GATE; 3 of 39631 endpoints
   fail port_skew/shift/slow_1p08V_125C/clk_shift0: 1.7028 ns (at most 1.2), mem_bridge wdata_word[1]
   SIGNOFF FAIL fbd_chip (not signed off): 22 passed; failed: antenna, parasitics, slack, clocks,
     electrical, constrained, goals, record; not applicable: frozen, rebuilt, levels, faults

==================================  ================================================================
Check                                release 1.0 (pass-14 in brackets)
==================================  ================================================================
functional setup, slow corner        -0.630 ns, 135 endpoints, TNS -48.66 (-0.430 ns, 13, -2.02);
                                     met at the typical (+0.247 ns) and fast (+0.156 ns) corners
DQ outputs                           setup and hold met at every corner (hold -0.027 ns slow)
functional hold                      met at every corner, +0.010 ns fast
shift hold                           -1.142 ns at the slow corner, read_data[14]/SCD (met)
capture hold                         -0.060 ns fast, -0.002 ns typical, 3 clock-gate enables
                                     (-3.40 ns at read_data's 16 pins)
antenna                              1 net (0)
parasitics                           1 net partial (pass)
clocks                               clock-pin slew passes, worst 125 ps (5 pins over 150 ps);
                                     shift port skew 1.70 ns, clk_shift0 wdata_word[1] (1.91 ns)
electrical                           197 / 98 / 18 slew pins slow / typical / fast (154 slow); 63
                                     capacitance pins, worst bank 1's A_DOUT[57] 270 fF (49, 320 fF)
IR drop, functional                  0.50% VDD, 0.59% VSS at 529.0 mW, 395.5 mW in the pads
IR drop, shift (shift-power run)     0.30%, 165.7 mW, 92.2 mW in the pads
DRC, LVS, routing, gatesim, mutants  pass; mutants 93.3% and 80%, six survivors
utilisation (own check)              55.74% (55.65%), MISS on its pending row
hold share (own check)               1.84% (1.75%)
==================================  ================================================================

The project's checks in ``make signoff`` all ran: floorplan (every item but utilisation), hold
share, scan shift (19,634 bits, no error), scan capture (no error with forced or functional
enables), scan enable (16 of 16) and four-state reset (0 of 2,200 samples unknown). The
shift-power run passed power and IR.

Sign-off run and hand-off
-------------------------

``make signoff-run NUM_CORES=8 SIGNOFF_FLAGS=--record``, run again alone (71 minutes), gave the
same items as the release run with the pending rows of 470dfc0 applied: **SIGNOFF FAIL**, 22
passed; failed antenna and parasitics; open slack, clocks, electrical, constrained and goals.
It wrote the 20 figures of ``runs/signoff.csv``, committed with this record.

``make handoff`` then stopped at the first Liberty model:

.. code-block:: text

   Error: timing_model.tcl, 64 timing_model: 110891 routed nets, 1 drivers without parasitics (fanout40716/X)

This is the net that sign-off's parasitics check names (net40715). Built before the stop, in
``build/handoff``: ``fbd_chip.gds`` (317.6 MB, seal ring and fill checked), ``fbd_chip.lef``
(13 kB), ``fbd_chip.v`` (18.9 MB), ``fbd_chip_pg.v`` (22.3 MB), the slow corner's SPEF and the
three modes' SDC. Not built: the Liberty models, the typical and fast SPEF copies and the
reports. ``doc/pinout.rst`` was not regenerated, since the pads did not move.
