// One-hot phase count of the test clock for the staggered shift groups.
// Its flops are kept out of the scan chains, because they set which group
// shifts and must keep counting while the chains move.
module shift_phase (
  input  logic clk_test,
  input  logic rst_n,
  input  logic test_mode,
  output logic [3:0] phase
);

  logic gated_clk;

  // The gate opens in test mode alone, in shift and capture. Its scan enable
  // and test mode are tied low, so it takes no phase and no group.
  clock_gate u_cg (
    .clk        (clk_test),
    .enable     (test_mode),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .test_phase (1'b0),
    .gated_clk  (gated_clk)
  );

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 4'b0001;
    end else begin
      phase <= {phase[2:0], phase[3]};
    end
  end

endmodule
