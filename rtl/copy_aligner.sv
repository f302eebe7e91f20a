// Copy aligner. Each returned source half is joined with the rows kept from
// the half before it, rotated by the column offset and registered. In the next
// cycle it is stored as the carry for the next destination tile, and its new
// pixels, joined with the carry of the shared column, form the beat. Every
// 512-bit select has its own register copy for each pair of pixel lanes, so
// no select register drives more than 32 mux inputs.
module copy_aligner #(
  parameter int READ_SLOTS = 4,
  parameter int BEAT_SLOTS = 4
) (
  input  logic clk_core,
  input  logic rst_core_n,
  input  logic scan_en,
  input  logic test_mode,
  input  logic [3:0] shift_phase,
  input  logic desc_push,
  input  logic [15:0] desc_tile,
  input  logic desc_half,
  input  logic desc_builds,
  input  logic desc_emit,
  input  logic [2:0] desc_row_low,
  input  logic [2:0] desc_row_high,
  input  logic [2:0] desc_col_low,
  input  logic [2:0] desc_col_high,
  input  logic desc_last_tile,
  input  logic [1:0] desc_row_shift,
  input  logic [2:0] desc_col_shift,
  input  logic desc_reverse,
  input  logic rd_data_valid,
  input  logic [511:0] rd_data,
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

  localparam int DESC_COUNT_BITS = $clog2(READ_SLOTS + 1);
  localparam int GROUPS = 16;
  localparam int RING_SLOTS = BEAT_SLOTS - 1;
  localparam int RING_BITS = $clog2(RING_SLOTS + 1);
  localparam int COUNT_BITS = $clog2(BEAT_SLOTS + 1);
  localparam int META_BITS = 53;

  logic clk;

  clock_gate u_cg (
    .clk        (clk_core),
    .enable     (1'b1),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .test_phase (shift_phase[1]),
    .gated_clk  (clk)
  );

  // Descriptor queue, head at slot 0
  typedef struct packed {
    logic [15:0] tile;
    logic half;
    logic builds;
    logic emit;
    logic [2:0] row_low;
    logic [2:0] row_high;
    logic [2:0] col_low;
    logic [2:0] col_high;
    logic last_tile;
    logic [1:0] row_shift;
    logic [2:0] col_shift;
    logic reverse;
  } descriptor_t;

  logic [DESC_COUNT_BITS-1:0] desc_count;
  descriptor_t desc_in;
  descriptor_t [READ_SLOTS-1:0] desc_entry;
  logic [READ_SLOTS-1:0] desc_load;
  logic [READ_SLOTS-1:0] desc_clk;
  descriptor_t head_next;
  descriptor_t head;

  assign desc_in = {desc_tile, desc_half, desc_builds, desc_emit, desc_row_low, desc_row_high,
                    desc_col_low, desc_col_high, desc_last_tile, desc_row_shift, desc_col_shift,
                    desc_reverse};
  assign head = desc_entry[0];

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      desc_count <= '0;
    end else begin
      desc_count <= desc_count + DESC_COUNT_BITS'(desc_push) - DESC_COUNT_BITS'(rd_data_valid);
    end
  end

  // A slot takes the new descriptor when it is the first free slot before or
  // after a pop, which depends on the count alone. Without a pop the first
  // free slot loads in every cycle, push or not, so that its clock enable
  // comes from registers and not from the sequencer's read handshake. A slot
  // at or above the count is never read.
  for (genvar i = 0; i < READ_SLOTS; i++) begin : g_desc
    logic take_in;
    descriptor_t next;

    assign take_in = (int'(desc_count) == i) || (int'(desc_count) == i + 1);
    assign desc_load[i] = rd_data_valid ? (int'(desc_count) > i) : (int'(desc_count) == i);

    if (i + 1 < READ_SLOTS) begin : g_shift
      assign next = take_in ? desc_in : desc_entry[i+1];
    end else begin : g_tail
      assign next = desc_in;
    end

    if (i == 0) begin : g_head
      assign head_next = next;
    end

    clock_gate u_cg_desc (
      .clk        (clk_core),
      .enable     (desc_load[i]),
      .scan_en    (scan_en),
      .test_mode  (test_mode),
      .test_phase (shift_phase[(i + 2) % 4]),
      .gated_clk  (desc_clk[i])
    );

    always_ff @(posedge desc_clk[i] or negedge rst_core_n) begin
      if (!rst_core_n) begin
        desc_entry[i] <= '0;
      end else begin
        desc_entry[i] <= next;
      end
    end
  end

  // Beat queue state
  logic aligned_valid;
  logic aligned_emit;
  logic [COUNT_BITS-1:0] beat_count;
  logic [RING_BITS-1:0] ring_read;
  logic [RING_BITS-1:0] ring_write;
  logic beat_push;
  logic beat_pop;
  logic head_free;
  logic head_from_beat;
  logic head_load;
  logic ring_load;
  logic [COUNT_BITS-1:0] count_next;
  logic [RING_BITS-1:0] read_next;
  logic [RING_BITS-1:0] select_next;

  assign beat_push = aligned_valid && aligned_emit;
  assign beat_pop = wr_valid && wr_ready;
  assign head_free = (beat_count == '0) || beat_pop;
  assign head_from_beat = (beat_count <= COUNT_BITS'(1));
  assign head_load = head_free && (!head_from_beat || beat_push);
  assign ring_load = beat_push && !(head_from_beat && head_free);
  assign count_next = beat_count + COUNT_BITS'(beat_push) - COUNT_BITS'(beat_pop);
  assign read_next = (head_load && !head_from_beat) ?
                     ((int'(ring_read) == RING_SLOTS - 1) ? '0 : ring_read + 1'b1) : ring_read;
  assign select_next = (count_next <= COUNT_BITS'(1)) ? RING_BITS'(RING_SLOTS) : read_next;

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      beat_count <= '0;
      ring_read <= '0;
      ring_write <= '0;
    end else begin
      beat_count <= count_next;
      ring_read <= read_next;
      if (ring_load) begin
        ring_write <= (int'(ring_write) == RING_SLOTS - 1) ? '0 : ring_write + 1'b1;
      end
    end
  end

  // Lane group selects
  // Each group of two pixel lanes (32 data bits) has its own copy of the
  // head's shifts and of the queue's head select. Their registers carry keep,
  // or synthesis merges the copies back into one register per bit.
  logic [GROUPS-1:0][1:0] group_row_shift;
  logic [GROUPS-1:0][2:0] group_col_shift;
  logic [GROUPS-1:0][1:0] group_take_new;
  logic [GROUPS-1:0] group_half;
  logic [GROUPS-1:0][RING_BITS-1:0] group_select;
  logic [RING_BITS-1:0] meta_select;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic [1:0] take_new_next;
    logic [1:0] row_shift;
    logic [2:0] col_shift;
    logic [1:0] take_new;
    logic half;
    logic [RING_BITS-1:0] select;

    always_comb begin
      for (int k = 0; k < 2; k++) begin
        int column;
        column = 2 * (g % 4) + k;
        if (head_next.col_shift == 3'd0) begin
          take_new_next[k] = 1'b1;
        end else if (head_next.reverse) begin
          take_new_next[k] = (column < 8 - int'(head_next.col_shift));
        end else begin
          take_new_next[k] = (column >= 8 - int'(head_next.col_shift));
        end
      end
    end

    (* keep *)
    always_ff @(posedge desc_clk[0]) begin
      row_shift <= head_next.row_shift;
      col_shift <= head_next.col_shift;
      take_new <= take_new_next;
      half <= head_next.half;
    end

    (* keep *)
    always_ff @(posedge clk) begin
      select <= select_next;
    end

    assign group_row_shift[g] = row_shift;
    assign group_col_shift[g] = col_shift;
    assign group_take_new[g] = take_new;
    assign group_half[g] = half;
    assign group_select[g] = select;
  end

  always_ff @(posedge clk) begin
    meta_select <= select_next;
  end

  // Vertical alignment
  // Rows 1 to 3 of the previous half are kept as read. Destination row r
  // takes row r + shift of the previous and current halves stacked.
  logic kept_clk;
  logic [3:1][127:0] kept_rows;
  logic [3:0][127:0] source_rows;
  logic [3:0][7:0][15:0] column;

  assign source_rows = rd_data;

  clock_gate u_cg_kept (
    .clk        (clk_core),
    .enable     (rd_data_valid),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .test_phase (shift_phase[2]),
    .gated_clk  (kept_clk)
  );

  always_ff @(posedge kept_clk) begin
    kept_rows <= source_rows[3:1];
  end

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      for (int c = 0; c < 8; c++) begin
        logic [7:1][15:0] pair;
        logic [1:0] shift;
        pair[1] = kept_rows[1][16 * c +: 16];
        pair[2] = kept_rows[2][16 * c +: 16];
        pair[3] = kept_rows[3][16 * c +: 16];
        for (int k = 0; k < 4; k++) begin
          pair[4 + k] = source_rows[k][16 * c +: 16];
        end
        shift = group_row_shift[(8 * r + c) / 2];
        column[r][c] = shift[1] ? (shift[0] ? pair[r + 3] : pair[r + 2]) : (shift[0] ? pair[r + 1] : pair[r + 4]);
      end
    end
  end

  // Horizontal alignment
  // Rotate by four, two and one lanes, each step with its own select bit.
  logic [3:0][7:0][15:0] by_four;
  logic [3:0][7:0][15:0] by_two;
  logic [3:0][7:0][15:0] turned;

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      for (int c = 0; c < 8; c++) begin
        int g;
        g = (8 * r + c) / 2;
        by_four[r][c] = group_col_shift[g][2] ? column[r][(c + 4) % 8] : column[r][c];
      end
      for (int c = 0; c < 8; c++) begin
        int g;
        g = (8 * r + c) / 2;
        by_two[r][c] = group_col_shift[g][1] ? by_four[r][(c + 2) % 8] : by_four[r][c];
      end
      for (int c = 0; c < 8; c++) begin
        int g;
        g = (8 * r + c) / 2;
        turned[r][c] = group_col_shift[g][0] ? by_two[r][(c + 1) % 8] : by_two[r][c];
      end
    end
  end

  // Aligned stage
  // The turned half is registered before it meets the carries, which cuts
  // the path from the bank read registers to the write port in two. Each
  // group keeps its own copy of the beat controls taken with the data.
  logic aligned_builds;
  logic aligned_half;
  logic [511:0] aligned;
  logic [GROUPS-1:0][1:0] aligned_take_new;
  logic [GROUPS-1:0] aligned_carry_half;
  logic [META_BITS-1:0] aligned_meta;
  logic [31:0] beat_mask;
  logic beat_first;
  logic beat_last;
  logic beat_whole;

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      for (int c = 0; c < 8; c++) begin
        logic [2:0] tile_row;
        tile_row = {head.half, 2'(r)};
        beat_mask[8 * r + c] = (tile_row >= head.row_low) && (tile_row <= head.row_high) &&
                               (3'(c) >= head.col_low) && (3'(c) <= head.col_high);
      end
    end
    beat_first = !head.half || (head.row_low >= 3'd4);
    beat_last = head.half || (head.row_high <= 3'd3);
    beat_whole = (head.row_low == 3'd0) && (head.row_high == 3'd7) &&
                 (head.col_low == 3'd0) && (head.col_high == 3'd7);
  end

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      aligned_valid <= 1'b0;
    end else begin
      aligned_valid <= rd_data_valid;
    end
  end

  always_ff @(posedge kept_clk) begin
    aligned <= turned;
    aligned_emit <= head.emit;
    aligned_builds <= head.builds;
    aligned_half <= head.half;
    aligned_meta <= {head.tile, head.half, beat_mask, beat_first, beat_last, beat_whole, head.last_tile};
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_aligned_group
    logic [1:0] take_new;
    logic carry_half;

    (* keep *)
    always_ff @(posedge kept_clk) begin
      take_new <= group_take_new[g];
      carry_half <= group_half[g];
    end

    assign aligned_take_new[g] = take_new;
    assign aligned_carry_half[g] = carry_half;
  end

  // Carries
  logic carry_zero_clk;
  logic carry_one_clk;
  logic [511:0] carry_zero;
  logic [511:0] carry_one;

  clock_gate u_cg_carry_zero (
    .clk        (clk_core),
    .enable     (aligned_valid && aligned_builds && !aligned_half),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .test_phase (shift_phase[3]),
    .gated_clk  (carry_zero_clk)
  );

  clock_gate u_cg_carry_one (
    .clk        (clk_core),
    .enable     (aligned_valid && aligned_builds && aligned_half),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .test_phase (shift_phase[0]),
    .gated_clk  (carry_one_clk)
  );

  always_ff @(posedge carry_zero_clk) begin
    carry_zero <= aligned;
  end

  always_ff @(posedge carry_one_clk) begin
    carry_one <= aligned;
  end

  // Beat
  logic [511:0] beat_data;
  logic [META_BITS-1:0] beat_meta;

  always_comb begin
    for (int lane = 0; lane < 32; lane++) begin
      int g;
      g = lane / 2;
      if (aligned_take_new[g][lane % 2]) begin
        beat_data[16 * lane +: 16] = aligned[16 * lane +: 16];
      end else begin
        beat_data[16 * lane +: 16] = aligned_carry_half[g] ? carry_one[16 * lane +: 16] : carry_zero[16 * lane +: 16];
      end
    end
  end

  assign beat_meta = aligned_meta;

  // Beat queue
  // The head register drives the write port. The other beats wait in a ring
  // behind it, so that no beat moves more than once. The pop comes from the
  // cache's ready, too late for a clock gate, so the ring slot at the write
  // pointer takes every pushed beat, and the head holds its beat with a data
  // enable. A beat that goes straight to the head also lands in the ring
  // slot, which is then empty and is written again before it is read.
  logic [RING_SLOTS-1:0] ring_clk;
  logic [RING_SLOTS-1:0][511:0] ring_data;
  logic [RING_SLOTS-1:0][META_BITS-1:0] ring_meta;
  logic head_clk;
  logic [511:0] head_data;
  logic [META_BITS-1:0] head_meta;
  logic [RING_SLOTS:0][511:0] head_source;
  logic [RING_SLOTS:0][META_BITS-1:0] meta_source;

  for (genvar j = 0; j < RING_SLOTS; j++) begin : g_ring
    clock_gate u_cg_ring (
      .clk        (clk_core),
      .enable     (beat_push && int'(ring_write) == j),
      .scan_en    (scan_en),
      .test_mode  (test_mode),
      .test_phase (shift_phase[(j + 1) % 4]),
      .gated_clk  (ring_clk[j])
    );

    logic [511:0] data;
    logic [META_BITS-1:0] meta;

    always_ff @(posedge ring_clk[j] or negedge rst_core_n) begin
      if (!rst_core_n) begin
        meta <= '0;
      end else begin
        meta <= beat_meta;
      end
    end

    always_ff @(posedge ring_clk[j]) begin
      data <= beat_data;
    end

    assign ring_data[j] = data;
    assign ring_meta[j] = meta;
  end

  always_comb begin
    for (int j = 0; j < RING_SLOTS; j++) begin
      head_source[j] = ring_data[j];
      meta_source[j] = ring_meta[j];
    end
    head_source[RING_SLOTS] = beat_data;
    meta_source[RING_SLOTS] = beat_meta;
  end

  clock_gate u_cg_head (
    .clk        (clk_core),
    .enable     (1'b1),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .test_phase (shift_phase[0]),
    .gated_clk  (head_clk)
  );

  always_ff @(posedge head_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      head_meta <= '0;
    end else if (head_load) begin
      head_meta <= meta_source[meta_select];
    end
  end

  always_ff @(posedge head_clk) begin
    if (head_load) begin
      for (int g = 0; g < GROUPS; g++) begin
        head_data[32 * g +: 32] <= head_source[group_select[g]][32 * g +: 32];
      end
    end
  end

  // Offer the first beat of a two-beat tile only with the second queued
  // behind it. The cache takes no copy read while a copy tile is open, so the
  // second beat must never wait on a read.
  assign wr_valid = (beat_count != '0) && (wr_last || beat_count > COUNT_BITS'(1));
  assign {wr_tile, wr_half, wr_mask, wr_first, wr_last, wr_whole, wr_last_tile} = head_meta;
  assign wr_data = head_data;

endmodule
