Full pass 9
===========

Pass-9 is one ``make signoff NUM_CORES=8`` at e2ce5cb in a clean checkout and an empty build,
run once from start to end without a stop or a restart. It took 2 hours 42 minutes: about 52
minutes from synthesis to the routed database, 43 for the eco stage, 9 for its extraction and
GDS, 42 for the whole sign-off run, 8 for the shift-power variant and 9 for the project's own
checks. The sign-off command read the ``signoff/pending`` of e2ce5cb. The target ended with
make's error on the sign-off command's verdict alone, as on pass-8.

A second sign-off run with ``--record`` (folder ``build/signoff/record``) followed on the same
build, in the checkout of c4f4a56, which differs from e2ce5cb only in ``flow/shift_hold.tcl`` (a
tree-stage file that this build did not run), ``signoff/pending`` and the records.

What changed
------------

- The rows stop at each macro's 20 um side halo (4a1d6b1), the fix for pass-7's and pass-8's
  M1.b and NW.b1 markers at the banks' sides.
- The eco stage keeps buf_1, buf_2 and the delay cells out of its design repair, makes any such
  buffer of that repair a buf_4, and repairs hold once more after its setup sizing (e2ce5cb). On
  pass-8 the repair had taken delay cells for fanout buffers, which the setup sizing then made
  buf_1.
- The 'tool:' rows of sdc, constrained and exceptions were back in ``signoff/pending`` (677fc25).

Tree and route
--------------

After the tree the stage timing (``pass-9/cts_units.txt``, placement parasitics) reads -0.32 ns
at the slow corner (TNS -26.0) on the banks' read data, with functional and shift hold met at the
fast corner. The global route ended without overflow (12.53 m of wire,
``pass-9/grt_congestion.txt``), and the detailed route clean after eight rounds in 29 minutes
(``pass-9/route_rounds.txt``).

On the routed database before the eco stage (``pass-9/final_units.txt``, extracted parasitics)
the slow corner reads -3.59 ns (TNS -247.6). The worst path runs from the tile cache's
``touch_select`` to bank 1's data input through fanout buffers of the placement's design repair
that are buf_1 and buf_2 on 0.29 to 0.40 pF (1.1 to 1.9 ns each) and an o21ai_1 on 0.24 pF
(2.78 ns): placement timed these nets short, and the tree stage's -0.32 ns became -3.59 ns once
they were routed.

Eco stage
---------

The design repair put no buf_1, buf_2 or delay cell in (0 made buf_4). The setup sizing started
from -2.07 ns on 613 endpoints and ended at -0.37 ns (TNS -43.0) in the session's own estimate,
and the second hold repair found nothing to do. The routes of the changed nets took 23, 13 and 5
minutes, the last two after rounds of antenna diodes, which took the first route's 100 antenna pin
violations to 7 and then 1.

Sign-off run
------------

The whole run ended after 42 minutes with **SIGNOFF FAIL** (``pass-9/signoff_eco.txt``): 20
checks passed, drc failed only because its pending row found nothing to hold (the DRC is clean),
and antenna, slack, clocks, electrical, sdc, constrained, exceptions, goals and record were open.
Lock, design, size, bench, structure, crossings, equiv, coverage, placement, grid, parasitics,
corners, gatesim, macros, power, IR, mutants, rtl, routing and LVS (28 of 28 items) passed.

===============================  ==========================  ==========================
Check                            pass-8 (eco variant)        pass-9 (eco variant)
===============================  ==========================  ==========================
DRC                              617 M1.b, 6 NW.b1           clean
antenna                          3 clock nets                1 net (ratio 220.49)
slew, slow corner                725 pins over               458 pins over
capacitance, slow corner         161 pins over               138 pins over
setup, slow corner               -3.25 ns (TNS -498.5)       -2.04 ns (TNS -81.0)
hold, func, fast corner          -0.16 ns                    +0.016 ns
DQ output setup, slow corner     -0.08 ns                    -0.16 ns
shift hold                       -0.09 ns (slow)             -0.044 ns (fast), met at slow
audit session                    signal 11 in CheckCrpr      signal 11 in CheckCrpr
===============================  ==========================  ==========================

The worst setup path runs from ``touch_select`` to bank 1's ``read_pending`` through a base-flow
hold cell on ``touch_select`` itself (0.78 ns) and a hold cell that the eco stage put on a net of
0.13 pF with three loads (1.38 ns). The eco session times the nets that its repairs create with no
wire (EST-0027: it holds the route stage's SPEF and no estimate), so that hold cell looked cheap
to it; 392 endpoints miss. The DQ outputs miss setup on the output enables' turn-on arc at every
corner (11, 19 and 26 of 57). The one shift hold miss is chain 9's first flop, fed from
``sdram_dq[9]``, at the fast corner; the head latches, which the shift-hold step treats with its
own loop, met. The slew misses at the slow corner are led by the DQ bond pads, which carry the
board's 10 pF (2.58 ns); at the typical corner the worst is the select pin of the ``clk_mem``
root mux's clone (1.63 ns). The audit session crashed with signal 11 in
``sta::CheckCrpr::findCrpr`` as on pass-3, pass-4 and pass-8.

Power 191.8 mW; static IR drop 0.44% on VDD and 0.52% on VSS for the functional workload. The
shift-power variant read 171.6 mW and 0.28% on VDD and 0.31% on VSS. Utilisation is 52.82% and
the cell area 2,410,723 um2; 72,209 logic cells.

Own checks
----------

``make signoff``'s own checks on the eco variant all passed (``pass-9/checks_eco.txt``):
floorplan (every item, utilisation 52.82%, chains of 1,210 and 1,211 flops), hold cells 3.48% of
the cell area, the scan shift through all 16 chains (19,511 bits, 0 data errors, 0 clock errors),
the four-state reset check (0 of 2,200 samples unknown) and the scan-enable check (19,369 scan
enables, 327 gate enables and 15 SRAM memory enables as required).

The layout picture (``pass-9/layout.png``) shows the rows stopping short of the banks' sides.

Record run
----------

The run with ``--record`` ended after 43 minutes with **SIGNOFF OPEN**
(``pass-9/signoff_record.txt``): 21 checks passed, DRC among them, everything that failed is on a
row of ``signoff/pending``, and record wrote its 15 figures to ``runs/signoff.csv`` (setup
-2.0396 ns, hold -0.0444 ns, 191.8 mW, the same as the first run's). Its first attempt was killed
by the out-of-memory killer after 21 minutes, when the command's own process held 16.4 GB beside
the eco experiment (``eco-1.rst``) and CI; it was started again alone.

Not checked
-----------

The antenna that remains was not traced in the layout. Why the eco stage's repairs see no wire on
new nets was read from its log (EST-0027), not from the tool's source.
