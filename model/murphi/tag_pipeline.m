-- Tile cache tag lookup pipeline, one rule per core clock edge

const
  TILE_COUNT: 3;
  WAY_COUNT: 2;
  COMMAND_COUNT: 3;
  ENTRY_COUNT: 4;

  -- Protocol rules. Any of them set to false gives the counterexample it prevents.
  ORDER_QUEUE: true;
  CLEAR_TAGS: true;
  INVALIDATE_CUT_REFILL: true;
  INVALIDATE_BYPASS: true;
  VICTIM_FIRST: true;
  REFILL_PARTIAL: true;
  READ_ON_TAKE: true;
  HELD_WORD: true;

type
  Tile: scalarset(TILE_COUNT);
  Way: 0..WAY_COUNT-1;
  -- Set 0 is modelled in full. A lookup of set 1 only carries its set's tag
  -- word through the pipeline and never stalls.
  SetIndex: 0..1;
  CommandIndex: 1..COMMAND_COUNT;
  CommandCount: 0..COMMAND_COUNT;

  Engine: enum {FillEngine, CopyEngine};
  CommandKind: enum {FillWhole, FillPartial, Copy};
  Command: record
    kind: CommandKind;
    set: SetIndex;
    source: Tile;
    target: Tile;
    read_done: boolean;
    write_done: boolean;
    discarded: boolean;
  end;

  NextLookup: enum {NoLookup, ReadNext, WriteNext};
  EngineState: record
    command: CommandIndex;
    next: NextLookup;
  end;

  TagWord: record
    set: SetIndex;
    tag: array[Way] of Tile;
    valid: array[Way] of boolean;
  end;

  Lookup: record
    engine: Engine;
    command: CommandIndex;
    set: SetIndex;
    writing: boolean;
    tile: Tile;
    whole: boolean;
  end;
  Stage: record
    busy: boolean;
    lookup: Lookup;
  end;

  Allocation: record
    used: boolean;
    way: Way;
    tag: Tile;
    valid: boolean;
  end;

  EntryKind: enum {WriteEntry, WritebackEntry, RefillEntry, ReadEntry};
  EntryIndex: scalarset(ENTRY_COUNT);
  Entry: record
    used: boolean;
    kind: EntryKind;
    tile: Tile;
    way: Way;
    command: CommandIndex;
    cut: boolean;
  end;

  ResetPlan: enum {NoReset, MemoryReset, CoreReset};

var
  -- parser and engines
  issued: CommandCount;
  command: array[CommandIndex] of Command;
  order_count: CommandCount;
  order: array[CommandIndex] of Engine;
  engine: array[Engine] of EngineState;

  -- pipeline
  stage1: Stage;
  stage2: Stage;
  stage3: Stage;
  ahead: array[0..1] of Allocation;
  tag_write: Allocation;

  -- tag read path: macro output, its data register, stage 3's held word
  sram_out: TagWord;
  read_pending: boolean;
  read_data: TagWord;
  held_word: TagWord;
  fresh: boolean;

  -- tables
  sram: TagWord;
  dirty: array[Way] of boolean;
  lru: Way;
  entry: array[EntryIndex] of Entry;

  -- checking
  truth: TagWord;
  content: array[Way] of Tile;
  plan: ResetPlan;
  reset_done: boolean;
  finished: boolean;


-- In-flight table

function has_entry(t: Tile; kind: EntryKind): boolean;
begin
  return exists i: EntryIndex do
    entry[i].used & entry[i].kind = kind & entry[i].tile = t
  end;
end;

function any_entry(t: Tile): boolean;
begin
  return exists i: EntryIndex do
    entry[i].used & entry[i].tile = t
  end;
end;

function way_busy(w: Way): boolean;
begin
  return exists i: EntryIndex do
    entry[i].used & entry[i].way = w
  end;
end;

