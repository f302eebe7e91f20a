Full pass 13
============

Pass-13 is one build folder, empty at the start, in a clean worktree: ``make eco`` at 593fdde,
stopped during the tree stage and started again at 3a8de08 (the commit that adds
``flow/gate_balance.tcl`` and the output repair of ``flow/read_return.tcl``), which rebuilt the
tree stage and everything after it; then ``make -j2 signoff SIGNOFF_FLAGS=--record`` at f431884.
The commits between 3a8de08 and f431884 change the Makefile's sign-off line, the sign-off
configuration and the run table only; every flow stage kept its content stamp and nothing was
rebuilt. Synthesis, floorplan and placement were built by make at 593fdde from the same inputs
that pass-12b's had: ``3_place.odb`` is byte for byte pass-12b's (md5 6fb07de9...), so the tree
trials of ``runs/cts-2.rst``, made on pass-12b's placed database, are on this pass's placement.

The changes since pass-12b, each from a cause seen on pass-12b:

- The tree is built at 250 um between tree buffers (was 100), and clock gates whose registers'
  inputs fail setup while their launched paths have slack get ``sg13g2_buf_2`` in front of CLK
  (``flow/gate_balance.tcl``); ``runs/cts-2.rst``.
- The slow-corner session of the read return repairs the output paths of the forwarded-clock
  interfaces, which no other repair sees.
- Capture hold is repaired after the tree across the functional domains' trees
  (``flow/capture_hold.tcl``), one corner a session.
- The eco rounds refresh the placer's grid before the fillers go in (the NW.b gap of pass-12b),
  and two rounds run (pass-12b: one).
- The scan-enable check finds the phase AND through buffers; the hold-share check counts the
  flow's own hold cells too.

Stage times on 8 threads: tree 4.1 min, global route 3.5, detailed route 26.3, final report 7.7, eco rounds 27 and 29 min with 2 min of timing each, then
the eco report and GDS; the sign-off command 68 min beside the project's own checks.

Stage timing
------------

``flow/report_timing.tcl``, functional constraints, one corner a session. The tree figures are
cts-2's run on the same placed database at 4 threads (the pass's tree log gives the same 661 hold
cells and 16 moved gates); the global-route figures were read at 4 threads on this pass's
``5_1_grt.odb``; the routed and eco figures are the eco stage's own timing of each database.

======================================  ========  ========  ===========  ===========
Stage                                    setup     setup     hold, fast   shift hold,
                                         WNS (ns)  TNS (ns)  WNS (ns)     fast (ns)
======================================  ========  ========  ===========  ===========
after the tree (placement RC)             -0.39     -3.46     -0.09        --
global route (global-route RC)            -1.44    -10.14     -0.18        --
routed, extracted                         -1.23     -6.01     -0.23        -0.09
eco round 1, extracted                    -0.75     -7.83      0.00         0.00
eco round 2, extracted (written)          -0.46     -3.12      0.00         0.00
pass-12b, after its eco round             -2.32   -183.0      -0.01        met
======================================  ========  ========  ===========  ===========

Global route: no overflow, 12.36 m of wire (pass-12b: 12.54 m). Detailed route: 0 violations
after 26 minutes. The tree's hold repair inserted 661 cells (pass-12b: 1,840), and
``flow/gate_balance.tcl`` moved 16 of the 20 gates above failing inputs. The output repair took
the worst output from -0.84 to -0.39 ns at placement. Capture hold: 26 data pins missed at the
slow corner and 19 at the fast corner after that; none after either session.

The routed database failed setup at 23 endpoints: bank 1's ``A_MEN`` at -1.23 ns behind an
``a21oi_2`` that drove 0.40 pF with a 2.55 ns edge (global route showed the same), the DQ outputs
at -0.29 ns, and two paths within 0.04 ns. The first eco round's design repair took that driver's
edge out (614 slew and 110 capacitance misses before it, 350 and 110 after), and the second round
worked on its extraction. After round 2, 20 endpoints fail: bank 0's address from the lookup at
-0.46 ns (5 endpoints; a path across the die through four long-wire buffers), the DQ outputs at
-0.26 ns (12), and three within 0.08 ns. Neither round put a hold cell on a path within 0.3 ns of
a setup miss. The rounds left 4 and then 2 antenna nets, no route violation, and no filler over a
diode.

DQ output setup stays short for a reason that no repair here reaches: the DQ data registers
launch on the falling edge of clk_mem, and the clk_mem input pad passes a falling edge in 1.00 ns
at the slow corner against 0.16 ns for a rising one; their branch of the launch tree also ends
about 0.6 ns deeper than the leaf that feeds sdram_clk's delay line.

Sign-off
--------

