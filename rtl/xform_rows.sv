// Row assembly, coefficient row queue and tile queue. Pairs of one plane are
// gathered into an 8-coefficient row, and a row is queued when a pair leaves
// it, so only rows that hold a coefficient take queue space. A plane's row mask
// and completion are recorded in its tile's queue entry, which the transform
// reads when it starts the plane.
module xform_rows #(
  parameter int PAIRS = 1,
  parameter int READS = 1,
  parameter int DEPTH = 12,
  parameter int SLOT_BITS = 1
) (
  input  logic clk_core,
  input  logic rst_core_n,
  input  logic scan_en,
  input  logic test_mode,
  input  logic [3:0] shift_phase,
  input  logic [PAIRS-1:0] token_valid,
  input  logic [PAIRS-1:0] token_coef,
  input  logic [PAIRS-1:0][5:0] token_index,
  input  logic [PAIRS-1:0][11:0] token_level,
  input  logic [PAIRS-1:0] token_last,
  input  logic [1:0] token_plane,
  input  logic [SLOT_BITS-1:0] token_slot,
  input  logic tile_push,
  input  logic [15:0] tile_id,
  input  logic [2:0] tile_empty,
  output logic tile_room,
  output logic [4:0] rows_free,
  output logic head_valid,
  output logic [15:0] head_tile,
  output logic [2:0] head_complete,
  output logic [2:0][7:0] head_mask,
  input  logic tile_pop,
  output logic [READS-1:0][7:0][11:0] row_data,
  input  logic [1:0] row_pop,
  output logic busy
);

  localparam int TILES = 2 ** SLOT_BITS;
  localparam int POINTER_BITS = $clog2(DEPTH);

  logic gclk;
  logic [7:0] gclk_lane;
  logic [DEPTH-1:0] gclk_entry;
  logic [TILES-1:0] gclk_tile;

  // assembler
  logic assembler_active;
  logic assembler_pending;
  logic [2:0] assembler_row;
  logic [7:0] assembler_valid;
  logic [7:0][11:0] assembler_data;
  logic [7:0] assembler_mask;
  logic [1:0] assembler_plane;
  logic [SLOT_BITS-1:0] assembler_slot;

  // row queue
  logic [DEPTH-1:0][7:0][11:0] entry_data;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [4:0] row_count;

  // tile queue
  logic [TILES-1:0][15:0] queue_tile;
  logic [TILES-1:0][2:0] queue_complete;
  logic [TILES-1:0][2:0][7:0] queue_mask;
  logic [TILES-1:0][2:0] complete_next;
  logic [TILES-1:0][2:0][7:0] mask_next;
  logic [SLOT_BITS:0] queue_write_next;
  logic [SLOT_BITS:0] queue_read_next;
  logic [4:0] row_count_next;
  logic [SLOT_BITS:0] queue_write;
  logic [SLOT_BITS:0] queue_read;

  logic next_active;
  logic next_pending;
  logic [2:0] next_row;
  logic [7:0] next_valid;
  logic [7:0][11:0] next_data;
  logic [7:0] next_mask;
  logic [7:0] lane_write;
  logic [1:0] push_count;
  logic [1:0][7:0][11:0] push_data;
  logic complete;
  logic [7:0] complete_mask;
  logic [1:0][7:0][11:0] bank_data;
  logic [5:0] index;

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

  for (genvar u = 0; u < 8; u++) begin : g_lane_gate
    clock_gate u_cg_lane (
      .clk        (clk_core),
      .enable     (lane_write[u]),
      .scan_en    (scan_en),
      .test_mode  (test_mode),
      .test_phase (shift_phase[(u + 1) % 4]),
      .gated_clk  (gclk_lane[u])
    );
  end

  // assembler step
  always_comb begin
    next_active = assembler_active;
    next_pending = 1'b0;
    next_row = assembler_row;
    next_valid = assembler_valid;
    next_data = assembler_data;
    next_mask = assembler_mask;
    lane_write = '0;
    push_count = 2'd0;
    push_data = '0;
    complete = 1'b0;
    complete_mask = assembler_mask;

    if (assembler_pending) begin
      if (assembler_active) begin
        for (int u = 0; u < 8; u++) begin
          push_data[0][u] = assembler_valid[u] ? assembler_data[u] : 12'd0;
        end
        push_count = 2'd1;
        complete_mask = assembler_mask | (8'd1 << assembler_row);
      end
      complete = 1'b1;
      next_active = 1'b0;
      next_valid = '0;
      next_mask = '0;
    end

    for (int k = 0; k < PAIRS; k++) begin
      index = token_index[k];
      if (token_valid[k]) begin
        if (token_coef[k]) begin
          if (!next_active || index[5:3] != next_row) begin
            if (next_active) begin
              for (int u = 0; u < 8; u++) begin
                if (push_count == 2'd0) begin
                  push_data[0][u] = next_valid[u] ? next_data[u] : 12'd0;
                end else begin
                  push_data[1][u] = next_valid[u] ? next_data[u] : 12'd0;
                end
              end
              push_count = push_count + 2'd1;
              next_mask = next_mask | (8'd1 << next_row);
            end
            next_active = 1'b1;
            next_row = index[5:3];
            next_valid = '0;
          end
          next_valid[index[2:0]] = 1'b1;
          next_data[index[2:0]] = token_level[k];
          lane_write[index[2:0]] = 1'b1;
        end
        if (token_last[k]) begin
          next_pending = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge gclk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      assembler_active <= 1'b0;
      assembler_pending <= 1'b0;
      assembler_row <= 3'd0;
      assembler_valid <= '0;
      assembler_mask <= '0;
      assembler_plane <= 2'd0;
      assembler_slot <= '0;
    end else begin
      assembler_active <= next_active;
      assembler_pending <= next_pending;
      assembler_row <= next_row;
      assembler_valid <= next_valid;
      assembler_mask <= next_mask;
      if (token_valid[0]) begin
        assembler_plane <= token_plane;
        assembler_slot <= token_slot;
      end
    end
  end

  for (genvar u = 0; u < 8; u++) begin : g_lane
    logic [11:0] level;

    always_ff @(posedge gclk_lane[u]) begin
      level <= next_data[u];
    end

    assign assembler_data[u] = level;
  end

  // Two pushes in a cycle go to neighbouring entries, so the data is swapped
  // once by write parity instead of muxing every entry.
  if (PAIRS == 2) begin : g_banks
    assign bank_data[0] = write_pointer[0] ? push_data[1] : push_data[0];
    assign bank_data[1] = write_pointer[0] ? push_data[0] : push_data[1];
  end else begin : g_bank
    assign bank_data[0] = push_data[0];
    assign bank_data[1] = push_data[0];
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

    logic [7:0][11:0] row;

    always_ff @(posedge gclk_entry[i]) begin
      row <= bank_data[i % 2];
    end

    assign entry_data[i] = row;
  end

  logic [POINTER_BITS-1:0] read_next;

  assign read_next = wrap({1'b0, read_pointer} + (POINTER_BITS + 1)'(row_pop));

  // With one read a cycle, every lane has its own one-hot copy of the read
  // pointer, so no select drives more than twelve AND gates. The copies
  // rotate with the pop instead of decoding read_next, which keeps the
  // pointer adder off the pop path.
  if (READS == 1) begin : g_read_one
    for (genvar u = 0; u < 8; u++) begin : g_lane
      logic [DEPTH-1:0] pick;

      (* keep *)
      always_ff @(posedge gclk or negedge rst_core_n) begin
        if (!rst_core_n) begin
          pick <= DEPTH'(1);
        end else begin
          case (row_pop)
            2'd0: pick <= pick;
            2'd1: pick <= {pick[DEPTH-2:0], pick[DEPTH-1]};
            default: pick <= {pick[DEPTH-3:0], pick[DEPTH-1:DEPTH-2]};
          endcase
        end
      end

      always_comb begin
        row_data[0][u] = 12'd0;
        for (int i = 0; i < DEPTH; i++) begin
          row_data[0][u] = row_data[0][u] | ({12{pick[i]}} & entry_data[i][u]);
        end
      end
    end
  end else begin : g_read_two
    for (genvar r = 0; r < READS; r++) begin : g_read
      logic [POINTER_BITS-1:0] read_index;

      // The index has its own net because Verilator 5.046 with --coverage-line
      // reads a stale copy of an inline wrap() index in this wide select.
      assign read_index = wrap({1'b0, read_pointer} + (POINTER_BITS + 1)'(r));
      assign row_data[r] = entry_data[read_index];
    end
  end

  always_ff @(posedge gclk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      row_count <= 5'd0;
    end else begin
      write_pointer <= wrap({1'b0, write_pointer} + (POINTER_BITS + 1)'(push_count));
      read_pointer <= read_next;
      row_count <= row_count_next;
    end
  end

  assign row_count_next = row_count + 5'(push_count) - 5'(row_pop);

  // rows_free and the head fields leave from registers, loaded with the values
  // that the queue state will have after this cycle
  always_ff @(posedge gclk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      rows_free <= 5'(DEPTH);
    end else begin
      rows_free <= 5'(DEPTH) - row_count_next - 5'(next_active);
    end
  end

  // tile queue
  // The push is the end of the entropy stage's decode permission and arrives
  // too late for a clock gate, so the tile number is held with a data enable.
  for (genvar t = 0; t < TILES; t++) begin : g_tile
    clock_gate u_cg_tile (
      .clk        (clk_core),
      .enable     (1'b1),
      .scan_en    (scan_en),
      .test_mode  (test_mode),
      .test_phase (shift_phase[(t + 2) % 4]),
      .gated_clk  (gclk_tile[t])
    );

    logic [15:0] tile;

    always_ff @(posedge gclk_tile[t]) begin
      if (tile_push && queue_write[SLOT_BITS-1:0] == SLOT_BITS'(t)) begin
        tile <= tile_id;
      end
    end

    assign queue_tile[t] = tile;

    for (genvar p = 0; p < 3; p++) begin : g_plane
      logic done;
      logic [7:0] rows;

      always_comb begin
        complete_next[t][p] = done;
        mask_next[t][p] = rows;
        if (tile_push && queue_write[SLOT_BITS-1:0] == SLOT_BITS'(t)) begin
          complete_next[t][p] = tile_empty[p];
          mask_next[t][p] = '0;
        end else if (complete && assembler_slot == SLOT_BITS'(t) && assembler_plane == 2'(p)) begin
          complete_next[t][p] = 1'b1;
          mask_next[t][p] = complete_mask;
        end
      end

      always_ff @(posedge gclk or negedge rst_core_n) begin
        if (!rst_core_n) begin
          done <= 1'b0;
          rows <= '0;
        end else begin
          done <= complete_next[t][p];
          rows <= mask_next[t][p];
        end
      end

      assign queue_complete[t][p] = done;
      assign queue_mask[t][p] = rows;
    end
  end

  always_ff @(posedge gclk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      queue_write <= '0;
      queue_read <= '0;
    end else begin
      queue_write <= queue_write_next;
      queue_read <= queue_read_next;
    end
  end

  assign queue_write_next = queue_write + (SLOT_BITS + 1)'(tile_push);
  assign queue_read_next = queue_read + (SLOT_BITS + 1)'(tile_pop);
  assign tile_room = queue_write - queue_read != (SLOT_BITS + 1)'(TILES);

  // head of the tile queue
  always_ff @(posedge gclk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      head_valid <= 1'b0;
      head_complete <= '0;
      head_mask <= '0;
    end else begin
      head_valid <= queue_write_next != queue_read_next;
      head_complete <= complete_next[queue_read_next[SLOT_BITS-1:0]];
      head_mask <= mask_next[queue_read_next[SLOT_BITS-1:0]];
    end
  end

  assign head_tile = queue_tile[queue_read[SLOT_BITS-1:0]];

  assign busy = assembler_active | assembler_pending | row_count != 5'd0 | head_valid;

endmodule
