// ============================================================================
// scan_shift_tb.sv : shift harness for a scan-stitched netlist
// ============================================================================
`timescale 1ps/1ps

module scan_shift_tb;

  localparam int CHAINS = `SCAN_CHAINS;
  localparam int CYCLES = `SCAN_CYCLES;
  localparam int HALF   = `SCAN_HALF_PERIOD;
  localparam int SHOWN  = 20;

  logic              clk = 1'b0;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  logic [CHAINS-1:0] stimulus [CYCLES];
  logic [CHAINS-1:0] expected [CYCLES];

  // ---------------------------------------------------------------- design
  // Functional inputs stay open: with scan_en high no flop or clock gate
  // depends on them.
  `SCAN_DUT dut (
    .clk      (clk),
`ifdef SCAN_AXI_CLOCK
    .axi_aclk (clk),
`endif
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // ---------------------------------------------------------------- shift
  int mismatches = 0;
  int checked = 0;
  int unknown = 0;

  initial begin
    $readmemb("stimulus.mem", stimulus);
    $readmemb("expected.mem", expected);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      scan_in = stimulus[cycle];
      #(HALF) clk = 1'b1;
      #(HALF) clk = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (expected[cycle][chain] === 1'bx) begin
          continue;
        end
        checked++;
        if (scan_out[chain] !== expected[cycle][chain]) begin
          mismatches++;
          if (scan_out[chain] !== 1'b0 && scan_out[chain] !== 1'b1) begin
            unknown++;
          end
          if (mismatches <= SHOWN) begin
            $display("scan_shift_tb: chain %0d cycle %0d: scan_out %b, expected %b",
                     chain, cycle, scan_out[chain], expected[cycle][chain]);
          end
        end
      end
    end
    $display("scan_shift_tb: %0d mismatches in %0d checked bits (%0d unknown), %0d chains, %0d cycles",
             mismatches, checked, unknown, CHAINS, CYCLES);
    if (mismatches != 0) begin
      $error("scan_shift_tb: chains do not shift");
    end
    $finish;
  end

endmodule
