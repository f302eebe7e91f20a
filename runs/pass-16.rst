Pass-16
=======

Pass-16 is the first layout of the RTL repairs made since release 1.0: tiles outside the surface
dropped (998b411), the core soft reset held until the memory bridge has drained (701cddb), the
scanout start level for small frames (bcf9a91), the SDRAM controller's early PRECHARGE ALL after
every reset with no unreset command state (2f81a20), and the palette decoder's second tile buffer
(3eea459). The flow changes that reach a full pass for the first time are the output-hold cells
at the slow corner (36ba65c), sram_balance.tcl and up to four antenna passes a round in the eco
stage (e41c921, 73c0b48), the shift-hold step at both corners (464c6d0), the scan ports timed from
the clk_core pin in shift (64a8b0e) and the eco rounds' check for nets without
parasitics (7cb3d3d).

It was built in one clean clone (``/var/cache`` was empty, the machine having been replaced) at
3eea459 with an empty build folder, by ``make -j2 signoff NUM_CORES=8 SIGNOFF_FLAGS=--record``.
Later commits changed only the testbench, the test cases, the reset check, the sign-off
configuration's power workload, the documents and the pending rows, and were pulled into the
clone before its sign-off steps started: b6ca02f (the power windows and the reset check), 671cf5e
(the shift power window after 1,320 shifts) and 1693b27 (the pending rows). The layout is therefore that of
3eea459 and the sign-off that of 1693b27. A second build of the same flow on the RTL before the
palette change ran beside it up to eco round 1, to try the new tree-stage and eco-stage steps
early, and was then stopped.

Stage times on 8 threads, with the second build or CI beside it: synthesis 0.1 min, global
placement 1.9, resize 1.9, detailed placement 0.7, timing repair 10.6, tree 4.3 (then the read
return, shift hold and capture hold), global route 4.5, detailed route 38.8, final report 9.5,
eco rounds 51 and 30 min of repair and route with 3 and 2 min of timing. Synthesis to the eco
variant's GDS took 3 h 14 min.

Tree stage
----------

The read return needed six delay cells in front of read_data's tree (release 1.0: nine), for a
slow-corner transfer of +0.78 ns. Shift hold, now timed from the clk_core pin, read -2.20 ns at
the fast corner before its repair (105 hold buffers, and two or three delay cells in front of
each chain head) and +0.033 ns after. The slow-corner session that follows found +0.233 ns and
changed nothing. Capture hold: 45 data pins at the slow corner and 36 at the fast one, none left
missing. ``output_hold.tcl`` put six delay cells in the DQ output-enable paths (sdram_dq[3] hold
at the slow corner from +0.283 to +0.865 ns). Global route: no overflow, 12.81 m of wire.
Detailed route: 0 violations.

Eco stage
---------

``flow/report_timing.tcl`` (one corner a session), the eco stage's own timing of each database.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS, fast (ns)
     - Shift hold WNS, fast (ns)
   * - routed, extracted
     - -0.98
     - -4.36
     - -0.28
     - -0.13
   * - eco round 1, extracted
     - -0.91
     - -16.34
     - -0.03
     - 0.00
   * - eco round 2, extracted (written)
     - -0.52
     - -7.49
     - 0.00
     - 0.00
   * - release 1.0, eco round 2
     - -0.63
     - -48.66
     - 0.00
     - 0.00

After round 2, 47 of the 49 failing endpoints are a bank's read data (``A_DOUT`` to ``rdata``,
bank 2 worst at -0.52 ns) and two run from the lookup to a bank's ``read_pending``. Both rounds
ended with no antenna net (round 1 after four antenna passes: 84, 9, then fewer diodes), no route
violation and no routed net without parasitics.

Sign-off
--------

