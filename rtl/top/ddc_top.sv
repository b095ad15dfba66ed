// ============================================================================
// ddc_top.sv : DDC top partition
// ============================================================================

module ddc_top #(
  parameter int NUM_TILES = 16
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    axi_aclk,
  input  logic                    axi_aresetn,

  input  logic [47:0]             adc0_data,
  input  logic                    adc0_valid,
  input  logic [47:0]             adc1_data,
  input  logic                    adc1_valid,
  input  logic [47:0]             adc2_data,
  input  logic                    adc2_valid,
  input  logic [47:0]             adc3_data,
  input  logic                    adc3_valid,

  output logic [32*NUM_TILES-1:0] jesd_data,
  output logic [NUM_TILES-1:0]    jesd_valid,

  input  logic [11:0]             s_axi_awaddr,
  input  logic [2:0]              s_axi_awprot,
  input  logic                    s_axi_awvalid,
  output logic                    s_axi_awready,
  input  logic [31:0]             s_axi_wdata,
  input  logic [3:0]              s_axi_wstrb,
  input  logic                    s_axi_wvalid,
  output logic                    s_axi_wready,
  output logic [1:0]              s_axi_bresp,
  output logic                    s_axi_bvalid,
  input  logic                    s_axi_bready,
  input  logic [11:0]             s_axi_araddr,
  input  logic [2:0]              s_axi_arprot,
  input  logic                    s_axi_arvalid,
  output logic                    s_axi_arready,
  output logic [31:0]             s_axi_rdata,
  output logic [1:0]              s_axi_rresp,
  output logic                    s_axi_rvalid,
  input  logic                    s_axi_rready,

  input  logic                    run_en,
  input  logic                    nco_sync,

  input  logic                    scan_en,
  input  logic [15:0]             scan_in,
  output logic [15:0]             scan_out
);

  // Tile i sits in column i/2 counted from the west, in the south row for
  // even i and the north row for odd i. The west half holds the first
  // floor(columns/2) columns, the east half the rest.
  localparam int COLUMNS    = (NUM_TILES + 1) / 2;
  localparam int WEST_TILES = 2 * (COLUMNS / 2);
  localparam int EAST_TILES = NUM_TILES - WEST_TILES;

  // Chains are stitched after placement.
  assign scan_out = '0;

  // ==========================================================================
  // Control distribution
  // ==========================================================================

  logic west_rst_n;
  logic west_run_en;
  logic west_nco_sync;
  logic east_rst_n;
  logic east_run_en;
  logic east_nco_sync;
  logic pin_rst_n;
  logic pin_nco_sync;
  logic register_reset;
  logic core_reset;

  ddc_control u_control (
    .clk            (clk),
    .rst_n          (rst_n),
    .run_en         (run_en),
    .nco_sync       (nco_sync),
    .west_rst_n     (west_rst_n),
    .west_run_en    (west_run_en),
    .west_nco_sync  (west_nco_sync),
    .east_rst_n     (east_rst_n),
    .east_run_en    (east_run_en),
    .east_nco_sync  (east_nco_sync),
    .pin_rst_n      (pin_rst_n),
    .pin_nco_sync   (pin_nco_sync),
    .register_reset (register_reset),
    .core_reset     (core_reset)
  );

  // ==========================================================================
  // AXI4-Lite slave and register file
  // ==========================================================================

  logic        write_request;
  logic [3:0]  write_channel;
  logic [1:0]  write_register;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        write_ack;
  logic        read_request;
  logic [3:0]  read_channel;
  logic [1:0]  read_register;
  logic        read_ack;
  logic [31:0] read_data;
  logic        core_busy;
  logic        hold;
  logic        crossing_reset;

  ddc_axi_slave #(
    .NUM_TILES (NUM_TILES)
  ) u_axi_slave (
    .axi_aclk       (axi_aclk),
    .axi_aresetn    (axi_aresetn),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .write_request  (write_request),
    .write_channel  (write_channel),
    .write_register (write_register),
    .write_data     (write_data),
    .write_strobe   (write_strobe),
    .write_ack      (write_ack),
    .read_request   (read_request),
    .read_channel   (read_channel),
    .read_register  (read_register),
    .read_ack       (read_ack),
    .read_data      (read_data),
    .core_busy      (core_busy),
    .core_reset     (core_reset),
    .pin_rst_n      (pin_rst_n),
    .hold           (hold)
  );

  logic        cfg_write;
  logic [3:0]  cfg_channel;
  logic [1:0]  cfg_register;
  logic [31:0] cfg_data;

  ddc_register_file #(
    .NUM_TILES (NUM_TILES)
  ) u_register_file (
    .clk            (clk),
    .reset          (register_reset),
    .core_reset     (core_reset),
    .crossing_reset (crossing_reset),
    .hold           (hold),
    .write_request  (write_request),
    .write_channel  (write_channel),
    .write_register (write_register),
    .write_data     (write_data),
    .write_strobe   (write_strobe),
    .write_ack      (write_ack),
    .read_request   (read_request),
    .read_channel   (read_channel),
    .read_register  (read_register),
    .read_ack       (read_ack),
    .read_data      (read_data),
    .core_busy      (core_busy),
    .cfg_write      (cfg_write),
    .cfg_channel    (cfg_channel),
    .cfg_register   (cfg_register),
    .cfg_data       (cfg_data)
  );

  // ==========================================================================
  // Configuration bus
  // ==========================================================================

  logic [NUM_TILES-1:0] tile_cfg_write;
  logic [NUM_TILES-1:0] source_write;
  logic                 west_cfg_address;
  logic [31:0]          west_cfg_data;
  logic                 east_cfg_address;
  logic [31:0]          east_cfg_data;

  ddc_config_bus #(
    .FIRST_TILE (0),
    .TILE_COUNT (WEST_TILES)
  ) u_config_west (
    .clk             (clk),
    .write           (cfg_write),
    .channel         (cfg_channel),
    .register_select (cfg_register),
    .data            (cfg_data),
    .tile_write      (tile_cfg_write[WEST_TILES-1:0]),
    .source_write    (source_write[WEST_TILES-1:0]),
    .tile_address    (west_cfg_address),
    .tile_data       (west_cfg_data)
  );

  ddc_config_bus #(
    .FIRST_TILE (WEST_TILES),
    .TILE_COUNT (EAST_TILES)
  ) u_config_east (
    .clk             (clk),
    .write           (cfg_write),
    .channel         (cfg_channel),
    .register_select (cfg_register),
    .data            (cfg_data),
    .tile_write      (tile_cfg_write[NUM_TILES-1:WEST_TILES]),
    .source_write    (source_write[NUM_TILES-1:WEST_TILES]),
    .tile_address    (east_cfg_address),
    .tile_data       (east_cfg_data)
  );

  // ==========================================================================
  // Channel stop
  // ==========================================================================

  logic [NUM_TILES-1:0] channel_run;
  logic [NUM_TILES-1:0] tile_run;

  ddc_channel_stop #(
    .NUM_TILES  (NUM_TILES),
    .WEST_TILES (WEST_TILES)
  ) u_channel_stop (
    .clk          (clk),
    .reset        (crossing_reset),
    .pin_nco_sync (pin_nco_sync),
    .west_rst_n   (west_rst_n),
    .west_run_en  (west_run_en),
    .east_rst_n   (east_rst_n),
    .east_run_en  (east_run_en),
    .cfg_write    (cfg_write),
    .cfg_channel  (cfg_channel),
    .cfg_register (cfg_register),
    .cfg_stop     (cfg_data[0]),
    .channel_run  (channel_run),
    .tile_run     (tile_run)
  );

  // ==========================================================================
  // ADC ingress and broadcast
  // ==========================================================================

  logic [195:0] ingress_words;
  logic [195:0] west_words;
  logic [195:0] east_words;

  ddc_adc_ingress u_ingress (
    .clk        (clk),
    .scan_en    (scan_en),
    .run_en     (west_run_en),
    .adc0_data  (adc0_data),
    .adc0_valid (adc0_valid),
    .adc1_data  (adc1_data),
    .adc1_valid (adc1_valid),
    .adc2_data  (adc2_data),
    .adc2_valid (adc2_valid),
    .adc3_data  (adc3_data),
    .adc3_valid (adc3_valid),
    .words      (ingress_words)
  );

  ddc_adc_broadcast u_broadcast_west (
    .clk           (clk),
    .scan_en       (scan_en),
    .run_en        (west_run_en),
    .ingress_words (ingress_words),
    .words         (west_words)
  );

  ddc_adc_broadcast u_broadcast_east (
    .clk           (clk),
    .scan_en       (scan_en),
    .run_en        (east_run_en),
    .ingress_words (ingress_words),
    .words         (east_words)
  );

  // ==========================================================================
  // Tiles
  // ==========================================================================

  for (genvar i = 0; i < NUM_TILES; i++) begin : g_tile
    localparam bit WEST = i < WEST_TILES;

    logic        tile_rst_n;
    logic        tile_run_en;
    logic        tile_nco_sync;
    logic        cfg_address;
    logic [31:0] tile_cfg_data;
    logic [47:0] adc_data;
    logic        adc_valid;
    logic [31:0] out_data;
    logic        out_valid;
    logic [3:0]  tile_scan_out;

    assign tile_rst_n    = WEST ? west_rst_n       : east_rst_n;
    assign tile_run_en   = tile_run[i];
    assign tile_nco_sync = WEST ? west_nco_sync    : east_nco_sync;
    assign cfg_address   = WEST ? west_cfg_address : east_cfg_address;
    assign tile_cfg_data = WEST ? west_cfg_data    : east_cfg_data;

    ddc_source_select u_source_select (
      .clk          (clk),
      .scan_en      (scan_en),
      .rst_n        (tile_rst_n),
      .half_run_en  (WEST ? west_run_en : east_run_en),
      .run_en       (channel_run[i]),
      .nco_sync     (tile_nco_sync),
      .source_write (source_write[i]),
      .source_data  (tile_cfg_data[1:0]),
      .words        (WEST ? west_words : east_words),
      .adc_data     (adc_data),
      .adc_valid    (adc_valid)
    );

    // The tile's four chains run in series from scan_in[i]; the top's own
    // registers are added behind them when the chains are stitched.
    ddc_tile u_tile (
      .clk       (clk),
      .rst_n     (tile_rst_n),
      .run_en    (tile_run_en),
      .nco_sync  (tile_nco_sync),
      .adc_data  (adc_data),
      .adc_valid (adc_valid),
      .cfg_wr    (tile_cfg_write[i]),
      .cfg_addr  (cfg_address),
      .cfg_data  (tile_cfg_data),
      .out_data  (out_data),
      .out_valid (out_valid),
      .scan_en   (scan_en),
      .scan_in   ({tile_scan_out[2:0], scan_in[i]}),
      .scan_out  (tile_scan_out)
    );

    ddc_jesd_egress u_egress (
      .clk        (clk),
      .scan_en    (scan_en),
      .run_en     (channel_run[i]),
      .tile_data  (out_data),
      .tile_valid (out_valid),
      .jesd_data  (jesd_data[32*i +: 32]),
      .jesd_valid (jesd_valid[i])
    );
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  no_handshake_in_register_reset : assert property (@(posedge axi_aclk)
    crossing_reset |-> ~(s_axi_awvalid & s_axi_awready) & ~(s_axi_wvalid & s_axi_wready) & ~(s_axi_arvalid & s_axi_arready));

endmodule
