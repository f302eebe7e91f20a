// Transform-coded tile decoder. The entropy stage decodes one run-level pair a
// cycle (two at 16 lanes) into coefficient rows, which wait in a short queue
// until their plane is complete. The inverse transform then runs each plane
// through serial column lanes and a row pass at XFORM_LANES samples a cycle,
// and the Cg rows are joined with the Y and Co rows held for them and leave as
// RGB565 row beats.
module xform_dec #(
  parameter int XFORM_LANES = 8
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

  localparam int PAIRS = (XFORM_LANES == 16) ? 2 : 1;
  localparam int READS = (XFORM_LANES == 16) ? 2 : 1;
  // The row queue must hold a whole plane of eight rows with the assembler row
  // and the pairs in flight (two stages of PAIRS), or a plane that fills every
  // row never completes.
  localparam int ROW_DEPTH = (XFORM_LANES == 16) ? 18 : 13;
  localparam int SLOT_BITS = 1;
  localparam int STEP_BITS = $clog2(64 / XFORM_LANES);

  logic tile_push;
  logic [15:0] tile_id;
  logic [2:0] tile_empty;
  logic tile_room;
  logic [4:0] rows_free;
  logic [PAIRS-1:0] token_valid;
  logic [PAIRS-1:0] token_coef;
  logic [PAIRS-1:0][5:0] token_index;
  logic [PAIRS-1:0][11:0] token_level;
  logic [PAIRS-1:0] token_last;
  logic [1:0] token_plane;
  logic [SLOT_BITS-1:0] token_slot;
  logic head_valid;
  logic [15:0] head_tile;
  logic [2:0] head_complete;
  logic [2:0][7:0] head_mask;
  logic tile_pop;
  logic [READS-1:0][7:0][11:0] row_data;
  logic [1:0] row_pop;
  logic [3:0] advance;
  logic column_valid;
  logic [1:0] column_plane;
  logic [STEP_BITS-1:0] column_index;
  logic [XFORM_LANES-1:0][13:0] column_data;
  logic [15:0] cg_tile;
  logic pass_valid;
  logic [1:0] pass_plane;
  logic [STEP_BITS-1:0] pass_index;
  logic [XFORM_LANES-1:0][13:0] pass_data;
  logic entropy_busy;
  logic rows_busy;
  logic columns_busy;
  logic rowpass_busy;
  logic output_busy;

  xform_entropy #(
    .PAIRS     (PAIRS),
    .SLOT_BITS (SLOT_BITS)
  ) u_entropy (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .shift_phase (shift_phase),
    .cmd_valid   (cmd_valid),
    .cmd_ready   (cmd_ready),
    .cmd_data    (cmd_data),
    .cmd_first   (cmd_first),
    .cmd_last    (cmd_last),
    .tile_room   (tile_room),
    .rows_free   (rows_free),
    .tile_push   (tile_push),
    .tile_id     (tile_id),
    .tile_empty  (tile_empty),
    .token_valid (token_valid),
    .token_coef  (token_coef),
    .token_index (token_index),
    .token_level (token_level),
    .token_last  (token_last),
    .token_plane (token_plane),
    .token_slot  (token_slot),
    .busy        (entropy_busy)
  );

  xform_rows #(
    .PAIRS     (PAIRS),
    .READS     (READS),
    .DEPTH     (ROW_DEPTH),
    .SLOT_BITS (SLOT_BITS)
  ) u_rows (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .shift_phase   (shift_phase),
    .token_valid   (token_valid),
    .token_coef    (token_coef),
    .token_index   (token_index),
    .token_level   (token_level),
    .token_last    (token_last),
    .token_plane   (token_plane),
    .token_slot    (token_slot),
    .tile_push     (tile_push),
    .tile_id       (tile_id),
    .tile_empty    (tile_empty),
    .tile_room     (tile_room),
    .rows_free     (rows_free),
    .head_valid    (head_valid),
    .head_tile     (head_tile),
    .head_complete (head_complete),
    .head_mask     (head_mask),
    .tile_pop      (tile_pop),
    .row_data      (row_data),
    .row_pop       (row_pop),
    .busy          (rows_busy)
  );

  xform_columns #(
    .LANES (XFORM_LANES)
  ) u_columns (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .shift_phase   (shift_phase),
    .advance       (advance[1:0]),
    .head_valid    (head_valid),
    .head_tile     (head_tile),
    .head_complete (head_complete),
    .head_mask     (head_mask),
    .tile_pop      (tile_pop),
    .row_data      (row_data),
    .row_pop       (row_pop),
    .column_valid  (column_valid),
    .column_plane  (column_plane),
    .column_index  (column_index),
    .column_data   (column_data),
    .cg_tile       (cg_tile),
    .busy          (columns_busy)
  );

  xform_rowpass #(
    .LANES (XFORM_LANES)
  ) u_rowpass (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .shift_phase  (shift_phase),
    .advance      (advance[2]),
    .column_valid (column_valid),
    .column_plane (column_plane),
    .column_index (column_index),
    .column_data  (column_data),
    .row_valid    (pass_valid),
    .row_plane    (pass_plane),
    .row_index    (pass_index),
    .row_data     (pass_data),
    .busy         (rowpass_busy)
  );

  xform_output #(
    .LANES (XFORM_LANES)
  ) u_output (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .shift_phase  (shift_phase),
    .row_valid    (pass_valid),
    .row_plane    (pass_plane),
    .row_index    (pass_index),
    .row_data     (pass_data),
    .cg_tile      (cg_tile),
    .advance      (advance),
    .wr_valid     (wr_valid),
    .wr_ready     (wr_ready),
    .wr_tile      (wr_tile),
    .wr_half      (wr_half),
    .wr_mask      (wr_mask),
    .wr_data      (wr_data),
    .wr_first     (wr_first),
    .wr_last      (wr_last),
    .wr_whole     (wr_whole),
    .wr_last_tile (wr_last_tile),
    .busy         (output_busy)
  );

  assign idle = !(entropy_busy | rows_busy | columns_busy | rowpass_busy | output_busy);

endmodule
