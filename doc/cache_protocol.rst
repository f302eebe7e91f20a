Tile cache protocol
===================

The tile cache sits between the four engines and the memory bridge. Every tile
that an engine writes, and every tile that the copy engine reads as a source,
goes through a tag lookup, takes an entry in the in-flight table for as long as
its rows move, and may start a write-back of a dirty victim and a refill from
the SDRAM. This chapter gives the rules of that protocol and what the two
Murphi models in ``model/murphi`` showed about them. The models were checked
before the cache RTL was written, and each counterexample below is a case that
the testbench must run.

Lookups and entries
-------------------

Lookups are granted in command order. The parser pushes the engine number of
every tile-writing command into the order queue, and only the engine at the
head of the queue gets lookups. The head is popped when the lookup of the
command's last tile (``wr_last_tile``) is granted, so two engines' accesses to
one tile reach the cache in the order of the command stream. The copy engine's
source reads belong to its own command and are granted under the same head.

A lookup takes three stages. Stage 1 presents the set to the tag store, stage 2
is the registered read data, and stage 3 compares the tags, checks the
in-flight table and decides hit, miss or stall. Stage 3 sees the tag word from
its own read with the allocations of the two lookups ahead of it applied
through a bypass, because those two read the tag store before either
allocation was written. A stall holds stage 3 and the lookup is decided again
in the next cycle. A lookup moves into stage 2 only when stage 2 is empty or
moving, and the tag store reads its set only at that edge, so a stall never
leaves a read in flight for a lookup that stays where it is. The tag write of
an allocation takes the tag port in the cycle after the decision, and the
lookup in stage 1 waits for that cycle.

Each tag word is kept in two registers while its lookup waits. The read data
register at the SRAM loads only in the cycle after a read, so it keeps a
waiting stage 2 lookup's word, and stage 3 copies that register into its held
word in its first cycle and compares the held word from then on. For example,
lookup A of set 0 stalls in stage 3 on a full set while B, of set 1, has just
been read and C, of set 0, waits in stage 1. No read starts at the next edge,
because B cannot move, and the data register takes B's word. When A leaves, B
compares that word and C is read as it moves into stage 2. Had the SRAM read
C's address at the stall, B would compare against set 0's word, and with
B = tile (9,0) and tile (8,0) in set 0 both tags are 1, so B would hit a way
of the wrong set.

The in-flight table holds one entry per transfer:

============= ============================== =====================================
Kind          Created                        Retired
============= ============================== =====================================
write         write lookup granted           last row of the tile has landed
read          source lookup granted          last source row has been read
refill        miss that needs the tile       last refill word has landed
write-back    miss whose victim is dirty     last word accepted by the bridge
============= ============================== =====================================

Every entry records tile, set, way and kind. A write lookup stalls on any entry
for its tile. A read lookup stalls on write, write-back and refill entries for
its tile. A miss chooses its victim among the ways of the set that have no
entry, in pseudo-LRU order, and stalls while every way of the set has one. Dirty
bits are set when a write lookup is granted and cleared when the way is
allocated or invalidated.

On a miss the way is allocated at once. The new tag is written valid, a dirty
victim gets a write-back entry and a write request to the bridge, and the new
tile gets its entries:

* a write that covers the whole tile (``wr_whole``) takes a write entry only,
* a write that does not cover the whole tile takes a refill entry and a write
  entry, and its masked rows wait until the refill has landed,
* a source read takes a refill entry and a read entry, and its rows are read
  once the refill has landed.

The allocated way takes no engine rows and no refill words until its dirty
victim has been read out, either to a victim buffer or into the write-back
stream. Each engine's tiles land in the order of its lookups.

Messages
--------

The message model gives every interface its own channel, and a message that
the receiving side does not expect in its current state is an error.

==================== ==================== ================================================
Message              Direction            Carries
==================== ==================== ================================================
lookup               engine to cache      read or write, tile, whole
grant                cache to engine      (the lookup has an entry)
write beat           engine to cache      half-tile rows, last beat
source read          copy engine to cache half-tile
source data          cache to copy engine half-tile rows
write request        cache to bridge      tile (``mreq_write`` = 1)
write-back data      cache to bridge      half-tile, in request order
refill request       cache to bridge      tile (``mreq_write`` = 0)
refill data          bridge to cache      half-tile, in request order
==================== ==================== ================================================

The memory side serves requests in the order they were made. A write request
waits for its data, so a refill of a tile that was just written back always
reads the new data, even though the write-back entry retires when the bridge
accepts the last word.

Resets
------

After every core reset the tag store is written invalid (64 words) before
``cache_ready`` rises, because its SRAM keeps its contents through a reset and
powers up with arbitrary ones. Dirty bits and LRU state are flops and reset to
zero.

