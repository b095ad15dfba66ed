// ============================================================================
// ddc_config_bus.sv : spine configuration register, one half
// ============================================================================

module ddc_config_bus #(
  parameter int FIRST_TILE = 0,
  parameter int TILE_COUNT = 8
) (
  input  logic                  clk,
  input  logic                  write,
  input  logic [3:0]            channel,
  input  logic [1:0]            register_select,
  input  logic [31:0]           data,
  output logic [TILE_COUNT-1:0] tile_write,
  output logic [TILE_COUNT-1:0] source_write,
  output logic                  tile_address,
  output logic [31:0]           tile_data
);

  localparam logic [1:0] SELECT_SOURCE = 2'd2;

  // ==========================================================================
  // Spine registers
  // ==========================================================================

  // No reset: the strobes follow the register file's write strobe, which
  // is cleared one edge earlier by the same reset.
  always_ff @(posedge clk) begin
    tile_address <= register_select[0];
    tile_data    <= data;
  end

  for (genvar t = 0; t < TILE_COUNT; t++) begin : g_tile
    logic selected;

    assign selected = write & (channel == 4'(FIRST_TILE + t));

    // Only FREQ and PHASE go to the tile, which decodes select bit 0 alone,
    // so a CONTROL write would otherwise land in its PHASE.
    always_ff @(posedge clk) begin
      tile_write[t]   <= selected & ~register_select[1];
      source_write[t] <= selected & (register_select == SELECT_SOURCE);
    end
  end

endmodule
