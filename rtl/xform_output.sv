// Colour conversion and the cache write port. Y and Co rows wait in shift
// registers until the Cg row of the same index arrives, and finished RGB565
// rows wait in a short queue. The transform advances only while the queue
// can take a whole step of rows, so a stalled write port holds every stage.
module xform_output #(
  parameter int LANES = 8,
  localparam int STEP_BITS = $clog2(64 / LANES)
) (
  input  logic clk_core,
  input  logic rst_core_n,
  input  logic scan_en,
  input  logic test_mode,
  input  logic [3:0] shift_phase,
  input  logic row_valid,
  input  logic [1:0] row_plane,
  input  logic [STEP_BITS-1:0] row_index,
  input  logic [LANES-1:0][13:0] row_data,
  input  logic [15:0] cg_tile,
  output logic [3:0] advance,
  output logic wr_valid,
  input  logic wr_ready,
  output logic [15:0] wr_tile,
  output logic wr_half,
  output logic [31:0] wr_mask,
  output logic [511:0] wr_data,
  output logic wr_first,
  output logic wr_last,
  output logic wr_whole,
  output logic wr_last_tile,
  output logic busy
);

  localparam int ENTRIES = 64 / LANES;
  localparam int PUSHES = (LANES == 16) ? 2 : 1;
  // Sixteen lanes push a Cg step of two rows a cycle for four cycles. Eight
  // entries keep the registered stall below from holding the Y and Co rows.
  localparam int DEPTH = (LANES == 16) ? 8 : 2;
  localparam int POINTER_BITS = $clog2(DEPTH);

  function automatic logic [15:0] rgb565(input logic [13:0] y, input logic [13:0] co, input logic [13:0] cg);
    logic [13:0] t;
    logic [13:0] red;
    logic [13:0] green;
    logic [13:0] blue;
    logic [7:0] red_clamped;
    logic [7:0] green_clamped;
    logic [7:0] blue_clamped;
    t = y - {cg[13], cg[13:1]};
    green = cg + t;
    blue = t - {co[13], co[13:1]};
    red = blue + co;
    red_clamped = red[13] ? 8'd0 : (red[12:8] != 5'd0) ? 8'd255 : red[7:0];
    green_clamped = green[13] ? 8'd0 : (green[12:8] != 5'd0) ? 8'd255 : green[7:0];
    blue_clamped = blue[13] ? 8'd0 : (blue[12:8] != 5'd0) ? 8'd255 : blue[7:0];
    return {red_clamped[7:3], green_clamped[7:2], blue_clamped[7:3]};
  endfunction

  logic gclk;
  logic gclk_y;
  logic gclk_co;
  logic [DEPTH-1:0] gclk_entry;

  logic [ENTRIES-1:0][LANES-1:0][13:0] y_rows;
  logic [ENTRIES-1:0][LANES-1:0][13:0] co_rows;
  logic [DEPTH-1:0][15:0] entry_tile;
  logic [DEPTH-1:0][2:0] entry_row;
  logic [DEPTH-1:0][7:0][15:0] entry_pixels;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [3:0] count;

  logic take;
  logic is_y;
  logic is_co;
  logic is_cg;
  logic [LANES-1:0][15:0] pixels;
  logic [1:0] push_count;
  logic [1:0][7:0][15:0] push_pixels;
  logic [1:0][2:0] push_row;
  logic [1:0][7:0][15:0] bank_pixels;
  logic [1:0][2:0] bank_row;
  logic pop;
  logic [2:0] head_row;
  logic [3:0] count_next;

  function automatic logic [POINTER_BITS-1:0] wrap(input logic [POINTER_BITS:0] value);
    return (value >= (POINTER_BITS + 1)'(DEPTH)) ? POINTER_BITS'(value - (POINTER_BITS + 1)'(DEPTH)) : value[POINTER_BITS-1:0];
  endfunction

  clock_gate u_cg_control (
    .clk        (clk_core),
    .enable     (1'b1),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .test_phase (shift_phase[0]),
    .gated_clk  (gclk)
  );

  clock_gate u_cg_y (
    .clk        (clk_core),
    .enable     (take & (is_y | is_cg)),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .test_phase (shift_phase[1]),
    .gated_clk  (gclk_y)
  );

  clock_gate u_cg_co (
    .clk        (clk_core),
    .enable     (take & (is_co | is_cg)),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .test_phase (shift_phase[2]),
    .gated_clk  (gclk_co)
  );

  assign take = advance[3] & row_valid;
  assign is_y = row_plane == 2'd0;
  assign is_co = row_plane == 2'd1;
  assign is_cg = row_plane == 2'd2;

  // Y and Co rows shift in at the tail and leave from entry 0 with their Cg row
  always_ff @(posedge gclk_y) begin
    for (int i = 0; i < ENTRIES - 1; i++) begin
      y_rows[i] <= y_rows[i+1];
    end
    y_rows[ENTRIES-1] <= row_data;
  end

  always_ff @(posedge gclk_co) begin
    for (int i = 0; i < ENTRIES - 1; i++) begin
      co_rows[i] <= co_rows[i+1];
    end
    co_rows[ENTRIES-1] <= row_data;
  end

  for (genvar l = 0; l < LANES; l++) begin : g_colour
    assign pixels[l] = rgb565(y_rows[0][l], co_rows[0][l], row_data[l]);
  end

  // rows into the queue
  if (LANES == 4) begin : g_pairing
    logic gclk_left;
    logic [3:0][15:0] left;

    clock_gate u_cg_left (
      .clk        (clk_core),
      .enable     (take & is_cg & !row_index[0]),
      .scan_en    (scan_en),
      .test_mode  (test_mode),
      .test_phase (shift_phase[3]),
      .gated_clk  (gclk_left)
    );

    always_ff @(posedge gclk_left) begin
      left <= pixels;
    end

    assign push_count = {1'b0, take & is_cg & row_index[0]};
    assign push_pixels[0] = {pixels, left};
    assign push_row[0] = row_index[3:1];
    assign push_pixels[1] = '0;
    assign push_row[1] = 3'd0;
  end else if (LANES == 16) begin : g_two_rows
    assign push_count = (take & is_cg) ? 2'd2 : 2'd0;
    assign push_pixels[0] = pixels[7:0];
    assign push_pixels[1] = pixels[15:8];
    assign push_row[0] = {row_index, 1'b0};
    assign push_row[1] = {row_index, 1'b1};
  end else begin : g_one_row
    assign push_count = {1'b0, take & is_cg};
    assign push_pixels[0] = pixels;
    assign push_row[0] = row_index;
    assign push_pixels[1] = '0;
    assign push_row[1] = 3'd0;
  end

  if (PUSHES == 2) begin : g_banks
    assign bank_pixels[0] = write_pointer[0] ? push_pixels[1] : push_pixels[0];
    assign bank_pixels[1] = write_pointer[0] ? push_pixels[0] : push_pixels[1];
    assign bank_row[0] = write_pointer[0] ? push_row[1] : push_row[0];
    assign bank_row[1] = write_pointer[0] ? push_row[0] : push_row[1];
  end else begin : g_bank
    assign bank_pixels[0] = push_pixels[0];
    assign bank_pixels[1] = push_pixels[0];
    assign bank_row[0] = push_row[0];
    assign bank_row[1] = push_row[0];
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic write_first;
    logic write_second;

    assign write_first = push_count != 2'd0 && write_pointer == POINTER_BITS'(i);
    assign write_second = push_count == 2'd2 && wrap({1'b0, write_pointer} + 1'b1) == POINTER_BITS'(i);

    clock_gate u_cg_entry (
      .clk        (clk_core),
      .enable     (write_first | write_second),
      .scan_en    (scan_en),
      .test_mode  (test_mode),
      .test_phase (shift_phase[i % 4]),
      .gated_clk  (gclk_entry[i])
    );

    logic [15:0] tile;
    logic [2:0] row;
    logic [7:0][15:0] row_pixels;

    always_ff @(posedge gclk_entry[i]) begin
      tile <= cg_tile;
      row <= bank_row[i % 2];
      row_pixels <= bank_pixels[i % 2];
    end

    assign entry_tile[i] = tile;
    assign entry_row[i] = row;
    assign entry_pixels[i] = row_pixels;
  end

  assign pop = wr_valid & wr_ready;

  assign count_next = count + 4'(push_count) - {3'd0, pop};

  always_ff @(posedge gclk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= 4'd0;
    end else begin
      write_pointer <= wrap({1'b0, write_pointer} + (POINTER_BITS + 1)'(push_count));
      if (pop) begin
        read_pointer <= wrap({1'b0, read_pointer} + 1'b1);
      end
      count <= count_next;
    end
  end

  // The stall is registered from the next queue count and kept in four copies
  // (two for the column pass, one each for the row pass and this stage), so no
  // stage sees it through logic or a long buffer tree. The transform stops
  // whenever a step of rows might not fit, whether or not a Cg row is waiting.
  for (genvar c = 0; c < 4; c++) begin : g_advance
    logic copy;

    (* keep *)
    always_ff @(posedge gclk or negedge rst_core_n) begin
      if (!rst_core_n) begin
        copy <= 1'b1;
      end else begin
        copy <= count_next <= 4'(DEPTH - PUSHES);
      end
    end

    assign advance[c] = copy;
  end

  // write port
  // Row number and tile are forced to zero while no beat is offered, so they are
  // known from reset although the entries themselves are not reset.
  assign wr_valid = count != 4'd0;
  assign head_row = wr_valid ? entry_row[read_pointer] : 3'd0;
  assign wr_tile = wr_valid ? entry_tile[read_pointer] : 16'd0;
  assign wr_half = head_row[2];
  assign wr_mask = wr_valid ? 32'hFF << {head_row[1:0], 3'd0} : 32'd0;
  assign wr_data = {4{entry_pixels[read_pointer]}};
  assign wr_first = wr_valid & head_row == 3'd0;
  assign wr_last = head_row == 3'd7;
  assign wr_whole = 1'b1;
  assign wr_last_tile = 1'b1;

  assign busy = count != 4'd0;

endmodule
