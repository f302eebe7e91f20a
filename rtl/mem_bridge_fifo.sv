// Flop FIFO between two clocks, Gray pointers through three flops each way
module mem_bridge_fifo #(
  parameter int WIDTH = 64,
  parameter int ADDR_BITS = 3
) (
  input  logic scan_en,
  input  logic test_mode,
  input  logic [3:0] shift_phase,

  input  logic write_clk,
  input  logic write_rst_n,
  input  logic write_clear,
  input  logic write_push,
  input  logic [WIDTH-1:0] write_data,
  output logic write_full,
  output logic [ADDR_BITS:0] write_level,
  output logic write_far_zero,

  input  logic read_clk,
  input  logic read_rst_n,
  input  logic read_clear,
  input  logic read_pop,
  output logic read_empty,
  output logic [WIDTH-1:0] read_data,
  output logic [ADDR_BITS:0] read_level,
  output logic read_far_zero
);

  localparam int DEPTH = 1 << ADDR_BITS;
  localparam int POINTER_BITS = ADDR_BITS + 1;
  localparam int LANE_BITS = 16;
  localparam int LANES = (WIDTH + LANE_BITS - 1) / LANE_BITS;

  function automatic logic [POINTER_BITS-1:0] to_gray(input logic [POINTER_BITS-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [POINTER_BITS-1:0] from_gray(input logic [POINTER_BITS-1:0] gray);
    logic [POINTER_BITS-1:0] value;
    value[POINTER_BITS-1] = gray[POINTER_BITS-1];
    for (int bit_index = POINTER_BITS - 2; bit_index >= 0; bit_index--) begin
      value[bit_index] = value[bit_index + 1] ^ gray[bit_index];
    end
    return value;
  endfunction

  logic write_gclk;
  logic read_gclk;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] write_gray;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] read_gray;
  logic [POINTER_BITS-1:0] write_gray_sync;
  logic [POINTER_BITS-1:0] read_gray_sync;
  logic [POINTER_BITS-1:0] write_pointer_seen;
  logic [POINTER_BITS-1:0] read_pointer_seen;
  logic [POINTER_BITS-1:0] write_next;
  logic [POINTER_BITS-1:0] read_next;
  logic [DEPTH-1:0][WIDTH-1:0] storage;
  logic [LANES-1:0][ADDR_BITS-1:0] read_select;

  clock_gate u_cg_write (
    .clk        (write_clk),
    .enable     (1'b1),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .test_phase (shift_phase[0]),
    .gated_clk  (write_gclk)
  );

  clock_gate u_cg_read (
    .clk        (read_clk),
    .enable     (1'b1),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .test_phase (shift_phase[1]),
    .gated_clk  (read_gclk)
  );

  // storage, one gated bank per entry
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic entry_clk;
    logic [WIDTH-1:0] entry_data;

    clock_gate u_cg_entry (
      .clk        (write_clk),
      .enable     (write_push && write_pointer[ADDR_BITS-1:0] == entry),
      .scan_en    (scan_en),
      .test_mode  (test_mode),
      .test_phase (shift_phase[(entry + 2) % 4]),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= write_data;
    end

    assign storage[entry] = entry_data;
  end

  // write side
  assign write_next = write_pointer + 1'b1;

  always_ff @(posedge write_gclk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (write_clear) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (write_push) begin
      write_pointer <= write_next;
      write_gray <= to_gray(write_next);
    end
  end

  // read side
  assign read_next = read_pointer + 1'b1;

  always_ff @(posedge read_gclk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else if (read_clear) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else if (read_pop) begin
      read_pointer <= read_next;
      read_gray <= to_gray(read_next);
    end
  end

  // The third flop, which holds the decoded pointer, makes a far pointer
  // arrive no earlier than the far side's reset handshake bit, so a pointer
  // reset is never trusted on its way.
  for (genvar bit_index = 0; bit_index < POINTER_BITS; bit_index++) begin : g_sync
    sync_2ff u_write_to_read (
      .clk        (read_clk),
      .rst_n      (read_rst_n),
      .scan_en    (scan_en),
      .test_mode  (test_mode),
      .test_phase (shift_phase[(bit_index + 2) % 4]),
      .async_in   (write_gray[bit_index]),
      .sync_out   (write_gray_sync[bit_index])
    );

    sync_2ff u_read_to_write (
      .clk        (write_clk),
      .rst_n      (write_rst_n),
      .scan_en    (scan_en),
      .test_mode  (test_mode),
      .test_phase (shift_phase[(bit_index + 3) % 4]),
      .async_in   (read_gray[bit_index]),
      .sync_out   (read_gray_sync[bit_index])
    );
  end

  always_ff @(posedge read_gclk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      write_pointer_seen <= '0;
    end else begin
      write_pointer_seen <= from_gray(write_gray_sync);
    end
  end

  always_ff @(posedge write_gclk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      read_pointer_seen <= '0;
    end else begin
      read_pointer_seen <= from_gray(read_gray_sync);
    end
  end

  assign write_level = write_pointer - read_pointer_seen;
  assign write_full = write_level[ADDR_BITS];
  assign write_far_zero = read_pointer_seen == '0;

  assign read_level = write_pointer_seen - read_pointer;
  assign read_empty = write_pointer_seen == read_pointer;
  assign read_far_zero = write_pointer_seen == '0;

  // read mux, one select register per 16-bit lane
  // The copies keep the storage mux off the read pointer, which also feeds
  // the empty flag. The keep stops synthesis from merging them again.
  (* keep *)
  always_ff @(posedge read_gclk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_select <= '0;
    end else if (read_clear) begin
      read_select <= '0;
    end else if (read_pop) begin
      read_select <= {LANES{read_next[ADDR_BITS-1:0]}};
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_read_lane
    localparam int LOW = lane * LANE_BITS;
    localparam int LANE_WIDTH = (WIDTH - LOW < LANE_BITS) ? WIDTH - LOW : LANE_BITS;

    assign read_data[LOW +: LANE_WIDTH] = storage[read_select[lane]][LOW +: LANE_WIDTH];
  end

endmodule
