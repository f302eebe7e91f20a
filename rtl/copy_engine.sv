// Copy engine for blits at any pixel offset, built from the sequencer and the aligner
module copy_engine (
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
  output logic wr_last_tile,
  output logic rd_valid,
  input  logic rd_ready,
  output logic [15:0] rd_tile,
  output logic rd_half,
  output logic rd_first,
  output logic rd_last,
  input  logic rd_data_valid,
  input  logic [511:0] rd_data
);

  // Four reads in flight cover the cache's read latency. Beat slots are
  // reserved when a read is issued, and four let the next two columns' reads
  // start before this tile's beats leave.
  localparam int READ_SLOTS = 4;
  localparam int BEAT_SLOTS = 4;

  logic desc_push;
  logic [15:0] desc_tile;
  logic desc_half;
  logic desc_builds;
  logic desc_emit;
  logic [2:0] desc_row_low;
  logic [2:0] desc_row_high;
  logic [2:0] desc_col_low;
  logic [2:0] desc_col_high;
  logic desc_last_tile;
  logic [1:0] desc_row_shift;
  logic [2:0] desc_col_shift;
  logic desc_reverse;
  logic busy;

  copy_sequencer #(
    .READ_SLOTS (READ_SLOTS),
    .BEAT_SLOTS (BEAT_SLOTS)
  ) u_sequencer (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .shift_phase    (shift_phase),
    .cmd_valid      (cmd_valid),
    .cmd_ready      (cmd_ready),
    .cmd_data       (cmd_data),
    .cmd_first      (cmd_first),
    .cmd_last       (cmd_last),
    .rd_valid       (rd_valid),
    .rd_ready       (rd_ready),
    .rd_tile        (rd_tile),
    .rd_half        (rd_half),
    .rd_first       (rd_first),
    .rd_last        (rd_last),
    .rd_data_valid  (rd_data_valid),
    .beat_sent      (wr_valid && wr_ready),
    .desc_push      (desc_push),
    .desc_tile      (desc_tile),
    .desc_half      (desc_half),
    .desc_builds    (desc_builds),
    .desc_emit      (desc_emit),
    .desc_row_low   (desc_row_low),
    .desc_row_high  (desc_row_high),
    .desc_col_low   (desc_col_low),
    .desc_col_high  (desc_col_high),
    .desc_last_tile (desc_last_tile),
    .desc_row_shift (desc_row_shift),
    .desc_col_shift (desc_col_shift),
    .desc_reverse   (desc_reverse),
    .busy           (busy)
  );

  copy_aligner #(
    .READ_SLOTS (READ_SLOTS),
    .BEAT_SLOTS (BEAT_SLOTS)
  ) u_aligner (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .shift_phase    (shift_phase),
    .desc_push      (desc_push),
    .desc_tile      (desc_tile),
    .desc_half      (desc_half),
    .desc_builds    (desc_builds),
    .desc_emit      (desc_emit),
    .desc_row_low   (desc_row_low),
    .desc_row_high  (desc_row_high),
    .desc_col_low   (desc_col_low),
    .desc_col_high  (desc_col_high),
    .desc_last_tile (desc_last_tile),
    .desc_row_shift (desc_row_shift),
    .desc_col_shift (desc_col_shift),
    .desc_reverse   (desc_reverse),
    .rd_data_valid  (rd_data_valid),
    .rd_data        (rd_data),
    .wr_valid       (wr_valid),
    .wr_ready       (wr_ready),
    .wr_tile        (wr_tile),
    .wr_half        (wr_half),
    .wr_mask        (wr_mask),
    .wr_data        (wr_data),
    .wr_first       (wr_first),
    .wr_last        (wr_last),
    .wr_whole       (wr_whole),
    .wr_last_tile   (wr_last_tile)
  );

  assign idle = !busy;

endmodule
