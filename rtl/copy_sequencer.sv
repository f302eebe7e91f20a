// Copy walker. It visits destination tiles row by row, moving away from the
// overlap when source and destination overlap, and for each one reads the
// source column that the tile does not share with its neighbour: two or three
// half-tiles, top to bottom. Every read pushes a descriptor that tells the
// aligner what to build from the returned half and whether to send a beat.
module copy_sequencer #(
  parameter int READ_SLOTS = 4,
  parameter int BEAT_SLOTS = 4
) (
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
  output logic rd_valid,
  input  logic rd_ready,
  output logic [15:0] rd_tile,
  output logic rd_half,
  output logic rd_first,
  output logic rd_last,
  input  logic rd_data_valid,
  input  logic beat_sent,
  output logic desc_push,
  output logic [15:0] desc_tile,
  output logic desc_half,
  output logic desc_builds,
  output logic desc_emit,
  output logic [2:0] desc_row_low,
  output logic [2:0] desc_row_high,
  output logic [2:0] desc_col_low,
  output logic [2:0] desc_col_high,
  output logic desc_last_tile,
  output logic [1:0] desc_row_shift,
  output logic [2:0] desc_col_shift,
  output logic desc_reverse,
  output logic busy
);

  localparam int TILES_X = 160;

  typedef enum logic [2:0] {
    IDLE,
    START,
    PLAN,
    ROW,
    COLUMN
  } state_t;

  logic clk;

  clock_gate u_cg (
    .clk        (clk_core),
    .enable     (1'b1),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .test_phase (shift_phase[0]),
    .gated_clk  (clk)
  );

  // Command buffer
  logic command_full;
  logic [1:0] word_index;
  logic [1:0] word_slot;
  logic [10:0] source_x;
  logic [11:0] source_y;
  logic [10:0] dest_x;
  logic [11:0] dest_y;
  logic [10:0] width;
  logic [11:0] height;

  // Walk registers
  state_t state;
  logic [7:0] tile_x_low;
  logic [7:0] tile_x_high;
  logic [8:0] tile_y_low;
  logic [8:0] tile_y_high;
  logic [2:0] col_first;
  logic [2:0] col_last;
  logic [2:0] row_first;
  logic [2:0] row_last;
  logic [2:0] col_shift;
  logic [2:0] row_shift;
  logic signed [8:0] tile_shift_x;
  logic signed [9:0] tile_shift_y;
  logic reverse_x;
  logic reverse_y;
  logic [15:0] id_shift;
  logic prime_needed;
  logic final_needed;
  logic [7:0] tile_x;
  logic [7:0] tile_x_stop;
  logic [8:0] tile_y;
  logic at_x_low;
  logic at_x_high;
  logic at_x_stop;
  logic at_y_stop;
  logic [15:0] row_id;
  logic [15:0] dest_tile;
  logic [15:0] source_top;
  logic [15:0] source_bottom;
  logic [2:0] row_low;
  logic [2:0] row_high;
  logic [2:0] slot_needed;
  logic [1:0] half_used;
  logic prime;
  logic [1:0] slot;

  // Credits
  localparam int READ_BITS = $clog2(READ_SLOTS + 1);
  localparam int BEAT_BITS = $clog2(BEAT_SLOTS + 1);

  logic [READ_BITS-1:0] reads_out;
  logic [BEAT_BITS-1:0] beats_held;

  assign cmd_ready = ~command_full;
  assign word_slot = cmd_first ? 2'd0 : word_index;

  // Setup arithmetic
  logic [10:0] dest_x_end;
  logic [11:0] dest_y_end;
  logic [11:0] shift_x;
  logic [12:0] shift_y;

  assign dest_x_end = dest_x + width - 11'd1;
  assign dest_y_end = dest_y + height - 12'd1;
  assign shift_x = {1'b0, source_x} - {1'b0, dest_x};
  assign shift_y = {1'b0, source_y} - {1'b0, dest_y};

  // Reads run ahead of beats, and the cache cannot tell which copy a read
  // belongs to. A copy therefore starts reading only once every beat of the
  // copy before it has been accepted, which also closes the order queue entry
  // of that copy before any read of this one can be taken.
  logic start_wait;

  assign start_wait = (beats_held != '0);

  logic [7:0] tile_x_start;
  logic [8:0] tile_y_start;
  logic [15:0] row_id_start;
  logic [15:0] id_shift_plan;
  logic [15:0] shift_x_wide;
  logic [15:0] shift_y_wide;

  assign tile_x_start = reverse_x ? tile_x_high : tile_x_low;
  assign tile_y_start = reverse_y ? tile_y_high : tile_y_low;
  assign row_id_start = {tile_y_start, 7'd0} + {2'd0, tile_y_start, 5'd0} + {8'd0, tile_x_start};
  assign shift_x_wide = {{7{tile_shift_x[8]}}, tile_shift_x};
  assign shift_y_wide = {{6{tile_shift_y[9]}}, tile_shift_y};
  assign id_shift_plan = (shift_y_wide << 7) + (shift_y_wide << 5) + shift_x_wide;

  // Column need at the rectangle's ends
  logic [3:0] first_reach;
  logic [3:0] last_reach;
  logic left_end_needed;
  logic right_end_needed;

  assign first_reach = {1'b0, col_first} + {1'b0, col_shift};
  assign last_reach = {1'b0, col_last} + {1'b0, col_shift};
  assign left_end_needed = ~first_reach[3];
  assign right_end_needed = last_reach[3];

  // Row limits and slot need
  logic [2:0] row_low_next;
  logic [2:0] row_high_next;
  logic [3:0] stack_low;
  logic [3:0] stack_high;
  logic [2:0] slot_needed_next;
  logic [1:0] half_used_next;

  assign row_low_next = (tile_y == tile_y_low) ? row_first : 3'd0;
  assign row_high_next = (tile_y == tile_y_high) ? row_last : 3'd7;
  assign stack_low = {1'b0, row_low_next} + {1'b0, row_shift};
  assign stack_high = {1'b0, row_high_next} + {1'b0, row_shift};

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      logic [4:0] slot_top;
      slot_top = 5'(4 * (int'(row_shift[2]) + i));
      slot_needed_next[i] = (slot_top <= {1'b0, stack_high}) && (slot_top + 5'd3 >= {1'b0, stack_low});
    end
    half_used_next[0] = (row_low_next <= 3'd3);
    half_used_next[1] = (row_high_next >= 3'd4);
  end

  // Slot plan for the current column
  logic wide_rows;
  logic [1:0] last_slot;
  logic column_needed;
  logic [2:0] builds;
  logic [2:0] slot_half_index;
  logic [2:0] usable;
  logic [2:0] is_real;
  logic [2:0] is_extra;
  logic [2:0] has_read;
  logic [2:0] lower_tile;
  logic [2:0] source_half;
  logic [2:0] opens;
  logic [2:0] closes;
  logic [2:0] emits;
  logic [2:0] visit_beats;
  logic [2:0] needed_before;
  logic [2:0] read_before;
  logic [2:0] read_after;
  logic [2:0] real_after;
  logic [2:0] tile_after;

  assign needed_before = {slot_needed[1:0], 1'b0};

  assign wide_rows = (row_shift[1:0] != 2'd0);
  assign last_slot = wide_rows ? 2'd2 : 2'd1;
  assign column_needed = prime ? prime_needed : (at_x_stop ? final_needed : 1'b1);

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      logic [2:0] stacked_half;
      stacked_half = 3'(int'(row_shift[2]) + i);
      lower_tile[i] = stacked_half[1];
      source_half[i] = stacked_half[0];
      builds[i] = (i <= int'(last_slot)) && (!wide_rows || i != 0);
      slot_half_index[i] = wide_rows ? (i == 2) : (i == 1);
      usable[i] = builds[i] && half_used[slot_half_index[i]];
    end

    for (int i = 0; i < 3; i++) begin
      logic suffix;
      suffix = !slot_needed[i] && needed_before[i] && (i <= int'(last_slot));
      if (column_needed) begin
        is_real[i] = slot_needed[i] && (i <= int'(last_slot));
        is_extra[i] = suffix && usable[i];
      end else begin
        is_real[i] = 1'b0;
        is_extra[i] = !prime && usable[i];
      end
      has_read[i] = is_real[i] || is_extra[i];
      emits[i] = !prime && usable[i] && has_read[i];
    end

    // A visit is a run of reads of one tile, and an extra repeats the read
    // before it. A read that sends a beat ends its visit, so that a visit
    // never waits for more than one beat credit.
    read_before = {has_read[1:0], 1'b0};
    read_after = {1'b0, has_read[2:1]};
    real_after = {1'b0, is_real[2:1]};
    tile_after = {1'b0, lower_tile[2:1]};
    for (int i = 0; i < 3; i++) begin
      closes[i] = !read_after[i] || emits[i] || (real_after[i] && tile_after[i] != lower_tile[i]);
    end
    opens = ~read_before | {closes[1:0], 1'b0};

    visit_beats[2] = emits[2];
    visit_beats[1] = emits[1] || (!closes[1] && visit_beats[2]);
    visit_beats[0] = emits[0] || (!closes[0] && visit_beats[1]);
  end

  // Read issue
  logic port_free;
  logic slot_has_read;
  logic credit_ok;
  logic load;
  logic slot_done;
  logic column_done;

  assign port_free = !rd_valid || rd_ready;
  assign slot_has_read = has_read[slot];
  assign credit_ok = !opens[slot] || !visit_beats[slot] || (int'(beats_held) < BEAT_SLOTS);
  assign load = (state == COLUMN) && slot_has_read && port_free && (int'(reads_out) < READ_SLOTS) && credit_ok;
  assign slot_done = (state == COLUMN) && (!slot_has_read || load);
  assign column_done = slot_done && (slot == last_slot);

  // Descriptor
  assign desc_push = load;
  assign desc_tile = dest_tile;
  assign desc_half = slot_half_index[slot];
  assign desc_builds = builds[slot];
  assign desc_emit = emits[slot];
  assign desc_row_low = row_low;
  assign desc_row_high = row_high;
  assign desc_col_low = at_x_low ? col_first : 3'd0;
  assign desc_col_high = at_x_high ? col_last : 3'd7;
  assign desc_last_tile = at_x_stop && at_y_stop;
  assign desc_row_shift = row_shift[1:0];
  assign desc_col_shift = col_shift;
  assign desc_reverse = reverse_x;

  assign busy = (state != IDLE) || command_full || rd_valid || (reads_out != '0) || (beats_held != '0);

  // Next read
  logic [15:0] next_tile;
  logic next_half;

  assign next_tile = is_extra[slot] ? rd_tile : (lower_tile[slot] ? source_bottom : source_top);
  assign next_half = is_extra[slot] ? rd_half : source_half[slot];

  // Walk steps
  // The position flags are compared on the next tile, so the read plan
  // starts from registers.
  logic [15:0] source_step;
  logic [7:0] tile_x_next;
  logic [8:0] tile_y_next;
  logic [8:0] tile_y_end;

  assign source_step = reverse_x ? 16'hffff : 16'd1;
  assign tile_x_next = (state == ROW) ? (reverse_x ? tile_x_high : tile_x_low) :
                       (reverse_x ? tile_x - 8'd1 : tile_x + 8'd1);
  assign tile_y_next = (state == PLAN) ? tile_y_start : (reverse_y ? tile_y - 9'd1 : tile_y + 9'd1);
  assign tile_y_end = reverse_y ? tile_y_low : tile_y_high;

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      command_full <= 1'b0;
      word_index <= 2'd0;
      source_x <= '0;
      source_y <= '0;
      dest_x <= '0;
      dest_y <= '0;
      width <= '0;
      height <= '0;
      state <= IDLE;
      tile_x_low <= '0;
      tile_x_high <= '0;
      tile_y_low <= '0;
      tile_y_high <= '0;
      col_first <= '0;
      col_last <= '0;
      row_first <= '0;
      row_last <= '0;
      col_shift <= '0;
      row_shift <= '0;
      tile_shift_x <= '0;
      tile_shift_y <= '0;
      reverse_x <= 1'b0;
      reverse_y <= 1'b0;
      id_shift <= '0;
      prime_needed <= 1'b0;
      final_needed <= 1'b0;
      tile_x <= '0;
      tile_x_stop <= '0;
      tile_y <= '0;
      at_x_low <= 1'b0;
      at_x_high <= 1'b0;
      at_x_stop <= 1'b0;
      at_y_stop <= 1'b0;
      row_id <= '0;
      dest_tile <= '0;
      source_top <= '0;
      source_bottom <= '0;
      row_low <= '0;
      row_high <= '0;
      slot_needed <= '0;
      half_used <= '0;
      prime <= 1'b0;
      slot <= 2'd0;
      rd_valid <= 1'b0;
      rd_tile <= '0;
      rd_half <= 1'b0;
      rd_first <= 1'b0;
      rd_last <= 1'b0;
      reads_out <= '0;
      beats_held <= '0;
    end else begin
      // command words
      if (cmd_valid && cmd_ready) begin
        case (word_slot)
          2'd1: begin
            source_x <= cmd_data[10:0];
            source_y <= cmd_data[27:16];
          end
          2'd2: begin
            dest_x <= cmd_data[10:0];
            dest_y <= cmd_data[27:16];
          end
          2'd3: begin
            width <= cmd_data[10:0];
            height <= cmd_data[27:16];
          end
          default: ;
        endcase
        word_index <= (word_slot == 2'd3) ? 2'd3 : word_slot + 2'd1;
        if (cmd_last) begin
          command_full <= 1'b1;
        end
      end

      // credits
      reads_out <= reads_out + READ_BITS'(load) - READ_BITS'(rd_data_valid);
      beats_held <= beats_held + BEAT_BITS'(load && opens[slot] && visit_beats[slot]) - BEAT_BITS'(beat_sent);

      // read port
      if (load) begin
        rd_valid <= 1'b1;
        rd_tile <= next_tile;
        rd_half <= next_half;
        rd_first <= opens[slot];
        rd_last <= closes[slot];
      end else if (rd_ready) begin
        rd_valid <= 1'b0;
      end

      case (state)
        IDLE: begin
          if (command_full) begin
            state <= START;
          end
        end

        START: begin
          if (!start_wait) begin
            state <= PLAN;
          end
          command_full <= start_wait;
          tile_x_low <= dest_x[10:3];
          tile_x_high <= dest_x_end[10:3];
          tile_y_low <= dest_y[11:3];
          tile_y_high <= dest_y_end[11:3];
          col_first <= dest_x[2:0];
          col_last <= dest_x_end[2:0];
          row_first <= dest_y[2:0];
          row_last <= dest_y_end[2:0];
          col_shift <= shift_x[2:0];
          row_shift <= shift_y[2:0];
          tile_shift_x <= shift_x[11:3];
          tile_shift_y <= shift_y[12:3];
          reverse_x <= shift_x[11];
          reverse_y <= shift_y[12];
        end

        PLAN: begin
          tile_x_stop <= reverse_x ? tile_x_low : tile_x_high;
          tile_y <= tile_y_next;
          at_y_stop <= (tile_y_next == tile_y_end);
          row_id <= row_id_start;
          id_shift <= id_shift_plan;
          prime_needed <= reverse_x ? right_end_needed : left_end_needed;
          final_needed <= (col_shift == 3'd0) || (reverse_x ? left_end_needed : right_end_needed);
          state <= ROW;
        end

        // The prime column is the one the first tile of a row shares with a
        // tile outside the rectangle; it is read only to fill the carry.
        ROW: begin
          tile_x <= tile_x_next;
          at_x_low <= (tile_x_next == tile_x_low);
          at_x_high <= (tile_x_next == tile_x_high);
          at_x_stop <= (tile_x_next == tile_x_stop);
          dest_tile <= row_id;
          source_top <= row_id + id_shift + {15'd0, reverse_x && (col_shift != 3'd0)};
          source_bottom <= row_id + id_shift + 16'(TILES_X) + {15'd0, reverse_x && (col_shift != 3'd0)};
          row_low <= row_low_next;
          row_high <= row_high_next;
          slot_needed <= slot_needed_next;
          half_used <= half_used_next;
          prime <= (col_shift != 3'd0);
          slot <= 2'd0;
          state <= COLUMN;
        end

        COLUMN: begin
          if (column_done) begin
            slot <= 2'd0;
            if (prime) begin
              prime <= 1'b0;
              source_top <= source_top + source_step;
              source_bottom <= source_bottom + source_step;
            end else if (!at_x_stop) begin
              tile_x <= tile_x_next;
              at_x_low <= (tile_x_next == tile_x_low);
              at_x_high <= (tile_x_next == tile_x_high);
              at_x_stop <= (tile_x_next == tile_x_stop);
              dest_tile <= dest_tile + source_step;
              source_top <= source_top + source_step;
              source_bottom <= source_bottom + source_step;
            end else if (!at_y_stop) begin
              tile_y <= tile_y_next;
              at_y_stop <= (tile_y_next == tile_y_end);
              row_id <= reverse_y ? row_id - 16'(TILES_X) : row_id + 16'(TILES_X);
              state <= ROW;
            end else begin
              state <= command_full ? START : IDLE;
            end
          end else if (slot_done) begin
            slot <= slot + 2'd1;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

endmodule
