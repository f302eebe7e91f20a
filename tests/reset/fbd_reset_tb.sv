// Four-state reset check: every output pin but the SDRAM data bus must be
// known while rst_n is held low and after it is released.
`timescale 1ns/1ps
module fbd_reset_tb;

  logic clk_core = 1'b0;
  logic clk_mem = 1'b0;
  logic clk_pix = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] host_data = 8'h00;
  logic host_valid = 1'b0;

  wire host_ready;
  wire host_irq;
  wire host_clk;
  wire [15:0] sdram_dq;
  wire sdram_clk;
  wire [11:0] sdram_a;
  wire [1:0] sdram_ba;
  wire sdram_cs_n;
  wire sdram_ras_n;
  wire sdram_cas_n;
  wire sdram_we_n;
  wire sdram_cke;
  wire sdram_dqm;
  wire [5:0] video_r;
  wire [5:0] video_g;
  wire [5:0] video_b;
  wire video_hsync;
  wire video_vsync;
  wire video_de;
  wire video_clk;

  integer errors = 0;
  integer checks = 0;

  always #4.1665 clk_core = ~clk_core;
  always #5.0 clk_mem = ~clk_mem;
  always #6.734 clk_pix = ~clk_pix;

  // weak pull-downs stand in for the board's bus keepers
  assign (weak0, weak1) sdram_dq = 16'h0000;

  fbd_chip dut (.*);

  task automatic check_outputs(input string phase);
    logic [63:0] control;
    control = {host_ready, host_irq, host_clk, sdram_clk, sdram_a, sdram_ba, sdram_cs_n,
               sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_cke, sdram_dqm, video_r, video_g,
               video_b, video_hsync, video_vsync, video_de, video_clk};
    checks = checks + 1;
    if ($isunknown(control)) begin
      errors = errors + 1;
      if (errors <= 10)
        $display("unknown output %s at %0t ns: %b", phase, $time, control);
    end
  endtask

  initial begin
    #2000;
    repeat (200) begin
      @(negedge clk_mem);
      check_outputs("in reset");
    end
    rst_n = 1'b1;
    #500;
    repeat (2000) begin
      @(negedge clk_mem);
      check_outputs("after reset");
    end
    $display("%0d of %0d samples with an unknown output", errors, checks);
    if (errors == 0)
      $display("RESET CHECK PASS");
    else
      $display("RESET CHECK FAIL");
    $finish;
  end

endmodule
