Specification
=============

lujan-fbd is the compressed framebuffer decoder of a USB display adapter. An external USB 2.0
bridge hands us the driver's screen updates on an 8-bit bus, and we decode them into 8x8 tiles,
keep recent tiles in an on-chip cache, write them back to a framebuffer in a 16-bit SDR SDRAM
and scan that framebuffer out as 720p60 RGB666. The chip is one flat level, ``fbd_chip``, in
IHP SG13G2: the core ``fbd_core`` with 12 SRAM macros inside a 92-pad ring, planned at about
30,000 cells and synthesised at about 56,000 (see Sizes), implemented with OpenROAD-flow-scripts.
We keep it flat because that many cells and 12 macros fit a flat run of a few hours, and a flat run needs no abstract views, split IR budgets
or separate flat timing.

What the chip does at its pins (commands, registers, order and resets) is defined in the
Interface chapter. The cache and its write-back and refill protocol are described, with their
model checking, in `Cache protocol <cache_protocol.rst>`_.

Data flow
---------

Bytes arrive on the host bus at 50 MHz and are packed into 32-bit words in the command queue.
The parser reads the queue in the core domain, executes configuration packets itself and hands
tile commands to one of four engines. Each engine writes finished tile rows into the tile cache.
Dirty tiles go back to the SDRAM when they are evicted or flushed, and missing copy sources and
partly written tiles are refilled from it. The memory controller interleaves these transfers
with scanout, which streams the framebuffer through the scanout FIFO to the video pins.

================================  ===================  =======================================================================
Unit                              Clock                Job
================================  ===================  =======================================================================
``host_if``                       clk_host             host bus receiver, packs bytes into words, drives ``host_ready``
                                                       and ``host_irq``
``cmd_queue``                     clk_host, clk_core   asynchronous FIFO on a 2P 256x32 SRAM, Gray pointers
``cmd_parser``                    clk_core             command and CONFIG decode, configuration registers, command order
``fill_unit``                     clk_core             rectangle fills, one 8-pixel row a cycle
``palette_dec``                   clk_core             palette loads and runs, one run a cycle, palette in a 2P 256x16 SRAM
``xform_dec``                     clk_core             Exp-Golomb run-level decode, inverse reversible Haar on YCoCg-R
                                                       planes, colour conversion to RGB565
``copy_engine``                   clk_core             blits at any pixel offset through the 512-bit aligner
``tile_cache``                    clk_core             8 banks of 1P 512x64, tag store in 1P 64x64, in-flight table,
                                                       victim choice, write-back and refill
``mem_bridge``                    clk_core, clk_mem    asynchronous FIFOs for requests, write-back data and refill data
``sdram_ctrl``, ``sdram_phy``     clk_mem, clk_mem_fb  SDRAM initialisation, refresh, arbitration, I/O registers
``scan_fetch``                    clk_mem              framebuffer reads for scanout
``scanout_fifo``                  clk_mem, clk_pix     asynchronous FIFO on a 2P 256x32 SRAM
``video_timing``, ``video_out``   clk_pix              line and frame timing, RGB565 to RGB666, output registers
``clock_reset``, ``shift_phase``  all                  clock muxes, clk_host divider, reset synchronisers, soft resets,
                                                       shift phase count
================================  ===================  =======================================================================

SRAMs, clock gates, clock muxes and synchronisers are used only through wrappers (``sram_*``,
``clock_gate``, ``clock_mux``, ``sync_2ff``). Every SRAM's read data is registered in the cycle it
appears, in a register placed at the macro's pins, because the bank read path has little slack
(see Floorplan). BIST ports are tied off and A_DLY and B_DLY are tied high.

Tiles and cache
---------------

A tile is 64 RGB565 pixels, 1024 bits, and the cache holds 256 of them in 64 sets of four ways.
Every tile is spread over all eight banks. Row r of the tile in slot s sits in banks 2(r mod 4)
and 2(r mod 4) + 1 at word 2s + r/4, so one 512-bit access moves half a tile (four rows), and an
engine that writes one row a cycle touches only two banks. For example, row 5 of slot 9 is in
banks 2 and 3 at word 19.

The set index is the low three bits of tx and of ty, so any aligned 16 x 16-tile region fits the
cache exactly. The tag is the remaining 11 bits (tx[7:3] and ty[8:3]). Each 64-bit word of the
tag store holds one set, 16 bits a way (tag and valid bit). Dirty bits and a 3-bit tree
pseudo-LRU per set (448 flops) are kept out of the SRAM, so a hit writes no tag.

A lookup takes three stages: the set address goes to the tag SRAM, the read data is registered,
and then the tag compare and the in-flight check decide hit, miss or stall in one cycle. Stage 3
compares its set with the allocations of the two lookups ahead of it and takes their new tag word
through a bypass, so two misses to one set in consecutive cycles never pick the same way.
Lookups are granted in command order. Only the engine at the head of the order queue gets them,
so the writes of different engines to one tile land in stream order.

The engine port and stage 3 are kept apart by a skid register. An engine sees ``wr_ready`` while it
is at the head of the order queue and the skid register is empty, whether or not it has a beat,
so every ready comes from registers. The copy engine's ``rd_ready`` also falls while it offers a
write beat, because its writes go first. The table checks, the victim and its dirty bit are
computed a cycle ahead for both the item entering stage 3 and the item held there. From these
registers stage 3 forms one stall value for a hit and one for a miss, and the tag compare only
selects between them, as it selects between the hit way and the victim. A hit waits only for the
entries of its tile and for a free table entry. The stages behind stage 3 move on the miss value
alone, so a hit that only a miss would wait for (all four ways of its set have entries, or the
refill or write-back queue that the miss would need is full) is decided at once and leaves stage
3 one cycle later.

