Full pass 14
============

Pass-14 is one clean clone of the repository and one build folder, empty at the start:
``make eco`` at 8da1d36 built synthesis to the routed database (``6_final.odb`` of the base
variant). Its eco stage first read -3.86 ns of functional setup on the routed database, at
read_data's 16 pins, from a fault of the tree stage's capture-hold step (below); the eco stage
was stopped in its first round, the clone moved to 46e68a0, which adds
``flow/capture_trim.tcl`` to the eco stage and changes nothing before it, and ``make eco``
rebuilt the eco stage alone (its content stamp changed, no other). Then ``make -j2 signoff
SIGNOFF_FLAGS=--record`` at a10c7ad (46e68a0 with the pending rows of e9a6825; branch
``pass-14``), which rebuilt nothing, and ``make handoff``. The fix of the capture-hold step
itself (120ce3e) came after and is not in this pass.

The changes since pass-13, each from a cause read on pass-13 (``runs/trials-14.rst``):

- The ``sdram_clk`` delay line has six cells (a69f922): pass-13's DQ pins missed setup by
  0.25 ns at every corner.
- ``flow/clock_nets.tcl`` after the tree: registers off long trunk nets, nets split to the
  fanout limit (8da1d36).
- ``flow/wire_drivers.tcl`` in every eco round: a ``buf_8`` beside small logic cells that drive
  long routed wires on failing paths (1a9ff36).
- No scan chain head on the read-data or launch gates (2c271d3).
- The 50 falling-edge SDRAM launch registers listed under ``[[timing.offset]]`` (704de66).
- ``make handoff`` writes a missing output item as such (7bdaa37).
- ``flow/capture_trim.tcl`` (46e68a0): the capture-hold cells that cost functional setup come
  out in the first eco round.

Stage times on 8 threads: tree 11.9 min (with the read return, shift and capture hold after it),
global route 2.8, detailed route 28.2, final report 7.9, eco rounds 26 and 20 min of repair and
route with 2 min of timing each, then the eco report and GDS.

Tree stage
----------

``flow/clock_nets.tcl`` moved 216 registers from trunk nets to leaves (4 left), gave 689 more
352 leaf buffers of their own and split 24 nets over fanout 8 with 54 buffers;
``flow/gate_balance.tcl`` moved 27 of the 32 gates above failing inputs; the tree's hold repair
inserted 864 cells (pass-13: 661). The read return put ten delay cells in front of read_data's
tree (pass-13: five), since the six-cell line brings the read capture clock back about 1.07 ns
later; the worst output setup after it was +0.42 ns at placement (pass-13: -0.39 ns). Global
route: no overflow, 12.33 m of wire (pass-13: 12.36 m). Detailed route: 0 violations.

The capture-hold step: at the slow corner 100 data pins missed capture hold and 16 still did
after it (read_data's, within their functional room); at the fast corner 47 missed and none
after it. That second session judged each pin's functional room at the fast corner, where a
delay cell takes 0.24 ns against about 0.65 ns at the slow corner, and put 8 more cells in front
of each of read_data's pins: the routed database read -3.86 ns of functional setup there
(captured -> read_data, TNS -59.5). ``flow/capture_trim.tcl`` listed 93 of those cells (the
nearest each pin, about 0.64 ns each at the slow corner), and round 1 took them out.

Stage timing
------------

``flow/report_timing.tcl`` (one corner a session), the eco stage's own timing of each database.

======================================  ========  ========  ===========  ===========
Stage                                    setup     setup     hold, fast   shift hold,
                                         WNS (ns)  TNS (ns)  WNS (ns)     fast (ns)
======================================  ========  ========  ===========  ===========
routed, extracted                         -3.86    -59.52     -0.09        -0.04
  (without read_data's 16 pins)           -0.59      --        --           --
eco round 1, extracted                    -0.43     -2.87     -0.03         0.00
eco round 2, extracted (written)          -0.43     -2.02      0.00         0.00
pass-13, eco round 2                      -0.46     -3.12      0.00         0.00
======================================  ========  ========  ===========  ===========

After round 2, 13 endpoints fail setup, 12 of them bank 4's read data: its ``A_CLK`` stands
behind the two SRAM clock delay cells that the tree stage's ``clock_balance.tcl`` gave the bank
for its inputs at placement, 0.74 ns after the clock of its read registers, and the access
(6.85 ns) and the wires to ``rdata`` (0.68 ns) then miss by 0.43 ns. The DQ outputs meet setup
(+0.57 ns at the slow corner; pass-13: -0.26 ns). The rounds added 10 and 13 buffers beside
drivers of long wires, left 2 and then 0 antenna nets, and no route violation.

Sign-off
--------

``make -j2 signoff SIGNOFF_FLAGS=--record`` at a10c7ad (signoff 1.6d, 8 threads; 74 minutes),
then ``make handoff`` (3 minutes, exit 0). Verdict: **SIGNOFF OPEN**, not signed off: 24 checks
passed, antenna, drc, LVS (28 of 28), crossings, IR, gatesim, mutants and routing among them;
open on pending rows: slack, clocks, electrical, constrained (the ``sdram_clk`` 'tool:' rows)
and goals (palette); record N/A (20 figures written to ``runs/signoff.csv``, committed with this
record).

==================================  ================================================================
Check                                pass-14 (pass-13 in brackets)
==================================  ================================================================
functional setup, slow corner        -0.430 ns, 13 of 40,905 endpoints, TNS -2.02 (-0.455 ns, 8,
                                     -1.17); bank 4's ``A_DOUT[17]`` to ``rdata[17]``
DQ output setup                      met at every corner (-0.256 / -0.266 / -0.252 ns)
output hold, slow corner             -0.027 ns at one pin, ``g_dq_oe[3].enable`` to ``sdram_dq[3]``
                                     (+1.31 ns): the six-cell line took more than estimated
capture hold                         -3.40 / -2.10 / -1.42 ns at read_data's 16 pins (met)
functional hold, shift, capture      functional hold met; shift setup and hold met; capture setup
setup                                met
antenna                              0 nets (2)
clocks                               5 clock pins over 150 ps, worst 176.6 ps (71, 668 ps);
                                     clk_mem port skew passes (1.57 ns); shift port skew 1.91 ns,
                                     clk_shift0 ``wdata_word[1]`` (3.57 ns, clk_shift2)
electrical                           154 slew pins at the slow corner (bond pads of board nets
                                     among them, worst 2.60 ns); 49 capacitance pins, worst bank
                                     1's ``A_DOUT[50]`` at 320.1 fF against 64 (92.9 fF); no fanout
                                     item (26)
DRC, LVS, routing, gatesim, mutants  pass
utilisation (own check)              55.65% (55.41%), MISS on its pending row
hold share (own check)               1.75% (1.91%)
==================================  ================================================================

The project's checks (floorplan, hold share, scan shift, scan capture, scan enable, four-state
reset) ran in ``make signoff``; every item passed but utilisation. Bank 1's read-data
capacitance grew fourfold against pass-13 and was not read further in this session.
