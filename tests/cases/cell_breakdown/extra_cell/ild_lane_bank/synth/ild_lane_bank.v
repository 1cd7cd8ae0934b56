module ild_lane_bank(clk, scan_en, in_valid, wr_valid);
  input clk;
  input scan_en;
  input in_valid;
  output wr_valid;
  wire _001_;
  wire _002_;
  wire _003_;
  INVx1_ASAP7_75t_R _004_ (
    .A(in_valid),
    .Y(_001_)
  );
  DFFHQNx1_ASAP7_75t_R \s4_valid$_DFF_P_  (
    .QN(_002_),
    .CLK(clk),
    .D(_001_)
  );
  INVx1_ASAP7_75t_R _005_ (
    .A(_002_),
    .Y(_003_)
  );
  DFFHQNx1_ASAP7_75t_R \wr_valid$_DFF_P_  (
    .QN(wr_valid),
    .CLK(clk),
    .D(_003_)
  );
endmodule
