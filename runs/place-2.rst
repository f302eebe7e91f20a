Placement run 2
===============

This is the second run of the whole design through synthesis, floorplan
and placement, with the pipelined cache, copy engine and transform decoder
and with the pad-side cells placed by the flow. It was run with
``make place`` from a clean copy of the repository at commit 659d8fe with
the working tree as it stood: the cache sources (``tile_cache.sv``,
``cache_banks.sv``, ``cache_conflict.sv``, ``cache_lookup.sv``,
``cache_memory.sv``) and ``copy_engine.sv`` not yet committed,
``copy_sequencer.sv`` modified, and the flow changes described below
(``Makefile``, ``flow/config.mk``, ``flow/after_global_place.tcl``,
``flow/pad_cells.tcl``). It used 8 threads and OpenROAD 26Q2.

The run reached detailed placement (3_5). Its timing repair was stopped
after 17 minutes without a result, so there is no repaired database, and
every place-2 figure below is from 3_5. Timing was taken with
``flow/report_timing.tcl``, one corner a session, and clocks are ideal
throughout.

Pad paths
---------

In place-1 every output port failed by 1 to 2 ns. Each output path runs
from a launch register through the test-mode hold gate (or the scan-out
mux, or the clock hold mux) into the pad's ``c2p`` pin. These gates are
drive 1 cells, and global placement left them 150 to 250 um from their
pads, so the pad saw a 2.5 ns input slew and took 6.2 ns instead of
4.4 ns::

   0.34   10.34 ^ u_core.u_host_if.host_irq$_DFF_NN0_/Q (sg13g2_sdfrbpq_1)
   0.95   11.29 ^ _200194_/Y (sg13g2_nor2b_1)        slew 2.58
   6.17   17.46 ^ u_pad_host_irq/pad (sg13g2_IOPadOut30mA)

``flow/pad_cells.tcl`` now runs after global placement, once the chains
are stitched. For every ``c2p`` and ``c2p_en`` pin of a signal pad it
inserts a ``buf_8`` that drives the pad pin alone, sizes the gate behind
it to drive 2 (``nor2b_2``, ``mux2_2`` and so on), and places the buffer,
the gate and the gate's launch register at the free spot of the core
nearest to the pad pin. On the input side the register that ``p2c`` feeds
is placed there as well. The clock, reset and test-mode pads fan out to
many cells and are left alone. Detailed placement legalises the moved
cells, and the repair steps after it do not move cells, so they stay by
their pads. The flow's ``dont_touch`` is only on the nets between pads and
ports, so it did not block the sizing. The same path after the change::

   0.29   10.29 ^ u_core.u_host_if.host_irq$_DFF_NN0_/Q (sg13g2_sdfrbpq_1)
   0.19   10.48 ^ _200194_/Y (sg13g2_nor2b_2)
   0.39   10.86 ^ pad_buffer_65/X (sg13g2_buf_8)    slew 0.11
   4.37   15.23 ^ u_pad_host_irq/pad (sg13g2_IOPadOut30mA)

Macros stand on the core edge in front of many pads (bank 0 and the
command queue on the north side, the tag store on the south side, the
scanout FIFO and the keep-out on the east side). The spot search steps
along the edge and inwards in 5 um steps and avoids the macros with their
halo and every hard blockage. For the host and SDRAM address pads the
nearest free rows are about 80 um inside the core, which the ``buf_8``
drives without trouble.

To see the effect alone, we first ran the script on the globally placed
database of place-1 and took it through ``repair_design``, detailed
placement and timing repair with the same settings. With the same
netlist, the ports went from failing to passing:

==================  ========  ============================
Group               place-1   place-1 with the pad cells
==================  ========  ============================
host_clk (ports)    -1.16     +0.89
sdram_clk (ports)   -1.03     +1.61
video_clk (ports)   -1.93     +0.26
clk_core            -2.33     -2.20
==================  ========  ============================

Failed attempts
---------------

The first attempt of this run stopped in global placement::

   Error: global_place.tcl, 78 can't read "::core_box": no such variable

The flow sources its hooks from inside a procedure, so the script's
top-level variables were local. They are now declared global.

The second attempt ran to the end, but ``pad_cells`` left all 60 launch
registers where global placement had put them::

   pad_cells: left in place u_core.u_sdram_phy.sdram_a\[1\]$_DFF_N_ (also drives other cells)

