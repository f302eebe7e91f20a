Eco experiment 1: repairs on global-route parasitics
====================================================

The eco stage of pass-9 (e2ce5cb) times its repairs on the route stage's SPEF. The nets that the
repairs create are not in it, and the session has no estimate for them (EST-0027 in its log), so
each new net counts as no wire. On pass-9 its hold repair put a delay cell on a net of 0.13 pF
with three loads, which took 1.38 ns of the worst setup path at sign-off (-2.04 ns).

This run repeated pass-9's eco stage on a copy of pass-9's routed database (``6_final.odb``, its
SPEF and its route's DRC report) on 6 threads, with a copy of ``flow/eco.tcl`` that calls
``estimate_parasitics -global_routing`` after the first antenna repair, so that every repair
reads the global router's estimate for every net, new ones included. The first try called it
before the antenna repair and stopped at the design repair with EST-0104 (inconsistent
parasitics state). ``flow/eco.tcl`` now holds the same two commands behind
``ECO_PARASITICS = global_route``; the default, ``extracted``, is pass-9's stage unchanged. The
result was extracted by the flow's final report (``do-6_report``) and timed with
``flow/report_timing.tcl``, one corner a session, as ``make timing-eco`` does. The same timing
of pass-9's own eco variant equals its sign-off figures (-2.04 ns, TNS -81.4; shift hold -0.04
ns), so the two columns below compare like with like. The sign-off command was not run on this
variant.

Run
---

On global-route parasitics the routed database read -2.25 ns before the repairs, where the
extracted SPEF read -3.59 ns: the estimate is the more optimistic of the two here. The design
repair inserted 350 buffers in 292 nets, the hold repair only 9 cells and stopped short of its
margin (RSZ-0064), and the setup sizing removed 67 buffers and sized 266 cells up, ending at
-0.43 ns in its own estimate. The routes of the changed nets took 28 and 15 minutes, and the
antenna round after the first one left no violation.

========================================  ======================  ======================
Extracted, stage timing                   pass-9 eco stage        global-route parasitics
========================================  ======================  ======================
setup, slow corner                        -2.04 (TNS -81.4)       -1.09 (TNS -115.6)
hold, fast corner                         met                     -0.15 (TNS -0.43)
shift setup, slow corner                  met                     met
shift hold, fast corner                   -0.04                   met
antenna pin violations after the stage    1                       0
========================================  ======================  ======================

The worst setup path moves from the tile cache's ``touch_select`` (-2.04 ns) to the write-back
drain into bank 0's address (-1.09 ns), and the copy aligner's paths come second (-0.98 ns on
136 endpoints). The hold miss is the tag store's address from the fill unit. The unit tables of
both are in ``eco-1/units.txt``.

Decision
--------

The worst slack improves by 0.95 ns, but the total grows by 34 ns and hold no longer meets, so
the default stays on the route stage's SPEF. The next step is to combine the two: design repair
and setup sizing on global-route parasitics, then a second round on the extracted result (hold
and sizing only), before the last route.
