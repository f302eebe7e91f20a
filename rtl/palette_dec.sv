// Palette decoder. Palette entries and runs are issued one a cycle in stream
// order, so a load never reaches the SRAM ahead of a read for an earlier
// tile. A run reads its colour from the palette SRAM and two cycles later
// paints its pixel span into one of two 64-pixel tile buffers, while the
// other buffer sends its tile to the cache one row a cycle.
module palette_dec
  import fbd_pkg::*;
(
  input  logic clk_core,
  input  logic rst_core_n,
  input  logic scan_en,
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

  localparam int PAINT_DEPTH = 4;

  logic control_clk;
  logic header_clk;
  logic head_word_clk;
  logic spare_word_clk;
  logic stage_clk;
  logic beat_clk;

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
  logic [7:0] run_sum;
  logic [6:0] run_end;

  // run pipeline
  logic [2:0] credits;
  logic run_issue;
  logic stage1_valid;
  logic stage2_valid;
  logic [6:0] stage1_start;
  logic [6:0] stage1_end;
  logic stage1_last;
  logic [15:0] stage1_tile;
  logic [6:0] stage2_start;
  logic [6:0] stage2_end;
  logic stage2_last;
  logic [15:0] stage2_tile;
  logic [15:0] palette_colour;

  // paint queue
  logic [2:0] paint_count;
  logic [46:0] stage2_span;
  logic [46:0] paint_entry [PAINT_DEPTH];
  logic paint_pending;
  logic paint;
  logic [15:0] span_colour;
  logic [6:0] span_start;
  logic [6:0] span_end;
  logic span_last;
  logic [15:0] span_tile;
  logic [63:0] span_enable;
  logic [63:0] span_inside;

  // tile buffers
  logic paint_select;
  logic [1:0] buffer_full;
  logic [15:0] buffer_tile [2];
  logic [15:0] buffer_pixel [2][64];

  // row output
  logic out_select;
  logic [2:0] out_row;
  logic [15:0] row_select;
  logic beat_load;
  logic [127:0] row_pixels;
  logic [127:0] beat_pixels;

  clock_gate u_cg_control (
    .clk        (clk_core),
    .enable     (1'b1),
    .scan_en    (scan_en),
    .test_phase (shift_phase[0]),
    .gated_clk  (control_clk)
  );

  clock_gate u_cg_header (
    .clk        (clk_core),
    .enable     (accept_header | header_move),
    .scan_en    (scan_en),
    .test_phase (shift_phase[1]),
    .gated_clk  (header_clk)
  );

  clock_gate u_cg_head_word (
    .clk        (clk_core),
    .enable     (head_from_spare | head_from_input),
    .scan_en    (scan_en),
    .test_phase (shift_phase[2]),
    .gated_clk  (head_word_clk)
  );

  clock_gate u_cg_spare_word (
    .clk        (clk_core),
    .enable     (accept_word),
    .scan_en    (scan_en),
    .test_phase (shift_phase[3]),
    .gated_clk  (spare_word_clk)
  );

  clock_gate u_cg_stage (
    .clk        (clk_core),
    .enable     (run_issue | stage1_valid),
    .scan_en    (scan_en),
    .test_phase (shift_phase[0]),
    .gated_clk  (stage_clk)
  );

  clock_gate u_cg_beat (
    .clk        (clk_core),
    .enable     (beat_load),
    .scan_en    (scan_en),
    .test_phase (shift_phase[1]),
    .gated_clk  (beat_clk)
  );

  // operation issue
  assign item = head_upper ? head_word[31:16] : head_word[15:0];
  assign item_last = current_left == 8'd0;
  assign operation = current_active & head_valid & (current_load | (credits != PAINT_DEPTH[2:0]));
  assign run_issue = operation & ~current_load;
  assign head_done = operation & (head_upper | item_last);
  assign header_move = header_valid & (~current_active | (operation & item_last));
  assign run_sum = {1'b0, current_position} + {2'b0, item[13:8]} + 8'd1;
  assign run_end = (run_sum > 8'd64) ? 7'd64 : run_sum[6:0];

  // command input
  // Data words queue two deep, so the parser can hand over the next tile's
  // header and first runs while the last runs of this one are issued.
  assign cmd_ready = cmd_first ? (~header_valid | header_move) : (~spare_valid | head_done);
  assign accept_header = cmd_valid & cmd_ready & cmd_first;
  assign accept_word = cmd_valid & cmd_ready & ~cmd_first;
  assign head_from_spare = spare_valid & (~head_valid | head_done);
  assign head_from_input = accept_word & ~spare_valid & (~head_valid | head_done);

  always_ff @(posedge header_clk) begin
    if (accept_header) begin
      header_load <= cmd_data[31:28] == OP_PALETTE_LOAD;
      header_count <= (cmd_data[31:28] == OP_PALETTE_LOAD) ? cmd_data[7:0] : {2'b0, cmd_data[13:8]};
      header_index <= cmd_data[15:8];
      header_tile <= {cmd_data[24:16], 7'd0} + {2'd0, cmd_data[24:16], 5'd0} + {8'd0, cmd_data[7:0]};
    end
    if (header_move) begin
      current_load <= header_load;
      current_tile <= header_tile;
    end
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
        current_position <= run_end;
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
    .test_phase   (shift_phase[2])
  );

  // run pipeline
  // A run holds a credit from its SRAM read until it is painted. Four
  // credits cover the read latency and the paint queue, so runs issue every
  // cycle unless a full tile buffer holds up painting.
  always_ff @(posedge stage_clk) begin
    stage1_start <= current_position;
    stage1_end <= run_end;
    stage1_last <= item_last;
    stage1_tile <= current_tile;
    stage2_start <= stage1_start;
    stage2_end <= stage1_end;
    stage2_last <= stage1_last;
    stage2_tile <= stage1_tile;
  end

  always_ff @(posedge control_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      credits <= '0;
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      paint_count <= '0;
    end else begin
      credits <= credits + {2'b0, run_issue} - {2'b0, paint};
      stage1_valid <= run_issue;
      stage2_valid <= stage1_valid;
      paint_count <= paint_count + {2'b0, stage2_valid} - {2'b0, paint};
    end
  end

  // paint queue
  // Entry 0 is always the oldest span, so the span decode below reads
  // registers directly instead of a pointer-selected entry.
  assign stage2_span = {palette_colour, stage2_start, stage2_end, stage2_last, stage2_tile};

  for (genvar i = 0; i < PAINT_DEPTH; i++) begin : g_paint_queue
    logic entry_clk;
    logic entry_load;
    logic [46:0] entry;
    logic [46:0] entry_next;

    assign entry_load = stage2_valid && (paint_count - {2'b0, paint}) == 3'(i);

    if (i == PAINT_DEPTH - 1) begin : g_last
      assign entry_next = stage2_span;
    end else begin : g_shift
      assign entry_next = entry_load ? stage2_span : paint_entry[i + 1];
    end

    clock_gate u_cg_entry (
      .clk        (clk_core),
      .enable     (paint | entry_load),
      .scan_en    (scan_en),
      .test_phase (shift_phase[(i + 3) % 4]),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= entry_next;
    end

    assign paint_entry[i] = entry;
  end

  assign paint_pending = paint_count != '0;
  assign paint = paint_pending & ~buffer_full[paint_select];
  assign {span_colour, span_start, span_end, span_last, span_tile} = paint_entry[0];

  // span decode
  // The last run of a tile also clears every pixel after its span, so each
  // pixel of the buffer is written once per tile and needs no clear cycle.
  always_comb begin
    for (int p = 0; p < 64; p++) begin
      span_inside[p] = 7'(p) < span_end;
      span_enable[p] = (7'(p) >= span_start) & (span_inside[p] | span_last);
    end
  end

  // tile buffers
  for (genvar b = 0; b < 2; b++) begin : g_buffer
    for (genvar p = 0; p < 64; p++) begin : g_pixel
      logic pixel_clk;
      logic [15:0] pixel;

      clock_gate u_cg_pixel (
        .clk        (clk_core),
        .enable     (paint && paint_select == 1'(b) && span_enable[p]),
        .scan_en    (scan_en),
        .test_phase (shift_phase[(b * 64 + p) % 4]),
        .gated_clk  (pixel_clk)
      );

      always_ff @(posedge pixel_clk) begin
        pixel <= span_inside[p] ? span_colour : 16'h0000;
      end

      assign buffer_pixel[b][p] = pixel;
    end
  end

  always_ff @(posedge control_clk) begin
    if (paint && span_last) begin
      buffer_tile[paint_select] <= span_tile;
    end
  end

  always_ff @(posedge control_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      paint_select <= 1'b0;
      buffer_full <= '0;
      out_select <= 1'b0;
      out_row <= '0;
      row_select <= 16'h0001;
      wr_valid <= 1'b0;
    end else begin
      if (paint && span_last) begin
        paint_select <= ~paint_select;
      end

      for (int b = 0; b < 2; b++) begin
        if (paint && span_last && paint_select == 1'(b)) begin
          buffer_full[b] <= 1'b1;
        end else if (beat_load && out_row == 3'd7 && out_select == 1'(b)) begin
          buffer_full[b] <= 1'b0;
        end
      end

      if (beat_load) begin
        row_select <= {row_select[14:0], row_select[15]};
        out_row <= out_row + 3'd1;
        if (out_row == 3'd7) begin
          out_select <= ~out_select;
        end
      end

      if (beat_load) begin
        wr_valid <= 1'b1;
      end else if (wr_ready) begin
        wr_valid <= 1'b0;
      end
    end
  end

  // row output
  assign beat_load = buffer_full[out_select] & (~wr_valid | wr_ready);

  // row_select is a one-hot copy of {out_select, out_row}. Decoding that
  // count would sit in front of a 128-bit wide select, which is the longest
  // path of the unit.
  always_comb begin
    row_pixels = '0;
    for (int r = 0; r < 16; r++) begin
      for (int c = 0; c < 8; c++) begin
        row_pixels[16 * c +: 16] = row_pixels[16 * c +: 16] | (buffer_pixel[r / 8][8 * (r % 8) + c] & {16{row_select[r]}});
      end
    end
  end

  always_ff @(posedge beat_clk) begin
    wr_tile <= buffer_tile[out_select];
    wr_half <= out_row[2];
    wr_mask <= 32'h0000_00ff << {out_row[1:0], 3'd0};
    wr_first <= out_row == 3'd0;
    wr_last <= out_row == 3'd7;
    beat_pixels <= row_pixels;
  end

  // A row beat carries its eight pixels in every row slot of the half-tile,
  // and the mask picks the slot.
  assign wr_data = {4{beat_pixels}};
  assign wr_whole = 1'b1;
  assign wr_last_tile = 1'b1;

  assign idle = ~header_valid & ~current_active & ~head_valid & ~spare_valid & (credits == '0) & (buffer_full == '0) & ~wr_valid;

endmodule
