`timescale 1ns / 1ps

// 16-bit SDR SDRAM, 4 banks x 4096 rows x 256 columns, with protocol and pin timing checks
module sdram_model (
  input  logic        armed,
  input  logic        clk,
  input  logic        cke,
  input  logic        cs_n,
  input  logic        ras_n,
  input  logic        cas_n,
  input  logic        we_n,
  input  logic [1:0]  ba,
  input  logic [11:0] a,
  input  logic        dqm,
  inout  wire  [15:0] dq,
  output logic [15:0] dq_pull
);

  // timing in clocks
  localparam int T_RCD = 2;
  localparam int T_RP = 2;
  localparam int T_RAS = 5;
  localparam int T_RC = 7;
  localparam int T_WR = 2;
  localparam int T_RRD = 2;
  localparam int T_RFC = 7;
  localparam int T_MRD = 2;
  localparam int CAS_LATENCY = 2;

  // timing in ns
  localparam real T_REFRESH_NS = 7800.0;
  localparam real T_RAS_MAX_NS = 100000.0;
  localparam real T_POWER_UP_NS = 100000.0;
  localparam real T_SETUP_NS = 1.5;
  localparam real T_HOLD_NS = 0.8;
  localparam real T_AC_NS = 5.5;
  localparam real T_OH_NS = 2.5;
  localparam real SAMPLE_NS = 4.0;

  localparam int RING = 16;
  localparam longint NEVER = -1000;

  // Only written words are stored, and every other word reads as its preload pattern, to keep
  // start-up and the final checks short. Each stored word also keeps the value that every write
  // replaced, with the write's time, for the video check.
  logic [15:0] memory [int];
  real replaced_ns [int][$];
  logic [15:0] replaced_value [int][$];
  real history_start_ns = 0.0;

  // bank state
  bit open [4];
  int open_row [4];
  longint activated [4];
  longint precharged [4];
  longint last_write [4];
  longint auto_precharge [4];
  real activated_ns [4];

  // device state
  longint cycle = 0;
  longint last_activate = NEVER;
  longint last_refresh = NEVER;
  longint last_mode = NEVER;
  real last_refresh_ns = -1.0;
  real power_up_ns = -1.0;
  bit cke_previous = 0;
  bit initialised = 0;
  bit sequence_precharged = 0;
  int sequence_refreshes = 0;
  int burst_length = 1;
  bit single_write = 0;
  string deferred = "";

  // scheduled data beats, indexed by edge
  bit read_due [RING];
  logic [15:0] read_word [RING];
  int write_due_index [RING];
  bit write_due [RING];
  bit dqm_at [RING];
  longint last_read_edge = NEVER;
  longint last_write_edge = NEVER;

  // pins as seen by the checks
  real edge_ns = -100.0;
  real control_changed_ns = 0.0;
  real data_changed_ns = 0.0;
  real sampled_edge_ns = -100.0;
  bit driving = 0;
  logic [15:0] drive_value = '0;

  // chip output enable at the pins, one value per edge
  logic [15:0] chip_enable [RING];
  bit read_word_at [RING];
  bit write_word_at [RING];

  // figures for the bench
  longint write_count = 0;

  assign dq = driving ? drive_value : 16'bz;

  initial begin
    dq_pull = '0;
    for (int bank = 0; bank < 4; bank++) begin
      open[bank] = 0;
      activated[bank] = NEVER;
      precharged[bank] = NEVER;
      last_write[bank] = NEVER;
      auto_precharge[bank] = -1;
      activated_ns[bank] = 0.0;
    end
    for (int slot = 0; slot < RING; slot++) begin
      chip_enable[slot] = '0;
      read_word_at[slot] = 0;
      write_word_at[slot] = 0;
      read_due[slot] = 0;
      write_due[slot] = 0;
      dqm_at[slot] = 0;
    end
  end

  // address map
  function automatic logic [15:0] pattern(int tile, int pixel);
    return {tile[9:0], pixel[5:0]};
  endfunction

  function automatic int tile_of(int index);
    return ((index >> 8) & 12'hfff) << 4 | ((index >> 20) & 3) << 2 | ((index >> 6) & 3);
  endfunction

  function automatic int locate(int tile, int pixel);
    return (tile >> 2 & 3) << 20 | (tile >> 4 & 12'hfff) << 8 | (tile & 3) << 6 | (pixel & 63);
  endfunction

  function automatic logic [15:0] stored(int index);
    return memory.exists(index) ? memory[index] : pattern(tile_of(index), index & 63);
  endfunction

  // access for the bench and the video monitor
  function automatic bit read_coming();
    for (int ahead = 1; ahead <= CAS_LATENCY; ahead++)
      if (read_due[(cycle + ahead) % RING])
        return 1;
    return 0;
  endfunction

  function automatic logic [15:0] peek(int tile, int pixel);
    return stored(locate(tile, pixel));
  endfunction

  task automatic written_words(output int tiles [$], output int pixels [$]);
    tiles.delete();
    pixels.delete();
    foreach (memory[index]) begin
      tiles.push_back(tile_of(index));
      pixels.push_back(index & 63);
    end
  endtask

  // The word held value at some time from since_ns to now. since_ns must not be earlier than the
  // last history_start_ns, before which replaced values may have been dropped.
  function automatic bit held_since(int tile, int pixel, logic [15:0] value, real since_ns);
    int index = locate(tile, pixel);
    if (stored(index) == value)
      return 1;
    if (!replaced_ns.exists(index))
      return 0;
    foreach (replaced_ns[index][write])
      if (replaced_ns[index][write] >= since_ns && replaced_value[index][write] == value)
        return 1;
    return 0;
  endfunction

  task automatic record_write(int index, logic [15:0] value, real now);
    while (replaced_ns[index].size() != 0 && replaced_ns[index][0] < history_start_ns) begin
      void'(replaced_ns[index].pop_front());
      void'(replaced_value[index].pop_front());
    end
    replaced_ns[index].push_back(now);
    replaced_value[index].push_back(stored(index));
    memory[index] = value;
  endtask

  // reporting
  task automatic violation(string text);
    $display("BENCH FAIL sdram at %0.1f ns: %s", $realtime, text);
    $error("sdram: %s", text);
  endtask

  task automatic defer(string text);
    if (deferred == "")
      deferred = text;
  endtask

  // Refresh gaps and long-open banks are forgiven only when the controller follows them with a
  // full initialisation (PRECHARGE ALL, two AUTO REFRESH, LOAD MODE), which is what a memory
  // reset does. Any other command after them reports the fault.
  task automatic settle_deferred();
    if (deferred != "")
      violation(deferred);
  endtask

  task automatic final_check();
    real now = $realtime;
    if (initialised && last_refresh_ns >= 0.0 && now - last_refresh_ns > T_REFRESH_NS)
      violation($sformatf("no AUTO REFRESH for %0.1f us", (now - last_refresh_ns) / 1000.0));
    settle_deferred();
  endtask

  // timing against earlier commands
  task automatic require(longint since, int clocks, string what);
    if (cycle - since < clocks)
      violation($sformatf("%s: %0d clocks, %0d needed", what, cycle - since, clocks));
  endtask

  task automatic close_finished_auto_precharge(int bank);
    if (auto_precharge[bank] >= 0 && cycle >= auto_precharge[bank]) begin
      open[bank] = 0;
      precharged[bank] = auto_precharge[bank] > activated[bank] + T_RAS ?
                         auto_precharge[bank] : activated[bank] + T_RAS;
      auto_precharge[bank] = -1;
    end
  endtask

  task automatic close_bank(int bank);
    if (!open[bank])
      return;
    require(activated[bank], T_RAS, $sformatf("PRECHARGE bank %0d after ACTIVE (tRAS)", bank));
    require(last_write[bank], T_WR, $sformatf("PRECHARGE bank %0d after write data (tWR)", bank));
    if ($realtime - activated_ns[bank] > T_RAS_MAX_NS)
      defer($sformatf("bank %0d open for %0.1f us (tRAS max)", bank,
                      ($realtime - activated_ns[bank]) / 1000.0));
    open[bank] = 0;
    precharged[bank] = cycle;
  endtask

  task automatic cancel_bursts(longint from_edge);
    for (longint edge_index = from_edge; edge_index < from_edge + RING - 1; edge_index++)
      write_due[edge_index % RING] = 0;
  endtask

  task automatic cancel_reads(longint from_edge);
    for (longint edge_index = from_edge; edge_index < from_edge + RING - 1; edge_index++)
      read_due[edge_index % RING] = 0;
  endtask

  task automatic require_idle_banks(string what);
    for (int bank = 0; bank < 4; bank++) begin
      if (open[bank] || auto_precharge[bank] >= 0)
        violation($sformatf("%s with bank %0d active", what, bank));
      require(precharged[bank], T_RP, $sformatf("%s after PRECHARGE of bank %0d (tRP)", what, bank));
    end
  endtask

  // column access
  task automatic column_access(bit write, int bank, int column, bit auto);
    int base;
    if (!initialised)
      violation("READ or WRITE before initialisation");
    settle_deferred();
    close_finished_auto_precharge(bank);
    if (!open[bank] || auto_precharge[bank] >= 0) begin
      violation($sformatf("%s to bank %0d with no open row", write ? "WRITE" : "READ", bank));
      return;
    end
    require(activated[bank], T_RCD, $sformatf("%s after ACTIVE of bank %0d (tRCD)", write ? "WRITE" : "READ", bank));
    require(last_mode, T_MRD, "column access after LOAD MODE (tMRD)");

    // a new access ends any burst under way
    cancel_bursts(cycle);
    if (write)
      cancel_reads(cycle);
    else
      cancel_reads(cycle + CAS_LATENCY);

    base = column & ~(burst_length - 1);
    for (int beat = 0; beat < (write && single_write ? 1 : burst_length); beat++) begin
      int index = bank << 20 | open_row[bank] << 8 | (base | ((column + beat) & (burst_length - 1)));
      if (write) begin
        write_due[(cycle + beat) % RING] = 1;
        write_due_index[(cycle + beat) % RING] = index;
      end
      else begin
        read_due[(cycle + CAS_LATENCY + beat) % RING] = 1;
        read_word[(cycle + CAS_LATENCY + beat) % RING] = stored(index);
      end
    end

    if (auto)
      auto_precharge[bank] = write ? cycle + (single_write ? 1 : burst_length) - 1 + T_WR
                                   : cycle + burst_length;
  endtask

  // Read data at the pins, valid from tAC after the edge before the one that samples it until tOH
  // after that edge. The device's output between tOH and the next tAC is invalid, and the model
  // releases the pins there, so that the chip's own drivers can be seen in every cycle of a burst.
  // A capture that comes early or late takes the weak pull, which the data checks see.
  event read_edge;

  always @(read_edge) begin
    longint next_edge;
    bit this_beat;
    bit next_beat;
    logic [15:0] next_word;

    next_edge = cycle + 1;
    this_beat = driving;
    next_beat = read_due[next_edge % RING] && !dqm_at[(next_edge - 2) % RING];
    next_word = read_word[next_edge % RING];
    read_due[next_edge % RING] = 0;
    read_word_at[next_edge % RING] = next_beat;
    if (next_beat) begin
      if (next_edge - last_write_edge < 2)
        violation("read data on the edge after write data: controller and device both drive dq");
      last_read_edge = next_edge;
    end

    if (this_beat) begin
      #(T_OH_NS);
      driving = 0;
    end
    if (next_beat) begin
      #(T_AC_NS - (this_beat ? T_OH_NS : 0.0));
      driving = 1;
      drive_value = next_word;
    end
  end

  // Chip output enable at the pins
  // SAMPLE_NS after every edge the device is released, and the bench's weak pull on dq is turned
  // over for 0.1 ns. A bit that keeps its value is driven by the chip. The sample gives the
  // enable that the device sees at the edge, because the chip launches its enables on the
  // falling edge.
  real sample_ns = -100.0;

  always @(posedge clk) begin
    logic [15:0] pulled_low;
    logic [15:0] pulled_high;
    longint edge_index;

    if (armed) begin
      #(SAMPLE_NS);
      edge_index = cycle;
      sample_ns = $realtime;
      pulled_low = dq;
      dq_pull = '1;
      #0.1;
      pulled_high = dq;
      dq_pull = '0;
      chip_enable[edge_index % RING] = ~(pulled_low ^ pulled_high);
      check_turnaround(edge_index);
    end
  end

  // The device drives a read word from about 1 ns after the edge before it until up to 5.4 ns
  // after its own edge. We take the chip's enables at the two edges before and after the word's
  // edge as well, one edge more on each side than the overlap needs, and require them all off.
  // A write word must see the enables on at its own edge and at the edge before, so that they
  // never change in the cycle before the device samples it (the multicycle path on the enables).
  task automatic check_turnaround(longint edge_index);
    longint word_edge = edge_index - 2;
    logic [15:0] enables = '0;

    if (word_edge >= 2 && read_word_at[word_edge % RING]) begin
      read_word_at[word_edge % RING] = 0;
      for (longint other = word_edge - 2; other <= word_edge + 2; other++)
        enables |= chip_enable[other % RING];
      if (enables != 0)
        violation($sformatf("chip drives dq (enables 0x%04x) within two edges of a read word", enables));
    end

    if (edge_index >= 1 && write_word_at[edge_index % RING]) begin
      write_word_at[edge_index % RING] = 0;
      if (chip_enable[(edge_index - 1) % RING] != '1 || chip_enable[edge_index % RING] != '1)
        violation($sformatf("write word with dq enables 0x%04x at the edge before and 0x%04x at its own",
                            chip_enable[(edge_index - 1) % RING], chip_enable[edge_index % RING]));
    end
  endtask

  // command decode
  always @(posedge clk) begin
    logic [3:0] command;
    bit accepted;
    int bank;
    int index;
    real now;

    now = $realtime;
    cycle++;
    edge_ns = now;
    bank = ba;
    command = {cs_n, ras_n, cas_n, we_n};
    accepted = armed && cke_previous && !cs_n && command != 4'b0111;
    cke_previous = armed && cke;

    // power-up wait starts at the first clock with CKE high
    if (!initialised && !(armed && cke))
      power_up_ns = -1.0;
    else if (!initialised && power_up_ns < 0.0)
      power_up_ns = now;

    // pin timing at edges that sample something
    if (accepted || write_due[cycle % RING] || read_due[(cycle + 2) % RING]) begin
      if (now - control_changed_ns < T_SETUP_NS)
        violation($sformatf("command or address setup %0.2f ns", now - control_changed_ns));
      sampled_edge_ns = now;
    end

    if (accepted) begin
      if (!initialised && (power_up_ns < 0.0 || now - power_up_ns < T_POWER_UP_NS))
        violation("command within 100 us of power-up");
      require(last_refresh, T_RFC, "command after AUTO REFRESH (tRFC)");

      case (command[2:0])
        // ACTIVE
        3'b011: begin
          if (!initialised)
            violation("ACTIVE before initialisation");
          settle_deferred();
          sequence_precharged = 0;
          close_finished_auto_precharge(bank);
          if (open[bank] || auto_precharge[bank] >= 0)
            violation($sformatf("ACTIVE to bank %0d, which is already active", bank));
          require(precharged[bank], T_RP, $sformatf("ACTIVE after PRECHARGE of bank %0d (tRP)", bank));
          require(activated[bank], T_RC, $sformatf("ACTIVE after ACTIVE of bank %0d (tRC)", bank));
          require(last_activate, T_RRD, "ACTIVE after ACTIVE of another bank (tRRD)");
          require(last_mode, T_MRD, "ACTIVE after LOAD MODE (tMRD)");
          open[bank] = 1;
          open_row[bank] = a;
          activated[bank] = cycle;
          activated_ns[bank] = now;
          last_activate = cycle;
        end

        // READ and WRITE
        3'b101: column_access(0, bank, a[7:0], a[10]);
        3'b100: column_access(1, bank, a[7:0], a[10]);

        // BURST TERMINATE
        3'b110: begin
          cancel_bursts(cycle);
          cancel_reads(cycle + CAS_LATENCY);
        end

        // PRECHARGE
        3'b010: begin
          for (int other = 0; other < 4; other++)
            close_finished_auto_precharge(other);
          if (a[10]) begin
            for (int other = 0; other < 4; other++)
              close_bank(other);
            sequence_precharged = 1;
            sequence_refreshes = 0;
          end
          else begin
            if (auto_precharge[bank] >= 0)
              violation($sformatf("PRECHARGE of bank %0d during auto precharge", bank));
            close_bank(bank);
          end
          cancel_bursts(cycle);
          cancel_reads(cycle + CAS_LATENCY);
        end

        // AUTO REFRESH
        3'b001: begin
          for (int other = 0; other < 4; other++)
            close_finished_auto_precharge(other);
          require_idle_banks("AUTO REFRESH");
          if (initialised && last_refresh_ns >= 0.0 && now - last_refresh_ns > T_REFRESH_NS)
            defer($sformatf("AUTO REFRESH %0.2f us after the one before", (now - last_refresh_ns) / 1000.0));
          if (sequence_precharged)
            sequence_refreshes++;
          last_refresh = cycle;
          last_refresh_ns = now;
        end

        // LOAD MODE
        3'b000: begin
          for (int other = 0; other < 4; other++)
            close_finished_auto_precharge(other);
          require_idle_banks("LOAD MODE");
          if (!sequence_precharged || sequence_refreshes < 2)
            violation("LOAD MODE without PRECHARGE ALL and two AUTO REFRESH ahead of it");
          if (ba != 0 || a[11:10] != 0 || a[8:7] != 0)
            violation($sformatf("LOAD MODE with reserved bits set (ba %0d, a 0x%03x)", ba, a));
          if (a[6:4] != CAS_LATENCY)
            violation($sformatf("CAS latency %0d programmed, %0d expected", a[6:4], CAS_LATENCY));
          if (a[3])
            violation("interleaved burst programmed");
          case (a[2:0])
            3'd0: burst_length = 1;
            3'd1: burst_length = 2;
            3'd2: burst_length = 4;
            3'd3: burst_length = 8;
            default: violation($sformatf("burst length code %0d not supported", a[2:0]));
          endcase
          single_write = a[9];
          if (deferred != "")
            $display("sdram: re-initialised at %0.1f ns after: %s", now, deferred);
          deferred = "";
          initialised = 1;
          sequence_precharged = 0;
          last_mode = cycle;
        end

        default: ;
      endcase
    end

    // data beats at this edge
    dqm_at[cycle % RING] = dqm;
    if (write_due[cycle % RING]) begin
      index = write_due_index[cycle % RING];
      write_due[cycle % RING] = 0;
      if (now - data_changed_ns < T_SETUP_NS)
        violation($sformatf("write data setup %0.2f ns", now - data_changed_ns));
      // The device holds dq until about tAC after its last read edge (tHZ is close to tAC on real
      // parts), while write data is launched half a clock before its edge.
      if (cycle - last_read_edge < 2)
        violation("write data on the edge after read data: controller and device both drive dq");
      if (!dqm) begin
        record_write(index, dq, now);
        write_count++;
        write_word_at[cycle % RING] = 1;
      end
      last_write_edge = cycle;
      last_write[index >> 20] = cycle;
    end

    if (driving || read_due[(cycle + 1) % RING])
      -> read_edge;
  end

  // setup and hold
  always @(cke or cs_n or ras_n or cas_n or we_n or ba or a or dqm) begin
    real now;
    now = $realtime;
    if (armed && now - sampled_edge_ns < T_HOLD_NS)
      violation($sformatf("command or address hold %0.2f ns (pins now cke %0d cs_n %0d ras_n %0d cas_n %0d we_n %0d ba %0d a 0x%03x dqm %0d)",
                          now - sampled_edge_ns, cke, cs_n, ras_n, cas_n, we_n, ba, a, dqm));
    control_changed_ns = now;
  end

  always @(dq) begin
    real now;
    now = $realtime;
    if (driving && dq !== drive_value)
      violation($sformatf("dq driven by both sides (device 0x%04x, pins 0x%04x)", drive_value, dq));
    if (!driving && now > sample_ns + 0.15) begin
      if (armed && now - edge_ns < T_HOLD_NS && last_write_edge == cycle)
        violation($sformatf("write data hold %0.2f ns", now - edge_ns));
      data_changed_ns = now;
    end
  end

endmodule
