// ============================================================================
// ddc_hb3.sv : 35-tap half-band decimator, one rail
// ============================================================================

module ddc_hb3 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        run,
  input  logic        parity,
  input  logic [15:0] in_sample,
  output logic [15:0] out_sample
);

  // --------------------------------------------------------------------------
  // Output-rate gates
  // --------------------------------------------------------------------------

  // parity is high before the even datapath edges, at which HB2 presents a
  // word of the delivered parity. The hold register takes that word there,
  // and the chain steps at the odd edge that follows.
  logic hold_enable;
  logic chain_enable;
  logic hold_clk;
  logic chain_clk;

  assign hold_enable  = run & parity;
  assign chain_enable = run & ~parity;

  ddc_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (hold_enable),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  ddc_clock_gate u_chain_gate (
    .clk         (clk),
    .enable      (chain_enable),
    .test_enable (scan_en),
    .gated_clk   (chain_clk)
  );

  // --------------------------------------------------------------------------
  // Hold register
  // --------------------------------------------------------------------------

  logic signed [15:0] held;

  always_ff @(posedge hold_clk) begin
    held <= in_sample;
  end

  // --------------------------------------------------------------------------
  // Products of the held branch, named by distance from the centre tap
  // --------------------------------------------------------------------------

  // The two outer coefficients (38, -90) are even, so the chain head runs at half weight
  logic signed [17:0] triple;
  logic signed [18:0] quintuple;
  logic signed [20:0] half_product_17;
  logic signed [21:0] half_product_15;
  logic signed [21:0] product_17;
  logic signed [22:0] product_15;
  logic signed [23:0] product_13;
  logic signed [24:0] product_11;
  logic signed [25:0] product_9;
  logic signed [25:0] product_7;
  logic signed [26:0] product_5;
  logic signed [27:0] product_3;
  logic signed [29:0] product_1;

  // Shift-add forms built from the common multiples 3x and 5x
  assign triple          = 18'(held) + (18'(held) <<< 1);
  assign quintuple       = 19'(held) + (19'(held) <<< 2);
  assign half_product_17 = (21'(held) <<< 4) + 21'(triple);
  assign half_product_15 = 22'(triple) - (22'(triple) <<< 4);
  assign product_17      = {half_product_17, 1'b0};
  assign product_15      = {half_product_15, 1'b0};
  assign product_13      = (24'(triple) <<< 6) - 24'(triple);
  assign product_11      = -(25'(triple) <<< 5) - (25'(held) <<< 8);
  assign product_9       = (26'(held) <<< 9) + (26'(triple) <<< 5) + 26'(held);
  assign product_7       = 26'(quintuple) - (26'(held) <<< 10);
  assign product_5       = (27'(triple) <<< 9) + (27'(triple) <<< 6) - (27'(held) <<< 2);
  assign product_3       = (28'(held) <<< 4) - (28'(triple) <<< 10) - (28'(triple) <<< 6);
  assign product_1       = (30'(quintuple) <<< 11) + (30'(triple) <<< 5) + 30'(quintuple);

  // --------------------------------------------------------------------------
  // Centre tap of the other branch
  // --------------------------------------------------------------------------

  logic signed [29:0] centre;

  assign centre = {in_sample, 14'd0};

  // --------------------------------------------------------------------------
  // Transposed chain, oldest tap first
  // --------------------------------------------------------------------------

  // A partial sum moves one register per delivered word, two words of y2.
  // At partial_18, nine steps before acc, the sum passes through the other
  // branch's centre tap, whose word is then y2[w - 17] of the word w that
  // acc completes.
  logic signed [20:0] half_partial_34;
  logic signed [21:0] half_partial_32;
  logic signed [22:0] partial_32;
  logic signed [24:0] partial_30;
  logic signed [25:0] partial_28;
  logic signed [26:0] partial_26;
  logic signed [27:0] partial_24;
  logic signed [27:0] partial_22;
  logic signed [28:0] partial_20;
  logic signed [31:0] partial_18;
  logic signed [31:0] partial_16;
  logic signed [31:0] partial_14;
  logic signed [31:0] partial_12;
  logic signed [31:0] partial_10;
  logic signed [31:0] partial_8;
  logic signed [31:0] partial_6;
  logic signed [31:0] partial_4;
  logic signed [31:0] partial_2;
  logic signed [31:0] acc;

  assign partial_32 = {half_partial_32, 1'b0};

  always_ff @(posedge chain_clk) begin
    half_partial_34 <= half_product_17;
    half_partial_32 <= 22'(half_partial_34) + half_product_15;
    partial_30      <= 25'(partial_32) + 25'(product_13);
    partial_28      <= 26'(partial_30) + 26'(product_11);
    partial_26      <= 27'(partial_28) + 27'(product_9);
    partial_24      <= 28'(partial_26) + 28'(product_7);
    partial_22      <= partial_24 + 28'(product_5);
    partial_20      <= 29'(partial_22) + 29'(product_3);
    partial_18      <= 32'(partial_20) + 32'(product_1) + 32'(centre);
    partial_16      <= partial_18 + 32'(product_1);
    partial_14      <= partial_16 + 32'(product_3);
    partial_12      <= partial_14 + 32'(product_5);
    partial_10      <= partial_12 + 32'(product_7);
    partial_8       <= partial_10 + 32'(product_9);
    partial_6       <= partial_8 + 32'(product_11);
    partial_4       <= partial_6 + 32'(product_13);
    partial_2       <= partial_4 + 32'(product_15);
    acc             <= partial_2 + 32'(product_17);
  end

  // --------------------------------------------------------------------------
  // Output rounding
  // --------------------------------------------------------------------------

  logic signed [15:0] rounded;

  ddc_round_sat u_round (
    .sum     (acc),
    .rounded (rounded)
  );

  // Loaded one chain step after acc, so that the stage keeps its fixed depth
  // of four datapath edges
  always_ff @(posedge chain_clk) begin
    out_sample <= rounded;
  end

endmodule
