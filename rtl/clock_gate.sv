// Integrated clock gate (sg13g2_slgcp_1). In capture the functional enable
// passes only in this gate's own phase, so every register behind it takes at
// most one edge in four test-clock cycles. In shift the enable is masked and
// SCE opens the gate in that phase alone.
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  input  logic test_mode,
  input  logic test_phase,
  output logic gated_clk
);

  logic phase_open;
  logic gate_enable;
  logic test_enable;

  assign phase_open = ~scan_en & (~test_mode | test_phase);
  assign test_enable = scan_en & test_phase;

  // The scan stitching moves each gate to its shift group after placement by
  // rewiring this cell's B pin and the SCE pin, so the AND must stay a cell
  // of its own.
  (* keep *)
  sg13g2_and2_1 u_phase_and (
    .A (enable),
    .B (phase_open),
    .X (gate_enable)
  );

  sg13g2_slgcp_1 u_cell (
    .CLK  (clk),
    .GATE (gate_enable),
    .SCE  (test_enable),
    .GCLK (gated_clk)
  );

endmodule
