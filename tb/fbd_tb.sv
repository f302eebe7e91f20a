`timescale 1ns / 1ps

// Chip-level testbench of fbd_chip
module fbd_tb;

  localparam real MEM_PERIOD_NS = 10.0;
  localparam real PIX_PERIOD_NS = 13.468;
  localparam real TEST_PERIOD_NS = 10.0;
  localparam real SLOW_CORE_PERIOD_NS = 200.0;
  localparam int TILES = 65536;
  localparam int TILES_WIDE = 160;
  // inverse transform of one tile at XFORM_LANES = 4
  localparam int TRANSFORM_SAMPLE_CYCLES = 48;
  localparam string CASES = "tests/cases/";

  // pins
  logic        clk_core;
  logic        clk_mem;
  logic        clk_pix;
  logic        rst_n = 1;
  logic        test_mode;
  logic        scan_en;
  wire  [7:0]  host_data;
  wire         host_valid;
  wire         host_ready;
  wire         host_irq;
  wire         host_clk;
  wire  [15:0] sdram_dq;
  wire         sdram_clk;
  wire  [11:0] sdram_a;
  wire  [1:0]  sdram_ba;
  wire         sdram_cs_n;
  wire         sdram_ras_n;
  wire         sdram_cas_n;
  wire         sdram_we_n;
  wire         sdram_cke;
  wire         sdram_dqm;
  wire  [5:0]  video_r;
  wire  [5:0]  video_g;
  wire  [5:0]  video_b;
  wire         video_hsync;
  wire         video_vsync;
  wire         video_de;
  wire         video_clk;

  fbd_chip dut (
    .clk_core    (clk_core),
    .clk_mem     (clk_mem),
    .clk_pix     (clk_pix),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .host_data   (host_data),
    .host_valid  (host_valid),
    .host_ready  (host_ready),
    .host_irq    (host_irq),
    .host_clk    (host_clk),
    .sdram_dq    (sdram_dq),
    .sdram_clk   (sdram_clk),
    .sdram_a     (sdram_a),
    .sdram_ba    (sdram_ba),
    .sdram_cs_n  (sdram_cs_n),
    .sdram_ras_n (sdram_ras_n),
    .sdram_cas_n (sdram_cas_n),
    .sdram_we_n  (sdram_we_n),
    .sdram_cke   (sdram_cke),
    .sdram_dqm   (sdram_dqm),
    .video_r     (video_r),
    .video_g     (video_g),
    .video_b     (video_b),
    .video_hsync (video_hsync),
    .video_vsync (video_vsync),
    .video_de    (video_de),
    .video_clk   (video_clk)
  );

  // board
  logic        sdram_armed = 0;
  logic        monitor_enable = 0;
  logic [8:0]  scan_base;
  logic [11:0] h_active;
  logic [11:0] h_front;
  logic [11:0] h_sync;
  logic [11:0] h_back;
  logic [11:0] v_active;
  logic [11:0] v_front;
  logic [11:0] v_sync;
  logic [11:0] v_back;
  logic        tester_drive = 0;
  logic [15:0] tester_data = '0;
  logic [15:0] dq_pull;

  assign sdram_dq = tester_drive ? tester_data : 16'bz;

  // A weak pull on every DQ line, which the SDRAM model turns over to see which lines the chip
  // drives. The pull sits here because the simulator resolves drive strengths only on a net's
  // own module.
  assign (weak0, weak1) sdram_dq = dq_pull;

  sdram_model sdram (
    .armed (sdram_armed),
    .clk   (sdram_clk),
    .cke   (sdram_cke),
    .cs_n  (sdram_cs_n),
    .ras_n (sdram_ras_n),
    .cas_n (sdram_cas_n),
    .we_n  (sdram_we_n),
    .ba    (sdram_ba),
    .a     (sdram_a),
    .dqm   (sdram_dqm),
    .dq    (sdram_dq),
    .dq_pull (dq_pull)
  );

  host_driver host (
    .rst_n      (rst_n),
    .sample_clk (clk_mem),
    .host_clk   (host_clk),
    .host_ready (host_ready),
    .host_irq   (host_irq),
    .host_data  (host_data),
    .host_valid (host_valid)
  );

  video_monitor video (
    .video_clk   (video_clk),
    .video_r     (video_r),
    .video_g     (video_g),
    .video_b     (video_b),
    .video_hsync (video_hsync),
    .video_vsync (video_vsync),
    .video_de    (video_de),
    .enable      (monitor_enable),
    .scan_base   (scan_base),
    .h_active    (h_active),
    .h_front     (h_front),
    .h_sync      (h_sync),
    .h_back      (h_back),
    .v_active    (v_active),
    .v_front     (v_front),
    .v_sync      (v_sync),
    .v_back      (v_back)
  );

  // run settings
  string test_name;
  string case_name;
  real core_period_ns;
  int timeout_us;
  string waiting_for;

  // command stream and what it implies
  logic [31:0] words [$];
  int last_config_end;
  int irq_total;
  string burst_kind [$];
  int burst_tiles [$];
  int burst_cycles [$];
  int burst_first_irq [$];
  real write_ns [$];

  // expected SDRAM contents, from a case file or from the commands the bench writes
  int expect_tile [$];
  logic [15:0] expect_pixel [$];
  bit listed [TILES];
  logic [15:0] expected [int];
  bit loose [int];
  int unsafe [$];
  logic [15:0] colours [$];

  task automatic fail(string text);
    $display("BENCH FAIL %s at %0.1f ns", text, $realtime);
    $fatal(1);
  endtask

  function automatic logic [15:0] pattern(int tile, int pixel);
    return {tile[9:0], pixel[5:0]};
  endfunction

  // clocks, reset and the run
  initial begin
    int seed;

    test_name = "smoke";
    void'($value$plusargs("test=%s", test_name));
    case_name = test_name == "backpressure" ? "order" : test_name;
    void'($value$plusargs("case=%s", case_name));
    core_period_ns = 8.333;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    if (test_name == "slow_core")
      core_period_ns = SLOW_CORE_PERIOD_NS;
    timeout_us = test_name == "workload" ? 1500 : 1000;
    added_test = "";
    void'($value$plusargs("then=%s", added_test));
    if (added_test != "" || is_added_test(test_name))
      timeout_us += 1200;
    void'($value$plusargs("timeout_us=%d", timeout_us));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    test_mode = test_name == "shift";
    scan_en = test_name == "shift";
    clk_core = 0;
    clk_mem = 0;
    clk_pix = 0;
    waiting_for = "reset";
    set_default_timing();

    // The three clocks start at unrelated phases. In shift only the core pad toggles, at 100 MHz.
    fork
      begin
        #0.9;
        forever #((test_name == "shift" ? TEST_PERIOD_NS : core_period_ns) / 2.0) clk_core = ~clk_core;
      end
      if (test_name != "shift") begin
        #2.3;
        forever #(MEM_PERIOD_NS / 2.0) clk_mem = ~clk_mem;
      end
      if (test_name != "shift") begin
        #4.1;
        forever #(PIX_PERIOD_NS / 2.0) clk_pix = ~clk_pix;
      end
      begin
        #(timeout_us * 1000.0);
        fail($sformatf("watchdog after %0d us, waiting for %s", timeout_us, waiting_for));
      end
    join_none

    case (test_name)
      "shift": run_shift();
      "power": run_power();
      "resets": run_resets();
      "scanout": run_scanout();
      "slow_core": run_slow_core();
      "flush_reset", "dropped_tiles", "small_frames", "palette_runs": run_added(test_name);
      "workload": begin
        host.idle_percent = 0;
        fork
          record_writes();
        join_none
        run_case(case_name, 1);
      end
      "backpressure": begin
        host.burst_longest = 64;
        host.pause_longest = 400;
        run_case(case_name, 0);
      end
      default: run_case(case_name, 0);
    endcase
    if (added_test != "")
      run_added(added_test);

    sdram.final_check();
    $display("BENCH PASS");
    $finish;
  end

  // reset at power-up; the SDRAM model judges its pins once the reset has acted
  // rst_n falls 1 ns in, so that every asynchronously reset register sees
  // the edge, also those behind a clock gate that stays closed in reset.
  // It stays low for the device's 100 us power-up wait, as the integration
  // notes require, because the controller closes every bank 8 cycles after
  // each release.
  task automatic power_up();
    #1;
    rst_n = 0;
    #100;
    sdram_armed = 1;
    #100_100;
    @(posedge clk_mem);
    #3;
    rst_n = 1;
  endtask

  // configuration
  task automatic set_default_timing();
    scan_base = 0;
    h_active = 1280;
    h_front = 110;
    h_sync = 40;
    h_back = 220;
    v_active = 720;
    v_front = 5;
    v_sync = 5;
    v_back = 20;
  endtask

  task automatic apply_config(logic [7:0] register, logic [31:0] value);
    case (register)
      8'h01: scan_base = value[8:0];
      8'h02: {h_front, h_active} = {value[27:16], value[11:0]};
      8'h03: {h_back, h_sync} = {value[27:16], value[11:0]};
      8'h04: {v_front, v_active} = {value[27:16], value[11:0]};
      8'h05: {v_back, v_sync} = {value[27:16], value[11:0]};
      default: ;
    endcase
  endtask

  // files
  task automatic read_hex(string path, output logic [31:0] values [$]);
    int file;
    string text;
    logic [31:0] value;

    values.delete();
    file = $fopen(path, "r");
    if (file == 0)
      fail($sformatf("cannot read %s", path));
    while ($fgets(text, file) != 0)
      if ($sscanf(text, "%h", value) == 1)
        values.push_back(value);
    $fclose(file);
  endtask

  task automatic read_expect(string path);
    logic [31:0] values [$];
    int position;

    read_hex(path, values);
    expect_tile.delete();
    expect_pixel.delete();
    foreach (listed[tile])
      listed[tile] = 0;
    position = 0;
    while (position < values.size() && values[position] != 32'hffff) begin
      if (position + 65 > values.size())
        fail($sformatf("%s ends inside the record at line %0d", path, position));
      expect_tile.push_back(values[position]);
      listed[values[position][15:0]] = 1;
      for (int pixel = 0; pixel < 64; pixel++)
        expect_pixel.push_back(values[position + 1 + pixel][15:0]);
      position += 65;
    end
    if (position >= values.size())
      fail($sformatf("%s has no closing FFFF", path));
  endtask

  // stream layout
  function automatic int command_length(int position);
    logic [31:0] head = words[position];
    case (head[31:28])
      4'h1: return 2;
      4'h5: return 3;
      4'h6: return 4;
      4'h7: return 1 + (int'(head[7:0]) + 2) / 2;
      4'h8: return 1 + (int'(head[13:8]) + 2) / 2;
      4'h9: return position + 1 < words.size() ? 2 + int'(words[position + 1][31:24]) : 2;
      default: return 1;
    endcase
  endfunction

  function automatic bit inside_surface(logic [31:0] origin, logic [31:0] size);
    int x = origin[10:0];
    int y = origin[27:16];
    int width = size[10:0];
    int height = size[27:16];
    return width >= 1 && height >= 1 && x + width <= 1280 && y + height <= 3272;
  endfunction

  function automatic int rectangle_tiles(logic [31:0] origin, logic [31:0] size);
    int x = origin[10:0];
    int y = origin[27:16];
    int width = size[10:0];
    int height = size[27:16];
    return ((x + width - 1) / 8 - x / 8 + 1) * ((y + height - 1) / 8 - y / 8 + 1);
  endfunction

  // Walk the stream for its configuration, its IRQ count and its timed bursts, counting the tiles
  // each burst writes and the core cycles that the specified engine rates give them (8 a tile,
  // max(8, r) for a palette tile of r runs, and for a transform tile the inverse transform's
  // cycles or one a coefficient pair, whichever is more). A WAIT_VBLANK opens a run of bursts, each
  // from one IRQ to the next, and any command other than a tile command or IRQ closes it.
  task automatic scan_stream();
    int position = 0;
    bit timing = 0;
    int first_irq = -1;
    string kind;
    int tiles;
    int cycles;

    set_default_timing();
    irq_total = 0;
    last_config_end = 0;
    burst_kind.delete();
    burst_tiles.delete();
    burst_cycles.delete();
    burst_first_irq.delete();

    while (position < words.size()) begin
      logic [31:0] head = words[position];
      int length = command_length(position);
      string found = "";
      int count = 0;
      int engine_cycles = 8;

      if (position + length > words.size())
        fail($sformatf("stream ends inside the command at word %0d", position));
      if (!(head[31:28] inside {4'h2, 4'h5, 4'h6, 4'h8, 4'h9})) begin
        if (timing && kind != "")
          fail($sformatf("burst of %s commands not closed by IRQ at word %0d", kind, position));
        timing = 0;
      end

      case (head[31:28])
        4'h1: begin
          apply_config(head[7:0], words[position + 1]);
          last_config_end = position + length;
        end
        4'h2: begin
          if (timing && kind != "") begin
            burst_kind.push_back(kind);
            burst_tiles.push_back(tiles);
            burst_cycles.push_back(cycles);
            burst_first_irq.push_back(first_irq);
          end
          first_irq = irq_total;
          kind = "";
          tiles = 0;
          cycles = 0;
          irq_total++;
        end
        4'h3: begin
          timing = 1;
          first_irq = -1;
          kind = "";
          tiles = 0;
          cycles = 0;
        end
        4'h5: begin
          found = "fill";
          if (inside_surface(words[position + 1], words[position + 2]))
            count = rectangle_tiles(words[position + 1], words[position + 2]);
        end
        4'h6: begin
          found = "copy";
          if (inside_surface(words[position + 1], words[position + 3]) &&
              inside_surface(words[position + 2], words[position + 3]))
            count = rectangle_tiles(words[position + 2], words[position + 3]);
        end
        4'h8: begin
          found = "palette";
          count = head[7:0] < 160 && head[24:16] < 409;
          if (head[13:8] >= 8)
            engine_cycles = int'(head[13:8]) + 1;
        end
        4'h9: begin
          found = "transform";
          count = head[7:0] < 160 && head[24:16] < 409;
          engine_cycles = TRANSFORM_SAMPLE_CYCLES;
          if (position + 1 < words.size()) begin
            logic [31:0] counts = words[position + 1];
            int pairs = int'(counts[6:0]) + int'(counts[14:8]) + int'(counts[22:16]);
            if (pairs > engine_cycles)
              engine_cycles = pairs;
          end
        end
        default: ;
      endcase

      if (timing && found != "") begin
        if (first_irq < 0)
          fail($sformatf("burst with no IRQ ahead of it at word %0d", position));
        if (kind != "" && kind != found)
          fail($sformatf("burst mixes %s and %s commands at word %0d", kind, found, position));
        kind = found;
        tiles += count;
        cycles += count * engine_cycles;
      end
      position += length;
    end
  endtask

  // host side
  task automatic wait_irqs(int count);
    waiting_for = $sformatf("host_irq pulse %0d (%0d seen)", count, host.irq_count);
    wait (host.irq_count >= count);
  endtask

  // Every word that the memory side has accepted must reach the SDRAM within 10 us. We stop
  // waiting once the SDRAM has taken no write for 2 us, or at 10 us.
  task automatic wait_write_backs();
    longint count;
    waiting_for = "the last write-backs";
    for (int quiet = 0, waited = 0; quiet < 2 && waited < 10; waited++) begin
      count = sdram.write_count;
      #1000;
      quiet = sdram.write_count == count ? quiet + 1 : 0;
    end
  endtask

  task automatic check_frames(int count);
    int target;

    monitor_enable = 1;
    target = video.frames_checked + count;
    waiting_for = $sformatf("%0d checked video frames", count);
    wait (video.frames_checked >= target);
  endtask

  // SDRAM against the case file, and every tile the file leaves out against the preload
  task automatic compare_expect(string name);
    int wrong = 0;
    int strays = 0;
    int written_tiles [$];
    int written_pixels [$];

    foreach (expect_tile[record]) begin
      int tile = expect_tile[record];
      for (int pixel = 0; pixel < 64; pixel++) begin
        logic [15:0] stored = sdram.peek(tile, pixel);
        logic [15:0] wanted = expect_pixel[64 * record + pixel];
        if (stored != wanted) begin
          wrong++;
          if (wrong <= 8)
            $display("tile (%0d,%0d) pixel %0d: SDRAM %04x, expected %04x",
                     tile % TILES_WIDE, tile / TILES_WIDE, pixel, stored, wanted);
        end
      end
    end

    sdram.written_words(written_tiles, written_pixels);
    foreach (written_tiles[word]) begin
      int tile = written_tiles[word];
      int pixel = written_pixels[word];
      if (!listed[tile] && sdram.peek(tile, pixel) != pattern(tile, pixel)) begin
        strays++;
        if (strays <= 8)
          $display("tile (%0d,%0d) pixel %0d: SDRAM %04x, but the stream never writes this tile",
                   tile % TILES_WIDE, tile / TILES_WIDE, pixel, sdram.peek(tile, pixel));
      end
    end

    if (wrong != 0 || strays != 0)
      fail($sformatf("%s: %0d listed pixels wrong, %0d pixels written outside the listed tiles",
                     name, wrong, strays));
    $display("%s: %0d tiles match", name, expect_tile.size());
  endtask

  // throughput, each burst timed between the host_irq pulses around it
  // The figures count clk_core periods as this bench applies them. A half period is rounded to
  // the 1 ps time step (8.333 ns runs as 8.334 ns), so the period is measured, not taken as set.
  real core_first_ns = 0.0;
  real core_last_ns = 0.0;
  longint core_edges = 0;

  always @(posedge clk_core) begin
    if (core_edges == 0)
      core_first_ns = $realtime;
    core_last_ns = $realtime;
    core_edges++;
  end

  function automatic real burst_time_ns(int burst);
    int first = burst_first_irq[burst];
    return host.irq_ns[first + 1] - host.irq_ns[first];
  endfunction

  task automatic record_writes();
    forever begin
      @(sdram.write_count);
      write_ns.push_back($realtime);
    end
  endtask

  // Write-backs queued at the start of a burst must reach the SDRAM well before it ends. A burst
  // that ends waiting for them hides its tiles behind the SDRAM and makes a figure read low.
  task automatic check_drained(int burst);
    real start_ns = host.irq_ns[burst_first_irq[burst]];
    real end_ns = host.irq_ns[burst_first_irq[burst] + 1];
    real last_ns = start_ns;

    foreach (write_ns[write])
      if (write_ns[write] > start_ns && write_ns[write] <= end_ns)
        last_ns = write_ns[write];
    if (last_ns > start_ns)
      $display("%s burst of %0d tiles: SDRAM writes end %0.1f us into %0.1f us", burst_kind[burst],
               burst_tiles[burst], (last_ns - start_ns) / 1000.0, (end_ns - start_ns) / 1000.0);
    if (last_ns - start_ns > 0.75 * (end_ns - start_ns))
      fail($sformatf("%s burst of %0d tiles still writes to the SDRAM in its last quarter", burst_kind[burst],
                     burst_tiles[burst]));
  endtask

  task automatic report_throughput();
    string kinds [4] = '{"fill", "copy", "palette", "transform"};
    real period_ns;

    if (core_edges < 2)
      fail("clk_core has not run");
    period_ns = (core_last_ns - core_first_ns) / real'(core_edges - 1);
    $display("clk_core period as applied %0.4f ns", period_ns);

    foreach (kinds[kind]) begin
      int shortest = -1;
      int longest = -1;
      real short_ns;
      real long_ns;
      int extra_tiles;
      real figure;
      real resolution;
      real allowed;

      foreach (burst_kind[burst])
        if (burst_kind[burst] == kinds[kind]) begin
          if (shortest < 0 || burst_tiles[burst] < burst_tiles[shortest])
            shortest = burst;
          if (longest < 0 || burst_tiles[burst] > burst_tiles[longest])
            longest = burst;
        end
      if (shortest < 0 || burst_tiles[longest] == burst_tiles[shortest])
        fail($sformatf("workload has no short and long %s bursts", kinds[kind]));

      check_drained(shortest);
      check_drained(longest);
      short_ns = burst_time_ns(shortest);
      long_ns = burst_time_ns(longest);
      $display("%s bursts: %0d tiles in %0.1f ns, %0d tiles in %0.1f ns", kinds[kind],
               burst_tiles[shortest], short_ns, burst_tiles[longest], long_ns);

      if (short_ns <= 0.0 || long_ns <= short_ns)
        fail($sformatf("%s bursts cannot be timed (%0.1f ns and %0.1f ns)", kinds[kind], short_ns, long_ns));

      // Each time has two host_irq pulses, each placed to within one host_clk period.
      extra_tiles = burst_tiles[longest] - burst_tiles[shortest];
      figure = (long_ns - short_ns) / real'(extra_tiles) / period_ns;
      resolution = 4.0 * 20.0 / real'(extra_tiles) / period_ns;
      allowed = real'(burst_cycles[longest] - burst_cycles[shortest]) / real'(extra_tiles);
      $display("FIGURE %s_cycles_per_tile %0.3f", kinds[kind], figure);
      $display("%s figure resolution %0.3f cycles a tile", kinds[kind], resolution);

      // against the specified rates
      if (figure > allowed + resolution)
        fail($sformatf("%s bursts take %0.3f cycles a tile, %0.3f specified", kinds[kind], figure, allowed));
    end
  endtask

  task automatic compare_burst_file(string path);
    int file;
    string text;
    string kind;
    int tiles;
    int count = 0;

    file = $fopen(path, "r");
    if (file == 0)
      fail($sformatf("cannot read %s", path));
    while ($fgets(text, file) != 0)
      if ($sscanf(text, "%s %d", kind, tiles) == 2) begin
        if (count >= burst_kind.size() || burst_kind[count] != kind || burst_tiles[count] != tiles)
          fail($sformatf("%s line %0d (%s %0d) does not match burst %0d of the stream", path,
                         count + 1, kind, tiles, count));
        count++;
      end
    $fclose(file);
    if (count != burst_kind.size())
      fail($sformatf("%s lists %0d bursts, the stream has %0d", path, count, burst_kind.size()));
  endtask

  // a case from the reference model
  task automatic run_case(string name, bit timed);
    read_hex({CASES, name, ".words.hex"}, words);
    scan_stream();
    read_expect({CASES, name, ".expect.hex"});
    if (timed)
      compare_burst_file({CASES, name, ".bursts.txt"});
    $display("%s: %0d words, %0d IRQ, %0d timed bursts", name, words.size(), irq_total, burst_kind.size());

    // the first byte waits at the pins through the reset
    foreach (words[position])
      host.push_word(words[position]);
    host.offer_now();
    power_up();

    // Scanout is judged once the timing registers are written and the SDRAM is set up, and
    // from the next whole frame on, for the rest of the run.
    fork
      begin
        wait (sdram.initialised && host.bytes_sent >= 4 * last_config_end);
        #5000;
        monitor_enable = 1;
      end
    join_none

    wait_irqs(irq_total);
    wait_write_backs();
    if (host.busy())
      fail("host_irq count reached with bytes still unsent");
    compare_expect(name);

    // The workload's frame is long, so its video is judged only over the frames seen during the run.
    if (timed) begin
      report_throughput();
      if (video.frames_checked == 0)
        fail("no whole video frame was checked");
    end
    else
      check_frames(1);
  endtask

  // commands written by the bench, with their expected result
  task automatic send_config(logic [7:0] register, logic [31:0] value);
    host.push_word({4'h1, 20'h0, register});
    host.push_word(value);
    apply_config(register, value);
  endtask

  task automatic send_fill(logic [15:0] colour, int x, int y, int width, int height);
    host.push_word({4'h5, 12'h0, colour});
    host.push_word({4'h0, 12'(y), 5'h0, 11'(x)});
    host.push_word({4'h0, 12'(height), 5'h0, 11'(width)});
    colours.push_back(colour);
    for (int row = y; row < y + height; row++)
      for (int column = x; column < x + width; column++) begin
        int index = 64 * ((row / 8) * TILES_WIDE + column / 8) + 8 * (row % 8) + column % 8;
        expected[index] = colour;
        loose[index] = 0;
        unsafe.push_back(index);
      end
  endtask

  // 64 x 16 pixels, with most of each line blank to leave the SDRAM free for the cache
  task automatic send_short_frame();
    send_config(8'h02, {4'h0, 12'd8, 4'h0, 12'd64});
    send_config(8'h03, {4'h0, 12'd48, 4'h0, 12'd8});
    send_config(8'h04, {4'h0, 12'd1, 4'h0, 12'd16});
    send_config(8'h05, {4'h0, 12'd1, 4'h0, 12'd1});
  endtask

  task automatic send_end();
    host.push_word({4'h4, 28'h0});
    host.push_word({4'h2, 28'h0});
  endtask

  // Pixels written since the last flushed and checked point may be lost by a reset, in part or
  // whole, so from here on each may hold its value from before or any colour written so far.
  task automatic lose_unsafe();
    foreach (unsafe[index])
      loose[unsafe[index]] = 1;
    unsafe.delete();
  endtask

  task automatic finish_phase(string name, int irqs);
    wait_irqs(irqs);
    wait_write_backs();
    unsafe.delete();
    check_written(name);
  endtask

  // every pixel that the bench or the chip has written
  task automatic check_written(string name);
    int wrong = 0;
    int written_tiles [$];
    int written_pixels [$];
    int indices [$];

    sdram.written_words(written_tiles, written_pixels);
    foreach (written_tiles[word])
      if (!expected.exists(64 * written_tiles[word] + written_pixels[word]))
        indices.push_back(64 * written_tiles[word] + written_pixels[word]);
    foreach (expected[index])
      indices.push_back(index);

    foreach (indices[entry]) begin
      int index = indices[entry];
      int tile = index / 64;
      int pixel = index % 64;
      logic [15:0] stored = sdram.peek(tile, pixel);
      logic [15:0] wanted = expected.exists(index) ? expected[index] : pattern(tile, pixel);
      bit good = stored == wanted;
      bit older = expected.exists(index) && loose[index];
      if (!good && older) begin
        good = stored == pattern(tile, pixel);
        foreach (colours[colour])
          good |= stored == colours[colour];
      end
      if (!good) begin
        wrong++;
        if (wrong <= 8)
          $display("tile (%0d,%0d) pixel %0d: SDRAM %04x, expected %04x%s", tile % TILES_WIDE,
                   tile / TILES_WIDE, pixel, stored, wanted, older ? " or older" : "");
      end
    end
    if (wrong != 0)
      fail($sformatf("after the %s: %0d pixels wrong", name, wrong));
    $display("after the %s: SDRAM as expected at %0.1f us", name, $realtime / 1000.0);
  endtask

  task automatic wait_for_write_backs(longint count);
    longint target = sdram.write_count + count;
    waiting_for = "write-back traffic";
    wait (sdram.write_count >= target);
  endtask

  // every reset alone, in mid-traffic, with an access as soon as it ends
  task automatic run_resets();
    int irqs;

    // chip reset at power-up, first byte waiting
    send_short_frame();
    send_fill(16'h07e0, 163, 961, 20, 12);
    send_end();
    host.offer_now();
    power_up();
    irqs = 1;
    finish_phase("power-up reset", irqs);

    // A column two tiles wide and 40 high puts a fifth tile into 16 sets near its end, so the
    // reset behind it meets write-backs in flight.

    // core: write-backs in flight, then a byte offered while host_ready is low
    send_fill(16'hf800, 128, 800, 16, 320);
    send_config(8'h06, 32'h1);
    waiting_for = "the core soft reset to drop host_ready";
    while (host.busy() || host.ready_low_edges == 0)
      @(posedge host_clk);
    lose_unsafe();
    send_fill(16'h001f, 141, 1003, 20, 12);
    send_end();
    host.offer_now();
    irqs++;
    finish_phase("core soft reset", irqs);

    // Memory: the fill right after the reset may lose a tile whose refill the reset cuts, so
    // only the fill behind the next FLUSH is held exactly. The column here is one tile wide and
    // 48 high. It gives the same 16 write-backs, from 8 sets, and leaves half as many dirty tiles
    // for the FLUSH once the SDRAM is set up again.
    send_fill(16'hffe0, 384, 1120, 8, 384);
    send_config(8'h06, 32'h2);
    send_fill(16'h07ff, 389, 1300, 20, 12);
    lose_unsafe();
    host.push_word({4'h4, 28'h0});
    send_fill(16'h39e7, 380, 1290, 16, 16);
    send_end();
    irqs++;
    finish_phase("memory soft reset", irqs);

    // Chip: rst_n in the middle of write-backs, away from an SDRAM clock edge. It falls just
    // after a READ, so the SDRAM drives that word after the reset has turned the chip's drivers
    // off.
    send_fill(16'h4208, 512, 1440, 16, 320);
    send_end();
    wait_for_write_backs(1000);
    waiting_for = "a READ on the SDRAM pins";
    do
      @(posedge clk_mem);
    while (!sdram.read_coming());
    #3;
    rst_n = 0;
    host.abort();
    lose_unsafe();
    irqs = host.irq_count + 1;
    set_default_timing();
    send_short_frame();
    send_fill(16'hc618, 517, 1600, 20, 12);
    send_end();
    host.offer_now();
    #300;
    @(posedge clk_mem);
    #3;
    rst_n = 1;
    finish_phase("chip reset", irqs);

    // pixel: nothing may be lost, and the next whole frame must be right
    send_fill(16'hf81f, 40, 1, 40, 6);
    send_config(8'h06, 32'h4);
    send_fill(16'h8410, 600, 0, 48, 8);
    send_end();
    irqs++;
    finish_phase("pixel soft reset", irqs);
    check_frames(1);
  endtask

  // Starts of vertical blanking at the pins. A line counts when video_de was high for h_active
  // pixels and the gap before it was one horizontal blanking, so a line that a reset cuts, or
  // the restart after it, begins the count again.
  real vblank_ns [$];
  int vblank_count = 0;
  int de_pixels = 0;
  int gap_pixels = 0;
  int whole_lines = 0;
  int cut_last_pixel = 0;

  always @(posedge video_clk) begin
    if (video_de) begin
      if (gap_pixels != 0 && gap_pixels != h_front + h_sync + h_back)
        whole_lines = 0;
      gap_pixels = 0;
      de_pixels++;
    end
    else begin
      if (de_pixels != 0) begin
        whole_lines = de_pixels == h_active ? whole_lines + 1 : 0;
        if (de_pixels == h_active - 1 && whole_lines == 0)
          cut_last_pixel++;
        if (whole_lines == v_active) begin
          vblank_ns.push_back($realtime);
          vblank_count++;
          whole_lines = 0;
        end
      end
      de_pixels = 0;
      gap_pixels++;
    end
  end

  task automatic wait_vblank_start();
    int count = vblank_count;
    waiting_for = "a start of vertical blanking";
    wait (vblank_count > count);
  endtask

  // 32 x 16 pixels, with enough vertical blanking for scanout to fetch the whole frame
  task automatic send_compact_frame();
    send_config(8'h02, {4'h0, 12'd1, 4'h0, 12'd32});
    send_config(8'h03, {4'h0, 12'd5, 4'h0, 12'd2});
    send_config(8'h04, {4'h0, 12'd1, 4'h0, 12'd16});
    send_config(8'h05, {4'h0, 12'd14, 4'h0, 12'd1});
  endtask

  task automatic show_base(int base, ref int irqs);
    monitor_enable = 0;
    send_config(8'h01, base);
    host.push_word({4'h2, 28'h0});
    irqs++;
    wait_irqs(irqs);
    check_frames(1);
    $display("SCAN_BASE %0d: frame as expected at %0.1f us", base, $realtime / 1000.0);
  endtask

  // scanout from the surface's last tile rows, and WAIT_VBLANK right after pixel resets
  task automatic run_scanout();
    int irqs;
    int attempts = 24;
    int early = 0;

    send_compact_frame();
    send_fill(16'hf800, 0, 3264, 16, 8);
    send_fill(16'h07e0, 0, 0, 16, 8);
    send_fill(16'h001f, 0, 760, 16, 8);
    send_end();
    host.offer_now();
    power_up();
    irqs = 1;
    finish_phase("fills", irqs);

    // Base 408 wraps from the last tile row to row 0 at line 8, and bases from 409 up wrap
    // before the first line (504 shows tile rows 95 and 96).
    show_base(408, irqs);
    show_base(409, irqs);
    show_base(504, irqs);
    monitor_enable = 0;

    // 8 x 8 pixels with one-clock porches, whose pixels are not judged
    send_config(8'h02, {4'h0, 12'd1, 4'h0, 12'd8});
    send_config(8'h03, {4'h0, 12'd1, 4'h0, 12'd1});
    send_config(8'h04, {4'h0, 12'd1, 4'h0, 12'd8});
    send_config(8'h05, {4'h0, 12'd1, 4'h0, 12'd1});
    host.push_word({4'h2, 28'h0});
    irqs++;
    wait_irqs(irqs);

    // Each pixel soft reset is sent to land near the end of a frame's active lines, a little
    // later each time. The IRQ behind WAIT_VBLANK must follow a start of vertical blanking that
    // comes after the WAIT_VBLANK word has left the host.
    for (int attempt = 0; attempt < attempts; attempt++) begin
      longint sent_target;
      real sent_ns;
      real frame_ns = real'(11 * 11) * PIX_PERIOD_NS;

      wait_vblank_start();
      #(frame_ns - 400.0 + 7.0 * attempt);
      host.push_word({4'h1, 20'h0, 8'h06});
      host.push_word(32'h4);
      host.push_word({4'h3, 28'h0});
      host.push_word({4'h2, 28'h0});
      sent_target = host.bytes_sent + 12;
      irqs++;
      waiting_for = "the WAIT_VBLANK bytes";
      wait (host.bytes_sent >= sent_target);
      sent_ns = $realtime;
      wait_irqs(irqs);
      if (vblank_ns.size() == 0 || vblank_ns[$] < sent_ns) begin
        early++;
        $display("IRQ at %0.1f ns with no start of vertical blanking since WAIT_VBLANK was sent at %0.1f ns",
                 host.irq_ns[irqs - 1], sent_ns);
      end
    end
    $display("%0d pixel resets near the end of a frame, %0d cut its last active pixel", attempts, cut_last_pixel);
    if (early != 0)
      fail($sformatf("WAIT_VBLANK released early after %0d of %0d pixel resets", early, attempts));
  endtask

  // Write-backs with clk_core at 5 MHz, under a frame wide enough that scanout needs 70% of the
  // SDRAM. The cache then hands the bridge at most 20 words a microsecond, a fifth of what the
  // SDRAM takes, and scanout and refresh must still get their turns in time.
  task automatic run_slow_core();
    send_config(8'h02, {4'h0, 12'd8, 4'h0, 12'd480});
    send_config(8'h03, {4'h0, 12'd8, 4'h0, 12'd8});
    send_config(8'h04, {4'h0, 12'd1, 4'h0, 12'd8});
    send_config(8'h05, {4'h0, 12'd1, 4'h0, 12'd1});
    send_fill(16'h07e0, 0, 8, 32, 64);
    host.push_word({4'h2, 28'h0});
    host.offer_now();
    power_up();
    wait_irqs(1);

    waiting_for = "SDRAM initialisation";
    wait (sdram.initialised);
    #5000;
    monitor_enable = 1;
    host.push_word({4'h3, 28'h0});
    send_end();

    // A write-back parked behind scanout can leave the SDRAM without writes for more than the
    // 2 us that wait_write_backs allows, so we wait the whole 10 us here.
    wait_irqs(2);
    waiting_for = "the last write-backs";
    #10000;
    check_written("write-backs under scanout");
    if (video.frames_checked == 0)
      fail("no whole video frame was checked under the write-backs");
  endtask

  // functional power: a steady stretch of a full-screen transform-coded update
  // The window is one whole video line, from the start of an active line to
  // the next, so that it takes scanout's fetches in their proportion over a
  // line. It opens on the first line that starts POWER_SETTLE_NS after the
  // SDRAM is initialised, when the write-backs queued behind the 100 us wait
  // have given way to the steady pace. The bench stops at its end.
  localparam real POWER_SETTLE_NS = 5000.0;
  localparam real POWER_BUSY_LEAST = 0.9;

  bit power_window = 0;
  longint window_cycles = 0;
  longint window_commands [string];

  always @(posedge sdram_clk)
    if (power_window) begin
      string name;

      window_cycles++;
      case ({sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n})
        4'b0011: name = "ACTIVE";
        4'b0101: name = "READ";
        4'b0100: name = "WRITE";
        4'b0010: name = "PRECHARGE";
        4'b0001: name = "AUTO REFRESH";
        4'b0000: name = "LOAD MODE";
        default: name = "";
      endcase
      if (name != "")
        window_commands[name] = window_commands.exists(name) ? window_commands[name] + 1 : 1;
    end

  // The update is SDRAM-bound when the command queue stays full, which
  // shows at the pins as host_ready low.
  longint window_host_cycles = 0;
  longint window_host_held = 0;

  always @(posedge host_clk)
    if (power_window) begin
      window_host_cycles++;
      window_host_held += !host_ready;
    end

  function automatic longint commands_of(string name);
    return window_commands.exists(name) ? window_commands[name] : 0;
  endfunction

  task automatic run_power();
    real from_ns;
    real to_ns;
    longint busy = 0;
    real busy_share;
    real read_share;
    real write_share;

    read_hex({CASES, "power.words.hex"}, words);
    scan_stream();
    read_expect({CASES, "power.expect.hex"});
    $display("power: %0d words, %0d tiles listed", words.size(), expect_tile.size());

    host.idle_percent = 0;
    foreach (words[position])
      host.push_word(words[position]);
    host.offer_now();
    power_up();

    waiting_for = "SDRAM initialisation";
    wait (sdram.initialised);
    #(POWER_SETTLE_NS);
    waiting_for = "the start of an active line";
    @(posedge video_de);
    from_ns = $realtime;
    power_window = 1;
    waiting_for = "the end of the power window";
    @(posedge video_de);
    to_ns = $realtime;
    power_window = 0;
    $display("FIGURE power_from_ns %0.1f", from_ns);
    $display("FIGURE power_to_ns %0.1f", to_ns);

    // SDRAM use in the window
    foreach (window_commands[name]) begin
      busy += window_commands[name];
      $display("power window: %0d %s", window_commands[name], name);
    end
    busy_share = real'(busy) / real'(window_cycles);
    read_share = real'(commands_of("READ")) / real'(window_cycles);
    write_share = real'(commands_of("WRITE")) / real'(window_cycles);
    $display("power window %0.1f to %0.1f ns: %0d sdram_clk cycles, %0.1f%% with a command, reads %0.1f%%, writes %0.1f%%",
             from_ns, to_ns, window_cycles, 100.0 * busy_share, 100.0 * read_share, 100.0 * write_share);
    $display("power window: host_ready low in %0d of %0d host_clk cycles", window_host_held, window_host_cycles);
    if (commands_of("READ") == 0)
      fail("scanout fetched nothing in the power window");
    if (window_host_held == 0)
      fail("host_ready never low in the power window, so the update was not held back by the SDRAM");
    if (commands_of("WRITE") == 0)
      fail("no write-back in the power window");
    if (busy_share < POWER_BUSY_LEAST)
      fail($sformatf("SDRAM commands in %0.1f%% of the power window's cycles, at least %0.0f%% wanted",
                     100.0 * busy_share, 100.0 * POWER_BUSY_LEAST));

    check_written_back("power");
  endtask

  // Every word that reached the SDRAM, against the model's final tile. Each
  // tile of the power stream is written once, so a tile written back before
  // the stream ends already holds its final pixels.
  task automatic check_written_back(string name);
    int record_of [int];
    int written_tiles [$];
    int written_pixels [$];
    bit seen [int];
    int wrong = 0;

    foreach (expect_tile[record])
      record_of[expect_tile[record]] = record;
    sdram.written_words(written_tiles, written_pixels);
    foreach (written_tiles[word]) begin
      int tile = written_tiles[word];
      int pixel = written_pixels[word];
      logic [15:0] stored = sdram.peek(tile, pixel);
      seen[tile] = 1;
      if (!record_of.exists(tile) || stored != expect_pixel[64 * record_of[tile] + pixel]) begin
        wrong++;
        if (wrong <= 8)
          $display("tile (%0d,%0d) pixel %0d: SDRAM %04x, %s", tile % TILES_WIDE, tile / TILES_WIDE, pixel, stored,
                   record_of.exists(tile) ? $sformatf("expected %04x", expect_pixel[64 * record_of[tile] + pixel])
                                          : "but the stream never writes this tile");
      end
    end
    if (wrong != 0)
      fail($sformatf("%s: %0d written pixels wrong", name, wrong));
    $display("%s: %0d words of %0d tiles written back, all as expected", name, written_tiles.size(), seen.size());
  endtask

  // scan shift: random data through every chain
  // The power window opens once every chain holds bench data, which takes
  // one shift a flop of the longest chain (1,280 with the palette decoder's
  // second tile buffer). We shift SHIFTS_BEFORE_WINDOW times first, which
  // leaves room for a restitched chain up to 3% longer, and the window then
  // lasts WINDOW_SHIFTS shifts of fresh random data. The chain lengths come
  // from the stitch, so this count must follow them.
  localparam int SHIFTS_BEFORE_WINDOW = 1320;
  localparam int WINDOW_SHIFTS = 50;
  localparam int TEST_CLOCKS_PER_SHIFT = 4;

  task automatic run_shift();
    logic [31:0] held;

    tester_drive = 1;
    fork
      forever begin
        @(negedge clk_core);
        tester_data = 16'($urandom);
      end
    join_none

    #1;
    rst_n = 0;
    #100;
    rst_n = 1;
    #100;
    held = outputs_held();

    waiting_for = "the chains to fill";
    repeat (SHIFTS_BEFORE_WINDOW * TEST_CLOCKS_PER_SHIFT)
      check_shift_pins(held);
    $display("%0d shifts of random data before the power window", SHIFTS_BEFORE_WINDOW);
    $display("FIGURE power_from_ns %0.1f", $realtime);

    waiting_for = "the end of the power window";
    repeat (WINDOW_SHIFTS * TEST_CLOCKS_PER_SHIFT)
      check_shift_pins(held);
    $display("FIGURE power_to_ns %0.1f", $realtime);
  endtask

  task automatic check_shift_pins(logic [31:0] held);
    @(posedge clk_core);
    if ($isunknown({video_r, video_g, video_b}))
      fail("unknown value on a scan output");
    if (outputs_held() != held)
      fail($sformatf("output that is not a scan output changed in shift (%08x, was %08x)", outputs_held(), held));
    if (sdram_dq != tester_data)
      fail($sformatf("sdram_dq driven by the chip in test mode (%04x, tester %04x)", sdram_dq, tester_data));
  endtask

  function automatic logic [31:0] outputs_held();
    return {sdram_a, sdram_ba, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_cke, sdram_dqm,
            sdram_clk, video_b[5:4], video_hsync, video_vsync, video_de, video_clk, host_ready,
            host_irq, host_clk};
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Interface rules, one test each
  // Each test starts from rst_n, so it can also follow another run's test (+then=NAME). Its
  // checks look only at what the SDRAM takes from its own start on.

  string added_test;
  int added_irq_base;
  longint added_byte_base;
  real added_start_ns;

  function automatic bit is_added_test(string name);
    return name inside {"flush_reset", "dropped_tiles", "small_frames", "palette_runs"};
  endfunction

  task automatic run_added(string name);
    case (name)
      "flush_reset": run_flush_reset();
      "dropped_tiles": run_dropped_tiles();
      "small_frames": run_small_frames();
      "palette_runs": run_palette_runs();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // rst_n, with the words that the test queues in between waiting at the pins, as at power-up
  task automatic hold_reset();
    monitor_enable = 0;
    #1;
    rst_n = 0;
    host.abort();
    set_default_timing();
    expected.delete();
    loose.delete();
    unsafe.delete();
    colours.delete();
    added_irq_base = host.irq_count;
    added_byte_base = host.bytes_sent;
    added_start_ns = $realtime;
  endtask

  task automatic release_reset();
    host.offer_now();
    #100;
    sdram_armed = 1;
    @(posedge clk_mem);
    #3;
    rst_n = 1;
  endtask

  task automatic restart(logic [31:0] stream [$]);
    hold_reset();
    foreach (stream[position])
      host.push_word(stream[position]);
    release_reset();
  endtask

  task automatic wait_added_irqs(int count);
    wait_irqs(added_irq_base + count);
  endtask

  // the last time the SDRAM took a write to this word, or -1
  function automatic real last_write_ns(int tile, int pixel);
    int index = sdram.locate(tile, pixel);
    if (!sdram.replaced_ns.exists(index) || sdram.replaced_ns[index].size() == 0)
      return -1.0;
    return sdram.replaced_ns[index][$];
  endfunction

  // Words written since the test began, outside the tiles in listed[]. A tile number of 65440 or
  // more lies beyond the surface's last word.
  task automatic count_stray_writes(string name, output int strays, output int beyond);
    int written_tiles [$];
    int written_pixels [$];

    strays = 0;
    beyond = 0;
    sdram.written_words(written_tiles, written_pixels);
    foreach (written_tiles[word]) begin
      int tile = written_tiles[word];
      int pixel = written_pixels[word];
      if (listed[tile] || last_write_ns(tile, pixel) < added_start_ns)
        continue;
      strays++;
      if (tile >= TILES_WIDE * 409)
        beyond++;
      if (strays <= 8)
        $display("%s: tile (%0d,%0d) pixel %0d written with %04x at %0.1f ns, outside the expected tiles",
                 name, tile % TILES_WIDE, tile / TILES_WIDE, pixel, sdram.peek(tile, pixel),
                 last_write_ns(tile, pixel));
    end
  endtask

  // listed tiles against the case file
  task automatic count_wrong_tiles(string name, output int wrong);
    wrong = 0;
    foreach (expect_tile[record]) begin
      int tile = expect_tile[record];
      for (int pixel = 0; pixel < 64; pixel++) begin
        logic [15:0] stored = sdram.peek(tile, pixel);
        logic [15:0] wanted = expect_pixel[64 * record + pixel];
        if (stored != wanted) begin
          wrong++;
          if (wrong <= 8)
            $display("%s: tile (%0d,%0d) pixel %0d: SDRAM %04x, expected %04x", name, tile % TILES_WIDE,
                     tile / TILES_WIDE, pixel, stored, wanted);
        end
      end
    end
  endtask

  function automatic int irq_word(int irq);
    int seen = 0;
    for (int position = 0; position < words.size(); position += command_length(position))
      if (words[position][31:28] == 4'h2) begin
        if (seen == irq)
          return position;
        seen++;
      end
    return -1;
  endfunction

  // FLUSH, then a core soft reset right behind it
  // The FLUSH holds every later command until the memory side has taken every written-back word,
  // so the reset must lose none of them. Each tile's columns 1 to 5 are rewritten between the two
  // FLUSH commands, and the SDRAM must end with that content in all 20 tiles.
  task automatic run_flush_reset();
    logic [31:0] stream [$];
    logic [15:0] first_colour [20];
    logic [15:0] second_colour [20];
    int wrong = 0;
    int wrong_tiles = 0;

    for (int tile = 0; tile < 20; tile++) begin
      first_colour[tile] = 16'h0841 * 16'(tile + 1) ^ 16'h8000;
      second_colour[tile] = 16'h1042 * 16'(tile + 3) ^ 16'h0421;
      stream.push_back({4'h5, 12'h0, first_colour[tile]});
      stream.push_back({16'h0, 16'(8 * tile)});
      stream.push_back({16'd8, 16'd8});
    end
    stream.push_back({4'h4, 28'h0});
    stream.push_back({4'h2, 28'h0});
    $display("flush_reset: 20 tiles filled, then FLUSH and IRQ, with scanout at 1280 x 720");
    restart(stream);
    wait_added_irqs(1);
    waiting_for = "10 us after the first FLUSH";
    #10000;

    for (int tile = 0; tile < 20; tile++) begin
      host.push_word({4'h5, 12'h0, second_colour[tile]});
      host.push_word({16'h0, 16'(8 * tile + 1)});
      host.push_word({16'd8, 16'd5});
    end
    host.push_word({4'h4, 28'h0});
    host.push_word({4'h1, 20'h0, 8'h06});
    host.push_word(32'h1);
    waiting_for = "host_ready to fall for the core soft reset";
    while (host.busy() || host_ready)
      @(posedge host_clk);
    $display("flush_reset: FLUSH and core SOFT_RESET sent, host_ready low at %0.1f us", $realtime / 1000.0);
    waiting_for = "host_ready to rise after the core soft reset";
    while (!host_ready)
      @(posedge host_clk);
    host.push_word({4'h2, 28'h0});
    wait_added_irqs(2);
    waiting_for = "10 us after the IRQ";
    #10000;

    for (int tile = 0; tile < 20; tile++) begin
      int tile_wrong = 0;
      for (int pixel = 0; pixel < 64; pixel++) begin
        logic [15:0] wanted = pixel % 8 >= 1 && pixel % 8 <= 5 ? second_colour[tile] : first_colour[tile];
        logic [15:0] stored = sdram.peek(tile, pixel);
        if (stored != wanted) begin
          tile_wrong++;
          if (wrong + tile_wrong <= 8)
            $display("flush_reset: tile (%0d,0) pixel %0d: SDRAM %04x, expected %04x", tile, pixel, stored, wanted);
        end
      end
      wrong += tile_wrong;
      wrong_tiles += tile_wrong != 0;
    end
    if (wrong != 0)
      fail($sformatf("flush_reset: %0d pixels in %0d tiles lost by the core soft reset behind FLUSH", wrong, wrong_tiles));
    $display("flush_reset: PASS, all 20 tiles hold their content at the FLUSH (%0.1f us)", $realtime / 1000.0);
  endtask

  // PALETTE_TILE and XFORM_TILE outside the surface
  task automatic run_dropped_tiles();
    string name = "dropped_tiles";
    int wrong;
    int strays;
    int beyond;
    int aliases [2] = '{TILES_WIDE, 102 * TILES_WIDE + 159};

    read_hex({CASES, name, ".words.hex"}, words);
    scan_stream();
    read_expect({CASES, name, ".expect.hex"});
    $display("%s: %0d words, PALETTE_TILE (160,0), XFORM_TILE (255,511), PALETTE_TILE (0,409), then tiles (1,0) and (2,0)",
             name, words.size());
    restart(words);
    wait_added_irqs(irq_total);
    wait_write_backs();

    count_wrong_tiles(name, wrong);
    foreach (aliases[entry])
      for (int pixel = 0; pixel < 64; pixel++)
        if (last_write_ns(aliases[entry], pixel) >= added_start_ns) begin
          $display("%s: tile (%0d,%0d) was written, its content must not change", name,
                   aliases[entry] % TILES_WIDE, aliases[entry] / TILES_WIDE);
          break;
        end
    count_stray_writes(name, strays, beyond);
    if (wrong != 0 || strays != 0)
      fail($sformatf("%s: %0d pixels wrong in the tiles after the dropped commands, %0d words written outside them (%0d beyond the surface)",
                     name, wrong, strays, beyond));
    $display("%s: PASS, three commands dropped, %0d tiles behind them as expected", name, expect_tile.size());
  endtask

  // frames smaller than the scanout FIFO
  // Each size is written with SCAN_BASE 0, and the frames after the first are judged pixel by
  // pixel against the SDRAM.
  task automatic show_small_frame(int width, int height, int h_front_clocks, int h_sync_clocks, int h_back_clocks,
                                  int v_front_lines, int v_sync_lines, int v_back_lines, int frames, ref int irqs);
    real frame_us;

    monitor_enable = 0;
    send_config(8'h02, {4'h0, 12'(h_front_clocks), 4'h0, 12'(width)});
    send_config(8'h03, {4'h0, 12'(h_back_clocks), 4'h0, 12'(h_sync_clocks)});
    send_config(8'h04, {4'h0, 12'(v_front_lines), 4'h0, 12'(height)});
    send_config(8'h05, {4'h0, 12'(v_back_lines), 4'h0, 12'(v_sync_lines)});
    send_config(8'h01, 32'h0);
    host.push_word({4'h2, 28'h0});
    irqs++;
    wait_added_irqs(irqs);
    frame_us = real'((width + h_front_clocks + h_sync_clocks + h_back_clocks) *
                     (height + v_front_lines + v_sync_lines + v_back_lines)) * PIX_PERIOD_NS / 1000.0;
    $display("small_frames: %0d x %0d pixels, frame %0.1f us, judging frames 2 to %0d from %0.1f us",
             width, height, frame_us, frames + 1, $realtime / 1000.0);
    check_frames(frames);
    monitor_enable = 0;
    $display("small_frames: %0d x %0d pixels as expected", width, height);
  endtask

  task automatic run_small_frames();
    int irqs = 1;
    int wrong = 0;

    // tiles (0,0) to (4,3) with varied content
    hold_reset();
    send_fill(16'h4a69, 0, 0, 40, 32);
    send_fill(16'hf800, 2, 1, 3, 5);
    send_fill(16'h07e0, 5, 6, 8, 2);
    send_fill(16'h001f, 15, 15, 1, 1);
    send_fill(16'hffe0, 20, 9, 7, 3);
    send_fill(16'hf81f, 3, 10, 4, 20);
    send_fill(16'h07ff, 9, 0, 1, 16);
    send_fill(16'h8410, 33, 2, 6, 5);
    send_end();
    release_reset();
    wait_added_irqs(irqs);
    wait_write_backs();
    foreach (expected[index])
      if (sdram.peek(index / 64, index % 64) != expected[index]) begin
        wrong++;
        if (wrong <= 8)
          $display("small_frames: tile (%0d,%0d) pixel %0d: SDRAM %04x, expected %04x", index / 64 % TILES_WIDE,
                   index / 64 / TILES_WIDE, index % 64, sdram.peek(index / 64, index % 64), expected[index]);
      end
    if (wrong != 0)
      fail($sformatf("small_frames: %0d pixels of the fills wrong in the SDRAM", wrong));

    // 16 x 16 with 31 us of vertical blanking, then two more small sizes and one above the FIFO
    show_small_frame(16, 16, 8, 8, 8, 20, 20, 20, 3, irqs);
    show_small_frame(24, 8, 4, 4, 8, 4, 4, 12, 3, irqs);
    show_small_frame(8, 32, 4, 4, 8, 4, 4, 24, 3, irqs);
    show_small_frame(40, 8, 4, 4, 8, 4, 4, 12, 3, irqs);
    $display("small_frames: PASS, 16 x 16, 24 x 8, 8 x 32 and 40 x 8 shown from their second frame");
  endtask

  // palette rate with random run lengths
  // Ten pairs of bursts of 8 and 50 tiles, each timed between the host_irq pulses around it. The
  // figure is the sum of the long bursts' times less the short ones', over the 420 extra tiles.
  // Each host_irq edge is placed to within one host_clk period, so the worst case over the 40
  // edges is 40 periods. The bursts start at vertical blankings whose phase against host_clk
  // moves by 14.2 ns a frame, so the edge errors are independent and uniform over a period, and
  // the resolution is taken as three standard deviations of their sum.
  task automatic run_palette_runs();
    string name = "palette_runs";
    real period_ns;
    real long_ns = 0.0;
    real short_ns = 0.0;
    int extra_tiles = 0;
    int extra_cycles = 0;
    real figure;
    real resolution;
    real worst_case;
    real threshold;
    int wrong;
    int strays;
    int beyond;

    read_hex({CASES, name, ".words.hex"}, words);
    scan_stream();
    read_expect({CASES, name, ".expect.hex"});
    compare_burst_file({CASES, name, ".bursts.txt"});
    if (burst_kind.size() != 20)
      fail($sformatf("%s: %0d bursts in the stream, 20 expected", name, burst_kind.size()));
    $display("%s: %0d words, %0d IRQ, %0d timed bursts", name, words.size(), irq_total, burst_kind.size());

    host.idle_percent = 0;
    restart(words);

    // every burst must be queued whole when its first host_irq pulse comes
    foreach (burst_kind[burst]) begin
      longint queued_bytes = 4 * (irq_word(burst_first_irq[burst] + 1) + 1);
      wait_added_irqs(burst_first_irq[burst] + 1);
      if (host.bytes_sent - added_byte_base < queued_bytes)
        fail($sformatf("%s: burst %0d started with %0d of its %0d bytes sent", name, burst,
                       host.bytes_sent - added_byte_base, queued_bytes));
    end
    wait_added_irqs(irq_total);

    period_ns = (core_last_ns - core_first_ns) / real'(core_edges - 1);
    for (int pair = 0; pair < 10; pair++) begin
      int short_burst = 2 * pair;
      int long_burst = 2 * pair + 1;
      real short_time = host.irq_ns[added_irq_base + burst_first_irq[short_burst] + 1] -
                        host.irq_ns[added_irq_base + burst_first_irq[short_burst]];
      real long_time = host.irq_ns[added_irq_base + burst_first_irq[long_burst] + 1] -
                       host.irq_ns[added_irq_base + burst_first_irq[long_burst]];
      int tiles = burst_tiles[long_burst] - burst_tiles[short_burst];
      $display("%s: pair %0d, %0d tiles in %0.1f ns, %0d tiles in %0.1f ns, %0.3f cycles a tile", name, pair,
               burst_tiles[short_burst], short_time, burst_tiles[long_burst], long_time,
               (long_time - short_time) / real'(tiles) / period_ns);
      short_ns += short_time;
      long_ns += long_time;
      extra_tiles += tiles;
      extra_cycles += burst_cycles[long_burst] - burst_cycles[short_burst];
    end
    figure = (long_ns - short_ns) / real'(extra_tiles) / period_ns;
    worst_case = 40.0 * 20.0 / real'(extra_tiles) / period_ns;
    resolution = 3.0 * 20.0 / $sqrt(12.0) * $sqrt(40.0) / real'(extra_tiles) / period_ns;
    threshold = real'(extra_cycles) / real'(extra_tiles) + resolution;
    $display("%s: %0.3f cycles a tile over %0d tiles, %0.3f specified, resolution %0.3f (three standard deviations; worst case %0.3f), threshold %0.3f",
             name, figure, extra_tiles, real'(extra_cycles) / real'(extra_tiles), resolution, worst_case, threshold);

    wait_write_backs();
    count_wrong_tiles(name, wrong);
    count_stray_writes(name, strays, beyond);
    if (wrong != 0 || strays != 0)
      fail($sformatf("%s: %0d listed pixels wrong, %0d words written outside the listed tiles", name, wrong, strays));
    if (figure > threshold)
      fail($sformatf("%s: palette tiles with random run lengths take %0.3f cycles a tile, more than %0.3f", name,
                     figure, threshold));
    $display("%s: PASS, %0.3f cycles a tile, %0d tiles match", name, figure, expect_tile.size());
  endtask

endmodule
