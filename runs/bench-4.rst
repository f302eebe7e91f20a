Bench run 4
===========

One run of ``make mutants NUM_CORES=3``, which runs ``signoff run signoff/fbd_chip.toml -j 3 --only
lock,design,bench,mutants`` (signoff 1.6d, Verilator 5.046), at 6b036cf. The draw leaves six
survivors, and two of them, 102 and 110, had no trace on this RTL. Both change the same lines in
the same way as survivors 101 and 109 of bench run 3. The draw's numbers moved by one because the
RTL changed since 2407bbc (in ``cmd_parser``, ``fbd_core``, ``mem_bridge``, ``palette_dec``,
``sdram_ctrl``, ``sdram_phy``, ``video_out`` and ``video_timing``), and so did the line numbers
of survivors 90 and 101. We checked 102 and 110 again on this RTL and found neither at the pins,
so the bench is unchanged. The specification's survivors table has a row for each now.

====================================  ====================  ====================
Item                                  bench run 3           6b036cf
====================================  ====================  ====================
bench                                 17 of 17, 57 s        17 of 17, 138 s
RTL simulation, all 12 runs           30.0 s                86.0 s
mutants, all modules                  28 of 30 (93.3%)      28 of 30 (93.3%)
mutants, control logic                16 of 20 (80%)        16 of 20 (80%), one
                                                            more proved equivalent
survivors                             11, 14, 90, 100,      12, 14, 90, 101,
                                      101, 109              102, 110
mutants check                         579 s                 988 s
whole run, wall clock                                       989 s
====================================  ====================  ====================

The runs are longer than in bench run 3 because the testbench now holds ``rst_n`` low for the
SDRAM's 100 us power-up wait and runs four added checks behind earlier cases. Sign-off notes that
more than 40 s of simulation makes the mutants check slow.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 988 s
     note: survivor 102 (control): rtl/copy_aligner.sv:431: u_core.u_copy_engine.u_aligner.beat_push stuck
           at 1 in 'beat_push && int'(ring_write) == j', in the logic of
           u_core.u_copy_engine.u_aligner.g_ring[1].u_cg_ring.enable
     note: survivor 110 (control): rtl/mem_bridge_fifo.sv:108: u_core.u_mem_bridge.u_link.b_ack stuck at 1
           as the condition of 'end else if (write_clear) begin', in the logic of
           u_core.u_mem_bridge.u_refill_fifo.write_pointer

The evidence below comes from scratch builds of the bench outside the repository: one of the
unchanged RTL and one with each mutant written in by hand, all with the same probes bound into
the chip. One probe folds every change of every output pin, with its time, into a checksum. A run
at another clk_core period changes it, and the mutant builds give the same checksum as the
unchanged RTL in every run below. The random streams were written with the reference model and
checked against their expected SDRAM contents, as the cases are.

Copy aligner, 102
-----------------

With the mutant, ring slot 1 of the aligner's beat queue loads in every cycle in which the ring's
write pointer is at it, with or without a new beat. Bench run 3 explains why this shows only if
four beats stay queued through a cycle without a pop, and why the sequencer and the cache should
never let that happen. The copy sequencer, the aligner, the copy engine and the cache lookup are
the same as at 2407bbc, and none of the later changes reaches the copy path.

On this RTL the probe on the aligner's beat count finds at most two queued beats in each of the
12 runs. We also ran 140 random streams: 60 of 8 to 35 commands with copies at row offsets 1 to 3
and any column offset, partly cached sources, fills of other sets that leave dirty tiles, and
some FLUSH commands; 40 more behind a memory SOFT_RESET and 0 to 11 NOPs; and 40 of 10 to 29
copies of 2, 3, 4 and 9 tiles' width inside a region that a fill has just cached. Ten streams of
the first two sets queue three beats, and none queues four.

======================================  ==========  ============  ==================
Runs                                    Streams     Most beats    Pins as unchanged
======================================  ==========  ============  ==================
the bench's 12 runs                     12          2             12 of 12
random copies                           60          3 (in 4)      60 of 60
copies behind a memory SOFT_RESET       40          3 (in 6)      40 of 40
copies inside a cached region           40          2             40 of 40
======================================  ==========  ============  ==================

Refill FIFO, 110
----------------

With the mutant, the memory side keeps the write pointer of the refill FIFO when the reset
handshake drops, while the core side clears its read pointer. The pointer has four bits and
every refill pushes 16 beats, so it is back at zero after every whole refill. ``rst_n`` and a
memory reset clear it with the memory side's own reset. A core reset alone comes from the pins
only as a core SOFT_RESET, and the parser applies that once the cache is idle and, since 701cddb,
once the bridge has drained (Interface, section Resets). Every refill has then pushed its last
beat, so the pointer is zero when the handshake clears it.

The probe on the refill FIFO counts the cycles in which the handshake clears the write pointer
with the pointer not at zero. There are none in the 12 runs and the 140 streams. The resets run
has the two core restarts without a memory reset (the core SOFT_RESET of the case and the one of
``flush_reset``), the 40 reset streams have one memory reset each, and every run's refill pushes
are a multiple of 16. With the mutant, the 12 runs and the 140 streams give the same pin
checksums as the unchanged RTL.

Not checked
-----------

No formal proof of 102 or 110 was attempted, and the argument for 102 rests on the flow traced
in bench run 3 and on the streams above, which cover only part of the input space. The video of
the 40 streams behind a memory SOFT_RESET was not judged, because the reset blanks a frame that
the bench's monitor, once enabled, expects to show the framebuffer. Their SDRAM contents were
checked, and their pins matched the unchanged RTL. Survivors 12, 14, 90 and 101
were not traced again on this RTL. Coverage and gate-level simulation were not run.
