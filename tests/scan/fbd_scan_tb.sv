// Scan shift of the stitched netlist through all sixteen chains
`timescale 1ns/10ps

module fbd_scan_tb;

  `include "scan_sizes.svh"

  localparam int CHAINS = 16;
  localparam int GROUPS = 4;
  localparam realtime PERIOD = 10.0;
  localparam realtime SHIFT_PERIOD = 40.0;
  localparam realtime TOLERANCE = 0.5;
  // The tester may change scan-in anywhere from 0 to 10 ns after its group's
  // edge. It changes here at 1 ns, before the group's falling edge, so that a
  // chain head that takes the falling edge shifts one bit early.
  localparam realtime SCAN_IN_DELAY = 1.0;
  localparam int REPORTED_ERRORS = 10;

  logic clk_core = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [15:0] scan_in = '0;

  wire [15:0] sdram_dq;
  wire sdram_clk;
  wire [5:0] video_r;
  wire [5:0] video_g;
  wire [5:0] video_b;
  wire [15:0] scan_out;

  assign sdram_dq = scan_in;
  assign scan_out = {video_b[3:0], video_g, video_r};

  fbd_chip dut (
    .host_data   (8'h00),
    .host_valid  (1'b0),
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
    .scan_en     (scan_en),
    .video_r     (video_r),
    .video_g     (video_g),
    .video_b     (video_b),
    .video_hsync (),
    .video_vsync (),
    .video_de    (),
    .video_clk   ()
  );

  int chain_length [CHAINS];
  int flop_slot [SCAN_FLOPS];
  int edge_count [SCAN_FLOPS];
  realtime last_edge [SCAN_FLOPS];
  bit pattern [CHAINS][SHIFTS];

  bit checking = 1'b0;
  realtime first_edge;
  int pulses [GROUPS];
  int edge_index = 0;
  int compared = 0;
  int data_errors = 0;
  int clock_errors = 0;

  always #(PERIOD / 2) clk_core = ~clk_core;

  // Group g's flops take their edge 10 ns after group g-1's, falling-edge flops 5 ns later.
  function automatic void note_edge(int index);
    realtime now;
    realtime offset;
    now = $realtime;
    if (!checking) begin
      return;
    end
    if (edge_count[index] == 0) begin
      offset = now - first_edge - 5.0 * flop_slot[index];
      if (offset < -TOLERANCE || offset > TOLERANCE) begin
        clock_errors++;
        if (clock_errors <= REPORTED_ERRORS) begin
          $display("clock error: flop %0d takes its first edge at %0t, slot %0d", index, now, flop_slot[index]);
        end
      end
    end else if (now - last_edge[index] < SHIFT_PERIOD - TOLERANCE || now - last_edge[index] > SHIFT_PERIOD + TOLERANCE) begin
      clock_errors++;
      if (clock_errors <= REPORTED_ERRORS) begin
        $display("clock error: flop %0d edge at %0t, %0t after the one before", index, now, now - last_edge[index]);
      end
    end
    edge_count[index]++;
    last_edge[index] = now;
  endfunction

  // reset, then shift
  initial begin
    force_enables();
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int bit_index = 0; bit_index < SHIFTS; bit_index++) begin
        pattern[chain][bit_index] = $urandom;
      end
      scan_in[chain] = pattern[chain][0];
    end
    repeat (4) @(posedge clk_core);
    @(negedge clk_core);
    rst_n = 1'b1;
    first_edge = $realtime + PERIOD / 2;

    // Group 0 shifts on every edge while the phase counter is held in reset, so
    // counting starts a quarter period after the release, clear of its last falling edge.
    #(PERIOD / 4);
    checking = 1'b1;
  end

  // After pulse k of its group, chain i shows bit k - length(i) and takes bit k next.
  always @(posedge clk_core) begin
    if (checking) begin
      int group;
      int shifted;
      edge_index++;
      group = (edge_index - 1) % GROUPS;
      pulses[group]++;
      shifted = pulses[group];
      #(SCAN_IN_DELAY);
      for (int chain = group * 4; chain < group * 4 + 4; chain++) begin
        scan_in[chain] = pattern[chain][shifted];
      end
      #(0.75 * PERIOD - SCAN_IN_DELAY);
      for (int chain = group * 4; chain < group * 4 + 4; chain++) begin
        if (shifted >= chain_length[chain]) begin
          compared++;
          if (scan_out[chain] !== pattern[chain][shifted - chain_length[chain]]) begin
            data_errors++;
            if (data_errors <= REPORTED_ERRORS) begin
              $display("data error: chain %0d after %0d shifts shows %b, %b expected", chain, shifted,
                       scan_out[chain], pattern[chain][shifted - chain_length[chain]]);
            end
          end
        end
      end
      if (group == GROUPS - 1 && pulses[group] == SHIFTS - 1) begin
        finish_run();
      end
    end
  end

  task automatic finish_run;
    int missing;
    missing = 0;
    for (int index = 0; index < SCAN_FLOPS; index++) begin
      if (edge_count[index] != SHIFTS - 1) begin
        missing++;
        if (missing <= REPORTED_ERRORS) begin
          $display("clock error: flop %0d took %0d edges, %0d expected", index, edge_count[index], SHIFTS - 1);
        end
      end
    end
    $display("scan shift: %0d chains, %0d shifts a group, %0d bits compared, %0d data errors",
             CHAINS, SHIFTS - 1, compared, data_errors);
    $display("scan shift: %0d scan flops, %0d clock errors, %0d flops with a wrong edge count",
             SCAN_FLOPS, clock_errors, missing);
    if (compared == 0 || data_errors != 0 || clock_errors != 0 || missing != 0) begin
      $display("scan shift FAIL");
      $fatal(1);
    end
    $display("scan shift PASS");
    $finish;
  endtask

  `include "scan_design.svh"

endmodule
