// ============================================================================
// ddc_channel_stop.sv : per-channel STOP and run gating
// ============================================================================

module ddc_channel_stop #(
  parameter int NUM_TILES  = 16,
  parameter int WEST_TILES = 8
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
  output logic [NUM_TILES-1:0] tile_run
);

  localparam logic [1:0] SELECT_CONTROL = 2'd3;

  // Spine-centre copies of each channel's half
  logic [NUM_TILES-1:0] half_rst_n;
  logic [NUM_TILES-1:0] half_run_en;

  for (genvar n = 0; n < NUM_TILES; n++) begin : g_half
    localparam bit WEST = n < WEST_TILES;

    assign half_rst_n[n]  = WEST ? west_rst_n  : east_rst_n;
    assign half_run_en[n] = WEST ? west_run_en : east_run_en;
  end

  // ==========================================================================
  // Staged and active STOP
  // ==========================================================================

  // The staged STOP is written at the same edge as the spine configuration
  // register, and the active STOP loads at the depth of the spine-centre run
  // copy, so a stop acts on the channel at the same edge as run would. Both
  // reset with the register file, so no transfer is taken while they are in
  // reset, and a released channel restarts after the tiles' own reset has
  // cleared their output valid.
  logic [NUM_TILES-1:0] stop_staged;
  logic [NUM_TILES-1:0] stop_active;

  always_ff @(posedge clk) begin
    if (reset) begin
      stop_staged <= '0;
      stop_active <= '0;
    end
    else begin
      for (int n = 0; n < NUM_TILES; n++)
        if (cfg_write & (cfg_channel == 4'(n)) & (cfg_register == SELECT_CONTROL))
          stop_staged[n] <= cfg_stop;
      if (pin_nco_sync)
        stop_active <= stop_staged;
    end
  end

  assign channel_run = half_run_en & ~stop_active;

  // ==========================================================================
  // Output phase correction
  // ==========================================================================

  // deficit holds the parity of the datapath edges that a tile missed
  // against a running tile of its half. A resume with an odd deficit gives
  // the tile alone one extra edge just before the load, so that HB3 comes
  // back on the running tiles' output phase. fix runs from the west pin
  // register to the tiles' input registers in one cycle.
  logic [NUM_TILES-1:0] deficit;
  logic [NUM_TILES-1:0] fix;

  assign fix      = {NUM_TILES{pin_nco_sync}} & stop_active & ~stop_staged & (deficit ^ half_run_en);
  assign tile_run = channel_run | fix;

  always_ff @(posedge clk) begin
    for (int n = 0; n < NUM_TILES; n++)
      if (!half_rst_n[n])
        deficit[n] <= 1'b0;
      else
        deficit[n] <= deficit[n] ^ half_run_en[n] ^ tile_run[n];
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  stop_at_sync_or_reset : assert property (@(posedge clk)
    $changed(stop_active) |-> $past(pin_nco_sync | reset));

  deficit_even_after_resume : assert property (@(posedge clk)
    $past(~reset) |-> (deficit & $past(stop_active) & ~stop_active) == '0);

endmodule
