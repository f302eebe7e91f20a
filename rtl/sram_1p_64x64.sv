// 64x64 single-port SRAM with its read data registered at the macro
module sram_1p_64x64 (
  input  logic clk,
  input  logic scan_en,
  input  logic test_mode,
  input  logic test_phase,
  input  logic enable,
  input  logic write,
  input  logic [5:0] addr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask,
  output logic [63:0] rdata
);

  logic free_clk;
  logic data_clk;
  logic read_pending;
  logic [63:0] macro_dout;

  clock_gate u_cg_free (
    .clk        (clk),
    .enable     (1'b1),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .test_phase (test_phase),
    .gated_clk  (free_clk)
  );

  clock_gate u_cg_data (
    .clk        (clk),
    .enable     (read_pending),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .test_phase (test_phase),
    .gated_clk  (data_clk)
  );

  // MEN stays low in test mode, so scan data never reaches the array and
  // the SRAMs stay inert in capture
  RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (enable & ~test_mode),
    .A_WEN       (write),
    .A_REN       (~write),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        (wmask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR ('0),
    .A_BIST_DIN  ('0),
    .A_BIST_BM   ('0)
  );

  always_ff @(posedge free_clk) begin
    read_pending <= enable & ~write;
  end

  always_ff @(posedge data_clk) begin
    rdata <= macro_dout;
  end

endmodule
