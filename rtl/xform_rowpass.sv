// Row pass of the inverse transform, two register stages. With four lanes a
// row arrives in two halves: the first half forms the low band, the second
// half gives the left half of the output and the right half follows a cycle
// later from held values.
module xform_rowpass #(
  parameter int LANES = 8,
  localparam int STEP_BITS = $clog2(64 / LANES)
) (
  input  logic clk_core,
  input  logic rst_core_n,
  input  logic scan_en,
  input  logic test_mode,
  input  logic [3:0] shift_phase,
  input  logic advance,
  input  logic column_valid,
  input  logic [1:0] column_plane,
  input  logic [STEP_BITS-1:0] column_index,
  input  logic [LANES-1:0][13:0] column_data,
  output logic row_valid,
  output logic [1:0] row_plane,
  output logic [STEP_BITS-1:0] row_index,
  output logic [LANES-1:0][13:0] row_data,
  output logic busy
);

  logic gclk;
  logic gclk_low;
  logic gclk_out;

  logic low_valid;
  logic [1:0] low_plane;
  logic [STEP_BITS-1:0] low_index;
  logic low_enable;
  logic out_enable;

  clock_gate u_cg_control (
    .clk        (clk_core),
    .enable     (advance),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .test_phase (shift_phase[0]),
    .gated_clk  (gclk)
  );

  clock_gate u_cg_low (
    .clk        (clk_core),
    .enable     (low_enable),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .test_phase (shift_phase[1]),
    .gated_clk  (gclk_low)
  );

  clock_gate u_cg_out (
    .clk        (clk_core),
    .enable     (out_enable),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .test_phase (shift_phase[2]),
    .gated_clk  (gclk_out)
  );

  if (LANES == 4) begin : g_half
    logic [3:0][13:0] low_band;
    logic [1:0][13:0] right_high;
    logic right_pending;
    logic signed [13:0] l2a;
    logic signed [13:0] l2b;
    logic [3:0][13:0] level_one;
    logic [1:0][13:0] pair_low;
    logic [1:0][13:0] pair_high;
    logic [3:0][13:0] result;

    assign low_enable = advance & column_valid;
    assign out_enable = advance & (column_valid & column_index[0] | right_pending);

    xform_pair u_pair_top (
      .low    (column_data[0]),
      .high   (column_data[1]),
      .first  (l2a),
      .second (l2b)
    );

    xform_pair u_pair_left (
      .low    (l2a),
      .high   (column_data[2]),
      .first  (level_one[0]),
      .second (level_one[1])
    );

    xform_pair u_pair_right (
      .low    (l2b),
      .high   (column_data[3]),
      .first  (level_one[2]),
      .second (level_one[3])
    );

    // low band from the first half, right-half highs from the second
    always_ff @(posedge gclk_low) begin
      if (!column_index[0]) begin
        low_band <= level_one;
      end else begin
        right_high <= column_data[3:2];
        low_plane <= column_plane;
        low_index <= column_index;
      end
    end

    assign pair_low = right_pending ? low_band[3:2] : low_band[1:0];
    assign pair_high = right_pending ? right_high : column_data[1:0];

    for (genvar k = 0; k < 2; k++) begin : g_output_pair
      xform_pair u_pair (
        .low    (pair_low[k]),
        .high   (pair_high[k]),
        .first  (result[2*k]),
        .second (result[2*k+1])
      );
    end

    always_ff @(posedge gclk or negedge rst_core_n) begin
      if (!rst_core_n) begin
        right_pending <= 1'b0;
        row_valid <= 1'b0;
      end else begin
        right_pending <= column_valid & column_index[0];
        row_valid <= column_valid & column_index[0] | right_pending;
      end
    end

    always_ff @(posedge gclk_out) begin
      row_data <= result;
      if (right_pending) begin
        row_plane <= low_plane;
        row_index <= low_index;
      end else begin
        row_plane <= column_plane;
        row_index <= column_index - 1'b1;
      end
    end

    assign low_valid = right_pending;
  end else begin : g_full
    localparam int ROWS = LANES / 8;

    logic [ROWS-1:0][7:0][13:0] stage;

    assign low_enable = advance & column_valid;
    assign out_enable = advance & low_valid;

    for (genvar r = 0; r < ROWS; r++) begin : g_row
      logic signed [13:0] l2a;
      logic signed [13:0] l2b;
      logic [3:0][13:0] level_one;
      logic [7:0][13:0] result;

      xform_pair u_pair_top (
        .low    (column_data[8*r]),
        .high   (column_data[8*r+1]),
        .first  (l2a),
        .second (l2b)
      );

      xform_pair u_pair_left (
        .low    (l2a),
        .high   (column_data[8*r+2]),
        .first  (level_one[0]),
        .second (level_one[1])
      );

      xform_pair u_pair_right (
        .low    (l2b),
        .high   (column_data[8*r+3]),
        .first  (level_one[2]),
        .second (level_one[3])
      );

      always_ff @(posedge gclk_low) begin
        stage[r][3:0] <= level_one;
        stage[r][7:4] <= column_data[8*r+7 -: 4];
      end

      for (genvar k = 0; k < 4; k++) begin : g_output_pair
        xform_pair u_pair (
          .low    (stage[r][k]),
          .high   (stage[r][4+k]),
          .first  (result[2*k]),
          .second (result[2*k+1])
        );
      end

      always_ff @(posedge gclk_out) begin
        row_data[8*r+7 -: 8] <= result;
      end
    end

    always_ff @(posedge gclk or negedge rst_core_n) begin
      if (!rst_core_n) begin
        low_valid <= 1'b0;
        row_valid <= 1'b0;
      end else begin
        low_valid <= column_valid;
        row_valid <= low_valid;
      end
    end

    always_ff @(posedge gclk_low) begin
      low_plane <= column_plane;
      low_index <= column_index;
    end

    always_ff @(posedge gclk_out) begin
      row_plane <= low_plane;
      row_index <= low_index;
    end
  end

  assign busy = column_valid | low_valid | row_valid;

endmodule
