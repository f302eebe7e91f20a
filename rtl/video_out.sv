// Video pins: scanout pixels in RGB666 with the raster timing, black until
// a frame starts with the scanout FIFO running and well filled.
module video_out (
  input  logic clk_pix,
  input  logic rst_pix_n,
  input  logic scan_en,
  input  logic test_mode,
  input  logic [3:0] shift_phase,

  input  logic timing_de,
  input  logic timing_hsync,
  input  logic timing_vsync,
  input  logic timing_frame_start,
  input  logic [11:0] timing_h_active,
  input  logic [11:0] timing_v_active,

  input  logic fifo_live,
  input  logic fifo_valid,
  output logic fifo_ready,
  input  logic [31:0] fifo_data,
  input  logic [8:0] fifo_level,
  output logic fifo_restart,

  output logic [5:0] video_r,
  output logic [5:0] video_g,
  output logic [5:0] video_b,
  output logic video_hsync,
  output logic video_vsync,
  output logic video_de
);

  // Half the FIFO must be in hand at the frame start, so that a frame that
  // begins just after the FIFO comes out of reset waits for the next one. A
  // frame of 128 words or fewer never gets there, because the words in the
  // FIFO's read buffer are not counted, so it needs only half its own words.
  localparam logic [8:0] START_LEVEL_MAX = 9'd128;

  logic gclk;
  logic [6:0] width_tiles;
  logic [6:0] height_lines;
  logic narrow;
  logic [2:0] short_factor;
  logic [6:0] long_factor;
  logic [9:0] tile_lines;
  logic start_short;
  logic [8:0] start_level;
  logic running;
  logic showing;
  logic odd_pixel;
  logic underflow;
  logic missed_start;
  logic [15:0] pixel;

  clock_gate u_cg (
    .clk        (clk_pix),
    .enable     (1'b1),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .test_phase (shift_phase[0]),
    .gated_clk  (gclk)
  );

  // start level
  // Half a frame is h_active * v_active / 4 words, or two per tile and line.
  // Below the maximum one factor is under 8, so we multiply its three bits by
  // the other factor clipped at 64.
  assign width_tiles = (timing_h_active[11:3] >= 9'd64) ? 7'd64 : timing_h_active[9:3];
  assign height_lines = (timing_v_active >= 12'd64) ? 7'd64 : timing_v_active[6:0];
  assign narrow = width_tiles < 7'd8;
  assign short_factor = narrow ? width_tiles[2:0] : height_lines[2:0];
  assign long_factor = narrow ? height_lines : width_tiles;
  assign tile_lines = short_factor * long_factor;
  assign start_short = narrow || height_lines < 7'd8;

  always_ff @(posedge gclk or negedge rst_pix_n) begin
    if (!rst_pix_n) begin
      start_level <= START_LEVEL_MAX;
    end else if (!start_short || tile_lines >= 10'd64) begin
      start_level <= START_LEVEL_MAX;
    end else begin
      start_level <= {2'd0, tile_lines[5:0], 1'b0};
    end
  end

  assign showing = fifo_live && (running || (timing_frame_start && fifo_level >= start_level));
  assign pixel = odd_pixel ? fifo_data[31:16] : fifo_data[15:0];
  assign fifo_ready = showing && timing_de && odd_pixel;

  // A word missing in time would shift every later pixel, so the FIFO is
  // restarted instead and the picture comes back at the next frame.
  assign underflow = showing && timing_de && !fifo_valid;

  // A frame start that finds the FIFO short also restarts it. Otherwise a
  // fetch that began late would wait, full, for the next frame and show the
  // framebuffer as it was a frame earlier.
  assign missed_start = timing_frame_start && fifo_live && !showing;
  assign fifo_restart = underflow || missed_start;

  always_ff @(posedge gclk or negedge rst_pix_n) begin
    if (!rst_pix_n) begin
      running <= 1'b0;
      odd_pixel <= 1'b0;
      video_r <= '0;
      video_g <= '0;
      video_b <= '0;
      video_hsync <= 1'b0;
      video_vsync <= 1'b0;
      video_de <= 1'b0;
    end else begin
      running <= showing && !underflow;
      odd_pixel <= timing_de && !odd_pixel;
      video_hsync <= timing_hsync;
      video_vsync <= timing_vsync;
      video_de <= timing_de;
      if (showing && timing_de && fifo_valid) begin
        video_r <= {pixel[15:11], pixel[15]};
        video_g <= pixel[10:5];
        video_b <= {pixel[4:0], pixel[4]};
      end else begin
        video_r <= '0;
        video_g <= '0;
        video_b <= '0;
      end
    end
  end

endmodule
