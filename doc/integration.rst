Integration notes
=================

``fbd_chip`` is a 92-pad die of 3,507.84 um a side in IHP SG13G2. On the board it needs three
free-running clocks and a reset, and it connects to a USB 2.0 bridge with an 8-bit bus, a 16-bit
SDR SDRAM and a display that takes RGB666 with a pixel clock. Every interface is timed at our
pins against a clock that we forward on a pad of the same type as its data, so the board mainly
has to keep each interface's traces matched. What is seen on the pins is specified in the
Interface chapter, and the pad order with the bond pad positions is in the Pinout.

The figures below come from pass-18, the layout of commit 5aa1be8 with the sign-off
configuration and checks of commit 37fa752 (run record Pass-18). That layout is not signed off:
its open items are listed at the end.

Hand-off views
--------------

``make handoff`` writes these views of the final database into ``build/handoff``, together with
the timing and IR drop reports of its sign-off runs. It stops when the sign-off runs judged
another database, GDS or SDC than the ones it hands over.

==============================  ========================================================================
View                            Contents
==============================  ========================================================================
``fbd_chip.gds``                layout with seal ring and fill, checked for both before it is copied
``fbd_chip.lef``                abstract: outline, port pins on Metal5 over their bond pads, supply pins
                                on TopMetal2 over the supply bond pads, every used layer blocked
``fbd_chip.v``                  final netlist, without fill, pad spacers, bond pads and antenna diodes
``fbd_chip_pg.v``               the same netlist with supply pins
``fbd_chip_CORNER.lib``         Liberty model in functional mode, one for each sign-off corner
``fbd_chip_CORNER.spef``        parasitics of the routed database at that corner
``sdc/MODE.sdc``                constraints of each mode in the sign-off configuration
``reports/timing_MODE.txt``     worst setup and hold by clock group and port budgets at every corner
``reports/ir_drop.txt``         static IR drop per rail with the power of each mode's workload
==============================  ========================================================================

The corners are slow (1.08 V, 125 C), typical (1.2 V, 25 C) and fast (1.32 V, -40 C). The slow
and fast parasitics are the nominal extraction with every capacitance scaled by 1.12 and 0.88.

The Liberty models hold no timing arcs for the host bus pins, ``sdram_dq``, ``sdram_clk``,
``sdram_cke`` and ``sdram_cs_n``. Those interfaces are timed against clocks that we generate and
forward on output pins, which a Liberty cell cannot express, so the board must be checked
against the budgets in section Board timing, not against the models.

Clocks
------

=============  ===============  =========  ==============================================================
Pin            Frequency        Duty       Notes
=============  ===============  =========  ==============================================================
``clk_core``   up to 120 MHz               core clock; the tester drives 100 MHz in shift and 40 MHz in
                                           capture
``clk_mem``    100 MHz exactly  47 to 53%  SDRAM outputs launch on its falling edge. The refresh
                                           interval, the 100 us wait after reset and the device timing
                                           are counted in its cycles, so it may not run slower or faster.
``clk_pix``    up to 74.25 MHz  47 to 53%  ``video_clk`` is its inverse
=============  ===============  =========  ==============================================================

``clk_core`` and ``clk_pix`` may run slower than their rated frequencies. The engine rates and
the video timing then scale with them, and ``fbd_tb +test=slow_core`` runs ``clk_core`` at 5 MHz.
The three clocks are asynchronous to each other and need no fixed phase or ratio. Every signal
that crosses between them goes through a synchroniser, a Gray-coded FIFO pointer or a held value
behind a synchronised toggle. The setup uncertainty is 3% of each period. Each point of
duty-cycle error on ``clk_mem`` moves the SDRAM output lag by 0.1 ns and on ``clk_pix`` the video
lag by 0.13 ns, so the 47 to 53% range keeps at least 0.2 ns of the smallest output margins
derived in the Specification, section Pads and I/O timing.

We forward three clocks, each through a 30 mA output pad like its data:

=============  ================  =========================================================
Pin            Frequency         Source
=============  ================  =========================================================
``sdram_clk``  100 MHz           ``clk_mem`` at the SDRAM output registers' clock gate, through
                                 a delay line of about 2.8 ns at the slow corner; the pad's
                                 input side returns it to capture read data
``host_clk``   50 MHz            ``clk_mem`` divided by two, not inverted
``video_clk``  as ``clk_pix``    ``clk_pix`` inverted, so the display samples mid-pixel
=============  ================  =========================================================

The bridge must run its bus on ``host_clk``. In test mode every forwarded clock is held low.

Reset
-----

