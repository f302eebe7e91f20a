// Host bus receiver. Bytes are captured on the rising edge of clk_host and
// packed little-endian into 32-bit queue words. host_ready and host_irq come
// from falling-edge registers, so the bridge sees them half a cycle before the
// edge that uses them. The interrupt request from the parser is a four-phase
// level handshake on irq_toggle and irq_ack_toggle.
module host_if (
  input  logic clk_host,
  input  logic rst_host_n,
  input  logic scan_en,
  input  logic test_mode,
  input  logic [3:0] shift_phase,
  input  logic [7:0] host_data,
  input  logic host_valid,
  output logic host_ready,
  output logic host_irq,
  input  logic queue_reset_n,
  output logic queue_write_valid,
  input  logic queue_write_ready,
  output logic [31:0] queue_write_data,
  input  logic irq_toggle,
  output logic irq_ack_toggle
);

  logic gated_clk;
  logic [7:0] byte_data;
  logic byte_valid;
  logic [23:0] partial_word;
  logic [1:0] byte_count;
  logic irq_request;
  logic irq_event;
  logic pack_rst_n;

  clock_gate u_cg (
    .clk        (clk_host),
    .enable     (1'b1),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .test_phase (shift_phase[0]),
    .gated_clk  (gated_clk)
  );

  // The queue's write side also resets on a core reset, and the word being
  // packed belongs to the commands that the reset discards.
  assign pack_rst_n = rst_host_n & queue_reset_n;

  // bus capture
  always_ff @(posedge gated_clk) begin
    byte_data <= host_data;
  end

  always_ff @(posedge gated_clk or negedge pack_rst_n) begin
    if (!pack_rst_n) begin
      byte_valid <= 1'b0;
    end else begin
      byte_valid <= host_valid & host_ready;
    end
  end

  // word packing
  always_ff @(posedge gated_clk or negedge pack_rst_n) begin
    if (!pack_rst_n) begin
      byte_count <= 2'd0;
      queue_write_valid <= 1'b0;
    end else begin
      if (byte_valid) begin
        byte_count <= byte_count + 2'd1;
      end
      if (byte_valid && byte_count == 2'd3) begin
        queue_write_valid <= 1'b1;
      end else if (queue_write_ready) begin
        queue_write_valid <= 1'b0;
      end
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_lane
    logic lane_clk;

    clock_gate u_cg_lane (
      .clk        (clk_host),
      .enable     (byte_valid && byte_count == 2'(i)),
      .scan_en    (scan_en),
      .test_mode  (test_mode),
      .test_phase (shift_phase[(i + 2) % 4]),
      .gated_clk  (lane_clk)
    );

    if (i < 3) begin : g_partial
      logic [7:0] lane;

      always_ff @(posedge lane_clk) begin
        lane <= byte_data;
      end

      assign partial_word[8 * i +: 8] = lane;
    end else begin : g_word
      always_ff @(posedge lane_clk) begin
        queue_write_data <= {byte_data, partial_word};
      end
    end
  end

  // interrupt handshake
  sync_2ff u_sync_irq (
    .clk        (clk_host),
    .rst_n      (rst_host_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .test_phase (shift_phase[1]),
    .async_in   (irq_toggle),
    .sync_out   (irq_request)
  );

  always_ff @(posedge gated_clk or negedge rst_host_n) begin
    if (!rst_host_n) begin
      irq_ack_toggle <= 1'b0;
      irq_event <= 1'b0;
    end else begin
      irq_ack_toggle <= irq_request;
      irq_event <= irq_request & ~irq_ack_toggle;
    end
  end

  // falling-edge outputs
  // A byte offered at the next rising edge is packed one cycle later, and
  // that word can only collide with a full word that the queue refuses now.
  // Ready therefore follows the queue's own ready, which holds from one
  // rising edge to the next.
  always_ff @(negedge gated_clk or negedge rst_host_n) begin
    if (!rst_host_n) begin
      host_ready <= 1'b0;
      host_irq <= 1'b0;
    end else begin
      host_ready <= queue_write_ready;
      host_irq <= irq_event;
    end
  end

endmodule
