Design review
=============

The plan was reviewed before any design work against the requirements alone, by working concrete
cases through it, and every finding came with its failing case. A second review of the cache and
reset design followed. After pass-9, the first run of the whole flow without a stop, the plan
changed (a capture mode, no delay cells in front of clock gates, a rule for the DQ output
enables, an 8 pF board load, and the core and die sized from the final database), and those
changes were reviewed once more by reading, against the requirements. The tables keep each
finding, its fix and the run that covers it, and the last section keeps what the closure work
on pass-9 found. Bench runs are named as ``fbd_tb +test=NAME``, ``make model`` runs the two
Murphi models of the cache protocol described in `Cache protocol <cache_protocol.rst>`_, and
pass-10 is the next run of the whole flow.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - In shift the clock gates passed every test-clock edge. A register whose enable is 1 shifted
       at 100 MHz on all four phases, and one whose enable came from scanned data shifted at
       random, so the chains scrambled and the stagger was lost.
     - high
     - GATE takes ``enable & ~scan_en`` and SCE takes ``scan_en & phase[g]``. SRAM MEN is held low
       while ``scan_en`` is high.
     - ``make check-scan`` (shift simulation of the stitched netlist with every functional enable
       at 1: 17,649 bits through all 16 chains with 0 errors, one edge per flop every 40 ns in its
       own group's slot, on the placed database; the final netlist follows with routing),
       ``fbd_tb +test=shift``
   * - DR-2
     - Reset synchronisers and soft-reset bits sit in the chains, so random shift data asserted a
       domain reset and cleared the chain data behind it.
     - high
     - In test mode every domain reset comes from ``rst_n`` through a mux after the synchronisers.
       ``rst_n`` is held high in shift, and lockup latches have RESET_B tied high.
     - ``make check-scan`` (random data through every chain with ``rst_n`` high), ``fbd_tb
       +test=shift``
   * - DR-3
     - Misses to tiles (0,0) and (8,0), one set, in consecutive cycles. The second compared
       against tags read before the first allocated, picked the same way, and one tile was lost
       while the old dirty victim was written back twice. A copy whose source and destination
       share a set failed the same way on its own.
     - high
     - Stage 3 takes the allocations of the two lookups ahead through a bypass. Entries record set
       and way, the victim is chosen among ways with no entry, and a miss stalls while all four
       ways have one.
     - tag-pipeline model (``make model``), ``fbd_tb +test=same_set`` (a copy from (8,0) to (16,0)
       missing twice in set 0, misses to set 0 from the fill unit, palette decoder and fill unit in
       consecutive lookups, and copies whose source and destination share a set)
   * - DR-4
     - A copy hit its source S and read it over eight cycles, while a fill of S went to the idle
       fill unit, found no entry and wrote S first. The destination got the fill colour. Every
       window move and overlapping scroll does this.
     - high
     - Copy sources hold read entries until their last row is read. Writes stall on any entry,
       reads only on write, write-back and refill entries. The table grows to 12 entries, and
       overlapping copies run in memmove order.
     - both models (``make model``), ``fbd_tb +test=copy_offsets`` (two window moves with cached
       sources, and scrolls up, down, left, right and diagonally over a cached area),
       ``fbd_tb +test=order`` (a copy whose source the next fill overwrites)
   * - DR-5
     - A memory reset during a write-back cleared the memory side's read pointer while the core
       side's write pointer stood at P, so P old entries were replayed into the SDRAM, the
       write-back never retired and the parser hung until ``rst_n``. Core and pixel resets did the
       same to the other FIFOs.
     - high
     - A soft reset also resets the far side of each FIFO through that side's synchroniser, and
       both ports stay not ready until each side has seen the release. Cut transfers retire their
       entries, scanout restarts at a frame start, and the Interface chapter lists the tiles each
       reset loses.
     - ``fbd_tb +test=resets`` (each reset alone after traffic). A write-back cut by a memory
       reset cannot be driven from the pins, because the parser applies SOFT_RESET only once the
       cache is idle and ``rst_n`` resets every domain together. It needs a testbench of the tile
       cache and memory bridge, which does not exist yet.
   * - DR-6
     - Palette tile A, a reload of entry 5, then tile B. The reload was applied while A's last
       runs were still in ``palette_dec``, so A showed B's colour. An IRQ executed on arrival also
       ended each throughput burst when it was handed over, so the figures read near zero.
     - high
     - Palette loads travel with the stream through ``palette_dec``. Other CONFIG writes and IRQ
       wait until every earlier command's cache writes have landed.
     - ``fbd_tb +test=order`` (reload between two tiles, queued behind write-backs),
       ``fbd_tb +test=workload`` (figures against the burst tile counts)
   * - DR-7
     - At offset (3,2) a destination tile needed six half-tile reads and two writes, all eight bank
       cycles, so any write-back made it take 10. Five lookups and an LRU write on every hit needed
       ten tag cycles.
     - high
     - The aligner keeps the shared source column (three reads, two writes a tile). Dirty and LRU
       bits live in flops, so the tag SRAM is written only on allocation.
     - ``fbd_tb +test=workload`` (``copy_cycles_per_tile`` over offsets (3,2), (7,7), (1,4) and
       (5,6), every source hitting, each burst opening with a copy that queues 16 write-backs),
       ``fbd_tb +test=copy_offsets``, ``fbd_tb +test=evict`` (pixels of copies during
       write-backs)
   * - DR-8
     - At 16 lanes a tile with 24 coefficients still took 24 cycles of entropy decode, and an end
       code cost three more.
     - medium
     - Coefficient counts travel in the tile header. At 16 lanes the entropy stage decodes two
       pairs a cycle.
     - ``fbd_tb +test=workload`` (``transform_cycles_per_tile`` at the chosen ``XFORM_LANES``)
   * - DR-9
     - With the SDRAM lag built from clock tree and clock-to-output delay, the fast corner left
       0.14 to 0.43 ns at the pins against 0.85 ns needed, on all 36 outputs.
     - high
     - Outputs launch on the falling edge of ``clk_mem`` from registers at their pads, and
       ``sdram_clk`` goes through a 1.5 to 2 ns delay line. The lag of every interface is derived
       at both corners in the Specification. On pass-13 the DQ pins missed setup by 0.25 ns at
       every corner, from the input pad's slower falling edge and the launch registers' clock
       inverters, and the line has six cells (about 2.8 ns at the slow corner) since then (the
       Specification's correction to the SDRAM lag).
     - sign-off run (func mode at the slow and fast corners, output setup and hold on every SDRAM,
       video and host pin)
   * - DR-10
     - At 53% the core is 2,172 um, but the north row needed 2,197 um and the column with the tag
       store and 100 um channels was taller than the core. 100 um channels also had too few
       tracks for about 290 signals.
     - high
     - Channels of 115 to 130 um, the tag store at the south edge, the palette below the command
       queue, the scanout FIFO up the east side, and a 120 um street for the DQ registers. The
       column height is the lower bound on the core side.
     - placement run (global-route congestion), CI floorplan check

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SR-1
     - Writes of different engines to one tile were not kept in command order. A fill queued
       behind a busy transform engine could land first and then be overwritten by the older tile.
     - high
     - Lookups are granted in command order, through an order queue of engine numbers that the
       parser fills as it dispatches.
     - ``fbd_tb +test=order`` (one tile written by every engine in turn, palette tiles inside a
       fill of the whole cache), ``fbd_tb +test=same_set``
   * - SR-2
     - Tag valid bits were never cleared, so after a reset old tags hit and returned tiles that
       were never refilled.
     - high
     - The tags are written invalid after each core reset, and a refill cut by a memory reset
       invalidates its way.
     - ``fbd_tb +test=resets``, ``fbd_tb +test=same_set`` (a copy as the first command after
       ``rst_n``). A refill cut by a memory reset cannot be driven from the pins, because the parser
       applies SOFT_RESET only once the cache is idle. It needs a testbench of the tile cache,
       which does not exist yet.
   * - SR-3
     - A new tile could be written into its way before the dirty victim had been read out, and
       the write-back then carried the new tile's rows.
     - high
     - The new way takes no engine or refill data until its victim has been read out.
     - message model (``make model``), ``fbd_tb +test=evict`` (five whole tiles of one set behind
       16 queued write-backs, the fifth finding four dirty tiles), ``fbd_tb +test=same_set``
   * - SR-4
     - A partial write to a tile that missed wrote only its covered pixels into the new way, and
       the other pixels became whatever the way held before.
     - high
     - A write miss that does not cover the whole tile refills it before its beats are written.
     - ``fbd_tb +test=fill_partial`` (partial fills of uncached tiles, and of a tile right after
       its eviction), ``fbd_tb +test=evict`` (partial fills of evicted tiles during their
       write-backs)
   * - SR-5
     - Scan capture was never timed. With ``scan_en`` low in test mode every domain clocks on one
       edge that no mode constrains.
     - medium
     - A ``capture`` mode is added. In test mode each clock gate opens only in its own group's
       phase, the tester runs capture at 40 MHz, and capture has its own constraints (see DR-11,
       DR-14 and DR-15).
     - sign-off timing of the capture mode at every corner on pass-10, once its constraints are in
       the flow
   * - SR-6
     - A core reset during an SDRAM transfer left the memory side waiting for the rest of it, so
       every later transfer was shifted by the missing words.
     - high
     - Before it releases, the memory side ends any open bridge transfer (missing words written
       with ``sdram_dqm`` high, refill words discarded) and drops queued requests.
     - ``fbd_tb +test=resets`` (the core reset alone). An SDRAM transfer cut by a core reset cannot
       be driven from the pins, because the parser applies a core SOFT_RESET only once the cache
       is idle and the memory side has finished every bridge transfer. It needs a testbench of the
       memory bridge, which does not exist yet.

Review of the changes after pass-9
----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-11
     - In the last shift frame group 3 clocks at T + 30 ns and group 0 captures at T + 40 ns, so
       ``scan_en`` had 10 ns to cross its pad and a tree over the whole core while both mode
       constraints hold it constant. Group 0 shifted instead of capturing, and inputs that
       changed up to 10 ns after a group's edge reached the next group with no slack.
     - high
     - The tester changes ``scan_en`` and the primary inputs only while the clock is stopped, with
       one group period of quiet before and after (40 ns in shift, 100 ns in capture), and
       capture takes its inputs as static. The Specification states the sequence.
     - capture simulation of the final netlist on pass-10 (load, one capture frame, unload), with
       ``scan_en`` and the inputs driven as the sequence gives them
   * - DR-12
     - Lookup A stalled in stage 3 on a full set while B (tile (9,0), set 1) had its tag word
       leaving the SRAM and C (tile (16,0), set 0) its address at the pins. Held in place, the SRAM
       read set 0 at that edge, and B compared its tag (1,0) against (8,0) in way 0 of set 0 and
       hit the wrong tile.
     - high
     - A stall never holds an SRAM read in place. The lookups behind a stalled stage are replayed
       from held addresses or their read data is caught in a register, and the tag-pipeline model
       includes that.
     - tag-pipeline model (``make model``) with the SRAM's read path modelled cycle by cycle, and a
       ``fbd_tb +test=same_set`` case with two lookups of different sets and equal tags behind a
       full-set stall (not in the bench yet)
   * - DR-13
     - Drivers that parked on the DQ bus whenever no read data was due turned off no earlier than
       3.5 ns after the edge at which the SDRAM starts driving (about 1 ns after it), and came on
       again while the SDRAM could still drive, up to 5.4 ns after its last word. After a memory
       reset in a read burst they came on at once while the SDRAM finished the burst.
     - medium
     - The enables are on only from the cycle before each write word through its own cycle. A
       WRITE follows a READ by six cycles, a memory reset clears the enables at the next falling
       edge, and no WRITE comes before initialisation ends. The enable path has two cycles for
       setup, proved by a testbench assertion.
     - sign-off timing of the DQ outputs in func at every corner on pass-10, the SDRAM model's
       checks that the chip and the SDRAM never drive DQ together (every bench run, ``fbd_tb
       +test=resets`` among them), and the testbench assertion behind the multicycle path
   * - DR-14
     - Capture at 100 MHz gave adjacent groups 10 ns less 1.2 ns of uncertainty (8.8 ns) against
       9.7 ns for clk_mem, and falling-edge SDRAM output registers fed from the same group 3.8 ns
       against 4.7 ns, so closing func did not close capture.
     - medium
     - Capture runs with the ``clk_core`` pad at 40 MHz (clk_test 25 ns, groups 100 ns), which
       covers every functional budget. Capture is stuck-at only.
     - sign-off timing of the capture mode at every corner on pass-10
   * - DR-15
     - With GATE driven by ``enable & (~test_mode | phase[g])``, a phase counter behind a gate of
       group 0 stepped once, from 0001 to 0010, and never again. Group 1 then took every pulse
       and the other groups none.
     - low
     - The phase counter is clocked through a gate enabled by ``test_mode`` alone, takes no phase
       and no group, and counts every clk_test edge.
     - ``make check-scan`` (one edge per flop every 40 ns in its own group), and the capture
       simulation on pass-10 (one edge per flop per frame)

Closure after pass-9
--------------------

These came from the tree, route and sign-off runs up to pass-9, and are recorded in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - Finding
     - Fix
     - Covered by
   * - Late clock-gate enables were made up with delay cells in front of the gates. The first tree
       run had 78 gates missing their enable check (the tile cache's stage-2 gate at -2.92 ns), and
       on pass-9 six delay cells still stood on the tile cache's stage gates. They put the gated
       registers behind the rest of clk_core, and the skew called for hold cells on
       setup-critical paths.
     - No delay cell stands in front of a clock gate, and the balancing step only lists a gate
       that misses. Every enable is registered, or its registers hold their data with a data
       enable (the copy aligner's beat ring and head, the tile queue of ``xform_rows``).
     - pass-10 (no gate missing its enable after the tree, hold share)
   * - Placement estimates did not match the routed nets. The tree stage read -0.32 ns and the
       routed database -3.59 ns, through fanout buffers of the placement's design repair that
       were buf_1 and buf_2 on 0.3 to 0.4 pF (1.1 to 1.9 ns each).
     - The eco stage sizes these buffers on extracted parasitics, which took pass-9 to -2.04 ns.
       Keeping buf_1 and buf_2 out of the placement's design repair, as the eco stage does for
       its own, is not yet in the flow.
     - pass-10 (setup after the tree against the routed database)
   * - The eco stage timed the nets that its repairs create with no wire (EST-0027), so a hold
       cell on a net of 0.13 pF looked cheap to it and took 1.38 ns of the worst path at sign-off.
     - Repairs on global-route parasitics (``ECO_PARASITICS = global_route``) gave -1.09 ns on
       eco-1 but left hold at -0.15 ns, so the default stays on the extracted parasitics. Design
       repair and sizing on global-route parasitics, then hold and sizing on the extracted
       result, is the next step.
     - eco-1, pass-10
   * - The DQ outputs missed setup on the output enables' turn-on arc, -0.16, -0.23 and -0.18 ns
       at the slow, typical and fast corners (11, 19 and 26 of 57 outputs), with the board's
       10 pF beyond the pad's table.
     - The enables turn on a cycle before the first write word, with a two-cycle multicycle path
       and its testbench assertion (DR-13), and the board load is 8 pF.
     - sign-off output setup and hold at every corner on pass-10
   * - Shift hold missed by 0.044 ns at the fast corner at chain 9's first flop, fed from
       ``sdram_dq[9]``. The shift-hold step read +0.347 ns there on placement parasitics.
     - The shift-hold step treats a chain's first flop like a head latch and keeps 0.6 ns of
       hold at the fast corner on every element fed from a scan-in pad.
     - sign-off shift hold at every corner on pass-10
   * - One net broke the antenna ratio after the eco stage's two rounds of diodes (Metal2 into
       ``run_waiting[21]`` of ``sdram_ctrl``, 220.49 against 200). The diode joins the net above
       the Metal2 island that the rule counts.
     - Open. The net was not traced in the layout.
     - sign-off antenna check on pass-10
