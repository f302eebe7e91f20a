// Framebuffer reads for scanout. Line y of the frame is row y mod 8 of tile
// row (SCAN_BASE + y/8) mod 409, fetched as runs of up to four tiles that
// share one SDRAM row, eight words each, and packed two pixels a FIFO word.
// A frame is fetched only when video_timing asks for it at the start of
// vertical blanking, so the screen shows the framebuffer as read just ahead of
// display, and a run is asked for only when the FIFO has room for all of it.
// Whenever the FIFO's write side is held in reset we go back to the first
// line, drop the words of runs still in flight and wait for the next request.
module scan_fetch (
  input  logic clk_mem,
  input  logic rst_mem_n,
  input  logic scan_en,
  input  logic test_mode,
  input  logic [3:0] shift_phase,

  input  logic [8:0] cfg_scan_base,
  input  logic [11:0] cfg_h_active,
  input  logic [11:0] cfg_v_active,
  input  logic vblank_toggle,

  output logic run_valid,
  input  logic run_ready,
  output logic [1:0] run_bank,
  output logic [11:0] run_row,
  output logic [2:0] run_line,
  output logic [1:0] run_tiles,
  input  logic run_data_valid,
  input  logic [15:0] run_data,

  input  logic fifo_live,
  input  logic [8:0] fifo_level,
  output logic fifo_write,
  output logic [31:0] fifo_data
);

  localparam int TILE_ROWS = 409;

  // two pixels an entry, 256 entries
  localparam int FIFO_WORDS = 512;
  localparam int RUN_WORDS = 32;

  logic gclk;
  logic low_gclk;
  logic pair_gclk;

  logic [8:0] base_tile_row;
  logic [8:0] tiles_minus_one;
  logic [6:0] last_group;
  logic [11:0] last_line;
  logic [8:0] first_tile_row;
  logic [11:0] first_row_base;

  logic vblank_seen;
  logic vblank_taken;
  logic frame_request;
  logic fetching;
  logic frame_end;

  logic [11:0] line;
  logic [6:0] group;
  logic [8:0] tile_row;
  logic [11:0] row_base;
  logic stale;
  logic [9:0] outstanding;
  logic half_valid;
  logic [15:0] half_word;
  logic [10:0] allocated;
  logic room;
  logic [5:0] run_words;
  logic accept;
  logic take_word;

  clock_gate u_cg (
    .clk        (clk_mem),
    .enable     (1'b1),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .test_phase (shift_phase[0]),
    .gated_clk  (gclk)
  );

  // The packer steers words with two gates, so half_valid drives no data mux.
  clock_gate u_cg_low (
    .clk        (clk_mem),
    .enable     (take_word && !half_valid),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .test_phase (shift_phase[1]),
    .gated_clk  (low_gclk)
  );

  clock_gate u_cg_pair (
    .clk        (clk_mem),
    .enable     (take_word && half_valid),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .test_phase (shift_phase[2]),
    .gated_clk  (pair_gclk)
  );

  // frame request from the pixel domain
  sync_2ff u_vblank (
    .clk        (clk_mem),
    .rst_n      (rst_mem_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .test_phase (shift_phase[3]),
    .async_in   (vblank_toggle),
    .sync_out   (vblank_seen)
  );

  // frame geometry from the static configuration
  // The configuration comes from the core domain. It is registered here so
  // that its timed paths end at these flops and not at the frame counters.
  assign base_tile_row = (cfg_scan_base >= TILE_ROWS) ? cfg_scan_base - 9'(TILE_ROWS) : cfg_scan_base;
  assign last_group = tiles_minus_one[8:2];

  always_ff @(posedge gclk or negedge rst_mem_n) begin
    if (!rst_mem_n) begin
      tiles_minus_one <= '0;
      last_line <= '0;
      first_tile_row <= '0;
      first_row_base <= '0;
    end else begin
      tiles_minus_one <= cfg_h_active[11:3] - 9'd1;
      last_line <= cfg_v_active - 12'd1;
      first_tile_row <= base_tile_row;
      first_row_base <= {base_tile_row, 3'b000} + {2'b00, base_tile_row, 1'b0};
    end
  end

  // Four tiles of a group share one SDRAM row, and groups take the banks in turn.
  assign run_bank = group[1:0];
  assign run_row = row_base + {7'd0, group[6:2]};
  assign run_line = line[2:0];
  assign run_tiles = (group == last_group) ? tiles_minus_one[1:0] : 2'd3;
  assign run_words = {1'b0, run_tiles, 3'b000} + 6'd8;

  // room counts the FIFO, the packer, the output register and the words in flight
  assign allocated = {1'b0, fifo_level, 1'b0} + {10'd0, half_valid} + {9'd0, fifo_write, 1'b0} + {1'b0, outstanding};
  assign run_valid = fifo_live && !stale && room && fetching;
  assign accept = run_valid && run_ready;
  assign frame_end = accept && group == last_group && line == last_line;
  assign take_word = run_data_valid && fifo_live && !stale;

  // position in the frame
  always_ff @(posedge gclk or negedge rst_mem_n) begin
    if (!rst_mem_n) begin
      line <= '0;
      group <= '0;
      tile_row <= '0;
      row_base <= '0;
    end else if (!fifo_live) begin
      line <= '0;
      group <= '0;
      tile_row <= first_tile_row;
      row_base <= first_row_base;
    end else if (accept) begin
      if (group != last_group) begin
        group <= group + 7'd1;
      end else begin
        group <= '0;
        if (line == last_line) begin
          line <= '0;
          tile_row <= first_tile_row;
          row_base <= first_row_base;
        end else begin
          line <= line + 12'd1;
          if (line[2:0] == 3'd7) begin
            if (tile_row == TILE_ROWS - 1) begin
              tile_row <= '0;
              row_base <= '0;
            end else begin
              tile_row <= tile_row + 9'd1;
              row_base <= row_base + 12'd10;
            end
          end
        end
      end
    end
  end

  // A request that comes while the FIFO is down or a frame is still being
  // fetched is dropped. Either case follows a restart, and video_out then
  // waits for a frame that starts with the FIFO filled from line 0.
  assign frame_request = vblank_seen != vblank_taken;

  always_ff @(posedge gclk or negedge rst_mem_n) begin
    if (!rst_mem_n) begin
      vblank_taken <= 1'b0;
      fetching <= 1'b0;
    end else begin
      vblank_taken <= vblank_seen;
      if (!fifo_live || frame_end) begin
        fetching <= 1'b0;
      end else if (frame_request) begin
        fetching <= 1'b1;
      end
    end
  end

  // words in flight, and runs from before a restart
  // The room check is registered, so it keeps a second run in hand for the
  // cycle in which it lags an accepted run.
  always_ff @(posedge gclk or negedge rst_mem_n) begin
    if (!rst_mem_n) begin
      room <= 1'b0;
      stale <= 1'b1;
      outstanding <= '0;
      half_valid <= 1'b0;
      fifo_write <= 1'b0;
    end else begin
      room <= allocated <= FIFO_WORDS - 2 * RUN_WORDS;
      outstanding <= outstanding + (accept ? {4'd0, run_words} : 10'd0) - {9'd0, run_data_valid};
      if (!fifo_live) begin
        stale <= 1'b1;
      end else if (outstanding == '0) begin
        stale <= 1'b0;
      end

      fifo_write <= take_word && half_valid;
      if (!fifo_live || stale) begin
        half_valid <= 1'b0;
      end else if (run_data_valid) begin
        half_valid <= !half_valid;
      end
    end
  end

  // pixel 2k in the low half
  always_ff @(posedge low_gclk) begin
    half_word <= run_data;
  end

  always_ff @(posedge pair_gclk) begin
    fifo_data <= {run_data, half_word};
  end

endmodule