A stall never holds an SRAM read in place. The tag store reads the address at its pins at every
enabled edge, so a pipeline that only held its stages behind a stalled stage 3 would replace the
tag word of the lookup in stage 2 with that of the lookup behind it. For example, lookup A stalls
in stage 3 while B (tile (24,16), set (0,0)) has its word leaving the SRAM and C (tile (24,17),
set (0,1)) has its address at the pins. Both have tag (3,2). If the SRAM read set (0,1) at that
edge, B would compare its tag against C's set, where (24,17) is cached, and hit the wrong tile.
We therefore guarantee that every lookup is compared against the word read for its own set, so a
stall can delay a decision but never change it. In ``cache_lookup`` the tag store is enabled only
at the edge that takes a lookup into the pipeline, and a lookup is taken only when stage 2 is free
or moving, so nothing is read while stage 3 is stalled. The read data register at the SRAM's
output keeps B's word, stage 3 keeps A's in its held word, and C is read at the edge where A
leaves. The tag-pipeline model includes this read path, and the bench case ``stall_replay``
stalls a lookup behind a refill with exactly such a pair behind it.

The beat data follows its item through the stages a cycle behind, so every wide data register is
clocked from a registered enable. An item spends at least one cycle in stage 3, so in its first
cycle in the bank stage its data is already in the stage-3 register, and the banks take it from
there. From the second cycle on it comes from the bank-stage register, and the banks are accessed
in the cycle of the grant.

The in-flight table has 12 entries (tile, set, way and kind). It holds every tile that an engine
is writing, that is being written back or refilled, or that a copy reads as a source. Write,
write-back and refill entries live until the last row lands, and for a write-back until the
memory side has taken the last word. A source's read entry lives from its first read's lookup to
its last read. A write lookup stalls on any entry for its tile, and a read lookup only on write,
write-back and refill entries. The victim is chosen among ways with no entry, and a miss stalls
while all four ways of its set have one.

A newly allocated way takes no engine or refill data until its dirty victim has been read out,
and a write miss that does not cover the whole tile refills the tile before its beats are
written. Refill words from the memory bridge wait in a two-word buffer before they are
written to their bank, so ``mrdata_ready`` depends only on that buffer and no bank decision
reaches the bridge. After each core reset the tag store is written invalid (64 words) before the first
lookup, and a refill cut by a memory reset invalidates its way.

Memory
------

The tile address space is a surface 160 tiles wide and 409 tile rows tall. The framebuffer is
the 90 tile rows from SCAN_BASE, and the rest is off-screen source area. The surface is
4,188,160 words, which fills the 64 Mbit SDRAM (4 banks, 4096 rows, 256 columns) to 99.9%. A
tile is 64 consecutive words, four tiles share a row, and neighbouring groups of four tiles
alternate banks. A write-back or refill is then one activation and 64 data cycles, and a scanout
line reads 40 rows in 32-word runs whose activations hide behind the other banks' data.

The SDRAM budget sets how fast tiles can leave the cache. Every word takes a READ or WRITE
command of its own (burst length 1), so every ACTIVE, PRECHARGE or idle command cycle costs one
word.

==============================================================  ================  =====
Use                                                             Cycles a second   Share
==============================================================  ================  =====
scanout words, 1280 x 720 x 60                                  55.3 M            55.3%
scanout ACTIVE and PRECHARGE, two for each 32-word run          3.5 M             3.5%
refresh, one every 6.4 to 7.5 us at about 10 cycles each        1.5 M             1.5%
write-back and refill words                                     36.3 M            36.3%
write-back and refill ACTIVE and PRECHARGE                      1.1 M             1.1%
read-to-write turnaround, 4 cycles for each write-back          2.3 M             2.3%
==============================================================  ================  =====

A WRITE comes at least six cycles after a READ (``READ_TO_WRITE``), for the reasons given in
section DQ output enable. The five command cycles after the last READ carry no data. One of them
takes the PRECHARGE that ends the read transfer, which any transfer needs, so a switch from
reading to writing costs four cycles more than any other boundary between transfers. A READ may
follow a WRITE in the next cycle, so the switch back costs nothing. Scanout runs and refills are
reads and write-backs are the only writes, so there is at most one switch for each write-back,
and one more each time a parked write-back resumes. The table takes the worst case, a
full-screen update with every bridge transfer a write-back that follows a read. Then 568,000
write-backs a second lose 2.3 M cycles, 2.3% of the SDRAM's bandwidth. With refills only, the
turnaround row is zero and the bridge moves about 600,000 tiles a second. Five cycles is the
least turnaround at which our drivers turn on after the device lets go of DQ at both corners, so
the sixth cycle, which keeps a whole cycle free between the two, costs 0.6%. The refresh row is
an estimate from the controller's timing (the drain before each refresh and tRFC), not a
measurement.

36.3 M words a second is about 568,000 tile transfers, one every 1.8 us. A full-screen update
(14,400 tiles written back) is therefore SDRAM-bound at about 25 ms, and the engine rates below
are burst rates into the cache.

Throughput
----------

==========================  ============================================================  =========
Tile kind                   What sets the rate                                            Cycles
==========================  ============================================================  =========
fill                        one row a cycle into two banks                                8
copy, sources hitting       3 half-tile reads and 2 writes in 8 bank cycles, 5 lookups    8
palette, r runs             one run a cycle, and at least one row a cycle                 max(8, r)
transform, 24 coefficients  192 samples at ``XFORM_LANES`` = 4, and one pair a cycle      48
==========================  ============================================================  =========

A copy at a general offset needs four source tiles for each destination tile. The aligner keeps
the source column that the next destination tile shares, so each destination tile reads three
half-tiles and writes two, five of its eight bank cycles, and its five tag lookups (four sources
and the destination) fit the eight cycles because hits write no tag. The three spare bank cycles
carry write-back reads and refill writes.

