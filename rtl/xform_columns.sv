// Plane sequencer and column pass. Each column has its own lane that takes one
// coefficient row per step and runs the 1D inverse over v serially, with the
// intermediate values of the lifting tree kept in four registers. Output rows
// come out four rows behind the input, so the tail of one plane overlaps the
// start of the next and the row pass gets whole rows with no transpose buffer.
module xform_columns #(
  parameter int LANES = 8,
  localparam int READS = (LANES == 16) ? 2 : 1,
  localparam int STEPS = 64 / LANES,
  localparam int STEP_BITS = $clog2(STEPS)
) (
  input  logic clk_core,
  input  logic rst_core_n,
  input  logic scan_en,
  input  logic test_mode,
  input  logic [3:0] shift_phase,
  input  logic [1:0] advance,
  input  logic head_valid,
  input  logic [15:0] head_tile,
  input  logic [2:0] head_complete,
  input  logic [2:0][7:0] head_mask,
  output logic tile_pop,
  input  logic [READS-1:0][7:0][11:0] row_data,
  output logic [1:0] row_pop,
  output logic column_valid,
  output logic [1:0] column_plane,
  output logic [STEP_BITS-1:0] column_index,
  output logic [LANES-1:0][13:0] column_data,
  output logic [15:0] cg_tile,
  output logic busy
);

  localparam int TAIL = STEPS / 2;
  localparam int LANE_GATES = (LANES == 4) ? 2 : 1;
  localparam int WIDTH = (LANES == 4) ? 4 : LANES;

  // One-hot selects of a serial lane for its phase: the low input, the four
  // held updates and the output.
  function automatic logic [12:0] lane_selects(input logic [2:0] phase);
    logic [3:0] low_pick;
    logic [3:0] update;
    logic [4:0] out_pick;
    case (phase)
      3'd1: low_pick = 4'b1000;
      3'd2: low_pick = 4'b0100;
      3'd3: low_pick = 4'b0010;
      default: low_pick = 4'b0001;
    endcase
    update = {phase == 3'd0, phase[1:0] == 2'd0, phase[1], phase[1:0] == 2'd3};
    case (phase)
      3'd4: out_pick = 5'b10000;
      3'd5: out_pick = 5'b01000;
      3'd6: out_pick = 5'b00100;
      3'd7: out_pick = 5'b00010;
      default: out_pick = 5'b00001;
    endcase
    return {low_pick, update, out_pick};
  endfunction

  function automatic logic [13:0] pick_four(input logic [3:0] pick, input logic [3:0][13:0] value);
    logic [13:0] result;
    result = '0;
    for (int k = 0; k < 4; k++) begin
      result = result | ({14{pick[k]}} & value[k]);
    end
    return result;
  endfunction

  logic gclk;
  logic gclk_output;
  logic [LANE_GATES-1:0] gclk_lanes;

  logic [STEP_BITS-1:0] step;
  logic running;
  logic tail;
  logic [1:0] current_plane;
  logic [1:0] tail_plane;
  logic [7:0] current_mask;
  logic [1:0] next_plane;

  logic at_zero;
  logic start;
  logic live;
  logic stepping;
  logic at_end;
  logic tail_end;
  logic [7:0] mask_now;
  logic [LANES-1:0][13:0] lane_out;
  logic [LANE_GATES-1:0] lane_enable;
  logic gclk_input;
  logic [WIDTH-1:0][11:0] row_in;
  logic input_valid;
  logic [STEP_BITS-1:0] input_step;
  logic input_live;
  logic input_tail;
  logic [1:0] input_plane;
  logic [WIDTH-1:0][11:0] input_row;
  logic lane_step;

  clock_gate u_cg_control (
    .clk        (clk_core),
    .enable     (1'b1),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .test_phase (shift_phase[0]),
    .gated_clk  (gclk)
  );

  clock_gate u_cg_output (
    .clk        (clk_core),
    .enable     (advance[1]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .test_phase (shift_phase[1]),
    .gated_clk  (gclk_output)
  );

  clock_gate u_cg_input (
    .clk        (clk_core),
    .enable     (stepping),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .test_phase (shift_phase[2]),
    .gated_clk  (gclk_input)
  );

  for (genvar g = 0; g < LANE_GATES; g++) begin : g_lane_gate
    clock_gate u_cg_lanes (
      .clk        (clk_core),
      .enable     (lane_enable[g]),
      .scan_en    (scan_en),
      .test_mode  (test_mode),
      .test_phase (shift_phase[3 - g]),
      .gated_clk  (gclk_lanes[g])
    );
  end

  // step control
  assign at_zero = step == '0;
  assign start = advance[0] & at_zero & head_valid & head_complete[next_plane];
  assign live = running | start;
  assign stepping = advance[0] & (live | tail);
  assign at_end = step == STEP_BITS'(STEPS - 1);
  assign tail_end = step == STEP_BITS'(TAIL - 1);
  assign mask_now = start ? head_mask[next_plane] : current_mask;
  assign tile_pop = start & next_plane == 2'd2;

  always_ff @(posedge gclk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      step <= '0;
      running <= 1'b0;
      tail <= 1'b0;
      current_plane <= 2'd0;
      tail_plane <= 2'd0;
      current_mask <= '0;
      next_plane <= 2'd0;
    end else if (stepping) begin
      if (at_end || (tail_end && !live)) begin
        step <= '0;
      end else begin
        step <= step + 1'b1;
      end
      running <= live & !at_end;
      tail <= (live & at_end) | (tail & !tail_end);
      if (live & at_end) begin
        tail_plane <= current_plane;
      end
      if (start) begin
        current_plane <= next_plane;
        current_mask <= head_mask[next_plane];
        next_plane <= (next_plane == 2'd2) ? 2'd0 : next_plane + 2'd1;
      end
    end
  end

  always_ff @(posedge gclk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      cg_tile <= 16'd0;
    end else if (tile_pop) begin
      cg_tile <= head_tile;
    end
  end

  // coefficient row into the lanes
  always_ff @(posedge gclk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      input_valid <= 1'b0;
    end else if (advance[0]) begin
      input_valid <= stepping;
    end
  end

  always_ff @(posedge gclk_input) begin
    input_step <= step;
    input_live <= live;
    input_tail <= tail;
    input_plane <= (step < STEP_BITS'(TAIL)) ? tail_plane : current_plane;
    input_row <= row_in;
  end

  assign lane_step = advance[1] & input_valid;

  // lanes
  if (LANES == 8) begin : g_eight
    logic use_row;
    logic [7:0][3:0][13:0] held;

    assign use_row = live & mask_now[step];
    assign row_pop = {1'b0, stepping & use_row};
    assign lane_enable = lane_step;

    for (genvar u = 0; u < 8; u++) begin : g_lane
      logic [3:0] low_pick;
      logic [3:0] update;
      logic [4:0] out_pick;
      logic use_copy;
      logic signed [13:0] coef;
      logic signed [13:0] low;
      logic signed [13:0] first;
      logic signed [13:0] second;

      // Each lane decodes its own copy of the step a cycle ahead, so every
      // select drives a single 14-bit mux. The row is taken as read and
      // zeroed after the register, by the lane's own copy of use_row.
      (* keep *)
      always_ff @(posedge gclk_input) begin
        {low_pick, update, out_pick} <= lane_selects(step);
        use_copy <= use_row;
      end

      assign row_in[u] = row_data[0][u];
      assign coef = use_copy ? {{2{input_row[u][11]}}, input_row[u]} : 14'd0;
      assign low = pick_four(low_pick, held[u]);

      xform_pair u_pair (
        .low    (low),
        .high   (coef),
        .first  (first),
        .second (second)
      );

      always_ff @(posedge gclk_lanes[0]) begin
        held[u][0] <= update[0] ? held[u][2] : held[u][1];
        held[u][1] <= update[1] ? held[u][3] : held[u][2];
        held[u][2] <= update[2] ? held[u][3] : first;
        held[u][3] <= update[3] ? coef : second;
      end

      assign lane_out[u] = pick_four(out_pick[3:0], held[u]) | ({14{out_pick[4]}} & first);
    end
  end else if (LANES == 16) begin : g_sixteen
    logic use_even;
    logic use_odd;
    logic [7:0][3:0][13:0] held;

    assign use_even = live & mask_now[{step, 1'b0}];
    assign use_odd = live & mask_now[{step, 1'b1}];
    assign row_pop = stepping ? {1'b0, use_even} + {1'b0, use_odd} : 2'd0;
    assign lane_enable = lane_step;

    for (genvar u = 0; u < 8; u++) begin : g_lane
      logic signed [13:0] even_coef;
      logic signed [13:0] odd_coef;
      logic signed [13:0] low_a;
      logic signed [13:0] high_a;
      logic signed [13:0] low_b;
      logic signed [13:0] first_a;
      logic signed [13:0] second_a;
      logic signed [13:0] first_b;
      logic signed [13:0] second_b;
      logic [11:0] odd_level;
      logic [1:0] phase;
      logic [1:0] out_phase;

      // lane copies of the step
      (* keep *)
      always_ff @(posedge gclk_input) begin
        phase <= step;
        out_phase <= step;
      end

      assign odd_level = use_even ? row_data[READS-1][u] : row_data[0][u];
      assign row_in[u] = use_even ? row_data[0][u] : 12'd0;
      assign row_in[8+u] = use_odd ? odd_level : 12'd0;
      assign even_coef = {{2{input_row[u][11]}}, input_row[u]};
      assign odd_coef = {{2{input_row[8+u][11]}}, input_row[8+u]};

      always_comb begin
        case (phase)
          2'd0: low_a = even_coef;
          2'd1: low_a = held[u][2];
          default: low_a = held[u][0];
        endcase
      end

      assign high_a = (phase == 2'd0) ? odd_coef : even_coef;
      assign low_b = (phase == 2'd1) ? held[u][3] : held[u][1];

      xform_pair u_pair_a (
        .low    (low_a),
        .high   (high_a),
        .first  (first_a),
        .second (second_a)
      );

      xform_pair u_pair_b (
        .low    (low_b),
        .high   (odd_coef),
        .first  (first_b),
        .second (second_b)
      );

      always_ff @(posedge gclk_lanes[0]) begin
        held[u][0] <= phase[0] ? first_a : held[u][2];
        held[u][1] <= phase[0] ? second_a : held[u][3];
        held[u][2] <= (phase == 2'd0) ? first_a : first_b;
        held[u][3] <= (phase == 2'd0) ? second_a : second_b;
      end

      always_comb begin
        case (out_phase)
          2'd2: begin
            lane_out[u] = first_a;
            lane_out[8+u] = second_a;
          end
          2'd3: begin
            lane_out[u] = held[u][2];
            lane_out[8+u] = held[u][3];
          end
          default: begin
            lane_out[u] = held[u][0];
            lane_out[8+u] = held[u][1];
          end
        endcase
      end
    end
  end else begin : g_four
    logic use_row;
    logic pop_due;
    logic [7:0][3:0][13:0] held;

    // A plane starts only at step 0, so the start decision picks between the
    // first mask bit of the head and the running mask, and a pop (odd steps
    // only) needs none of it. This keeps the row queue's read pointer copies
    // off the start logic.
    assign use_row = start ? head_mask[next_plane][0] : running & current_mask[step[3:1]];
    assign pop_due = step[0] & running & current_mask[step[3:1]];
    assign row_pop = {1'b0, advance[0] & pop_due};
    assign lane_enable = {lane_step & input_step[0], lane_step & !input_step[0]};

    // Each pair unit serves columns j and j + 4 on alternate steps.
    for (genvar j = 0; j < 4; j++) begin : g_unit
      logic [3:0] low_pick;
      logic [3:0] update;
      logic [4:0] out_pick;
      logic [1:0] held_half;
      logic [3:0][13:0] column;
      logic signed [13:0] coef;
      logic signed [13:0] low;
      logic signed [13:0] first;
      logic signed [13:0] second;
      logic [3:0][13:0] updated;
      logic use_copy;

      // Each unit decodes its own copy of the step a cycle ahead. The column
      // select has two copies because it steers all 56 held bits of the unit.
      // The row is zeroed after the register, as in the eight-lane case.
      (* keep *)
      always_ff @(posedge gclk_input) begin
        {low_pick, update, out_pick} <= lane_selects(step[3:1]);
        held_half <= {2{step[0]}};
        use_copy <= use_row;
      end

      for (genvar b = 0; b < 4; b++) begin : g_column
        assign column[b] = held_half[b / 2] ? held[4+j][b] : held[j][b];
      end

      assign row_in[j] = step[0] ? row_data[0][4+j] : row_data[0][j];
      assign coef = use_copy ? {{2{input_row[j][11]}}, input_row[j]} : 14'd0;

      assign low = pick_four(low_pick, column);

      xform_pair u_pair (
        .low    (low),
        .high   (coef),
        .first  (first),
        .second (second)
      );

      assign updated[0] = update[0] ? column[2] : column[1];
      assign updated[1] = update[1] ? column[3] : column[2];
      assign updated[2] = update[2] ? column[3] : first;
      assign updated[3] = update[3] ? coef : second;

      always_ff @(posedge gclk_lanes[0]) begin
        held[j] <= updated;
      end

      always_ff @(posedge gclk_lanes[1]) begin
        held[4+j] <= updated;
      end

      assign lane_out[j] = pick_four(out_pick[3:0], column) | ({14{out_pick[4]}} & first);
    end
  end

  // output row register
  always_ff @(posedge gclk_output or negedge rst_core_n) begin
    if (!rst_core_n) begin
      column_valid <= 1'b0;
    end else begin
      column_valid <= lane_step & ((input_step < STEP_BITS'(TAIL)) ? input_tail : input_live);
    end
  end

  always_ff @(posedge gclk_output) begin
    column_plane <= input_plane;
    column_index <= input_step + STEP_BITS'(TAIL);
    column_data <= lane_out;
  end

  assign busy = running | tail | input_valid;

endmodule
