// SDRAM pad registers. Every output to the device leaves from a register on
// the falling edge of clk_mem, and sdram_clk is their clock through the delay line,
// so the pins change 3.5 to 4.7 ns after the forwarded edge at both corners.
// Commands and write data pass one rising-edge stage first, so that the DQ
// output enables, taken from ahead of that stage, turn on a cycle before the
// first write word. Read data is caught on clk_mem_fb and moved into clk_mem
// on the next edge.
module sdram_phy (
  input  logic clk_mem,
  input  logic rst_mem_n,
  input  logic clk_mem_fb,
  input  logic scan_en,
  input  logic test_mode,
  input  logic [3:0] shift_phase,

  input  logic cmd_cs_n,
  input  logic cmd_ras_n,
  input  logic cmd_cas_n,
  input  logic cmd_we_n,
  input  logic cmd_cke,
  input  logic cmd_dqm,
  input  logic [1:0] cmd_bank,
  input  logic [11:0] cmd_addr,
  input  logic [15:0] cmd_dq_out,
  input  logic cmd_dq_oe,
  output logic [15:0] read_data,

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
  output logic sdram_clk_out
);

  logic launch_clk;
  logic capture_clk;
  logic return_clk;
  logic [15:0] captured;

  clock_gate u_cg_launch (
    .clk        (clk_mem),
    .enable     (1'b1),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .test_phase (shift_phase[0]),
    .gated_clk  (launch_clk)
  );

  clock_gate u_cg_capture (
    .clk        (clk_mem_fb),
    .enable     (1'b1),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .test_phase (shift_phase[1]),
    .gated_clk  (capture_clk)
  );

  clock_gate u_cg_return (
    .clk        (clk_mem),
    .enable     (1'b1),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .test_phase (shift_phase[2]),
    .gated_clk  (return_clk)
  );

  // forwarded clock
  // It leaves from the launch registers' own gated clock, so that the tree
  // below the gate is common to the data and the clock it is caught with.
  clock_delay u_clock_delay (
    .clk_in  (launch_clk),
    .clk_out (sdram_clk_out)
  );

  // command stage
  logic stage_cs_n;
  logic stage_ras_n;
  logic stage_cas_n;
  logic stage_we_n;
  logic stage_cke;
  logic stage_dqm;
  logic [1:0] stage_ba;
  logic [11:0] stage_a;
  logic [15:0] stage_dq_out;
  logic stage_dq_oe;

  // A memory reset turns the staged command into a NOP with CKE high at
  // once, as it does the controller's, so no command is launched after the
  // reset asserts and every control pin is known from the next falling edge.
  always_ff @(posedge launch_clk or negedge rst_mem_n) begin
    if (!rst_mem_n) begin
      stage_cs_n  <= 1'b0;
      stage_ras_n <= 1'b1;
      stage_cas_n <= 1'b1;
      stage_we_n  <= 1'b1;
      stage_cke   <= 1'b1;
      stage_dqm   <= 1'b1;
      stage_ba    <= '0;
      stage_a     <= '0;
      stage_dq_oe <= 1'b0;
    end else begin
      stage_cs_n  <= cmd_cs_n;
      stage_ras_n <= cmd_ras_n;
      stage_cas_n <= cmd_cas_n;
      stage_we_n  <= cmd_we_n;
      stage_cke   <= cmd_cke;
      stage_dqm   <= cmd_dqm;
      stage_ba    <= cmd_bank;
      stage_a     <= cmd_addr;
      stage_dq_oe <= cmd_dq_oe;
    end
  end

  // write data, which reaches the pins only behind an enable
  always_ff @(posedge launch_clk) begin
    stage_dq_out <= cmd_dq_out;
  end

  // falling-edge launch
  always_ff @(negedge launch_clk) begin
    sdram_cs_n   <= stage_cs_n;
    sdram_ras_n  <= stage_ras_n;
    sdram_cas_n  <= stage_cas_n;
    sdram_we_n   <= stage_we_n;
    sdram_cke    <= stage_cke;
    sdram_dqm    <= stage_dqm;
    sdram_ba     <= stage_ba;
    sdram_a      <= stage_a;
    sdram_dq_out <= stage_dq_out;
  end

  // one output enable per DQ pad
  // An enable is on from the cycle before each write word until that word's
  // own cycle, so it rises a whole cycle ahead of the first word and the
  // pad's slower enable arc has two cycles (constraints/func.sdc gives the
  // multicycle path). A memory reset clears the enable's stage and the
  // controller at once, so the drivers are off from the next falling edge,
  // away from any device clock edge. The keep stops synthesis from merging
  // the sixteen copies, since one register with a buffer tree along the pad
  // street misses the output setup.
  for (genvar bit_index = 0; bit_index < 16; bit_index++) begin : g_dq_oe
    logic enable;

    (* keep *)
    always_ff @(negedge launch_clk) begin
      enable <= cmd_dq_oe | stage_dq_oe;
    end

    assign sdram_dq_oe[bit_index] = enable;
  end

  // read capture
  always_ff @(posedge capture_clk) begin
    captured <= sdram_dq_in;
  end

  always_ff @(posedge return_clk) begin
    read_data <= captured;
  end

endmodule