A memory reset holds the bridge's core side in reset (``bridge_reset``). When it
rises the cache invalidates the way of every refill in flight and retires every
refill and write-back entry. The invalidation also clears that way's valid bit
in the tag words held in stages 2 and 3, in the two bypass registers and in a
tag write still waiting for the port. Without that, a lookup already in the
pipeline hits the invalid way, or the waiting tag write makes it valid again.

The following tiles are lost by a reset. A test must accept any content for
them until they are written again.

============= =====================================================================
Reset         Tiles lost
============= =====================================================================
core          every dirty tile, and in a reset in mid-traffic (``rst_core_n`` raised by
              a unit testbench) also every tile being written and every queued
              write-back
memory        every write-back victim not yet written to the SDRAM, the tile of a
              partial write whose refill was cut, the destination of a copy whose
              source refill was cut
============= =====================================================================

A request that was waiting for a cut refill goes on without it. A copy then
reads undefined rows from the invalid way, and the masked rows of a partial
write land in the invalid way and are dropped.

Note that the parser applies a SOFT_RESET configuration write only once the
cache is idle, so a soft reset sent in the command stream never cuts a cache
transfer. A core soft reset waits further, until the memory bridge has passed
every queued request and write-back word to the memory side and the memory
side has finished the transfer. A core soft reset sent in the command stream
therefore never cuts a write-back, and every word that the cache wrote back
before the reset reaches the SDRAM. The cut refill and cut write-back cases can
be driven only by a tile cache unit testbench that raises ``bridge_reset`` or
``rst_core_n`` itself. From the pins, a core soft reset
still loses every tile that is dirty when it is applied.

What the models check
---------------------

``cache_messages.m`` models the messages above with two engines. The fill
engine writes whole or partial tiles, and the copy engine reads a source tile
and writes it whole to a destination. A tile is two halves, and each half
carries the number of the command that wrote it, so the model knows exactly
which data every read should return. ``tag_pipeline.m`` models the three
stages cycle by cycle with the tag store, its read data register and the held
word, the valid, dirty and LRU bits, the in-flight table, the bypass, the
stalls and the tag port. Stages move as in the RTL, so a stage behind a
stalled one moves up when it is empty. Besides lookups of the modelled set, the
fill engine can send a lookup of a second set, which carries that set's word
through the pipeline and never stalls. Rows move as one event per entry behind
the pipeline.

===================== ======================================================================
Property              Checked as
===================== ======================================================================
tag word              stage 3 compares a word read for its own set (pipeline model)
ownership             a tile is valid in one way only, and no two entries write one tile or
                      one way at once
data                  a source read returns the last write to that tile in command order,
                      a write-back carries its victim's data, a clean valid way matches the
                      SDRAM, and after the final flush the SDRAM holds every tile's last data
order                 no lookup is granted before an earlier command's conflicting access to
                      the tile has finished (pipeline model)
stage 3 decision      a hit is on the way that holds the tile now, a miss only when no way
                      holds it, and the victim has no entry (pipeline model)
tag store             the tag SRAM equals the allocations made, apart from a write waiting
                      for the port (pipeline model)
dirty bits            a dirty way is valid (in the pipeline model also in the tag word that
                      stage 3 sees), so the victim's dirty bit alone tells whether a miss
                      needs a write-back
deadlock              a state with no enabled rule is an error, and from every state the run
                      can still reach its end
===================== ======================================================================

Each run issues three commands and takes either no reset, one memory reset or
one core reset, chosen at the start. We chose the reset at the start because a
reset that could always fire would let a hung state recover and hide the hang.

What the models leave out
-------------------------

The models use one set of two ways, three tiles, two requesters, three
commands a run and four in-flight entries. The bridge queues in the message
model hold three entries. The palette and transform decoders behave like the
fill engine at this level and are not modelled separately. A copy moves one
aligned tile, so the aligner, pixel offsets and memmove order inside one copy
are not covered. FLUSH is modelled as the final comparison, not as a command
among others. Bank port conflicts, cycle counts and scanout traffic are left
out, and the 64 writes that clear the tag store are one step. The second set
has no ways, entries or stalls of its own, so it checks only which word
reaches stage 3, and the flush's tag reads are left out with FLUSH. After a
memory reset, lost tiles accept any data for the rest of the run. In the RTL a hit
that only a miss would wait for is decided at once but leaves stage 3 a cycle
later, while the pipeline model decides and moves in one step. That cycle
changes no decision, so it is left out like the bank stage's waits.

Rows move as events outside the pipeline, so the models do not check that the
entries a waiting lookup depends on can retire while it holds stage 3. In the
RTL this follows from the port order, because every item of a tile or of a
source visit enters the pipeline before the next lookup does.

Decisions
---------

These points were not fixed by the plan and were decided for the models. The
RTL must follow them.

