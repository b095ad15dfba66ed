// ============================================================================
// ddc_round_sat.sv : round to nearest, ties away, saturate to 16
// ============================================================================

module ddc_round_sat (
  input  logic signed [31:0] sum,
  output logic signed [15:0] rounded
);

  logic signed [16:0] truncated;
  logic               round_up;
  logic signed [17:0] quotient;
  logic               overflow;

  // Drop 15 bits, rounding up from one half for a positive sum and from just above one
  // half for a negative sum, which moves ties away from zero
  assign truncated = sum[31:15];
  assign round_up  = sum[14] && (!sum[31] || (sum[13:0] != 14'd0));
  assign quotient  = 18'(truncated) + 18'(round_up);

  // Saturation
  assign overflow = (quotient[17:15] != 3'b000) && (quotient[17:15] != 3'b111);
  assign rounded  = overflow ? {quotient[17], {15{!quotient[17]}}} : quotient[15:0];

endmodule
