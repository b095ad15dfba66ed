// ============================================================================
// reset_xcheck_tb.sv : four-state reset check of the top RTL
// ============================================================================
`timescale 1ps/1ps

module reset_xcheck_tb;

  localparam int TILES        = 16;
  localparam int CLK_HALF     = 452;
  localparam int RESET_CYCLES = 16;
  localparam int RUN_LOW      = 48;
  localparam int RUN_HIGH     = 320;
  localparam int SHOWN        = 20;

  // Checks start once the reset has been held for its two AXI cycles
  // (four core cycles), passed the four-edge control tree and reached the
  // output registers, which is ten core cycles.
  localparam int ACTED = 10;

  // ---------------------------------------------------------------- clocks and pins
  logic clk = 1'b0;
  logic axi_aclk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_aresetn = 1'b0;
  logic run_en = 1'b0;
  logic nco_sync = 1'b0;

  logic [47:0] adc_data [4];
  logic        adc_valid = 1'b1;

  logic [11:0] awaddr = '0;
  logic        awvalid = 1'b0;
  logic [31:0] wdata = '0;
  logic        wvalid = 1'b0;
  logic        bready = 1'b1;
  logic [11:0] araddr = '0;
  logic        arvalid = 1'b0;
  logic        rready = 1'b1;

  wire [32*TILES-1:0] jesd_data;
  wire [TILES-1:0]    jesd_valid;
  wire                awready, wready, bvalid, arready, rvalid;
  wire [1:0]          bresp, rresp;
  wire [31:0]         rdata;
  wire [15:0]         scan_out;

  // Both clocks turn in one statement, so that their shared edges fall in
  // the same step and no register sees the other clock's edge first.
  always #(CLK_HALF) begin
    clk = ~clk;
    if (clk) axi_aclk = ~axi_aclk;
  end

  // ---------------------------------------------------------------- design
  ddc_top #(.NUM_TILES(TILES)) dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .axi_aclk      (axi_aclk),
    .axi_aresetn   (axi_aresetn),
    .adc0_data     (adc_data[0]),
    .adc0_valid    (adc_valid),
    .adc1_data     (adc_data[1]),
    .adc1_valid    (adc_valid),
    .adc2_data     (adc_data[2]),
    .adc2_valid    (adc_valid),
    .adc3_data     (adc_data[3]),
    .adc3_valid    (adc_valid),
    .jesd_data     (jesd_data),
    .jesd_valid    (jesd_valid),
    .s_axi_awaddr  (awaddr),
    .s_axi_awprot  (3'b000),
    .s_axi_awvalid (awvalid),
    .s_axi_awready (awready),
    .s_axi_wdata   (wdata),
    .s_axi_wstrb   (4'hf),
    .s_axi_wvalid  (wvalid),
    .s_axi_wready  (wready),
    .s_axi_bresp   (bresp),
    .s_axi_bvalid  (bvalid),
    .s_axi_bready  (bready),
    .s_axi_araddr  (araddr),
    .s_axi_arprot  (3'b000),
    .s_axi_arvalid (arvalid),
    .s_axi_arready (arready),
    .s_axi_rdata   (rdata),
    .s_axi_rresp   (rresp),
    .s_axi_rvalid  (rvalid),
    .s_axi_rready  (rready),
    .run_en        (run_en),
    .nco_sync      (nco_sync),
    .scan_en       (1'b0),
    .scan_in       (16'h0000),
    .scan_out      (scan_out)
  );

  // ---------------------------------------------------------------- ADC samples
  int cycle = 0;

  always @(negedge clk) begin
    cycle <= cycle + 1;
    for (int adc = 0; adc < 4; adc++) begin
      for (int lane = 0; lane < 4; lane++) begin
        adc_data[adc][12*lane +: 12] <= 12'((cycle * 4 + lane) * (37 + 16 * adc));
      end
    end
  end

  // ---------------------------------------------------------------- unknown outputs
  logic checking = 1'b0;
  int   unknown = 0;
  int   checked = 0;
  logic [TILES-1:0] seen_valid = '0;

  task automatic look(string name, logic [31:0] value, int width);
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      if (value[bit_index] !== 1'b0 && value[bit_index] !== 1'b1) begin
        unknown++;
        if (unknown <= SHOWN) begin
          $display("reset_xcheck_tb: cycle %0d: %s[%0d] is %b (rst_n %b, run_en %b)",
                   cycle, name, bit_index, value[bit_index], rst_n, run_en);
        end
      end
    end
  endtask

  // Outputs are sampled a quarter period after each core edge.
  always @(posedge clk) begin
    #(CLK_HALF / 2);
    if (checking) begin
      checked++;
      look("jesd_valid", jesd_valid, TILES);
      look("s_axi_awready", awready, 1);
      look("s_axi_wready", wready, 1);
      look("s_axi_arready", arready, 1);
      look("s_axi_bvalid", bvalid, 1);
      look("s_axi_rvalid", rvalid, 1);
      look("s_axi_bresp", bresp, 2);
      look("s_axi_rresp", rresp, 2);
      for (int tile = 0; tile < TILES; tile++) begin
        if (jesd_valid[tile] === 1'b1) begin
          seen_valid[tile] = 1'b1;
        end
      end
    end
  end

  // ---------------------------------------------------------------- AXI accesses
  int writes = 0;
  int reads = 0;

  task automatic axi_write(logic [11:0] address, logic [31:0] data);
    @(negedge axi_aclk);
    awaddr = address;
    wdata = data;
    awvalid = 1'b1;
    wvalid = 1'b1;
    for (int wait_cycles = 0; wait_cycles < 64 && (awvalid || wvalid); wait_cycles++) begin
      @(posedge axi_aclk);
      if (awready === 1'b1) awvalid <= 1'b0;
      if (wready === 1'b1) wvalid <= 1'b0;
      @(negedge axi_aclk);
    end
    for (int wait_cycles = 0; wait_cycles < 64; wait_cycles++) begin
      @(posedge axi_aclk);
      if (bvalid === 1'b1) begin
        if (bresp === 2'b00) writes++;
        break;
      end
    end
  endtask

  task automatic axi_read(logic [11:0] address, logic [31:0] data);
    @(negedge axi_aclk);
    araddr = address;
    arvalid = 1'b1;
    for (int wait_cycles = 0; wait_cycles < 64 && arvalid; wait_cycles++) begin
      @(posedge axi_aclk);
      if (arready === 1'b1) arvalid <= 1'b0;
      @(negedge axi_aclk);
    end
    for (int wait_cycles = 0; wait_cycles < 64; wait_cycles++) begin
      @(posedge axi_aclk);
      if (rvalid === 1'b1) begin
        if (rresp === 2'b00 && rdata === data) reads++;
        break;
      end
    end
  endtask

  // ---------------------------------------------------------------- sequence
  initial begin
    repeat (ACTED) @(negedge clk);
    checking = 1'b1;
    repeat (RESET_CYCLES - ACTED) @(negedge clk);

    // Both resets end on a shared edge, with run still low.
    @(negedge axi_aclk);
    rst_n = 1'b1;
    axi_aresetn = 1'b1;

    // A setting written and read back while frozen
    repeat (8) @(negedge clk);
    axi_write(12'h000, 32'h0123_4567);
    axi_read(12'h000, 32'h0123_4567);
    repeat (RUN_LOW) @(negedge clk);

    run_en = 1'b1;
    repeat (RUN_HIGH) @(negedge clk);

    $display("reset_xcheck_tb: %0d unknown output bits in %0d checked cycles, valid from %0d of %0d tiles, %0d of 1 writes and %0d of 1 reads answered",
             unknown, checked, $countones(seen_valid), TILES, writes, reads);
    if (unknown != 0 || seen_valid !== '1 || writes != 1 || reads != 1) begin
      $error("reset_xcheck_tb: control outputs unknown or silent after reset");
    end
    $finish;
  end

endmodule
