Interface
=========

The host driver sends screen updates as a stream of 32-bit commands over an 8-bit host bus. The
chip decodes them into 8x8 tiles of RGB565 pixels, keeps the whole surface in a 16-bit SDR
SDRAM and shows the framebuffer part of it on a 720p RGB666 video port. A testbench sees the
design only at these three interfaces and at ``host_irq``, and this chapter says what it must
see there. The reference model (``model/fbd_model.py``) implements every rule below that
concerns pixels, and the test streams in ``tests/cases`` are checked against it.

Pins
----

Inputs are sampled and outputs launched as the Clock column says. Forwarded clocks leave through
the same pad type as the data they time.

==================  =====  =========  ==============================================================================
Pin                 Dir    Clock      Function
==================  =====  =========  ==============================================================================
``clk_core``        in                core clock, up to 120 MHz (test clock at 100 MHz in test mode)
``clk_mem``         in                memory clock, exactly 100 MHz
``clk_pix``         in                pixel clock, up to 74.25 MHz
``rst_n``           in     async      chip reset, active low
``host_clk``        out               ``clk_mem`` divided by two (50 MHz), not inverted
``host_data[7:0]``  in     host_clk   command bytes, sampled on the rising edge
``host_valid``      in     host_clk   ``host_data`` holds a byte
``host_ready``      out    host_clk   the chip takes a byte at the next rising edge, launched on the falling edge
``host_irq``        out    host_clk   one-period pulse for each IRQ command, launched on the falling edge
``sdram_clk``       inout             ``clk_mem`` delayed by 1.5 to 2 ns, its input side returns it for read capture
``sdram_a[11:0]``   out    sdram_clk  row and column address
``sdram_ba[1:0]``   out    sdram_clk  bank
``sdram_cs_n``      out    sdram_clk  chip select
``sdram_ras_n``     out    sdram_clk  row address strobe
``sdram_cas_n``     out    sdram_clk  column address strobe
``sdram_we_n``      out    sdram_clk  write enable
``sdram_cke``       out    sdram_clk  clock enable
``sdram_dqm``       out    sdram_clk  mask for both bytes
``sdram_dq[15:0]``  inout  sdram_clk  data, scan inputs 0 to 15 in test mode
``video_clk``       out               ``clk_pix`` inverted, so the display samples mid-pixel
``video_r[5:0]``    out    video_clk  red, scan outputs 0 to 5 in test mode
``video_g[5:0]``    out    video_clk  green, scan outputs 6 to 11 in test mode
``video_b[5:0]``    out    video_clk  blue, bits 3:0 are scan outputs 12 to 15 in test mode
``video_hsync``     out    video_clk  horizontal sync, active high
``video_vsync``     out    video_clk  vertical sync, active high
``video_de``        out    video_clk  active pixel
``test_mode``       in     static     1 selects test mode
``scan_en``         in     static     1 shifts the scan chains, and it must be low whenever ``test_mode`` is low
==================  =====  =========  ==============================================================================

SDRAM outputs come from registers clocked on the falling edge of ``clk_mem`` next to their pads.
Video outputs come from rising-edge ``clk_pix`` registers. Test mode is described in the
Integration notes, section Test mode and scan. Everything below is for functional mode
(``test_mode`` and ``scan_en`` at 0).

Host bus
--------

A byte moves at a rising edge of ``host_clk`` where ``host_valid`` and ``host_ready`` are both high.
The host may hold ``host_valid`` low for any number of cycles, and the chip may drop
``host_ready`` at any time. Bytes are packed into words little-endian, so the first byte of a
word lands in bits 7:0. ``host_ready`` is low while the command queue is full and while the
queue or the parser behind it is in reset.

Each IRQ command gives exactly one ``host_irq`` pulse, one ``host_clk`` period long, and two pulses
are separated by at least one low period.

Commands
--------

A command is a whole number of words, and bits 31:28 of its first word (w0) hold the opcode.
Unused bits are zero and ignored.

