Bench run 2
===========

Two runs of ``signoff run signoff/fbd_chip.toml --only lock,design,bench,mutants -j 3`` (signoff
1.6d, Verilator 5.046), the first at 51cacf6, whose RTL and testbench are those of d6ac9c1, and the
second with the two testbench changes below in the working tree. The RTL is the same in both.

====================================  ====================  ====================
Item                                  51cacf6               with the changes
====================================  ====================  ====================
bench                                 17 of 17, 57 s        17 of 17, 85 s
mutants, all modules                  28 of 30 (93.3%)      28 of 30 (93.3%)
mutants, control logic                16 of 20 (80%)        16 of 20 (80%)
survivors                             11, 14, 90, 100,      11, 14, 90, 100,
                                      101, 109              101, 109
``transform_cycles_per_tile``         48.002                47.996
``palette_cycles_per_tile``           8.115                 8.114
``fill_cycles_per_tile``              8.000                 7.999
``copy_cycles_per_tile``              6.344                 6.343
====================================  ====================  ====================

Transform figure
----------------

The figure read 48.002 against the goal of 48.0. The RTL has no bubble there. A scratch build of
the workload run with probes on the parser's IRQ request and on the transform decoder's write
port (not in the repository, because the bench may not look inside the chip) gives:

.. code-block:: text

   DBG irq_toggle rise cycle 32893     short burst, 4 tiles: first tile out at 32973, last at 33117
   DBG irq_toggle rise cycle 33122     long burst, 26 tiles: first tile out at 33202, last at 34402
   DBG irq_toggle rise cycle 34407

Every tile leaves 48 cycles after the one before, both bursts take 80 cycles to the first tile
and 5 from the last tile to the IRQ, and the long burst takes 1285 - 229 = 1056 cycles more for
22 more tiles, which is exactly 48. At the pins the bench saw 10700 - 1900 = 8800 ns, and divided
by 22 and by 8.333 ns, the period that it sets. But the simulator rounds each half period to the
1 ps step, so clk_core runs at 8.334 ns (sign-off's own clock probe prints ``SIGNOFF clock
clk_core 8.334000``), and 1056 periods are 8800.7 ns. The 0.002 came from that divisor, and the
placement of the ``host_irq`` edges on the 20 ns ``host_clk`` grid moved the time by -0.7 ns.

The bench now measures the clk_core period that it applies and prints it (``clk_core period as
applied 8.3340 ns``), and every figure is divided by that. The transform figure still carries its
resolution of 0.436 cycles a tile, so another placement of the ``host_irq`` edges after an
unrelated change can put it above 48.0 while the RTL still takes 48 cycles a tile.

The same probes show that the palette figure is over its goal for a reason of its own. The long
palette burst takes 338 core cycles more than the short one for 42 more tiles (8.048 a tile),
because it has two 9-cycle gaps between tiles, before tiles (7,296) and (0,285). A trace of
``palette_dec`` in scratch builds of this RTL and of f513856 gives the same cycles in both (the
core-side bursts take 30 and 368 cycles, 8.048 a tile): the row reader sends a row only once the
span that completes it shows in the registered ``rows_done``, and in each of the two tiles a row
is completed one cycle after the reader reaches it, while the tile cache is ready. At f513856 the
pins read 8.000 only because of where the ``host_irq`` edges fell. The miss is listed in
``signoff/pending``; removing it needs a change to the engine (a bypass of the completing span
into the row read, or a second tile buffer), which this RTL does not have.

host_ready in reset
-------------------

The host driver checks ``host_ready`` at the pin on every rising ``clk_mem`` edge while ``rst_n``
is low, and now also at the first two rising ``host_clk`` edges after ``rst_n`` rises, because the
host domain leaves reset through a two-flop synchroniser on clk_host. Two faults were planted in
scratch copies of the RTL, and the bench failed on each:

.. code-block:: text

   host_if's host_ready register reset to 1 instead of 0
     +test=smoke    BENCH FAIL host bus at 157.3 ns: host_ready high at rising host_clk edge 2 after chip reset
     +test=resets   BENCH FAIL host bus at 157.3 ns: host_ready high at rising host_clk edge 2 after chip reset
     +test=smoke +verilator+rand+reset+1    BENCH FAIL host bus at 7.3 ns: host_ready high during chip reset
   host_ready_out forced high at the pad while rst_n is low
     +test=smoke    BENCH FAIL host bus at 7.3 ns: host_ready high during chip reset
     +test=resets   BENCH FAIL host bus at 7.3 ns: host_ready high during chip reset

From a start of zeros the first fault cannot show while ``rst_n`` is low, because the host
domain's reset synchroniser starts at 0 and its asynchronous reset then never has an edge. It
shows when the register first clocks after release, 147.3 ns, while the synchroniser still holds
the domain in reset, and before the new check the run only hung on the lost byte.

Survivors
---------

None of the six survivors changes anything that a run at the pins can see:

- 11, palette ``read_pending`` stuck at 1: the read data register also loads between reads, from
  a macro output that changes only on a read.
- 14, ``~test_mode`` stuck at 1 in bank 0's read data gate: shows only in capture, where every
  output is held or is a scan output (0 in the RTL), the macro's MEN is low so its output cannot
  change, and the read registers are taken as unknown.
- 90, ``core_pointers_zero`` without the request and write-back terms: the core side clears those
  pointers at the edge where it raises its request, and both pass three flops, so the terms only
  matter when synchronisers resolve on different cycles, which zero-delay simulation never does.
  A model of ``sync_2ff`` with a random extra cycle is not possible under sign-off: the RTL may
  hold no system task, ``[sim] models`` is only for delay lines, oscillators and own cells, and the
  mutant runs flatten the RTL (``mutated.v`` holds one module, ``fbd_chip``), so no replacement
  of ``sync_2ff`` would reach them.
- 100, ``act_any_age`` set to 1 in every cycle without an ACTIVE: the count holds only 1 to 3 in
  both versions, and its one reader is ``act_any_age >= 1``.
- 101, ``beat_push`` stuck at 1 in the enable of ring slot 1 of the copy aligner: the slot at the
  write pointer holds a beat only when all four beat slots are full. No stream reached more than
  three queued beats: the workload, the four copy cases and 98 more streams of about 2,200 copies
  in scratch builds (scrolls at every offset from -7 to 7 in both directions, random copies with
  sources partly cached, evicting fills). Whether four can be reached at all is open.
- 109, the refill FIFO's write pointer not cleared by the handshake: it differs only when the
  core side restarts the bridge in the middle of a refill, which needs a core soft reset while a
  refill is open. The parser applies a soft reset only after every earlier command's cache writes
  have landed, and a refill is 16 beats on a four-bit pointer.

Not checked here: coverage and gate-level simulation.
