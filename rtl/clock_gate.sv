// Integrated clock gate (sg13g2_slgcp_1). In shift the functional enable is
// masked and the cell opens only in this gate's shift phase, so every register
// behind it takes exactly one edge in four test-clock cycles.
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  input  logic test_phase,
  output logic gated_clk
);

  logic gate_enable;
  logic test_enable;

  assign gate_enable = enable & ~scan_en;
  assign test_enable = scan_en & test_phase;

  sg13g2_slgcp_1 u_cell (
    .CLK  (clk),
    .GATE (gate_enable),
    .SCE  (test_enable),
    .GCLK (gated_clk)
  );

endmodule
