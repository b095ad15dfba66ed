// ============================================================================
// ddc_hb3.sv : 35-tap half-band decimator, one rail
// ============================================================================

module ddc_hb3 (
  input  logic        clk,
  input  logic [15:0] in_sample,
  output logic [15:0] out_sample
);

  // --------------------------------------------------------------------------
  // Input register
  // --------------------------------------------------------------------------

  logic signed [15:0] sample;

  always_ff @(posedge clk) begin
    sample <= in_sample;
  end

  // --------------------------------------------------------------------------
  // Shared products, named by distance from the centre tap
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
  logic signed [29:0] centre;

  // Shift-add forms built from the common multiples 3x and 5x
  assign triple          = 18'(sample) + (18'(sample) <<< 1);
  assign quintuple       = 19'(sample) + (19'(sample) <<< 2);
  assign half_product_17 = (21'(sample) <<< 4) + 21'(triple);
  assign half_product_15 = 22'(triple) - (22'(triple) <<< 4);
  assign product_17      = {half_product_17, 1'b0};
  assign product_15      = {half_product_15, 1'b0};
  assign product_13      = (24'(triple) <<< 6) - 24'(triple);
  assign product_11      = -(25'(triple) <<< 5) - (25'(sample) <<< 8);
  assign product_9       = (26'(sample) <<< 9) + (26'(triple) <<< 5) + 26'(sample);
  assign product_7       = 26'(quintuple) - (26'(sample) <<< 10);
  assign product_5       = (27'(triple) <<< 9) + (27'(triple) <<< 6) - (27'(sample) <<< 2);
  assign product_3       = (28'(sample) <<< 4) - (28'(triple) <<< 10) - (28'(triple) <<< 6);
  assign product_1       = (30'(quintuple) <<< 11) + (30'(triple) <<< 5) + 30'(quintuple);
  assign centre          = {sample, 14'd0};

  // --------------------------------------------------------------------------
  // Transposed chain, oldest tap first
  // --------------------------------------------------------------------------

  // A partial sum moves one register per sample, so each zero tap is a plain delay
  logic signed [20:0] half_partial_34;
  logic signed [20:0] half_partial_33;
  logic signed [21:0] half_partial_32;
  logic signed [21:0] half_partial_31;
  logic signed [22:0] partial_31;
  logic signed [24:0] partial_30;
  logic signed [24:0] partial_29;
  logic signed [25:0] partial_28;
  logic signed [25:0] partial_27;
  logic signed [26:0] partial_26;
  logic signed [26:0] partial_25;
  logic signed [27:0] partial_24;
  logic signed [27:0] partial_23;
  logic signed [27:0] partial_22;
  logic signed [27:0] partial_21;
  logic signed [28:0] partial_20;
  logic signed [28:0] partial_19;
  logic signed [30:0] partial_18;
  logic signed [31:0] partial_17;
  logic signed [31:0] partial_16;
  logic signed [31:0] partial_15;
  logic signed [31:0] partial_14;
  logic signed [31:0] partial_13;
  logic signed [31:0] partial_12;
  logic signed [31:0] partial_11;
  logic signed [31:0] partial_10;
  logic signed [31:0] partial_9;
  logic signed [31:0] partial_8;
  logic signed [31:0] partial_7;
  logic signed [31:0] partial_6;
  logic signed [31:0] partial_5;
  logic signed [31:0] partial_4;
  logic signed [31:0] partial_3;
  logic signed [31:0] partial_2;
  logic signed [31:0] partial_1;
  logic signed [31:0] acc;

  assign partial_31 = {half_partial_31, 1'b0};

  always_ff @(posedge clk) begin
    half_partial_34 <= half_product_17;
    half_partial_33 <= half_partial_34;
    half_partial_32 <= 22'(half_partial_33) + half_product_15;
    half_partial_31 <= half_partial_32;
    partial_30      <= 25'(partial_31) + 25'(product_13);
    partial_29      <= partial_30;
    partial_28      <= 26'(partial_29) + 26'(product_11);
    partial_27      <= partial_28;
    partial_26      <= 27'(partial_27) + 27'(product_9);
    partial_25      <= partial_26;
    partial_24      <= 28'(partial_25) + 28'(product_7);
    partial_23      <= partial_24;
    partial_22      <= partial_23 + 28'(product_5);
    partial_21      <= partial_22;
    partial_20      <= 29'(partial_21) + 29'(product_3);
    partial_19      <= partial_20;
    partial_18      <= 31'(partial_19) + 31'(product_1);
    partial_17      <= 32'(partial_18) + 32'(centre);
    partial_16      <= partial_17 + 32'(product_1);
    partial_15      <= partial_16;
    partial_14      <= partial_15 + 32'(product_3);
    partial_13      <= partial_14;
    partial_12      <= partial_13 + 32'(product_5);
    partial_11      <= partial_12;
    partial_10      <= partial_11 + 32'(product_7);
    partial_9       <= partial_10;
    partial_8       <= partial_9 + 32'(product_9);
    partial_7       <= partial_8;
    partial_6       <= partial_7 + 32'(product_11);
    partial_5       <= partial_6;
    partial_4       <= partial_5 + 32'(product_13);
    partial_3       <= partial_4;
    partial_2       <= partial_3 + 32'(product_15);
    partial_1       <= partial_2;
    acc             <= partial_1 + 32'(product_17);
  end

  // --------------------------------------------------------------------------
  // Output rounding
  // --------------------------------------------------------------------------

  logic signed [15:0] rounded;
  logic signed [15:0] rounded_delayed;

  ddc_round_sat u_round (
    .sum     (acc),
    .rounded (rounded)
  );

  // The fixed depth of four leaves one register spare, which is placed after the rounding
  always_ff @(posedge clk) begin
    rounded_delayed <= rounded;
    out_sample      <= rounded_delayed;
  end

endmodule