``make -j2 signoff SIGNOFF_FLAGS=--record`` at f431884 (signoff 1.6d, 8 threads; the sign-off
run beside the shift-power run and then the project's checks). Verdict: **SIGNOFF FAIL**, 22
checks passed, LVS (28 of 28) among them; failed: drc, only because the pending row
``fbd_chip:drc`` of pass-12b's NW.b marker stood over a DRC that is now clean ("nothing fails
under the pending row fbd_chip:drc: remove the row"; the row is removed after the run); open on
pending rows: antenna, slack, clocks, constrained (the ``sdram_clk`` 'tool:' rows) and goals
(palette); electrical stopped on a configuration entry added for this run, see below; record
N/A (the run wrote its 20 figures to ``runs/signoff.csv``, committed with this record).

==================================  ================================================================
Check                                pass-13 (pass-12b in brackets)
==================================  ================================================================
functional setup, slow corner        -0.455 ns, 8 of 40,904 endpoints, TNS -1.17 (-2.32 ns, 302,
                                     -174.2); lookup ``access_write`` to bank 0's ``A_ADDR[0]``
DQ output setup                      -0.256 / -0.266 / -0.252 ns slow / typical / fast, 12, 25 and
                                     32 of 57 outputs (-0.73 / -0.54 / -0.39)
functional hold                      met: +0.114 / +0.081 / +0.032 ns (fast: -0.006)
shift setup and hold                 met: setup +2.91 ns, hold +0.057 ns at the fast corner
capture setup and hold               met: hold +0.263 / +0.114 / +0.034 ns (-1.64 / -1.09 / -0.79)
clocks                               clk_mem port skew 1.57 / 1.13 / 0.88 ns (2.23 / 1.58 / 1.18);
                                     shift port skew 3.57 ns (4.99), clk_shift2 read_data[10];
                                     71 clock pins over 150 ps, worst 668 ps (64, 586)
antenna                              2 nets, Metal2 ratios 322.99 and 349.44 at scan-data pins (2)
DRC                                  0 markers (1 NW.b); 1,307 Pad.fR markers where the bond pads
                                     meet their I/O cells, inside black boxes and not counted
LVS, routing, gatesim, mutants       pass; 0 router violations; 28 of 30 mutants caught
crossings                            19 of 19 items (pass-12b failed on capture's inputs)
IR drop, functional workload         0.46% VDD, 0.56% VSS at 521.6 mW (395.4 in the pads)
IR drop, shift workload              0.27% VDD, 0.31% VSS at 164.1 mW (92.2 in the pads)
utilisation                          55.41% (56.51%)
==================================  ================================================================

The project's checks on the same database, all run by ``make signoff``: floorplan (every item
but utilisation, which stays on its pending row), hold share 1.91% (3,048 cells, of which the
flow's own steps' delay cells count too), scan shift through 16 chains (19,634 bits, 0 errors),
scan capture (19,502 bits, every group clock once, 0 errors, forced and functional enables),
four-state reset, and the scan-enable check (16 of 16 items; pass-12b: 11).

The electrical check stopped with "[[timing.macro_pin]] IO_BOND_u_pad_host_ready/pad matches no
macro or pad pin": an entry added for this run listed the bond pads of the board-facing pads,
whose pins carried the worst slew of pass-12b; the check takes only macro and pad pins, so the
entry came out again (471794b), and electrical was run once more on its own on the same build.

Electrical, run again on its own (``signoff run signoff/fbd_chip.toml -j 8 --only electrical`` at
471794b on the same build, SIGNOFF PARTIAL, electrical open):

- slew: 120 pins over 1 ns at the slow corner (pass-12b: 233), 62 of them the bond pads of the
  board-facing pads (worst ``IO_BOND_g_sdram_dq[12].u_pad/pad``, 2.60 ns); 68 at the typical
  corner, 1 at the fast corner;
- capacitance: 48 pins at the slow corner (55), the banks' read data, worst bank 7's
  ``A_DOUT[49]`` at 92.9 fF against 64 fF;
- fanout, new on this pass: 27 root buffers of gated subtrees (``clkbuf_0_*``) drive up to 32
  sinks against the Liberty limit of 8. At 250 um between tree buffers the builder drives a small
  subtree from its root buffer alone; the range that the tool notes give for the root distance on
  this kit is 50 to 200 um, and the trials of ``runs/cts-2.rst`` did not read fanout. Five buffers
  of the eco rounds (``fanout41005`` to ``fanout41022``) drive 10 to 20 loads.

A third eco round, run by hand after the pass on a copy of the written database (``eco_round2``,
6 threads, the eco round script of 471794b, timed with the stage timing script): setup -0.50 ns
(TNS -3.21) against round 2's -0.46 ns, hold met, 0 antenna nets, 0 route violations. The rounds'
sizing has stopped gaining on bank 0's address path, which the eco loop would have ended on
(round 2 kept); that path needs another kind of fix (buffering on the routed nets, or the
lookup's address logic placed nearer the bank column), not more rounds.