``rst_n`` resets every domain. It is asserted asynchronously, so it may go low at any time and
without clocks, and it is released in each domain through a two-flop synchroniser on that
domain's clock, so the three clocks must run when it rises. At power-up it must be held low for
at least 100 us with the clocks running, and during that time the SDRAM pins carry NOP with CKE
high. The reason is that after every reset, the power-up reset included, the memory controller
issues one PRECHARGE ALL 8 ``clk_mem`` cycles after the release, to close any bank that a reset
left open before its tRAS maximum of 100 us runs out. The device's own power-up wait must have
passed before that command. The controller then keeps NOP until 100 us after the release and
initialises the SDRAM before the first tile transfer and the first scanout line (the Interface
chapter, section SDRAM, gives the sequence). ``host_ready`` stays low until the command queue and
parser are out of reset, and the video pins stay black at least until the first frame that
starts after the SDRAM is ready. Configuration writes can also reset the core, memory and pixel
domains one at a time. The Interface chapter, section Resets, gives what each reset does to
traffic and tiles.

``test_mode`` and ``scan_en`` must be tied low on a functional board. ``scan_en`` must be low
whenever ``test_mode`` is low, because the clock-gate wrapper drives each gate's GATE pin with
``enable & ~scan_en & (~test_mode | phase[g])``, so ``scan_en`` high in functional mode stops
every gated register.

Board timing
------------

The board load is 8 pF on every signal pin: one device pin with a short trace. The output pads
are characterised up to 10 pF on their pad pin, which carries 0.37 pF of its own, so a heavier
load takes an output outside its tables. All delays are at our pins, from the rising edge of the
forwarded clock at its own pin.

=========  =================================================  =============  ==============  ==============
Interface  Pins                                               Reference      Input delay     Output delay
                                                              at the pin     min / max (ns)  min / max (ns)
=========  =================================================  =============  ==============  ==============
SDRAM      ``sdram_a``, ``sdram_ba``, ``sdram_cs_n``,         ``sdram_clk``  2.5 / 5.5       -0.8 / 4.5
           ``sdram_ras_n``, ``sdram_cas_n``, ``sdram_we_n``,
           ``sdram_cke``, ``sdram_dqm``, ``sdram_dq``
video      ``video_r``, ``video_g``, ``video_b``,             ``video_clk``                  0.0 / 5.0
           ``video_hsync``, ``video_vsync``, ``video_de``
host bus   ``host_data`` and ``host_valid`` in,               ``host_clk``   0.0 / 9.0       0.0 / 8.0
           ``host_ready`` and ``host_irq`` out
=========  =================================================  =============  ==============  ==============

The SDRAM input delays apply to ``sdram_dq``. With t_clock and t_data the board delays of a
clock trace and of a data trace to or from the device, the board must meet these:

- SDRAM and video outputs: the device's setup plus (t_data - t_clock) at most 4.5 ns (SDRAM) or
  5.0 ns (display), and its hold less (t_data - t_clock) at most 0.8 ns (SDRAM) or 0 ns
  (display). Matched traces leave the device's own figures.
- SDRAM read data: t_clock + tAC + t_data at most 5.5 ns, and t_clock + tOH + t_data at least
  2.5 ns. The clock to the device and the data coming back both count, so the SDRAM should sit
  next to the chip. The capture registers then keep about 4.2 ns of setup margin before cell
  delays.
- Host bus inputs: the bridge's clock-to-output plus t_clock + t_data between 0 and 9 ns.
- Host bus outputs: the bridge's setup plus (t_data - t_clock) at most 8 ns, and its hold less
  (t_data - t_clock) at most 0 ns.

The Specification, section Pads and I/O timing, derives how far each interface's data lags its
forwarded clock at both corners. Outputs that are not scan outputs are held at a constant in test
mode, as section Test mode and scan lists.

Supplies and IR drop
--------------------

============  ====  =============================================
Supply        Pads  Use
============  ====  =============================================
VDD, 1.2 V    5     core, two north and one on each other side
VSS           5     core, two west and one on each other side
IOVDD, 3.3 V  3     pad ring, two north and one west
IOVSS         2     pad ring, one north and one west
============  ====  =============================================

A core ring on TopMetal1 and TopMetal2 joins the core supply pads, each through a strap of
TopMetal fingers no wider than 25 um (wider TopMetal needs slits), and TopMetal1 and TopMetal2
straps cross the whole core. The static drop limit is 2% per rail at 1.25 times each mode's peak
power, which is 1.6% (19 mV) at the workload's own power. ``fbd_chip`` is the top level, so the
whole limit is the chip's share, counted from the core pads inward. The sign-off analysis takes
the supplies as ideal at the ten core pads, so the drop in the package, bond wires and board
comes on top of it and must be budgeted at integration. The pads' own current and the IOVDD and
IOVSS rails are not analysed.

==========  ========  ==============  ===========  ===========
Mode        Power     of it in pads   VDD drop     VSS drop
==========  ========  ==============  ===========  ===========
functional  425.8 mW  336.0 mW        0.37%        0.42%
shift       234.4 mW  104.4 mW        0.46%        0.52%
==========  ========  ==============  ===========  ===========

These are pass-18's sign-off figures at the typical corner, with the 8 pF board load on every
signal pin. The functional window is one video line of a full-screen transform-coded update in
which every tile evicts a dirty one and scanout fetches 1280-pixel lines, with the SDRAM busy in
94.0% of its cycles. The shift window is 50 shifts of random data after 1,320, when every chain
holds random data.