The transform decoder inverts three planes of 64 samples, so a tile takes 3 x 64 /
``XFORM_LANES`` cycles, which is 48 at the 4 lanes that the chip is built with (24 at 8 and 12
at 16). Its coefficients are double-buffered so that entropy decoding of one tile overlaps the
inverse transform of the one before. The entropy stage decodes one run-level pair a cycle, and
the tile header carries each plane's count, so no cycle is spent on an end code. At 16 lanes the
entropy stage must decode two pairs a cycle, or the rate stays at 24.

The host bus delivers a byte every 2.4 core cycles at best, which is slower than every engine
for commands that carry one tile each. A palette tile with 8 runs is 20 bytes, 48 core cycles on
the bus against 8 in the engine. The rates are therefore measured at the pins on bursts queued
behind WAIT_VBLANK, as the Interface chapter describes in its section Throughput.

Clocks and modes
----------------

========================  ==================================  ===========  ==============================  =====
Clock                     Source                              Period (ns)  Uncertainty, setup / hold (ns)  Mode
========================  ==================================  ===========  ==============================  =====
clk_core                  pad ``clk_core``                    8.333        0.25 / 0.05                     func
clk_mem                   pad ``clk_mem``                     10.0         0.30 / 0.05                     func
clk_pix                   pad ``clk_pix``                     13.468       0.404 / 0.05                    func
clk_host                  clk_mem divided by 2                20.0         0.60 / 0.05                     func
sdram_clk                 launch clock, delay line            10.0         0.30 / 0.05                     func
host_clk                  clk_host at its pad                 20.0         0.60 / 0.05                     func
video_clk                 clk_pix inverted, at its pad        13.468       0.404 / 0.05                    func
clk_mem_fb                ``sdram_clk`` back through its pad  10.0         0.30 / 0.05                     func
clk_test                  pad ``clk_core``                    10.0         0.30 / 0.05                     shift
clk_shift0 to clk_shift3  clk_test, one pulse in four         40.0         1.20 / 0.05                     shift
clk_test                  pad ``clk_core``                    25.0         0.75 / 0.05                     capture
clk_shift0 to clk_shift3  clk_test, one pulse in four         100.0        3.0 / 0.05                      capture
========================  ==================================  ===========  ==============================  =====

clk_core, clk_mem and clk_pix are mutually asynchronous, and every multi-bit value that crosses
between them does so as Gray pointers, as held data behind a synchronised toggle, or as a static
value. The setup uncertainty is 3% of each period.

In ``mem_bridge`` the refill room flags are registers. Each is loaded with one word of margin,
because one READ can be reserved in the cycle it is loaded, so the refill FIFO offers 31 of its 32
words.

There are three modes: ``func`` (``test_mode`` and ``scan_en`` at 0), ``shift`` (both at 1) and
``capture`` (``test_mode`` at 1, ``scan_en`` at 0). In test mode every domain's root mux selects
the ``clk_core`` pad, which the tester drives at 100 MHz in shift and 40 MHz in capture. Every
register sits behind a ``clock_gate`` (sg13g2_slgcp_1), with its functional enable or an enable
of 1. The cell latches GATE or SCE, and the wrapper drives GATE with
``enable & ~scan_en & (~test_mode | phase[g])`` and SCE with ``scan_en & phase[g]``, where phase
is a one-hot count of clk_test and g is the gate's group:

=======  ==================  ==========  ===================================================
Mode     GATE                SCE         Registers behind the gate see
=======  ==================  ==========  ===================================================
func     ``enable``          0           every edge with the enable set
shift    0                   phase[g]    one edge in four, in their group's slot
capture  enable & phase[g]   0           one edge in four, in their group's slot, if enabled
=======  ==================  ==========  ===================================================

GATE comes from a kept AND cell in the wrapper, because the scan stitching rewires that cell's
phase input and the SCE pin to the gate's group after placement. The phase counter
(``shift_phase``) is the exception. It is clocked from clk_test through a gate enabled by
``test_mode`` alone, takes no phase and no group, is kept out of the chains and counts every
clk_test edge in shift and capture. ``rst_n`` sets it to group 0. Every SRAM's MEN is held low
in test mode, so the SRAMs stay inert in shift and capture.

In shift, the registers of group g see one edge every 40 ns, 10 ns after group g - 1, whatever
their functional enables hold. We stagger the groups because the tester supply and our ground
pads cannot take every flop switching on one edge. It costs us hold paths between groups, which
makes shift a full timing and IR mode. The shift constraints define clk_shift0 to clk_shift3 on
the gate outputs with edges {1 2 9}, {3 4 11}, {5 6 13} and {7 8 15} of clk_test, and the capture
constraints define the same clocks on a 25 ns clk_test.

No delay cell stands in front of a clock gate. A gate drives a subtree of its own, so it is
clocked a few levels ahead of the registers that launch its enable. Delaying the gate's clock to
meet a late enable moves every register below it behind the rest of its domain, and the paths
into those registers then need hold cells, often on setup-critical paths. Every enable therefore
comes from a register, or from logic short enough to meet the gate's own clock arrival, and the
gated and free-running registers of a domain share one insertion delay. An enable that is
decided late in the cycle (a stall from the tag compare, or a ready from the cache) is either
computed a cycle earlier and registered, or the registers behind it keep a gate with a
registered or constant enable and hold their data with a data enable. For example, the copy
aligner's beat ring and head register and the tile queue of ``xform_rows`` take their push and
pop from handshakes that arrive too late for a gate, so they use data enables. The balancing
step after the clock tree only lists a gate that still misses its enable check.

