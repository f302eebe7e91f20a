// Raster timing for scanout. Each axis steps through its active, front porch,
// sync and back porch segments with a counter loaded from the segment's
// length, so a line starts with its active pixels and a frame with its
// active lines. Porch and sync segments of zero length are skipped.
module video_timing (
  input  logic clk_pix,
  input  logic rst_pix_n,
  input  logic scan_en,
  input  logic test_mode,
  input  logic [3:0] shift_phase,

  input  logic [11:0] cfg_h_active,
  input  logic [11:0] cfg_h_front,
  input  logic [11:0] cfg_h_sync,
  input  logic [11:0] cfg_h_back,
  input  logic [11:0] cfg_v_active,
  input  logic [11:0] cfg_v_front,
  input  logic [11:0] cfg_v_sync,
  input  logic [11:0] cfg_v_back,

  output logic timing_de,
  output logic timing_hsync,
  output logic timing_vsync,
  output logic timing_frame_start,
  output logic [11:0] timing_h_active,
  output logic [11:0] timing_v_active,
  output logic vblank_toggle
);

  localparam logic [1:0] ACTIVE = 2'd0;
  localparam logic [1:0] FRONT = 2'd1;
  localparam logic [1:0] SYNC = 2'd2;
  localparam logic [1:0] BACK = 2'd3;

  logic gclk;
  logic [11:0] h_active;
  logic [11:0] h_front;
  logic [11:0] h_sync;
  logic [11:0] h_back;
  logic [11:0] v_active;
  logic [11:0] v_front;
  logic [11:0] v_sync;
  logic [11:0] v_back;

  logic started;
  logic [1:0] h_segment;
  logic [11:0] h_remaining;
  logic [1:0] v_segment;
  logic [11:0] v_remaining;

  logic [1:0] h_following;
  logic [1:0] v_following;
  logic h_end;
  logic v_end;
  logic line_end;
  logic [1:0] h_segment_next;
  logic [11:0] h_remaining_next;
  logic [1:0] v_segment_next;
  logic [11:0] v_remaining_next;
  logic frame_start_next;
  logic blank_start;
  logic blank_pending;

  function automatic logic [11:0] h_length(input logic [1:0] segment);
    case (segment)
      ACTIVE: return h_active;
      FRONT: return h_front;
      SYNC: return h_sync;
      default: return h_back;
    endcase
  endfunction

  function automatic logic [11:0] v_length(input logic [1:0] segment);
    case (segment)
      ACTIVE: return v_active;
      FRONT: return v_front;
      SYNC: return v_sync;
      default: return v_back;
    endcase
  endfunction

  clock_gate u_cg (
    .clk        (clk_pix),
    .enable     (1'b1),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .test_phase (shift_phase[0]),
    .gated_clk  (gclk)
  );

  // pixel-domain copy of the raster configuration
  // The configuration registers are written in clk_core, and a write to one
  // of them resets the pixel domain, whose clock keeps running, so the copy
  // holds the new value before the reset ends. The copy keeps the segment
  // arithmetic inside clk_pix, so the crossing is a register-to-register path
  // under its bound.
  always_ff @(posedge gclk) begin
    h_active <= cfg_h_active;
    h_front  <= cfg_h_front;
    h_sync   <= cfg_h_sync;
    h_back   <= cfg_h_back;
    v_active <= cfg_v_active;
    v_front  <= cfg_v_front;
    v_sync   <= cfg_v_sync;
    v_back   <= cfg_v_back;
  end

  assign timing_h_active = h_active;
  assign timing_v_active = v_active;

  // segment after the current one, skipping empty porches
  always_comb begin
    h_following = h_segment + 2'd1;
    v_following = v_segment + 2'd1;
    for (int step = 0; step < 3; step++) begin
      if (h_following != ACTIVE && h_length(h_following) == '0) begin
        h_following = h_following + 2'd1;
      end
      if (v_following != ACTIVE && v_length(v_following) == '0) begin
        v_following = v_following + 2'd1;
      end
    end
  end

  assign h_end = h_remaining == '0;
  assign v_end = v_remaining == '0;
  assign line_end = h_end && h_following == ACTIVE;

  // position of the next pixel
  always_comb begin
    h_segment_next = h_segment;
    h_remaining_next = h_remaining - 12'd1;
    v_segment_next = v_segment;
    v_remaining_next = v_remaining;
    frame_start_next = 1'b0;
    if (!started) begin
      h_segment_next = ACTIVE;
      h_remaining_next = h_active - 12'd1;
      v_segment_next = ACTIVE;
      v_remaining_next = v_active - 12'd1;
      frame_start_next = 1'b1;
    end else if (h_end) begin
      h_segment_next = h_following;
      h_remaining_next = h_length(h_following) - 12'd1;
      if (line_end) begin
        if (v_end) begin
          v_segment_next = v_following;
          v_remaining_next = v_length(v_following) - 12'd1;
          frame_start_next = v_following == ACTIVE;
        end else begin
          v_remaining_next = v_remaining - 12'd1;
        end
      end
    end
  end

  // Blanking starts after the last active pixel of the frame. The toggle
  // waits one more cycle to change with video_de at the pins.
  assign blank_start = started && h_segment == ACTIVE && h_end && v_segment == ACTIVE && v_end;

  always_ff @(posedge gclk or negedge rst_pix_n) begin
    if (!rst_pix_n) begin
      started <= 1'b0;
      h_segment <= ACTIVE;
      h_remaining <= '0;
      v_segment <= ACTIVE;
      v_remaining <= '0;
      timing_de <= 1'b0;
      timing_hsync <= 1'b0;
      timing_vsync <= 1'b0;
      timing_frame_start <= 1'b0;
      blank_pending <= 1'b0;
      vblank_toggle <= 1'b0;
    end else begin
      started <= 1'b1;
      h_segment <= h_segment_next;
      h_remaining <= h_remaining_next;
      v_segment <= v_segment_next;
      v_remaining <= v_remaining_next;
      timing_de <= h_segment_next == ACTIVE && v_segment_next == ACTIVE;
      timing_hsync <= h_segment_next == SYNC;
      timing_vsync <= v_segment_next == SYNC;
      timing_frame_start <= frame_start_next;
      blank_pending <= blank_start;
      if (blank_pending) begin
        vblank_toggle <= !vblank_toggle;
      end
    end
  end

endmodule
