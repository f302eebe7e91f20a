// Clock crossing between the tile cache and the SDRAM controller. Requests
// and write-back beats go from clk_core to clk_mem and refill beats come back,
// each through its own flop FIFO. The memory side splits beats into SDRAM
// words and packs returning words into beats, and hands out refill room word
// by word so that every READ it allows has a place to land. A reset of either
// domain holds both sides until the controller has finished any open bridge
// transfer and both sides have seen each other restart. bridge_drained tells
// the parser when a core reset would no longer cut a write-back.
module mem_bridge (
  input  logic clk_core,
  input  logic rst_core_n,
  input  logic clk_mem,
  input  logic rst_mem_n,
  input  logic scan_en,
  input  logic test_mode,
  input  logic [3:0] shift_phase,

  input  logic mreq_valid,
  output logic mreq_ready,
  input  logic mreq_write,
  input  logic [15:0] mreq_tile,
  input  logic mwdata_valid,
  output logic mwdata_ready,
  input  logic [63:0] mwdata,
  output logic mrdata_valid,
  input  logic mrdata_ready,
  output logic [63:0] mrdata,
  output logic bridge_reset,
  output logic bridge_drained,

  output logic bridge_req_valid,
  input  logic bridge_req_ready,
  output logic bridge_req_write,
  output logic [15:0] bridge_req_tile,
  output logic bridge_wdata_start,
  output logic bridge_wdata_valid,
  input  logic bridge_wdata_ready,
  output logic [15:0] bridge_wdata,
  output logic bridge_rdata_start,
  output logic bridge_rdata_room,
  input  logic bridge_rdata_reserve,
  input  logic bridge_rdata_valid,
  input  logic [15:0] bridge_rdata,
  output logic bridge_flush,
  input  logic bridge_idle
);

  // refill room in words: eight beats of four
  localparam int REFILL_WORDS = 32;

  logic mem_gclk;
  logic core_gclk;
  logic refill_gclk;
  logic core_live;
  logic core_clear;
  logic mem_live;
  logic mem_clear;
  logic core_pointers_zero;

  logic request_full;
  logic request_empty;
  logic request_read_zero;
  logic [1:0] request_write_level;
  logic [16:0] request_head;

  logic wdata_full;
  logic wdata_empty;
  logic wdata_read_zero;
  logic [3:0] wdata_write_level;
  logic [3:0] wdata_read_level;
  logic [63:0] wdata_head;
  logic [1:0] wdata_word;
  logic wdata_pop;

  logic refill_empty;
  logic refill_write_zero;
  logic refill_pop;
  logic [63:0] refill_head;
  logic refill_held;
  logic [3:0] refill_write_level;
  logic refill_push;
  logic [1:0] pack_count;
  logic [47:0] pack_words;
  logic [5:0] pending_words;
  logic [6:0] allocated_words;
  logic room_left;
  logic start_room_left;

  clock_gate u_cg_mem (
    .clk        (clk_mem),
    .enable     (1'b1),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .test_phase (shift_phase[0]),
    .gated_clk  (mem_gclk)
  );

  clock_gate u_cg_core (
    .clk        (clk_core),
    .enable     (1'b1),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .test_phase (shift_phase[1]),
    .gated_clk  (core_gclk)
  );

  clock_gate u_cg_refill (
    .clk        (clk_core),
    .enable     (refill_pop),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .test_phase (shift_phase[2]),
    .gated_clk  (refill_gclk)
  );

  // reset handshake, core side asks and memory side answers
  mem_bridge_reset u_link (
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .shift_phase (shift_phase),
    .clk_a       (clk_core),
    .rst_a_n     (rst_core_n),
    .a_restart   (1'b0),
    .a_live      (core_live),
    .a_clear     (core_clear),
    .clk_b       (clk_mem),
    .rst_b_n     (rst_mem_n),
    .b_release   (bridge_idle),
    .b_far_zero  (core_pointers_zero),
    .b_live      (mem_live),
    .b_clear     (mem_clear)
  );

  assign core_pointers_zero = request_read_zero && wdata_read_zero && refill_write_zero;
  assign bridge_reset = !core_live;
  assign bridge_flush = !mem_live;

  // Requests queue two deep at most, so that a write-back never waits behind
  // more than two other transfers and its words reach the SDRAM within 10 us
  // even with 720p scanout running.
  mem_bridge_fifo #(
    .WIDTH     (17),
    .ADDR_BITS (1)
  ) u_request_fifo (
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .shift_phase    (shift_phase),
    .write_clk      (clk_core),
    .write_rst_n    (rst_core_n),
    .write_clear    (core_clear),
    .write_push     (mreq_valid && mreq_ready),
    .write_data     ({mreq_write, mreq_tile}),
    .write_full     (request_full),
    .write_level    (request_write_level),
    .write_far_zero (),
    .read_clk       (clk_mem),
    .read_rst_n     (rst_mem_n),
    .read_clear     (mem_clear),
    .read_pop       (bridge_req_valid && bridge_req_ready),
    .read_empty     (request_empty),
    .read_data      (request_head),
    .read_level     (),
    .read_far_zero  (request_read_zero)
  );

  assign mreq_ready = core_live && !request_full;
  assign bridge_req_valid = mem_live && !request_empty;
  assign {bridge_req_write, bridge_req_tile} = request_head;

  // write-back beats, one SDRAM word at a time
  mem_bridge_fifo #(
    .WIDTH     (64),
    .ADDR_BITS (3)
  ) u_wdata_fifo (
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .shift_phase    (shift_phase),
    .write_clk      (clk_core),
    .write_rst_n    (rst_core_n),
    .write_clear    (core_clear),
    .write_push     (mwdata_valid && mwdata_ready),
    .write_data     (mwdata),
    .write_full     (wdata_full),
    .write_level    (wdata_write_level),
    .write_far_zero (),
    .read_clk       (clk_mem),
    .read_rst_n     (rst_mem_n),
    .read_clear     (mem_clear),
    .read_pop       (wdata_pop),
    .read_empty     (wdata_empty),
    .read_data      (wdata_head),
    .read_level     (wdata_read_level),
    .read_far_zero  (wdata_read_zero)
  );

  assign mwdata_ready = core_live && !wdata_full;
  assign bridge_wdata_valid = mem_live && !wdata_empty;
  assign bridge_wdata_start = mem_live && wdata_read_level >= 4'd4;
  assign bridge_wdata = wdata_head[16 * wdata_word +: 16];
  assign wdata_pop = bridge_wdata_ready && wdata_word == 2'd3;

  // The core side sees both FIFOs empty only after the controller has popped
  // every request and beat. A beat is popped with the WRITE of its last word,
  // so every word of every write-back has by then been issued unmasked, and a
  // later bridge_flush can only end reads.
  assign bridge_drained = (request_write_level == '0) && (wdata_write_level == '0);

  // refill beats
  mem_bridge_fifo #(
    .WIDTH     (64),
    .ADDR_BITS (3)
  ) u_refill_fifo (
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .shift_phase    (shift_phase),
    .write_clk      (clk_mem),
    .write_rst_n    (rst_mem_n),
    .write_clear    (mem_clear),
    .write_push     (refill_push),
    .write_data     ({bridge_rdata, pack_words}),
    .write_full     (),
    .write_level    (refill_write_level),
    .write_far_zero (refill_write_zero),
    .read_clk       (clk_core),
    .read_rst_n     (rst_core_n),
    .read_clear     (core_clear),
    .read_pop       (refill_pop),
    .read_empty     (refill_empty),
    .read_data      (refill_head),
    .read_level     (),
    .read_far_zero  ()
  );

  // Refill beats leave from a register, so the cache sees no FIFO read mux.
  assign refill_pop = core_live && !refill_empty && (!refill_held || mrdata_ready);
  assign mrdata_valid = core_live && refill_held;

  always_ff @(posedge core_gclk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      refill_held <= 1'b0;
    end else if (!core_live) begin
      refill_held <= 1'b0;
    end else if (refill_pop) begin
      refill_held <= 1'b1;
    end else if (mrdata_ready) begin
      refill_held <= 1'b0;
    end
  end

  always_ff @(posedge refill_gclk) begin
    mrdata <= refill_head;
  end

  // word packing and refill room
  // Room counts beats in the FIFO, words in the packer and READs in flight.
  // Both room flags are registered with one word of margin, which covers the
  // single READ that can be reserved in the cycle they are loaded.
  assign refill_push = mem_live && bridge_rdata_valid && pack_count == 2'd3;
  assign allocated_words = pending_words + {refill_write_level, 2'b00};
  assign bridge_rdata_room = mem_live && room_left;
  assign bridge_rdata_start = mem_live && start_room_left;

  always_ff @(posedge mem_gclk or negedge rst_mem_n) begin
    if (!rst_mem_n) begin
      wdata_word <= '0;
      pack_count <= '0;
      pending_words <= '0;
      room_left <= 1'b0;
      start_room_left <= 1'b0;
    end else if (!mem_live) begin
      wdata_word <= '0;
      pack_count <= '0;
      pending_words <= '0;
      room_left <= 1'b0;
      start_room_left <= 1'b0;
    end else begin
      if (bridge_wdata_ready) begin
        wdata_word <= wdata_word + 2'd1;
      end
      if (bridge_rdata_valid) begin
        pack_count <= pack_count + 2'd1;
      end
      pending_words <= pending_words + {5'd0, bridge_rdata_reserve} - {3'd0, refill_push, 2'b00};
      room_left <= allocated_words < REFILL_WORDS - 1;
      start_room_left <= allocated_words < REFILL_WORDS - 16;
    end
  end

  // Store through constant slices only. Yosys writes a variable-offset store
  // out as a select at a negative offset, which Verilator reads as zero.
  always_ff @(posedge mem_gclk) begin
    for (int w = 0; w < 3; w++) begin
      if (bridge_rdata_valid && pack_count == 2'(w)) begin
        pack_words[16 * w +: 16] <= bridge_rdata;
      end
    end
  end

endmodule
