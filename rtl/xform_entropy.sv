// Run-level decoder for XFORM_TILE commands. The next tile's header and first
// bitstream words wait beside the current tile's word buffer, so a tile starts
// in the cycle after the last pair of the tile before. Each cycle decodes PAIRS
// pairs from a window at the bit pointer. The leading-zero counts at every
// possible start of a later code are formed in parallel, so the pointer update
// holds one select chain. A second stage turns the codes into positions and
// levels, and the pairs leave from registers.
module xform_entropy #(
  parameter int PAIRS = 1,
  parameter int SLOT_BITS = 1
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
  input  logic tile_room,
  input  logic [4:0] rows_free,
  output logic tile_push,
  output logic [15:0] tile_id,
  output logic [2:0] tile_empty,
  output logic [PAIRS-1:0] token_valid,
  output logic [PAIRS-1:0] token_coef,
  output logic [PAIRS-1:0][5:0] token_index,
  output logic [PAIRS-1:0][11:0] token_level,
  output logic [PAIRS-1:0] token_last,
  output logic [1:0] token_plane,
  output logic [SLOT_BITS-1:0] token_slot,
  output logic busy
);

  localparam int WORDS = (PAIRS == 2) ? 6 : 4;
  localparam int PREFETCH = 2 * PAIRS;
  localparam int WINDOW = 50 * PAIRS;
  localparam int STREAM = 32 * WORDS;
  localparam int STARTS = 25;
  localparam int COPIES = 4;

  typedef enum logic [1:0] {
    EXPECT_HEAD,
    EXPECT_COUNTS,
    EXPECT_BITS
  } expect_t;

  function automatic logic [3:0] leading_zeros(input logic [11:0] bits);
    logic [3:0] count;
    count = 4'd12;
    for (int i = 0; i < 12; i++) begin
      if (bits[i]) begin
        count = 4'(11 - i);
      end
    end
    return count;
  endfunction

  // a plane after this one has coefficients
  function automatic logic later_plane(input logic [1:0] current, input logic [2:0][6:0] count);
    return (current == 2'd0 && (count[1] != 7'd0 || count[2] != 7'd0)) ||
           (current == 2'd1 && count[2] != 7'd0);
  endfunction

  // level from the code value plus one, taken modulo 4096
  function automatic logic [11:0] signed_level(input logic [12:0] value);
    return value[0] ? 12'(-value[12:1]) : value[12:1];
  endfunction

  logic gclk;
  logic gclk_header;
  logic gclk_buffer;
  logic gclk_stage;
  logic gclk_token;
  logic [PREFETCH-1:0] gclk_prefetch;

  // intake state
  logic started;
  expect_t expect_word;
  logic [1:0] header_state;
  logic [15:0] header_tile;
  logic [2:0][6:0] header_count;
  logic [PREFETCH-1:0][31:0] prefetch_word;
  logic [2:0] prefetch_count;
  logic prefetch_end;

  // decoder state
  logic active;
  logic receiving;
  logic [WORDS-1:0][31:0] buffer_word;
  logic [3:0] buffer_count;
  logic [7:0] pointer;
  logic [COPIES-1:0][4:0] shift_copy;
  logic [1:0] plane;
  logic [6:0] remaining;
  logic [PAIRS-1:0] remaining_few;
  logic [PAIRS-1:0] ends_tile;
  logic [2:0][6:0] plane_count;
  logic [SLOT_BITS-1:0] slot;
  logic [SLOT_BITS-1:0] next_slot;

  // second stage
  logic [PAIRS-1:0] stage_valid;
  logic [PAIRS-1:0] stage_last;
  logic [1:0] stage_plane;
  logic [SLOT_BITS-1:0] stage_slot;
  logic [WINDOW-1:0] stage_window;
  logic [PAIRS-1:0][3:0] stage_run_zeros;
  logic [PAIRS-1:0][3:0] stage_level_zeros;
  logic [PAIRS-1:0][6:0] stage_end;
  logic [PAIRS-1:0] pair_coef;
  logic [PAIRS-1:0][5:0] pair_index;
  logic [PAIRS-1:0][11:0] pair_level;
  logic [6:0] next_position;
  logic [PAIRS-1:0][6:0] position_after;
  logic [PAIRS-1:0] token_ends;

  logic word_accept;
  logic take_head;
  logic take_counts;
  logic take_bits;
  logic insert;
  logic drop;
  logic [3:0] insert_at;
  logic [9:0] available;
  logic enough_one;
  logic enough_two;
  logic [2:0] in_flight;
  logic decode_one;
  logic decode_two;
  logic [1:0] decoded;
  logic plane_done;
  logic following_valid;
  logic [1:0] following_plane;
  logic tile_done;
  logic promote;
  logic [1:0] first_plane;
  logic first_valid;
  logic [STREAM-1:0] stream;
  logic [STREAM-1:0] shifted;
  logic [WINDOW-1:0] window;
  logic [WINDOW-12:0][3:0] zeros;
  logic [3:0] run_zeros;
  logic [3:0] level_zeros;
  logic [5:0] length_one;
  logic [3:0] second_run_zeros;
  logic [3:0] second_level_zeros;

  clock_gate u_cg_control (
    .clk        (clk_core),
    .enable     (1'b1),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .test_phase (shift_phase[0]),
    .gated_clk  (gclk)
  );

  clock_gate u_cg_header (
    .clk        (clk_core),
    .enable     (take_head | take_counts),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .test_phase (shift_phase[1]),
    .gated_clk  (gclk_header)
  );

  clock_gate u_cg_buffer (
    .clk        (clk_core),
    .enable     (header_state == 2'd2 | drop | insert),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .test_phase (shift_phase[2]),
    .gated_clk  (gclk_buffer)
  );

  clock_gate u_cg_stage (
    .clk        (clk_core),
    .enable     (decode_one),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .test_phase (shift_phase[3]),
    .gated_clk  (gclk_stage)
  );

  clock_gate u_cg_token (
    .clk        (clk_core),
    .enable     (stage_valid[0]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .test_phase (shift_phase[0]),
    .gated_clk  (gclk_token)
  );

  for (genvar i = 0; i < PREFETCH; i++) begin : g_prefetch_gate
    clock_gate u_cg_prefetch (
      .clk        (clk_core),
      .enable     (take_bits & !receiving & prefetch_count == 3'(i)),
      .scan_en    (scan_en),
      .test_mode  (test_mode),
      .test_phase (shift_phase[i % 4]),
      .gated_clk  (gclk_prefetch[i])
    );
  end

  // word routing
  assign word_accept = cmd_valid & cmd_ready;
  assign take_head = word_accept & cmd_first;
  assign take_counts = word_accept & !cmd_first & expect_word == EXPECT_COUNTS;
  assign take_bits = word_accept & !cmd_first & expect_word == EXPECT_BITS;
  assign insert = take_bits & receiving & active;

  always_comb begin
    case (expect_word)
      EXPECT_HEAD: cmd_ready = started & header_state == 2'd0;
      EXPECT_COUNTS: cmd_ready = 1'b1;
      default: cmd_ready = receiving ? (!active | drop | buffer_count < 4'(WORDS)) : prefetch_count < 3'(PREFETCH);
    endcase
  end

  // decode permission
  assign drop = pointer[7:5] != 3'd0;
  assign insert_at = buffer_count - {3'd0, drop};
  assign available = {1'b0, buffer_count, 5'd0} - {2'd0, pointer};
  assign enough_one = !receiving | ($signed(available) >= 10'sd50);
  assign enough_two = !receiving | ($signed(available) >= 10'sd100);
  assign in_flight = {2'd0, stage_valid[0]} + {2'd0, (PAIRS == 2) & stage_valid[PAIRS-1]} + {2'd0, token_valid[0]} + {2'd0, (PAIRS == 2) & token_valid[PAIRS-1]};
  assign decode_one = active & !pointer[7] & !pointer[6] & enough_one & rows_free >= 5'(in_flight) + 5'd1;
  assign decode_two = (PAIRS == 2) & decode_one & remaining >= 7'd2 & enough_two & rows_free >= 5'(in_flight) + 5'd2;
  assign decoded = {1'b0, decode_one} + {1'b0, decode_two};

  // plane and tile ends
  // remaining_few[k] holds remaining == k + 1
  assign plane_done = decode_two ? remaining_few[PAIRS-1] : decode_one & remaining_few[0];

  always_comb begin
    following_valid = 1'b0;
    following_plane = 2'd2;
    if (plane == 2'd0 && plane_count[1] != 7'd0) begin
      following_valid = 1'b1;
      following_plane = 2'd1;
    end else if (plane != 2'd2 && plane_count[2] != 7'd0) begin
      following_valid = 1'b1;
    end
  end

  always_comb begin
    first_valid = 1'b1;
    first_plane = 2'd0;
    if (header_count[0] == 7'd0) begin
      first_plane = (header_count[1] != 7'd0) ? 2'd1 : 2'd2;
      first_valid = header_count[1] != 7'd0 || header_count[2] != 7'd0;
    end
  end

  // ends_tile[k] holds remaining_few[k] with no later plane, so the tile end
  // is one gate behind decode_one.
  assign tile_done = decode_two ? ends_tile[PAIRS-1] : decode_one & ends_tile[0];
  assign promote = header_state == 2'd2 & tile_room & (!active | tile_done);

  assign tile_push = promote;
  assign tile_id = header_tile;
  assign tile_empty[0] = header_count[0] == 7'd0;
  assign tile_empty[1] = header_count[1] == 7'd0;
  assign tile_empty[2] = header_count[2] == 7'd0;

  // decode window
  always_comb begin
    for (int i = 0; i < WORDS; i++) begin
      stream[STREAM-1-32*i -: 32] = buffer_word[i];
    end
  end

  // The window shifter is built a level at a time, largest shift first, and
  // every level's selects are split over COPIES copies of the pointer, so that
  // no pointer bit drives more than about 30 muxes.
  logic [5:0][STREAM-1:0] level;

  assign level[5] = stream;

  for (genvar b = 4; b >= 0; b--) begin : g_level
    localparam int SPAN = WINDOW + 2 * (2 ** b - 1);
    localparam int AMOUNT = 2 ** (b + 1);

    for (genvar i = 0; i < STREAM; i++) begin : g_bit
      localparam int COPY = (i * COPIES / SPAN < COPIES) ? i * COPIES / SPAN : COPIES - 1;

      if (i + AMOUNT < STREAM) begin : g_inside
        assign level[b][STREAM-1-i] = shift_copy[COPY][b] ? level[b+1][STREAM-1-i-AMOUNT] : level[b+1][STREAM-1-i];
      end else begin : g_outside
        assign level[b][STREAM-1-i] = shift_copy[COPY][b] ? 1'b0 : level[b+1][STREAM-1-i];
      end
    end
  end

  assign shifted = level[0];
  assign window = shifted[STREAM-1 -: WINDOW];

  for (genvar j = 0; j <= WINDOW - 12; j++) begin : g_zeros
    assign zeros[j] = leading_zeros(window[WINDOW-1-j -: 12]);
  end

  // Pair lengths and next pointers are formed for every possible length of the
  // first code, so the pointer update ends in a single select on run_zeros.
  logic [7:0] base;
  logic [12:0][5:0] candidate_length;
  logic [12:0][7:0] candidate_pointer;
  logic [7:0] next_pointer;

  assign base = pointer - {2'd0, drop, 5'd0};
  assign run_zeros = zeros[0];

  if (PAIRS == 2) begin : g_second
    logic [STARTS-1:0][3:0] start_zeros;
    logic [STARTS-1:0][3:0] start_level_zeros;
    logic [STARTS-1:0][5:0] start_length;
    logic [12:0][5:0] candidate_second;

    for (genvar e = 0; e < STARTS; e++) begin : g_start
      assign start_zeros[e] = zeros[2*e+2];

      always_comb begin
        start_level_zeros[e] = 4'd0;
        for (int k = 0; k <= 12; k++) begin
          if (start_zeros[e] == 4'(k)) begin
            start_level_zeros[e] = zeros[2*e+2+2*k+1];
          end
        end
      end

      assign start_length[e] = {start_zeros[e], 1'b0} + {start_level_zeros[e], 1'b0} + 6'd2;
    end

    for (genvar k = 0; k <= 12; k++) begin : g_candidate
      assign candidate_length[k] = 6'(2 * k + 2) + {zeros[2*k+1], 1'b0};

      always_comb begin
        candidate_second[k] = 6'd0;
        for (int e = 0; e < STARTS; e++) begin
          if (candidate_length[k] == 6'(2*e+2)) begin
            candidate_second[k] = start_length[e];
          end
        end
      end

      assign candidate_pointer[k] = base + {2'd0, candidate_length[k]} + (decode_two ? {2'd0, candidate_second[k]} : 8'd0);
    end

    always_comb begin
      second_run_zeros = 4'd0;
      second_level_zeros = 4'd0;
      for (int e = 0; e < STARTS; e++) begin
        if (length_one == 6'(2*e+2)) begin
          second_run_zeros = start_zeros[e];
          second_level_zeros = start_level_zeros[e];
        end
      end
    end
  end else begin : g_single
    for (genvar k = 0; k <= 12; k++) begin : g_candidate
      assign candidate_length[k] = 6'(2 * k + 2) + {zeros[2*k+1], 1'b0};
      assign candidate_pointer[k] = base + {2'd0, candidate_length[k]};
    end

    assign second_run_zeros = 4'd0;
    assign second_level_zeros = 4'd0;
  end

  always_comb begin
    level_zeros = 4'd0;
    length_one = 6'd0;
    next_pointer = base;
    for (int k = 0; k <= 12; k++) begin
      if (run_zeros == 4'(k)) begin
        level_zeros = zeros[2*k+1];
        length_one = candidate_length[k];
        if (decode_one) begin
          next_pointer = candidate_pointer[k];
        end
      end
    end
  end

  // intake and decoder registers
  always_ff @(posedge gclk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      started <= 1'b0;
      expect_word <= EXPECT_HEAD;
      header_state <= 2'd0;
      prefetch_count <= 3'd0;
      prefetch_end <= 1'b0;
      active <= 1'b0;
      receiving <= 1'b0;
      buffer_count <= 4'd0;
      pointer <= 8'd0;
      plane <= 2'd0;
      remaining <= 7'd0;
      remaining_few <= '0;
      ends_tile <= '0;
      plane_count <= '0;
      slot <= '0;
      next_slot <= '0;
      stage_valid <= '0;
      token_valid <= '0;
      next_position <= 7'd0;
    end else begin
      started <= 1'b1;

      if (word_accept) begin
        if (cmd_last) begin
          expect_word <= EXPECT_HEAD;
        end else if (cmd_first) begin
          expect_word <= EXPECT_COUNTS;
        end else begin
          expect_word <= EXPECT_BITS;
        end
      end

      if (take_head) begin
        header_state <= 2'd1;
      end else if (take_counts) begin
        header_state <= 2'd2;
      end else if (promote) begin
        header_state <= 2'd0;
      end

      if (promote) begin
        prefetch_count <= 3'd0;
        prefetch_end <= 1'b0;
      end else begin
        if (take_bits & !receiving) begin
          prefetch_count <= prefetch_count + 3'd1;
        end
        if ((take_bits & !receiving | take_counts) & cmd_last) begin
          prefetch_end <= 1'b1;
        end
      end

      if (promote) begin
        receiving <= !prefetch_end & !(take_bits & cmd_last);
      end else if (take_bits & receiving & cmd_last) begin
        receiving <= 1'b0;
      end

      if (promote) begin
        buffer_count <= {1'b0, prefetch_count} + {3'd0, take_bits};
        pointer <= 8'd0;
      end else begin
        buffer_count <= buffer_count - {3'd0, drop & buffer_count != 4'd0} + {3'd0, insert};
        pointer <= next_pointer;
      end

      if (promote) begin
        active <= first_valid;
        plane <= first_plane;
        remaining <= header_count[first_plane];
        for (int k = 0; k < PAIRS; k++) begin
          remaining_few[k] <= header_count[first_plane] == 7'(k + 1);
          ends_tile[k] <= header_count[first_plane] == 7'(k + 1) & !later_plane(first_plane, header_count);
        end
        plane_count <= header_count;
        slot <= next_slot;
        next_slot <= next_slot + 1'b1;
      end else if (plane_done) begin
        active <= following_valid;
        plane <= following_plane;
        remaining <= plane_count[following_plane];
        for (int k = 0; k < PAIRS; k++) begin
          remaining_few[k] <= plane_count[following_plane] == 7'(k + 1);
          ends_tile[k] <= plane_count[following_plane] == 7'(k + 1) & !later_plane(following_plane, plane_count);
        end
      end else begin
        remaining <= remaining - 7'(decoded);
        for (int k = 0; k < PAIRS; k++) begin
          remaining_few[k] <= remaining == 7'(k + 1) + 7'(decoded);
          ends_tile[k] <= remaining == 7'(k + 1) + 7'(decoded) & !following_valid;
        end
      end

      stage_valid[0] <= decode_one;
      if (PAIRS == 2) begin
        stage_valid[PAIRS-1] <= decode_two;
      end

      token_valid <= stage_valid;

      if (token_ends != '0) begin
        next_position <= 7'd0;
      end else if (stage_valid[PAIRS-1]) begin
        next_position <= position_after[PAIRS-1];
      end else if (stage_valid[0]) begin
        next_position <= position_after[0];
      end
    end
  end

  for (genvar c = 0; c < COPIES; c++) begin : g_shift_copy
    logic [4:0] copy;

    (* keep *)
    always_ff @(posedge gclk or negedge rst_core_n) begin
      if (!rst_core_n) begin
        copy <= 5'd0;
      end else if (promote) begin
        copy <= 5'd0;
      end else begin
        copy <= next_pointer[5:1];
      end
    end

    assign shift_copy[c] = copy;
  end

  always_ff @(posedge gclk_header) begin
    if (cmd_first) begin
      header_tile <= {cmd_data[24:16], 7'd0} + {2'd0, cmd_data[24:16], 5'd0} + {8'd0, cmd_data[7:0]};
    end else begin
      header_count[0] <= cmd_data[6:0];
      header_count[1] <= cmd_data[14:8];
      header_count[2] <= cmd_data[22:16];
    end
  end

  for (genvar i = 0; i < PREFETCH; i++) begin : g_prefetch
    logic [31:0] word;

    always_ff @(posedge gclk_prefetch[i]) begin
      word <= cmd_data;
    end

    assign prefetch_word[i] = word;
  end

  // Words past the tile's last word are kept all ones, so the window reads
  // ones there without a mask.
  always_ff @(posedge gclk_buffer) begin
    for (int i = 0; i < WORDS; i++) begin
      if (promote) begin
        if (i < PREFETCH && 3'(i) < prefetch_count) begin
          buffer_word[i] <= prefetch_word[i % PREFETCH];
        end else if (i < PREFETCH && take_bits && 3'(i) == prefetch_count) begin
          buffer_word[i] <= cmd_data;
        end else begin
          buffer_word[i] <= '1;
        end
      end else if (insert && insert_at == 4'(i)) begin
        buffer_word[i] <= cmd_data;
      end else if (drop) begin
        buffer_word[i] <= (i == WORDS - 1) ? '1 : buffer_word[(i + 1) % WORDS];
      end
    end
  end

  always_ff @(posedge gclk_stage) begin
    stage_window <= window;
    stage_run_zeros[0] <= run_zeros;
    stage_level_zeros[0] <= level_zeros;
    stage_last[0] <= remaining == 7'd1;
    if (PAIRS == 2) begin
      stage_run_zeros[PAIRS-1] <= second_run_zeros;
      stage_level_zeros[PAIRS-1] <= second_level_zeros;
      stage_last[PAIRS-1] <= remaining == 7'd2;
    end
    stage_plane <= plane;
    stage_slot <= slot;
  end

  // codes to positions and levels
  logic [WINDOW+11:0] padded;

  assign padded = {12'd0, stage_window};

  // The code ends are formed here from the stored zero counts (a pair is
  // 2 * (run zeros + level zeros) + 2 bits long), to keep the adders out of
  // the pointer stage.
  assign stage_end[0] = {2'd0, stage_run_zeros[0], 1'b0} + {2'd0, stage_level_zeros[0], 1'b0} + 7'd1;

  if (PAIRS == 2) begin : g_second_end
    assign stage_end[PAIRS-1] = stage_end[0] + {2'd0, stage_run_zeros[PAIRS-1], 1'b0} + {2'd0, stage_level_zeros[PAIRS-1], 1'b0} + 7'd2;
  end

  for (genvar k = 0; k < PAIRS; k++) begin : g_token
    logic [5:0] start;
    logic [12:0] run_field;
    logic [12:0] level_field;
    logic [12:0] level_mask;
    logic [6:0] run_value;
    logic overflow;
    logic [6:0] position_before;
    logic [7:0] sum;

    if (k == 0) begin : g_first
      assign start = 6'd0;
      assign position_before = next_position;
    end else begin : g_later
      assign start = stage_end[0][5:0] + 6'd1;
      assign position_before = position_after[0];
    end

    assign run_field = stage_window[WINDOW-1-start -: 13];
    assign run_value = 7'(run_field >> (5'd12 - {stage_run_zeros[k], 1'b0}));
    assign overflow = stage_run_zeros[k] > 4'd6;
    assign level_field = padded[WINDOW-1-stage_end[k] +: 13];
    assign level_mask = ~(13'h1FFE << stage_level_zeros[k]);
    assign sum = {1'b0, position_before} + {1'b0, run_value};

    assign pair_coef[k] = !overflow & sum <= 8'd64;
    assign pair_index[k] = 6'(sum - 8'd1);
    assign pair_level[k] = signed_level(level_field & level_mask);
    assign token_ends[k] = stage_valid[k] & stage_last[k];
    assign position_after[k] = (overflow | sum > 8'd64) ? 7'd64 : sum[6:0];
  end

  // token registers
  always_ff @(posedge gclk_token) begin
    token_coef <= pair_coef;
    token_index <= pair_index;
    token_level <= pair_level;
    token_last <= stage_last;
    token_plane <= stage_plane;
    token_slot <= stage_slot;
  end

  assign busy = expect_word != EXPECT_HEAD | header_state != 2'd0 | receiving | active | stage_valid != '0 | token_valid != '0;

endmodule
