// ============================================================================
// ddc_source_select.sv : per-tile ADC select and SOURCE registers
// ============================================================================

module ddc_source_select (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         rst_n,
  input  logic         half_run_en,
  input  logic         run_en,
  input  logic         nco_sync,
  input  logic         source_write,
  input  logic [1:0]   source_data,
  input  logic [195:0] words,
  output logic [47:0]  adc_data,
  output logic         adc_valid
);

  localparam int WORD_BITS = 49;

  // ==========================================================================
  // Input registers
  // ==========================================================================

  // Same depth as the tile's own input registers, so SOURCE is written and
  // loaded at the same edges as the tile's FREQ and PHASE.
  logic       rst_n_q;
  logic       half_run;
  logic       run;
  logic       sync;
  logic       write_q;
  logic [1:0] write_data_q;

  always_ff @(posedge clk) begin
    rst_n_q      <= rst_n;
    half_run     <= half_run_en;
    run          <= run_en;
    sync         <= nco_sync;
    write_q      <= source_write;
    write_data_q <= source_data;
  end

  // ==========================================================================
  // Staged and active SOURCE
  // ==========================================================================

  // On the free clock, so that a write or a sync while run is low still acts.
  logic [1:0] staged_source;
  logic [1:0] active_source;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      staged_source <= '0;
      active_source <= '0;
    end
    else begin
      if (write_q)
        staged_source <= write_data_q;
      if (sync)
        active_source <= staged_source;
    end
  end

  // ==========================================================================
  // Run gate
  // ==========================================================================

  logic datapath_clk;

  ddc_clock_gate u_gate (
    .clk         (clk),
    .enable      (run),
    .test_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

  // ==========================================================================
  // Source copy and select
  // ==========================================================================

  // The source copy is taken at the edge at which the ingress accepts the
  // word and follows the word through the broadcast stage. It runs with the
  // half's run, as the ingress and broadcast registers do, so words already
  // in flight at a sync keep the source they were accepted with, also while
  // the channel is stopped. Only the select runs with the channel.
  logic [1:0]           ingress_source;
  logic [1:0]           broadcast_source;
  logic [WORD_BITS-1:0] selected;

  always_ff @(posedge clk)
    if (half_run) begin
      ingress_source   <= active_source;
      broadcast_source <= ingress_source;
    end

  always_ff @(posedge datapath_clk)
    selected <= words[WORD_BITS*broadcast_source +: WORD_BITS];

  assign adc_data  = selected[47:0];
  assign adc_valid = selected[48];

endmodule
