// Command parser. It reads the queue one word a cycle, runs configuration,
// interrupt, vertical-blank and flush commands itself, and passes each tile
// command to its engine over one registered word bus after pushing the engine
// number into the lookup order queue. Fills and copies are held whole until
// their rectangle has been checked, so one outside the surface is dropped
// before any word reaches an engine. A palette or transform tile outside the
// surface is read to its end with no word passed on. Configuration writes and
// interrupts wait until every earlier command's cache writes have landed.
module cmd_parser
  import fbd_pkg::*;
(
  input  logic clk_core,
  input  logic rst_core_n,
  input  logic rst_config_n,
  input  logic scan_en,
  input  logic test_mode,
  input  logic [3:0] shift_phase,
  input  logic queue_valid,
  output logic queue_ready,
  input  logic [31:0] queue_data,
  output logic [31:0] engine_data,
  output logic engine_first,
  output logic engine_last,
  output logic fill_valid,
  input  logic fill_ready,
  input  logic fill_idle,
  output logic palette_valid,
  input  logic palette_ready,
  input  logic palette_idle,
  output logic xform_valid,
  input  logic xform_ready,
  input  logic xform_idle,
  output logic copy_valid,
  input  logic copy_ready,
  input  logic copy_idle,
  output logic order_valid,
  input  logic order_ready,
  output logic [1:0] order_engine,
  input  logic cache_ready,
  input  logic cache_idle,
  input  logic bridge_drained,
  output logic flush_valid,
  input  logic flush_ready,
  output logic [8:0] cfg_scan_base,
  output logic [11:0] cfg_h_active,
  output logic [11:0] cfg_h_front,
  output logic [11:0] cfg_h_sync,
  output logic [11:0] cfg_h_back,
  output logic [11:0] cfg_v_active,
  output logic [11:0] cfg_v_front,
  output logic [11:0] cfg_v_sync,
  output logic [11:0] cfg_v_back,
  output logic soft_reset_core,
  output logic soft_reset_mem,
  output logic soft_reset_pix,
  output logic irq_toggle,
  input  logic irq_ack_toggle,
  input  logic vblank_toggle
);

  // The timing registers change this many cycles after the pixel soft-reset
  // pulse. The reset is stretched and synchronised on its way to the pixel
  // and memory domains, and this lands the change well inside it.
  localparam logic [3:0] CONFIG_SETTLE_CYCLES = 4'd10;

  typedef enum logic [3:0] {
    STATE_HEAD,
    STATE_PASS,
    STATE_RECT_COLLECT,
    STATE_RECT_CHECK,
    STATE_RECT_SEND,
    STATE_CONFIG_VALUE,
    STATE_CONFIG_WAIT,
    STATE_CONFIG_SETTLE,
    STATE_IRQ,
    STATE_VBLANK,
    STATE_FLUSH_WAIT,
    STATE_FLUSH_REQUEST,
    STATE_FLUSH_DRAIN,
    STATE_HALT
  } state_t;

  logic control_clk;
  logic config_clk;
  logic output_clk;
  logic scan_base_clk;
  logic h_timing0_clk;
  logic h_timing1_clk;
  logic v_timing0_clk;
  logic v_timing1_clk;

  state_t state;
  logic [7:0] words_left;
  logic length_in_next;
  logic pass_drop;
  logic order_done;
  logic [1:0] quiet_count;
  logic [1:0] rect_index;
  logic rect_copy;
  logic [31:0] rect_words [4];
  logic [7:0] config_register;
  logic [31:0] config_value;
  logic [3:0] settle_count;
  logic out_valid;
  logic [1:0] out_engine;
  logic irq_acknowledged;
  logic vblank_synced;
  logic vblank_previous;

  logic [3:0] opcode;
  logic target_ready;
  logic out_fire;
  logic can_load;
  logic landed;
  logic config_go;
  logic vblank_event;
  logic rect_inside;
  logic tile_inside;
  logic [1:0] rect_last_index;
  logic rect_fits;
  logic [11:0] source_x_end;
  logic [12:0] source_y_end;
  logic [11:0] destination_x_end;
  logic [12:0] destination_y_end;
  logic pass_last;
  logic [7:0] pass_words_left;

  logic load_out;
  logic [31:0] load_data;
  logic load_first;
  logic load_last;
  logic [1:0] load_engine;
  logic rect_write;
  logic settings_write;

  clock_gate u_cg_control (
    .clk        (clk_core),
    .enable     (1'b1),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .test_phase (shift_phase[0]),
    .gated_clk  (control_clk)
  );

  clock_gate u_cg_config (
    .clk        (clk_core),
    .enable     (state == STATE_CONFIG_VALUE),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .test_phase (shift_phase[2]),
    .gated_clk  (config_clk)
  );

  clock_gate u_cg_output (
    .clk        (clk_core),
    .enable     (load_out),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .test_phase (shift_phase[3]),
    .gated_clk  (output_clk)
  );

  // handshakes from other domains
  // irq_toggle is a level request: it rises for one interrupt and falls
  // once host_if has acknowledged it. A core reset clears the request, and
  // host_if then drops its acknowledge without raising host_irq.
  sync_2ff u_sync_irq_ack (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .test_phase (shift_phase[1]),
    .async_in   (irq_ack_toggle),
    .sync_out   (irq_acknowledged)
  );

  sync_2ff u_sync_vblank (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .test_phase (shift_phase[2]),
    .async_in   (vblank_toggle),
    .sync_out   (vblank_synced)
  );

  assign vblank_event = vblank_synced ^ vblank_previous;

  // engine word bus
  assign fill_valid = out_valid & (out_engine == ENGINE_FILL);
  assign palette_valid = out_valid & (out_engine == ENGINE_PALETTE);
  assign xform_valid = out_valid & (out_engine == ENGINE_XFORM);
  assign copy_valid = out_valid & (out_engine == ENGINE_COPY);

  always_comb begin
    case (out_engine)
      ENGINE_FILL: target_ready = fill_ready;
      ENGINE_PALETTE: target_ready = palette_ready;
      ENGINE_XFORM: target_ready = xform_ready;
      default: target_ready = copy_ready;
    endcase
  end

  assign out_fire = out_valid & target_ready;
  assign can_load = ~out_valid | target_ready;

  // landed check
  // Engines and the cache report idle from their own registers, which may
  // trail a handshake by a cycle. We therefore also ask for three quiet
  // cycles after the last word, order push or flush request.
  assign landed = fill_idle & palette_idle & xform_idle & copy_idle & cache_idle & ~out_valid & (quiet_count == 2'd3);

  // A core soft reset also waits for the bridge to drain, because the reset
  // would cut any write-back still in its FIFOs with masked words.
  assign config_go = landed & (bridge_drained | (config_register != REG_SOFT_RESET) | ~config_value[0]);

  // rectangle check
  // The verdict is taken as the size word arrives, from that word and the
  // stored positions, and registered so that order_valid leaves from a flop.
  assign source_x_end = {1'b0, rect_words[1][10:0]} + {1'b0, queue_data[10:0]};
  assign source_y_end = {1'b0, rect_words[1][27:16]} + {1'b0, queue_data[27:16]};
  assign destination_x_end = {1'b0, rect_words[2][10:0]} + {1'b0, queue_data[10:0]};
  assign destination_y_end = {1'b0, rect_words[2][27:16]} + {1'b0, queue_data[27:16]};
  assign rect_last_index = rect_copy ? 2'd3 : 2'd2;

  always_comb begin
    rect_fits = (queue_data[10:0] != '0) & (queue_data[27:16] != '0);
    rect_fits = rect_fits & (source_x_end <= 12'(SURFACE_WIDTH)) & (source_y_end <= 13'(SURFACE_HEIGHT));
    if (rect_copy) begin
      rect_fits = rect_fits & (destination_x_end <= 12'(SURFACE_WIDTH)) & (destination_y_end <= 13'(SURFACE_HEIGHT));
    end
  end

  // tile position check for PALETTE_TILE and XFORM_TILE
  assign tile_inside = (queue_data[7:0] < 8'(SURFACE_TILES_X)) & (queue_data[24:16] < 9'(SURFACE_TILES_Y));

  // pass-through length
  // XFORM_TILE gives its length in word 1, so that word reloads the count.
  always_comb begin
    if (length_in_next) begin
      pass_words_left = queue_data[31:24];
      pass_last = queue_data[31:24] == 8'd0;
    end else begin
      pass_words_left = words_left - 8'd1;
      pass_last = words_left == 8'd1;
    end
  end

  // decode and dispatch
  assign opcode = queue_data[31:28];

  always_comb begin
    queue_ready = 1'b0;
    order_valid = 1'b0;
    order_engine = ENGINE_FILL;
    flush_valid = 1'b0;
    load_out = 1'b0;
    load_data = queue_data;
    load_first = 1'b0;
    load_last = 1'b0;
    load_engine = out_engine;
    rect_write = 1'b0;
    settings_write = 1'b0;

    case (state)
      STATE_HEAD: begin
        if (cache_ready && queue_valid) begin
          case (opcode)
            OP_FILL, OP_COPY: begin
              queue_ready = 1'b1;
              rect_write = 1'b1;
            end
            OP_PALETTE_LOAD: begin
              queue_ready = can_load;
              load_out = can_load;
              load_first = 1'b1;
              load_engine = ENGINE_PALETTE;
            end
            OP_PALETTE_TILE, OP_XFORM_TILE: begin
              order_engine = (opcode == OP_XFORM_TILE) ? ENGINE_XFORM : ENGINE_PALETTE;
              if (tile_inside) begin
                order_valid = ~order_done;
                queue_ready = can_load & (order_done | order_ready);
                load_out = queue_ready;
                load_first = 1'b1;
                load_engine = order_engine;
              end else begin
                queue_ready = 1'b1;
              end
            end
            default: begin
              queue_ready = 1'b1;
            end
          endcase
        end
      end

      // dropped tiles are read through without a word to the engine
      STATE_PASS: begin
        if (cache_ready && queue_valid) begin
          queue_ready = pass_drop | can_load;
          load_out = ~pass_drop & can_load;
          load_last = pass_last;
        end
      end

      STATE_RECT_COLLECT: begin
        if (cache_ready && queue_valid) begin
          queue_ready = 1'b1;
          rect_write = 1'b1;
        end
      end

      STATE_RECT_CHECK: begin
        order_valid = cache_ready & rect_inside;
        order_engine = rect_copy ? ENGINE_COPY : ENGINE_FILL;
      end

      STATE_RECT_SEND: begin
        load_out = can_load;
        load_data = rect_words[rect_index];
        load_first = rect_index == 2'd0;
        load_last = rect_index == rect_last_index;
        load_engine = rect_copy ? ENGINE_COPY : ENGINE_FILL;
      end

      STATE_CONFIG_VALUE: begin
        queue_ready = cache_ready & queue_valid;
      end

      STATE_CONFIG_SETTLE: begin
        settings_write = settle_count == 4'd0;
      end

      STATE_FLUSH_REQUEST: begin
        flush_valid = 1'b1;
      end

      default: begin
      end
    endcase
  end

  // state machine
  always_ff @(posedge control_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      state <= STATE_HEAD;
      words_left <= '0;
      length_in_next <= 1'b0;
      pass_drop <= 1'b0;
      order_done <= 1'b0;
      quiet_count <= '0;
      rect_index <= '0;
      rect_copy <= 1'b0;
      rect_inside <= 1'b0;
      config_register <= '0;
      settle_count <= '0;
      out_valid <= 1'b0;
      out_engine <= ENGINE_FILL;
      soft_reset_core <= 1'b0;
      soft_reset_mem <= 1'b0;
      soft_reset_pix <= 1'b0;
      irq_toggle <= 1'b0;
      vblank_previous <= 1'b0;
    end else begin
      soft_reset_core <= 1'b0;
      soft_reset_mem <= 1'b0;
      soft_reset_pix <= 1'b0;
      vblank_previous <= vblank_synced;

      if (out_fire || (order_valid && order_ready) || (flush_valid && flush_ready)) begin
        quiet_count <= '0;
      end else if (quiet_count != 2'd3) begin
        quiet_count <= quiet_count + 2'd1;
      end

      if (load_out) begin
        out_valid <= 1'b1;
        out_engine <= load_engine;
      end else if (out_fire) begin
        out_valid <= 1'b0;
      end

      if (irq_toggle && irq_acknowledged) begin
        irq_toggle <= 1'b0;
      end

      case (state)
        STATE_HEAD: begin
          if (cache_ready && queue_valid) begin
            case (opcode)
              OP_CONFIG: begin
                config_register <= queue_data[7:0];
                state <= STATE_CONFIG_VALUE;
              end
              OP_IRQ: begin
                state <= STATE_IRQ;
              end
              OP_WAIT_VBLANK: begin
                state <= STATE_VBLANK;
              end
              OP_FLUSH: begin
                state <= STATE_FLUSH_WAIT;
              end
              OP_FILL, OP_COPY: begin
                rect_copy <= opcode == OP_COPY;
                rect_index <= 2'd1;
                state <= STATE_RECT_COLLECT;
              end
              OP_PALETTE_LOAD: begin
                if (can_load) begin
                  words_left <= {1'b0, queue_data[7:1]} + 8'd1;
                  length_in_next <= 1'b0;
                  pass_drop <= 1'b0;
                  state <= STATE_PASS;
                end
              end
              OP_PALETTE_TILE: begin
                if (queue_ready) begin
                  words_left <= {3'b0, queue_data[13:9]} + 8'd1;
                  length_in_next <= 1'b0;
                  pass_drop <= ~tile_inside;
                  order_done <= 1'b0;
                  state <= STATE_PASS;
                end else if (order_ready) begin
                  order_done <= 1'b1;
                end
              end
              OP_XFORM_TILE: begin
                if (queue_ready) begin
                  words_left <= 8'd1;
                  length_in_next <= 1'b1;
                  pass_drop <= ~tile_inside;
                  order_done <= 1'b0;
                  state <= STATE_PASS;
                end else if (order_ready) begin
                  order_done <= 1'b1;
                end
              end
              default: begin
              end
            endcase
          end
        end

        STATE_PASS: begin
          if (queue_ready) begin
            words_left <= pass_words_left;
            length_in_next <= 1'b0;
            if (pass_last) begin
              state <= STATE_HEAD;
            end
          end
        end

        STATE_RECT_COLLECT: begin
          if (queue_ready) begin
            rect_index <= rect_index + 2'd1;
            if (rect_index == rect_last_index) begin
              rect_inside <= rect_fits;
              state <= STATE_RECT_CHECK;
            end
          end
        end

        STATE_RECT_CHECK: begin
          rect_index <= 2'd0;
          if (cache_ready && !rect_inside) begin
            state <= STATE_HEAD;
          end else if (order_valid && order_ready) begin
            state <= STATE_RECT_SEND;
          end
        end

        STATE_RECT_SEND: begin
          if (load_out) begin
            rect_index <= rect_index + 2'd1;
            if (load_last) begin
              rect_index <= 2'd0;
              state <= STATE_HEAD;
            end
          end
        end

        STATE_CONFIG_VALUE: begin
          if (queue_ready) begin
            state <= STATE_CONFIG_WAIT;
          end
        end

        STATE_CONFIG_WAIT: begin
          if (config_go) begin
            if (config_register >= REG_SCAN_BASE && config_register <= REG_V_TIMING1) begin
              soft_reset_pix <= 1'b1;
              settle_count <= CONFIG_SETTLE_CYCLES;
              state <= STATE_CONFIG_SETTLE;
            end else if (config_register == REG_SOFT_RESET) begin
              soft_reset_core <= config_value[0];
              soft_reset_mem <= config_value[1];
              soft_reset_pix <= config_value[2];
              if (config_value[0]) begin
                state <= STATE_HALT;
              end else begin
                state <= STATE_HEAD;
              end
            end else begin
              state <= STATE_HEAD;
            end
          end
        end

        STATE_CONFIG_SETTLE: begin
          settle_count <= settle_count - 4'd1;
          if (settings_write) begin
            state <= STATE_HEAD;
          end
        end

        STATE_IRQ: begin
          if (landed && !irq_toggle && !irq_acknowledged) begin
            irq_toggle <= 1'b1;
            state <= STATE_HEAD;
          end
        end

        STATE_VBLANK: begin
          if (vblank_event) begin
            state <= STATE_HEAD;
          end
        end

        STATE_FLUSH_WAIT: begin
          if (landed) begin
            state <= STATE_FLUSH_REQUEST;
          end
        end

        STATE_FLUSH_REQUEST: begin
          if (flush_ready) begin
            state <= STATE_FLUSH_DRAIN;
          end
        end

        STATE_FLUSH_DRAIN: begin
          if (landed) begin
            state <= STATE_HEAD;
          end
        end

        // A core soft reset reaches this unit a few cycles after its pulse.
        // Nothing more is read in the meantime, so that every queued command
        // is dropped with the queue.
        STATE_HALT: begin
        end

        default: begin
          state <= STATE_HEAD;
        end
      endcase
    end
  end

  // rectangle buffer
  for (genvar i = 0; i < 4; i++) begin : g_rect
    logic word_clk;
    logic [31:0] word;

    clock_gate u_cg_word (
      .clk        (clk_core),
      .enable     (rect_write && rect_index == 2'(i)),
      .scan_en    (scan_en),
      .test_mode  (test_mode),
      .test_phase (shift_phase[i]),
      .gated_clk  (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word <= queue_data;
    end

    assign rect_words[i] = word;
  end

  // configuration value
  always_ff @(posedge config_clk) begin
    config_value <= queue_data;
  end

  // engine word register
  always_ff @(posedge output_clk) begin
    engine_data <= load_data;
    engine_first <= load_first;
    engine_last <= load_last;
  end

  // timing registers
  // Each register has its own gate, and all of them keep their values
  // through a core reset. The gates also open while rst_config_n is low.
  // The chip reset may be low from the first instant and never fall, and
  // these flops would then keep their power-up state in simulation.
  clock_gate u_cg_scan_base (
    .clk        (clk_core),
    .enable     ((settings_write && config_register == REG_SCAN_BASE) || !rst_config_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .test_phase (shift_phase[0]),
    .gated_clk  (scan_base_clk)
  );

  clock_gate u_cg_h_timing0 (
    .clk        (clk_core),
    .enable     ((settings_write && config_register == REG_H_TIMING0) || !rst_config_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .test_phase (shift_phase[1]),
    .gated_clk  (h_timing0_clk)
  );

  clock_gate u_cg_h_timing1 (
    .clk        (clk_core),
    .enable     ((settings_write && config_register == REG_H_TIMING1) || !rst_config_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .test_phase (shift_phase[2]),
    .gated_clk  (h_timing1_clk)
  );

  clock_gate u_cg_v_timing0 (
    .clk        (clk_core),
    .enable     ((settings_write && config_register == REG_V_TIMING0) || !rst_config_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .test_phase (shift_phase[3]),
    .gated_clk  (v_timing0_clk)
  );

  clock_gate u_cg_v_timing1 (
    .clk        (clk_core),
    .enable     ((settings_write && config_register == REG_V_TIMING1) || !rst_config_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .test_phase (shift_phase[0]),
    .gated_clk  (v_timing1_clk)
  );

  always_ff @(posedge scan_base_clk or negedge rst_config_n) begin
    if (!rst_config_n) begin
      cfg_scan_base <= 9'd0;
    end else begin
      cfg_scan_base <= config_value[8:0];
    end
  end

  always_ff @(posedge h_timing0_clk or negedge rst_config_n) begin
    if (!rst_config_n) begin
      cfg_h_active <= 12'd1280;
      cfg_h_front <= 12'd110;
    end else begin
      cfg_h_active <= config_value[11:0];
      cfg_h_front <= config_value[27:16];
    end
  end

  always_ff @(posedge h_timing1_clk or negedge rst_config_n) begin
    if (!rst_config_n) begin
      cfg_h_sync <= 12'd40;
      cfg_h_back <= 12'd220;
    end else begin
      cfg_h_sync <= config_value[11:0];
      cfg_h_back <= config_value[27:16];
    end
  end

  always_ff @(posedge v_timing0_clk or negedge rst_config_n) begin
    if (!rst_config_n) begin
      cfg_v_active <= 12'd720;
      cfg_v_front <= 12'd5;
    end else begin
      cfg_v_active <= config_value[11:0];
      cfg_v_front <= config_value[27:16];
    end
  end

  always_ff @(posedge v_timing1_clk or negedge rst_config_n) begin
    if (!rst_config_n) begin
      cfg_v_sync <= 12'd5;
      cfg_v_back <= 12'd20;
    end else begin
      cfg_v_sync <= config_value[11:0];
      cfg_v_back <= config_value[27:16];
    end
  end

endmodule
