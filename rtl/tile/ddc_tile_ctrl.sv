// ============================================================================
// ddc_tile_ctrl.sv : tile settings, run, sync, reset and output valid
// ============================================================================

module ddc_tile_ctrl (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rst_n,
  input  logic        run_en,
  input  logic        nco_sync,
  input  logic        cfg_wr,
  input  logic        cfg_addr,
  input  logic [31:0] cfg_data,
  output logic        run,
  output logic        sync,
  output logic        reset,
  output logic        accumulator_enable,
  output logic [31:0] freq,
  output logic [31:0] phase,
  output logic        parity,
  output logic        out_valid
);

  // ==========================================================================
  // Input registers
  // ==========================================================================

  logic        rst_n_q;
  logic        write_q;
  logic        address_q;
  logic [31:0] data_q;

  always_ff @(posedge clk) begin
    rst_n_q   <= rst_n;
    run       <= run_en;
    sync      <= nco_sync;
    write_q   <= cfg_wr;
    address_q <= cfg_addr;
    data_q    <= cfg_data;
  end

  assign reset              = ~rst_n_q;
  assign accumulator_enable = run | sync | reset;

  // ==========================================================================
  // Staged and active settings
  // ==========================================================================

  // Each settings register has its own gate, opened by its write, its load
  // or the reset, so that no write or reset is lost while run is low.
  logic        freq_write;
  logic        phase_write;
  logic        freq_load;
  logic        freq_staged_clk;
  logic        phase_staged_clk;
  logic        freq_active_clk;
  logic [31:0] freq_staged;

  assign freq_write  = reset | (write_q & ~address_q);
  assign phase_write = reset | (write_q & address_q);
  assign freq_load   = reset | sync;

  ddc_clock_gate u_freq_staged_gate (
    .clk         (clk),
    .enable      (freq_write),
    .test_enable (scan_en),
    .gated_clk   (freq_staged_clk)
  );

  ddc_clock_gate u_phase_staged_gate (
    .clk         (clk),
    .enable      (phase_write),
    .test_enable (scan_en),
    .gated_clk   (phase_staged_clk)
  );

  ddc_clock_gate u_freq_active_gate (
    .clk         (clk),
    .enable      (freq_load),
    .test_enable (scan_en),
    .gated_clk   (freq_active_clk)
  );

  always_ff @(posedge freq_staged_clk) begin
    if (reset)
      freq_staged <= '0;
    else
      freq_staged <= data_q;
  end

  always_ff @(posedge phase_staged_clk) begin
    if (reset)
      phase <= '0;
    else
      phase <= data_q;
  end

  // The staged PHASE is loaded straight into the accumulator on sync, which
  // is then the only active copy of it.
  always_ff @(posedge freq_active_clk) begin
    if (reset)
      freq <= '0;
    else
      freq <= freq_staged;
  end

  // ==========================================================================
  // Output phase and fill count
  // ==========================================================================

  // Counts datapath edges after the reset: before edge n, parity holds
  // (n - 1) mod 2 and fill holds (n - 1) / 2 up to 31, so the output
  // register is valid at even n from 64 on. out_valid loads only on
  // datapath edges, like out_data, but the reset clears it at any edge, so a
  // reset taken while run is low leaves no stale or unknown valid behind.
  logic [4:0] fill;
  logic       filled;

  assign filled = &fill;

  always_ff @(posedge clk) begin
    if (reset) begin
      parity    <= 1'b0;
      fill      <= '0;
      out_valid <= 1'b0;
    end
    else if (run) begin
      parity    <= ~parity;
      fill      <= fill + {4'd0, parity & ~filled};
      out_valid <= parity & filled;
    end
  end

endmodule
