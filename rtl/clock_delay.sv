// Delay line for the forwarded SDRAM clock (about 1.7 ns slow, 0.8 ns fast)
module clock_delay (
  input  logic clk_in,
  output logic clk_out
);

  logic [1:0] tap;

  sg13g2_dlygate4sd3_1 u_stage0 (
    .A (clk_in),
    .X (tap[0])
  );

  sg13g2_dlygate4sd3_1 u_stage1 (
    .A (tap[0]),
    .X (tap[1])
  );

  sg13g2_dlygate4sd3_1 u_stage2 (
    .A (tap[1]),
    .X (clk_out)
  );

endmodule
