// Clock roots and domain resets. Each root clock passes a test-mode mux
// that selects the clk_core pad, and clk_host is clk_mem divided by two.
// The chip reset is released through a synchroniser in every domain, and
// soft-reset pulses from the parser are stretched in the core domain and
// synchronised into the domain they reset. In test mode every reset comes
// straight from the rst_n pad, so scanned reset logic never fires in shift.
module clock_reset (
  input  logic clk_core_pad,
  input  logic clk_mem_pad,
  input  logic clk_pix_pad,
  input  logic clk_mem_fb_pad,
  input  logic rst_n_pad,
  input  logic test_mode,
  input  logic scan_en,
  input  logic [3:0] shift_phase,
  input  logic soft_reset_core,
  input  logic soft_reset_mem,
  input  logic soft_reset_pix,
  output logic clk_core,
  output logic clk_mem,
  output logic clk_pix,
  output logic clk_host,
  output logic clk_mem_fb,
  output logic rst_core_n,
  output logic rst_mem_n,
  output logic rst_pix_n,
  output logic rst_host_n,
  output logic rst_mem_fb_n,
  output logic rst_config_n
);

  localparam logic [3:0] HOLD_CYCLES = 4'd15;

  logic core_gated_clk;
  logic divider_gated_clk;
  logic host_divider;
  logic config_sync_n;
  logic divider_sync_n;
  logic divider_rst_n;
  logic core_sync_n;
  logic mem_sync_n;
  logic mem_fb_sync_n;
  logic pix_sync_n;
  logic host_sync_n;
  logic [3:0] core_hold_count;
  logic [3:0] mem_hold_count;
  logic [3:0] pix_hold_count;
  logic core_hold;
  logic mem_hold;
  logic pix_hold;

  // root clocks
  assign clk_core = clk_core_pad;

  clock_mux u_mem_root (
    .clk0    (clk_mem_pad),
    .clk1    (clk_core_pad),
    .select  (test_mode),
    .clk_out (clk_mem)
  );

  clock_mux u_pix_root (
    .clk0    (clk_pix_pad),
    .clk1    (clk_core_pad),
    .select  (test_mode),
    .clk_out (clk_pix)
  );

  clock_mux u_mem_fb_root (
    .clk0    (clk_mem_fb_pad),
    .clk1    (clk_core_pad),
    .select  (test_mode),
    .clk_out (clk_mem_fb)
  );

  // host clock divider
  // The mux after the divider flop is where the generated clock clk_host is
  // defined, because the tree builder fails on a clock defined on a flop output.
  sync_2ff u_sync_divider (
    .clk        (clk_mem),
    .rst_n      (rst_n_pad),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .test_phase (shift_phase[0]),
    .async_in   (1'b1),
    .sync_out   (divider_sync_n)
  );

  assign divider_rst_n = test_mode ? rst_n_pad : divider_sync_n;

  clock_gate u_cg_divider (
    .clk        (clk_mem),
    .enable     (1'b1),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .test_phase (shift_phase[1]),
    .gated_clk  (divider_gated_clk)
  );

  always_ff @(posedge divider_gated_clk or negedge divider_rst_n) begin
    if (!divider_rst_n) begin
      host_divider <= 1'b0;
    end else begin
      host_divider <= ~host_divider;
    end
  end

  clock_mux u_host_root (
    .clk0    (host_divider),
    .clk1    (clk_core_pad),
    .select  (test_mode),
    .clk_out (clk_host)
  );

  // chip reset in the core domain
  sync_2ff u_sync_config (
    .clk        (clk_core),
    .rst_n      (rst_n_pad),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .test_phase (shift_phase[2]),
    .async_in   (1'b1),
    .sync_out   (config_sync_n)
  );

  assign rst_config_n = test_mode ? rst_n_pad : config_sync_n;

  // soft reset stretch
  // The parser's pulses last one core cycle. Each is held for 15 cycles so
  // that the slowest domain (clk_host, 20 ns) sees it through its synchroniser.
  clock_gate u_cg_core (
    .clk        (clk_core),
    .enable     (1'b1),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .test_phase (shift_phase[3]),
    .gated_clk  (core_gated_clk)
  );

  always_ff @(posedge core_gated_clk or negedge rst_config_n) begin
    if (!rst_config_n) begin
      core_hold_count <= '0;
      mem_hold_count <= '0;
      pix_hold_count <= '0;
    end else begin
      if (soft_reset_core) begin
        core_hold_count <= HOLD_CYCLES;
      end else if (core_hold_count != '0) begin
        core_hold_count <= core_hold_count - 4'd1;
      end
      if (soft_reset_mem) begin
        mem_hold_count <= HOLD_CYCLES;
      end else if (mem_hold_count != '0) begin
        mem_hold_count <= mem_hold_count - 4'd1;
      end
      if (soft_reset_pix) begin
        pix_hold_count <= HOLD_CYCLES;
      end else if (pix_hold_count != '0) begin
        pix_hold_count <= pix_hold_count - 4'd1;
      end
    end
  end

  // The hold levels are registered so that no decode glitch reaches a
  // synchroniser.
  always_ff @(posedge core_gated_clk or negedge rst_config_n) begin
    if (!rst_config_n) begin
      core_hold <= 1'b0;
      mem_hold <= 1'b0;
      pix_hold <= 1'b0;
    end else begin
      core_hold <= soft_reset_core | (core_hold_count > 4'd1);
      mem_hold <= soft_reset_mem | (mem_hold_count > 4'd1);
      pix_hold <= soft_reset_pix | (pix_hold_count > 4'd1);
    end
  end

  // domain reset synchronisers
  sync_2ff u_sync_core (
    .clk        (clk_core),
    .rst_n      (rst_n_pad),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .test_phase (shift_phase[0]),
    .async_in   (~core_hold),
    .sync_out   (core_sync_n)
  );

  sync_2ff u_sync_mem (
    .clk        (clk_mem),
    .rst_n      (rst_n_pad),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .test_phase (shift_phase[1]),
    .async_in   (~mem_hold),
    .sync_out   (mem_sync_n)
  );

  sync_2ff u_sync_mem_fb (
    .clk        (clk_mem_fb),
    .rst_n      (rst_n_pad),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .test_phase (shift_phase[2]),
    .async_in   (~mem_hold),
    .sync_out   (mem_fb_sync_n)
  );

  sync_2ff u_sync_pix (
    .clk        (clk_pix),
    .rst_n      (rst_n_pad),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .test_phase (shift_phase[3]),
    .async_in   (~pix_hold),
    .sync_out   (pix_sync_n)
  );

  sync_2ff u_sync_host (
    .clk        (clk_host),
    .rst_n      (rst_n_pad),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .test_phase (shift_phase[0]),
    .async_in   (1'b1),
    .sync_out   (host_sync_n)
  );

  // test-mode bypass
  assign rst_core_n = test_mode ? rst_n_pad : core_sync_n;
  assign rst_mem_n = test_mode ? rst_n_pad : mem_sync_n;
  assign rst_mem_fb_n = test_mode ? rst_n_pad : mem_fb_sync_n;
  assign rst_pix_n = test_mode ? rst_n_pad : pix_sync_n;
  assign rst_host_n = test_mode ? rst_n_pad : host_sync_n;

endmodule
