module ild_lane_bank (clk,
    scan_en,
    in_valid,
    wr_valid);
 input clk;
 input scan_en;
 input in_valid;
 output wr_valid;

 wire _001_;
 wire _002_;
 wire _003_;
 wire net1;
 wire net2;

 BUFx2_ASAP7_75t_R input1 (.A(in_valid),
    .Y(net1));
 INVx1_ASAP7_75t_R _004_ (.A(net1),
    .Y(_001_));
 SDFHx1_ASAP7_75t_R \s4_valid$_DFF_P_  (.CLK(clk),
    .QN(_002_),
    .D(_001_),
    .SE(scan_en),
    .SI(wr_valid));
 INVx1_ASAP7_75t_R _005_ (.A(_002_),
    .Y(_003_));
 BUFx2_ASAP7_75t_R hold1 (.A(_003_),
    .Y(net2));
 SDFHx1_ASAP7_75t_R \wr_valid$_DFF_P_  (.CLK(clk),
    .QN(wr_valid),
    .D(net2),
    .SE(scan_en),
    .SI(_002_));
endmodule
