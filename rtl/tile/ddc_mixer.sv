// ============================================================================
// ddc_mixer.sv : four complex mixers, one per sample
// ============================================================================

module ddc_mixer (
  input  logic        clk,
  input  logic [47:0] samples,
  input  logic [47:0] cosine,
  input  logic [47:0] sine,
  output logic [63:0] i_samples,
  output logic [63:0] q_samples
);

  for (genvar k = 0; k < 4; k++) begin : g_sample

    // Stage 1: products
    logic signed [11:0] sample;
    logic signed [11:0] cosine_value;
    logic signed [11:0] sine_value;
    logic signed [23:0] stage1_i_product;
    logic signed [23:0] stage1_q_product;

    assign sample       = samples[12*k +: 12];
    assign cosine_value = cosine[12*k +: 12];
    assign sine_value   = sine[12*k +: 12];

    always_ff @(posedge clk) begin
      stage1_i_product <= sample * cosine_value;
      stage1_q_product <= sample * sine_value;
    end

    // Stage 2: round at bit 7, ties away from zero
    // Adding 63 instead of 64 to a negative product rounds its ties away
    // from zero under the arithmetic shift.
    logic signed [23:0] i_biased;
    logic signed [23:0] q_biased;
    logic signed [16:0] stage2_i_rounded;
    logic signed [16:0] stage2_q_rounded;

    assign i_biased = stage1_i_product + 24'sd64 - {23'd0, stage1_i_product[23]};
    assign q_biased = stage1_q_product + 24'sd64 - {23'd0, stage1_q_product[23]};

    always_ff @(posedge clk) begin
      stage2_i_rounded <= i_biased[23:7];
      stage2_q_rounded <= q_biased[23:7];
    end

    // Stage 3: negate Q, saturate
    // Rounding is symmetric about zero, so round(-p) is formed as -round(p).
    logic signed [17:0] i_wide;
    logic signed [17:0] q_wide;
    logic signed [15:0] i_saturated;
    logic signed [15:0] q_saturated;
    logic signed [15:0] stage3_i;
    logic signed [15:0] stage3_q;

    assign i_wide = {stage2_i_rounded[16], stage2_i_rounded};
    assign q_wide = -{stage2_q_rounded[16], stage2_q_rounded};

    always_comb begin
      if (i_wide > 18'sd32767)
        i_saturated = 16'sh7fff;
      else if (i_wide < -18'sd32768)
        i_saturated = 16'sh8000;
      else
        i_saturated = i_wide[15:0];
    end

    always_comb begin
      if (q_wide > 18'sd32767)
        q_saturated = 16'sh7fff;
      else if (q_wide < -18'sd32768)
        q_saturated = 16'sh8000;
      else
        q_saturated = q_wide[15:0];
    end

    always_ff @(posedge clk) begin
      stage3_i <= i_saturated;
      stage3_q <= q_saturated;
    end

    assign i_samples[16*k +: 16] = stage3_i;
    assign q_samples[16*k +: 16] = stage3_q;

  end

endmodule
