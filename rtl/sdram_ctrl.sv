// SDRAM controller shared by scanout and the bridge. Transfers are scanout
// runs (up to four tiles of one line, 32 words in one row) and bridge tiles
// (64 words in one row). Two slots hold the current transfer, which moves one
// word a cycle, and the upcoming one, whose bank is opened meanwhile, and a
// bank is closed as soon as its transfer ends. Scanout takes the upcoming
// slot whenever it asks, refresh waits until the slots have drained, and a
// bridge transfer that runs out of data or room while others wait is parked
// and resumed later.
module sdram_ctrl #(
  parameter int INIT_CYCLES = 10000
) (
  input  logic clk_mem,
  input  logic rst_mem_n,
  input  logic scan_en,
  input  logic test_mode,
  input  logic [3:0] shift_phase,

  input  logic run_valid,
  output logic run_ready,
  input  logic [1:0] run_bank,
  input  logic [11:0] run_row,
  input  logic [2:0] run_line,
  input  logic [1:0] run_tiles,
  output logic run_data_valid,
  output logic [15:0] run_data,

  input  logic bridge_req_valid,
  output logic bridge_req_ready,
  input  logic bridge_req_write,
  input  logic [15:0] bridge_req_tile,
  input  logic bridge_wdata_start,
  input  logic bridge_wdata_valid,
  output logic bridge_wdata_ready,
  input  logic [15:0] bridge_wdata,
  input  logic bridge_rdata_start,
  input  logic bridge_rdata_room,
  output logic bridge_rdata_reserve,
  output logic bridge_rdata_valid,
  output logic [15:0] bridge_rdata,
  input  logic bridge_flush,
  output logic bridge_idle,

  output logic cmd_cs_n,
  output logic cmd_ras_n,
  output logic cmd_cas_n,
  output logic cmd_we_n,
  output logic cmd_cke,
  output logic cmd_dqm,
  output logic [1:0] cmd_bank,
  output logic [11:0] cmd_addr,
  output logic [15:0] cmd_dq_out,
  output logic cmd_dq_oe,
  input  logic [15:0] read_data
);

  // device timing in clk_mem cycles
  localparam int T_RCD = 2;
  localparam int T_RP = 2;
  localparam int T_RAS = 5;
  localparam int T_RC = 7;
  localparam int T_WR = 2;
  localparam int T_RRD = 2;
  localparam int T_RFC = 7;
  localparam int T_MRD = 2;

  // A WRITE follows a READ by six cycles. Our drivers turn on a cycle ahead
  // of the write word, and must stay off until a cycle after the device lets
  // go of DQ, 5.4 ns past the edge of the read word.
  localparam int READ_TO_WRITE = 6;

  // Refresh is asked for 6.4 us after the last one. Draining the slots takes
  // at most about 1.1 us, which keeps every interval under 7.8 us.
  localparam int REFRESH_INTERVAL = 640;

  // CAS latency 2, burst length 1, sequential
  localparam logic [11:0] MODE_WORD = 12'h020;

  // After a reset the device may still hold the bank of a cut transfer open,
  // and the 100 us wait would keep it open past tRAS max. We precharge all
  // banks 8 cycles into every wait, which covers tRAS and tWR. At power-up
  // this command comes inside the device's own 100 us, so rst_n must be held
  // low that long with the clocks running, while the pins carry NOP.
  localparam int EARLY_PRECHARGE_CYCLE = 8;

  // A READ decided in cycle c passes the phy's stage at edge c+2, leaves the
  // pad registers in the middle of c+2 and is sampled at edge c+3. Its word is
  // valid at edge c+5, two edges later, where clk_mem_fb catches it, and
  // read_data holds it in cycle c+6.
  localparam int READ_STAGES = 6;

  localparam logic [3:0] CMD_NOP = 4'b0111;
  localparam logic [3:0] CMD_ACTIVE = 4'b0011;
  localparam logic [3:0] CMD_READ = 4'b0101;
  localparam logic [3:0] CMD_WRITE = 4'b0100;
  localparam logic [3:0] CMD_PRECHARGE = 4'b0010;
  localparam logic [3:0] CMD_REFRESH = 4'b0001;
  localparam logic [3:0] CMD_MODE = 4'b0000;

  localparam logic [2:0] INIT_WAIT = 3'd0;
  localparam logic [2:0] INIT_PRECHARGE = 3'd1;
  localparam logic [2:0] INIT_REFRESH0 = 3'd2;
  localparam logic [2:0] INIT_REFRESH1 = 3'd3;
  localparam logic [2:0] INIT_MODE = 3'd4;
  localparam logic [2:0] INIT_DONE = 3'd5;

  typedef struct packed {
    logic bridge;
    logic write;
    logic [1:0] bank;
    logic [11:0] row;
    logic [2:0] line;
    logic [1:0] tile_low;
    logic [5:0] index;
    logic [5:0] last;
  } transfer_t;

  logic gclk;
  logic data_gclk;
  logic run_gclk;

  logic [2:0] init_step;
  logic [15:0] init_count;
  logic [2:0] hold;
  logic [9:0] refresh_count;

  logic [3:0] bank_open;
  logic [3:0][2:0] act_age;
  logic [3:0][1:0] precharge_age;
  logic [3:0][1:0] write_age;
  logic [1:0] act_any_age;
  logic [2:0] read_age;
  logic [3:0] rcd_met;
  logic [3:0] ras_met;
  logic [3:0] rc_met;
  logic [3:0] rp_met;
  logic [3:0] wr_met;
  logic rrd_met;
  logic turn_met;

  logic current_valid;
  transfer_t current;
  logic upcoming_valid;
  logic upcoming_open;
  transfer_t upcoming;
  logic parked_valid;
  transfer_t parked;
  logic run_held;
  transfer_t run_waiting;

  logic [READ_STAGES-1:0] tag_valid;
  logic [READ_STAGES-1:0] tag_bridge;

  logic init_done;
  logic init_go;
  logic early_precharge_go;
  logic refresh_due;
  logic [3:0] closable;
  logic [1:0] close_bank;
  logic banks_idle;
  logic refresh_go;
  logic close_go;
  logic drop_upcoming;
  logic activate_go;
  logic data_time_ok;
  logic data_available;
  logic data_go;
  logic current_done;
  logic park;
  logic current_leaving;
  logic promote;
  logic upcoming_free;
  logic selecting;
  logic bridge_held;
  logic take_run;
  logic take_parked;
  logic take_request;
  logic [7:0] column;
  transfer_t run_transfer;
  transfer_t request_transfer;

  logic [3:0] command;
  logic [1:0] command_bank;
  logic [11:0] command_addr;
  logic command_dqm;

  clock_gate u_cg (
    .clk        (clk_mem),
    .enable     (1'b1),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .test_phase (shift_phase[0]),
    .gated_clk  (gclk)
  );

  clock_gate u_cg_data (
    .clk        (clk_mem),
    .enable     (data_go && current.write),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .test_phase (shift_phase[1]),
    .gated_clk  (data_gclk)
  );

  clock_gate u_cg_run (
    .clk        (clk_mem),
    .enable     (!run_held),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .test_phase (shift_phase[2]),
    .gated_clk  (run_gclk)
  );

  assign init_done = init_step == INIT_DONE;
  assign init_go = !init_done && init_step != INIT_WAIT && hold == 0;
  assign refresh_due = refresh_count >= REFRESH_INTERVAL;
  assign early_precharge_go = init_step == INIT_WAIT && init_count == 16'(EARLY_PRECHARGE_CYCLE);

  // banks
  always_comb begin
    banks_idle = 1'b1;
    close_bank = 2'd0;
    for (int bank = 3; bank >= 0; bank--) begin
      closable[bank] = bank_open[bank]
                       && ras_met[bank]
                       && wr_met[bank]
                       && !(current_valid && current.bank == bank)
                       && !(upcoming_valid && upcoming_open && upcoming.bank == bank);
      if (closable[bank]) begin
        close_bank = 2'(bank);
      end
      if (bank_open[bank] || !rp_met[bank]) begin
        banks_idle = 1'b0;
      end
    end
  end

  // command choice, in priority order
  assign refresh_go = init_done
                      && refresh_due
                      && !current_valid
                      && !(upcoming_valid && upcoming_open)
                      && banks_idle
                      && hold == 0;

  assign close_go = init_done && |closable;

  assign drop_upcoming = bridge_flush && upcoming_valid && upcoming.bridge;

  assign activate_go = init_done
                       && !close_go
                       && upcoming_valid
                       && !upcoming_open
                       && !drop_upcoming
                       && !refresh_due
                       && !bank_open[upcoming.bank]
                       && rp_met[upcoming.bank]
                       && rc_met[upcoming.bank]
                       && rrd_met
                       && hold == 0;

  assign data_time_ok = current_valid
                        && rcd_met[current.bank]
                        && (!current.write || turn_met);

  // After a core reset the open bridge transfer runs to its end with masked
  // writes and unused reads, so the device sees whole transfers only.
  always_comb begin
    if (!current.bridge || bridge_flush) begin
      data_available = 1'b1;
    end else if (current.write) begin
      data_available = bridge_wdata_valid;
    end else begin
      data_available = bridge_rdata_room;
    end
  end

  assign data_go = init_done && !close_go && !activate_go && data_time_ok && data_available;
  assign current_done = data_go && current.index == current.last;

  assign park = current_valid
                && current.bridge
                && !bridge_flush
                && data_time_ok
                && !data_available
                && (run_held || refresh_due || upcoming_valid);

  assign current_leaving = current_done || park;
  assign promote = upcoming_valid && upcoming_open && !drop_upcoming && (!current_valid || current_leaving);

  // slot selection
  // The next transfer is chosen only into an empty slot, a cycle after the
  // promotion, so the slot choice does not wait for this cycle's data decision.
  assign upcoming_free = !upcoming_valid;
  assign selecting = init_done && !refresh_due && upcoming_free;
  assign bridge_held = (current_valid && current.bridge) || (upcoming_valid && upcoming.bridge) || parked_valid;

  assign take_run = selecting && run_held;

  assign take_parked = selecting
                       && !run_held
                       && parked_valid
                       && !bridge_flush
                       && (parked.write ? bridge_wdata_valid : bridge_rdata_room);

  assign take_request = selecting
                        && !run_held
                        && !bridge_held
                        && !bridge_flush
                        && bridge_req_valid
                        && (bridge_req_write ? bridge_wdata_start : bridge_rdata_start);

  assign run_ready = !run_held;
  assign bridge_req_ready = take_request;

  always_comb begin
    run_transfer = '0;
    run_transfer.bank = run_bank;
    run_transfer.row = run_row;
    run_transfer.line = run_line;
    run_transfer.last = {1'b0, run_tiles, 3'b111};

    request_transfer = '0;
    request_transfer.bridge = 1'b1;
    request_transfer.write = bridge_req_write;
    request_transfer.bank = bridge_req_tile[3:2];
    request_transfer.row = bridge_req_tile[15:4];
    request_transfer.tile_low = bridge_req_tile[1:0];
    request_transfer.last = 6'd63;
  end

  // A scanout run takes row y mod 8 of each of its tiles, eight words apart.
  always_comb begin
    if (current.bridge) begin
      column = {current.tile_low, current.index};
    end else begin
      column = {current.index[4:3], current.line, current.index[2:0]};
    end
  end

  // bridge handshakes
  assign bridge_wdata_ready = data_go && current.write && !bridge_flush;
  assign bridge_rdata_reserve = data_go && !current.write && current.bridge && !bridge_flush;
  // The bridge opens only once the device is initialised, so that every word
  // it accepts reaches the SDRAM promptly.
  assign bridge_idle = init_done && !bridge_held && !(|(tag_valid & tag_bridge));

  // command encoding
  always_comb begin
    command = CMD_NOP;
    command_bank = 2'd0;
    command_addr = 12'd0;
    command_dqm = 1'b0;
    if (!init_done) begin
      command_dqm = 1'b1;
      if (early_precharge_go) begin
        command = CMD_PRECHARGE;
        command_addr[10] = 1'b1;
      end else if (init_go) begin
        case (init_step)
          INIT_PRECHARGE: begin
            command = CMD_PRECHARGE;
            command_addr[10] = 1'b1;
          end
          INIT_REFRESH0, INIT_REFRESH1: begin
            command = CMD_REFRESH;
          end
          default: begin
            command = CMD_MODE;
            command_addr = MODE_WORD;
          end
        endcase
      end
    end else if (refresh_go) begin
      command = CMD_REFRESH;
    end else if (close_go) begin
      command = CMD_PRECHARGE;
      command_bank = close_bank;
    end else if (activate_go) begin
      command = CMD_ACTIVE;
      command_bank = upcoming.bank;
      command_addr = upcoming.row;
    end else if (data_go) begin
      command = current.write ? CMD_WRITE : CMD_READ;
      command_bank = current.bank;
      command_addr = {4'd0, column};
      command_dqm = current.write && bridge_flush;
    end
  end

  always_ff @(posedge gclk or negedge rst_mem_n) begin
    if (!rst_mem_n) begin
      cmd_cs_n  <= 1'b0;
      cmd_ras_n <= 1'b1;
      cmd_cas_n <= 1'b1;
      cmd_we_n  <= 1'b1;
      cmd_cke   <= 1'b1;
      cmd_dqm   <= 1'b1;
      cmd_bank  <= '0;
      cmd_addr  <= '0;
      cmd_dq_oe <= 1'b0;
    end else begin
      {cmd_cs_n, cmd_ras_n, cmd_cas_n, cmd_we_n} <= command;
      cmd_cke   <= 1'b1;
      cmd_dqm   <= command_dqm;
      cmd_bank  <= command_bank;
      cmd_addr  <= command_addr;
      cmd_dq_oe <= data_go && current.write;
    end
  end

  always_ff @(posedge data_gclk) begin
    cmd_dq_out <= bridge_wdata;
  end

  // initialisation, refresh and wait counter
  always_ff @(posedge gclk or negedge rst_mem_n) begin
    if (!rst_mem_n) begin
      init_step <= INIT_WAIT;
      init_count <= '0;
      hold <= '0;
      refresh_count <= '0;
    end else begin
      if (init_step == INIT_WAIT) begin
        if (init_count == INIT_CYCLES - 1) begin
          init_step <= INIT_PRECHARGE;
        end else begin
          init_count <= init_count + 16'd1;
        end
      end else if (init_go) begin
        init_step <= init_step + 3'd1;
      end

      if (init_go && init_step == INIT_PRECHARGE) begin
        hold <= 3'(T_RP - 1);
      end else if ((init_go && init_step != INIT_MODE) || refresh_go) begin
        hold <= 3'(T_RFC - 1);
      end else if (init_go) begin
        hold <= 3'(T_MRD - 1);
      end else if (hold != 0) begin
        hold <= hold - 3'd1;
      end

      if (!init_done || refresh_go) begin
        refresh_count <= '0;
      end else if (!refresh_due) begin
        refresh_count <= refresh_count + 10'd1;
      end
    end
  end

  // bank state
  always_ff @(posedge gclk or negedge rst_mem_n) begin
    if (!rst_mem_n) begin
      bank_open <= '0;
      act_age <= '1;
      precharge_age <= '1;
      write_age <= '1;
      act_any_age <= '1;
      read_age <= '1;
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        if (activate_go && upcoming.bank == bank) begin
          bank_open[bank] <= 1'b1;
          act_age[bank] <= 3'd1;
        end else if (act_age[bank] != 3'd7) begin
          act_age[bank] <= act_age[bank] + 3'd1;
        end

        if ((close_go && close_bank == bank) || (init_go && init_step == INIT_PRECHARGE)) begin
          bank_open[bank] <= 1'b0;
          precharge_age[bank] <= 2'd1;
        end else if (precharge_age[bank] != 2'd3) begin
          precharge_age[bank] <= precharge_age[bank] + 2'd1;
        end

        if (data_go && current.write && current.bank == bank) begin
          write_age[bank] <= 2'd1;
        end else if (write_age[bank] != 2'd3) begin
          write_age[bank] <= write_age[bank] + 2'd1;
        end
      end

      if (activate_go) begin
        act_any_age <= 2'd1;
      end else if (act_any_age != 2'd3) begin
        act_any_age <= act_any_age + 2'd1;
      end

      if (data_go && !current.write) begin
        read_age <= 3'd1;
      end else if (read_age != 3'd7) begin
        read_age <= read_age + 3'd1;
      end
    end
  end

  // Each age compare is also kept as a flag, set from the age a cycle early,
  // so the command choice starts from flops instead of age muxes and compares.
  always_ff @(posedge gclk or negedge rst_mem_n) begin
    if (!rst_mem_n) begin
      rcd_met <= '1;
      ras_met <= '1;
      rc_met <= '1;
      rp_met <= '1;
      wr_met <= '1;
      rrd_met <= 1'b1;
      turn_met <= 1'b1;
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        if (activate_go && upcoming.bank == bank) begin
          rcd_met[bank] <= T_RCD <= 1;
          ras_met[bank] <= T_RAS <= 1;
          rc_met[bank] <= T_RC <= 1;
        end else begin
          rcd_met[bank] <= act_age[bank] >= T_RCD - 1;
          ras_met[bank] <= act_age[bank] >= T_RAS - 1;
          rc_met[bank] <= act_age[bank] >= T_RC - 1;
        end
        if ((close_go && close_bank == bank) || (init_go && init_step == INIT_PRECHARGE)) begin
          rp_met[bank] <= T_RP <= 1;
        end else begin
          rp_met[bank] <= precharge_age[bank] >= T_RP - 1;
        end
        if (data_go && current.write && current.bank == bank) begin
          wr_met[bank] <= T_WR <= 1;
        end else begin
          wr_met[bank] <= write_age[bank] >= T_WR - 1;
        end
      end
      rrd_met <= activate_go ? T_RRD <= 1 : act_any_age >= T_RRD - 1;
      turn_met <= (data_go && !current.write) ? READ_TO_WRITE <= 1 : read_age >= READ_TO_WRITE - 1;
    end
  end

  // slots
  always_ff @(posedge gclk or negedge rst_mem_n) begin
    if (!rst_mem_n) begin
      current_valid <= 1'b0;
      current <= '0;
      upcoming_valid <= 1'b0;
      upcoming_open <= 1'b0;
      upcoming <= '0;
      parked_valid <= 1'b0;
      parked <= '0;
    end else begin
      if (promote) begin
        current_valid <= 1'b1;
        current <= upcoming;
      end else if (current_leaving) begin
        current_valid <= 1'b0;
      end else if (data_go) begin
        current.index <= current.index + 6'd1;
      end

      if (take_run) begin
        upcoming_valid <= 1'b1;
        upcoming_open <= 1'b0;
        upcoming <= run_waiting;
      end else if (take_parked) begin
        upcoming_valid <= 1'b1;
        upcoming_open <= 1'b0;
        upcoming <= parked;
      end else if (take_request) begin
        upcoming_valid <= 1'b1;
        upcoming_open <= 1'b0;
        upcoming <= request_transfer;
      end else if (promote || drop_upcoming) begin
        upcoming_valid <= 1'b0;
      end else if (activate_go) begin
        upcoming_open <= 1'b1;
      end

      if (park) begin
        parked_valid <= 1'b1;
        parked <= current;
      end else if (take_parked || bridge_flush) begin
        parked_valid <= 1'b0;
      end
    end
  end

  // scanout run in hand
  // A run is taken into this register first, so that run_ready comes from a
  // flop and the slot choice never reaches back into scan_fetch.
  always_ff @(posedge gclk or negedge rst_mem_n) begin
    if (!rst_mem_n) begin
      run_held <= 1'b0;
    end else if (!run_held) begin
      run_held <= run_valid;
    end else if (take_run) begin
      run_held <= 1'b0;
    end
  end

  always_ff @(posedge run_gclk or negedge rst_mem_n) begin
    if (!rst_mem_n) begin
      run_waiting <= '0;
    end else begin
      run_waiting <= run_transfer;
    end
  end

  // read data return
  always_ff @(posedge gclk or negedge rst_mem_n) begin
    if (!rst_mem_n) begin
      tag_valid <= '0;
      tag_bridge <= '0;
    end else begin
      tag_valid <= {tag_valid[READ_STAGES-2:0], data_go && !current.write};
      tag_bridge <= {tag_bridge[READ_STAGES-2:0], current.bridge};
    end
  end

  assign run_data_valid = tag_valid[READ_STAGES-1] && !tag_bridge[READ_STAGES-1];
  assign run_data = read_data;
  assign bridge_rdata_valid = tag_valid[READ_STAGES-1] && tag_bridge[READ_STAGES-1];
  assign bridge_rdata = read_data;

endmodule
