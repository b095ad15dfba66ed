// ============================================================================
// ddc_jesd_egress.sv : JESD output register of one tile
// ============================================================================

module ddc_jesd_egress (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        run_en,
  input  logic [31:0] tile_data,
  input  logic        tile_valid,
  output logic [31:0] jesd_data,
  output logic        jesd_valid
);

  // ==========================================================================
  // Local run register
  // ==========================================================================

  logic run;

  always_ff @(posedge clk)
    run <= run_en;

  // ==========================================================================
  // Data register
  // ==========================================================================

  logic data_clk;

  ddc_clock_gate u_gate (
    .clk         (clk),
    .enable      (run),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk)
    jesd_data <= tile_data;

  // ==========================================================================
  // Valid
  // ==========================================================================

  // On the free clock and qualified by the same run copy as the data gate,
  // so each word is marked for exactly one cycle and valid is low while
  // the pipeline is stopped.
  always_ff @(posedge clk)
    jesd_valid <= run & tile_valid;

endmodule