function way_open(w: Way): boolean;
begin
  if !VICTIM_FIRST then
    return true;
  endif;
  return !exists i: EntryIndex do
    entry[i].used & entry[i].kind = WritebackEntry & entry[i].way = w
  end;
end;

function free_entries(): 0..ENTRY_COUNT;
var
  n: 0..ENTRY_COUNT;
begin
  n := 0;
  for i: EntryIndex do
    if !entry[i].used then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

procedure add_entry(kind: EntryKind; t: Tile; w: Way; k: CommandIndex);
var
  placed: boolean;
begin
  placed := false;
  for i: EntryIndex do
    if !placed & !entry[i].used then
      entry[i].used := true;
      entry[i].kind := kind;
      entry[i].tile := t;
      entry[i].way := w;
      entry[i].command := k;
      entry[i].cut := false;
      placed := true;
    endif;
  endfor;
  assert placed "in-flight table full";
end;

procedure retire(i: EntryIndex);
begin
  undefine entry[i];
  entry[i].used := false;
end;

function other(w: Way): Way;
begin
  return WAY_COUNT - 1 - w;
end;

procedure clear_allocation(var a: Allocation);
begin
  undefine a;
  a.used := false;
end;

procedure clear_stage(var s: Stage);
begin
  undefine s;
  s.busy := false;
end;


-- Stage 3

-- A lookup that entered stage 3 at the last edge compares the read data
-- register, and one that has waited compares the word held from its first
-- cycle.
function stage3_word(): TagWord;
begin
  if fresh | !HELD_WORD then
    return read_data;
  endif;
  return held_word;
end;

function own_word(): boolean;
var
  word: TagWord;
begin
  word := stage3_word();
  return !isundefined(word.set) & word.set = stage3.lookup.set;
end;

-- a read of set 1 returns a word whose ways are not modelled
function tag_read(s: SetIndex): TagWord;
var
  word: TagWord;
begin
  if s = 0 then
    return sram;
  endif;
  undefine word;
  word.set := 1;
  return word;
end;

-- tag word as stage 3 sees it: its own SRAM read plus the two allocations ahead
function stage3_view(): TagWord;
var
  view: TagWord;
begin
  view := stage3_word();
  for a: 0..1 do
    if ahead[1 - a].used then
      view.tag[ahead[1 - a].way] := ahead[1 - a].tag;
      view.valid[ahead[1 - a].way] := ahead[1 - a].valid;
    endif;
  endfor;
  return view;
end;

function view_valid(w: Way): boolean;
var
  view: TagWord;
begin
  view := stage3_view();
  return view.valid[w];
end;

function view_hits(view: TagWord; t: Tile): boolean;
begin
  return exists w: Way do view.valid[w] & view.tag[w] = t end;
end;

function view_way(view: TagWord; t: Tile): Way;
begin
  for w: Way do
    if view.valid[w] & view.tag[w] = t then
      return w;
    endif;
  endfor;
  error "no hit";
end;

function victim(): Way;
begin
  if !way_busy(lru) then
    return lru;
  endif;
  return other(lru);
end;

function stage3_stalls(): boolean;
var
  l: Lookup;
  view: TagWord;
  w: Way;
  needed: 0..3;
begin
  l := stage3.lookup;
  if l.set != 0 then
    return false;
  endif;
  if l.writing & any_entry(l.tile) then
    return true;
  endif;
  if !l.writing & (has_entry(l.tile, WriteEntry) | has_entry(l.tile, WritebackEntry) | has_entry(l.tile, RefillEntry)) then
    return true;
  endif;

  view := stage3_view();
  if view_hits(view, l.tile) then
    return free_entries() < 1;
  endif;

  -- The victim's dirty bit alone stands for its write-back, because a dirty
  -- way is always valid.
  if way_busy(0) & way_busy(1) then
    return true;
  endif;
  w := victim();
  needed := 1;
  if !l.writing | (!l.whole & REFILL_PARTIAL) then
    needed := needed + 1;
  endif;
  if dirty[w] then
    needed := needed + 1;
  endif;
  return free_entries() < needed;
