`timescale 1ns / 1ps

// Video receiver: checks sync geometry and every displayed pixel against the SDRAM framebuffer
module video_monitor (
  input  logic        video_clk,
  input  logic [5:0]  video_r,
  input  logic [5:0]  video_g,
  input  logic [5:0]  video_b,
  input  logic        video_hsync,
  input  logic        video_vsync,
  input  logic        video_de,
  input  logic        enable,
  input  logic [8:0]  scan_base,
  input  logic [11:0] h_active,
  input  logic [11:0] h_front,
  input  logic [11:0] h_sync,
  input  logic [11:0] h_back,
  input  logic [11:0] v_active,
  input  logic [11:0] v_front,
  input  logic [11:0] v_sync,
  input  logic [11:0] v_back
);

  localparam int TILE_ROWS = 409;
  localparam int TILES_WIDE = 160;
  localparam int REPORTED = 8;

  int frames_checked = 0;

  bit locked = 0;
  int lines_checked = 0;
  int line = 0;
  int pixel = 0;
  int mismatches = 0;
  bit vsync_before = 0;
  real de_fall_ns = 0.0;
  real blanking_ns = 0.0;

  task automatic fail(string text);
    $display("BENCH FAIL video at %0.1f ns, line %0d pixel %0d: %s", $realtime, line, pixel, text);
    $fatal(1);
  endtask

  function automatic logic [17:0] expand(logic [15:0] colour);
    return {colour[15:11], colour[15], colour[10:5], colour[4:0], colour[4]};
  endfunction

  // Scanout may fetch a frame from the start of the vertical blanking before it, so a pixel may
  // show any value that its word held since then. That start is the last fall of video_de before
  // vertical sync, taken at the pin.
  always @(negedge video_de)
    de_fall_ns = $realtime;

  task automatic check_pixel();
    int tile_row = (scan_base + line / 8) % TILE_ROWS;
    int tile = tile_row * TILES_WIDE + pixel / 8;
    int position = 8 * (line % 8) + pixel % 8;
    logic [15:0] stored = fbd_tb.sdram.peek(tile, position);
    logic [17:0] seen = {video_r, video_g, video_b};
    logic [15:0] shown = {video_r[5:1], video_g, video_b[5:1]};

    if (seen == expand(stored))
      return;
    if (seen == expand(shown) && fbd_tb.sdram.held_since(tile, position, shown, blanking_ns))
      return;
    mismatches++;
    if (mismatches <= REPORTED)
      $display("video: line %0d pixel %0d (tile %0d,%0d pixel %0d) shows %02x %02x %02x, SDRAM holds %04x (%02x %02x %02x)",
               line, pixel, pixel / 8, tile_row, position, video_r, video_g, video_b, stored,
               expand(stored) >> 12, expand(stored) >> 6 & 6'h3f, expand(stored) & 6'h3f);
  endtask

  always @(posedge video_clk) begin
    int line_clocks;
    int frame_lines;
    bit expect_de;
    bit expect_hsync;
    bit expect_vsync;

    line_clocks = h_active + h_front + h_sync + h_back;
    frame_lines = v_active + v_front + v_sync + v_back;

    // The SDRAM model may drop values replaced before this blanking, as no later check needs them.
    if (video_vsync && !vsync_before) begin
      blanking_ns = de_fall_ns;
      fbd_tb.sdram.history_start_ns = blanking_ns;
    end

    if (!enable)
      locked = 0;

    // lock where vertical sync ends, which is pixel 0 of the first back porch line
    else if (!locked && vsync_before && !video_vsync) begin
      locked = 1;
      lines_checked = 0;
      line = v_active + v_front + v_sync;
      pixel = 0;
    end

    if (locked) begin
      expect_de = line < v_active && pixel < h_active;
      expect_hsync = pixel >= h_active + h_front && pixel < h_active + h_front + h_sync;
      expect_vsync = line >= v_active + v_front && line < v_active + v_front + v_sync;
      if (video_de != expect_de || video_hsync != expect_hsync || video_vsync != expect_vsync)
        fail($sformatf("de %0d hsync %0d vsync %0d, expected %0d %0d %0d", video_de, video_hsync,
                       video_vsync, expect_de, expect_hsync, expect_vsync));
      if (expect_de)
        check_pixel();
      else if ({video_r, video_g, video_b} != 0)
        fail("colour outside the active area");

      pixel++;
      if (pixel == line_clocks) begin
        if (mismatches > 0)
          fail($sformatf("%0d pixels differ from the framebuffer", mismatches));
        pixel = 0;
        line = line + 1 == frame_lines ? 0 : line + 1;

        // a frame's worth of lines from the lock point covers every line once
        lines_checked++;
        if (lines_checked == frame_lines) begin
          lines_checked = 0;
          frames_checked++;
        end
      end
    end

    vsync_before = video_vsync;
  end

endmodule
