Runs
====

One line a run of the flow that decided something. Slacks are at the slow corner
(1.08 V, 125 C) for setup and the fast corner (1.32 V, -40 C) for hold, in ns.
The record of each run is the ``.rst`` file of the same name.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - clk_core WNS
     - TNS
     - Hold WNS
     - GR overflow
     - DRC
     - Cell area (um2)
     - Record
   * - place-1
     - 9f65cf4 and working tree
     - placement with timing repair, no tree
     - -2.33
     - -2,746
     - 0.00
     - not routed
     - not run
     - 1,798,617
     - place-1.rst
   * - place-2
     - 659d8fe and working tree
     - detailed placement, timing repair stopped, no tree
     - -19.16 (3_5)
     - -20,038
     - -0.28
     - not routed
     - not run
     - 1,846,099
     - place-2.rst
   * - place-3
     - 83d9d62, repair at 4828f9b
     - placement with timing repair, no tree
     - -0.19
     - -0.48
     - 0.00
     - not routed
     - not run
     - 1,895,438
     - place-3.rst
   * - cts-1
     - placement at 351a66f, tree at a3ca5f6
     - clock trees, balancing, setup and hold repair
     - -1.09 (-3.17 at scan-data pins)
     - -211
     - -0.29
     - not routed
     - not run
     - 
     - cts-1.rst
   * - grt-1
     - a3ca5f6
     - global route, stopped by the stage's incremental route
     - 
     - 
     - 
     - 4,211 after 30 rounds
     - not run
     - 
     - grt-1.rst
   * - grt-2
     - 811af6a
     - global route with overflow allowed, stopped in antenna repair
     - 
     - 
     - 
     - 14,069 after 20 rounds
     - not run
     - 
     - grt-2.rst
   * - place-4
     - 70eb64c, 4be9852
     - placement with the write pipeline fenced, global route outside the flow
     - -4.77
     - -296
     - 0.00
     - 5,209 after 10 rounds, before the tree
     - not run
     - 
     - place-4.rst
   * - place-5
     - 3787bbb, made on 330e201 with the same change
     - placement with timing repair, global route outside the flow
     - -0.34 (repair's report)
     - -12.8
     - 
     - 5 after 10 rounds, before the tree
     - not run
     - 
     - place-5.rst
   * - pass-1
     - 79292bc
     - clock trees and global route of the place-5 floorplan; stopped in antenna repair, then in
       detailed routing to free its threads
     - -1.88 after the tree (-6.50 read return)
     - -478
     - -0.03
     - 46 after 30 rounds
     - not run
     - 2,383,643 after the tree
     - pass-1.rst
   * - pass-2
     - flow as of 486a982
     - core resized, read return balanced, shift hold repaired; global route, detailed route
       still running at the end of the session
     - -1.35 after the tree (-0.49 read return)
     - -124
     - -0.02
     - 0
     - 28,381 router violations after round 3 of 10
     - 2,400,576 after the global route
     - pass-2.rst
   * - pass-3
     - 39721a4 to the global route, f6206ac for the route
     - placement spread; detailed route clean; final database, SPEF, GDS; sign-off without DRC
       and LVS, before the eco stage
     - -6.59 at sign-off (-4.39 at the global route)
     - -1,876 at sign-off
     - -1.20 (slow) / -0.73 (fast) at sign-off
     - 45
     - 0 router violations; deck not run
     - 2,521,111 at the final database
     - pass-3.rst
   * - pass-4
     - 0fe628d to the final database, fbec9b7 for the GDS, 41aa67a and the next commit for the eco
       stage
     - bond pads on every pad; route stopped at ten rounds; GDS in 8 minutes; eco stage not
       finished; whole sign-off run on the base variant not finished
     - -6.36 at sign-off (-3.43 after the tree)
     - -1,923 at sign-off
     - -1.18 (slow) / -0.72 (fast) at sign-off
     - 71
     - 6 router markers; deck front end 0, back end only Pad.fR, wells 1 (NW.b1), density not
       finished
     - 2,521,111 at the final database
     - pass-4.rst
   * - trial-5a
     - 411c688 with the trial's registered-enable RTL of the tile cache and the palette decoder,
       of which only the palette decoder's is in this history (8abbfa9)
     - global route
     - -2.35 at the global route (-1.92 after the tree)
     - -490 at the global route
     - -0.48 at the global route
     - 0
     - not routed
     - not measured
     - pass-4.rst
   * - pass-5
     - 5a23783, RTL of 0d11597
     - first round of the detailed route; build lost
     - -3.64 after the tree
     - -268 after the tree
     - -0.03 (fast) after the tree
     - 206
     - not run
     - 
     - pass-5.rst
   * - pass-6
     - 6d80352
     - read-return and shift-hold steps after the tree; build lost
     - -0.79 after the tree
     - -10.9 after the tree
     - 
     - not routed
     - not run
     - 
     - pass-6.rst
   * - pass-7
     - 6b86ac8 (RTL of 6d80352)
     - routed clean, eco stage, sign-off run killed by the out-of-memory killer
     - -2.32 at sign-off (eco variant; -0.97 after the tree)
     - -724 at sign-off
     - -0.04 (fast), -1.83 DQ output hold (slow) at sign-off
     - 0
     - 0 router markers; deck front end 0, back end 618 M1.b, wells 6 NW.b1
     - 2,439,657
     - pass-7.rst
   * - pass-8
     - d4151b5, fill of 449369a
     - eco stage, GDS, sign-off run on the eco variant
     - -3.25 at sign-off (-2.84 before the eco stage, -0.61 after the tree)
     - -498.5 at sign-off
     - -0.16 (fast) / -0.05 (slow) at sign-off; SDRAM output hold met
     - 0
     - 0 router markers; sign-off 617 M1.b and 6 NW.b1, density clean
     - 2,456,371
     - pass-8.rst
   * - pass-9
     - e2ce5cb, one uninterrupted make signoff from an empty build
     - eco stage, GDS, sign-off run on the eco variant, own checks, record run
     - -2.04 at sign-off (-3.59 before the eco stage, -0.32 after the tree)
     - -81.0 at sign-off
     - met in func at every corner (+0.016 fast); shift -0.044 (fast), one endpoint
     - 0
     - 0 router markers; sign-off DRC clean
     - 2,410,723
     - pass-9.rst
   * - eco-1
     - pass-9's routed database, eco.tcl with global-route parasitics (now ECO_PARASITICS = global_route)
     - eco stage, extraction, stage timing; no sign-off run
     - -1.09 (stage timing, extracted)
     - -115.6
     - -0.15 (fast)
     - 
     - 0 router markers
     - 
     - eco-1.rst
   * - pass-12
     - b2cdd57 (flow), e9da5b7 (eco stage, sign-off)
     - eco variant, sign-off; pass-12b after pass-12 was stopped at placement
     - -2.32 (eco round 1, stage timing)
     - -183.0
     - -0.01
     - 0
     - 0 after the eco round
     - 2,684,242
     - pass-12.rst
   * - capture-1
     - 51cacf6 (databases), 59fd1ba (check)
     - capture simulation on pass-11's stitched and tree databases
     - 
     - 
     - 
     - 
     - 
     - 
     - capture-1.rst
   * - place-6
     - 51cacf6 (pass-11), f21762e (pass-12), b2cdd57 (pass-12b)
     - placement with timing repair, placed again after design repair
     - -0.07 (pass-12b)
     - -0.20
     - 
     - 
     - 
     - 
     - place-6.rst
   * - scan-1
     - between 4e8b3e5 and f401dd4
     - global placement, chains stitched, shift simulation
     - not timed
     - 
     - 
     - not routed
     - not run
     - 
     - scan-1.rst
   * - bench-1
     - e2bf849
     - RTL bench, all ten runs pass
     - 
     - 
     - 
     - 
     - 
     - 
     - bench-1.rst
   * - bench-2
     - 51cacf6 and working tree
     - RTL bench and mutants, bench measures the clk_core period it applies
     - 
     - 
     - 
     - 
     - 
     - 
     - bench-2.rst
   * - checks-1
     - 50e17d2 and the self-test of the next commit
     - the project's own checks on 23 broken copies of pass-7's inputs
     - 
     - 
     - 
     - 
     - 
     - 
     - checks-1.rst
   * - pass-10
     - d6ac9c1, then 9928a6b
     - tree step stopped with DPL-0036, then detailed routing when the session ended
     - 
     - 
     - 
     - 
     - not run
     - 
     - pass-10.rst
   * - cts-2
     - aac8c55 with CTS_ARGS, then 3a8de08 (on pass-12b's placed database)
     - clock tree: 250 and 400 um between tree buffers, clock gates moved, output repair
     - -0.39 (250 um, gates moved); -1.29 (250 um alone)
     - -3.46; -17.45
     - -0.09; 0.00
     - not routed
     - not run
     - 
     - cts-2.rst
   * - pass-13
     - 593fdde (to placement), 3a8de08 (tree to eco), f431884 (sign-off)
     - eco variant (two rounds), sign-off; one build folder from empty
     - -0.455 (sign-off); -0.46 (eco stage timing)
     - -1.17
     - +0.032 (sign-off, fast corner)
     - 0
     - 0
     - 2,602,926
     - pass-13.rst
   * - trials-14
     - 3a8de08 databases of pass-13; a69f922 to 8da1d36
     - tree stage again, one eco round again, clocks check, hand-off views
     - -0.25 (tree); -0.23 (eco round 3)
     - -1.50 (tree)
     - -0.08 (tree, before routing)
     - not routed
     - not run
     - --
     - trials-14.rst
   * - pass-14
     - 8da1d36 (synthesis to route), 46e68a0 (eco), a10c7ad (sign-off)
     - eco variant (two rounds), sign-off; one build folder from empty
     - -0.430 (sign-off); -0.43 (eco stage timing)
     - -2.02
     - -3.397 (sign-off, capture hold at read_data); functional hold met
     - 0
     - 0
     - 2,620,480
     - pass-14.rst
   * - bench-3
     - 2407bbc and working tree
     - RTL bench and mutants, a search for tests of the six survivors
     - 
     - 
     - 
     - 
     - 
     - 
     - bench-3.rst
   * - release-1.0 (pass-15)
     - 470dfc0
     - synthesis to eco variant and sign-off in one clean build folder; ``--release`` run
     - -0.630 (sign-off); -0.63 (eco stage timing)
     - -48.66
     - -1.142 (sign-off, shift hold at the slow corner); functional hold met
     - 0
     - 0
     - 2,627,015
     - release-1.0.rst
   * - trials-15
     - release 1.0's databases; 36ba65c, e41c921
     - output hold on the tree database; eco rounds with sram_balance.tcl
     - -0.61 (eco round 2)
     - -20.50
     - 0.00 (eco stage, fast)
     - not rerouted globally
     - 0
     - --
     - trials-15.rst
   * - pass-16
     - 3eea459 (layout), 1693b27 (sign-off)
     - synthesis to eco variant and sign-off in one clean build folder, after the RTL repairs
     - -0.516 (sign-off); -0.52 (eco stage timing)
     - -7.49
     - met in every mode at every corner (sign-off)
     - 0
     - 0
     - 2,717,436
     - pass-16.rst
   * - bench-4
     - 6b036cf
     - RTL bench and mutants, survivors 102 and 110 traced on this RTL
     - --
     - --
     - --
     - --
     - --
     - --
     - bench-4.rst
   * - pass-17
     - 6b036cf (layout, the flow of 3eea459), f4042f5 (sign-off)
     - pass-16 built again from committed files in one clean build folder, and sign-off with the corrected open-item rows
     - -0.516 (sign-off); -0.52 (eco stage timing)
     - -7.49
     - met in every mode at every corner (sign-off)
     - 0
     - 0
     - 2,717,436
     - pass-17.rst
   * - pass-18
     - 5aa1be8 (layout), 37fa752 (sign-off configuration and checks)
     - pass-17 with the supply pad straps drawn as TopMetal fingers, from an empty build folder; the kit's extra DRC rules run on 27 windows of the GDS
     - -0.516 (sign-off); -0.52 (eco stage timing)
     - -7.49
     - met in every mode at every corner (sign-off)
     - 0
     - 0 (sign-off); extra rules on windows: Pad.kR 13,248, Pad.d1R 180, metal1_pin_Offgrid 3,888, all in kit or platform cells
     - 2,717,436
     - pass-18.rst
