// ============================================================================
// ddc_adc_ingress.sv : ADC edge registers
// ============================================================================

module ddc_adc_ingress (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         run_en,
  input  logic [47:0]  adc0_data,
  input  logic         adc0_valid,
  input  logic [47:0]  adc1_data,
  input  logic         adc1_valid,
  input  logic [47:0]  adc2_data,
  input  logic         adc2_valid,
  input  logic [47:0]  adc3_data,
  input  logic         adc3_valid,
  output logic [195:0] words
);

  // ==========================================================================
  // Local run register
  // ==========================================================================

  logic run;

  always_ff @(posedge clk)
    run <= run_en;

  // ==========================================================================
  // Edge registers
  // ==========================================================================

  logic [195:0] pins;

  assign pins = {adc3_valid, adc3_data,
                 adc2_valid, adc2_data,
                 adc1_valid, adc1_data,
                 adc0_valid, adc0_data};

  // One gate per ADC word, so that each sits beside its 49 registers.
  for (genvar adc = 0; adc < 4; adc++) begin : g_adc
    logic        word_clk;
    logic [48:0] word;

    ddc_clock_gate u_gate (
      .clk         (clk),
      .enable      (run),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk)
      word <= pins[49*adc +: 49];

    assign words[49*adc +: 49] = word;
  end

endmodule
