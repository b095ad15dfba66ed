// ============================================================================
// ddc_hb1.sv : 7-tap half-band decimator, one rail
// ============================================================================

module ddc_hb1 (
  input  logic        clk,
  input  logic [63:0] in_samples,
  output logic [31:0] out_samples
);

  // --------------------------------------------------------------------------
  // Input register
  // --------------------------------------------------------------------------

  logic signed [15:0] even_0;
  logic signed [15:0] odd_0;
  logic signed [15:0] even_1;
  logic signed [15:0] odd_1;

  always_ff @(posedge clk) begin
    even_0 <= in_samples[15:0];
    odd_0  <= in_samples[31:16];
    even_1 <= in_samples[47:32];
    odd_1  <= in_samples[63:48];
  end

  // --------------------------------------------------------------------------
  // Shared products
  // --------------------------------------------------------------------------

  // Each product of an odd sample serves two taps of the symmetric pair
  logic signed [26:0] outer_0;
  logic signed [29:0] inner_0;
  logic signed [26:0] outer_1;
  logic signed [29:0] inner_1;
  logic signed [29:0] centre_0;
  logic signed [29:0] centre_1;

  assign outer_0  = 27'(odd_0) * -27'sd1103;
  assign inner_0  = 30'(odd_0) * 30'sd9295;
  assign outer_1  = 27'(odd_1) * -27'sd1103;
  assign inner_1  = 30'(odd_1) * 30'sd9295;
  assign centre_0 = {even_0, 14'd0};
  assign centre_1 = {even_1, 14'd0};

  // --------------------------------------------------------------------------
  // Lane sums and partial sums passed to the next word
  // --------------------------------------------------------------------------

  // Lane 0 gives y1[2w] and lane 1 gives y1[2w+1]
  logic signed [31:0] lane0_partial;
  logic signed [29:0] lane1_partial;
  logic signed [26:0] lane0_tail;
  logic signed [31:0] acc_0;
  logic signed [31:0] acc_1;

  always_ff @(posedge clk) begin
    acc_0         <= 32'(outer_0) + lane0_partial;
    acc_1         <= 32'(outer_1) + 32'(inner_0) + 32'(lane1_partial) + 32'(centre_0);
    lane0_partial <= 32'(inner_0) + 32'(inner_1) + 32'(lane0_tail) + 32'(centre_1);
    lane1_partial <= inner_1 + 30'(outer_0);
    lane0_tail    <= outer_1;
  end

  // --------------------------------------------------------------------------
  // Output rounding
  // --------------------------------------------------------------------------

  logic signed [15:0] rounded_0;
  logic signed [15:0] rounded_1;

  ddc_round_sat u_round_0 (
    .sum     (acc_0),
    .rounded (rounded_0)
  );

  ddc_round_sat u_round_1 (
    .sum     (acc_1),
    .rounded (rounded_1)
  );

  always_ff @(posedge clk) begin
    out_samples <= {rounded_1, rounded_0};
  end

endmodule
