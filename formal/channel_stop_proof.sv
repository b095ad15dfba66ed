// ============================================================================
// channel_stop_proof.sv : proof properties of the channel stop
// ============================================================================

module channel_stop_proof #(
  parameter int NUM_TILES = 16
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 pin_nco_sync,
  input  logic                 west_rst_n,
  input  logic                 west_run_en,
  input  logic                 east_rst_n,
  input  logic                 east_run_en,
  input  logic                 cfg_write,
  input  logic [3:0]           cfg_channel,
  input  logic [1:0]           cfg_register,
  input  logic                 cfg_stop,
  output logic [NUM_TILES-1:0] channel_run,
  output logic [NUM_TILES-1:0] tile_run,
  output logic [NUM_TILES-1:0] deficit,
  output logic [NUM_TILES-1:0] stop_active,
  output logic [NUM_TILES-1:0] stop_staged
);

  // The module keeps its default sizes, which are those of the top (16
  // tiles, 8 in the west half). The script makes deficit and both STOP
  // registers ports of it.
  ddc_channel_stop u_channel_stop (
    .clk          (clk),
    .reset        (reset),
    .pin_nco_sync (pin_nco_sync),
    .west_rst_n   (west_rst_n),
    .west_run_en  (west_run_en),
    .east_rst_n   (east_rst_n),
    .east_run_en  (east_run_en),
    .cfg_write    (cfg_write),
    .cfg_channel  (cfg_channel),
    .cfg_register (cfg_register),
    .cfg_stop     (cfg_stop),
    .channel_run  (channel_run),
    .tile_run     (tile_run),
    .deficit      (deficit),
    .stop_active  (stop_active),
    .stop_staged  (stop_staged)
  );

  // ==========================================================================
  // Previous cycle
  // ==========================================================================

  logic                 started = 1'b0;
  logic                 past_reset;
  logic                 past_sync;
  logic [NUM_TILES-1:0] past_stop_active;

  always_ff @(posedge clk) begin
    started          <= 1'b1;
    past_reset       <= reset;
    past_sync        <= pin_nco_sync;
    past_stop_active <= stop_active;
  end

  // ==========================================================================
  // Reset order
  // ==========================================================================

  // In the top, reset is crossing_reset of the register file, which follows
  // the spine copies of rst_n (west_rst_n, east_rst_n) by one edge. Because
  // rst_n is held low for at least two cycles (reset_width in the control
  // block), every reset has a cycle in which both kinds of reset act, and a
  // half that leaves reset while reset is high had reset high in the cycle
  // before as well. The proof starts in such a cycle. Without the second
  // rule, a one-cycle rst_n would clear a STOP one edge after the deficit
  // had counted again, and the channel would run with an odd deficit. The
  // resets task proves both rules on the control block and register file.
  always_comb begin
    if (!started)
      initial_reset : assume (reset & !west_rst_n & !east_rst_n);
    if (started & reset & west_rst_n)
      west_reset_order : assume (past_reset);
    if (started & reset & east_rst_n)
      east_reset_order : assume (past_reset);
  end

  // ==========================================================================
  // Invariant
  // ==========================================================================

  // stop_cleared carries the reset order into the induction step.
  always_comb begin
    if (started)
      running_deficit_zero : assert ((deficit & ~stop_active) == '0);
    if (started & past_reset)
      stop_cleared : assert ((stop_active | stop_staged) == '0);
  end

  // ==========================================================================
  // Properties of the module
  // ==========================================================================

  // The module's own two properties are clocked SVA, which the open front
  // end does not read, so they are stated again here.
  always_comb begin
    if (started & (stop_active != past_stop_active))
      stop_at_sync_or_reset : assert (past_sync | past_reset);
    if (started & !past_reset)
      deficit_even_after_resume : assert ((deficit & past_stop_active & ~stop_active) == '0);
  end

  // ==========================================================================
  // Reachable cases
  // ==========================================================================

  // Each cover shows that the assumptions leave the case open, for channel 0.
  // They wait one cycle more than the properties, so that no past value is
  // taken from the first cycle. A tile that runs while its channel does not
  // takes the extra edge.
  logic settled = 1'b0;
  logic past_fix;

  always_ff @(posedge clk) begin
    settled  <= started;
    past_fix <= tile_run[0] & ~channel_run[0];
  end

  always_comb begin
    if (settled) begin
      stopped_odd     : cover (stop_active[0] & deficit[0]);
      resume_extra    : cover (past_fix & !stop_active[0]);
      resume_no_extra : cover (!past_fix & past_stop_active[0] & !stop_active[0] & !past_reset);
      reset_released  : cover (past_stop_active[0] & !stop_active[0] & past_reset & west_rst_n);
    end
  end

endmodule