======  ==============  ===============  =====================================================================
Opcode  Command         Words            Fields
======  ==============  ===============  =====================================================================
0x0     NOP             1
0x1     CONFIG          2                w0[7:0] register, w1 value
0x2     IRQ             1                pulse ``host_irq`` once every earlier command's cache writes have landed
0x3     WAIT_VBLANK     1                dispatch nothing further until the next start of vertical blanking
0x4     FLUSH           1                write back every dirty tile (see Order below)
0x5     FILL            3                w0[15:0] colour, w1 position, w2 size
0x6     COPY            4                w1 source position, w2 destination position, w3 size
0x7     PALETTE_LOAD    1 + ceil(n/2)    w0[15:8] first index, w0[7:0] n - 1, then the entries
0x8     PALETTE_TILE    1 + ceil(r/2)    w0[24:16] ty, w0[13:8] r - 1, w0[7:0] tx, then the runs
0x9     XFORM_TILE      2 + s            w0[24:16] ty, w0[7:0] tx, w1 counts, then s bitstream words
0xA-F   reserved        1                treated as NOP
======  ==============  ===============  =====================================================================

Positions and sizes are in pixels, with y or h in bits 27:16 and x or w in bits 10:0. Tile
(tx, ty) covers pixels 8tx to 8tx + 7 and 8ty to 8ty + 7, and its pixel p = 8 row + col is in
raster order. The surface is 1280 x 3272 pixels (160 x 409 tiles).

A FILL or COPY rectangle must satisfy w >= 1, h >= 1, x + w <= 1280 and y + h <= 3272, for the
source and the destination of a COPY alike. The parser drops a command that breaks this rule as if
it were a NOP. A PALETTE_TILE or XFORM_TILE with tx >= 160 or ty >= 409 is read in full and
dropped in the same way.

FILL writes ``colour`` to every pixel of its rectangle and leaves the other pixels of partly
covered tiles as they were. COPY moves exactly the pixels of its rectangle, and when source and
destination overlap the result is as if the whole source had been read before any destination
pixel was written (memmove). We call ``(source - destination) mod 8`` in x and y the offset of a
copy. Offset (0, 0) is an aligned copy, and any other offset makes each destination tile take
pixels from up to four source tiles.

Palette
-------

PALETTE_LOAD writes n entries (1 to 256) starting at the first index, wrapping from 255 to 0.
Entries are packed two a word, entry 2i in bits 15:0 and entry 2i + 1 in bits 31:16. The
palette holds undefined values after any reset until it is loaded.

PALETTE_TILE paints the 64 pixels of one tile in raster order with r runs (1 to 64). Runs are
packed two a word, the first in bits 15:0, and a run is ``{length - 1 [13:8], index [7:0]}``. A
run is ``length`` pixels of palette entry ``index``. Runs past pixel 63 are cut and pixels that no
run reaches are written 0x0000, so the whole tile is always written. For example, runs (5 of
entry 1, 7 of entry 2, 11 of entry 3) paint pixels 0 to 22 and clear pixels 23 to 63.

Transform tiles
---------------

Word w1 of XFORM_TILE holds ``s [31:24]``, ``n_cg [22:16]``, ``n_co [14:8]`` and ``n_y [6:0]``.
The s bitstream words are read most significant bit first, starting with bit 31 of the first
word. They hold n_y coefficient pairs for the Y plane, then n_co for Co, then n_cg for Cg
(each count 0 to 64). A pair is a run coded ue(v) followed by a level coded se(v), both
Exp-Golomb of order 0. The se(v) code number k maps to (k + 1)/2 when k is odd and to -k/2 when
k is even.

Within a plane the position starts at -1 and each pair adds run + 1. The coefficient at that
position, index 8v + u with v the vertical frequency, takes the level modulo 4096 as a 12-bit
two's complement value. A pair whose position passes 63 is skipped, and every coefficient that no
pair sets is 0. Bits read past the end of the s words are ones. A code may have at most 12
leading zeros. With a longer code the tile's pixels are undefined, but the decoder still takes
exactly s words.

