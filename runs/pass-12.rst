Full pass 12
============

Pass-12b is ``make final NUM_CORES=8`` at b2cdd57 in a clean worktree and an empty build, then
``ECO_ROUNDS=1 make eco NUM_CORES=8`` at e9da5b7 (the commits between change only the eco round
script, the capture constraints, tests and records; every stage before the eco stage kept its
content stamp), then the sign-off steps of ``make signoff`` at e9da5b7, run side by side as given
below. Pass-12 (f21762e) was stopped after its placement repair, when its worst path turned out
to be a rebuffer chain (``runs/place-6.rst``), and pass-11 (51cacf6) served to find the faults
of the eco rounds on a routed database.

Stage times on 8 threads: synthesis 1.4 min, global placement 2.9, design repair and the second
placement 2.2, timing repair 25, tree 6.7, global route 3.0, detailed route 29.9, final report
7.9, eco round 31 with its timing, then its report and GDS.

Placement and tree
------------------

The second placement after design repair (``flow/after_resize.tcl``) left the bank channels' pin
bands 30 to 34% full, and the tree step's legalisation found room for every cell without the
600 um fallback (pass-10 and pass-11: DPL-0036). The read return step ran its slow-corner branch
for the first time since d6ac9c1 (``read_return: slow corner``), with the capture gate fed by a
buffer and delay cells on the return clock.

======================================  ==============  ==============
Stage timing, functional, slow corner   WNS (ns)        TNS (ns)
======================================  ==============  ==============
after placement repair (placement RC)   -0.07           -0.20
after the tree (placement RC)           -1.74           -104.5
routed, extracted                       -1.69           -105.1
after eco round 1, extracted            -2.32           -183.0
======================================  ==============  ==============

Global route: no overflow, 12.54 m of wire. Detailed route: 8 spacing violations at bank pin
edges, all cleared by the eco round's reroute (0 route violations). Fast-corner hold went from
-0.14 ns (routed) to -0.01 ns after the eco round; shift setup and hold met at both corners in
the stage timing.

Eco round
---------

The round put 845 diodes in for the route's antennas, repaired design, hold and setup, routed
1,554 changed nets again, and left 2 antenna nets and no route violation. Its placement check
first stopped on two fillers over diodes (DPL-0033, fixed in e9da5b7, and the round was run
again). It made setup worse: the worst path is again ``touch_select`` to bank 0's
``read_pending``, through the base flow's hold cell on ``touch_select`` (0.70 ns) and a new
dlygate4sd3 of the round on the same stem (1.11 ns), which the round's own check listed
(``hold cell hold42927 on a path with -0.887 ns of setup slack``). Both sit on a net whose loads
include setup-critical and hold-critical endpoints, so a hold repair on the stem costs setup on
every branch. Only one round was run, for the time that was left.

Sign-off
--------

``make signoff-run`` (signoff 1.6d, 8 threads) on the eco variant at e9da5b7, with the project's
own checks (``make -k check-final-floorplan check-hold-share check-final-scan check-reset
check-scan-enable check-final-capture``) started beside it two minutes later, and
``make signoff-shift-power`` after it. Verdict: SIGNOFF FAIL (failed: crossings, drc, constrained and record; open on pending rows: antenna, slack, clocks, electrical and goals; 21 checks passed, LVS among them).

==============  ===========================================================================
Check           Result
==============  ===========================================================================
passed          lock, design, size, bench, structure, equiv, coverage, placement,
                parasitics, corners, power, gatesim, grid, exceptions, sdc, ir, macros, rtl,
                mutants, routing, lvs (28 of 28)
slack           functional setup -2.32 ns (slow, 302 endpoints, TNS -174.2); DQ output setup
                -0.73 / -0.54 / -0.39 ns; functional hold -0.006 ns (fast, 1 endpoint);
                capture hold -1.64 / -1.09 / -0.79 ns (26 synchroniser inputs); shift met
clocks          audit session ran through; clk_mem port skew 2.23 ns (slow); shift port skew
                up to 4.99 ns; 64 clock pins over 150 ps at typical (worst 586 ps)
electrical      233 slew and 55 capacitance pins at the slow corner
antenna         2 nets (228.31 on Metal3, 296.33 on Metal2)
drc             1 NW.b marker at (1930.08, 2164.73), the gap of a filler that the eco round
                took out because it lay over a diode
crossings       failed: capture's primary inputs without an entry, and a stale
                ``scan_lockup_*`` target (mended after the run in 6baa10d; ``--only crossings`` on the same build at
                136b9e1: 19 of 19 items pass)
constrained     failed on the pending row for the chain heads' crossing bound, which has
                nothing under it any more, and on the sdram_clk 'tool:' rows
==============  ===========================================================================

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -2.3233 ns (at least 0), u_core.u_tile_cache.touch_select$_DFF_PN0_/Q
        to u_core.u_tile_cache.u_banks.g_bank[0].u_bank.read_pending$_DFF_P_/D; 302 of 40904 endpoints miss
   fail port_skew/func/slow_1p08V_125C/clk_mem: 2.2275 ns (at most 0.5), u_core.u_sdram_phy.sdram_dq_out[15]$_DFF_N_/CLK
        at 5.636, mean 3.408; 50 of 50 port registers over
   fail slew/func/typ_1p20V_25C: 586.43 ps (at most 150), u_core.u_tile_cache.bank_beat[513]$_DFF_P_/CLK; 64 of 19845 pins over
   PASS  ir           2 of 2 items passed (VDD 0.50%, VSS 0.60%, 134 mW)

Shift-power variant (``--only power,ir``): power and IR pass, 0.29% on VDD and 0.34% on VSS,
77.9 mW in the core and 170.1 mW with the pads.

Own checks on the eco variant: floorplan passes every item but utilisation (56.51%, a MISS
against 53% +- 1), hold share 2.86%, scan shift 19,634 bits with 0 errors, scan capture 19,502
bits with 0 data, clock or sequence errors (298 s), four-state reset passes, and the scan-enable
check fails 5 of 16 items (``signoff/pending``, row check_scan_enable).

The stand-in that ``scripts/clock_audit.tcl`` would have given, had the audit session stopped,
was run at the typical corner on the same database and matched the sign-off's slew figure (64
pins, 586 ps); it is not committed, since the sign-off's own audit ran.

The record check failed because ``runs/signoff.csv`` still holds pass-9's figures (setup -2.04
ns, 2,410,723 um2 of cells, 191.8 mW) and lacks five new figures; no ``--record`` run was made.
The power check gives 529.8 mW at the typical corner on the workload, 395.4 mW of it in the
pads driving the 8 pF board loads and 79.9 mW in the clock network; the IR session's core
total is 134 mW.

The pending rows were written again from this run after it ended (``signoff/pending``); the run
itself read the rows of e9da5b7, so its verdict counts the stale ones.
