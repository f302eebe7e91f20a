Bench run 3
===========

Two runs of ``signoff run signoff/fbd_chip.toml --only lock,design,bench,mutants -j 3`` (signoff
1.6d, Verilator 5.046), the first at 2407bbc and the second with this record in the working tree.
The RTL, the testbench and the cases are the same in both. The draw leaves the six survivors of
bench run 2, and we looked for a test at the pins for each of them. We found none. Each one
changes the chip only in a state that no legal sequence at the pins was seen or shown to reach,
or changes a register without changing what it holds. The reasons and what we tried are below.
The bench is unchanged, so its time is too.

====================================  ====================  ====================
Item                                  2407bbc               with this record
====================================  ====================  ====================
bench                                 17 of 17, 57 s        17 of 17, 57 s
RTL simulation, all 12 runs           28.8 s                30.0 s
mutants, all modules                  28 of 30 (93.3%)      28 of 30 (93.3%)
mutants, control logic                16 of 20 (80%)        16 of 20 (80%)
survivors                             11, 14, 90, 100,      11, 14, 90, 100,
                                      101, 109              101, 109
mutants check                         586 s                 579 s
====================================  ====================  ====================

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 586 s
     note: survivor 11 (all): rtl/sram_2p_256x16.sv:79: u_core.u_palette_dec.u_palette.read_pending stuck at 1
     note: survivor 14 (all): rtl/clock_gate.sv:18: '~test_mode' stuck at 1, in the logic of
           u_core.u_tile_cache.u_banks.g_bank[0].u_bank.u_cg_data.phase_open
     note: survivor 90 (control): rtl/mem_bridge.sv:130: 'request_read_zero && wdata_read_zero' stuck at 1
           in 'request_read_zero && wdata_read_zero && refill_write_zero', in the logic of
           u_core.u_mem_bridge.core_pointers_zero
     note: survivor 100 (control): rtl/sdram_ctrl.sv:508: u_core.u_sdram_ctrl.activate_go inverted as the
           condition of 'act_any_age <= 2'd1;', in the logic of u_core.u_sdram_ctrl.act_any_age
     note: survivor 101 (control): rtl/copy_aligner.sv:431: u_core.u_copy_engine.u_aligner.beat_push stuck
           at 1 in 'beat_push && int'(ring_write) == j', in the logic of
           u_core.u_copy_engine.u_aligner.g_ring[1].u_cg_ring.enable
     note: survivor 109 (control): rtl/mem_bridge_fifo.sv:108: u_core.u_mem_bridge.u_link.b_ack stuck at 1
           as the condition of 'end else if (write_clear) begin', in the logic of
           u_core.u_mem_bridge.u_refill_fifo.write_pointer

The evidence below comes from scratch builds of the bench with probes on internal signals, and
from scratch copies of the RTL with mutants 101 and 109 written in by hand. None of it is in the
repository, because the bench may not look inside the chip.

Copy aligner, 101
-----------------

With the mutant, ring slot 1 loads the aligned beat in every cycle in which the write pointer
points at it, push or not. That slot holds a beat only when the aligner holds four (the head and
three in the ring), and in a cycle with four beats and a pop the head takes the slot's old value at
the same edge. So the mutant shows only if four beats stay queued through a cycle without a pop.
We found no input that does this, and the timing below says why:

- The sequencer reserves a beat slot when it issues the first read of a visit that sends a beat,
  and frees it when the cache accepts the beat. With four slots, four queued beats mean that every
  earlier beat has been accepted. Call the four reads A1 to A4.
- Once two beats are queued, the cache takes the head beat unless a copy read visit is open or its
  skid register holds an item. A read is not taken while a beat is offered, and only reads can
  follow A4 (a later beat would need a fifth slot), so a visit must be open by the time A2's beat
  arrives. With four reads in flight, its first read B is the read right after A4, and its later
  reads are issued one per returned read. Its last read is then accepted no later than the cycle
  in which A4's beat is pushed, and the port is free again in the cycle the count reaches four.
