// ============================================================================
// channel_stop_miter.sv : channel stop against its surviving mutant
// ============================================================================

module channel_stop_miter #(
  parameter int NUM_TILES = 16
) (
  input  logic       clk,
  input  logic       reset,
  input  logic       pin_nco_sync,
  input  logic       west_rst_n,
  input  logic       west_run_en,
  input  logic       east_rst_n,
  input  logic       east_run_en,
  input  logic       cfg_write,
  input  logic [3:0] cfg_channel,
  input  logic [1:0] cfg_register,
  input  logic       cfg_stop
);

  // ==========================================================================
  // Design and mutant
  // ==========================================================================

  // The design's instance carries the assumptions of the proof.
  logic [NUM_TILES-1:0] channel_run;
  logic [NUM_TILES-1:0] tile_run;
  logic [NUM_TILES-1:0] deficit;
  logic [NUM_TILES-1:0] stop_active;
  logic [NUM_TILES-1:0] stop_staged;

  channel_stop_proof u_design (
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

  // The mutant holds stop_active at 1 in the extra-edge term (fix).
  logic [NUM_TILES-1:0] mutant_channel_run;
  logic [NUM_TILES-1:0] mutant_tile_run;
  logic [NUM_TILES-1:0] mutant_deficit;
  logic [NUM_TILES-1:0] mutant_stop_active;
  logic [NUM_TILES-1:0] mutant_stop_staged;

  ddc_channel_stop_mutant u_mutant (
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
    .channel_run  (mutant_channel_run),
    .tile_run     (mutant_tile_run),
    .deficit      (mutant_deficit),
    .stop_active  (mutant_stop_active),
    .stop_staged  (mutant_stop_staged)
  );

  // ==========================================================================
  // Equal outputs from reset
  // ==========================================================================

  logic started = 1'b0;

  always_ff @(posedge clk)
    started <= 1'b1;

  always_comb begin
    if (started) begin
      same_channel_run : assert (mutant_channel_run == channel_run);
      same_tile_run    : assert (mutant_tile_run == tile_run);
      same_deficit     : assert (mutant_deficit == deficit);
      same_stop        : assert ((mutant_stop_active == stop_active) & (mutant_stop_staged == stop_staged));
    end
  end

endmodule
