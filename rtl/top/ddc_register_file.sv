// ============================================================================
// ddc_register_file.sv : channel settings and core side of the AXI crossing
// ============================================================================

module ddc_register_file #(
  parameter int NUM_TILES = 16
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        core_reset,
  output logic        crossing_reset,
  input  logic        hold,
  input  logic        write_request,
  input  logic [3:0]  write_channel,
  input  logic [1:0]  write_register,
  input  logic [31:0] write_data,
  input  logic [3:0]  write_strobe,
  output logic        write_ack,
  input  logic        read_request,
  input  logic [3:0]  read_channel,
  input  logic [1:0]  read_register,
  output logic        read_ack,
  output logic [31:0] read_data,
  output logic        core_busy,
  output logic        cfg_write,
  output logic [3:0]  cfg_channel,
  output logic [1:0]  cfg_register,
  output logic [31:0] cfg_data
);

  localparam logic [1:0] SELECT_FREQ    = 2'd0;
  localparam logic [1:0] SELECT_PHASE   = 2'd1;
  localparam logic [1:0] SELECT_SOURCE  = 2'd2;
  localparam logic [1:0] SELECT_CONTROL = 2'd3;

  // ==========================================================================
  // Reset copies
  // ==========================================================================

  // The crossing logic and the settings reset at the tiles' edge, after the
  // last edge at which the AXI slave can still take a transfer.
  logic [NUM_TILES-1:0] channel_reset;

  always_ff @(posedge clk) begin
    crossing_reset <= reset;
    channel_reset  <= {NUM_TILES{reset}};
  end

  // ==========================================================================
  // Settings
  // ==========================================================================

  logic [31:0] freq    [NUM_TILES];
  logic [31:0] phase   [NUM_TILES];
  logic [1:0]  source  [NUM_TILES];
  logic        control [NUM_TILES];

  // ==========================================================================
  // Command intake
  // ==========================================================================

  // A command is new while its request differs from the acknowledge. The
  // AXI slave holds the command fields from its request toggle until it has
  // seen the acknowledge, so they are copied here at every edge without an
  // enable. Only this short path crosses the clock domains, and the copy
  // taken at the start edge S is the command.
  logic write_busy;
  logic read_busy;
  logic write_start;
  logic read_start;

  assign write_start = (write_request != write_ack) & ~write_busy & ~hold & ~core_reset;
  assign read_start  = (read_request != read_ack) & ~read_busy & ~hold & ~core_reset;

  // Channel and register are decoded to one select line per setting, to
  // keep the fan-out of each select within one 32-bit word.
  logic [NUM_TILES-1:0] write_freq;
  logic [NUM_TILES-1:0] write_phase;
  logic [NUM_TILES-1:0] write_source;
  logic [NUM_TILES-1:0] write_control;
  logic [31:0]          write_data_q;
  logic [31:0]          write_mask;
  logic [NUM_TILES-1:0] read_freq;
  logic [NUM_TILES-1:0] read_phase;
  logic [NUM_TILES-1:0] read_source;
  logic [NUM_TILES-1:0] read_control;

  always_ff @(posedge clk) begin
    for (int n = 0; n < NUM_TILES; n++) begin
      write_freq[n]    <= (write_channel == 4'(n)) & (write_register == SELECT_FREQ);
      write_phase[n]   <= (write_channel == 4'(n)) & (write_register == SELECT_PHASE);
      write_source[n]  <= (write_channel == 4'(n)) & (write_register == SELECT_SOURCE);
      write_control[n] <= (write_channel == 4'(n)) & (write_register == SELECT_CONTROL);
      read_freq[n]     <= (read_channel == 4'(n)) & (read_register == SELECT_FREQ);
      read_phase[n]    <= (read_channel == 4'(n)) & (read_register == SELECT_PHASE);
      read_source[n]   <= (read_channel == 4'(n)) & (read_register == SELECT_SOURCE);
      read_control[n]  <= (read_channel == 4'(n)) & (read_register == SELECT_CONTROL);
    end
    cfg_channel  <= write_channel;
    cfg_register <= write_register;
    write_data_q <= write_data;
    write_mask   <= {{8{write_strobe[3]}},
                     {8{write_strobe[2]}},
                     {8{write_strobe[1]}},
                     {8{write_strobe[0]}}};
  end

  // ==========================================================================
  // Settings selected
  // ==========================================================================

  logic [31:0] write_old;
  logic [31:0] read_value;

  always_comb begin
    write_old  = '0;
    read_value = '0;
    for (int n = 0; n < NUM_TILES; n++) begin
      write_old  = write_old  | ({32{write_freq[n]}}  & freq[n])
                              | ({32{write_phase[n]}} & phase[n])
                              | ({32{write_source[n]}} & {30'd0, source[n]})
                              | ({32{write_control[n]}} & {31'd0, control[n]});
      read_value = read_value | ({32{read_freq[n]}}  & freq[n])
                              | ({32{read_phase[n]}} & phase[n])
                              | ({32{read_source[n]}} & {30'd0, source[n]})
                              | ({32{read_control[n]}} & {31'd0, control[n]});
    end
  end

  // ==========================================================================
  // Write pipeline
  // ==========================================================================

  // Stages after the start edge S:
  //   S    command copied
  //   S+1  merged value (cfg_data)
  //   S+2  settings written, cfg_write loaded
  //   S+3  spine register (ddc_config_bus), staged STOP
  //   S+4  tile or source-select input register
  //   S+5  staged register written, acknowledge toggled
  logic [4:0] write_stage;

  always_ff @(posedge clk) begin
    if (write_stage[0])
      cfg_data <= (write_old & ~write_mask) | (write_data_q & write_mask);
  end

  always_ff @(posedge clk) begin
    if (crossing_reset) begin
      write_busy  <= 1'b0;
      write_stage <= '0;
      write_ack   <= 1'b0;
    end
    else begin
      write_stage <= {write_stage[3:0], write_start};
      if (write_start)
        write_busy <= 1'b1;
      else if (write_stage[4])
        write_busy <= 1'b0;
      if (write_stage[4])
        write_ack <= ~write_ack;
    end
  end

  // A write started at the edge at which the pin register first samples
  // rst_n low still has its strobe in stage 2 when the reset arrives here.
  // The strobe is masked, because after a two-cycle reset its tile would
  // take the write after its own reset and hold a value the copy has lost.
  assign cfg_write = write_stage[2] & ~crossing_reset;

  // ==========================================================================
  // Settings registers
  // ==========================================================================

  // Per-channel copies of the reset and registered write strobes keep the
  // reset and enable nets of the 1,072 setting bits to one word each.
  logic [NUM_TILES-1:0] freq_write;
  logic [NUM_TILES-1:0] phase_write;
  logic [NUM_TILES-1:0] source_write;
  logic [NUM_TILES-1:0] control_write;

  always_ff @(posedge clk) begin
    freq_write    <= write_freq & {NUM_TILES{write_stage[0]}};
    phase_write   <= write_phase & {NUM_TILES{write_stage[0]}};
    source_write  <= write_source & {NUM_TILES{write_stage[0]}};
    control_write <= write_control & {NUM_TILES{write_stage[0]}};
  end

  for (genvar n = 0; n < NUM_TILES; n++) begin : g_channel
    always_ff @(posedge clk) begin
      if (channel_reset[n]) begin
        freq[n]    <= '0;
        phase[n]   <= '0;
        source[n]  <= '0;
        control[n] <= 1'b0;
      end
      else begin
        if (freq_write[n])
          freq[n] <= cfg_data;
        if (phase_write[n])
          phase[n] <= cfg_data;
        if (source_write[n])
          source[n] <= cfg_data[1:0];
        if (control_write[n])
          control[n] <= cfg_data[0];
      end
    end
  end

  // ==========================================================================
  // Read
  // ==========================================================================

  // The settings are sampled one edge after the start, so a write started
  // at the same edge (written at S+2) is not seen and one started two
  // edges earlier is.
  always_ff @(posedge clk) begin
    if (read_busy)
      read_data <= read_value;
  end

  always_ff @(posedge clk) begin
    if (crossing_reset) begin
      read_busy <= 1'b0;
      read_ack  <= 1'b0;
    end
    else begin
      read_busy <= read_start;
      if (read_busy)
        read_ack <= ~read_ack;
    end
  end

  assign core_busy = write_busy | read_busy;

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // The fields must not move while a command waits or runs.
  write_fields_stable : assert property (@(posedge clk) disable iff (crossing_reset)
    (write_request != write_ack) |=> $stable({write_channel, write_register, write_data, write_strobe}));

  read_fields_stable : assert property (@(posedge clk) disable iff (crossing_reset)
    (read_request != read_ack) |=> $stable({read_channel, read_register}));

  // The acknowledge toggles only at the last write stage.
  write_ack_when_done : assert property (@(posedge clk)
    !crossing_reset & !write_stage[4] |=> $stable(write_ack));

endmodule
