// Tag lookup, in-flight table and bank-stage control of the tile cache. Beats
// and copy reads from the engine at the head of the order queue pass a skid
// register and three stages: the tag read, the registered tag word, and stage
// 3, which hits, allocates or stalls with the two allocations ahead applied.
// A stall holds every stage behind the bank stage, and a decided item waits
// there until its way holds the data it needs.
module cache_lookup (
  input  logic clk_core,
  input  logic rst_core_n,
  input  logic scan_en,
  input  logic test_mode,
  input  logic [3:0] shift_phase,
  input  logic [3:0] wr_valid,
  output logic [3:0] wr_ready,
  input  logic [3:0][15:0] wr_tile,
  input  logic [3:0] wr_half,
  input  logic [3:0] wr_first,
  input  logic [3:0] wr_last,
  input  logic [3:0] wr_whole,
  input  logic [3:0] wr_last_tile,
  input  logic rd_valid,
  output logic rd_ready,
  input  logic [15:0] rd_tile,
  input  logic rd_half,
  input  logic rd_first,
  input  logic rd_last,
  input  logic order_valid,
  output logic order_ready,
  input  logic [1:0] order_engine,
  input  logic flush_valid,
  output logic flush_ready,
  output logic cache_ready,
  output logic lookup_idle,
  input  logic bridge_cut,
  output logic take,
  output logic skid_open,
  output logic [8:0][1:0] take_engine,
  output logic stage2_move,
  output logic stage3_move,
  output logic access_valid,
  output logic access_write,
  output logic [8:0] access_addr,
  output logic refill_push,
  output logic [15:0] refill_tile,
  output logic [5:0] refill_set,
  output logic [1:0] refill_way,
  output logic writeback_push,
  output logic [15:0] writeback_tile,
  output logic [5:0] writeback_set,
  output logic [1:0] writeback_way,
  input  logic [1:0] refill_free,
  input  logic [1:0] writeback_free,
  input  logic [2:0] refill_used,
  input  logic [2:0][15:0] refill_tiles,
  input  logic [2:0][5:0] refill_sets,
  input  logic [2:0][1:0] refill_ways,
  input  logic [2:0] writeback_used,
  input  logic [2:0][15:0] writeback_tiles,
  input  logic [2:0][5:0] writeback_sets,
  input  logic [2:0][1:0] writeback_ways,
  input  logic [2:0] refill_kept,
  input  logic [2:0] writeback_kept
);

  import fbd_pkg::*;

  localparam int ACCESS_SLOTS = 6;
  localparam int ORDER_DEPTH = 8;
  localparam logic [2:0] COPY_READ = 3'd4;

  // Set index is {ty mod 8, tx mod 8} of tile = 160 ty + tx, and the tag is
  // tile[15:3]. ty mod 8 follows from (tile >> 5) mod 40 without a divider.
  function automatic logic [5:0] set_of(input logic [15:0] tile);
    logic [4:0] fold;
    logic [2:0] high_mod5;
    logic [5:0] low;
    fold = {1'b0, tile[15:12]} + {1'b0, tile[11:8]};
    high_mod5 = 3'(fold % 5'd5);
    low = {high_mod5, tile[7:5]};
    return {3'(low / 6'd5), tile[2:0]};
  endfunction

  // Tree pseudo-LRU over the ways that may be evicted
  function automatic logic [1:0] victim_of(input logic [2:0] lru, input logic [3:0] open);
    logic go_right;
    logic left_pick;
    logic right_pick;
    go_right = lru[0] ? (open[2] || open[3]) : !(open[0] || open[1]);
    left_pick = lru[1] ? open[1] : !open[0];
    right_pick = lru[2] ? open[3] : !open[2];
    return go_right ? {1'b1, right_pick} : {1'b0, left_pick};
  endfunction

  function automatic logic [2:0] lru_after(input logic [2:0] lru, input logic [1:0] way);
    logic [2:0] next;
    next = lru;
    next[0] = !way[1];
    if (way[1]) begin
      next[2] = !way[0];
    end else begin
      next[1] = !way[0];
    end
    return next;
  endfunction

  logic clk;

  clock_gate u_cg (
    .clk        (clk_core),
    .enable     (1'b1),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .test_phase (shift_phase[0]),
    .gated_clk  (clk)
  );

  // Tag store
  logic tag_enable;
  logic tag_write;
  logic [5:0] tag_addr;
  logic [63:0] tag_wdata;
  logic [63:0] tag_wmask;
  logic [63:0] tag_rdata;

  sram_1p_64x64 u_tags (
    .clk        (clk_core),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .test_phase (shift_phase[1]),
    .enable     (tag_enable),
    .write      (tag_write),
    .addr       (tag_addr),
    .wdata      (tag_wdata),
    .wmask      (tag_wmask),
    .rdata      (tag_rdata)
  );

  // State
  logic init_done;
  logic [5:0] init_set;

  logic [1:0] order_entry [ORDER_DEPTH];
  logic [2:0] order_write;
  logic [2:0] order_read;
  logic [3:0] order_count;
  logic [1:0] head;

  logic visit_open;
  logic copy_tile_open;

  logic stage2_valid;
  logic [2:0] stage2_requester;
  logic stage2_lookup;
  logic stage2_last;
  logic stage2_whole;
  logic stage2_half;
  logic [15:0] stage2_tile;
  logic [5:0] stage2_set;
  logic [3:0] stage2_cleared;

  logic stage3_valid;
  logic [2:0] stage3_requester;
  logic stage3_lookup;
  logic stage3_last;
  logic stage3_whole;
  logic stage3_half;
  logic [15:0] stage3_tile;
  logic [5:0] stage3_set;
  logic [3:0] stage3_cleared;
  logic stage3_fresh;
  logic [3:0] stage3_fresh_word;
  logic stage3_decided;
  logic [1:0] stage3_way;
  logic [2:0] stage3_entry;
  logic [63:0] held_word;

  logic bank_valid;
  logic bank_write;
  logic bank_half;
  logic [5:0] bank_set;
  logic [1:0] bank_way;
  logic bank_blocked;
  logic [2:0] bank_entry;
  logic bank_last;

  logic [ACCESS_SLOTS-1:0] access_used;
  logic [ACCESS_SLOTS-1:0] access_read;
  logic [ACCESS_SLOTS-1:0][15:0] access_tile;
  logic [ACCESS_SLOTS-1:0][5:0] access_set;
  logic [ACCESS_SLOTS-1:0][1:0] access_way;

  logic [2:0] current_entry [5];
  logic [5:0] current_set [5];
  logic [1:0] current_way [5];

  logic [3:0] dirty [64];
  logic [2:0] lru [64];

  // A decision's dirty and LRU update lands in the arrays a cycle later, and
  // reads of the arrays see it meanwhile through this record.
  logic mark_valid;
  logic [5:0] mark_set;
  logic [1:0] mark_way;
  logic mark_dirty_write;
  logic mark_dirty;
  logic [2:0] mark_lru;

  logic ahead_used [2];
  logic [5:0] ahead_set [2];
  logic [1:0] ahead_way [2];
  logic [12:0] ahead_tag [2];
  logic ahead_valid [2];

  logic allocation_pending;
  logic [5:0] allocation_set;
  logic [1:0] allocation_way;
  logic [12:0] allocation_tag;

  logic [3:0] clear_used;
  logic [3:0][5:0] clear_set;
  logic [3:0][1:0] clear_way;

  // Table checks for stage 3, registered a cycle ahead and reduced to the
  // flags that the decision needs, so that only the tag compare is left
  // between these registers and the decision
  logic [2:0] move_lru;
  logic [2:0] stay_lru;
  logic move_blocked;
  logic move_full;
  logic [1:0] move_victim;
  logic move_victim_dirty;
  logic move_refill;
  logic stay_blocked;
  logic stay_full;
  logic [1:0] stay_victim;
  logic stay_victim_dirty;
  logic stay_refill;

  typedef enum logic [1:0] {
    FLUSH_IDLE,
    FLUSH_SCAN,
    FLUSH_WAIT,
    FLUSH_TAKE
  } flush_state_t;

  flush_state_t flush_state;
  logic [5:0] flush_set;
  logic [3:0] flush_bits;

  // Item at the port. The port takes an item whenever the skid register is
  // empty, so ready depends on registered state only, and the pipeline takes
  // the skid item before the next one from the port.
  logic skid_valid;
  logic [2:0] skid_requester;
  logic skid_lookup;
  logic skid_last;
  logic skid_whole;
  logic skid_half;
  logic [15:0] skid_tile;
  logic [5:0] skid_set;

  logic head_valid;
  logic copy_head;
  logic port_write;
  logic port_read;
  logic port_accept;
  logic port_lookup;
  logic [15:0] port_tile;
  logic [2:0] port_requester;
  logic port_last;
  logic port_whole;
  logic port_half;
  logic [5:0] port_set;

  // Each engine's set is folded before the head selects it, so the fold is
  // not in series with the head mux on the way to the tag address.
  logic [3:0][5:0] engine_set;
  logic [5:0] read_set;

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      engine_set[e] = set_of(wr_tile[e]);
    end
  end

  assign read_set = set_of(rd_tile);

  assign head_valid = (order_count != 4'd0);
  assign copy_head = (head == ENGINE_COPY);
  assign port_write = head_valid && wr_valid[head] && !(copy_head && visit_open);
  assign port_read = head_valid && copy_head && rd_valid && !copy_tile_open && !port_write;
  assign port_accept = (port_write || port_read) && !skid_valid;
  assign port_lookup = port_write ? wr_first[head] : rd_first;
  assign port_tile = port_write ? wr_tile[head] : rd_tile;
  assign port_set = port_write ? engine_set[head] : read_set;
  assign port_requester = port_write ? {1'b0, head} : COPY_READ;
  assign port_last = port_write ? wr_last[head] : rd_last;
  assign port_whole = port_write ? wr_whole[head] : 1'b0;
  assign port_half = port_write ? wr_half[head] : rd_half;

  logic item_valid;
  logic item_lookup;
  logic skid_load;
  logic [15:0] item_tile;
  logic [5:0] item_set;

  assign item_valid = skid_valid || port_accept;
  assign item_lookup = skid_valid ? skid_lookup : port_lookup;
  assign item_tile = skid_valid ? skid_tile : port_tile;
  assign item_set = skid_valid ? skid_set : port_set;
  assign skid_load = port_accept && !take;
  assign skid_open = !skid_valid;

  function automatic logic [3:0] dirty_of(input logic [5:0] set);
    logic [3:0] bits;
    bits = dirty[set];
    if (mark_valid && mark_dirty_write && mark_set == set) begin
      bits[mark_way] = mark_dirty;
    end
    return bits;
  endfunction

  function automatic logic [2:0] lru_of(input logic [5:0] set);
    return (mark_valid && mark_set == set) ? mark_lru : lru[set];
  endfunction

  // Next head, found for both outcomes of this cycle's last beat so that the
  // beat's handshake only selects
  logic head_pop;
  logic [2:0] order_read_after;
  logic [1:0] head_stay;
  logic [1:0] head_after;
  logic [1:0] head_next;

  assign head_pop = port_accept && port_write && wr_last[head] && wr_last_tile[head];
  assign order_read_after = order_read + 3'd1;
  assign head_stay = (order_valid && order_ready && order_write == order_read) ? order_engine :
                     order_entry[order_read];
  assign head_after = (order_valid && order_ready && order_write == order_read_after) ? order_engine :
                      order_entry[order_read_after];
  assign head_next = head_pop ? head_after : head_stay;

  // Tag port owners, highest first
  logic clear_pending;
  logic [1:0] clear_pick;
  logic clearing;
  logic flush_reading;
  logic port_free;

  assign clear_pending = |clear_used;
  assign clear_pick = clear_used[0] ? 2'd0 : (clear_used[1] ? 2'd1 : (clear_used[2] ? 2'd2 : 2'd3));
  assign clearing = init_done && !allocation_pending && clear_pending;
  assign flush_reading = init_done && !allocation_pending && !clear_pending &&
                         (flush_state == FLUSH_SCAN) && (dirty_of(flush_set) != 4'd0);
  assign port_free = init_done && !allocation_pending && !clear_pending && !bridge_cut &&
                     (flush_state == FLUSH_IDLE);

  // Requests wait one cycle in these registers on their way to cache_memory
  logic refill_pending;
  logic [15:0] refill_pending_tile;
  logic [5:0] refill_pending_set;
  logic [1:0] refill_pending_way;
  logic writeback_pending;
  logic [15:0] writeback_pending_tile;
  logic [5:0] writeback_pending_set;
  logic [1:0] writeback_pending_way;
  logic refill_room;
  logic writeback_room;

  assign refill_push = refill_pending;
  assign refill_tile = refill_pending_tile;
  assign refill_set = refill_pending_set;
  assign refill_way = refill_pending_way;
  assign writeback_push = writeback_pending;
  assign writeback_tile = writeback_pending_tile;
  assign writeback_set = writeback_pending_set;
  assign writeback_way = writeback_pending_way;
  assign refill_room = (refill_free > 2'(refill_pending));
  assign writeback_room = (writeback_free > 2'(writeback_pending));

  // Table checks, a cycle ahead for the item entering stage 3 and again for
  // the item staying there
  logic [7:0] move_used_all;
  logic [7:0][15:0] move_tile_all;
  logic [7:0][5:0] move_set_all;
  logic [7:0][1:0] move_way_all;

  assign move_used_all = {writeback_pending, refill_pending, writeback_used, refill_used};
  assign move_tile_all = {writeback_pending_tile, refill_pending_tile, writeback_tiles, refill_tiles};
  assign move_set_all = {writeback_pending_set, refill_pending_set, writeback_sets, refill_sets};
  assign move_way_all = {writeback_pending_way, refill_pending_way, writeback_ways, refill_ways};

  logic next_touched;
  logic next_written;
  logic next_moving;
  logic [3:0] next_taken;
  logic held_touched;
  logic held_written;
  logic held_moving;
  logic [3:0] held_taken;

  cache_conflict #(
    .ACCESS_SLOTS (ACCESS_SLOTS)
  ) u_conflict_next (
    .tile        (stage2_tile),
    .set         (stage2_set),
    .access_used (access_used),
    .access_read (access_read),
    .access_tile (access_tile),
    .access_set  (access_set),
    .access_way  (access_way),
    .move_used   (move_used_all),
    .move_tile   (move_tile_all),
    .move_set    (move_set_all),
    .move_way    (move_way_all),
    .clear_used  (clear_used),
    .clear_set   (clear_set),
    .clear_way   (clear_way),
    .touched     (next_touched),
    .written     (next_written),
    .moving      (next_moving),
    .taken       (next_taken)
  );

  cache_conflict #(
    .ACCESS_SLOTS (ACCESS_SLOTS)
  ) u_conflict_held (
    .tile        (stage3_tile),
    .set         (stage3_set),
    .access_used (access_used),
    .access_read (access_read),
    .access_tile (access_tile),
    .access_set  (access_set),
    .access_way  (access_way),
    .move_used   (move_used_all),
    .move_tile   (move_tile_all),
    .move_set    (move_set_all),
    .move_way    (move_way_all),
    .clear_used  (clear_used),
    .clear_set   (clear_set),
    .clear_way   (clear_way),
    .touched     (held_touched),
    .written     (held_written),
    .moving      (held_moving),
    .taken       (held_taken)
  );

  // Flags for the next cycle's stage 3 item, entering or staying. A read
  // stalls only on writes, write-backs and refills of its tile.
  logic next_recheck;
  logic next_blocked;
  logic [1:0] next_victim;
  logic next_victim_dirty;
  logic [3:0] next_dirty;
  logic held_blocked;
  logic [1:0] held_victim;
  logic held_victim_dirty;
  logic [3:0] held_dirty;

  assign next_recheck = stage3_valid && stage3_lookup && !stage3_decided && (stage3_set == stage2_set);
  assign next_blocked = next_moving || next_recheck ||
                        ((stage2_requester != COPY_READ) ? next_touched : next_written);
  assign next_dirty = dirty_of(stage2_set);
  assign next_victim = victim_of(lru_of(stage2_set), ~next_taken);
  assign next_victim_dirty = next_dirty[next_victim];
  assign held_blocked = held_moving || ((stage3_requester != COPY_READ) ? held_touched : held_written);
  assign held_dirty = dirty_of(stage3_set);
  assign held_victim = victim_of(lru_of(stage3_set), ~held_taken);
  assign held_victim_dirty = held_dirty[held_victim];

  // Stage 3 view of the tag word. The way that each bypass entry overrides
  // for the stage 3 item is registered a cycle ahead.
  logic [3:0] ahead_over [2];
  logic [63:0] stage3_word;
  logic [12:0] view_tag [4];
  logic [3:0] view_valid;

  assign stage3_word[31:0] = stage3_fresh_word[0] ? tag_rdata[31:0] : held_word[31:0];
  assign stage3_word[63:32] = stage3_fresh_word[1] ? tag_rdata[63:32] : held_word[63:32];

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      view_tag[w] = stage3_word[16 * w +: 13];
      view_valid[w] = stage3_word[16 * w + 15];
    end
    for (int w = 0; w < 4; w++) begin
      if (ahead_over[0][w]) begin
        view_tag[w] = ahead_tag[0];
        view_valid[w] = ahead_valid[0];
      end else if (ahead_over[1][w]) begin
        view_tag[w] = ahead_tag[1];
        view_valid[w] = ahead_valid[1];
      end
    end
    view_valid = view_valid & ~stage3_cleared;
  end

  // Decision
  logic stage3_write;
  logic [3:0] hit_ways;
  logic hit;
  logic [1:0] hit_way;
  logic tile_blocked;
  logic set_full;
  logic victim_dirty;
  logic [2:0] set_lru;
  logic [1:0] victim;
  logic need_refill;
  logic need_writeback;
  logic access_free;
  logic [2:0] free_slot;
  logic stall;

  assign stage3_write = (stage3_requester != COPY_READ);
  assign set_lru = stage3_fresh ? move_lru : stay_lru;
  assign tile_blocked = stage3_fresh ? move_blocked : stay_blocked;
  assign set_full = stage3_fresh ? move_full : stay_full;
  assign victim = stage3_fresh ? move_victim : stay_victim;
  assign victim_dirty = stage3_fresh ? move_victim_dirty : stay_victim_dirty;
  assign need_refill = stage3_fresh ? move_refill : stay_refill;

  // Hits are compared on the SRAM word, the held word and both bypass
  // entries side by side, and then selected.
  logic [3:0] fresh_hit;
  logic [3:0] held_hit;
  logic [1:0] ahead_hit;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      fresh_hit[w] = tag_rdata[16 * w + 15] && (tag_rdata[16 * w +: 13] == stage3_tile[15:3]);
      held_hit[w] = held_word[16 * w + 15] && (held_word[16 * w +: 13] == stage3_tile[15:3]);
    end
    for (int a = 0; a < 2; a++) begin
      ahead_hit[a] = ahead_valid[a] && (ahead_tag[a] == stage3_tile[15:3]);
    end
  end

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      if (ahead_over[0][w]) begin
        hit_ways[w] = ahead_hit[0];
      end else if (ahead_over[1][w]) begin
        hit_ways[w] = ahead_hit[1];
      end else begin
        hit_ways[w] = stage3_fresh_word[w / 2] ? fresh_hit[w] : held_hit[w];
      end
    end
    hit_ways = hit_ways & ~stage3_cleared;
    hit = |hit_ways;
    hit_way = hit_ways[1] ? 2'd1 : (hit_ways[2] ? 2'd2 : (hit_ways[3] ? 2'd3 : 2'd0));

    need_writeback = view_valid[victim] && victim_dirty;

    access_free = !(&access_used);
    free_slot = 3'd0;
    for (int i = ACCESS_SLOTS - 1; i >= 0; i--) begin
      if (!access_used[i]) begin
        free_slot = 3'(i);
      end
    end

  end

  // Both stall values come from registered flags, and the tag compare only
  // selects one of them, so a hit waits just on its tile and a full table. A
  // dirty way is always valid, so the victim's dirty bit stands for its
  // write-back.
  logic stall_if_hit;
  logic stall_if_miss;

  assign stall_if_hit = tile_blocked || !access_free || bridge_cut;
  assign stall_if_miss = stall_if_hit || set_full || (need_refill && !refill_room) ||
                         (victim_dirty && !writeback_room);
  assign stall = hit ? stall_if_hit : stall_if_miss;

  // Pipeline movement
  logic decide;
  logic miss;
  logic [1:0] decided_way;
  logic [2:0] decided_entry;
  logic [5:0] decided_set;
  logic bank_clear;
  logic bank_free;
  logic stage3_leave;
  logic stage3_go;
  logic stage3_free;
  logic stage2_go;
  logic stage2_free;

  assign decide = stage3_valid && !stage3_decided && (!stage3_lookup || !stall);
  assign miss = stage3_lookup && !hit;

  // The pipeline moves on the miss stall alone, to keep the tag compare out of
  // the stage enables. A hit that only a miss would wait for is decided at
  // once and leaves stage 3 in the next cycle, as a decided item does.
  assign stage3_leave = stage3_valid && (stage3_decided || !stage3_lookup || !stall_if_miss);

  assign bank_clear = !bank_blocked;
  assign access_valid = bank_valid && bank_clear;
  assign bank_free = !bank_valid || access_valid;
  assign stage3_go = stage3_leave && bank_free;
  assign stage3_free = !stage3_valid || stage3_go;
  assign stage2_go = stage2_valid && stage3_free;
  assign stage2_free = !stage2_valid || stage2_go;
  assign take = item_valid && stage2_free && (!item_lookup || port_free);
  assign stage2_move = stage2_go;
  assign stage3_move = stage3_go;

  always_comb begin
    if (stage3_decided) begin
      decided_way = stage3_way;
      decided_entry = stage3_entry;
      decided_set = stage3_set;
    end else if (stage3_lookup) begin
      decided_way = hit ? hit_way : victim;
      decided_entry = free_slot;
      decided_set = stage3_set;
    end else begin
      decided_way = current_way[stage3_requester];
      decided_entry = current_entry[stage3_requester];
      decided_set = current_set[stage3_requester];
    end
  end

  // Ready comes from registers and the copy engine's own write valid only.
  // An engine sees ready while it is at the head and the skid is empty, and a
  // transfer happens when its valid is also high.
  always_comb begin
    wr_ready = 4'd0;
    wr_ready[head] = head_valid && !skid_valid && !(copy_head && visit_open);
  end

  assign rd_ready = head_valid && copy_head && !skid_valid && !copy_tile_open &&
                    !(wr_valid[ENGINE_COPY] && !visit_open);
  assign order_ready = (order_count != 4'(ORDER_DEPTH));

  // Beat mux selects
  // Every 64-bit lane of the beat data mux, and the mask, has its own copy of
  // the head engine. The registers carry keep, or synthesis merges the copies
  // back into one register with 544 loads.
  for (genvar lane = 0; lane < 9; lane++) begin : g_lane
    logic [1:0] engine;

    (* keep *)
    always_ff @(posedge clk or negedge rst_core_n) begin
      if (!rst_core_n) begin
        engine <= '0;
      end else begin
        engine <= head_next;
      end
    end

    assign take_engine[lane] = engine;
  end

  // Tag word selects and held word enables, one for each half of the word
  for (genvar copy = 0; copy < 4; copy++) begin : g_fresh
    logic fresh;

    (* keep *)
    always_ff @(posedge clk or negedge rst_core_n) begin
      if (!rst_core_n) begin
        fresh <= 1'b0;
      end else begin
        fresh <= stage2_go;
      end
    end

    assign stage3_fresh_word[copy] = fresh;
  end

  // Cut refills, including one still in its register
  logic [3:0] cut_used;
  logic [3:0][5:0] cut_set;
  logic [3:0][1:0] cut_way;

  assign cut_used = {bridge_cut && refill_pending, {3{bridge_cut}} & refill_used};
  assign cut_set = {refill_pending_set, refill_sets};
  assign cut_way = {refill_pending_way, refill_ways};

  // Ways that go invalid under each waiting lookup: cut refills, and a way
  // allocated again by the lookup ahead once its clear has been written.
  logic [3:0] stage2_cut;
  logic [3:0] stage3_cut;
  logic [3:0] renewed;
  logic [3:0] stage2_cleared_next;
  logic [3:0] stage3_cleared_next;

  always_comb begin
    stage2_cut = 4'd0;
    stage3_cut = 4'd0;
    for (int i = 0; i < 4; i++) begin
      if (cut_used[i] && cut_set[i] == stage2_set) begin
        stage2_cut[cut_way[i]] = 1'b1;
      end
      if (cut_used[i] && cut_set[i] == stage3_set) begin
        stage3_cut[cut_way[i]] = 1'b1;
      end
    end
    renewed = 4'd0;
    if (decide && miss && stage2_set == stage3_set) begin
      renewed[victim] = 1'b1;
    end
    if (take) begin
      stage2_cleared_next = 4'd0;
    end else begin
      stage2_cleared_next = (stage2_cleared | stage2_cut) & ~renewed;
    end
    if (stage2_go) begin
      stage3_cleared_next = (stage2_cleared | stage2_cut) & ~renewed;
    end else begin
      stage3_cleared_next = stage3_cleared | stage3_cut;
    end
  end

  // Tag port
  always_comb begin
    tag_enable = 1'b0;
    tag_write = 1'b0;
    tag_addr = item_set;
    tag_wdata = 64'd0;
    tag_wmask = 64'd0;
    if (!init_done) begin
      tag_enable = 1'b1;
      tag_write = 1'b1;
      tag_addr = init_set;
      tag_wmask = {64{1'b1}};
    end else if (allocation_pending) begin
      tag_enable = 1'b1;
      tag_write = 1'b1;
      tag_addr = allocation_set;
      tag_wdata = {4{1'b1, 2'b00, allocation_tag}};
      // A shift, not a variable part-select, so the Yosys view simulates alike
      tag_wmask = 64'hffff << (16 * allocation_way);
    end else if (clearing) begin
      tag_enable = 1'b1;
      tag_write = 1'b1;
      tag_addr = clear_set[clear_pick];
      tag_wmask = 64'hffff << (16 * clear_way[clear_pick]);
    end else if (flush_reading) begin
      tag_enable = 1'b1;
      tag_addr = flush_set;
    end else if (take && item_lookup) begin
      tag_enable = 1'b1;
    end
  end

  // Flush
  logic [1:0] flush_way;
  logic flush_push;
  logic [3:0] flush_dirty;

  assign flush_dirty = flush_bits;
  assign flush_way = flush_dirty[0] ? 2'd0 : (flush_dirty[1] ? 2'd1 : (flush_dirty[2] ? 2'd2 : 2'd3));
  assign flush_push = (flush_state == FLUSH_TAKE) && (flush_dirty != 4'd0) && writeback_room && !bridge_cut;
  assign flush_ready = flush_valid && (flush_state == FLUSH_IDLE) && init_done && !skid_valid && !mark_valid &&
                       !stage2_valid && !stage3_valid && !bank_valid && !clear_pending;

  // Bank stage. An item waits there while its way has a refill or write-back
  // queued, including one still in its request register. The check is
  // registered for the item that holds the stage in the next cycle, from the
  // queue slots still in use after this cycle and the requests in their
  // registers now or from this cycle's decision or flush.
  logic [7:0] queued_next;

  assign queued_next = {writeback_pending && !bridge_cut, refill_pending && !bridge_cut, writeback_kept, refill_kept};

  function automatic logic way_queued(input logic [5:0] set, input logic [1:0] way);
    logic found;
    found = 1'b0;
    for (int i = 0; i < 8; i++) begin
      if (queued_next[i] && move_set_all[i] == set && move_way_all[i] == way) begin
        found = 1'b1;
      end
    end
    return found;
  endfunction

  logic [3:0] enter_queued;
  logic enter_blocked;
  logic bank_held;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      enter_queued[w] = way_queued(decided_set, 2'(w));
    end
  end

  assign enter_blocked = enter_queued[decided_way] || (decide && miss && (need_refill || need_writeback)) ||
                         (flush_push && flush_set == decided_set && flush_way == decided_way);
  assign bank_held = way_queued(bank_set, bank_way) ||
                     (flush_push && flush_set == bank_set && flush_way == bank_way);

  assign access_write = bank_write;
  assign access_addr = {bank_set, bank_way, bank_half};

  assign lookup_idle = init_done && !head_valid && !skid_valid && !stage2_valid && !stage3_valid && !bank_valid &&
                       (access_used == '0) && !allocation_pending && !clear_pending &&
                       !refill_pending && !writeback_pending && (flush_state == FLUSH_IDLE);

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      init_done <= 1'b0;
      cache_ready <= 1'b0;
      init_set <= '0;
      for (int i = 0; i < ORDER_DEPTH; i++) begin
        order_entry[i] <= '0;
      end
      order_write <= '0;
      order_read <= '0;
      order_count <= '0;
      head <= '0;
      visit_open <= 1'b0;
      copy_tile_open <= 1'b0;
      skid_valid <= 1'b0;
      skid_set <= '0;
      skid_requester <= '0;
      skid_lookup <= 1'b0;
      skid_last <= 1'b0;
      skid_whole <= 1'b0;
      skid_half <= 1'b0;
      skid_tile <= '0;
      stage2_valid <= 1'b0;
      stage2_requester <= '0;
      stage2_lookup <= 1'b0;
      stage2_last <= 1'b0;
      stage2_whole <= 1'b0;
      stage2_half <= 1'b0;
      stage2_tile <= '0;
      stage2_set <= '0;
      stage2_cleared <= '0;
      stage3_valid <= 1'b0;
      stage3_requester <= '0;
      stage3_lookup <= 1'b0;
      stage3_last <= 1'b0;
      stage3_whole <= 1'b0;
      stage3_half <= 1'b0;
      stage3_tile <= '0;
      stage3_set <= '0;
      stage3_cleared <= '0;
      stage3_fresh <= 1'b0;
      stage3_decided <= 1'b0;
      stage3_way <= '0;
      stage3_entry <= '0;
      held_word <= '0;
      bank_valid <= 1'b0;
      bank_write <= 1'b0;
      bank_half <= 1'b0;
      bank_set <= '0;
      bank_way <= '0;
      bank_blocked <= 1'b0;
      bank_entry <= '0;
      bank_last <= 1'b0;
      access_used <= '0;
      access_read <= '0;
      access_tile <= '0;
      access_set <= '0;
      access_way <= '0;
      for (int r = 0; r < 5; r++) begin
        current_entry[r] <= '0;
        current_set[r] <= '0;
        current_way[r] <= '0;
      end
      for (int s = 0; s < 64; s++) begin
        dirty[s] <= '0;
        lru[s] <= '0;
      end
      mark_valid <= 1'b0;
      mark_set <= '0;
      mark_way <= '0;
      mark_dirty_write <= 1'b0;
      mark_dirty <= 1'b0;
      mark_lru <= '0;
      for (int a = 0; a < 2; a++) begin
        ahead_over[a] <= '0;
        ahead_used[a] <= 1'b0;
        ahead_set[a] <= '0;
        ahead_way[a] <= '0;
        ahead_tag[a] <= '0;
        ahead_valid[a] <= 1'b0;
      end
      allocation_pending <= 1'b0;
      allocation_set <= '0;
      allocation_way <= '0;
      allocation_tag <= '0;
      clear_used <= '0;
      clear_set <= '0;
      clear_way <= '0;
      move_lru <= '0;
      stay_lru <= '0;
      move_blocked <= 1'b0;
      move_full <= 1'b0;
      move_victim <= '0;
      move_victim_dirty <= 1'b0;
      move_refill <= 1'b0;
      stay_blocked <= 1'b0;
      stay_full <= 1'b0;
      stay_victim <= '0;
      stay_victim_dirty <= 1'b0;
      stay_refill <= 1'b0;
      refill_pending <= 1'b0;
      refill_pending_tile <= '0;
      refill_pending_set <= '0;
      refill_pending_way <= '0;
      writeback_pending <= 1'b0;
      writeback_pending_tile <= '0;
      writeback_pending_set <= '0;
      writeback_pending_way <= '0;
      flush_state <= FLUSH_IDLE;
      flush_set <= '0;
      flush_bits <= '0;
    end else begin
      // The parser takes its own copy of init_done, a cycle later, so that
      // the wire across the die to the parser leaves the lookup's own loads.
      cache_ready <= init_done;

      // tag store clear after reset
      if (!init_done) begin
        init_set <= init_set + 6'd1;
        if (init_set == 6'd63) begin
          init_done <= 1'b1;
        end
      end

      // order queue, with the head engine kept in registers
      if (order_valid && order_ready) begin
        order_entry[order_write] <= order_engine;
        order_write <= order_write + 3'd1;
      end
      if (head_pop) begin
        order_read <= order_read_after;
      end
      head <= head_next;
      order_count <= order_count + 4'(order_valid && order_ready) - 4'(head_pop);

      // copy visits and tiles are never interleaved
      if (port_accept && port_read) begin
        visit_open <= !rd_last;
      end
      if (port_accept && port_write && copy_head) begin
        copy_tile_open <= !wr_last[head];
      end

      // skid
      if (skid_load) begin
        skid_valid <= 1'b1;
        skid_set <= port_set;
        skid_requester <= port_requester;
        skid_lookup <= port_lookup;
        skid_last <= port_last;
        skid_whole <= port_whole;
        skid_half <= port_half;
        skid_tile <= port_tile;
      end else if (take) begin
        skid_valid <= 1'b0;
      end

      // stage 2
      if (take) begin
        stage2_valid <= 1'b1;
        stage2_requester <= skid_valid ? skid_requester : port_requester;
        stage2_lookup <= item_lookup;
        stage2_last <= skid_valid ? skid_last : port_last;
        stage2_whole <= skid_valid ? skid_whole : port_whole;
        stage2_half <= skid_valid ? skid_half : port_half;
        stage2_tile <= item_tile;
        stage2_set <= item_set;
      end else if (stage2_go) begin
        stage2_valid <= 1'b0;
      end
      stage2_cleared <= stage2_cleared_next;
      stage3_cleared <= stage3_cleared_next;

      // table checks for the next cycle's stage 3 item
      move_lru <= lru_of(stage2_set);
      stay_lru <= lru_of(stage3_set);
      move_blocked <= next_blocked;
      move_full <= (next_taken == 4'hf);
      move_victim <= next_victim;
      move_victim_dirty <= next_victim_dirty;
      move_refill <= (stage2_requester == COPY_READ) || !stage2_whole;
      stay_blocked <= held_blocked;
      stay_full <= (held_taken == 4'hf);
      stay_victim <= held_victim;
      stay_victim_dirty <= held_victim_dirty;
      stay_refill <= !stage3_write || !stage3_whole;

      // ways the bypass overrides for the next stage 3 item
      for (int w = 0; w < 4; w++) begin
        if (stage2_go && decide && stage3_lookup) begin
          ahead_over[0][w] <= miss && (stage3_set == stage2_set) && (victim == 2'(w));
          ahead_over[1][w] <= ahead_used[0] && (ahead_set[0] == stage2_set) && (ahead_way[0] == 2'(w));
        end else if (stage2_go) begin
          ahead_over[0][w] <= ahead_used[0] && (ahead_set[0] == stage2_set) && (ahead_way[0] == 2'(w));
          ahead_over[1][w] <= ahead_used[1] && (ahead_set[1] == stage2_set) && (ahead_way[1] == 2'(w));
        end
      end

      // stage 3
      stage3_fresh <= stage2_go;
      if (stage3_valid && stage3_fresh_word[2]) begin
        held_word[31:0] <= tag_rdata[31:0];
      end
      if (stage3_valid && stage3_fresh_word[3]) begin
        held_word[63:32] <= tag_rdata[63:32];
      end
      if (stage2_go) begin
        stage3_valid <= 1'b1;
        stage3_requester <= stage2_requester;
        stage3_lookup <= stage2_lookup;
        stage3_last <= stage2_last;
        stage3_whole <= stage2_whole;
        stage3_half <= stage2_half;
        stage3_tile <= stage2_tile;
        stage3_set <= stage2_set;
        stage3_decided <= 1'b0;
      end else if (stage3_go) begin
        stage3_valid <= 1'b0;
      end else if (decide) begin
        stage3_decided <= 1'b1;
        stage3_way <= decided_way;
        stage3_entry <= decided_entry;
      end

      // last cycle's dirty and LRU update
      if (mark_valid) begin
        lru[mark_set] <= mark_lru;
        if (mark_dirty_write) begin
          dirty[mark_set][mark_way] <= mark_dirty;
        end
      end
      mark_valid <= decide && stage3_lookup;

      // Decision. The fields below are written in every cycle that a lookup
      // waits in stage 3, into a table slot and records that are not in use
      // until the decision sets their flags, so only those flags take the
      // decision as an enable.
      if (stage3_valid && stage3_lookup && !stage3_decided && access_free) begin
        access_read[free_slot] <= !stage3_write;
        access_tile[free_slot] <= stage3_tile;
        access_set[free_slot] <= stage3_set;
        access_way[free_slot] <= decided_way;
        current_entry[stage3_requester] <= free_slot;
        current_set[stage3_requester] <= stage3_set;
        current_way[stage3_requester] <= decided_way;
        mark_set <= stage3_set;
        mark_way <= decided_way;
        mark_dirty_write <= miss || stage3_write;
        mark_dirty <= stage3_write;
        mark_lru <= lru_after(set_lru, decided_way);
        allocation_set <= stage3_set;
        allocation_way <= victim;
        allocation_tag <= stage3_tile[15:3];
        refill_pending_tile <= stage3_tile;
        refill_pending_set <= stage3_set;
        refill_pending_way <= victim;
        writeback_pending_tile <= {view_tag[victim], stage3_set[2:0]};
        writeback_pending_set <= stage3_set;
        writeback_pending_way <= victim;
      end
      refill_pending <= 1'b0;
      writeback_pending <= 1'b0;
      if (decide && stage3_lookup) begin
        access_used[free_slot] <= 1'b1;
        if (miss) begin
          allocation_pending <= 1'b1;
          refill_pending <= need_refill;
          writeback_pending <= need_writeback;
        end

        // the two lookups that left stage 3 last
        ahead_used[1] <= ahead_used[0];
        ahead_set[1] <= ahead_set[0];
        ahead_way[1] <= ahead_way[0];
        ahead_tag[1] <= ahead_tag[0];
        ahead_valid[1] <= ahead_valid[0];
        ahead_used[0] <= miss;
        ahead_set[0] <= stage3_set;
        ahead_way[0] <= victim;
        ahead_tag[0] <= stage3_tile[15:3];
        ahead_valid[0] <= 1'b1;
      end

      if (!(decide && stage3_lookup && miss)) begin
        allocation_pending <= 1'b0;
      end

      // bank stage
      bank_blocked <= bank_held;
      if (stage3_go) begin
        bank_valid <= 1'b1;
        bank_write <= stage3_write;
        bank_half <= stage3_half;
        bank_set <= decided_set;
        bank_way <= decided_way;
        bank_blocked <= enter_blocked;
        bank_entry <= decided_entry;
        bank_last <= stage3_last;
      end else if (access_valid) begin
        bank_valid <= 1'b0;
      end
      if (access_valid && bank_last) begin
        access_used[bank_entry] <= 1'b0;
      end

      // The ways of cut refills go invalid in every copy of the tag word still
      // in flight now, and in the tag store one write at a time. Lookups wait
      // for those writes, and the ways are not evicted until then.
      if (bridge_cut) begin
        clear_used <= cut_used;
        clear_set <= cut_set;
        clear_way <= cut_way;
        for (int i = 0; i < 4; i++) begin
          if (cut_used[i]) begin
            dirty[cut_set[i]][cut_way[i]] <= 1'b0;
            for (int a = 0; a < 2; a++) begin
              if (ahead_set[a] == cut_set[i] && ahead_way[a] == cut_way[i]) begin
                ahead_valid[a] <= 1'b0;
              end
            end
          end
        end
      end else if (clearing) begin
        clear_used[clear_pick] <= 1'b0;
      end

      // flush
      case (flush_state)
        FLUSH_IDLE: begin
          if (flush_ready) begin
            flush_state <= FLUSH_SCAN;
            flush_set <= '0;
          end
        end
        FLUSH_SCAN: begin
          if (flush_reading) begin
            flush_state <= FLUSH_WAIT;
          end else if (init_done && !allocation_pending && !clear_pending) begin
            flush_set <= flush_set + 6'd1;
            if (flush_set == 6'd63) begin
              flush_state <= FLUSH_IDLE;
            end
          end
        end
        FLUSH_WAIT: begin
          flush_bits <= dirty_of(flush_set);
          flush_state <= FLUSH_TAKE;
        end
        FLUSH_TAKE: begin
          if (flush_push) begin
            dirty[flush_set][flush_way] <= 1'b0;
            flush_bits[flush_way] <= 1'b0;
            writeback_pending <= 1'b1;
            writeback_pending_tile <= {tag_rdata[16 * flush_way +: 13], flush_set[2:0]};
            writeback_pending_set <= flush_set;
            writeback_pending_way <= flush_way;
          end
          if (flush_dirty == 4'd0 || (flush_push && (flush_dirty & (flush_dirty - 4'd1)) == 4'd0)) begin
            flush_set <= flush_set + 6'd1;
            flush_state <= (flush_set == 6'd63) ? FLUSH_IDLE : FLUSH_SCAN;
          end
        end
        default: flush_state <= FLUSH_IDLE;
      endcase
    end
  end

endmodule