There are 16 chains, four in each group, balanced within 5%. A chain never leaves its group, and
it gets a lockup latch (sg13g2_dllrq_1, RESET_B tied high) where it passes from one clock tree to
another. Falling-edge flops (such as the ``host_ready`` and SDRAM output registers) come first in
their chain, and a chain that starts on one also gets a lockup latch in front of it, on the
group's clock. The latch closes at the rising edge, so that chain takes its scan input at the same
edge as every other chain, and not inside the tester's 0 to 10 ns window. The scan stitching
script sets group membership after placement, balances flops per group within 1% and spreads
every group over the whole die.

Scan shift and capture
~~~~~~~~~~~~~~~~~~~~~~

The tester holds ``test_mode`` and ``rst_n`` high through shift and capture. A pattern set begins
with ``rst_n`` low in test mode, which resets every domain and puts the phase counter at group 0,
and every burst of clock pulses is a whole number of four-pulse frames, so every frame begins
with group 0. Each pattern runs in this order:

1. Shift with ``scan_en`` high and the ``clk_core`` pad at 100 MHz, one bit into and out of every
   chain each frame. The scan pins are timed against the group clocks at the ``clk_core`` pin
   with 0 to 10 ns of input and output delay (section Pads and I/O timing).
2. Stop the clock for at least 40 ns after the last shift pulse, lower ``scan_en`` and apply the
   primary inputs, and keep the clock stopped for at least 100 ns more.
3. Capture one frame at 40 MHz, four clk_test pulses 25 ns apart, in which groups 0 to 3 each
   capture once, in that order.
4. Stop the clock for at least 100 ns, raise ``scan_en``, and keep it stopped for at least 40 ns
   before the next shift, which unloads this pattern and loads the next.

Because ``scan_en`` and the inputs change only while the clock is stopped, both the shift and the
capture constraints hold ``scan_en`` constant, and capture takes its inputs as static. Pattern
generation models the frame as four capture clocks in group order, so a group captures from
registers of earlier groups that have already captured. Capture is stuck-at only. At 40 MHz
adjacent groups are 25 ns apart, less 0.75 ns of uncertainty, which covers every functional
budget, and no path is tested at speed. Capture is timed on clk_test and clk_shift0 to
clk_shift3 with its own constraints (``test_mode`` 1, ``scan_en`` 0), and paths that cross
functional domains are timed like any other. The SDRAM interface's capture and read-data
registers are placed in different groups by the scan stitching, because the read return puts
read_data's clock about 4 ns after the capture registers' at the slow corner, which no hold
cell could make up within the functional read timing. The SRAMs take no part, and pattern
generation treats their read registers as unknown.

Resets
~~~~~~

``rst_n`` resets all domains, asserted asynchronously and released through a synchroniser in each
domain. CONFIG can also reset the core, memory and pixel domains one at a time, and the
Interface chapter, section Resets, gives what each reset does to traffic and tiles. In test mode
every domain's reset comes straight from ``rst_n`` through a mux placed after the synchronisers
and soft-reset logic, because those are scanned and would otherwise reset a domain in mid-shift.

Pads and I/O timing
-------------------

=====  ====  ======================================================================  ============================
Side   Pads  Signals                                                                 Supplies
=====  ====  ======================================================================  ============================
North  22    ``host_data[7:0]``, ``host_valid``, ``host_ready``, ``host_irq``,       VDD x2, VSS, IOVDD x2, IOVSS
             ``host_clk``, ``clk_core``, ``clk_mem``, ``clk_pix``, ``rst_n``
West   22    ``sdram_dq[15:0]``, ``sdram_clk``                                       VDD, VSS x2, IOVDD, IOVSS
South  24    ``sdram_a[11:0]``, ``sdram_ba[1:0]``, ``sdram_cs_n``, ``sdram_ras_n``,  VDD, VSS
             ``sdram_cas_n``, ``sdram_we_n``, ``sdram_cke``, ``sdram_dqm``,
             ``test_mode``, ``scan_en``
East   24    ``video_r[5:0]``, ``video_g[5:0]``, ``video_b[5:0]``,                   VDD, VSS
             ``video_hsync``, ``video_vsync``, ``video_de``, ``video_clk``
=====  ====  ======================================================================  ============================

One ``sdram_dqm`` pin drives both byte masks, because the controller always moves whole words.
``sdram_clk`` uses a bidirectional pad so that its input side returns the clock as seen at the
pin (clk_mem_fb), which captures read data.

================  =======================================  =====================  ======================  ==========
Interface         Reference at the pin                     Input delay min / max  Output delay min / max  Board load
================  =======================================  =====================  ======================  ==========
SDRAM             ``sdram_clk``                            2.5 / 5.5 ns           -0.8 / 4.5 ns            8 pF
video             ``video_clk``                                                   0.0 / 5.0 ns             8 pF
host bus          ``host_clk``                             0.0 / 9.0 ns           0.0 / 8.0 ns             8 pF
scan, shift mode  clk_shift0 to 3 at the ``clk_core`` pin  0.0 / 10.0 ns          0.0 / 10.0 ns            8 pF
================  =======================================  =====================  ======================  ==========

The board load is 8 pF on every signal pin, one device pin (up to about 6.5 pF on an SDRAM DQ)
and a short trace. The pad's delay tables end at 10 pF on its pad pin, which carries 0.37 pF of
its own, so 8 pF keeps every output inside the characterised range. At 8.37 pF and input slews
of 0.1 to 0.3 ns, the kit's tables give 3.8 to 4.1 ns through a 30 mA output pad at the slow
corner and 1.4 to 1.8 ns at the fast corner, about 0.2 ns and 0.1 ns less than at 10 pF. Every
forwarded clock goes through a 30 mA pad like its data, so only the logic ahead of the pads
decides how far the data lags its clock at the pin. The SDRAM minimum input delay is the
device's output hold (2.5 ns) and the minimum output delay its 0.8 ns input hold.