Each plane is inverted with 14-bit two's complement arithmetic that wraps, first along each of the
eight columns (over v) and then along each of the eight rows (over u). One 1D inverse takes
c[0..7] = [L3, H3, H2a, H2b, H1a, H1b, H1c, H1d] and uses one lifting step,
``pair(L, H) = (a, a - H)`` with ``a = L + ((H + 1) >>> 1)``, where ``>>>`` is an arithmetic
shift (floor):

- (L2a, L2b) = pair(L3, H3)
- (L1a, L1b) = pair(L2a, H2a) and (L1c, L1d) = pair(L2b, H2b)
- (x0, x1) = pair(L1a, H1a), (x2, x3) = pair(L1b, H1b), (x4, x5) = pair(L1c, H1c), (x6, x7) = pair(L1d, H1d)

This is the exact inverse of the S-transform L = floor((a + b)/2), H = a - b, applied to rows
and then to columns with three levels each, so an RGB888 tile coded that way comes back
unchanged before the last step. That step converts each pixel, still in 14-bit arithmetic:

- t = Y - (Cg >>> 1), G = Cg + t, B = t - (Co >>> 1), R = B + Co
- R, G and B are clamped to 0..255 and the pixel is ``{R[7:3], G[7:2], B[7:3]}``

For example, a tile whose only pair is Y coefficient 0 = 100 is grey 100 everywhere, pixel
0x632C. Adding Y coefficient 1 (u = 1, v = 0) = 4 makes the left four columns 102 (0x632C)
and the right four 98 (0x630C). Coefficient 8 (u = 0, v = 1) instead splits the top and bottom
halves the same way.

Configuration registers
-----------------------

CONFIG writes one register. Writes to other register numbers are ignored.

=======  ============  ================================================  =====================
Reg      Name          Fields                                            Reset value
=======  ============  ================================================  =====================
0x01     SCAN_BASE     [8:0] first tile row of the frame                 0
0x02     H_TIMING0     [11:0] h_active, [27:16] h_front                  1280, 110
0x03     H_TIMING1     [11:0] h_sync, [27:16] h_back                     40, 220
0x04     V_TIMING0     [11:0] v_active, [27:16] v_front                  720, 5
0x05     V_TIMING1     [11:0] v_sync, [27:16] v_back                     5, 20
0x06     SOFT_RESET    bit 0 core, bit 1 memory, bit 2 pixel             0, clears itself
=======  ============  ================================================  =====================

h_active must be a multiple of 8 up to 1280, and v_active a multiple of 8 up to 720. Each of
h_front, h_sync, h_back, v_front, v_sync and v_back may be 0, and a segment of length 0 is left
out of the line or frame. Note that a frame is shown only after enough vertical blanking (see
Video output). Registers 0x01 to 0x05 are reset by ``rst_n`` only. A write to one of them also
resets the pixel domain, so scanout restarts with the new value (see Resets).

Video output
------------

A line is h_active active pixels followed by h_front, h_sync and h_back blank pixel clocks, and
``video_hsync`` is high during the h_sync clocks. A frame is v_active active lines followed by
v_front, v_sync and v_back blank lines, and ``video_vsync`` is high for the whole v_sync lines,
changing where a line begins. ``video_de`` is high exactly for the active pixels of active lines,
and the colour pins are 0 elsewhere.

Active line y shows surface row 8 ((SCAN_BASE + y/8) mod 409) + y mod 8, pixels 0 to
h_active - 1. A pixel {R5, G6, B5} appears as ``video_r = {R5, R5[4]}``, ``video_g = G6`` and
``video_b = {B5, B5[4]}``. Scanout reads the SDRAM, never the cache, so a tile shows new
content only after it has been written back. A frame's fetch may begin at the start of the
vertical blanking before it, so each displayed pixel shows either what its SDRAM word holds at
that moment or a value that the word held at some time since that start, and never an older one.

Vertical blanking starts when line v_active - 1 ends its active pixels, where ``video_de`` falls
for the last time in the frame. This is the event that WAIT_VBLANK waits for.

A frame starts showing only if, at its start, the scanout FIFO holds the lesser of 128 words
(256 pixels) and half of the frame's h_active x v_active / 2 words. The fetch of a frame begins
at the start of the vertical blanking before it, so a frame whose preceding vertical blanking is
too short to fetch that much is black. As a rule, give the vertical blanking
(v_front + v_sync + v_back lines) at least 5 us and at least three lines, whichever is longer.

