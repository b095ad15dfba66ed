// ============================================================================
// ddc_adc_broadcast.sv : spine repeater register, one half
// ============================================================================

module ddc_adc_broadcast (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         run_en,
  input  logic [195:0] ingress_words,
  output logic [195:0] words
);

  // ==========================================================================
  // Local run register
  // ==========================================================================

  logic run;

  always_ff @(posedge clk)
    run <= run_en;

  // ==========================================================================
  // Repeater registers
  // ==========================================================================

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
      word <= ingress_words[49*adc +: 49];

    assign words[49*adc +: 49] = word;
  end

endmodule
