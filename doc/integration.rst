Integration notes
=================

``fbd_chip`` is a 92-pad die of about 2.93 mm a side in IHP SG13G2. It needs three free-running
clocks, a reset, a USB 2.0 bridge with an 8-bit bus, a 16-bit SDR SDRAM and a display that
takes RGB666 with a pixel clock. Every interface is timed at our pins against a clock that we
forward on a pad of the same type as its data, so the board only has to keep each interface's
traces matched. The pin functions and everything seen on them are in the Interface chapter.

Pins
----

Pads are listed in placement order, north and south from west to east, east and west from south
to north. Signal pads are ``sg13g2_IOPadIn`` for inputs, ``sg13g2_IOPadOut30mA`` for outputs and
``sg13g2_IOPadInOut30mA`` for ``sdram_dq`` and ``sdram_clk``.

=====  ==================================================================================================
Side   Pads in order
=====  ==================================================================================================
North  IOVDD, ``host_data[0:3]``, VDD, ``host_data[4:7]``, IOVSS, ``host_valid``, ``host_ready``,
       ``host_irq``, ``host_clk``, VSS, ``clk_core``, ``clk_mem``, ``clk_pix``, ``rst_n``, VDD, IOVDD
East   ``video_clk``, ``video_hsync``, ``video_vsync``, ``video_de``, ``video_r[0:5]``, VDD,
       ``video_g[0:5]``, VSS, ``video_b[0:5]``
South  ``sdram_cke``, ``sdram_cs_n``, ``sdram_ras_n``, ``sdram_cas_n``, ``sdram_we_n``, ``sdram_dqm``,
       ``sdram_ba[0:1]``, ``sdram_a[0:5]``, VDD, ``sdram_a[6:11]``, VSS, ``test_mode``, ``scan_en``
West   ``sdram_clk``, IOVSS, ``sdram_dq[0:3]``, VSS, ``sdram_dq[4:7]``, VDD, ``sdram_dq[8:11]``, IOVDD,
       ``sdram_dq[12:15]``, VSS
=====  ==================================================================================================

``test_mode`` and ``scan_en`` must be tied low on a functional board. ``scan_en`` is ignored
while ``test_mode`` is low.

Clocks and reset
----------------

============  =========  ======================================================================
Pin           Frequency  Notes
============  =========  ======================================================================
``clk_core``  120 MHz    100 MHz from the tester in test mode
``clk_mem``   100 MHz    duty cycle 47 to 53%, because SDRAM outputs launch on its falling edge
``clk_pix``   74.25 MHz  duty cycle 47 to 53%, because ``video_clk`` is its inverse
============  =========  ======================================================================

The three clocks are asynchronous to each other and need no fixed phase or ratio.
``host_clk`` (50 MHz) is ``clk_mem`` divided by two inside the chip, and the bridge must run its
bus on it. Each point of duty-cycle error on ``clk_mem`` moves the SDRAM output lag by 0.1 ns,
so the 47 to 53% range keeps at least 0.2 ns of the margin derived in the Specification,
section Pads and I/O timing.

``rst_n`` may be asserted at any time, without clocks. It must stay low for at least 1 us with all
three clocks running, so that every domain's synchroniser sees it. After the release the memory
controller spends 100 us initialising the SDRAM before the first tile transfer and the first
scanout line, and the video pins show black until the first frame after that.

Board timing
------------

All delays are at our pins, measured from the rising edge of the forwarded clock at its pin, with
10 pF of load on every output.

=========  =====================================================================  ===============================================================
Interface  Our requirement                                                        What the board must provide
=========  =====================================================================  ===============================================================
SDRAM out  data changes 0.85 to 5.2 ns after ``sdram_clk``                        clock, command, address and data traces of equal length, so the
                                                                                  device sees the lag we drive
SDRAM in   read data valid 2.5 to 5.5 ns after ``sdram_clk``                      device tOH of 2.5 ns and tAC of at most 5.5 ns, counted with
                                                                                  the round trip of clock and data traces
video      data stable from 5.0 ns before ``video_clk``                           display setup at most 5.0 ns and hold at most 0 ns, on matched
                                                                                  traces
host in    ``host_data`` and ``host_valid`` 0 to 9 ns after ``host_clk``          bridge outputs valid within 9 ns of ``host_clk`` at our pin,
                                                                                  traces included
host out   ``host_ready`` and ``host_irq`` change 10 to 11 ns after ``host_clk``  bridge setup at most 8 ns and hold at most 0 ns
=========  =====================================================================  ===============================================================

The SDRAM read window is taken at our pins, while ``sdram_clk`` returns to the capture registers
through its own pad. Any delay of the clock trace to the device and of the data trace back
therefore moves the read window later, and it comes out of the capture setup margin (4.2 ns
before cell delays), so the SDRAM should sit next to the chip.

Test mode and scan
------------------

``test_mode`` high switches every clock root to the ``clk_core`` pad and every domain reset to
``rst_n``, turns ``sdram_dq`` into inputs and holds every output that is not a scan output at a
constant. The forwarded clocks, ``host_ready``, ``host_irq``, ``sdram_a``, ``sdram_ba``,
``sdram_cke``, ``video_b[5:4]``, ``video_hsync``, ``video_vsync`` and ``video_de`` are held low,
and ``sdram_cs_n``, ``sdram_ras_n``, ``sdram_cas_n``, ``sdram_we_n`` and ``sdram_dqm`` are held
high.

There are 16 scan chains. Chain i shifts in from ``sdram_dq[i]`` and out on the i-th of
``video_r[0:5]``, ``video_g[0:5]``, ``video_b[0:3]``.

==========  ===================================================================================
Setting     Value
==========  ===================================================================================
pins        ``test_mode`` = 1, ``scan_en`` = 1, ``rst_n`` = 1 throughout the shift
test clock  100 MHz on ``clk_core``, while ``clk_mem`` and ``clk_pix`` may stop
shift       four groups of four chains, each group one edge every 40 ns, the groups 10 ns apart
scan in     0 to 10 ns input delay against the group's shift clock at the ``clk_core`` pin
scan out    0 to 10 ns output delay against the same clock
==========  ===================================================================================

A one-hot phase counter, kept out of the chains, picks the group for each test-clock edge, and
``rst_n`` sets it to group 0. Which chains belong to each group and how long they are is decided
when the chains are stitched after placement (balanced within 5%), and is to be measured by the
placement run. Only shift is timed. A capture cycle (``scan_en`` low in test mode) clocks every
domain on one edge that no mode constrains, so capture results are not to be trusted until a
capture mode is added.

Supplies
--------

============  ====  ==========================================
Supply        Pads  Notes
============  ====  ==========================================
VDD, 1.2 V    5     core, two north and one on each other side
VSS           5     core, two west and one on each other side
IOVDD, 3.3 V  3     pad ring, two north and one west
IOVSS         2     pad ring, one north and one west
============  ====  ==========================================

A core ring on TopMetal1 and TopMetal2 joins the core pads, and the grid keeps the static drop
within 2% per rail at 1.25 times each mode's peak power (functional and shift). A 250 um square at
the core's northeast corner is kept free of cells and macros for the family's ring-oscillator
process monitor, which is placed there at integration. The power grid crosses it.