SDRAM
-----

The memory is 16-bit SDR SDRAM of 64 Mbit (4 banks of 4096 rows and 256 columns), run at
100 MHz with CAS latency 2. Tile ``tile_id = 160 ty + tx`` lives in bank ``tile_id[3:2]``, row
``tile_id[15:4]`` and columns ``{tile_id[1:0], p[5:0]}``, one pixel a word, so a tile is 64
consecutive columns of one row. The surface fills 4,188,160 of the 4,194,304 words.

After every chip or memory reset the controller initialises the device. It drives NOP with CKE
high, issues one PRECHARGE ALL 8 ``clk_mem`` cycles after the release, which closes any bank
that the reset left open before its tRAS maximum of 100 us runs out, and keeps NOP until 100 us
after the release. It then issues PRECHARGE ALL, two AUTO REFRESH and LOAD MODE. Because the
early PRECHARGE ALL also follows the power-up reset, ``rst_n`` must be held low for at least
100 us at power-up with the clocks running, so that the device's own power-up wait has passed
before it. During that time the SDRAM pins carry NOP with CKE high (see Resets).

Once initialised, the controller issues AUTO REFRESH at least every 7.8 us and meets the device
timing below. Cache transfers move whole tiles, and every WRITE has ``sdram_dqm`` low. Every word
that the memory side has accepted reaches the SDRAM within 10 us, unless a chip or memory reset
comes first.

=============================  =========
Parameter                      Clocks
=============================  =========
tRCD, tRP, tRRD, tMRD, tWR     2
tRAS (at most 100 us)          5
tRC, tRFC                      7
=============================  =========

Order
-----

Commands reach the engines in stream order, and the engines may work on several at once. What
is fixed is the order in which their writes land in the cache, which is stream order for every
tile, whatever engines write it. The table gives the outcome wherever two requests meet on one
tile, address or resource. Where it says the order is free, a testbench must accept either
result.

===========================================================  ==============================================================
Requests that meet                                           Outcome
===========================================================  ==============================================================
two commands write the same pixel                            the later command's value
a COPY reads pixels that an earlier command writes           the copy reads the written values
a COPY reads pixels that a later command writes              the copy reads the old values
COPY source and destination overlap                          memmove result
PALETTE_LOAD between two PALETTE_TILE commands                the first tile uses the old entries, the second the new
CONFIG, and the IRQ pulse                                    take effect once every earlier command's cache writes have landed
                                                             (a core SOFT_RESET waits longer, see Resets)
FLUSH                                                        waits for earlier cache writes, writes back every dirty tile
                                                             (it stays cached and clean), and later commands wait until
                                                             the memory side has accepted every written-back word
WAIT_VBLANK                                                  later commands wait for the next start of vertical blanking
a refill of a tile whose write-back is in flight             returns the written-back data
write-backs among themselves, and against scanout reads      free, within the 10 us rule above
when a dirty tile is written back (before a FLUSH)           free, so the SDRAM may hold old or new content until FLUSH
scanout of a tile written back during the frame              free, lines read before the write show old content
===========================================================  ==============================================================

An IRQ after a FLUSH therefore means that every earlier tile has been accepted by the memory
side, and unless a chip or memory reset comes first, it is in the SDRAM 10 us later. Every test
stream ends this way, and the expected SDRAM contents hold from then on.

Resets
------

``rst_n`` resets every domain. Register 0x06 resets one domain of the core, memory and pixel
domains. A soft reset of one domain also resets the far side of each asynchronous FIFO that
touches it (command queue, memory bridge, scanout FIFO), and both sides of such a FIFO keep their
ports not ready until each side has seen the other's release. No port accepts a transfer while
the logic behind it is in reset, and each accepts one in the first cycle after its reset ends.
A soft reset is applied like any CONFIG write, once every earlier command's cache writes have
landed. A core soft reset waits further, until the cache is idle, the memory bridge has passed
every queued request and write-back word to the memory side, and the memory side has finished
the transfer. A core soft reset sent in the command stream therefore never cuts a write-back, and
every word that the cache wrote back before the reset reaches the SDRAM.

