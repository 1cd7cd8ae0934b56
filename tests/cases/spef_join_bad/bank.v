module ild_lane_bank (in_seq, la_seq);
  input [1:0] in_seq;
  input [1:0] la_seq;
  BUFx2_ASAP7_75t_R u0 (.A(in_seq[0]), .Y());
  BUFx2_ASAP7_75t_R u1 (.A(in_seq[1]), .Y());
  BUFx2_ASAP7_75t_R u2 (.A(la_seq[0]), .Y());
  BUFx2_ASAP7_75t_R u3 (.A(la_seq[1]), .Y());
endmodule
