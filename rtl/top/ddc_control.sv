// ============================================================================
// ddc_control.sv : reset, run and sync pin registers and spine copies
// ============================================================================

module ddc_control (
  input  logic clk,
  input  logic rst_n,
  input  logic run_en,
  input  logic nco_sync,
  output logic west_rst_n,
  output logic west_run_en,
  output logic west_nco_sync,
  output logic east_rst_n,
  output logic east_run_en,
  output logic east_nco_sync,
  output logic pin_rst_n,
  output logic pin_nco_sync,
  output logic register_reset,
  output logic core_reset
);

  // ==========================================================================
  // West pin registers
  // ==========================================================================

  logic pin_run_en;

  always_ff @(posedge clk) begin
    pin_rst_n    <= rst_n;
    pin_run_en   <= run_en;
    pin_nco_sync <= nco_sync;
  end

  // ==========================================================================
  // Spine-centre registers
  // ==========================================================================

  // The register file takes its reset from its own copy at this depth,
  // which drives only its reset tree, so that it resets at the tiles' edge.
  always_ff @(posedge clk) begin
    west_rst_n     <= pin_rst_n;
    west_run_en    <= pin_run_en;
    west_nco_sync  <= pin_nco_sync;
    east_rst_n     <= pin_rst_n;
    east_run_en    <= pin_run_en;
    east_nco_sync  <= pin_nco_sync;
    register_reset <= ~pin_rst_n;
  end

  // ==========================================================================
  // Core reset status
  // ==========================================================================

  // Local copies of the tree's delays keep the status in the west block. It
  // rises one edge after the pin register samples rst_n low and falls one
  // edge after the tiles' last reset edge, so it is at least four clk
  // cycles wide and every axi_aclk edge in between sees it.
  logic pin_rst_n_delay_1;
  logic pin_rst_n_delay_2;

  always_ff @(posedge clk) begin
    pin_rst_n_delay_1 <= pin_rst_n;
    pin_rst_n_delay_2 <= pin_rst_n_delay_1;
    core_reset        <= ~(pin_rst_n & pin_rst_n_delay_1 & pin_rst_n_delay_2);
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  reset_width : assert property (@(posedge clk) $fell(rst_n) |=> !rst_n);

endmodule
