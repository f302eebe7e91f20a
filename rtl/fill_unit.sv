// Rectangle fill. A command is captured, then converted in one cycle into
// tile and pixel bounds, and a beat generator walks the covered tiles
// row-major, sending one masked row a cycle. The next command is captured and
// prepared while the current one runs, so tiles follow without a gap.
module fill_unit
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

  logic control_clk;
  logic capture_clk;
  logic prepare_clk;
  logic run_clk;
  logic beat_clk;

  // captured command
  logic capturing;
  logic pending_valid;
  logic [15:0] pending_colour;
  logic [10:0] pending_x;
  logic [11:0] pending_y;
  logic [10:0] pending_width;
  logic [11:0] pending_height;
  logic accept;

  // prepared command
  logic prepared_valid;
  logic prepare;
  logic [10:0] x_end;
  logic [11:0] y_end;
  logic [15:0] prepared_colour;
  logic [7:0] prepared_tx_first;
  logic [7:0] prepared_tx_last;
  logic [8:0] prepared_ty_first;
  logic [8:0] prepared_ty_last;
  logic [2:0] prepared_column_first;
  logic [2:0] prepared_column_last;
  logic [2:0] prepared_row_first;
  logic [2:0] prepared_row_last;
  logic [15:0] prepared_start_tile;

  // running command
  logic active;
  logic [15:0] colour;
  logic [7:0] tx;
  logic [8:0] ty;
  logic [7:0] tx_first;
  logic [7:0] tx_last;
  logic [8:0] ty_last;
  logic [2:0] column_first;
  logic [2:0] column_last;
  logic [2:0] row_first;
  logic [2:0] row_last;
  logic [15:0] tile;
  logic [15:0] row_start_tile;
  logic [2:0] row;
  logic at_first_tx;
  logic at_last_tx;
  logic at_first_ty;
  logic at_last_ty;

  logic advance;
  logic start_next;
  logic [2:0] column_low;
  logic [2:0] column_high;
  logic [2:0] row_low;
  logic [2:0] row_high;
  logic [7:0] column_mask;
  logic beat_first;
  logic beat_last;
  logic beat_whole;
  logic beat_last_tile;
  logic [15:0] beat_colour;

  clock_gate u_cg_control (
    .clk        (clk_core),
    .enable     (1'b1),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .test_phase (shift_phase[0]),
    .gated_clk  (control_clk)
  );

  clock_gate u_cg_capture (
    .clk        (clk_core),
    .enable     (accept),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .test_phase (shift_phase[1]),
    .gated_clk  (capture_clk)
  );

  clock_gate u_cg_prepare (
    .clk        (clk_core),
    .enable     (prepare),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .test_phase (shift_phase[2]),
    .gated_clk  (prepare_clk)
  );

  clock_gate u_cg_run (
    .clk        (clk_core),
    .enable     (advance | start_next),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .test_phase (shift_phase[3]),
    .gated_clk  (run_clk)
  );

  clock_gate u_cg_beat (
    .clk        (clk_core),
    .enable     (advance),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .test_phase (shift_phase[0]),
    .gated_clk  (beat_clk)
  );

  // command capture
  assign cmd_ready = ~pending_valid;
  assign accept = cmd_valid & cmd_ready;

  always_ff @(posedge capture_clk) begin
    if (cmd_first) begin
      pending_colour <= cmd_data[15:0];
    end else if (cmd_last) begin
      pending_width <= cmd_data[10:0];
      pending_height <= cmd_data[27:16];
    end else begin
      pending_x <= cmd_data[10:0];
      pending_y <= cmd_data[27:16];
    end
  end

  // bounds
  assign x_end = pending_x + pending_width - 11'd1;
  assign y_end = pending_y + pending_height - 12'd1;
  assign prepare = pending_valid & (~prepared_valid | start_next);

  always_ff @(posedge prepare_clk) begin
    prepared_colour <= pending_colour;
    prepared_tx_first <= pending_x[10:3];
    prepared_tx_last <= x_end[10:3];
    prepared_ty_first <= pending_y[11:3];
    prepared_ty_last <= y_end[11:3];
    prepared_column_first <= pending_x[2:0];
    prepared_column_last <= x_end[2:0];
    prepared_row_first <= pending_y[2:0];
    prepared_row_last <= y_end[2:0];
    prepared_start_tile <= {pending_y[11:3], 7'd0} + {2'd0, pending_y[11:3], 5'd0} + {8'd0, pending_x[10:3]};
  end

  // beat of the current row
  always_comb begin
    column_low = at_first_tx ? column_first : 3'd0;
    column_high = at_last_tx ? column_last : 3'd7;
    row_low = at_first_ty ? row_first : 3'd0;
    row_high = at_last_ty ? row_last : 3'd7;
    for (int c = 0; c < 8; c++) begin
      column_mask[c] = (3'(c) >= column_low) && (3'(c) <= column_high);
    end
    beat_first = row == row_low;
    beat_last = row == row_high;
    beat_whole = (column_low == 3'd0) && (column_high == 3'd7) && (row_low == 3'd0) && (row_high == 3'd7);
    beat_last_tile = at_last_tx & at_last_ty;
  end

  assign advance = active & (~wr_valid | wr_ready);
  assign start_next = prepared_valid & (~active | (advance & beat_last & beat_last_tile));

  // control
  always_ff @(posedge control_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      capturing <= 1'b0;
      pending_valid <= 1'b0;
      prepared_valid <= 1'b0;
      active <= 1'b0;
      wr_valid <= 1'b0;
    end else begin
      if (accept) begin
        capturing <= ~cmd_last;
      end

      if (accept && cmd_last) begin
        pending_valid <= 1'b1;
      end else if (prepare) begin
        pending_valid <= 1'b0;
      end

      if (prepare) begin
        prepared_valid <= 1'b1;
      end else if (start_next) begin
        prepared_valid <= 1'b0;
      end

      if (start_next) begin
        active <= 1'b1;
      end else if (advance && beat_last && beat_last_tile) begin
        active <= 1'b0;
      end

      if (advance) begin
        wr_valid <= 1'b1;
      end else if (wr_ready) begin
        wr_valid <= 1'b0;
      end
    end
  end

  // tile walk
  // The run registers hold no reset because active gates every use of them.
  always_ff @(posedge run_clk) begin
    if (start_next) begin
      colour <= prepared_colour;
      tx <= prepared_tx_first;
      ty <= prepared_ty_first;
      tx_first <= prepared_tx_first;
      tx_last <= prepared_tx_last;
      ty_last <= prepared_ty_last;
      column_first <= prepared_column_first;
      column_last <= prepared_column_last;
      row_first <= prepared_row_first;
      row_last <= prepared_row_last;
      tile <= prepared_start_tile;
      row_start_tile <= prepared_start_tile;
      row <= prepared_row_first;
      at_first_tx <= 1'b1;
      at_last_tx <= prepared_tx_first == prepared_tx_last;
      at_first_ty <= 1'b1;
      at_last_ty <= prepared_ty_first == prepared_ty_last;
    end else if (!beat_last) begin
      row <= row + 3'd1;
    end else if (!at_last_tx) begin
      tx <= tx + 8'd1;
      tile <= tile + 16'd1;
      row <= row_low;
      at_first_tx <= 1'b0;
      at_last_tx <= (tx + 8'd1) == tx_last;
    end else begin
      tx <= tx_first;
      ty <= ty + 9'd1;
      tile <= row_start_tile + 16'(SURFACE_TILES_X);
      row_start_tile <= row_start_tile + 16'(SURFACE_TILES_X);
      row <= 3'd0;
      at_first_tx <= 1'b1;
      at_last_tx <= tx_first == tx_last;
      at_first_ty <= 1'b0;
      at_last_ty <= (ty + 9'd1) == ty_last;
    end
  end

  // beat registers
  always_ff @(posedge beat_clk) begin
    wr_tile <= tile;
    wr_half <= row[2];
    wr_mask <= {24'd0, column_mask} << {row[1:0], 3'd0};
    beat_colour <= colour;
    wr_first <= beat_first;
    wr_last <= beat_last;
    wr_whole <= beat_whole;
    wr_last_tile <= beat_last_tile;
  end

  assign wr_data = {32{beat_colour}};

  assign idle = ~capturing & ~pending_valid & ~prepared_valid & ~active & ~wr_valid;

endmodule
