module ild_lane_bank (clk,
    scan_en,
    in_valid,
    stop);
 input clk;
 input scan_en;
 input in_valid;
 output stop;

 wire clknet_0_clk;
 wire _05270_;
 wire _05641_;
 wire _23349_;
 wire _04000_;
 wire _04001_;
 wire _04002_;

 BUFx8_ASAP7_75t_SL clkbuf_0_clk (.A(clk),
    .Y(clknet_0_clk));
 INVx1_ASAP7_75t_R _24238_ (.A(in_valid),
    .Y(_05641_));
 ICGx1_ASAP7_75t_R \u_clock_gate.u_icg  (.ENA(_05641_),
    .GCLK(_05270_),
    .SE(scan_en),
    .CLK(clknet_0_clk));
 SDFHx1_ASAP7_75t_L \stop$_SDFF_PP0_  (.CLK(clknet_0_clk),
    .QN(stop),
    .D(in_valid),
    .SE(scan_en),
    .SI(_04002_));
 SDFHx2_ASAP7_75t_R \s5_seq[0]$_DFFE_PP_  (.CLK(_05270_),
    .QN(_04000_),
    .D(in_valid),
    .SE(scan_en),
    .SI(stop));
 AO32x1_ASAP7_75t_L _24271_ (.A1(_04000_),
    .A2(in_valid),
    .A3(_04001_),
    .B1(_04002_),
    .B2(in_valid),
    .Y(_23349_));
 SDFHx1_ASAP7_75t_R \u_tail.tails[0][0]$_DFFE_PP_  (.CLK(_05270_),
    .QN(_04001_),
    .D(_23349_),
    .SE(scan_en),
    .SI(_04000_));
 SDFHx1_ASAP7_75t_R \u_tail.tails[0][1]$_DFFE_PP_  (.CLK(_05270_),
    .QN(_04002_),
    .D(_04001_),
    .SE(scan_en),
    .SI(_04001_));
endmodule
