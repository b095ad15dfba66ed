module ddc_tile (clk,
    run_en,
    out_valid);
 input clk;
 input run_en;
 output out_valid;

 wire clknet_0_clk;
 wire _1_;
 wire _2_;

 BUFx4_ASAP7_75t_L clkbuf_0_clk (.A(clk),
    .Y(clknet_0_clk));
 INVx1_ASAP7_75t_L _3_ (.A(run_en),
    .Y(_1_));
 DFFHQNx1_ASAP7_75t_L \u_ctrl.run$_DFF_P_  (.CLK(clknet_0_clk),
    .D(_1_),
    .QN(_2_));
 BUFx2_ASAP7_75t_L output1 (.A(_2_),
    .Y(out_valid));
endmodule
