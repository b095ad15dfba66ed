// ============================================================================
// ddc_hb2.sv : 11-tap half-band decimator, one rail
// ============================================================================

module ddc_hb2 (
  input  logic        clk,
  input  logic [31:0] in_samples,
  output logic [15:0] out_sample
);

  // --------------------------------------------------------------------------
  // Input register
  // --------------------------------------------------------------------------

  logic signed [15:0] even;
  logic signed [15:0] odd;

  always_ff @(posedge clk) begin
    even <= in_samples[15:0];
    odd  <= in_samples[31:16];
  end

  // --------------------------------------------------------------------------
  // Shared products of the odd branch
  // --------------------------------------------------------------------------

  // The outer coefficient 318 is even, so the chain starts at half weight
  logic signed [23:0] half_outer;
  logic signed [24:0] outer;
  logic signed [26:0] middle;
  logic signed [29:0] inner;
  logic signed [29:0] centre;

  assign half_outer = 24'(odd) * 24'sd159;
  assign outer      = {half_outer, 1'b0};
  assign middle     = 27'(odd) * -27'sd1905;
  assign inner      = 30'(odd) * 30'sd9779;
  assign centre     = {even, 14'd0};

  // --------------------------------------------------------------------------
  // Transposed chain
  // --------------------------------------------------------------------------

  // The even branch adds its centre tap into the odd branch's partial sum
  logic signed [23:0] half_partial_5;
  logic signed [24:0] partial_5;
  logic signed [27:0] partial_4;
  logic signed [29:0] partial_3;
  logic signed [31:0] partial_2;
  logic signed [31:0] partial_1;
  logic signed [31:0] acc;

  assign partial_5 = {half_partial_5, 1'b0};

  always_ff @(posedge clk) begin
    half_partial_5 <= half_outer;
    partial_4      <= 28'(partial_5) + 28'(middle);
    partial_3      <= 30'(partial_4) + inner;
    partial_2      <= 32'(partial_3) + 32'(inner) + 32'(centre);
    partial_1      <= partial_2 + 32'(middle);
    acc            <= partial_1 + 32'(outer);
  end

  // --------------------------------------------------------------------------
  // Output rounding
  // --------------------------------------------------------------------------

  logic signed [15:0] rounded;

  ddc_round_sat u_round (
    .sum     (acc),
    .rounded (rounded)
  );

  always_ff @(posedge clk) begin
    out_sample <= rounded;
  end

endmodule
