// A clock gate copy whose enable is its original's through a buffer

module gate_copies (clk, load, other, test_mode, d, q);
  input clk;
  input load;
  input other;
  input test_mode;
  input [1:0] d;
  output [1:0] q;
  wire gated;
  wire gated_copy1;
  wire load_buffered;

  BUFx2_ASAP7_75t_R load_buffer (.A(load), .Y(load_buffered));
  ICGx1_ASAP7_75t_SL \u_gate.u_icg  (.CLK(clk), .ENA(load), .SE(test_mode), .GCLK(gated));
  ICGx1_ASAP7_75t_SL \u_gate.u_icg_copy1  (.CLK(clk), .ENA(load_buffered), .SE(test_mode), .GCLK(gated_copy1));
  DFFHQNx1_ASAP7_75t_R \q_reg[0]  (.CLK(gated), .D(d[0]), .QN(q[0]));
  DFFHQNx1_ASAP7_75t_R \q_reg[1]  (.CLK(gated_copy1), .D(d[1]), .QN(q[1]));
endmodule
