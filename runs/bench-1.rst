Bench run 1
===========

The first run in which every run of the chip-level testbench passes on the whole RTL. It was
run at commit e2bf849 with ``signoff run signoff/fbd_chip.toml -j 4 --only lock,design,bench``
(signoff 1.6d, Verilator 5.046), on a machine with other flow runs going.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  bench        15 of 15 items passed, 43 s
   figures: bench_fill_cycles_per_tile=8 bench_copy_cycles_per_tile=6.25
            bench_palette_cycles_per_tile=8 bench_transform_cycles_per_tile=48.111

========================  ==============  ==========
Run                       Simulated time  Wall time
========================  ==============  ==========
``+test=workload``        826 us          7.0 s
``+test=resets``          545 us          6.6 s
``+test=evict``           327 us          4.3 s
``+test=order``           393 us          4.3 s
``+test=fill_partial``    327 us          4.2 s
``+test=backpressure``    394 us          4.1 s
``+test=copy_offsets``    295 us          2.4 s
``+test=same_set``        164 us          2.0 s
``+test=smoke``           164 us          1.7 s
``+test=shift``           2 us            0.01 s
========================  ==============  ==========

How we got here
---------------

The first runs against the integrated RTL failed in every case run. The horizontal timing
registers read 0 after reset (lines of 4,096 pixels and no hsync), and the first PALETTE_TILE
hung the decoder. Both came from registers with an asynchronous reset behind a clock gate whose
enable stays low in reset: in simulation they take the reset value only on an edge, and the bench
held ``rst_n`` low from time 0. The gates of those registers now open while their reset is
asserted, and the bench starts with ``rst_n`` high for 1 ns, so every such register sees a falling
edge. The resets run then failed with ``write data hold 0.00 ns`` at the SDRAM model, because a
memory reset reached the pad registers at the device's sampling edge; those registers now have no
asynchronous reset and change only on falling clk_mem edges.

same_set and order then still failed on copy destinations holding stale source pixels. The copy
engine read the sources of its next command while the order queue's head was still its current
command, so those reads overtook writes of other engines queued between the two copies. A copy now
starts reading only once every beat of the copy before it has been accepted.

Figures
-------

Each figure is the difference of two burst times over the difference in tiles, timed at the pins
between ``host_irq`` pulses. Their resolutions are 0.025 (fill), 0.013 (copy), 0.23 (palette) and
0.44 (transform) core cycles a tile. The copy figure is below 8 because a hitting copy needs five of
the eight bank cycles of a tile. The transform figure is 48 at ``XFORM_LANES = 4``, against the
locked 24, which assumes 8 lanes (listed in ``signoff/pending``).

Not checked here: coverage, mutants and gate-level simulation.
