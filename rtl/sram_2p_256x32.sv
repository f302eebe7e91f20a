// 256x32 two-port SRAM: port A writes, port B reads, each on its own
// clock. Read data is registered at the macro on the read clock.
module sram_2p_256x32 (
  input  logic write_clk,
  input  logic write_enable,
  input  logic [7:0] write_addr,
  input  logic [31:0] write_data,
  input  logic read_clk,
  input  logic read_enable,
  input  logic [7:0] read_addr,
  output logic [31:0] read_data,
  input  logic scan_en,
  input  logic test_mode,
  input  logic test_phase
);

  logic free_clk;
  logic data_clk;
  logic read_pending;
  logic [31:0] macro_dout;

  clock_gate u_cg_free (
    .clk        (read_clk),
    .enable     (1'b1),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .test_phase (test_phase),
    .gated_clk  (free_clk)
  );

  clock_gate u_cg_data (
    .clk        (read_clk),
    .enable     (read_pending),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .test_phase (test_phase),
    .gated_clk  (data_clk)
  );

  // MEN stays low in test mode, so scan data never reaches the array and
  // the SRAMs stay inert in capture
  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (write_clk),
    .A_MEN       (write_enable & ~test_mode),
    .A_WEN       (1'b1),
    .A_REN       (1'b0),
    .A_ADDR      (write_addr),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (),
    .A_BM        ('1),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR ('0),
    .A_BIST_DIN  ('0),
    .A_BIST_BM   ('0),
    .B_CLK       (read_clk),
    .B_MEN       (read_enable & ~test_mode),
    .B_WEN       (1'b0),
    .B_REN       (1'b1),
    .B_ADDR      (read_addr),
    .B_DIN       ('0),
    .B_DLY       (1'b1),
    .B_DOUT      (macro_dout),
    .B_BM        ('0),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR ('0),
    .B_BIST_DIN  ('0),
    .B_BIST_BM   ('0)
  );

  always_ff @(posedge free_clk) begin
    read_pending <= read_enable;
  end

  always_ff @(posedge data_clk) begin
    read_data <= macro_dout;
  end

endmodule
