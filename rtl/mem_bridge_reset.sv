// Reset handshake between the two sides of an asynchronous FIFO. Side a
// raises a request after every reset of either side, side b acknowledges once
// it has cleared its own pointers and sees side a's at zero, and each side
// trusts the other's pointers only while both handshake bits are up.
module mem_bridge_reset (
  input  logic scan_en,
  input  logic test_mode,
  input  logic [3:0] shift_phase,

  input  logic clk_a,
  input  logic rst_a_n,
  input  logic a_restart,
  output logic a_live,
  output logic a_clear,

  input  logic clk_b,
  input  logic rst_b_n,
  input  logic b_release,
  input  logic b_far_zero,
  output logic b_live,
  output logic b_clear
);

  logic a_gclk;
  logic b_gclk;
  logic a_request;
  logic a_running;
  logic b_ack;
  logic ack_seen;
  logic request_seen;
  logic running_seen;
  logic request_before;
  logic running_before;

  clock_gate u_cg_a (
    .clk        (clk_a),
    .enable     (1'b1),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .test_phase (shift_phase[0]),
    .gated_clk  (a_gclk)
  );

  clock_gate u_cg_b (
    .clk        (clk_b),
    .enable     (1'b1),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .test_phase (shift_phase[1]),
    .gated_clk  (b_gclk)
  );

  // Both sides assume the far side is still running until they see
  // otherwise, so a reset on one side is always seen through to the end.
  sync_2ff #(.RESET_VALUE(1'b1)) u_ack (
    .clk        (clk_a),
    .rst_n      (rst_a_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .test_phase (shift_phase[2]),
    .async_in   (b_ack),
    .sync_out   (ack_seen)
  );

  sync_2ff #(.RESET_VALUE(1'b0)) u_request (
    .clk        (clk_b),
    .rst_n      (rst_b_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .test_phase (shift_phase[3]),
    .async_in   (a_request),
    .sync_out   (request_seen)
  );

  sync_2ff #(.RESET_VALUE(1'b1)) u_running (
    .clk        (clk_b),
    .rst_n      (rst_b_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .test_phase (shift_phase[0]),
    .async_in   (a_running),
    .sync_out   (running_seen)
  );

  // side a: idle, request, run, drop, in Gray order
  always_ff @(posedge a_gclk or negedge rst_a_n) begin
    if (!rst_a_n) begin
      a_running <= 1'b0;
      a_request <= 1'b0;
    end else begin
      case ({a_running, a_request})
        2'b00: begin
          if (!ack_seen) begin
            a_request <= 1'b1;
          end
        end
        2'b01: begin
          if (ack_seen) begin
            a_running <= 1'b1;
          end
        end
        2'b11: begin
          if (!ack_seen || a_restart) begin
            a_request <= 1'b0;
          end
        end
        default: begin
          a_running <= 1'b0;
        end
      endcase
    end
  end

  assign a_live = a_running && a_request && ack_seen;
  assign a_clear = !a_running && !a_request;

  // side b
  // A reset of side a from its running state moves both bits at once and can
  // look like a fresh request for one cycle, so b waits for two equal samples.
  always_ff @(posedge b_gclk or negedge rst_b_n) begin
    if (!rst_b_n) begin
      request_before <= 1'b0;
      running_before <= 1'b1;
      b_ack <= 1'b0;
    end else begin
      request_before <= request_seen;
      running_before <= running_seen;
      if (!b_ack) begin
        if (request_seen && request_before && !running_seen && !running_before && b_far_zero && b_release) begin
          b_ack <= 1'b1;
        end
      end else if (!request_seen) begin
        b_ack <= 1'b0;
      end
    end
  end

  assign b_live = b_ack && request_seen;
  assign b_clear = !b_ack;

endmodule