end;

-- an earlier command's access to the same tile must be complete
procedure check_order(l: Lookup);
begin
  for j: CommandIndex do
    if j <= issued & !command[j].discarded & command[j].set = 0 then
      if j < l.command & command[j].target = l.tile then
        assert command[j].write_done "lookup granted before an earlier write to its tile landed";
      endif;
      if l.writing & command[j].kind = Copy & command[j].source = l.tile & j <= l.command then
        assert command[j].read_done "write granted before an earlier read of its tile finished";
      endif;
    endif;
  endfor;
end;

procedure stage3_grant();
var
  l: Lookup;
  view: TagWord;
  w: Way;
  hit: boolean;
  refill: boolean;
begin
  l := stage3.lookup;
  if l.set != 0 then
    command[l.command].write_done := true;
    ahead[1] := ahead[0];
    clear_allocation(ahead[0]);
    return;
  endif;
  view := stage3_view();
  hit := view_hits(view, l.tile);

  -- the decision must agree with the tags as they are now
  if hit then
    w := view_way(view, l.tile);
    assert truth.valid[w] & truth.tag[w] = l.tile "stage 3 hits a way that no longer holds the tile";
  else
    assert !exists x: Way do truth.valid[x] & truth.tag[x] = l.tile end
      "stage 3 misses a tile that the cache holds";
    w := victim();
    assert !way_busy(w) "victim way has an in-flight entry";
  endif;
  check_order(l);

  if hit then
    ahead[1] := ahead[0];
    clear_allocation(ahead[0]);
  else
    if truth.valid[w] & dirty[w] then
      add_entry(WritebackEntry, truth.tag[w], w, l.command);
    endif;
    truth.tag[w] := l.tile;
    truth.valid[w] := true;
    dirty[w] := false;
    refill := !l.writing | (!l.whole & REFILL_PARTIAL);
    if refill then
      add_entry(RefillEntry, l.tile, w, l.command);
    endif;

    -- the tag write takes the port in the next cycle
    tag_write.used := true;
    tag_write.way := w;
    tag_write.tag := l.tile;
    tag_write.valid := true;
    ahead[1] := ahead[0];
    ahead[0] := tag_write;
  endif;

  if l.writing then
    add_entry(WriteEntry, l.tile, w, l.command);
    dirty[w] := true;
  else
    add_entry(ReadEntry, l.tile, w, l.command);
  endif;
  lru := other(w);
end;


-- Start

ruleset chosen_plan: ResetPlan; t0: Tile; t1: Tile; v0: boolean; v1: boolean do
startstate "power-up"
begin
  issued := 0;
  undefine command;
  for k: CommandIndex do
    command[k].read_done := false;
    command[k].write_done := false;
    command[k].discarded := false;
  endfor;
  order_count := 0;
  undefine order;
  for e: Engine do
    undefine engine[e];
    engine[e].next := NoLookup;
  endfor;

  clear_stage(stage1);
  clear_stage(stage2);
  clear_stage(stage3);
  clear_allocation(ahead[0]);
  clear_allocation(ahead[1]);
  clear_allocation(tag_write);
  undefine sram_out;
  undefine read_data;
  undefine held_word;
  read_pending := false;
  fresh := false;

  -- The tag store powers up with arbitrary contents. Invalid tags and rows of no
  -- single tile are left undefined.
  undefine sram;
  undefine content;
  sram.set := 0;
  for w: Way do
    sram.valid[w] := false;
    dirty[w] := false;
  endfor;
  if !CLEAR_TAGS then
    sram.tag[0] := t0;
    sram.tag[1] := t1;
    sram.valid[0] := v0;
    sram.valid[1] := v1 & (t0 != t1 | !v0);
  endif;
  truth := sram;
  lru := 0;
  for i: EntryIndex do
    undefine entry[i];
    entry[i].used := false;
  endfor;

  plan := chosen_plan;
  reset_done := false;
  finished := false;
