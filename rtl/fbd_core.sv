// Decoder core: clock and reset roots, the shift phase counter and every unit
module fbd_core #(
  // The first synthesis came to about 57,000 cells at 8 lanes and 55,000 at
  // 4, so the sizing rule (nearest 30,000) takes 4: 48 core cycles a
  // transform-coded tile instead of 24.
  parameter int XFORM_LANES = 4
) (
  input  logic clk_core_pad,
  input  logic clk_mem_pad,
  input  logic clk_pix_pad,
  input  logic clk_mem_fb_pad,
  input  logic rst_n_pad,
  input  logic test_mode,
  input  logic scan_en,
  output logic clk_host_root,
  output logic clk_pix_root,
  input  logic [7:0] host_data,
  input  logic host_valid,
  output logic host_ready,
  output logic host_irq,
  output logic [11:0] sdram_a,
  output logic [1:0] sdram_ba,
  output logic sdram_cs_n,
  output logic sdram_ras_n,
  output logic sdram_cas_n,
  output logic sdram_we_n,
  output logic sdram_cke,
  output logic sdram_dqm,
  output logic [15:0] sdram_dq_out,
  output logic [15:0] sdram_dq_oe,
  input  logic [15:0] sdram_dq_in,
  output logic sdram_clk_out,
  output logic [5:0] video_r,
  output logic [5:0] video_g,
  output logic [5:0] video_b,
  output logic video_hsync,
  output logic video_vsync,
  output logic video_de
);

  import fbd_pkg::*;

  // clocks and resets
  logic clk_core;
  logic clk_mem;
  logic clk_pix;
  logic clk_host;
  logic clk_mem_fb;
  logic rst_core_n;
  logic rst_mem_n;
  logic rst_pix_n;
  logic rst_host_n;
  logic rst_mem_fb_n;
  logic rst_config_n;
  logic [3:0] shift_phase;
  logic soft_reset_core;
  logic soft_reset_mem;
  logic soft_reset_pix;

  // host side
  logic queue_reset_n;
  logic queue_write_valid;
  logic queue_write_ready;
  logic [31:0] queue_write_data;
  logic queue_valid;
  logic queue_ready;
  logic [31:0] queue_data;
  logic irq_toggle;
  logic irq_ack_toggle;
  logic vblank_toggle;

  // engine command bus
  logic [31:0] engine_data;
  logic engine_first;
  logic engine_last;
  logic fill_valid;
  logic fill_ready;
  logic fill_idle;
  logic palette_valid;
  logic palette_ready;
  logic palette_idle;
  logic xform_valid;
  logic xform_ready;
  logic xform_idle;
  logic copy_valid;
  logic copy_ready;
  logic copy_idle;
  logic order_valid;
  logic order_ready;
  logic [1:0] order_engine;
  logic cache_ready;
  logic cache_idle;
  logic flush_valid;
  logic flush_ready;

  // configuration
  logic [8:0] cfg_scan_base;
  logic [11:0] cfg_h_active;
  logic [11:0] cfg_h_front;
  logic [11:0] cfg_h_sync;
  logic [11:0] cfg_h_back;
  logic [11:0] cfg_v_active;
  logic [11:0] cfg_v_front;
  logic [11:0] cfg_v_sync;
  logic [11:0] cfg_v_back;

  // cache write ports, indexed by engine number
  logic [3:0] wr_valid;
  logic [3:0] wr_ready;
  logic [3:0][15:0] wr_tile;
  logic [3:0] wr_half;
  logic [3:0][31:0] wr_mask;
  logic [3:0][511:0] wr_data;
  logic [3:0] wr_first;
  logic [3:0] wr_last;
  logic [3:0] wr_whole;
  logic [3:0] wr_last_tile;

  // copy source reads
  logic rd_valid;
  logic rd_ready;
  logic [15:0] rd_tile;
  logic rd_half;
  logic rd_first;
  logic rd_last;
  logic rd_data_valid;
  logic [511:0] rd_data;

  // cache to memory bridge
  logic mreq_valid;
  logic mreq_ready;
  logic mreq_write;
  logic [15:0] mreq_tile;
  logic mwdata_valid;
  logic mwdata_ready;
  logic [63:0] mwdata;
  logic mrdata_valid;
  logic mrdata_ready;
  logic [63:0] mrdata;
  logic bridge_reset;
  logic bridge_drained;

  // memory side
  logic bridge_req_valid;
  logic bridge_req_ready;
  logic bridge_req_write;
  logic [15:0] bridge_req_tile;
  logic bridge_wdata_start;
  logic bridge_wdata_valid;
  logic bridge_wdata_ready;
  logic [15:0] bridge_wdata;
  logic bridge_rdata_start;
  logic bridge_rdata_room;
  logic bridge_rdata_reserve;
  logic bridge_rdata_valid;
  logic [15:0] bridge_rdata;
  logic bridge_flush;
  logic bridge_idle;
  logic run_valid;
  logic run_ready;
  logic [1:0] run_bank;
  logic [11:0] run_row;
  logic [2:0] run_line;
  logic [1:0] run_tiles;
  logic run_data_valid;
  logic [15:0] run_data;
  logic cmd_cs_n;
  logic cmd_ras_n;
  logic cmd_cas_n;
  logic cmd_we_n;
  logic cmd_cke;
  logic cmd_dqm;
  logic [1:0] cmd_bank;
  logic [11:0] cmd_addr;
  logic [15:0] cmd_dq_out;
  logic cmd_dq_oe;
  logic [15:0] read_data;

  // scanout
  logic fifo_write;
  logic [31:0] fifo_write_data;
  logic fifo_write_live;
  logic [8:0] fifo_write_level;
  logic fifo_read_live;
  logic fifo_read_valid;
  logic fifo_read_ready;
  logic [31:0] fifo_read_data;
  logic [8:0] fifo_read_level;
  logic fifo_restart;
  logic timing_de;
  logic timing_hsync;
  logic timing_vsync;
  logic timing_frame_start;
  logic [11:0] timing_h_active;
  logic [11:0] timing_v_active;

  clock_reset u_clock_reset (
    .clk_core_pad    (clk_core_pad),
    .clk_mem_pad     (clk_mem_pad),
    .clk_pix_pad     (clk_pix_pad),
    .clk_mem_fb_pad  (clk_mem_fb_pad),
    .rst_n_pad       (rst_n_pad),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .shift_phase     (shift_phase),
    .soft_reset_core (soft_reset_core),
    .soft_reset_mem  (soft_reset_mem),
    .soft_reset_pix  (soft_reset_pix),
    .clk_core        (clk_core),
    .clk_mem         (clk_mem),
    .clk_pix         (clk_pix),
    .clk_host        (clk_host),
    .clk_mem_fb      (clk_mem_fb),
    .rst_core_n      (rst_core_n),
    .rst_mem_n       (rst_mem_n),
    .rst_pix_n       (rst_pix_n),
    .rst_host_n      (rst_host_n),
    .rst_mem_fb_n    (rst_mem_fb_n),
    .rst_config_n    (rst_config_n)
  );

  assign clk_host_root = clk_host;
  assign clk_pix_root = clk_pix;

  shift_phase u_shift_phase (
    .clk_test    (clk_core),
    .rst_n       (rst_n_pad),
    .test_mode   (test_mode),
    .phase       (shift_phase)
  );

  // host bus and command queue
  host_if u_host_if (
    .clk_host          (clk_host),
    .rst_host_n        (rst_host_n),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .shift_phase       (shift_phase),
    .host_data         (host_data),
    .host_valid        (host_valid),
    .host_ready        (host_ready),
    .host_irq          (host_irq),
    .queue_reset_n     (queue_reset_n),
    .queue_write_valid (queue_write_valid),
    .queue_write_ready (queue_write_ready),
    .queue_write_data  (queue_write_data),
    .irq_toggle        (irq_toggle),
    .irq_ack_toggle    (irq_ack_toggle)
  );

  cmd_queue u_cmd_queue (
    .clk_host    (clk_host),
    .rst_host_n  (rst_host_n),
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .shift_phase (shift_phase),
    .write_reset_n (queue_reset_n),
    .write_valid (queue_write_valid),
    .write_ready (queue_write_ready),
    .write_data  (queue_write_data),
    .read_valid  (queue_valid),
    .read_ready  (queue_ready),
    .read_data   (queue_data)
  );

  // parser
  cmd_parser u_cmd_parser (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .rst_config_n    (rst_config_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .shift_phase     (shift_phase),
    .queue_valid     (queue_valid),
    .queue_ready     (queue_ready),
    .queue_data      (queue_data),
    .engine_data     (engine_data),
    .engine_first    (engine_first),
    .engine_last     (engine_last),
    .fill_valid      (fill_valid),
    .fill_ready      (fill_ready),
    .fill_idle       (fill_idle),
    .palette_valid   (palette_valid),
    .palette_ready   (palette_ready),
    .palette_idle    (palette_idle),
    .xform_valid     (xform_valid),
    .xform_ready     (xform_ready),
    .xform_idle      (xform_idle),
    .copy_valid      (copy_valid),
    .copy_ready      (copy_ready),
    .copy_idle       (copy_idle),
    .order_valid     (order_valid),
    .order_ready     (order_ready),
    .order_engine    (order_engine),
    .cache_ready     (cache_ready),
    .cache_idle      (cache_idle),
    .bridge_drained  (bridge_drained),
    .flush_valid     (flush_valid),
    .flush_ready     (flush_ready),
    .cfg_scan_base   (cfg_scan_base),
    .cfg_h_active    (cfg_h_active),
    .cfg_h_front     (cfg_h_front),
    .cfg_h_sync      (cfg_h_sync),
    .cfg_h_back      (cfg_h_back),
    .cfg_v_active    (cfg_v_active),
    .cfg_v_front     (cfg_v_front),
    .cfg_v_sync      (cfg_v_sync),
    .cfg_v_back      (cfg_v_back),
    .soft_reset_core (soft_reset_core),
    .soft_reset_mem  (soft_reset_mem),
    .soft_reset_pix  (soft_reset_pix),
    .irq_toggle      (irq_toggle),
    .irq_ack_toggle  (irq_ack_toggle),
    .vblank_toggle   (vblank_toggle)
  );

  // engines
  fill_unit u_fill_unit (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .shift_phase  (shift_phase),
    .cmd_valid    (fill_valid),
    .cmd_ready    (fill_ready),
    .cmd_data     (engine_data),
    .cmd_first    (engine_first),
    .cmd_last     (engine_last),
    .idle         (fill_idle),
    .wr_valid     (wr_valid[ENGINE_FILL]),
    .wr_ready     (wr_ready[ENGINE_FILL]),
    .wr_tile      (wr_tile[ENGINE_FILL]),
    .wr_half      (wr_half[ENGINE_FILL]),
    .wr_mask      (wr_mask[ENGINE_FILL]),
    .wr_data      (wr_data[ENGINE_FILL]),
    .wr_first     (wr_first[ENGINE_FILL]),
    .wr_last      (wr_last[ENGINE_FILL]),
    .wr_whole     (wr_whole[ENGINE_FILL]),
    .wr_last_tile (wr_last_tile[ENGINE_FILL])
  );

  palette_dec u_palette_dec (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .shift_phase  (shift_phase),
    .cmd_valid    (palette_valid),
    .cmd_ready    (palette_ready),
    .cmd_data     (engine_data),
    .cmd_first    (engine_first),
    .cmd_last     (engine_last),
    .idle         (palette_idle),
    .wr_valid     (wr_valid[ENGINE_PALETTE]),
    .wr_ready     (wr_ready[ENGINE_PALETTE]),
    .wr_tile      (wr_tile[ENGINE_PALETTE]),
    .wr_half      (wr_half[ENGINE_PALETTE]),
    .wr_mask      (wr_mask[ENGINE_PALETTE]),
    .wr_data      (wr_data[ENGINE_PALETTE]),
    .wr_first     (wr_first[ENGINE_PALETTE]),
    .wr_last      (wr_last[ENGINE_PALETTE]),
    .wr_whole     (wr_whole[ENGINE_PALETTE]),
    .wr_last_tile (wr_last_tile[ENGINE_PALETTE])
  );

  xform_dec #(
    .XFORM_LANES (XFORM_LANES)
  ) u_xform_dec (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .shift_phase  (shift_phase),
    .cmd_valid    (xform_valid),
    .cmd_ready    (xform_ready),
    .cmd_data     (engine_data),
    .cmd_first    (engine_first),
    .cmd_last     (engine_last),
    .idle         (xform_idle),
    .wr_valid     (wr_valid[ENGINE_XFORM]),
    .wr_ready     (wr_ready[ENGINE_XFORM]),
    .wr_tile      (wr_tile[ENGINE_XFORM]),
    .wr_half      (wr_half[ENGINE_XFORM]),
    .wr_mask      (wr_mask[ENGINE_XFORM]),
    .wr_data      (wr_data[ENGINE_XFORM]),
    .wr_first     (wr_first[ENGINE_XFORM]),
    .wr_last      (wr_last[ENGINE_XFORM]),
    .wr_whole     (wr_whole[ENGINE_XFORM]),
    .wr_last_tile (wr_last_tile[ENGINE_XFORM])
  );

  copy_engine u_copy_engine (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .shift_phase   (shift_phase),
    .cmd_valid     (copy_valid),
    .cmd_ready     (copy_ready),
    .cmd_data      (engine_data),
    .cmd_first     (engine_first),
    .cmd_last      (engine_last),
    .idle          (copy_idle),
    .wr_valid      (wr_valid[ENGINE_COPY]),
    .wr_ready      (wr_ready[ENGINE_COPY]),
    .wr_tile       (wr_tile[ENGINE_COPY]),
    .wr_half       (wr_half[ENGINE_COPY]),
    .wr_mask       (wr_mask[ENGINE_COPY]),
    .wr_data       (wr_data[ENGINE_COPY]),
    .wr_first      (wr_first[ENGINE_COPY]),
    .wr_last       (wr_last[ENGINE_COPY]),
    .wr_whole      (wr_whole[ENGINE_COPY]),
    .wr_last_tile  (wr_last_tile[ENGINE_COPY]),
    .rd_valid      (rd_valid),
    .rd_ready      (rd_ready),
    .rd_tile       (rd_tile),
    .rd_half       (rd_half),
    .rd_first      (rd_first),
    .rd_last       (rd_last),
    .rd_data_valid (rd_data_valid),
    .rd_data       (rd_data)
  );

  // tile cache
  tile_cache u_tile_cache (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .shift_phase   (shift_phase),
    .wr_valid      (wr_valid),
    .wr_ready      (wr_ready),
    .wr_tile       (wr_tile),
    .wr_half       (wr_half),
    .wr_mask       (wr_mask),
    .wr_data       (wr_data),
    .wr_first      (wr_first),
    .wr_last       (wr_last),
    .wr_whole      (wr_whole),
    .wr_last_tile  (wr_last_tile),
    .rd_valid      (rd_valid),
    .rd_ready      (rd_ready),
    .rd_tile       (rd_tile),
    .rd_half       (rd_half),
    .rd_first      (rd_first),
    .rd_last       (rd_last),
    .rd_data_valid (rd_data_valid),
    .rd_data       (rd_data),
    .order_valid   (order_valid),
    .order_ready   (order_ready),
    .order_engine  (order_engine),
    .cache_ready   (cache_ready),
    .cache_idle    (cache_idle),
    .flush_valid   (flush_valid),
    .flush_ready   (flush_ready),
    .mreq_valid    (mreq_valid),
    .mreq_ready    (mreq_ready),
    .mreq_write    (mreq_write),
    .mreq_tile     (mreq_tile),
    .mwdata_valid  (mwdata_valid),
    .mwdata_ready  (mwdata_ready),
    .mwdata        (mwdata),
    .mrdata_valid  (mrdata_valid),
    .mrdata_ready  (mrdata_ready),
    .mrdata        (mrdata),
    .bridge_reset  (bridge_reset)
  );

  // memory side
  mem_bridge u_mem_bridge (
    .clk_core             (clk_core),
    .rst_core_n           (rst_core_n),
    .clk_mem              (clk_mem),
    .rst_mem_n            (rst_mem_n),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .shift_phase          (shift_phase),
    .mreq_valid           (mreq_valid),
    .mreq_ready           (mreq_ready),
    .mreq_write           (mreq_write),
    .mreq_tile            (mreq_tile),
    .mwdata_valid         (mwdata_valid),
    .mwdata_ready         (mwdata_ready),
    .mwdata               (mwdata),
    .mrdata_valid         (mrdata_valid),
    .mrdata_ready         (mrdata_ready),
    .mrdata               (mrdata),
    .bridge_reset         (bridge_reset),
    .bridge_drained       (bridge_drained),
    .bridge_req_valid     (bridge_req_valid),
    .bridge_req_ready     (bridge_req_ready),
    .bridge_req_write     (bridge_req_write),
    .bridge_req_tile      (bridge_req_tile),
    .bridge_wdata_start   (bridge_wdata_start),
    .bridge_wdata_valid   (bridge_wdata_valid),
    .bridge_wdata_ready   (bridge_wdata_ready),
    .bridge_wdata         (bridge_wdata),
    .bridge_rdata_start   (bridge_rdata_start),
    .bridge_rdata_room    (bridge_rdata_room),
    .bridge_rdata_reserve (bridge_rdata_reserve),
    .bridge_rdata_valid   (bridge_rdata_valid),
    .bridge_rdata         (bridge_rdata),
    .bridge_flush         (bridge_flush),
    .bridge_idle          (bridge_idle)
  );

  sdram_ctrl u_sdram_ctrl (
    .clk_mem              (clk_mem),
    .rst_mem_n            (rst_mem_n),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .shift_phase          (shift_phase),
    .run_valid            (run_valid),
    .run_ready            (run_ready),
    .run_bank             (run_bank),
    .run_row              (run_row),
    .run_line             (run_line),
    .run_tiles            (run_tiles),
    .run_data_valid       (run_data_valid),
    .run_data             (run_data),
    .bridge_req_valid     (bridge_req_valid),
    .bridge_req_ready     (bridge_req_ready),
    .bridge_req_write     (bridge_req_write),
    .bridge_req_tile      (bridge_req_tile),
    .bridge_wdata_start   (bridge_wdata_start),
    .bridge_wdata_valid   (bridge_wdata_valid),
    .bridge_wdata_ready   (bridge_wdata_ready),
    .bridge_wdata         (bridge_wdata),
    .bridge_rdata_start   (bridge_rdata_start),
    .bridge_rdata_room    (bridge_rdata_room),
    .bridge_rdata_reserve (bridge_rdata_reserve),
    .bridge_rdata_valid   (bridge_rdata_valid),
    .bridge_rdata         (bridge_rdata),
    .bridge_flush         (bridge_flush),
    .bridge_idle          (bridge_idle),
    .cmd_cs_n             (cmd_cs_n),
    .cmd_ras_n            (cmd_ras_n),
    .cmd_cas_n            (cmd_cas_n),
    .cmd_we_n             (cmd_we_n),
    .cmd_cke              (cmd_cke),
    .cmd_dqm              (cmd_dqm),
    .cmd_bank             (cmd_bank),
    .cmd_addr             (cmd_addr),
    .cmd_dq_out           (cmd_dq_out),
    .cmd_dq_oe            (cmd_dq_oe),
    .read_data            (read_data)
  );

  sdram_phy u_sdram_phy (
    .clk_mem       (clk_mem),
    .rst_mem_n     (rst_mem_n),
    .clk_mem_fb    (clk_mem_fb),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .shift_phase   (shift_phase),
    .cmd_cs_n      (cmd_cs_n),
    .cmd_ras_n     (cmd_ras_n),
    .cmd_cas_n     (cmd_cas_n),
    .cmd_we_n      (cmd_we_n),
    .cmd_cke       (cmd_cke),
    .cmd_dqm       (cmd_dqm),
    .cmd_bank      (cmd_bank),
    .cmd_addr      (cmd_addr),
    .cmd_dq_out    (cmd_dq_out),
    .cmd_dq_oe     (cmd_dq_oe),
    .read_data     (read_data),
    .sdram_a       (sdram_a),
    .sdram_ba      (sdram_ba),
    .sdram_cs_n    (sdram_cs_n),
    .sdram_ras_n   (sdram_ras_n),
    .sdram_cas_n   (sdram_cas_n),
    .sdram_we_n    (sdram_we_n),
    .sdram_cke     (sdram_cke),
    .sdram_dqm     (sdram_dqm),
    .sdram_dq_out  (sdram_dq_out),
    .sdram_dq_oe   (sdram_dq_oe),
    .sdram_dq_in   (sdram_dq_in),
    .sdram_clk_out (sdram_clk_out)
  );

  // scanout
  scan_fetch u_scan_fetch (
    .clk_mem        (clk_mem),
    .rst_mem_n      (rst_mem_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .shift_phase    (shift_phase),
    .cfg_scan_base  (cfg_scan_base),
    .cfg_h_active   (cfg_h_active),
    .cfg_v_active   (cfg_v_active),
    .vblank_toggle  (vblank_toggle),
    .run_valid      (run_valid),
    .run_ready      (run_ready),
    .run_bank       (run_bank),
    .run_row        (run_row),
    .run_line       (run_line),
    .run_tiles      (run_tiles),
    .run_data_valid (run_data_valid),
    .run_data       (run_data),
    .fifo_live      (fifo_write_live),
    .fifo_level     (fifo_write_level),
    .fifo_write     (fifo_write),
    .fifo_data      (fifo_write_data)
  );

  scanout_fifo u_scanout_fifo (
    .clk_mem      (clk_mem),
    .rst_mem_n    (rst_mem_n),
    .clk_pix      (clk_pix),
    .rst_pix_n    (rst_pix_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .shift_phase  (shift_phase),
    .write_valid  (fifo_write),
    .write_data   (fifo_write_data),
    .write_live   (fifo_write_live),
    .write_level  (fifo_write_level),
    .read_live    (fifo_read_live),
    .read_valid   (fifo_read_valid),
    .read_ready   (fifo_read_ready),
    .read_data    (fifo_read_data),
    .read_level   (fifo_read_level),
    .read_restart (fifo_restart)
  );

  video_timing u_video_timing (
    .clk_pix            (clk_pix),
    .rst_pix_n          (rst_pix_n),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .shift_phase        (shift_phase),
    .cfg_h_active       (cfg_h_active),
    .cfg_h_front        (cfg_h_front),
    .cfg_h_sync         (cfg_h_sync),
    .cfg_h_back         (cfg_h_back),
    .cfg_v_active       (cfg_v_active),
    .cfg_v_front        (cfg_v_front),
    .cfg_v_sync         (cfg_v_sync),
    .cfg_v_back         (cfg_v_back),
    .timing_de          (timing_de),
    .timing_hsync       (timing_hsync),
    .timing_vsync       (timing_vsync),
    .timing_frame_start (timing_frame_start),
    .timing_h_active    (timing_h_active),
    .timing_v_active    (timing_v_active),
    .vblank_toggle      (vblank_toggle)
  );

  video_out u_video_out (
    .clk_pix            (clk_pix),
    .rst_pix_n          (rst_pix_n),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .shift_phase        (shift_phase),
    .timing_de          (timing_de),
    .timing_hsync       (timing_hsync),
    .timing_vsync       (timing_vsync),
    .timing_frame_start (timing_frame_start),
    .timing_h_active    (timing_h_active),
    .timing_v_active    (timing_v_active),
    .fifo_live          (fifo_read_live),
    .fifo_valid         (fifo_read_valid),
    .fifo_ready         (fifo_read_ready),
    .fifo_data          (fifo_read_data),
    .fifo_level         (fifo_read_level),
    .fifo_restart       (fifo_restart),
    .video_r            (video_r),
    .video_g            (video_g),
    .video_b            (video_b),
    .video_hsync        (video_hsync),
    .video_vsync        (video_vsync),
    .video_de           (video_de)
  );

endmodule