Process monitor keep-out
------------------------

A 250 um square at the core's northeast corner, from (2,864.72, 2,864.72) to (3,114.72,
3,114.72) um in die coordinates, holds no cell or macro of ours, fill included. It is kept for the
family's ring-oscillator process monitor, which is placed there at integration. Our power grid
runs over the whole core, this square included, with TopMetal1 and TopMetal2 straps at a 60 um
pitch, so the monitor can take VDD and VSS from the straps above it. Its current is not part of
the IR drop figures above.

Test mode and scan
------------------

``test_mode`` high switches every clock root to the ``clk_core`` pad and every domain reset to
``rst_n``, turns ``sdram_dq`` into inputs and holds every output that is not a scan output at a
constant. The forwarded clocks, ``host_ready``, ``host_irq``, ``sdram_a``, ``sdram_ba``,
``sdram_cke``, ``video_b[5:4]``, ``video_hsync``, ``video_vsync`` and ``video_de`` are held low,
and ``sdram_cs_n``, ``sdram_ras_n``, ``sdram_cas_n``, ``sdram_we_n`` and ``sdram_dqm`` are held
high. The SRAMs are inert in test mode, and pattern generation treats their read registers as
unknown.

There are 16 scan chains in four groups of four. Chain i shifts in from ``sdram_dq[i]``, out on
the i-th of ``video_r[0:5]``, ``video_g[0:5]``, ``video_b[0:3]``, and belongs to group i / 4
(rounded down). On pass-18 the chains hold 1,280 flops each. A one-hot phase counter,
kept out of the chains, gives each test-clock pulse to one group in turn, so every group sees one
edge in four. Four pulses make a frame, in which groups 0 to 3 each clock once, in that order.

The tester holds ``test_mode`` and ``rst_n`` high through shift and capture. A pattern set starts
with ``rst_n`` low in test mode, which resets every domain and sets the phase counter to group 0,
and every burst of pulses is a whole number of frames, so that every frame starts with group 0.
Each pattern then runs in this order:

1. Shift with ``scan_en`` high and the ``clk_core`` pad at 100 MHz. Each group shifts once every
   40 ns, 10 ns after the group before it, and each frame moves one bit into and out of every
   chain. Scan inputs are sampled and scan outputs launched against the group's clock at the
   ``clk_core`` pin, with 0 to 10 ns of input and output delay.
2. Stop the clock for at least 40 ns after the last shift pulse, lower ``scan_en`` and apply the
   primary inputs, and keep the clock stopped for at least 100 ns more.
3. Capture one frame at 40 MHz: four pulses 25 ns apart, in which groups 0 to 3 each capture
   once.
4. Stop the clock for at least 100 ns, raise ``scan_en``, and keep it stopped for at least 40 ns
   before the next shift, which unloads this pattern and loads the next.

``scan_en`` and the inputs therefore change only while the clock is stopped, with one group
period of quiet before and after, so the constraints of both modes may hold ``scan_en`` constant
and capture takes its inputs as static. Capture is stuck-at only. At 40 MHz adjacent groups are
25 ns apart, which covers every functional path, so no path is tested at speed.

Open items
----------

These are open on pass-18 and stand as rows of the sign-off's list of open items:

- Functional setup misses by 0.516 ns at the slow corner (49 endpoints, TNS -7.49 ns), nearly
  every one a tile-cache bank's read data. It is met at the typical and fast corners. Hold is met
  in every mode at every corner, and the SDRAM outputs meet setup and hold at every corner.
- The shift-mode scan-port delays are timed from the clk_core pin on virtual clocks. The
  sign-off's sdc check takes their reference at a group clock's arrival at one of its clock gates
  instead, 2.05 to 2.19 ns later at the slow corner, and fails them on a 'tool:' row.
- Slew and capacitance: 129 pins over the slew limit at the slow corner, the bond pads of the
  board-facing pads, which carry the pad's edge into the 8 pF board load, and 37 over the
  capacitance limit at the banks' read data pins and two bank data-gate clocks.
- The ``sdram_clk`` clock stands on its pad pin rather than its port, because OpenSTA gives a
  generated clock on a bidirectional port no latency, so the constraint checks on that port stay
  open.
- The core is at 56.96% utilisation against the specification's 53%.
- The kit's extra DRC rules, run on windows of the GDS, mark three recommended or grid rules
  inside cells placed unchanged: TopVia2 under the bond pad cell's own opening (Pad.kR), the bond
  pads against the I/O cells' Activ (Pad.d1R) and Metal1 pin shapes off the 5 nm grid in the
  kit's I/O clamp cells and an SRAM sub-cell. They were not run over the whole die.
- The transform figure reads 48.105 against 48.0, one step of the host_irq grid above the
  engine's 48 cycles a tile.
- The Liberty models have no arcs on the host bus, ``sdram_dq``, ``sdram_clk``, ``sdram_cke``
  and ``sdram_cs_n`` (section Hand-off views).
