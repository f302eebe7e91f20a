// Kit flip-flops as registers, for the zero-delay capture reference
//
// These replace the kit's models of the same names in that run only. Each
// takes its data in the nonblocking region, after every clock in the netlist
// has settled, so that no flop sees a neighbour's new value whatever the
// depth of its clock tree. The state is a register that the testbench can
// load and read. On a clock edge through X, as in the kit's primitives, the
// state is kept where it equals the data and is X otherwise.

`timescale 1ns/10ps

module zero_delay_flop (
  output wire Q,
  input  wire CLK,
  input  wire data,
  input  wire RESET_B
);

  reg state;
  reg last_clk;

  assign Q = state;

  // The clock's first value is taken once time 0 has settled, because an
  // event at time 0 can come before this block waits for it.
  initial begin
    last_clk = 1'bx;
    #0.01 last_clk = CLK;
  end

  always @(CLK or RESET_B) begin
    if (RESET_B === 1'b0) begin
      state <= 1'b0;
    end else if (RESET_B !== 1'b1) begin
      state <= (state === 1'b0) ? 1'b0 : 1'bx;
    end else if (last_clk === 1'b0 && CLK === 1'b1) begin
      state <= data;
    end else if ((last_clk === 1'b0 && CLK !== 1'b0) || (last_clk !== 1'b1 && CLK === 1'b1)) begin
      state <= (state === data) ? state : 1'bx;
    end
    last_clk = CLK;
  end

endmodule

module zero_delay_scan_flop (
  output wire Q,
  input  wire CLK,
  input  wire D,
  input  wire RESET_B,
  input  wire SCD,
  input  wire SCE
);

  wire data;

  assign data = (SCE === 1'b1) ? SCD : (SCE === 1'b0) ? D : ((D === SCD) ? D : 1'bx);

  zero_delay_flop u_flop (
    .Q       (Q),
    .CLK     (CLK),
    .data    (data),
    .RESET_B (RESET_B)
  );

endmodule

module sg13g2_sdfrbpq_1 (Q, CLK, D, RESET_B, SCD, SCE);
  output Q;
  input CLK, D, RESET_B, SCD, SCE;
  zero_delay_scan_flop u_scan (.Q(Q), .CLK(CLK), .D(D), .RESET_B(RESET_B), .SCD(SCD), .SCE(SCE));
endmodule

module sg13g2_sdfrbpq_2 (Q, CLK, D, RESET_B, SCD, SCE);
  output Q;
  input CLK, D, RESET_B, SCD, SCE;
  zero_delay_scan_flop u_scan (.Q(Q), .CLK(CLK), .D(D), .RESET_B(RESET_B), .SCD(SCD), .SCE(SCE));
endmodule

module sg13g2_dfrbpq_1 (Q, CLK, D, RESET_B);
  output Q;
  input CLK, D, RESET_B;
  zero_delay_flop u_flop (.Q(Q), .CLK(CLK), .data(D), .RESET_B(RESET_B));
endmodule

module sg13g2_dfrbpq_2 (Q, CLK, D, RESET_B);
  output Q;
  input CLK, D, RESET_B;
  zero_delay_flop u_flop (.Q(Q), .CLK(CLK), .data(D), .RESET_B(RESET_B));
endmodule
