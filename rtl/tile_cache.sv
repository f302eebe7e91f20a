// The tile cache holds 256 tiles in 64 sets of four ways, in eight 512x64
// banks with tags in a 64x64. Beats and copy reads run through the tag
// pipeline of cache_lookup, whose beat data follows them here stage by stage
// a cycle behind, and cache_memory moves write-backs and refills to and from
// the memory bridge.
module tile_cache (
  input  logic clk_core,
  input  logic rst_core_n,
  input  logic scan_en,
  input  logic test_mode,
  input  logic [3:0] shift_phase,
  input  logic [3:0] wr_valid,
  output logic [3:0] wr_ready,
  input  logic [3:0][15:0] wr_tile,
  input  logic [3:0] wr_half,
  input  logic [3:0][31:0] wr_mask,
  input  logic [3:0][511:0] wr_data,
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
  output logic rd_data_valid,
  output logic [511:0] rd_data,
  input  logic order_valid,
  output logic order_ready,
  input  logic [1:0] order_engine,
  output logic cache_ready,
  output logic cache_idle,
  input  logic flush_valid,
  output logic flush_ready,
  output logic mreq_valid,
  input  logic mreq_ready,
  output logic mreq_write,
  output logic [15:0] mreq_tile,
  output logic mwdata_valid,
  input  logic mwdata_ready,
  output logic [63:0] mwdata,
  input  logic mrdata_valid,
  output logic mrdata_ready,
  input  logic [63:0] mrdata,
  input  logic bridge_reset
);

  logic take;
  logic skid_open;
  logic [8:0][1:0] take_engine;
  logic stage2_move;
  logic stage3_move;
  logic access_valid;
  logic access_write;
  logic [8:0] access_addr;
  logic lookup_idle;
  logic memory_idle;
  logic bridge_cut;
  logic refill_push;
  logic [15:0] refill_tile;
  logic [5:0] refill_set;
  logic [1:0] refill_way;
  logic writeback_push;
  logic [15:0] writeback_tile;
  logic [5:0] writeback_set;
  logic [1:0] writeback_way;
  logic [1:0] refill_free;
  logic [1:0] writeback_free;
  logic [2:0] refill_used;
  logic [2:0][15:0] refill_tiles;
  logic [2:0][5:0] refill_sets;
  logic [2:0][1:0] refill_ways;
  logic [2:0] writeback_used;
  logic [2:0][15:0] writeback_tiles;
  logic [2:0][5:0] writeback_sets;
  logic [2:0][1:0] writeback_ways;
  logic [2:0] refill_kept;
  logic [2:0] writeback_kept;
  logic [7:0] bank_busy;
  logic [511:0] bank_rdata;
  logic fill_write;
  logic [2:0] fill_bank;
  logic [8:0] fill_addr;
  logic [63:0] fill_data;
  logic drain_read;
  logic [2:0] drain_bank;
  logic [8:0] drain_addr;

  cache_lookup u_lookup (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .shift_phase     (shift_phase),
    .wr_valid        (wr_valid),
    .wr_ready        (wr_ready),
    .wr_tile         (wr_tile),
    .wr_half         (wr_half),
    .wr_first        (wr_first),
    .wr_last         (wr_last),
    .wr_whole        (wr_whole),
    .wr_last_tile    (wr_last_tile),
    .rd_valid        (rd_valid),
    .rd_ready        (rd_ready),
    .rd_tile         (rd_tile),
    .rd_half         (rd_half),
    .rd_first        (rd_first),
    .rd_last         (rd_last),
    .order_valid     (order_valid),
    .order_ready     (order_ready),
    .order_engine    (order_engine),
    .flush_valid     (flush_valid),
    .flush_ready     (flush_ready),
    .cache_ready     (cache_ready),
    .lookup_idle     (lookup_idle),
    .bridge_cut      (bridge_cut),
    .take            (take),
    .skid_open       (skid_open),
    .take_engine     (take_engine),
    .stage2_move     (stage2_move),
    .stage3_move     (stage3_move),
    .access_valid    (access_valid),
    .access_write    (access_write),
    .access_addr     (access_addr),
    .refill_push     (refill_push),
    .refill_tile     (refill_tile),
    .refill_set      (refill_set),
    .refill_way      (refill_way),
    .writeback_push  (writeback_push),
    .writeback_tile  (writeback_tile),
    .writeback_set   (writeback_set),
    .writeback_way   (writeback_way),
    .refill_free     (refill_free),
    .writeback_free  (writeback_free),
    .refill_used     (refill_used),
    .refill_tiles    (refill_tiles),
    .refill_sets     (refill_sets),
    .refill_ways     (refill_ways),
    .writeback_used  (writeback_used),
    .writeback_tiles (writeback_tiles),
    .writeback_sets  (writeback_sets),
    .writeback_ways  (writeback_ways),
    .refill_kept     (refill_kept),
    .writeback_kept  (writeback_kept)
  );

  cache_memory u_memory (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .shift_phase     (shift_phase),
    .bridge_reset    (bridge_reset),
    .bridge_cut      (bridge_cut),
    .refill_push     (refill_push),
    .refill_tile     (refill_tile),
    .refill_set      (refill_set),
    .refill_way      (refill_way),
    .writeback_push  (writeback_push),
    .writeback_tile  (writeback_tile),
    .writeback_set   (writeback_set),
    .writeback_way   (writeback_way),
    .refill_free     (refill_free),
    .writeback_free  (writeback_free),
    .refill_used     (refill_used),
    .refill_tiles    (refill_tiles),
    .refill_sets     (refill_sets),
    .refill_ways     (refill_ways),
    .writeback_used  (writeback_used),
    .writeback_tiles (writeback_tiles),
    .writeback_sets  (writeback_sets),
    .writeback_ways  (writeback_ways),
    .refill_kept     (refill_kept),
    .writeback_kept  (writeback_kept),
    .bank_busy       (bank_busy),
    .bank_rdata      (bank_rdata),
    .fill_write      (fill_write),
    .fill_bank       (fill_bank),
    .fill_addr       (fill_addr),
    .fill_data       (fill_data),
    .drain_read      (drain_read),
    .drain_bank      (drain_bank),
    .drain_addr      (drain_addr),
    .mreq_valid      (mreq_valid),
    .mreq_ready      (mreq_ready),
    .mreq_write      (mreq_write),
    .mreq_tile       (mreq_tile),
    .mwdata_valid    (mwdata_valid),
    .mwdata_ready    (mwdata_ready),
    .mwdata          (mwdata),
    .mrdata_valid    (mrdata_valid),
    .mrdata_ready    (mrdata_ready),
    .mrdata          (mrdata),
    .memory_idle     (memory_idle)
  );

  // Beat data, one register per pipeline stage and one for the skid. The skid
  // register takes the port's beat whenever the skid is empty, and each later
  // register copies the one before in the cycle after its item has moved, so
  // every gate below is enabled from a register. The data therefore trails
  // its item by a cycle from stage 2 on.
  logic clk;
  logic skid_clk;
  logic stage2_clk;
  logic stage3_clk;
  logic bank_clk;
  logic stage2_load;
  logic stage3_load;
  logic bank_load;
  logic [543:0] port_beat;
  logic [543:0] skid_beat;
  logic [543:0] stage2_beat;
  logic [543:0] stage3_beat;
  logic [543:0] bank_beat;

  clock_gate u_cg (
    .clk        (clk_core),
    .enable     (1'b1),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .test_phase (shift_phase[3]),
    .gated_clk  (clk)
  );

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      port_beat[64 * lane +: 64] = wr_data[take_engine[lane]][64 * lane +: 64];
    end
    port_beat[543:512] = wr_mask[take_engine[8]];
  end

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      stage2_load <= 1'b0;
      stage3_load <= 1'b0;
      bank_load <= 1'b0;
    end else begin
      stage2_load <= take;
      stage3_load <= stage2_move;
      bank_load <= stage3_move;
    end
  end

  clock_gate u_cg_skid (
    .clk        (clk_core),
    .enable     (skid_open),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .test_phase (shift_phase[3]),
    .gated_clk  (skid_clk)
  );

  clock_gate u_cg_stage2 (
    .clk        (clk_core),
    .enable     (stage2_load),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .test_phase (shift_phase[0]),
    .gated_clk  (stage2_clk)
  );

  clock_gate u_cg_stage3 (
    .clk        (clk_core),
    .enable     (stage3_load),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .test_phase (shift_phase[1]),
    .gated_clk  (stage3_clk)
  );

  clock_gate u_cg_bank (
    .clk        (clk_core),
    .enable     (bank_load),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .test_phase (shift_phase[2]),
    .gated_clk  (bank_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_beat <= port_beat;
  end

  always_ff @(posedge stage2_clk) begin
    stage2_beat <= skid_beat;
  end

  // Each data register from stage 3 on also holds one flag a bank, set where
  // the beat's mask writes that bank, so that the banks' busy signals, which
  // the refill and victim ports wait on, need no mask logic.
  logic [7:0] stage3_touch;
  logic [7:0] bank_touch;

  always_ff @(posedge stage3_clk) begin
    stage3_beat <= stage2_beat;
    for (int b = 0; b < 8; b++) begin
      stage3_touch[b] <= stage2_beat[512 + 4 * b +: 4] != 4'd0;
    end
  end

  always_ff @(posedge bank_clk) begin
    bank_beat <= stage3_beat;
    bank_touch <= stage3_touch;
  end

  // An item's data reaches the bank register a cycle after the item, so in
  // its first cycle in the bank stage the banks take it from stage 3. The
  // flags select with a copy of bank_load of their own, which keeps them off
  // the select of the 544 data bits.
  logic touch_select;
  logic [543:0] access_beat;
  logic [7:0] access_touch;

  (* keep *)
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      touch_select <= 1'b0;
    end else begin
      touch_select <= stage3_move;
    end
  end

  assign access_beat = bank_load ? stage3_beat : bank_beat;
  assign access_touch = touch_select ? stage3_touch : bank_touch;

  cache_banks u_banks (
    .clk_core     (clk_core),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .shift_phase  (shift_phase),
    .access_valid (access_valid),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_data  (access_beat[511:0]),
    .access_mask  (access_beat[543:512]),
    .access_touch (access_touch),
    .fill_write   (fill_write),
    .fill_bank    (fill_bank),
    .fill_addr    (fill_addr),
    .fill_data    (fill_data),
    .drain_read   (drain_read),
    .drain_bank   (drain_bank),
    .drain_addr   (drain_addr),
    .bank_busy    (bank_busy),
    .bank_rdata   (bank_rdata)
  );

  // Source data returns two cycles after its bank read
  logic [1:0] read_late;

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      read_late <= '0;
    end else begin
      read_late <= {read_late[0], access_valid && !access_write};
    end
  end

  assign rd_data_valid = read_late[1];
  assign rd_data = bank_rdata;
  assign cache_idle = lookup_idle && memory_idle && (read_late == 2'd0);

endmodule