Once the chains are stitched, every register also drives the scan input
(``SCD``) of the next flop in its chain, so no register had a single load.
The script now leaves scan-data pins out when it counts loads. The
second attempt is listed below as place-2a, since it shows what the
buffers and gates achieve without the registers.

Scan data in functional mode
----------------------------

In place-1 the chains were not stitched. With them stitched, the
functional timing also reported paths into the scan-data pins (``SCD``)
and the lockup latches, which are never used in functional mode, such as
``sdram_dq[8]`` into ``g_dq_oe[8].enable/SCD`` at -8.96 ns and
``clk_mem`` at -6.57 ns into a write FIFO entry's ``SCD``.
``constraints/func.sdc`` now cuts every path to a ``SCD`` pin and to a
lockup latch's ``D`` pin, since shift is timed by ``constraints/shift.sdc``.
The change was made while this run was in its timing repair, so the run's
own repair still saw these paths. All figures below were read with the new
file.

Recovery
--------

The SDRAM pad registers no longer have an asynchronous reset, so the
place-1 recovery failures from ``u_clock_reset.u_sync_mem`` into
``u_sdram_phy`` are gone. The worst recovery path is now the core reset
into the cache lookup, at -0.53 ns on 3_5::

   0.31    0.31 ^ u_core.u_clock_reset.u_sync_core.sync_out$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
   1.08    1.39 v _194810_/Y (sg13g2_a21oi_1)        slew 3.87, 0.15 pF
   1.01    2.40 ^ _194812_/Y (sg13g2_inv_1)
   ...  seven levels of repair buffers, mostly buf_1
   0.48    8.26 ^ u_core.u_tile_cache.u_lookup.init_set[4]$_DFFE_PN0N_/RESET_B

``repair_design`` does buffer the reset nets as trees, and nothing on them
is ``dont_touch``. What it leaves is the test-mode reset select
(``a21oi_1``) driving 0.15 pF with a 3.9 ns slew, and a tree built of
``buf_1`` cells. The slew is under the library limit, so the repair does
not act on it. The timing repair is the step that should size these.

Timing
------

Setup at the slow corner and hold at the fast corner, in ns. Place-1's
figures are from its record.

==================  ===========  ===========  ===========
Group               place-1 3_5  place-2 3_5  place-1
                                              3_place
==================  ===========  ===========  ===========
clk_core            -13.75       -19.16       -2.33
clk_mem             -5.68        -1.46        -1.90
clk_pix             +5.75        +5.49        +5.70
clk_host            +3.69        +3.82        +3.69
host_clk (ports)    -1.16        -0.34        -1.16
sdram_clk (ports)   -1.01        +0.50        -1.03
video_clk (ports)   -2.46        -0.01        -1.93
Recovery            -2.61        -0.53        -1.22
Setup TNS           -20,196      -20,038      -2,746
Setup endpoints     6,380        7,218        3,823
Hold WNS            -0.29        -0.28        0.00
Hold endpoints      378          300          0
Utilisation         54.76%       55.79%       55.00%
==================  ===========  ===========  ===========

On the same stage the ports gain 0.8 to 2.5 ns, and with the place-1
netlist the timing repair took them all to positive slack (see Pad paths).
``clk_mem`` is 4 ns better at this stage. The hold misses at 3_5 are
again SRAM data and address pins (``A_DIN``, ``A_ADDR``, ``B_ADDR``),
which the timing repair fixed in place-1.

The second attempt (place-2a), with the buffers and gates at the pads but
the registers where global placement put them, read -0.35 ns (host),
+0.11 ns (SDRAM) and -0.38 ns (video) on its 3_5. Moving the registers is
worth 0.4 ns on the video and SDRAM ports. On the host port it gains
nothing yet, because ``host_irq``'s register now drives the next flop of
its chain across the core (0.27 pF, 1.35 ns from clock to Q). The chains
are stitched before the pad cells are placed, so the stitcher does not see
the new place. The stitcher should run after ``pad_cells`` and look
through the pad buffer for its scan-out mux.

Worst paths by unit
-------------------

Violating endpoints on 3_5, grouped by the unit of the startpoint and of
the endpoint, as ``flow/report_timing.tcl`` writes them.