- To keep the port closed one cycle longer, B or a read behind it must be held one cycle longer
  than this flow allows, at the skid or in stage 3, and at exactly that cycle. Every table entry
  or queue slot that stalls a read lookup belongs to an item ahead of B, and all of them have ended
  by the time A4 reaches the bank. A miss holds the tag port for one cycle, but no read ahead of B
  can miss without stopping A4 behind its refill. A memory reset holds new lookups for one cycle
  plus one per cut refill. It could close the port for that cycle only in a flow that already
  reaches four beats with a pop, and no stream below reached even that, with or without a reset.

In the scratch build with a probe on the aligner's beat count, the 12 runs never queue more than
two beats. Three sets of streams were tried: 60 random copy streams of 8 to 35 commands (row
offsets 1 to 3 with the last row ending so that the first column of that row is a visit of three
reads, all column offsets, sources partly cached, fills that evict dirty tiles during the copies,
FLUSH between some), 60 streams with a memory SOFT_RESET followed by 0 to 11 NOPs and such copies,
and all 672 copies of that shape with widths of 2, 3, 4 and 9 tiles, each with its source and
destination cached and behind a FLUSH (17 streams). Three beats are queued in 27 and 35 streams
of the first two sets and in all 17 of the third, and four in none, not even in a cycle with a
pop. The first 60 streams and the seven runs that copy (workload, smoke, copy_offsets, same_set,
stall_replay, evict, backpressure) pass with the mutant written into a copy of the RTL.

Refill FIFO, 109
----------------

The mutant keeps the memory side's write pointer of the refill FIFO when the reset handshake goes
down. A memory reset clears that pointer anyway, so only a restart caused by a core reset differs.
The pointer has four bits and a refill is 16 beats, so it is back at zero after every whole
refill. It differs only if a core reset cuts a refill on the memory side. From the pins a core
reset is either ``rst_n``, which resets the memory side too, or SOFT_RESET, which the parser
applies only once the cache is idle, and the cache is idle only when the last beat of every
refill has landed (Interface, section Resets). The probe finds the pointer at zero in every
cycle in which the handshake clears it, in all 12 runs. The resets run has the one core restart,
and the resets, workload, smoke, fill_partial and evict runs pass with the mutant.

Bridge handshake, 90
--------------------

The memory side acknowledges a restart when it has seen the core's request twice, the core's
running bit low twice, and the three far pointers at zero. After a core reset the pointers are
zero from the reset on, a whole round trip before the acknowledgement. After a memory reset the
core clears all three pointers at the edge where it raises its request again. A pointer passes two
synchroniser flops and a decode flop and the request two flops and a second sample, so at the
memory side the four arrive on the same clk_mem edge, and the two dropped terms never decide. They
matter only where synchronisers resolve on different edges, which this zero-delay simulation does
not produce and the bench cannot model (bench run 2). The probe counts no cycle in which the
acknowledgement's other conditions and the refill term hold while the two dropped terms do not,
in all 12 runs (the resets run has four acknowledgements).

Palette read register, 11
-------------------------

With the mutant the palette's read data register loads in every cycle. The macro's read output
changes only at a read (its model registers read data only when B_MEN is high, and B_WEN is tied
low), so between reads the register takes the value it already holds. Before the first read it is
not used, because ``palette_dec`` stores ``palette_colour`` only two cycles after a read. The probe
finds the register equal to the macro output in every cycle without a read, after the first read,
in all 12 runs.

Bank 0 read gate, 14
--------------------

The mutant opens the data gate of bank 0 in every clk_test cycle in capture instead of in its own
phase. The gate is the same in func, where ``test_mode`` is low, and in shift, where ``scan_en``
closes it. In capture every output is held at a constant or is a scan output (0 in the RTL), and
MEN is low, so the macro output cannot change and the extra loads take the value that the phase
load takes in the same frame. A pattern set starts with ``rst_n`` low in test mode (Specification,
section Scan shift and capture).

SDRAM activate age, 100
-----------------------

``act_any_age`` is 3 after reset. The mutant sets it to 1 in every cycle without ACTIVE and counts
up on an ACTIVE, and the RTL does the opposite. Neither can reach 0, and from a start of zeros both
leave 0 at the first edge. Its only reader is ``act_any_age >= T_RRD - 1``, which is
``act_any_age >= 1``, so ``rrd_met`` is the same in every cycle. This is an equivalence that the
tool's proof did not finish within its time.

Not checked here: coverage and gate-level simulation. No formal proof of 90, 101 or 109 was
attempted, and the arguments above rest on the RTL as it stands.
