// Pad ring and test-mode pin logic around the decoder core. In test mode the
// SDRAM data pads are inputs that carry the sixteen scan inputs, the first
// sixteen video data pads carry the scan outputs through kept muxes, and
// every other output, forwarded clocks included, is held at a constant.
module fbd_chip (
  input  wire [7:0] host_data,
  input  wire host_valid,
  output wire host_ready,
  output wire host_irq,
  output wire host_clk,
  input  wire clk_core,
  input  wire clk_mem,
  input  wire clk_pix,
  input  wire rst_n,
  inout  wire [15:0] sdram_dq,
  inout  wire sdram_clk,
  output wire [11:0] sdram_a,
  output wire [1:0] sdram_ba,
  output wire sdram_cs_n,
  output wire sdram_ras_n,
  output wire sdram_cas_n,
  output wire sdram_we_n,
  output wire sdram_cke,
  output wire sdram_dqm,
  input  wire test_mode,
  input  wire scan_en,
  output wire [5:0] video_r,
  output wire [5:0] video_g,
  output wire [5:0] video_b,
  output wire video_hsync,
  output wire video_vsync,
  output wire video_de,
  output wire video_clk
);

  localparam int SCAN_CHAINS = 16;

  logic [7:0] host_data_in;
  logic host_valid_in;
  logic clk_core_in;
  logic clk_mem_in;
  logic clk_pix_in;
  logic rst_n_in;
  logic test_mode_in;
  logic scan_en_in;
  logic clk_mem_fb_in;
  logic [15:0] sdram_dq_in;

  logic scan_enable;
  logic clk_host_root;
  logic clk_pix_root;
  logic pix_clock_inverted;

  logic core_host_ready;
  logic core_host_irq;
  logic [11:0] core_sdram_a;
  logic [1:0] core_sdram_ba;
  logic core_sdram_cs_n;
  logic core_sdram_ras_n;
  logic core_sdram_cas_n;
  logic core_sdram_we_n;
  logic core_sdram_cke;
  logic core_sdram_dqm;
  logic [15:0] core_sdram_dq_out;
  logic [15:0] core_sdram_dq_oe;
  logic core_sdram_clk;
  logic [5:0] core_video_r;
  logic [5:0] core_video_g;
  logic [5:0] core_video_b;
  logic core_video_hsync;
  logic core_video_vsync;
  logic core_video_de;

  logic [SCAN_CHAINS-1:0] functional_out;
  logic [SCAN_CHAINS-1:0] scan_out;
  logic [SCAN_CHAINS-1:0] scan_pin_out;

  logic host_ready_out;
  logic host_irq_out;
  logic host_clk_out;
  logic [11:0] sdram_a_out;
  logic [1:0] sdram_ba_out;
  logic sdram_cs_n_out;
  logic sdram_ras_n_out;
  logic sdram_cas_n_out;
  logic sdram_we_n_out;
  logic sdram_cke_out;
  logic sdram_dqm_out;
  logic [15:0] sdram_dq_drive;
  logic sdram_clk_out;
  logic [1:0] video_b_high_out;
  logic video_hsync_out;
  logic video_vsync_out;
  logic video_de_out;
  logic video_clk_out;

  // core
  fbd_core u_core (
    .clk_core_pad   (clk_core_in),
    .clk_mem_pad    (clk_mem_in),
    .clk_pix_pad    (clk_pix_in),
    .clk_mem_fb_pad (clk_mem_fb_in),
    .rst_n_pad      (rst_n_in),
    .test_mode      (test_mode_in),
    .scan_en        (scan_enable),
    .clk_host_root  (clk_host_root),
    .clk_pix_root   (clk_pix_root),
    .host_data      (host_data_in),
    .host_valid     (host_valid_in),
    .host_ready     (core_host_ready),
    .host_irq       (core_host_irq),
    .sdram_a        (core_sdram_a),
    .sdram_ba       (core_sdram_ba),
    .sdram_cs_n     (core_sdram_cs_n),
    .sdram_ras_n    (core_sdram_ras_n),
    .sdram_cas_n    (core_sdram_cas_n),
    .sdram_we_n     (core_sdram_we_n),
    .sdram_cke      (core_sdram_cke),
    .sdram_dqm      (core_sdram_dqm),
    .sdram_dq_out   (core_sdram_dq_out),
    .sdram_dq_oe    (core_sdram_dq_oe),
    .sdram_dq_in    (sdram_dq_in),
    .sdram_clk_out  (core_sdram_clk),
    .video_r        (core_video_r),
    .video_g        (core_video_g),
    .video_b        (core_video_b),
    .video_hsync    (core_video_hsync),
    .video_vsync    (core_video_vsync),
    .video_de       (core_video_de)
  );

  // The scan enable pin counts only in test mode, so a floating pin on a
  // board can never stop the functional clocks.
  assign scan_enable = scan_en_in & test_mode_in;

  // held outputs
  assign host_ready_out = core_host_ready & ~test_mode_in;
  assign host_irq_out = core_host_irq & ~test_mode_in;
  assign sdram_a_out = core_sdram_a & {12{~test_mode_in}};
  assign sdram_ba_out = core_sdram_ba & {2{~test_mode_in}};
  assign sdram_cs_n_out = core_sdram_cs_n | test_mode_in;
  assign sdram_ras_n_out = core_sdram_ras_n | test_mode_in;
  assign sdram_cas_n_out = core_sdram_cas_n | test_mode_in;
  assign sdram_we_n_out = core_sdram_we_n | test_mode_in;
  assign sdram_cke_out = core_sdram_cke & ~test_mode_in;
  assign sdram_dqm_out = core_sdram_dqm | test_mode_in;
  assign sdram_dq_drive = core_sdram_dq_oe & {16{~test_mode_in}};
  assign video_b_high_out = core_video_b[5:4] & {2{~test_mode_in}};
  assign video_hsync_out = core_video_hsync & ~test_mode_in;
  assign video_vsync_out = core_video_vsync & ~test_mode_in;
  assign video_de_out = core_video_de & ~test_mode_in;

  // forwarded clocks
  assign pix_clock_inverted = ~clk_pix_root;

  clock_mux u_sdram_clk_hold (
    .clk0    (core_sdram_clk),
    .clk1    (1'b0),
    .select  (test_mode_in),
    .clk_out (sdram_clk_out)
  );

  clock_mux u_video_clk_hold (
    .clk0    (pix_clock_inverted),
    .clk1    (1'b0),
    .select  (test_mode_in),
    .clk_out (video_clk_out)
  );

  clock_mux u_host_clk_hold (
    .clk0    (clk_host_root),
    .clk1    (1'b0),
    .select  (test_mode_in),
    .clk_out (host_clk_out)
  );

  // scan outputs
  // Every scan-out mux has its test input tied low here. The scan stitching
  // step connects the chain's last flop to it, so the mux must not be
  // optimised away before then.
  assign functional_out = {core_video_b[3:0], core_video_g, core_video_r};
  assign scan_out = '0;

  for (genvar chain = 0; chain < SCAN_CHAINS; chain++) begin : g_scan_out
    (* keep *)
    sg13g2_mux2_1 u_mux (
      .A0 (functional_out[chain]),
      .A1 (scan_out[chain]),
      .S  (test_mode_in),
      .X  (scan_pin_out[chain])
    );
  end

  // north pads
  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_host_data
    sg13g2_IOPadIn u_pad (
      .pad (host_data[bit_index]),
      .p2c (host_data_in[bit_index])
    );
  end

  sg13g2_IOPadIn u_pad_host_valid (
    .pad (host_valid),
    .p2c (host_valid_in)
  );

  sg13g2_IOPadOut30mA u_pad_host_ready (
    .pad (host_ready),
    .c2p (host_ready_out)
  );

  sg13g2_IOPadOut30mA u_pad_host_irq (
    .pad (host_irq),
    .c2p (host_irq_out)
  );

  sg13g2_IOPadOut30mA u_pad_host_clk (
    .pad (host_clk),
    .c2p (host_clk_out)
  );

  sg13g2_IOPadIn u_pad_clk_core (
    .pad (clk_core),
    .p2c (clk_core_in)
  );

  sg13g2_IOPadIn u_pad_clk_mem (
    .pad (clk_mem),
    .p2c (clk_mem_in)
  );

  sg13g2_IOPadIn u_pad_clk_pix (
    .pad (clk_pix),
    .p2c (clk_pix_in)
  );

  sg13g2_IOPadIn u_pad_rst_n (
    .pad (rst_n),
    .p2c (rst_n_in)
  );

  (* keep *) sg13g2_IOPadVdd u_pad_vdd_north0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_north1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_north0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_north0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_north1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_north0 ();

  // west pads
  for (genvar bit_index = 0; bit_index < 16; bit_index++) begin : g_sdram_dq
    sg13g2_IOPadInOut30mA u_pad (
      .pad    (sdram_dq[bit_index]),
      .c2p    (core_sdram_dq_out[bit_index]),
      .c2p_en (sdram_dq_drive[bit_index]),
      .p2c    (sdram_dq_in[bit_index])
    );
  end

  // The clock pad is bidirectional so that its input side returns the clock
  // as seen at the pin, which captures SDRAM read data.
  sg13g2_IOPadInOut30mA u_pad_sdram_clk (
    .pad    (sdram_clk),
    .c2p    (sdram_clk_out),
    .c2p_en (1'b1),
    .p2c    (clk_mem_fb_in)
  );

  (* keep *) sg13g2_IOPadVdd u_pad_vdd_west0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_west0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_west1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_west0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_west0 ();

  // south pads
  for (genvar bit_index = 0; bit_index < 12; bit_index++) begin : g_sdram_a
    sg13g2_IOPadOut30mA u_pad (
      .pad (sdram_a[bit_index]),
      .c2p (sdram_a_out[bit_index])
    );
  end

  for (genvar bit_index = 0; bit_index < 2; bit_index++) begin : g_sdram_ba
    sg13g2_IOPadOut30mA u_pad (
      .pad (sdram_ba[bit_index]),
      .c2p (sdram_ba_out[bit_index])
    );
  end

  sg13g2_IOPadOut30mA u_pad_sdram_cs_n (
    .pad (sdram_cs_n),
    .c2p (sdram_cs_n_out)
  );

  sg13g2_IOPadOut30mA u_pad_sdram_ras_n (
    .pad (sdram_ras_n),
    .c2p (sdram_ras_n_out)
  );

  sg13g2_IOPadOut30mA u_pad_sdram_cas_n (
    .pad (sdram_cas_n),
    .c2p (sdram_cas_n_out)
  );

  sg13g2_IOPadOut30mA u_pad_sdram_we_n (
    .pad (sdram_we_n),
    .c2p (sdram_we_n_out)
  );

  sg13g2_IOPadOut30mA u_pad_sdram_cke (
    .pad (sdram_cke),
    .c2p (sdram_cke_out)
  );

  sg13g2_IOPadOut30mA u_pad_sdram_dqm (
    .pad (sdram_dqm),
    .c2p (sdram_dqm_out)
  );

  sg13g2_IOPadIn u_pad_test_mode (
    .pad (test_mode),
    .p2c (test_mode_in)
  );

  sg13g2_IOPadIn u_pad_scan_en (
    .pad (scan_en),
    .p2c (scan_en_in)
  );

  (* keep *) sg13g2_IOPadVdd u_pad_vdd_south0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_south0 ();

  // east pads
  for (genvar bit_index = 0; bit_index < 6; bit_index++) begin : g_video_r
    sg13g2_IOPadOut30mA u_pad (
      .pad (video_r[bit_index]),
      .c2p (scan_pin_out[bit_index])
    );
  end

  for (genvar bit_index = 0; bit_index < 6; bit_index++) begin : g_video_g
    sg13g2_IOPadOut30mA u_pad (
      .pad (video_g[bit_index]),
      .c2p (scan_pin_out[6 + bit_index])
    );
  end

  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_video_b_scan
    sg13g2_IOPadOut30mA u_pad (
      .pad (video_b[bit_index]),
      .c2p (scan_pin_out[12 + bit_index])
    );
  end

  for (genvar bit_index = 4; bit_index < 6; bit_index++) begin : g_video_b_held
    sg13g2_IOPadOut30mA u_pad (
      .pad (video_b[bit_index]),
      .c2p (video_b_high_out[bit_index - 4])
    );
  end

  sg13g2_IOPadOut30mA u_pad_video_hsync (
    .pad (video_hsync),
    .c2p (video_hsync_out)
  );

  sg13g2_IOPadOut30mA u_pad_video_vsync (
    .pad (video_vsync),
    .c2p (video_vsync_out)
  );

  sg13g2_IOPadOut30mA u_pad_video_de (
    .pad (video_de),
    .c2p (video_de_out)
  );

  sg13g2_IOPadOut30mA u_pad_video_clk (
    .pad (video_clk),
    .c2p (video_clk_out)
  );

  (* keep *) sg13g2_IOPadVdd u_pad_vdd_east0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_east0 ();

endmodule