For each output interface we need the lag from a clock edge at the pin to the data change that
follows it. It must be at least the hold requirement plus 0.05 ns, and at most the period less
the maximum output delay and the setup uncertainty. A lag built only from clock tree and
clock-to-output delay shrinks to under half at the fast corner and fails hold, so every
interface launches its data half a period away from the edge that it forwards:

- SDRAM outputs come from falling-edge ``clk_mem`` registers at their pads, and ``sdram_clk`` is
  the clock of those registers, taken behind their clock gate, through a delay line (2.8 ns at
  the slow corner since pass-14, see the correction below). The lag is 5 ns + t_cq - t_delay +
  (t_pad,data - t_pad,clock). Because the gate and the tree below it are common to the data and
  the forwarded clock, only the delay line and the pads differ between the two paths, to a first
  estimate.
- Video outputs come from rising-edge ``clk_pix`` registers, and ``video_clk`` is ``clk_pix``
  inverted, so the lag is 6.73 ns + t_cq - t_invert plus the pad difference.
- ``host_ready`` and ``host_irq`` come from falling-edge ``clk_host`` registers, and ``host_clk`` is
  ``clk_host`` itself, so the lag is 10 ns + t_cq plus the pad difference.

We take t_cq as 0.4 ns at the slow corner and 0.2 ns at the fast corner, the delay line as 1.5
to 2.0 ns and 0.8 to 1.1 ns, t_invert as 0.3 and 0.15 ns, and 5% derate on each pad. For the pads
we take the tables at 8.37 pF. At the slow corner a data pad takes 3.76 to 4.06 ns, ``sdram_clk``
rises in 4.01 to 4.06 ns and the video and host clocks in 3.94 to 4.02 ns. At the fast corner a
data pad takes 1.39 to 1.83 ns, ``sdram_clk`` rises in 1.78 to 1.80 ns and the other clocks in
1.75 to 1.83 ns. The lags are then:

=========  ===============  ===============  ===============  =====================
Interface  Allowed lag      Slow corner      Fast corner      Smallest margin
=========  ===============  ===============  ===============  =====================
SDRAM      0.85 to 5.2 ns   2.7 to 4.35 ns   3.5 to 4.6 ns    0.57 ns (setup, fast)
video      0.05 to 8.06 ns  6.2 to 7.3 ns    6.2 to 7.0 ns    0.75 ns (setup, slow)
host       0.05 to 11.4 ns  9.75 to 10.9 ns  9.6 to 10.5 ns   0.52 ns (setup, slow)
=========  ===============  ===============  ===============  =====================

These figures are estimates. The pad delays are read from the kit's tables, but t_cq, the delay
line and the inverter are typical cell delays. The sign-off run checks every output pin at both
corners against the delays in the table above. On pass-9, still at 10 pF, every SDRAM, video and
host output met hold, and the worst DQ output setup (-0.16 ns at the slow corner) was on the
enables' turn-on arc, which the next section takes off the critical path.

Correction to the SDRAM lag (pass-13). The table above takes the delay line at 1.5 to 2.0 ns,
which three long delay cells gave (1.7 ns at the slow corner, 0.75 ns at the fast). On pass-13
every DQ pin then missed setup by 0.25 ns at all three corners: the lag at the pin was 5.6 ns
at the slow corner and 5.55 ns at the fast one, against 5.2 ns allowed. The first estimate
leaves out two delays that only the data path has:

- The ``clk_mem`` input pad passes the falling edge that launches the data later than the rising
  edge that the forwarded clock takes: 0.92 against 0.16 ns at the slow corner and 0.62 against
  0.06 ns at the fast one (0.5 ns input edge).
- The launch registers' clock passes an inverter of its own (a falling-edge register is a
  rising-edge one behind an inverter), and on the leaves furthest from the tap a repeater, which
  the delay line's tap does not: 0.49 ns at the slow corner on the worst DQ pins.

The line therefore has six cells: four long delay cells, a medium and a short one, about 2.8 ns
at the slow corner and 1.25 ns at the fast one. The three added cells take about 1.07 ns and
0.48 ns off the lag, which puts the largest lag near 4.5 ns (slow) and 5.1 ns (fast), and the
smallest at the slow corner, 2.16 ns on pass-13 (output hold 1.31 ns), near 1.1 ns against
0.85 ns allowed. These are estimates from pass-13's sign-off paths and the library's delay
cells; the run record of the pass that carries the six-cell line gives the figures.

DQ output enable
~~~~~~~~~~~~~~~~

The DQ pads drive only around writes. Commands and write data pass one rising-edge stage in
``sdram_phy`` before the falling-edge pad registers. Each DQ pad has its own falling-edge enable
register, which takes the controller's write enable from ahead of that stage as well as from the
stage, so the enable is on from the cycle before each write word through that word's own cycle,
and off otherwise. For a WRITE that the controller decides in cycle w:

==========================  =====================================================================
``clk_mem`` edge            Event
==========================  =====================================================================
rising w + 1                the controller's command register takes the WRITE and its enable
falling w + 1.5             the DQ enables turn on
rising w + 2                the rising-edge stage takes the command and the word
falling w + 2.5             the WRITE and its word leave the pad registers
rising w + 3                the SDRAM samples both (at the forwarded edge)
falling w + 3.5             the DQ enables turn off, unless another write word follows
==========================  =====================================================================

