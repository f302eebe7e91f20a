// Delay line for the forwarded SDRAM clock (about 2.8 ns slow, 1.3 ns fast)
// Four long delay cells and a medium and a short one. The first three gave
// 1.7 ns at the slow corner and 0.75 ns at the fast, and left every DQ pin
// 0.25 ns short of setup at all three corners (pass-13 sign-off): the clk_mem
// pad passes the falling edge that launches the data 0.76 ns (slow) and
// 0.56 ns (fast) later than the rising edge that the forwarded clock takes,
// and the launch registers' clock passes an inverter, and on the far leaves a
// repeater, that the line's tap does not. The last three cells add about
// 1.07 ns at the slow corner and 0.48 ns at the fast, within the 1.31 ns of
// output hold that the slow corner had (the specification's SDRAM lag
// derivation gives the figures).
module clock_delay (
  input  logic clk_in,
  output logic clk_out
);

  logic [4:0] tap;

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
    .X (tap[2])
  );

  sg13g2_dlygate4sd3_1 u_stage3 (
    .A (tap[2]),
    .X (tap[3])
  );

  sg13g2_dlygate4sd2_1 u_stage4 (
    .A (tap[3]),
    .X (tap[4])
  );

  sg13g2_dlygate4sd1_1 u_stage5 (
    .A (tap[4]),
    .X (clk_out)
  );

endmodule