While ``rst_n`` is low the SDRAM pins carry NOP with CKE high from the first falling edge of
``clk_mem`` that follows a rising one. The device may still sample the command launched before
that edge.

==========  =======================================  ===============================================================
Reset       Traffic in flight                        Tiles lost
==========  =======================================  ===============================================================
``rst_n``   everything stops, the cache tags and     every tile that was dirty in the cache, every tile of a
            queued commands are cleared, registers   command not finished, and a tile whose write-back was on the
            take their reset values, the SDRAM is    SDRAM pins (its words may be part old, part new). The SDRAM is
            initialised again                        not cleared.
core        the command queue (both sides), parser,  every tile that is dirty in the cache when the reset is applied,
            engines, cache and both sides of the     and every command queued behind the reset. Every word that the
            memory bridge are reset once the bridge  cache wrote back before the reset reaches the SDRAM. Registers
            is empty and the memory side has         0x01 to 0x05 and the pixel and memory domains are unaffected.
            finished the transfer, and the tags are
            written invalid
memory      the SDRAM controller, scanout fetch and  every tile whose write-back had been requested but not written
            both sides of the bridge and the write   in full, and any tile whose command waited for a refill that
            side of the scanout FIFO are reset, the  the reset cut (cut refills invalidate their way). Dirty tiles
            cache retires every cut transfer, the    in the cache stay. Video shows black until the first active
            SDRAM is initialised again               pixel of a frame after release.
pixel       the video timing and output and both     none. Scanout restarts at the first line of a frame, and that
            sides of the scanout FIFO are reset      first frame is black, after a pixel soft reset and after a write
                                                     to registers 0x01 to 0x05 alike. The framebuffer shows from the
                                                     next frame (with the vertical blanking of section Video output).
==========  =======================================  ===============================================================

A core soft reset discards everything queued behind it, including bytes that arrive before
``host_ready`` falls for the reset. A host should therefore send nothing after a core SOFT_RESET
until it has seen ``host_ready`` low and then high again, and should start again with a whole
command. Because the reset loses dirty tiles, a FLUSH should come before it when the tiles
matter.

Throughput
----------

The engines write tiles into the cache at the rates below, counted in ``clk_core`` cycles a tile
over a burst. The chip is built with ``XFORM_LANES`` = 4, so a transform tile takes 48 cycles
(3 x 64 / ``XFORM_LANES`` at other widths). The SDRAM cannot drain tiles that fast (see the
Specification, section Throughput), so the figures hold for bursts into the cache and need
hitting copy sources and no write-backs.

================================================  ===========  ======================================
Tile kind                                         Cycles       Figure printed by ``+test=workload``
================================================  ===========  ======================================
fill                                              8            ``FIGURE fill_cycles_per_tile``
copy, every source hitting, any offset            8            ``FIGURE copy_cycles_per_tile``
palette, r runs                                   max(8, r)    ``FIGURE palette_cycles_per_tile``
transform, 24 nonzero coefficients in all planes  48           ``FIGURE transform_cycles_per_tile``
================================================  ===========  ======================================

The host bus brings a byte every 2.4 core cycles at best, which is slower than every engine, so
the rates are measured at the pins with bursts that are already queued. A WAIT_VBLANK lets the
command queue fill, and an IRQ follows it and every burst. A burst's time T runs from the rising
edge of ``host_irq`` before it to the one after it. Two bursts of one kind with N_short and
N_long tiles give the figure (T_long - T_short) / (N_long - N_short), in ``clk_core`` periods,
so the latency of the IRQ cancels. The tile counts of each burst are listed in
``tests/cases/workload.bursts.txt``.

Each edge of ``host_irq`` is placed to within one ``host_clk`` period (2.4 core cycles) by the IRQ
synchroniser, so a figure is known to within 9.6 cycles divided by N_long - N_short. That is
0.025 cycles for fill (384 tiles), 0.013 for copy (720), 0.23 for palette (42) and 0.44 for
transform (22).