A READ decided in cycle r is sampled at the forwarded edge r + 3, and with CAS latency 2 its
word is valid at r + 5, where clk_mem_fb catches it. ``read_data`` holds it in cycle r + 6
(``READ_STAGES`` = 6). The device may drive DQ until about 5.4 ns after the forwarded edge r +
5. A WRITE follows a READ by at least six cycles (``READ_TO_WRITE`` = 6), so the enables turn on
no earlier than the falling edge r + 7.5, which reaches the pins 2.8 to 4.4 ns after the
forwarded edge r + 7 at both corners. The whole cycle after the device lets go of DQ is then
left undriven. With five cycles the bus would still be free for about 7 ns between the two, and
with four our drivers would overlap the device's. Section Memory gives what the turnaround
costs. A READ may follow a WRITE at once, because the enables are off about 17 ns before the
device starts to drive.

A memory reset turns the staged command into a NOP and clears the staged enable and the
controller's at once, so the drivers are off from the next falling edge, away from any device
clock edge. No WRITE comes before initialisation (precharge of all banks, two refreshes and the
mode register) has ended, so a read burst cut by the reset is over and its CAS latency has passed
before our drivers can turn on. In test mode the DQ pads are inputs whatever the enables hold.

The enable's turn-on arc through the pad is as slow as a data edge (3.5 to 4.0 ns at the slow
corner at 8.37 pF). The functional constraints therefore give the path from each enable to its
pin two cycles for setup, and keep its hold check at the edge that samples the last write word.
Its proof is a testbench assertion that the enable has been on for the whole cycle before every
write word that the SDRAM samples. With the figures above the turn-on then has 10.6 to 10.9 ns
of slack at the two corners (estimate). The disable arc (2.3 to 3.5 ns at the slow corner, 1.0 to
1.35 ns at the fast corner) is faster than a driven edge, so the DQ pins have the smallest hold
margin of the SDRAM interface. After the edge that samples the last word the pins change 1.3 ns
later at the slow corner and 3.1 ns later at the fast corner, against the 0.85 ns required.

Input timing
~~~~~~~~~~~~

Host data arrives at most 9 ns after ``host_clk`` leaves its pad, which is about 4.8 ns after
the internal ``clk_host`` edge at the slow corner. With 0.5 ns through the input pad, about 5.0
ns of the 20 ns period is left after uncertainty and setup. SDRAM read data is captured on
clk_mem_fb, 10 ns after the forwarded edge less the 5.5 ns of device delay, which leaves 4.2 ns
after the setup uncertainty. Its hold side leaves 2.45 ns, so the clk_mem_fb tree from the pad
to the capture registers may be at most about 2 ns longer than the data path. The captured data
then moves into clk_mem on a later edge. That path is timed, because clk_mem_fb is generated
from clk_mem, and its skew is the round trip through the delay line and both sides of the pad.
At the slow corner that round trip is longer than a period (the capture clock arrives about 18
ns after the clk_mem edge once the trees are built), while at the fast corner it is about 9 ns,
so without care the edge that takes the data would differ between corners. After the clock tree,
``flow/read_return.tcl`` therefore shortens the capture clock where it can and puts delay cells
on ``read_data``'s clock until the transfer meets setup on the next clk_mem edge at the slow
corner, keeping hold at the fast corner. The same edge then takes every word at both corners,
and the controller's read latency stays fixed.

Floorplan
---------

The core is square and fixed at RTL freeze for 53% utilisation, counting standard cells and
macros over the core area on the final database.

========================  =============  =====  ==========  ============================================================
Macro                     Size (um)      Count  Area (mm2)  Place
========================  =============  =====  ==========  ============================================================
bank, 1P 512x64           784.5 x 191.3  8      1.2006      one column from the north edge down, 120 um in from the west
                                                            core edge, four facing pairs, upper bank R0 and lower bank
                                                            MX, pins into the pair's shared channel
tag store, 1P 64x64       784.5 x 64.4   1      0.0505      south edge, just east of the column, MX, pins up
command queue, 2P 256x32  702.8 x 137    1      0.0963      north edge, just east of the column, R0, pins down
palette, 2P 256x16        420 x 137      1      0.0575      below the command queue across an 80 um channel, R0
scanout FIFO, 2P 256x32   702.8 x 137    1      0.0963      east side below the keep-out, pins towards the video logic
total                                    12     1.5012
========================  =============  =====  ==========  ============================================================

