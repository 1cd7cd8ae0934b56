module ild_top (clk, low, high);
  input clk;
  input low;
  input high;
  wire shared;
  BUFx2_ASAP7_75t_R drive (.A(clk), .Y(shared));
  ild_lane_bank u_bank0 (.in_seq({shared, low}), .la_seq({shared, high}));
endmodule
