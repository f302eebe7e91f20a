// One inverse lifting step of the reversible Haar transform, 14-bit wrapping
module xform_pair (
  input  logic signed [13:0] low,
  input  logic signed [13:0] high,
  output logic signed [13:0] first,
  output logic signed [13:0] second
);

  logic signed [13:0] half;

  // (high + 1) >>> 1 is added as (high >>> 1) plus high[0]. The two differ only
  // for high = 8191, which no input reaches, because coefficients are 12-bit
  // and column outputs stay within 5120 of zero. The second output is formed
  // as low - (high >>> 1), which equals first - high in any width, so the two
  // adders work side by side instead of in series.
  assign half = high >>> 1;
  assign first = low + half + 14'(high[0]);
  assign second = low - half;

endmodule
