// Three small chains; the link from f1_2 to f1_3 is cut (f1_3 takes its scan input from a tie cell)
module scan_case (clk,
    pclk,
    rst_n,
    scan_en,
    test_mode,
    d,
    q,
    scan_in,
    scan_out);
 input clk;
 input pclk;
 input rst_n;
 input scan_en;
 input test_mode;
 input d;
 output q;
 input [2:0] scan_in;
 output [2:0] scan_out;

 wire n0;
 wire n1;
 wire q0_0;
 wire q0_1;
 wire q0_2;
 wire q0_3;
 wire q1_0;
 wire q1_1;
 wire q1_2;
 wire q1_3;
 wire q1_4;
 wire q2_0;
 wire q2_1;
 wire gclk;
 wire tie_lo;

 INVx1_ASAP7_75t_R i0 (.A(scan_in[0]),
    .Y(n0));
 INVx1_ASAP7_75t_L i1 (.A(n0),
    .Y(n1));
 SDFHx1_ASAP7_75t_R f0_0 (.CLK(clk),
    .D(d),
    .QN(q0_0),
    .SE(scan_en),
    .SI(n1));
 SDFHx1_ASAP7_75t_L f0_1 (.CLK(clk),
    .D(q0_0),
    .QN(q0_1),
    .SE(scan_en),
    .SI(q0_0));
 SDFHx2_ASAP7_75t_SL f0_2 (.CLK(clk),
    .D(q0_1),
    .QN(q0_2),
    .SE(scan_en),
    .SI(q0_1));
 SDFHx1_ASAP7_75t_R f0_3 (.CLK(clk),
    .D(q0_2),
    .QN(q0_3),
    .SE(scan_en),
    .SI(q0_2));
 BUFx2_ASAP7_75t_R b0 (.A(q0_3),
    .Y(scan_out[0]));
 TIELOx1_ASAP7_75t_L t0 (.L(tie_lo));
 ICGx1_ASAP7_75t_SL u_icg (.CLK(clk),
    .ENA(tie_lo),
    .GCLK(gclk),
    .SE(test_mode));
 SDFHx1_ASAP7_75t_R f1_0 (.CLK(gclk),
    .D(d),
    .QN(q1_0),
    .SE(scan_en),
    .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_R f1_1 (.CLK(gclk),
    .D(q1_0),
    .QN(q1_1),
    .SE(scan_en),
    .SI(q1_0));
 SDFHx1_ASAP7_75t_R f1_2 (.CLK(gclk),
    .D(q1_1),
    .QN(q1_2),
    .SE(scan_en),
    .SI(q1_1));
 SDFHx1_ASAP7_75t_R f1_3 (.CLK(gclk),
    .D(q1_2),
    .QN(q1_3),
    .SE(scan_en),
    .SI(tie_lo));
 SDFHx1_ASAP7_75t_R f1_4 (.CLK(gclk),
    .D(q1_3),
    .QN(scan_out[1]),
    .SE(scan_en),
    .SI(q1_3));
 SDFHx1_ASAP7_75t_SL f2_0 (.CLK(pclk),
    .D(d),
    .QN(q2_0),
    .SE(scan_en),
    .SI(scan_in[2]));
 SDFHx1_ASAP7_75t_L f2_1 (.CLK(pclk),
    .D(q2_0),
    .QN(q2_1),
    .SE(scan_en),
    .SI(q2_0));
 SDFHx1_ASAP7_75t_SL f2_2 (.CLK(pclk),
    .D(q2_1),
    .QN(scan_out[2]),
    .SE(scan_en),
    .SI(q2_1));
 AND2x2_ASAP7_75t_R a0 (.A(q1_4),
    .B(q2_1),
    .Y(q));
endmodule
