// ============================================================================
// ddc_nco.sv : four-phase NCO with interpolated quarter-wave table
// ============================================================================

module ddc_nco (
  input  logic        clk,
  input  logic        datapath_clk,
  input  logic        scan_en,
  input  logic        accumulator_enable,
  input  logic        clear,
  input  logic        load,
  input  logic [31:0] freq,
  input  logic [31:0] phase,
  output logic [47:0] cosine,
  output logic [47:0] sine
);

  // ==========================================================================
  // Phase accumulator
  // ==========================================================================

  // The accumulator has its own gate, open for run, sync and reset, so that
  // a sync or a reset while run is low still loads it.
  logic        accumulator_clk;
  logic [31:0] accumulator;
  logic [31:0] freq_double;
  logic [31:0] freq_quad;

  ddc_clock_gate u_accumulator_gate (
    .clk         (clk),
    .enable      (accumulator_enable),
    .test_enable (scan_en),
    .gated_clk   (accumulator_clk)
  );

  assign freq_double = {freq[30:0], 1'b0};
  assign freq_quad   = {freq[29:0], 2'b00};

  always_ff @(posedge accumulator_clk) begin
    if (clear)
      accumulator <= '0;
    else if (load)
      accumulator <= phase;
    else
      accumulator <= accumulator + freq_quad;
  end

  // ==========================================================================
  // Stage 1: phases P + kF
  // ==========================================================================

  // Only bits 31:16 of each phase reach the table.
  logic [31:0]      phase_sum [4];
  logic [3:0][15:0] stage1_phase;

  assign phase_sum[0] = accumulator;
  assign phase_sum[1] = accumulator + freq;
  assign phase_sum[2] = accumulator + freq_double;
  assign phase_sum[3] = accumulator + freq + freq_double;

  always_ff @(posedge datapath_clk) begin
    for (int k = 0; k < 4; k++)
      stage1_phase[k] <= phase_sum[k][31:16];
  end

  // ==========================================================================
  // Stages 2 to 4 for each phase
  // ==========================================================================

  for (genvar k = 0; k < 4; k++) begin : g_phase

    // Quadrant fold
    // The cosine address is the sine address mirrored, because
    // cosine12(phi) = sine12(phi + 2^30) flips quadrant bit 0.
    logic [1:0]  quadrant;
    logic [13:0] folded;
    logic [6:0]  cosine_index;
    logic [14:0] sine_level;
    logic [8:0]  sine_slope;
    logic [14:0] cosine_level;
    logic [8:0]  cosine_slope;

    assign quadrant     = stage1_phase[k][15:14];
    assign folded       = stage1_phase[k][13:0] ^ {14{quadrant[0]}};
    assign cosine_index = ~folded[13:7];

    ddc_nco_lut u_sine_lut (
      .index (folded[13:7]),
      .level (sine_level),
      .slope (sine_slope)
    );

    ddc_nco_lut u_cosine_lut (
      .index (cosine_index),
      .level (cosine_level),
      .slope (cosine_slope)
    );

    // Stage 2: table look-up
    logic [14:0] stage2_sine_level;
    logic [8:0]  stage2_sine_slope;
    logic [14:0] stage2_cosine_level;
    logic [8:0]  stage2_cosine_slope;
    logic [6:0]  stage2_fraction;
    logic [1:0]  stage2_quadrant;

    always_ff @(posedge datapath_clk) begin
      stage2_sine_level   <= sine_level;
      stage2_sine_slope   <= sine_slope;
      stage2_cosine_level <= cosine_level;
      stage2_cosine_slope <= cosine_slope;
      stage2_fraction     <= folded[6:0];
      stage2_quadrant     <= quadrant;
    end

    // Stage 3: interpolation, rounded at bit 11
    logic [6:0]  cosine_fraction;
    logic [21:0] sine_interpolated;
    logic [21:0] cosine_interpolated;
    logic [10:0] stage3_sine_magnitude;
    logic        stage3_sine_negative;
    logic [10:0] stage3_cosine_magnitude;
    logic        stage3_cosine_negative;

    assign cosine_fraction     = ~stage2_fraction;
    assign sine_interpolated   = {stage2_sine_level, 7'd0} + stage2_sine_slope * stage2_fraction + 22'd1024;
    assign cosine_interpolated = {stage2_cosine_level, 7'd0} + stage2_cosine_slope * cosine_fraction + 22'd1024;

    always_ff @(posedge datapath_clk) begin
      stage3_sine_magnitude   <= sine_interpolated[21:11];
      stage3_sine_negative    <= stage2_quadrant[1];
      stage3_cosine_magnitude <= cosine_interpolated[21:11];
      stage3_cosine_negative  <= stage2_quadrant[1] ^ stage2_quadrant[0];
    end

    // Stage 4: sign
    logic [11:0] sine_signed;
    logic [11:0] cosine_signed;
    logic [11:0] stage4_sine;
    logic [11:0] stage4_cosine;

    assign sine_signed   = stage3_sine_negative ? -{1'b0, stage3_sine_magnitude} : {1'b0, stage3_sine_magnitude};
    assign cosine_signed = stage3_cosine_negative ? -{1'b0, stage3_cosine_magnitude} : {1'b0, stage3_cosine_magnitude};

    always_ff @(posedge datapath_clk) begin
      stage4_sine   <= sine_signed;
      stage4_cosine <= cosine_signed;
    end

    assign sine[12*k +: 12]   = stage4_sine;
    assign cosine[12*k +: 12] = stage4_cosine;

  end

endmodule