The size comes from the final database of pass-9, the first run of the whole flow without a
stop, which holds 72,209 logic cells in 2.41 mm2 (2,410,723 um2, with the clock trees, the hold
cells and the eco stage's repairs). With the 1.50 mm2 of macros that is 3.91 mm2, which needs
7.38 mm2 of core at 53%, a side of 2,717 um. The side is rounded to the nearest multiple of
30.24 um, the least common multiple of the 3.78 um row and the 0.48 um site, so that rows and
sites fill the square core exactly. That gives 90 x 30.24 = 2,721.6 um, a core of 7.407 mm2 and
a utilisation of 52.82% (the macros' LEF gives 1,501,362 um2). A step of 30.24 um in the side is
about 0.09 mm2 of cells, and any cell area from 2.38 to 2.47 mm2 rounds to the same side.

Outside the core, each side takes a 60 um gap for the core ring, the 180 um pad cells and 140 um
for the bond pads and seal ring. These 380 um are rounded up to the same grid, 13 x 30.24 =
393.12 um, so the die is 2 x 393.12 + 2,721.6 = 3,507.84 um square, 12.30 mm2, which the
specification's limits hold as the goal on die area. The first plan's 1.0 mm2 of cells would
have given a 2.17 mm core, and the 2.4 times larger design is explained in section Sizes.

The floorplan script derives every position from the core size and finds macros by master name.
Macros never rotate, and have a halo of at least 20 um wherever no channel is planned.

The bank column sets a lower bound on the core side. Eight banks are 1,530 um tall, four
channels of at least 115 um add 460 um and the three 20 um halos between pairs add 60 um, so the
column needs 2,050 um. On the 2,721.6 um core the script gives each channel its largest size,
130 um (129.9 um), so the column takes 2,110 um from the north edge and leaves about 610 um below
it. Each channel holds its two banks' read registers, tie cells and pixel-mask fan-out, and
carries about 290 signals east on Metal3 and Metal5 at 0.42 um pitch. Over the banks only Metal5
is free. A 115 um channel has 2 x 273 horizontal tracks, and if the grid's via stacks take a
quarter of them, 290 signals use 71% of the rest. We size channels for at most 70%, so they are
115 to 130 um, and at 130 um the same signals use about 63%. The share of tracks that the via
stacks take is to be measured by the placement run.

Across the north edge, the 120 um street, a bank (784.5 um), the two halos between bank and
queue, the command queue (702.8 um), its east halo and the 250 um process-monitor keep-out need
1,917 um of the 2,721.6 um, which leaves about 800 um. The keep-out is a 250 um square at the
core's northeast corner with no cells or macros, and the power grid may cross it.

The aligner and copy engine sit just east of the column at mid-height, so every channel is
within about 1.5 mm of them, which a registered path covers in one cycle. The cache controller
sits at the south beside the tag store, next to the memory controller, which also reaches the
south pads. The west street holds the DQ pads' I/O registers and their wires south to the
memory controller, so no DQ wire uses a bank channel. The parser and engines fill the east
region below the command queue and palette, and video logic sits by the east pads beside the
scanout FIFO.

The bank read path sets the floorplan. At the slow corner the 512x64 macro gives data 6.4 to
6.6 ns after its clock, and with 5% derate (6.93 ns), 0.25 ns of uncertainty and about 0.45 ns
for setup and the scan mux, 0.7 ns of the 8.333 ns period is left for wire and skew. The tag
store (5.3 ns) leaves 2.1 ns, and the two-port macros (5.1 to 5.4 ns) leave about 2.0 ns.

Power
-----

Standard-cell rails are on Metal1. Metal5 straps cross every macro's Metal4 supply pins,
TopMetal1 straps run north-south and TopMetal2 straps east-west over the whole core, and a core
ring on TopMetal1 and TopMetal2 joins the five VDD and five VSS core pads. Each core pad reaches
its ring through a strap of parallel TopMetal fingers, each at most 25 um wide with 3 um between
them, because TopMetal1 and TopMetal2 wider than 30 um need slits (the kit's rule Slt.c); a strap
carries at least 20 um of metal. Signals use Metal1 to Metal5 only.

The limit is 2% static drop per rail at 1.25 times each mode's peak power. Static drop scales
with current, so the limit is 1.6% at the workload's own power, which is 19 mV of the 1.2 V
supply. The functional peak is a full-screen transform-coded update with scanout running and the
SDRAM saturated (``fbd_tb +test=power``). Its stream first makes every cache way dirty with
off-screen fills and then sends transform-coded tiles across all 90 tile rows of the screen, so
that every tile evicts a dirty one, while scanout fetches 1280-pixel lines. The window is one
video line, in which the SDRAM has a command in at least 90% of its cycles, carrying both the
line's reads and the write-backs, and the host bus is held back by the full command path. The
shift peak shifts random data through all chains (``fbd_tb +test=shift``), and its window of 50
shifts opens after 1,320 shifts, so that every chain holds random data. The power check runs
``+test=power`` on its own, because the bench may have no more than twelve runs.

Sizes
-----

The plan estimated 29,500 cells. The first synthesis of each unit (Yosys and ABC on the IHP
Liberty, SRAM macros and tie cells not counted) came out at about twice that:

=================================  ===============  =====================
Unit                               Estimated cells  First synthesis
=================================  ===============  =====================
``xform_dec`` at 4 / 8 / 16 lanes  11,000 at 8      12,735 / 14,779 / 30,563
``palette_dec``                    4,000            6,355, then 3,752
``copy_engine``                    5,000            14,630
``tile_cache`` logic               3,000            14,907
``cmd_parser``, ``fill_unit``      2,000            2,228
memory side                        3,000            5,333
video, host, clocks and resets     1,500            1,300
total at 8 lanes                   29,500           about 57,800
=================================  ===============  =====================

Cells are counted at the first synthesis, and ``XFORM_LANES`` is then set to the value in 4 to
16 that brings the total nearest 30,000. Every width leaves the total far above the estimate, so
the rule takes 4 lanes (about 55,800 cells), which gives 48 core cycles a transform-coded tile
instead of 24. Note that a full-screen update stays SDRAM-bound at either width: 48 cycles at
120 MHz is 2.5 million tiles a second against about 570,000 that the SDRAM can write back. The
overrun comes mainly from the copy engine and the tile cache, whose 512-bit datapaths (aligner
stages, engine write ports, bank read registers and write-back buffer) are several times the
plan's allowance. The palette decoder was reworked to one tile buffer after the first count, and
later given a second one, so that tiles whose runs complete their rows late keep one run a cycle.

The final database of pass-9 holds 72,209 logic cells in 2.41 mm2, with the clock trees, the
hold cells (3.48% of the cell area) and the eco stage's repairs. That area, not the synthesis
count, sets the core (see section Floorplan).

The 12 SRAMs are eight cache banks (256 Kbit, exactly 256 tiles), the tag store, the command
queue and the scanout FIFO (256 words each), and the palette (256 RGB565 entries).

Verification
------------

The reference model (``model/fbd_model.py``) decodes a command stream into the surface, the
palette and the registers, and gives the frame that scanout shows. It also holds the encoder that
the tests use, a forward S-transform through YCoCg-R with Exp-Golomb coding. Its self-test
(``python3 model/fbd_model.py --selftest``) round-trips 200 random tiles through encoder and
decoder and checks hand-computed pixels, codes and lifting steps. It passes, and it fails as it
should when the rounding of the lifting step is changed.

``tests/cases/gen_cases.py`` writes the bench's streams and expected SDRAM contents from the
model. The bench may have twelve runs at most, so four checks run behind an earlier case in the
same simulation (``+then=NAME``), each after a reset of its own. The testbench ``fbd_tb`` is written from this specification by someone other than the RTL's
author, and has these runs:

==============================  ======================================================================
Run                             Checks
==============================  ======================================================================
``fbd_tb +test=workload``       the four throughput figures, each within its resolution of the rate in
                                section Throughput (48 cycles a transform tile at four lanes), final
                                SDRAM contents
``fbd_tb +test=smoke``          one command of each engine, then ``palette_runs``: palette tiles of
                                eight runs of random lengths at 8 cycles a tile (ten burst pairs)
``fbd_tb +test=fill_partial``   partial fills of uncached tiles, dropped rectangles, then
                                ``dropped_tiles``: PALETTE_TILE and XFORM_TILE outside the surface
                                take their words and write nothing
``fbd_tb +test=copy_offsets``   copies at four offsets, a window move, overlapping scrolls
``fbd_tb +test=same_set``       five tiles of one set from four engines, copies within one set
``fbd_tb +test=order``          write order across engines, palette reload, copy of a fresh tile
``fbd_tb +test=evict``          dirty evictions with write-backs in flight, reads of evicted tiles
``fbd_tb +test=resets``         each reset alone in mid-traffic, and an access right after it, then
                                ``flush_reset``: a FLUSH with a core SOFT_RESET right behind it loses
                                no flushed tile
``fbd_tb +test=backpressure``   long random gaps on the host bus
``fbd_tb +test=shift``          random data through every chain in shift mode, activity for power
``fbd_tb +test=scanout``        frames at scan bases 408, 409 and 504 (the fetch wraps to tile row 0),
                                WAIT_VBLANK after pixel soft resets near the end of a frame, then
                                ``small_frames``: 16 x 16, 24 x 8, 8 x 32 and 40 x 8 frames show the
                                framebuffer from their second frame
``fbd_tb +test=slow_core``      clk_core at 5 MHz while scanout loads the SDRAM, so the controller
                                parks, with the refresh interval checked by the SDRAM model
``fbd_tb +test=power``          the functional peak of section Power, with the SDRAM busy in at least
                                90% of the window and every written-back word checked, activity for
                                power (run by the power check only)
==============================  ======================================================================

The mutant draw catches 28 of its 30 mutants over all modules and 16 of its 20 in control logic.
The survivors are mutants 12, 14, 90, 101, 102 and 110 of the current draw, and the table below
also keeps two survivors of earlier draws (the clock gate's ``gate_enable`` and
``blank_pending``). None of them was seen to change anything that this specification fixes at
the pins, and none is proved equivalent. With our own version of each written into the RTL, every output pin of the twelve runs matched the
unchanged design cycle for cycle. Mutants 102 (ring slot 1 of the copy aligner) and 110 (the
refill FIFO's write pointer) were checked this way on the current RTL, and the others on the RTL
of earlier draws.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Survivor
     - What it changes, and why no check sees it
   * - palette SRAM: ``read_pending`` stuck at 1
     - The read register also loads between reads. The macro holds its read output between
       reads, so the register loads the same word.
   * - ``clock_gate``: test phase stuck at 1, or ``gate_enable`` stuck at 1
     - A register takes more shift edges than its phase gives it. This shows only while
       ``scan_en`` is high in test mode, where every output that is not a scan output is held and
       the scan outputs of the RTL are 0, because the chains exist only after scan insertion. The
       chain shift simulation on the final netlist counts every flop's shift edges.
   * - ``video_timing``: ``blank_pending`` not reset
     - The flop also loads in a pixel reset. It loads 0 there, because a blank start needs
       ``started``, and every pixel reset spans at least two clock edges.
   * - ``mem_bridge``: ``core_pointers_zero`` without the request and write-back terms
     - The memory side may acknowledge the reset handshake before it sees the core side's
       request and write-back pointers at zero. The core side clears them no later than the edge
       at which it raises its request, and both pass three flops, so they read zero once the
       request has been seen twice. The terms matter only when one synchroniser resolves a clock
       later than another, which zero-delay simulation never does.
   * - ``sdram_ctrl``: ``act_any_age`` set to 1 in every cycle without an ACTIVE
     - The count of clocks since the last ACTIVE holds other values, all from 1 to 3. Its only
       use is ``act_any_age >= 1``, which holds from reset on in both versions, and tRRD is kept
       by clearing ``rrd_met`` on every ACTIVE.
   * - copy aligner: ring slot 1 loads without a push
     - The slot also loads while the ring's write pointer is at it and no beat arrives. It then
       holds a queued beat only when four beats are queued, and the mutant overwrites that beat
       only in such a cycle without a pop. The sequencer lets reads run at most four beats ahead,
       and the cache takes the head beat once two are queued unless a copy read visit is open,
       which has ended by the time a fourth beat could arrive. No stream we ran queued more than
       three beats.
   * - refill FIFO: write pointer not cleared by the reset handshake
     - The memory side keeps its refill write pointer when the core side restarts the bridge.
       Without a memory reset that happens only after a core soft reset, which the parser applies
       once the cache is idle and the bridge has drained. Every refill has then pushed all 16 of
       its beats, so the four-bit pointer is already 0. ``rst_n`` and a memory reset clear the
       pointer with the memory side's own reset.

The case runs compare every tile that their stream writes with the model and check the video
pins against the SDRAM for at least one frame. The two Murphi models of the cache protocol run
with ``make model``, and the chain shift simulation and the four-state reset simulation run with
``make signoff``. Their results are kept in ``runs/``.