.. list-table::
   :header-rows: 1

   * - Start unit to end unit
     - Worst
     - Endpoints
     - Worst endpoint
   * - ``u_tile_cache.u_lookup`` to ``u_tile_cache.u_banks``
     - -19.16
     - 1,128
     - ``g_bank[1]`` ``A_MEN``
   * - ``u_tile_cache.u_lookup`` to ``u_tile_cache.u_memory``
     - -15.25
     - 17
     - ``refill_read_slot[1]``
   * - ``u_tile_cache.u_lookup`` to ``u_mem_bridge.u_refill_fifo``
     - -11.88
     - 16
     - ``read_select[0]``
   * - ``u_tile_cache.u_lookup`` to itself
     - -10.15
     - 148
     - tag store ``A_MEN``
   * - ``u_tile_cache.u_lookup`` to the fill unit, palette decoder, copy
       engine, transform output and their clock-gate enables
     - -9.20 to -3.78
     - about 560
     - ``row_start_tile[8]``, ``select[1]``, ``u_cg_refill`` ``GATE``
   * - ``u_mem_bridge.u_link`` to ``u_tile_cache.u_lookup``
     - -6.60
     - 561
     - ``writeback_tile[4]``
   * - ``u_copy_engine.u_aligner`` to itself
     - -5.46
     - 3,050
     - ``wr_data[325]``
   * - ``u_xform_dec.u_columns`` to itself and to ``u_xform_dec.u_rows``
     - -4.66
     - 78
     - ``g_unit[2].coef[5]``, ``row_count[4]``
   * - ``u_clock_reset.u_sync_core`` to ``u_tile_cache.u_lookup`` (recovery)
     - -0.53
     - few
     - ``init_set[4]`` reset pin

Before the timing repair the cache lookup is worse than in place-1
(-19.16 against -13.75 ns), and most of its failing endpoints are now the
bank enables and write data (1,128 endpoints).

Utilisation and congestion
--------------------------

``scripts/check_floorplan.py`` passes every item on 3_5 (pads, core,
keep-out, bank column, macros, supplies, layers, scan flops, and the 16
chains of 1,149 flops, 18,384 in all). Utilisation stays pending at
55.79% after the repair buffers, against 54.76% in place-1, because
synthesis now leaves more cells (67,266 cells of about 1.36 mm2 besides
ABC's buffers, against 67,339 cells of 1.327 mm2) and there are 745 more scan
flops::

   MISS  utilisation   55.79% (cells 1846099 um2, macros 1501362 um2, core 5999756 um2), target 53% +- 1.0

``flow/place_views.py`` gives this RUDY estimate over 20 um bins:

========  ======  ===============  =====  =================
Database  Median  99th percentile  Max    Bins over 1.0
========  ======  ===============  =====  =================
place-1   0.29    0.99             1.49   145 (0.96%)
place-2   0.36    1.04             1.43   223 (1.47%)
========  ======  ===============  =====  =================

Both are 3_5. The hot bins are just north of the tag store, between it and
the bank column, and along the east face of the bank column at mid
height, where the bank data leaves the column. Global routing was not
run, so these are estimates. ``doc/layout.png`` is the placement of 3_5.

Not done
--------

- The timing repair (3_6) did not finish, so ``make timing-place`` was not
  run on a repaired ``3_place.odb``. The figures were read with the same
  script on 3_5, with the scan-data cut added. The file named
  ``3_place.odb`` in the run folder is the flow's copy of 3_5.
- No clock tree and no global route, so every figure has ideal clocks.
- Hold at the ports was not judged (it needs the tree).
- ``make early`` was not run on this database.
- The pad-cell result on the place-1 netlist came from the flow's repair
  steps run by hand on that database, not from ``make place``.
- The forwarded-clock latencies in ``constraints/func.sdc`` are still the
  estimates of place-1. The hold muxes of the forwarded clocks are now
  ``mux2_2`` cells with a ``buf_8`` behind them, so the estimates should be
  taken again when the tree is built.

After the run
-------------

The false path to the scan-data pins was taken out of ``constraints/func.sdc`` again. On this
run's netlist the sign-off early run failed two checks with it: ``exceptions`` judged it a blanket
(no ``sdram_clk`` path left to time in func), and ``constrained`` found the crossings into the
synchronisers' first stages unbounded, because the false path overrode their maximum delays.
Without it the early run passes ``sdc`` and ``exceptions`` as before. The stitched scan-data paths
are timed in func again until the flow holds ``scan_en`` at 0 by case analysis in its own
functional timing.
