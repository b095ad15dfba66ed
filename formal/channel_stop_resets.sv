// ============================================================================
// channel_stop_resets.sv : reset order at the channel stop
// ============================================================================

module channel_stop_resets (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        run_en,
  input  logic        nco_sync,
  input  logic        hold,
  input  logic        write_request,
  input  logic [3:0]  write_channel,
  input  logic [1:0]  write_register,
  input  logic [31:0] write_data,
  input  logic [3:0]  write_strobe,
  input  logic        read_request,
  input  logic [3:0]  read_channel,
  input  logic [1:0]  read_register
);

  // ==========================================================================
  // Control and register file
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

  // The AXI side of the register file is left free.
  logic        crossing_reset;
  logic        write_ack;
  logic        read_ack;
  logic [31:0] read_data;
  logic        core_busy;
  logic        cfg_write;
  logic [3:0]  cfg_channel;
  logic [1:0]  cfg_register;
  logic [31:0] cfg_data;

  ddc_register_file u_register_file (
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
  // Pin history
  // ==========================================================================

  logic [2:0] cycle = '0;
  logic       rst_n_1;
  logic       rst_n_2;
  logic       rst_n_3;
  logic       past_crossing_reset;

  always_ff @(posedge clk) begin
    if (cycle != 3'd7)
      cycle <= cycle + 3'd1;
    rst_n_1             <= rst_n;
    rst_n_2             <= rst_n_1;
    rst_n_3             <= rst_n_2;
    past_crossing_reset <= crossing_reset;
  end

  // ==========================================================================
  // Reset width
  // ==========================================================================

  // reset_width of the control block, which the front end does not read
  always_comb
    if (cycle >= 3'd2)
      reset_width : assume (!(rst_n_2 & !rst_n_1 & rst_n));

  // ==========================================================================
  // Reset tree
  // ==========================================================================

  // Each property waits until the registers it reads hold pin values.
  always_comb begin
    if (cycle >= 3'd2) begin
      spine_west : assert (west_rst_n == rst_n_2);
      spine_east : assert (east_rst_n == rst_n_2);
    end
    if (cycle >= 3'd3)
      crossing : assert (crossing_reset == !rst_n_3);
  end

  // ==========================================================================
  // Assumptions of the channel stop proof
  // ==========================================================================

  always_comb begin
    if ((cycle >= 3'd3) & !rst_n_3 & !rst_n_2)
      initial_reset : assert (crossing_reset & !west_rst_n & !east_rst_n);
    if ((cycle >= 3'd4) & crossing_reset & west_rst_n)
      west_reset_order : assert (past_crossing_reset);
    if ((cycle >= 3'd4) & crossing_reset & east_rst_n)
      east_reset_order : assert (past_crossing_reset);
  end

endmodule
