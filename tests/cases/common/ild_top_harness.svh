// Top testbench harness

  localparam int CHAINS = ild_pkg::SCAN_CHAINS;
  localparam real PERIOD = 1.111;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic pclk = 1'b0;
  logic presetn = 1'b0;
  logic [3:0] fetch_valid = '0;
  logic [511:0] fetch_data = '0;
  logic [1:0] fetch_ready;
  logic [1:0] redirect_valid = '0;
  logic [9:0] redirect_offset = '0;
  logic dec_valid;
  logic dec_tid;
  logic [5:0] dec_count;
  logic [255:0] dec_data;
  logic [31:0] dec_parity;
  logic [31:0] dec_start;
  logic [31:0] dec_end;
  logic dec_ready = 1'b1;
  logic [11:0] apb_paddr = '0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic [CHAINS-1:0] scan_out;

  ild_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .fetch_valid(fetch_valid),
    .fetch_data(fetch_data),
    .fetch_ready(fetch_ready),
    .redirect_valid(redirect_valid),
    .redirect_offset(redirect_offset),
    .dec_valid(dec_valid),
    .dec_tid(dec_tid),
    .dec_count(dec_count),
    .dec_data(dec_data),
    .dec_parity(dec_parity),
    .dec_start(dec_start),
    .dec_end(dec_end),
    .dec_ready(dec_ready),
    .apb_paddr(apb_paddr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  always #(PERIOD / 2) clk = !clk;
  always #5.0 pclk = !pclk;
