// ============================================================================
// slvt_heavy.v : netlist over the SLVT cap, for slvt_share.py
// ============================================================================
module slvt_heavy (input clk, input a, input b, output y);
  wire n1, n2, n3;
  NAND2xp5_ASAP7_75t_SL g1 (.A(a), .B(b), .Y(n1));
  INVx2_ASAP7_75t_SL g2 (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_L g3 (.A(n2), .Y(n3));
  DFFHQNx1_ASAP7_75t_L r1 (.CLK(clk), .D(n3), .QN(y));
endmodule