end;
end;


-- Parser

procedure push_order(e: Engine);
begin
  if ORDER_QUEUE then
    order_count := order_count + 1;
    order[order_count] := e;
  endif;
end;

ruleset whole: boolean; target: Tile do
rule "parser issues a fill"
  issued < COMMAND_COUNT & engine[FillEngine].next = NoLookup
==>
begin
  issued := issued + 1;
  command[issued].kind := whole ? FillWhole : FillPartial;
  command[issued].set := 0;
  command[issued].target := target;
  engine[FillEngine].command := issued;
  engine[FillEngine].next := WriteNext;
  push_order(FillEngine);
end;
end;

rule "parser issues a fill of set 1"
  issued < COMMAND_COUNT & engine[FillEngine].next = NoLookup
==>
begin
  issued := issued + 1;
  command[issued].kind := FillWhole;
  command[issued].set := 1;
  engine[FillEngine].command := issued;
  engine[FillEngine].next := WriteNext;
  push_order(FillEngine);
end;

ruleset source: Tile; target: Tile do
rule "parser issues a copy"
  issued < COMMAND_COUNT & engine[CopyEngine].next = NoLookup
==>
begin
  issued := issued + 1;
  command[issued].kind := Copy;
  command[issued].set := 0;
  command[issued].source := source;
  command[issued].target := target;
  engine[CopyEngine].command := issued;
  engine[CopyEngine].next := ReadNext;
  push_order(CopyEngine);
end;
end;


-- Clock

function may_enter(e: Engine): boolean;
begin
  return engine[e].next != NoLookup
    & (!ORDER_QUEUE | (order_count > 0 & order[1] = e));
end;

-- Stage 3 leaves unless it stalls, stage 2 moves up whenever stage 3 is free
-- after this edge, and stage 1 whenever stage 2 is free and the tag port is
-- not taken by last cycle's allocation.
function stage2_free(): boolean;
begin
  return !stage2.busy | !stage3.busy | !stage3_stalls();
end;

function stage1_moves(): boolean;
begin
  return stage1.busy & stage2_free() & !tag_write.used;
end;

procedure clock(entering: boolean; e: Engine);
var
  stall: boolean;
  stage3_go: boolean;
  stage2_go: boolean;
  take: boolean;
  reading: boolean;
  port_busy: boolean;
  pending: Allocation;
  k: CommandIndex;
begin
  -- movement, all from this cycle's state
  stall := stage3.busy & stage3_stalls();
  stage3_go := stage3.busy & !stall;
  stage2_go := stage2.busy & (!stage3.busy | stage3_go);
  take := stage1_moves();

  -- The SRAM reads the set at stage 1 only when that lookup moves up, so a
  -- stalled pipeline never has a read in flight for a lookup that stays.
  if READ_ON_TAKE then
    reading := take;
  else
    reading := stage1.busy & !tag_write.used;
  endif;

  -- last cycle's allocation owns the tag port in this cycle
  port_busy := tag_write.used;
  pending := tag_write;
  clear_allocation(tag_write);

  -- stage 3 decision
  if stage3_go then
    stage3_grant();
  endif;

  -- tag read path. The data register loads only after a read, so it keeps a
  -- waiting stage 2 lookup's word, and stage 3 keeps its own in the held word.
  if stage3.busy & fresh then
    held_word := read_data;
  endif;
  if read_pending then
    read_data := sram_out;
  endif;
  read_pending := reading;
  if reading then
    sram_out := tag_read(stage1.lookup.set);
  elsif port_busy then
    undefine sram_out;
  endif;
  fresh := stage2_go;

  if stage3_go then
    clear_stage(stage3);
  endif;
  if stage2_go then
    stage3 := stage2;
    clear_stage(stage2);
  endif;
  if take then
    stage2 := stage1;
    clear_stage(stage1);
  endif;

  -- a new lookup enters stage 1
  if entering & !stage1.busy then
    k := engine[e].command;
    stage1.busy := true;
    stage1.lookup.engine := e;
    stage1.lookup.command := k;
    stage1.lookup.set := command[k].set;
    if engine[e].next = ReadNext then
      stage1.lookup.writing := false;
      stage1.lookup.tile := command[k].source;
      stage1.lookup.whole := true;
      engine[e].next := WriteNext;
    else
      stage1.lookup.writing := true;
      if command[k].set = 0 then
        stage1.lookup.tile := command[k].target;
      else
        undefine stage1.lookup.tile;
      endif;
      stage1.lookup.whole := command[k].kind != FillPartial;
      undefine engine[e];
      engine[e].next := NoLookup;
      if ORDER_QUEUE then
        for j: CommandIndex do
          if j < order_count then
            order[j] := order[j + 1];
          endif;
        endfor;
        undefine order[order_count];
        order_count := order_count - 1;
      endif;
    endif;
  endif;

  if pending.used then
    sram.tag[pending.way] := pending.tag;
    sram.valid[pending.way] := pending.valid;
  endif;
