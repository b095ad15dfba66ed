// ============================================================================
// ddc_tile.sv : DDC tile, NCO, mixer and three half-band decimators
// ============================================================================

module ddc_tile (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        run_en,
  input  logic        nco_sync,
  input  logic [47:0] adc_data,
  input  logic        adc_valid,
  input  logic        cfg_wr,
  input  logic        cfg_addr,
  input  logic [31:0] cfg_data,
  output logic [31:0] out_data,
  output logic        out_valid,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  // Chains are stitched after placement.
  assign scan_out = '0;

  // ==========================================================================
  // Control
  // ==========================================================================

  logic        run;
  logic        sync;
  logic        reset;
  logic        accumulator_enable;
  logic [31:0] freq;
  logic [31:0] phase;
  logic        parity;

  ddc_tile_ctrl u_ctrl (
    .clk                (clk),
    .scan_en            (scan_en),
    .rst_n              (rst_n),
    .run_en             (run_en),
    .nco_sync           (nco_sync),
    .cfg_wr             (cfg_wr),
    .cfg_addr           (cfg_addr),
    .cfg_data           (cfg_data),
    .run                (run),
    .sync               (sync),
    .reset              (reset),
    .accumulator_enable (accumulator_enable),
    .freq               (freq),
    .phase              (phase),
    .parity             (parity),
    .out_valid          (out_valid)
  );

  // ==========================================================================
  // Run gates
  // ==========================================================================

  // One gate for the front end and one for each rail's filters, all on the
  // registered run_en, so that each gate can sit beside its registers. HB3
  // has its own gates, which also take the output phase.
  logic front_clk;
  logic rail_i_clk;
  logic rail_q_clk;

  ddc_clock_gate u_front_gate (
    .clk         (clk),
    .enable      (run),
    .test_enable (scan_en),
    .gated_clk   (front_clk)
  );

  ddc_clock_gate u_rail_i_gate (
    .clk         (clk),
    .enable      (run),
    .test_enable (scan_en),
    .gated_clk   (rail_i_clk)
  );

  ddc_clock_gate u_rail_q_gate (
    .clk         (clk),
    .enable      (run),
    .test_enable (scan_en),
    .gated_clk   (rail_q_clk)
  );

  // ==========================================================================
  // Input register
  // ==========================================================================

  // A word with adc_valid low enters the filters as zeros.
  logic [47:0] samples;

  always_ff @(posedge front_clk) begin
    if (adc_valid)
      samples <= adc_data;
    else
      samples <= '0;
  end

  // ==========================================================================
  // NCO and mixer
  // ==========================================================================

  logic [47:0] cosine;
  logic [47:0] sine;
  logic [63:0] mixed_i;
  logic [63:0] mixed_q;

  ddc_nco u_nco (
    .clk                (clk),
    .datapath_clk       (front_clk),
    .scan_en            (scan_en),
    .accumulator_enable (accumulator_enable),
    .clear              (reset),
    .load               (sync),
    .freq               (freq),
    .phase              (phase),
    .cosine             (cosine),
    .sine               (sine)
  );

  ddc_mixer u_mixer (
    .clk       (front_clk),
    .samples   (samples),
    .cosine    (cosine),
    .sine      (sine),
    .i_samples (mixed_i),
    .q_samples (mixed_q)
  );

  // ==========================================================================
  // Half-band decimators
  // ==========================================================================

  logic [31:0] hb1_i;
  logic [31:0] hb1_q;
  logic [15:0] hb2_i;
  logic [15:0] hb2_q;
  logic [15:0] hb3_i;
  logic [15:0] hb3_q;

  ddc_hb1 u_hb1_i (
    .clk         (rail_i_clk),
    .in_samples  (mixed_i),
    .out_samples (hb1_i)
  );

  ddc_hb2 u_hb2_i (
    .clk        (rail_i_clk),
    .in_samples (hb1_i),
    .out_sample (hb2_i)
  );

  ddc_hb3 u_hb3_i (
    .clk        (clk),
    .scan_en    (scan_en),
    .run        (run),
    .parity     (parity),
    .in_sample  (hb2_i),
    .out_sample (hb3_i)
  );

  ddc_hb1 u_hb1_q (
    .clk         (rail_q_clk),
    .in_samples  (mixed_q),
    .out_samples (hb1_q)
  );

  ddc_hb2 u_hb2_q (
    .clk        (rail_q_clk),
    .in_samples (hb1_q),
    .out_sample (hb2_q)
  );

  ddc_hb3 u_hb3_q (
    .clk        (clk),
    .scan_en    (scan_en),
    .run        (run),
    .parity     (parity),
    .in_sample  (hb2_q),
    .out_sample (hb3_q)
  );

  // ==========================================================================
  // Output register
  // ==========================================================================

  logic [15:0] out_i;
  logic [15:0] out_q;

  always_ff @(posedge rail_i_clk)
    out_i <= hb3_i;

  always_ff @(posedge rail_q_clk)
    out_q <= hb3_q;

  assign out_data = {out_q, out_i};

endmodule
