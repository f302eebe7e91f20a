// Scan capture of the stitched netlist: load, one capture frame, unload
`timescale 1ns/10ps

module fbd_capture_tb;

  `include "capture_sizes.svh"

  localparam int CHAINS = 16;
  localparam int GROUPS = 4;
  localparam realtime SHIFT_PERIOD = 10.0;
  localparam realtime CAPTURE_PERIOD = 25.0;
  // The clock stays stopped for one group period of the mode on each side
  // of a scan_en or input change.
  localparam realtime SHIFT_QUIET = 40.0;
  localparam realtime CAPTURE_QUIET = 100.0;
  localparam realtime SCAN_IN_DELAY = 1.0;
  localparam realtime TOLERANCE = 0.5;
  localparam int REPORTED_ERRORS = 10;

  logic clk_core = 1'b0;
  logic rst_n = 1'b1;
  logic test_mode = 1'b1;
  logic scan_en_tester = 1'b1;
  logic scan_en_pin = 1'b1;
  logic [15:0] scan_in = '0;
  logic [7:0] host_data = '0;
  logic host_valid = 1'b0;

  wire [15:0] sdram_dq;
  wire sdram_clk;
  wire [5:0] video_r;
  wire [5:0] video_g;
  wire [5:0] video_b;
  wire [15:0] scan_out;

  assign sdram_dq = scan_in;
  assign scan_out = {video_b[3:0], video_g, video_r};

  fbd_chip dut (
    .host_data   (host_data),
    .host_valid  (host_valid),
    .host_ready  (),
    .host_irq    (),
    .host_clk    (),
    .clk_core    (clk_core),
    .clk_mem     (1'b0),
    .clk_pix     (1'b0),
    .rst_n       (rst_n),
    .sdram_dq    (sdram_dq),
    .sdram_clk   (sdram_clk),
    .sdram_a     (),
    .sdram_ba    (),
    .sdram_cs_n  (),
    .sdram_ras_n (),
    .sdram_cas_n (),
    .sdram_we_n  (),
    .sdram_cke   (),
    .sdram_dqm   (),
    .test_mode   (test_mode),
    .scan_en     (scan_en_pin),
    .video_r     (video_r),
    .video_g     (video_g),
    .video_b     (video_b),
    .video_hsync (),
    .video_vsync (),
    .video_de    (),
    .video_clk   ()
  );

  // scan_en reaches the flops and gates through its pad and a buffer tree,
  // which the run lumps into one delay at the pin.
  realtime scan_en_delay = 0.0;
  always @(scan_en_tester) begin
    scan_en_pin <= #(scan_en_delay) scan_en_tester;
  end

  int chain_length [CHAINS];
  int flop_chain [SCAN_FLOPS];
  int flop_position [SCAN_FLOPS];
  int flop_slot [SCAN_FLOPS];
  int flop_gate [SCAN_FLOPS];
  int gate_group [GATES];
  logic [GATES-1:0] gate_enable;
  int gate_edge_count [GATES];
  realtime gate_edge_time [GATES];

  bit pattern [CHAINS][MAX_LENGTH];
  logic captured [CHAINS][MAX_LENGTH];
  logic expected [CHAINS][MAX_LENGTH];
  logic [15:0] capture_dq;
  logic [7:0] capture_host_data;
  logic capture_host_valid;

  // run settings
  int seed = 1;
  bit free_enables = 1'b0;
  realtime scan_en_lead = CAPTURE_QUIET;
  string expected_file;
  string captured_file;

  // clock and sequence
  realtime last_edge = -1.0e9;
  realtime last_edge_quiet = 0.0;
  realtime last_change = -1.0e9;
  int sequence_errors = 0;

  // capture frame
  // Edges are counted from the last load pulse to the first unload pulse,
  // so that a pulse in the quiet time on either side is caught as well.
  bit counting = 1'b0;
  bit in_frame = 1'b0;
  realtime frame_start;
  int edge_count [SCAN_FLOPS];
  realtime edge_time [SCAN_FLOPS];
  logic enable_at_pulse [GROUPS][GATES];
  int pulse_index = 0;

  task automatic tick(realtime period);
    if (in_frame) begin
      for (int gate = 0; gate < GATES; gate++) begin
        enable_at_pulse[pulse_index][gate] = gate_enable[gate];
      end
      pulse_index++;
    end
    clk_core = 1'b1;
    #(period / 2);
    clk_core = 1'b0;
    #(period / 2);
  endtask

  // The tester changes scan_en, and the inputs outside shift, only with the
  // clock stopped: 40 ns on the shift side and 100 ns on the capture side.
  always @(posedge clk_core) begin
    realtime quiet;
    quiet = scan_en_tester ? SHIFT_QUIET : CAPTURE_QUIET;
    if ($realtime - last_change < quiet) begin
      sequence_errors++;
      $display("sequence error: clock edge at %0.1f ns, %0.1f ns after a scan_en or input change, %0.1f ns required",
               $realtime, $realtime - last_change, quiet);
    end
    last_edge = $realtime;
    last_edge_quiet = quiet;
  end

  task automatic note_change(string what);
    if ($realtime - last_edge < last_edge_quiet) begin
      sequence_errors++;
      $display("sequence error: %0s changes at %0.1f ns, %0.1f ns after a clock edge, %0.1f ns required", what,
               $realtime, $realtime - last_edge, last_edge_quiet);
    end
    last_change = $realtime;
  endtask

  always @(scan_en_tester) begin
    note_change("scan_en");
  end

  always @(host_data or host_valid or scan_in) begin
    if (!scan_en_tester) begin
      note_change("a primary input");
    end
  end

  function automatic void note_edge(int index);
    if (counting) begin
      edge_count[index]++;
      edge_time[index] = $realtime - frame_start;
    end
  endfunction

  function automatic void note_gate_edge(int index);
    if (counting) begin
      gate_edge_count[index]++;
      gate_edge_time[index] = $realtime - frame_start;
    end
  endfunction

  function automatic string enables_kind;
    return free_enables ? "functional" : "forced";
  endfunction

  function automatic bit load_bit(int chain, int shift);
    int position;
    position = MAX_LENGTH - 1 - shift;
    return position < chain_length[chain] ? pattern[chain][position] : 1'b0;
  endfunction

  task automatic capture_frame;
    frame_start = $realtime;
    pulse_index = 0;
    in_frame = 1'b1;
    repeat (GROUPS) tick(CAPTURE_PERIOD);
    in_frame = 1'b0;
  endtask

  task automatic wait_after_edge(realtime quiet);
    if ($realtime < last_edge + quiet) begin
      #(last_edge + quiet - $realtime);
    end
  endtask

  task automatic apply_capture_inputs;
    scan_in = capture_dq;
    host_data = capture_host_data;
    host_valid = capture_host_valid;
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    free_enables = $test$plusargs("free_enables");
    void'($value$plusargs("scan_en_lead_ns=%f", scan_en_lead));
    void'($value$plusargs("scan_en_delay_ns=%f", scan_en_delay));
    void'($value$plusargs("expected=%s", expected_file));
    void'($value$plusargs("captured=%s", captured_file));
    void'($urandom(seed));
    // A reset pulse after time 0, so that no flop model misses its edge.
    #1 rst_n = 1'b0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 0; position < MAX_LENGTH; position++) begin
        pattern[chain][position] = $urandom;
      end
    end
    capture_dq = $urandom;
    capture_host_data = $urandom;
    capture_host_valid = $urandom;
    if (!free_enables) begin
      force_enables();
    end
    #49 rst_n = 1'b1;
    #100;
    run();
  end

`ifdef ZERO_DELAY

  // Zero-delay reference: the flops are loaded directly, scan_en falls as in
  // the tester's sequence, and the flops are read after the frame.
  task automatic run;
    int handle;
    load_flops();
    #(SHIFT_QUIET);
    scan_en_tester = 1'b0;
    apply_capture_inputs();
    #(CAPTURE_QUIET);
    capture_frame();
    #(CAPTURE_QUIET);
    read_flops();
    handle = $fopen(captured_file, "w");
    if (handle == 0) begin
      $display("scan capture reference FAIL: cannot write %s", captured_file);
      $fatal(1);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 0; position < chain_length[chain]; position++) begin
        $fwrite(handle, "%0d %0d %b\n", chain, position, captured[chain][position]);
      end
    end
    $fclose(handle);
    $display("scan capture reference: %0d flops captured, %0s enables, written to %0s", SCAN_FLOPS,
             enables_kind(), captured_file);
    $finish;
  endtask

`else

  // Tester sequence: shift the pattern in, stop, scan_en low, one capture
  // frame, stop, scan_en high, shift out.
  task automatic run;
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = load_bit(chain, 0);
    end
    #(SHIFT_PERIOD);
    for (int shift = 0; shift < MAX_LENGTH; shift++) begin
      for (int group = 0; group < GROUPS; group++) begin
        clk_core = 1'b1;
        #(SCAN_IN_DELAY);
        for (int chain = group * 4; chain < group * 4 + 4; chain++) begin
          scan_in[chain] = load_bit(chain, shift + 1);
        end
        #(SHIFT_PERIOD / 2 - SCAN_IN_DELAY);
        clk_core = 1'b0;
        #(SHIFT_PERIOD / 2);
      end
    end

    // stop, scan_en low, capture, stop, scan_en high
    counting = 1'b1;
    wait_after_edge(SHIFT_QUIET);
    scan_en_tester = 1'b0;
    apply_capture_inputs();
    #(scan_en_lead);
    capture_frame();
    wait_after_edge(CAPTURE_QUIET);
    scan_en_tester = 1'b1;
    scan_in = '0;
    #(SHIFT_QUIET);
    counting = 1'b0;

    // Each chain shows its last flop before the first unload edge.
    for (int chain = 0; chain < CHAINS; chain++) begin
      captured[chain][chain_length[chain] - 1] = scan_out[chain];
    end
    for (int shift = 1; shift < MAX_LENGTH; shift++) begin
      for (int group = 0; group < GROUPS; group++) begin
        clk_core = 1'b1;
        #(SHIFT_PERIOD / 2);
        clk_core = 1'b0;
        #(SHIFT_PERIOD / 4);
        for (int chain = group * 4; chain < group * 4 + 4; chain++) begin
          if (chain_length[chain] - 1 - shift >= 0) begin
            captured[chain][chain_length[chain] - 1 - shift] = scan_out[chain];
          end
        end
        #(SHIFT_PERIOD / 4);
      end
    end
    finish_run();
  endtask

  task automatic read_expected;
    int handle;
    int chain;
    int position;
    logic value;
    int lines;
    for (int c = 0; c < CHAINS; c++) begin
      for (int p = 0; p < MAX_LENGTH; p++) begin
        expected[c][p] = 1'bz;
      end
    end
    handle = $fopen(expected_file, "r");
    if (handle == 0) begin
      $display("scan capture FAIL: cannot read %s", expected_file);
      $fatal(1);
    end
    lines = 0;
    while ($fscanf(handle, "%d %d %b\n", chain, position, value) == 3) begin
      expected[chain][position] = value;
      lines++;
    end
    $fclose(handle);
    if (lines != SCAN_FLOPS) begin
      $display("scan capture FAIL: %s holds %0d bits, %0d expected", expected_file, lines, SCAN_FLOPS);
      $fatal(1);
    end
  endtask

  task automatic finish_run;
    int compared;
    int unknown;
    int changed;
    int data_errors;
    int clock_errors;
    int gate_errors;
    int opened;
    int gates_open [GROUPS];
    int gates_pulsed [GROUPS];
    bit group_missing;
    read_expected();

    // captured bits against the zero-delay run
    compared = 0;
    unknown = 0;
    changed = 0;
    data_errors = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 0; position < chain_length[chain]; position++) begin
        compared++;
        if (expected[chain][position] === 1'bx) begin
          unknown++;
        end else if (expected[chain][position] !== pattern[chain][position]) begin
          changed++;
        end
        if (captured[chain][position] !== expected[chain][position]) begin
          data_errors++;
          if (data_errors <= REPORTED_ERRORS) begin
            $display("data error: chain %0d position %0d captured %b, zero-delay run %b", chain, position,
                     captured[chain][position], expected[chain][position]);
          end
        end
      end
    end

    // One edge for every flop whose gate was enabled, in its own group's pulse
    // (falling-edge flops half a test-clock period later), and none otherwise.
    clock_errors = 0;
    opened = 0;
    for (int index = 0; index < SCAN_FLOPS; index++) begin
      int group;
      logic enabled;
      realtime offset;
      group = flop_slot[index] / 2;
      enabled = free_enables ? enable_at_pulse[group][flop_gate[index]] : 1'b1;
      offset = CAPTURE_PERIOD * group + (flop_slot[index] % 2) * CAPTURE_PERIOD / 2;
      if (enabled === 1'b1) begin
        opened++;
      end
      if ((enabled === 1'b1 && edge_count[index] != 1) || (enabled === 1'b0 && edge_count[index] != 0)
          || edge_count[index] > 1
          || (edge_count[index] == 1 && (edge_time[index] < offset - TOLERANCE || edge_time[index] > offset + TOLERANCE))) begin
        clock_errors++;
        if (clock_errors <= REPORTED_ERRORS) begin
          $display("clock error: flop %0d of group %0d (chain %0d position %0d), enable %b, took %0d edges, the last %0.1f ns into the frame",
                   index, group, flop_chain[index], flop_position[index], enabled, edge_count[index], edge_time[index]);
        end
      end
    end

    // Each group clock pulses once, in its own slot, on every gate whose
    // enable is set, and on no other gate.
    gate_errors = 0;
    group_missing = 1'b0;
    for (int group = 0; group < GROUPS; group++) begin
      gates_open[group] = 0;
      gates_pulsed[group] = 0;
    end
    for (int gate = 0; gate < GATES; gate++) begin
      int group;
      logic enabled;
      bit in_slot;
      group = gate_group[gate];
      enabled = free_enables ? enable_at_pulse[group][gate] : 1'b1;
      in_slot = gate_edge_time[gate] > CAPTURE_PERIOD * group - TOLERANCE
                && gate_edge_time[gate] < CAPTURE_PERIOD * group + TOLERANCE;
      if (enabled === 1'b1) begin
        gates_open[group]++;
      end
      if (gate_edge_count[gate] == 1 && in_slot) begin
        gates_pulsed[group]++;
      end
      if ((enabled === 1'b1 && gate_edge_count[gate] != 1) || (enabled === 1'b0 && gate_edge_count[gate] != 0)
          || gate_edge_count[gate] > 1 || (gate_edge_count[gate] == 1 && !in_slot)) begin
        gate_errors++;
        if (gate_errors <= REPORTED_ERRORS) begin
          $display("clock error: gate %0d of group %0d, enable %b, pulsed %0d times, the last %0.1f ns into the frame",
                   gate, group, enabled, gate_edge_count[gate], gate_edge_time[gate]);
        end
      end
    end
    for (int group = 0; group < GROUPS; group++) begin
      $display("scan capture: clk_shift%0d pulsed once at %0.1f ns into the frame on %0d gates, %0d with the enable set",
               group, CAPTURE_PERIOD * group, gates_pulsed[group], gates_open[group]);
      if (gates_pulsed[group] == 0) begin
        group_missing = 1'b1;
      end
    end

    // An unknown bit of the zero-delay run (from the SRAMs' read data) must be unknown here too.
    $display("scan capture: %0d chains, %0d bits compared, %0d of them unknown, %0d changed by the capture, %0d data errors",
             CHAINS, compared, unknown, changed, data_errors);
    $display("scan capture: %0d scan flops, %0d behind an enabled gate (%0s enables), %0d flop clock errors, %0d gate clock errors, %0d sequence errors",
             SCAN_FLOPS, opened, enables_kind(), clock_errors, gate_errors, sequence_errors);
    if (compared == 0 || changed == 0 || opened == 0 || group_missing || data_errors != 0 || clock_errors != 0
        || gate_errors != 0 || sequence_errors != 0) begin
      $display("scan capture FAIL");
      $fatal(1);
    end
    $display("scan capture PASS");
    $finish;
  endtask

`endif

  `include "capture_design.svh"

endmodule