``make signoff`` ran the sign-off run (``--record``), its shift-power variant and the project's
checks, two at a time. The sign-off run ended with **SIGNOFF FAIL** after 66 minutes: 23 checks
passed, slack, electrical, constrained and goals were open on their rows, and two failed without
one (the lines are in ``pass-16/signoff.txt``)::

   OPEN  slack        59 of 60 items passed
           fail setup/func/slow_1p08V_125C: -0.51562 ns (at least 0), ...g_bank[2].u_bank.u_macro/A_DOUT[19]
           to ...g_bank[2].u_bank.rdata[19]$_DFF_P_/D; 49 of 42986 endpoints miss, by 7.487 ns in all
   FAIL  sdc          29 of 31 items passed
           fail input_delay/shift: sdram_dq[0], ... [-2.052, 7.948] ns against the pin edge at slow_1p08V_125C
           fail output_delay/shift: sdram_dq[0], ... [2.052, 12.05] ns against the pin edge at slow_1p08V_125C
   FAIL  clocks       27 of 28 items passed
           fail pending/*: nothing fails under the pending row fbd_chip:clocks: remove the row

Every hold item passes, shift at the slow corner and capture included. The clocks check passed
every item, port skew of the shift groups included, and failed only on the row left from release
1.0, which is now removed. The sdc failure is new with the virtual clocks of 64a8b0e: the early
run in CI passes them (31 of 31), since only the whole run judges what a port delay counts from,
and the whole run finds its pin edge about 2.05 ns after the virtual clocks' edges at the slow
corner. That arrival was not traced in this session; rows for both items are now in
``signoff/pending``, and no run has read the new rows.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.0
     - Pass-16
   * - setup, slow
     - -0.630 ns, 135 endpoints, TNS -48.66
     - -0.516 ns, 49 endpoints, TNS -7.49
   * - hold, every mode and corner
     - shift -1.14 ns slow, capture -0.06 ns
     - met
   * - antenna, parasitics
     - 1 net each
     - pass
   * - clocks
     - shift port skew 1.70 ns
     - every item passes
   * - electrical
     - 197 slew and 63 capacitance pins
     - 129 slew and 37 capacitance pins
   * - functional power, IR
     - 529.0 mW, 0.50% / 0.59%
     - 425.8 mW, 0.37% / 0.42% (``+test=power``)
   * - shift power, IR
     - 165.7 mW, 0.30% / 0.30%
     - 234.4 mW, 0.45% / 0.51% (window after 1,320 shifts)
   * - utilisation
     - 55.74%
     - 56.96%
   * - palette goal
     - 8.114
     - 7.999
   * - transform goal
     - 47.996
     - 48.105
   * - mutants
     - 93.3% and 80%
     - 93.3% and 80%

The functional power now comes from ``+test=power`` over one video line (212.2 to 234.4 us), in
which the SDRAM has a command in 94.0% of its cycles, and the shift power from 50 shifts after
1,320. The shift window draws 130.0 mW outside the pads against 73.5 mW before. The functional
window draws 89.8 mW outside the pads, less than the 133.5 mW of release 1.0's window (the long
transform burst of the workload at 8 lines a frame), although the SDRAM is busier. In the new
window the decode path is held back by the SDRAM (``host_ready`` low in 600 of 1,111 host_clk
cycles), so the engines idle for part of it. The window is the steady state of the update that
the requirements name, but it is not the highest core power that this chip has shown, and that
is listed as open. Both drops stay under a third of the 1.6% limit.

The project's checks: the floorplan check passed every item but utilisation (56.96%) and, in the
make run, chain_balance and chain_coverage, which read chains 3, 7 and 13 as empty because the
tracer stopped after 12 buffers while those heads sit behind 14, 13 and 13 (e284998 raised the
limit to 40; the fixed script on the same database reads 16 chains of 1,280 and 20,480 of 20,480
flops, and the selftest cases chain_cut, chain_tail_off and scan_shift fail as required). Scan
shift (20,608 bits, 0 errors), scan capture (0 errors with forced and functional enables), scan
enable (17 of 17), hold share (1.79%) and the four-state reset check (0 unknown in 700 samples in
reset and 2,788 after the release) passed.

The hand-off was built from the same database: the recipe of ``make handoff`` up to its reports
ran beside the sign-off run, and its reports step after it, because ``make handoff`` waits for
the sign-off reports. The Liberty models of all three corners were written, with parasitics on
every routed net. CI (``bash .ci/run``, a fresh clone at e48b220 with no HOME) passed in 16.8
minutes, with mutants at 93.3% and 80% and survivors 12, 14, 90, 101, 102 and 110.

Not run: a second sign-off run with the corrected pending rows, a ``--release`` run, and CI after
e48b220.
