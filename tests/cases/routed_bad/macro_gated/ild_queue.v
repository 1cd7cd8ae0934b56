// Queue with a gated register file set

module ild_queue (clk,
    scan_en,
    test_mode,
    dec_ready);
  input clk;
  input scan_en;
  input test_mode;
  input dec_ready;

  wire clk_root;
  wire clk_left;
  wire clk_right;
  wire clk_gated;

  BUFx4_ASAP7_75t_SL clkbuf_0_clk (.A(clk),
    .Y(clk_root));
  CKINVDCx5p33_ASAP7_75t_SL clkinv_1_0 (.A(clk_root),
    .Y(clk_left));
  BUFx4_ASAP7_75t_SL clkbuf_1_1 (.A(clk_root),
    .Y(clk_right));
  ICGx1_ASAP7_75t_SL \u_set_t1_odd.u_gate  (.CLK(clk_right),
    .ENA(dec_ready),
    .SE(test_mode),
    .GCLK(clk_gated));
  fakeregfile_32x46 \u_set_t0_even.u_macro0  (.rclk(clk_left),
    .wclk(clk_left));
  fakeregfile_32x46 \u_set_t0_even.u_macro1  (.rclk(clk_left),
    .wclk(clk_left));
  fakeregfile_32x46 \u_set_t0_even.u_macro2  (.rclk(clk_left),
    .wclk(clk_left));
  fakeregfile_32x46 \u_set_t0_even.u_macro3  (.rclk(clk_left),
    .wclk(clk_left));
  fakeregfile_32x46 \u_set_t0_odd.u_macro0  (.rclk(clk_left),
    .wclk(clk_left));
  fakeregfile_32x46 \u_set_t0_odd.u_macro1  (.rclk(clk_left),
    .wclk(clk_left));
  fakeregfile_32x46 \u_set_t0_odd.u_macro2  (.rclk(clk_left),
    .wclk(clk_left));
  fakeregfile_32x46 \u_set_t0_odd.u_macro3  (.rclk(clk_left),
    .wclk(clk_left));
  fakeregfile_32x46 \u_set_t1_even.u_macro0  (.rclk(clk_right),
    .wclk(clk_right));
  fakeregfile_32x46 \u_set_t1_even.u_macro1  (.rclk(clk_right),
    .wclk(clk_right));
  fakeregfile_32x46 \u_set_t1_even.u_macro2  (.rclk(clk_right),
    .wclk(clk_right));
  fakeregfile_32x46 \u_set_t1_even.u_macro3  (.rclk(clk_right),
    .wclk(clk_right));
  fakeregfile_32x46 \u_set_t1_odd.u_macro0  (.rclk(clk_gated),
    .wclk(clk_gated));
  fakeregfile_32x46 \u_set_t1_odd.u_macro1  (.rclk(clk_gated),
    .wclk(clk_gated));
  fakeregfile_32x46 \u_set_t1_odd.u_macro2  (.rclk(clk_gated),
    .wclk(clk_gated));
  fakeregfile_32x46 \u_set_t1_odd.u_macro3  (.rclk(clk_gated),
    .wclk(clk_gated));
endmodule
