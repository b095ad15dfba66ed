// ============================================================================
// ddc_axi_slave.sv : AXI4-Lite slave, axi_aclk side of the crossing
// ============================================================================

module ddc_axi_slave #(
  parameter int NUM_TILES = 16
) (
  input  logic        axi_aclk,
  input  logic        axi_aresetn,

  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [11:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  output logic        write_request,
  output logic [3:0]  write_channel,
  output logic [1:0]  write_register,
  output logic [31:0] write_data,
  output logic [3:0]  write_strobe,
  input  logic        write_ack,
  output logic        read_request,
  output logic [3:0]  read_channel,
  output logic [1:0]  read_register,
  input  logic        read_ack,
  input  logic [31:0] read_data,
  input  logic        core_busy,
  input  logic        core_reset,
  input  logic        pin_rst_n,
  output logic        hold
);

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;
  localparam logic [7:0] LAST_BLOCK  = 8'(NUM_TILES - 1);

  // Every input from the core side (acknowledges, read data, busy and
  // reset status) is a clk register that holds its value until this side
  // has acted on it, so either clk edge of an axi_aclk period may change
  // it. The command fields and requests are held here in the same way.

  // The ready registers also take the pin register's rst_n, one clk edge
  // ahead of the status, so they fall at the first axi_aclk edge after the
  // pin register samples rst_n low. The last handshake then comes before
  // the register file's first reset edge.

  // ==========================================================================
  // Recovery
  // ==========================================================================

  // After a reset of either domain the requests are copied from the
  // acknowledges until the core is idle and out of reset. The core starts
  // no command meanwhile, so a command handed over before an AXI reset
  // completes without a response and no stale toggle is taken as new.
  logic core_idle;
  logic hold_next;

  assign core_idle = ~core_busy & ~core_reset & (write_request == write_ack) & (read_request == read_ack);
  assign hold_next = core_reset | (hold & ~core_idle);

  always_ff @(posedge axi_aclk) begin
    if (!axi_aresetn)
      hold <= 1'b1;
    else
      hold <= hold_next;
  end

  // ==========================================================================
  // Write channel
  // ==========================================================================

  logic       aw_held;
  logic       w_held;
  logic       write_unmapped;
  logic       write_pending;
  logic       write_handover;
  logic       write_done;
  logic       aw_take;
  logic       w_take;
  logic       b_take;
  logic       aw_held_next;
  logic       w_held_next;
  logic       write_pending_next;
  logic       bvalid_next;
  logic [1:0] bresp_next;
  logic       write_request_next;

  assign aw_take        = s_axi_awvalid & s_axi_awready;
  assign w_take         = s_axi_wvalid & s_axi_wready;
  assign b_take         = s_axi_bvalid & s_axi_bready;
  assign write_handover = aw_held & w_held;
  assign write_done     = write_pending & (core_reset | (write_ack == write_request));

  always_comb begin
    aw_held_next       = aw_held | aw_take;
    w_held_next        = w_held | w_take;
    write_pending_next = write_pending;
    write_request_next = write_request;
    bvalid_next        = s_axi_bvalid & ~b_take;
    bresp_next         = s_axi_bresp;

    if (hold)
      write_request_next = write_ack;

    if (write_handover) begin
      aw_held_next = 1'b0;
      w_held_next  = 1'b0;
      bvalid_next  = 1'b1;
      if (write_unmapped)
        bresp_next = RESP_DECERR;
      else if (hold | core_reset)
        bresp_next = RESP_SLVERR;
      else begin
        bvalid_next        = 1'b0;
        write_pending_next = 1'b1;
        write_request_next = ~write_request;
      end
    end

    if (write_done) begin
      write_pending_next = 1'b0;
      bvalid_next        = 1'b1;
      bresp_next         = core_reset ? RESP_SLVERR : RESP_OKAY;
    end
  end

  always_ff @(posedge axi_aclk) begin
    if (!axi_aresetn) begin
      write_request <= write_ack;
      aw_held       <= 1'b0;
      w_held        <= 1'b0;
      write_pending <= 1'b0;
      s_axi_awready <= 1'b0;
      s_axi_wready  <= 1'b0;
      s_axi_bvalid  <= 1'b0;
      s_axi_bresp   <= RESP_OKAY;
    end
    else begin
      write_request <= write_request_next;
      aw_held       <= aw_held_next;
      w_held        <= w_held_next;
      write_pending <= write_pending_next;
      s_axi_awready <= ~hold_next & pin_rst_n & ~aw_held_next & ~write_pending_next & ~bvalid_next;
      s_axi_wready  <= ~hold_next & pin_rst_n & ~w_held_next & ~write_pending_next & ~bvalid_next;
      s_axi_bvalid  <= bvalid_next;
      s_axi_bresp   <= bresp_next;
    end
  end

  // Address and data fields
  always_ff @(posedge axi_aclk) begin
    if (aw_take) begin
      write_channel  <= s_axi_awaddr[7:4];
      write_register <= s_axi_awaddr[3:2];
      write_unmapped <= s_axi_awaddr[11:4] > LAST_BLOCK;
    end
    if (w_take) begin
      write_data   <= s_axi_wdata;
      write_strobe <= s_axi_wstrb;
    end
  end

  // ==========================================================================
  // Read channel
  // ==========================================================================

  logic        ar_held;
  logic        read_unmapped;
  logic        read_pending;
  logic        read_handover;
  logic        read_done;
  logic        ar_take;
  logic        r_take;
  logic        ar_held_next;
  logic        read_pending_next;
  logic        rvalid_next;
  logic [1:0]  rresp_next;
  logic [31:0] rdata_next;
  logic        read_request_next;

  assign ar_take       = s_axi_arvalid & s_axi_arready;
  assign r_take        = s_axi_rvalid & s_axi_rready;
  assign read_handover = ar_held;
  assign read_done     = read_pending & (core_reset | (read_ack == read_request));

  always_comb begin
    ar_held_next      = ar_held | ar_take;
    read_pending_next = read_pending;
    read_request_next = read_request;
    rvalid_next       = s_axi_rvalid & ~r_take;
    rresp_next        = s_axi_rresp;
    rdata_next        = s_axi_rdata;

    if (hold)
      read_request_next = read_ack;

    if (read_handover) begin
      ar_held_next = 1'b0;
      rvalid_next  = 1'b1;
      rdata_next   = '0;
      if (read_unmapped)
        rresp_next = RESP_DECERR;
      else if (hold | core_reset)
        rresp_next = RESP_SLVERR;
      else begin
        rvalid_next       = 1'b0;
        read_pending_next = 1'b1;
        read_request_next = ~read_request;
      end
    end

    if (read_done) begin
      read_pending_next = 1'b0;
      rvalid_next       = 1'b1;
      rresp_next        = core_reset ? RESP_SLVERR : RESP_OKAY;
      rdata_next        = core_reset ? '0 : read_data;
    end
  end

  always_ff @(posedge axi_aclk) begin
    if (!axi_aresetn) begin
      read_request  <= read_ack;
      ar_held       <= 1'b0;
      read_pending  <= 1'b0;
      s_axi_arready <= 1'b0;
      s_axi_rvalid  <= 1'b0;
      s_axi_rresp   <= RESP_OKAY;
      s_axi_rdata   <= '0;
    end
    else begin
      read_request  <= read_request_next;
      ar_held       <= ar_held_next;
      read_pending  <= read_pending_next;
      s_axi_arready <= ~hold_next & pin_rst_n & ~ar_held_next & ~read_pending_next & ~rvalid_next;
      s_axi_rvalid  <= rvalid_next;
      s_axi_rresp   <= rresp_next;
      s_axi_rdata   <= rdata_next;
    end
  end

  always_ff @(posedge axi_aclk) begin
    if (ar_take) begin
      read_channel  <= s_axi_araddr[7:4];
      read_register <= s_axi_araddr[3:2];
      read_unmapped <= s_axi_araddr[11:4] > LAST_BLOCK;
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  reset_width : assert property (@(posedge axi_aclk) $fell(axi_aresetn) |=> !axi_aresetn);

  // A request toggles only once the previous one has been acknowledged.
  write_request_acknowledged : assert property (@(posedge axi_aclk) disable iff (!axi_aresetn)
    (write_request_next != write_request) & ~hold |-> (write_request == write_ack));

  read_request_acknowledged : assert property (@(posedge axi_aclk) disable iff (!axi_aresetn)
    (read_request_next != read_request) & ~hold |-> (read_request == read_ack));

  no_accept_in_core_reset : assert property (@(posedge axi_aclk) disable iff (!axi_aresetn)
    core_reset |=> ~s_axi_awready & ~s_axi_arready);

endmodule