end;

rule "clock edge, no new lookup"
  !finished
==>
begin
  clock(false, FillEngine);
end;

ruleset e: Engine do
rule "clock edge, lookup enters"
  !finished & may_enter(e) & (!stage1.busy | stage1_moves())
==>
begin
  clock(true, e);
end;
end;


-- Data movement behind the pipeline, each engine's tiles landing in order

ruleset i: EntryIndex do
rule "write-back reads out its victim"
  entry[i].used & entry[i].kind = WritebackEntry
==>
begin
  assert !isundefined(content[entry[i].way]) & content[entry[i].way] = entry[i].tile
    "write-back carries data that is not the victim's";
  retire(i);
end;

rule "refill lands"
  entry[i].used & entry[i].kind = RefillEntry & way_open(entry[i].way)
==>
begin
  content[entry[i].way] := entry[i].tile;
  retire(i);
end;

rule "source rows are read"
  entry[i].used & entry[i].kind = ReadEntry
  & !has_entry(entry[i].tile, RefillEntry) & way_open(entry[i].way)
==>
begin
  assert entry[i].cut | (!isundefined(content[entry[i].way]) & content[entry[i].way] = entry[i].tile)
    "source read returns another tile's rows";
  command[entry[i].command].read_done := true;
  retire(i);
end;

rule "engine rows land"
  entry[i].used & entry[i].kind = WriteEntry
  & !has_entry(entry[i].tile, RefillEntry) & way_open(entry[i].way)
  & (command[entry[i].command].kind != Copy | command[entry[i].command].read_done)
  & !exists j: EntryIndex do
      entry[j].used & entry[j].kind = WriteEntry & entry[j].command < entry[i].command
      & (command[entry[j].command].kind = Copy) = (command[entry[i].command].kind = Copy)
    end
==>
var
  w: Way;
begin
  w := entry[i].way;
  if command[entry[i].command].kind = FillPartial
     & (isundefined(content[w]) | content[w] != entry[i].tile) then
    undefine content[w];
  else
    content[w] := entry[i].tile;
  endif;
  command[entry[i].command].write_done := true;
  retire(i);
end;
end;


-- Resets

rule "memory reset"
  plan = MemoryReset & !reset_done
  & exists i: EntryIndex do entry[i].used & (entry[i].kind = RefillEntry | entry[i].kind = WritebackEntry) end
==>
var
  w: Way;
