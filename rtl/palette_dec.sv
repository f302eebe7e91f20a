// Palette decoder. Palette entries and runs are issued one a cycle in stream
// order, so a load never reaches the SRAM ahead of a read for an earlier
// tile. A run reads its colour from the palette SRAM, joins a short span
// queue, and at its head paints its pixel span into one of two 64-pixel tile
// buffers, which send their rows to the cache one a cycle. Tiles alternate
// between the buffers, so the next tile is painted while the one before is
// still being sent, whatever the order in which its runs complete rows.
module palette_dec
  import fbd_pkg::*;
(
  input  logic clk_core,
  input  logic rst_core_n,
  input  logic scan_en,
  input  logic test_mode,
  input  logic [3:0] shift_phase,
  input  logic cmd_valid,
  output logic cmd_ready,
  input  logic [31:0] cmd_data,
  input  logic cmd_first,
  input  logic cmd_last,
  output logic idle,
  output logic wr_valid,
  input  logic wr_ready,
  output logic [15:0] wr_tile,
  output logic wr_half,
  output logic [31:0] wr_mask,
  output logic [511:0] wr_data,
  output logic wr_first,
  output logic wr_last,
  output logic wr_whole,
  output logic wr_last_tile
);

  localparam int CREDITS = 4;
  localparam int QUEUE_DEPTH = CREDITS;
  localparam int SPAN_BITS = 46;

  logic control_clk;
  logic header_clk;
  logic current_clk;
  logic head_word_clk;
  logic spare_word_clk;
  logic stage_clk;
  logic geometry_clk;
  logic payload_clk;
  logic beat_clk;
  logic row_clk;

  // command header
  logic header_valid;
  logic header_load;
  logic [7:0] header_count;
  logic [7:0] header_index;
  logic [15:0] header_tile;
  logic accept_header;
  logic header_move;

  // data words
  logic head_valid;
  logic head_upper;
  logic [31:0] head_word;
  logic spare_valid;
  logic [31:0] spare_word;
  logic accept_word;
  logic head_done;
  logic head_from_spare;
  logic head_from_input;
  logic [15:0] item;

  // current command
  logic current_active;
  logic current_load;
  logic [7:0] current_left;
  logic [7:0] current_address;
  logic [15:0] current_tile;
  logic [6:0] current_position;
  logic operation;
  logic item_last;
  logic [6:0] run_sum;
  logic [5:0] run_last;
  logic [6:0] run_next;

  // run pipeline
  logic [2:0] credits;
  logic run_issue;
  logic stage1_valid;
  logic stage2_valid;
  logic [6:0] stage1_start;
  logic [5:0] stage1_last;
  logic stage1_final;
  logic [15:0] stage1_tile;
  logic [6:0] stage2_start;
  logic [5:0] stage2_last;
  logic stage2_final;
  logic [15:0] stage2_tile;
  logic [15:0] palette_colour;

  // span queue
  logic [2:0] queue_count;
  logic [QUEUE_DEPTH-1:0] queue_write;
  logic [QUEUE_DEPTH-1:0] queue_read;
  logic [SPAN_BITS-1:0] stage2_span;
  logic [SPAN_BITS-1:0] queue_entry [QUEUE_DEPTH];

  // head span
  logic [2:0] count_next;
  logic [QUEUE_DEPTH-1:0] read_next;
  logic [QUEUE_DEPTH-1:0] pick_geometry;
  logic [QUEUE_DEPTH-1:0] pick_payload;
  logic [SPAN_BITS-1:0] geometry_span;
  logic [SPAN_BITS-1:0] payload_span;
  logic span_valid;
  logic [15:0] span_colour;
  logic [6:0] span_start;
  logic [5:0] span_last;
  logic span_final;
  logic [15:0] span_tile;
  logic [63:0] span_mask;
  logic [7:0] span_complete;
  logic retire;

  // paint register
  logic paint_busy;
  logic [63:0] paint_next;
  logic [63:0] paint_mask;
  logic [15:0] paint_colour [2];
  logic paint_target;

  // buffer ownership
  logic paint_parity;
  logic read_parity;
  logic same_tile;
  logic [7:0] rows_done;
  logic final_ok;
  logic [15:0] slot_tile [2];
  logic [5:0] slot_last [2];
  logic [15:0] buffer_pixel [2][64];

  // row output
  logic row_ready;
  logic read_go;
  logic [2:0] read_row;
  logic [7:0] row_here;
  logic [7:0] row_select [4];
  logic [7:0] row_paint;
  logic [5:0] keep_last;
  logic [7:0] column_keep;
  logic [127:0] row_pixels;
  logic [127:0] beat_pixels;
  logic [3:0] beat_quarter;

  clock_gate u_cg_control (
    .clk        (clk_core),
    .enable     (1'b1),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .test_phase (shift_phase[0]),
    .gated_clk  (control_clk)
  );

  clock_gate u_cg_header (
    .clk        (clk_core),
    .enable     (accept_header),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .test_phase (shift_phase[1]),
    .gated_clk  (header_clk)
  );

  clock_gate u_cg_current (
    .clk        (clk_core),
    .enable     (header_move),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .test_phase (shift_phase[2]),
    .gated_clk  (current_clk)
  );

  clock_gate u_cg_head_word (
    .clk        (clk_core),
    .enable     (head_from_spare | head_from_input),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .test_phase (shift_phase[3]),
    .gated_clk  (head_word_clk)
  );

  clock_gate u_cg_spare_word (
    .clk        (clk_core),
    .enable     (accept_word),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .test_phase (shift_phase[0]),
    .gated_clk  (spare_word_clk)
  );

  clock_gate u_cg_stage (
    .clk        (clk_core),
    .enable     (run_issue | stage1_valid),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .test_phase (shift_phase[1]),
    .gated_clk  (stage_clk)
  );

  // The row beat and row select registers hold with a data enable, because
  // read_go carries the cache's ready and arrives too late for a clock gate.
  clock_gate u_cg_beat (
    .clk        (clk_core),
    .enable     (1'b1),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .test_phase (shift_phase[3]),
    .gated_clk  (beat_clk)
  );

  clock_gate u_cg_row (
    .clk        (clk_core),
    .enable     (1'b1),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .test_phase (shift_phase[0]),
    .gated_clk  (row_clk)
  );

  // operation issue
  assign item = head_upper ? head_word[31:16] : head_word[15:0];
  assign item_last = current_left == 8'd0;
  assign operation = current_active & head_valid & (current_load | (credits != CREDITS[2:0]));
  assign run_issue = operation & ~current_load;
  assign head_done = operation & (head_upper | item_last);
  assign header_move = header_valid & (~current_active | (operation & item_last));

  // Runs past pixel 63 become empty spans that start at 64.
  assign run_sum = current_position + {1'b0, item[13:8]};
  assign run_last = run_sum[6] ? 6'd63 : run_sum[5:0];
  assign run_next = run_sum[6] ? 7'd64 : run_sum + 7'd1;

  // command input
  // Data words queue two deep, so the parser can hand over the next tile's
  // header and first runs while the last runs of this one are issued.
  assign cmd_ready = cmd_first ? (~header_valid | header_move) : (~spare_valid | head_done);
  assign accept_header = cmd_valid & cmd_ready & cmd_first;
  assign accept_word = cmd_valid & cmd_ready & ~cmd_first;
  assign head_from_spare = spare_valid & (~head_valid | head_done);
  assign head_from_input = accept_word & ~spare_valid & (~head_valid | head_done);

  always_ff @(posedge header_clk) begin
    header_load <= cmd_data[31:28] == OP_PALETTE_LOAD;
    header_count <= (cmd_data[31:28] == OP_PALETTE_LOAD) ? cmd_data[7:0] : {2'b0, cmd_data[13:8]};
    header_index <= cmd_data[15:8];
    header_tile <= {cmd_data[24:16], 7'd0} + {2'd0, cmd_data[24:16], 5'd0} + {8'd0, cmd_data[7:0]};
  end

  always_ff @(posedge current_clk) begin
    current_load <= header_load;
    current_tile <= header_tile;
  end

  always_ff @(posedge head_word_clk) begin
    head_word <= head_from_spare ? spare_word : cmd_data;
  end

  always_ff @(posedge spare_word_clk) begin
    spare_word <= cmd_data;
  end

  always_ff @(posedge control_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      header_valid <= 1'b0;
      head_valid <= 1'b0;
      head_upper <= 1'b0;
      spare_valid <= 1'b0;
      current_active <= 1'b0;
      current_left <= '0;
      current_address <= '0;
      current_position <= '0;
    end else begin
      if (accept_header) begin
        header_valid <= 1'b1;
      end else if (header_move) begin
        header_valid <= 1'b0;
      end

      if (head_from_spare || head_from_input) begin
        head_valid <= 1'b1;
        head_upper <= 1'b0;
      end else if (head_done) begin
        head_valid <= 1'b0;
        head_upper <= 1'b0;
      end else if (operation) begin
        head_upper <= 1'b1;
      end

      if (accept_word && !head_from_input) begin
        spare_valid <= 1'b1;
      end else if (head_from_spare) begin
        spare_valid <= 1'b0;
      end

      if (header_move) begin
        current_active <= 1'b1;
        current_left <= header_count;
        current_address <= header_index;
        current_position <= 7'd0;
      end else if (operation) begin
        current_active <= ~item_last;
        current_left <= current_left - 8'd1;
        current_address <= current_address + 8'd1;
        current_position <= run_next;
      end
    end
  end

  // palette
  sram_2p_256x16 u_palette (
    .write_clk    (clk_core),
    .write_enable (operation & current_load),
    .write_addr   (current_address),
    .write_data   (item),
    .read_clk     (clk_core),
    .read_enable  (run_issue),
    .read_addr    (item[7:0]),
    .read_data    (palette_colour),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .test_phase   (shift_phase[1])
  );

  // run pipeline
  // A run holds a credit from its SRAM read until its span retires. Four
  // credits cover the read latency and the cycle at the head of the queue,
  // so runs issue every cycle unless a final span waits for the tile before.
  always_ff @(posedge stage_clk) begin
    stage1_start <= current_position;
    stage1_last <= run_last;
    stage1_final <= item_last;
    stage1_tile <= current_tile;
    stage2_start <= stage1_start;
    stage2_last <= stage1_last;
    stage2_final <= stage1_final;
    stage2_tile <= stage1_tile;
  end

  always_ff @(posedge control_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      credits <= '0;
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      queue_count <= '0;
      queue_write <= 4'b0001;
      queue_read <= 4'b0001;
      span_valid <= 1'b0;
      paint_busy <= 1'b0;
    end else begin
      credits <= credits + {2'b0, run_issue} - {2'b0, retire};
      stage1_valid <= run_issue;
      stage2_valid <= stage1_valid;
      queue_count <= count_next;
      queue_write <= stage2_valid ? {queue_write[QUEUE_DEPTH-2:0], queue_write[QUEUE_DEPTH-1]} : queue_write;
      queue_read <= read_next;
      // count_next != 0, with retire kept off the adder
      span_valid <= stage2_valid | (queue_count > 3'd1) | (span_valid & ~retire);
      paint_busy <= span_valid;
    end
  end

  // span queue
  // Every span enters the queue, and the span at its head paints. The queue
  // is a ring, so that a retiring span steers only pointers, never a wide
  // multiplexer. A run in stage 2 holds one of the four credits, so the entry
  // at the write pointer is always free for it.
  assign stage2_span = {palette_colour, stage2_start, stage2_last, stage2_final, stage2_tile};

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_queue
    logic entry_clk;
    logic [SPAN_BITS-1:0] entry;

    clock_gate u_cg_entry (
      .clk        (clk_core),
      .enable     (stage2_valid & queue_write[i]),
      .scan_en    (scan_en),
      .test_mode  (test_mode),
      .test_phase (shift_phase[(i + 2) % 4]),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= stage2_span;
    end

    assign queue_entry[i] = entry;
  end

  // head span
  // The read pointer is held twice more, once to select the pixel range and
  // once for colour and tile, so that no select drives more than about 30
  // multiplexer inputs. The copies load in every cycle, and gates of their
  // own keep synthesis from merging them.
  assign count_next = queue_count + {2'b0, stage2_valid} - {2'b0, retire};
  assign read_next = retire ? {queue_read[QUEUE_DEPTH-2:0], queue_read[QUEUE_DEPTH-1]} : queue_read;

  clock_gate u_cg_geometry (
    .clk        (clk_core),
    .enable     (1'b1),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .test_phase (shift_phase[1]),
    .gated_clk  (geometry_clk)
  );

  clock_gate u_cg_payload (
    .clk        (clk_core),
    .enable     (1'b1),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .test_phase (shift_phase[2]),
    .gated_clk  (payload_clk)
  );

  always_ff @(posedge geometry_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      pick_geometry <= 4'b0001;
    end else begin
      pick_geometry <= read_next;
    end
  end

  always_ff @(posedge payload_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      pick_payload <= 4'b0001;
    end else begin
      pick_payload <= read_next;
    end
  end

  always_comb begin
    geometry_span = '0;
    payload_span = '0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      geometry_span = geometry_span | (queue_entry[i] & {SPAN_BITS{pick_geometry[i]}});
      payload_span = payload_span | (queue_entry[i] & {SPAN_BITS{pick_payload[i]}});
    end
  end

  assign span_colour = payload_span[45:30];
  assign span_start = geometry_span[29:23];
  assign span_last = geometry_span[22:17];
  assign span_final = geometry_span[16];
  assign span_tile = payload_span[15:0];

  // Row 7 counts as done only on the final span, because cut runs past pixel
  // 63 may still follow.
  always_comb begin
    for (int r = 0; r < 8; r++) begin
      for (int c = 0; c < 8; c++) begin
        span_mask[8 * r + c] = ~span_start[6]
                             & ((3'(r) > span_start[5:3]) | ((3'(r) == span_start[5:3]) & (3'(c) >= span_start[2:0])))
                             & ((3'(r) < span_last[5:3]) | ((3'(r) == span_last[5:3]) & (3'(c) <= span_last[2:0])));
      end
      span_complete[r] = (r < 7) & ((3'(r) < span_last[5:3]) | ((3'(r) == span_last[5:3]) & (span_last[2:0] == 3'd7)));
    end
  end

  // buffer ownership
  // The painter's buffer is either the reader's, on the same tile, or the
  // one that the reader left last, so a span paints at once. The final span
  // of a tile retires only once the reader is on that tile or sends row 7 of
  // the tile before, so that the painter never reaches the buffer that is
  // being sent. A span that waits paints again with its own colour.
  assign paint_next = span_mask & {64{span_valid}};
  assign final_ok = same_tile | (row_here[7] & read_go);
  assign retire = span_valid & (~span_final | final_ok);

  always_ff @(posedge control_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      paint_parity <= 1'b0;
      rows_done <= '0;
      same_tile <= 1'b1;
    end else begin
      if (retire) begin
        paint_parity <= paint_parity ^ span_final;
        rows_done <= span_final ? 8'd0 : span_complete;
      end

      // Painter and reader are on one tile until exactly one of them moves on.
      same_tile <= same_tile ^ (retire & span_final) ^ (read_go & (read_row == 3'd7));
    end
  end

  // A slot loads while a span of its tile is at the head, and so ends with
  // the final span's tile and last pixel. The reader takes a row before then
  // only once it is complete, and a later last pixel never cuts such a row.
  for (genvar s = 0; s < 2; s++) begin : g_slot
    logic slot_clk;
    logic [15:0] tile;
    logic [5:0] last;

    clock_gate u_cg_slot (
      .clk        (clk_core),
      .enable     (span_valid && paint_parity == 1'(s)),
      .scan_en    (scan_en),
      .test_mode  (test_mode),
      .test_phase (shift_phase[(s + 1) % 4]),
      .gated_clk  (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      tile <= span_tile;
      last <= span_last;
    end

    assign slot_tile[s] = tile;
    assign slot_last[s] = last;
  end

  // paint register
  // A paint is registered and reaches the pixels one edge later, so that
  // every pixel gate is enabled straight from a flop. The row read takes a
  // paint still in this register in place of the pixel, so the buffer reads
  // as if painted at once. The colour is held twice, one copy for each half
  // of the buffer, to keep the load on each copy at 32 pixel inputs. These
  // gates also open while rst_core_n is low, because the reset may be low
  // from the first instant and never fall, and a flop whose gate stays shut
  // would then keep its power-up state in simulation.
  always_ff @(posedge control_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      paint_target <= 1'b0;
    end else begin
      paint_target <= paint_parity;
    end
  end

  for (genvar h = 0; h < 2; h++) begin : g_paint_half
    logic half_clk;
    logic [15:0] colour;
    logic [31:0] mask;

    clock_gate u_cg_half (
      .clk        (clk_core),
      .enable     (span_valid | paint_busy | ~rst_core_n),
      .scan_en    (scan_en),
      .test_mode  (test_mode),
      .test_phase (shift_phase[(h + 3) % 4]),
      .gated_clk  (half_clk)
    );

    always_ff @(posedge half_clk) begin
      colour <= span_colour;
    end

    always_ff @(posedge half_clk or negedge rst_core_n) begin
      if (!rst_core_n) begin
        mask <= '0;
      end else begin
        mask <= paint_next[32 * h +: 32];
      end
    end

    assign paint_colour[h] = colour;
    assign paint_mask[32 * h +: 32] = mask;
  end

  // tile buffers
  for (genvar b = 0; b < 2; b++) begin : g_buffer
    for (genvar p = 0; p < 64; p++) begin : g_pixel
      logic pixel_clk;
      logic [15:0] pixel;

      clock_gate u_cg_pixel (
        .clk        (clk_core),
        .enable     (paint_mask[p] & (paint_target == 1'(b))),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .test_phase (shift_phase[(p + 3 + b) % 4]),
        .gated_clk  (pixel_clk)
      );

      always_ff @(posedge pixel_clk) begin
        pixel <= paint_colour[p / 32];
      end

      assign buffer_pixel[b][p] = pixel;
    end
  end

  // row output
  // The span logic sees row 7 leave in the cycle it is sent, so the final
  // span of the next tile can retire at the same edge and tiles follow each
  // other without a gap.
  assign row_ready = ~same_tile | ((row_here & rows_done) != 8'd0);
  assign read_go = row_ready & (~wr_valid | wr_ready);

  // The row select is held five times: four copies each drive two columns of
  // the row multiplexer, and the fifth drives the span logic.
  always_ff @(posedge row_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      row_here <= 8'h01;
      for (int k = 0; k < 4; k++) begin
        row_select[k] <= 8'h01;
      end
    end else if (read_go) begin
      row_here <= {row_here[6:0], row_here[7]};
      for (int k = 0; k < 4; k++) begin
        row_select[k] <= {row_select[k][6:0], row_select[k][7]};
      end
    end
  end

  always_ff @(posedge control_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      read_row <= '0;
      read_parity <= 1'b0;
      wr_valid <= 1'b0;
    end else begin
      if (read_go) begin
        read_row <= read_row + 3'd1;
        read_parity <= read_parity ^ (read_row == 3'd7);
      end

      if (read_go) begin
        wr_valid <= 1'b1;
      end else if (wr_ready) begin
        wr_valid <= 1'b0;
      end
    end
  end

  // Pixels after the last painted one read as 0x0000, which saves clearing
  // them in the buffer.
  assign keep_last = slot_last[read_parity];

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      column_keep[c] = (read_row < keep_last[5:3]) | ((read_row == keep_last[5:3]) & (3'(c) <= keep_last[2:0]));
    end
  end

  always_comb begin
    row_pixels = '0;
    row_paint = '0;
    for (int c = 0; c < 8; c++) begin
      for (int r = 0; r < 8; r++) begin
        row_pixels[16 * c +: 16] = row_pixels[16 * c +: 16]
                                 | (buffer_pixel[0][8 * r + c] & {16{row_select[c / 2][r] & ~read_parity}})
                                 | (buffer_pixel[1][8 * r + c] & {16{row_select[c / 2][r] & read_parity}});
        row_paint[c] = row_paint[c] | (paint_mask[8 * r + c] & row_select[c / 2][r]);
      end
      if (row_paint[c] && paint_target == read_parity) begin
        row_pixels[16 * c +: 16] = paint_colour[read_row[2]];
      end
      row_pixels[16 * c +: 16] = row_pixels[16 * c +: 16] & {16{column_keep[c]}};
    end
  end

  always_ff @(posedge beat_clk) begin
    if (read_go) begin
      wr_tile <= slot_tile[read_parity];
      wr_half <= read_row[2];
      beat_quarter <= 4'b0001 << read_row[1:0];
      wr_first <= read_row == 3'd0;
      wr_last <= read_row == 3'd7;
      beat_pixels <= row_pixels;
    end
  end

  // A row beat carries its eight pixels in every row slot of the half-tile,
  // and the mask picks the slot.
  for (genvar q = 0; q < 4; q++) begin : g_beat_mask
    assign wr_mask[8 * q +: 8] = {8{beat_quarter[q]}};
  end

  assign wr_data = {4{beat_pixels}};
  assign wr_whole = 1'b1;
  assign wr_last_tile = 1'b1;

  assign idle = ~header_valid & ~current_active & ~head_valid & ~spare_valid & (credits == '0) & same_tile & ~wr_valid;

endmodule