1. A stall in stage 3 holds stage 3, and stages 1 and 2 move up only into a stage that is empty or moving. The tag store reads only when a lookup moves into stage 2, its data register loads only after a read, and stage 3 compares the word it held from its first cycle. Nothing is replayed.
2. The allocation's tag write takes the tag port in the cycle after the decision, and stage 1 waits for that cycle.
3. The bypass holds the last two lookups that left stage 3. A hit leaves an empty slot.
4. Dirty is set when a write lookup is granted.
5. The victim is the LRU way if it has no entry, otherwise the next way in LRU order that has none.
6. A write-back entry retires when the bridge accepts its last word, and the memory side keeps requests in order.
7. A request waiting for a cut refill continues without it, and its tile is listed as lost.
8. The invalidation of a cut refill's way goes through the same bypass as an allocation and overrides a pending tag write to that way.
9. The copy engine may present its destination lookup right behind its source lookup, but its rows land only after the source rows have been read.
10. A core reset with the cache idle loses every dirty tile, because dirty bits are flops.

Cases for the testbench
-----------------------

The tiles below all fall in set 0: (0,0), (8,0), (16,0), (24,0) and (32,0), at
pixel x = 0, 64, 128, 192 and 256 on row y = 0. Coordinates are pixels, as in
the FILL and COPY commands. Every stream ends with FLUSH, and the expected SDRAM
contents come from the reference model.

================ =====================================================================
Case             Command sequence and expected result
================ =====================================================================
order            FILL colour 0x1111 at (64,0) w 8 h 4, then COPY (64,0) to (0,0)
                 w 8 h 8. Tile (0,0) gets 0x1111 in rows 0 to 3 and the preload of
                 tile (8,0) in rows 4 to 7. Repeat with COPY (64,0) to (64,0).
window move      COPY (64,0) to (0,0) w 8 h 8, then FILL colour 0x2222 at (64,0)
                 w 8 h 8. Tile (0,0) gets the preload of tile (8,0).
back-to-back     COPY (64,0) to (128,0) w 8 h 8, then FILL colour 0x3333 at (64,0)
misses           w 8 h 4, with nothing between them so that the lookups come in
                 consecutive cycles. Tile (16,0) gets the preload of tile (8,0), and
                 tile (8,0) gets 0x3333 in rows 0 to 3.
power-up tags    After ``rst_n``, COPY (64,0) to (0,0) w 8 h 8. Tile (0,0) gets the
                 preload of tile (8,0). Run it again after CONFIG SOFT_RESET = 1.
victim first     FILL five whole tiles of set 0 with colours 0x4001 to 0x4005, with
                 scanout running so that write-backs queue. Each tile holds its colour.
partial miss     FILL colour 0x5555 at (0,0) w 8 h 4. Tile (0,0) gets 0x5555 in rows
                 0 to 3 and its preload in rows 4 to 7. Repeat after filling the other
                 four tiles of the set so that the way held another tile.
cut refill       Unit testbench. Raise ``bridge_reset`` while the refill for a copy
                 source (mreq_write = 0) is in flight. A later read of that tile must
                 miss and request a refill again, and return the SDRAM data.
cut allocation   Unit testbench. Raise ``bridge_reset`` in the cycle after stage 3
                 allocates a way for a partial write miss. The way must stay invalid
                 and the next lookup of that tile must miss.
held read        Unit testbench. Hold the refills (``mrdata_valid`` low) of partial
                 writes to tiles (0,0), (8,0), (24,0) and (32,0), so that every way of
                 set 0 has an entry, then send lookups of tiles (40,0), (9,0) and
                 (16,0) in consecutive cycles. (40,0) stalls on the full set, (9,0) is
                 in set 1 and must miss, and every tile ends with its own data.
================ =====================================================================

The window move and back-to-back cases are DR-4 and DR-3 of the design review,
which the pipeline model found again when the read entries or the bypass were
removed. The held read case is DR-12, which the pipeline model finds when the
tag store reads at a stall or stage 3 compares the data register after its
first cycle. The other cases come from the runs without the later rules.

Runs
----

Both models pass with every rule above. They were run through ``make model``
with rumur 2025.02.02 and four threads.

=================== ============ ========== ============= ==========
Model               States       Rules      State size    Time (s)
=================== ============ ========== ============= ==========
``cache_messages``  2,139,951    4,229,364  319 bits      33
``tag_pipeline``    1,977,953    5,478,660  250 bits      47
=================== ============ ========== ============= ==========

``make -C model plan`` switches each rule off alone and checks that the model
then gives a counterexample. Each model keeps these rules as constants at its
top: ``ORDER_QUEUE``, ``CLEAR_TAGS``, ``INVALIDATE_CUT_REFILL``,
``VICTIM_FIRST`` and ``REFILL_PARTIAL``, and ``INVALIDATE_BYPASS``,
``READ_ON_TAKE`` and ``HELD_WORD`` in the pipeline model only. Without
``READ_ON_TAKE`` the tag store reads the set at stage 1 at every edge that the
port is free, and without ``HELD_WORD`` stage 3 always compares the data
register. Both give a stage 3 lookup that compares another set's word.