begin
  reset_done := true;
  for i: EntryIndex do
    if entry[i].used then
      if entry[i].kind = WritebackEntry then
        retire(i);
      endif;
    endif;
  endfor;

  for i: EntryIndex do
    if entry[i].used then
      if entry[i].kind = RefillEntry then
        w := entry[i].way;
        for j: EntryIndex do
          if entry[j].used & entry[j].kind = ReadEntry & entry[j].tile = entry[i].tile then
            entry[j].cut := true;
          endif;
        endfor;

        if INVALIDATE_CUT_REFILL then
          sram.valid[w] := false;
          truth.valid[w] := false;
          dirty[w] := false;
          if INVALIDATE_BYPASS then
            -- the invalidation overrides every copy of the tag word still in flight
            if !isundefined(sram_out.set) & sram_out.set = 0 then
              sram_out.valid[w] := false;
            endif;
            if !isundefined(read_data.set) & read_data.set = 0 then
              read_data.valid[w] := false;
            endif;
            if !isundefined(held_word.set) & held_word.set = 0 then
              held_word.valid[w] := false;
            endif;
            for a: 0..1 do
              if ahead[a].used & ahead[a].way = w then
                ahead[a].valid := false;
              endif;
            endfor;
            if tag_write.used & tag_write.way = w then
              tag_write.valid := false;
            endif;
          endif;
        endif;
        retire(i);
      endif;
    endif;
  endfor;
end;

rule "core reset"
  plan = CoreReset & !reset_done & issued > 0
==>
begin
  reset_done := true;
  for k: CommandIndex do
    if k <= issued & !command[k].write_done then
      command[k].discarded := true;
    endif;
  endfor;
  order_count := 0;
  undefine order;
  for e: Engine do
    undefine engine[e];
    engine[e].next := NoLookup;
  endfor;

  clear_stage(stage1);
  clear_stage(stage2);
  clear_stage(stage3);
  clear_allocation(ahead[0]);
  clear_allocation(ahead[1]);
  clear_allocation(tag_write);
  undefine sram_out;
  undefine read_data;
  undefine held_word;
  read_pending := false;
  fresh := false;
  for i: EntryIndex do
    undefine entry[i];
    entry[i].used := false;
  endfor;
  for w: Way do
    dirty[w] := false;
    if CLEAR_TAGS then
      undefine sram.tag[w];
      sram.valid[w] := false;
    endif;
  endfor;
  truth := sram;
  lru := 0;
end;


-- End of run

rule "run complete"
  !finished & issued = COMMAND_COUNT
  & engine[FillEngine].next = NoLookup & engine[CopyEngine].next = NoLookup
  & !stage1.busy & !stage2.busy & !stage3.busy & !tag_write.used
  & !exists i: EntryIndex do entry[i].used end
==>
begin
  finished := true;
end;

rule "idle after the run"
  finished
==>
begin
end;


-- Properties

invariant "stage 3 compares its own set's tag word"
  !stage3.busy | own_word();

invariant "a tile is held by one way only"
  truth.valid[0] & truth.valid[1] -> truth.tag[0] != truth.tag[1];

invariant "tag store matches the allocations"
  forall w: Way do
    (tag_write.used & tag_write.way = w)
    | (sram.valid[w] = truth.valid[w] & (!sram.valid[w] | sram.tag[w] = truth.tag[w]))
  end;

invariant "a dirty way is valid"
  forall w: Way do
    !dirty[w] | (truth.valid[w] & (!stage3.busy | stage3.lookup.set != 0 | !own_word() | view_valid(w)))
  end;

invariant "one writer per tile"
  forall i: EntryIndex do forall j: EntryIndex do
    i = j | !entry[i].used | !entry[j].used
    | entry[i].tile != entry[j].tile | entry[i].kind != entry[j].kind
    | entry[i].kind = ReadEntry
  end end;

invariant "one writer per way"
  forall i: EntryIndex do forall j: EntryIndex do
    i = j | !entry[i].used | !entry[j].used | entry[i].way != entry[j].way
    | entry[i].kind = ReadEntry | entry[i].kind = WritebackEntry
    | entry[j].kind = ReadEntry | entry[j].kind = WritebackEntry
    | entry[i].tile = entry[j].tile
  end end;

liveness "every run reaches its end"
  finished;
