// Queue entry set of four register file macros

module ild_regfile_set (
  input  logic         clk,
  input  logic         ren,
  input  logic [4:0]   raddr,
  output logic [183:0] rdata,
  input  logic         wen,
  input  logic [4:0]   waddr,
  input  logic [183:0] wdata,
  input  logic [183:0] wmask
);

  fakeregfile_32x46 u_macro0 (
    .rdata_out(rdata[45:0]),
    .raddr_in(raddr),
    .ren_in(ren),
    .wdata_in(wdata[45:0]),
    .waddr_in(waddr),
    .wen_in(wen),
    .wmask_in(wmask[45:0]),
    .rclk(clk),
    .wclk(clk)
  );

  fakeregfile_32x46 u_macro1 (
    .rdata_out(rdata[91:46]),
    .raddr_in(raddr),
    .ren_in(ren),
    .wdata_in(wdata[91:46]),
    .waddr_in(waddr),
    .wen_in(wen),
    .wmask_in(wmask[91:46]),
    .rclk(clk),
    .wclk(clk)
  );

  fakeregfile_32x46 u_macro2 (
    .rdata_out(rdata[137:92]),
    .raddr_in(raddr),
    .ren_in(ren),
    .wdata_in(wdata[137:92]),
    .waddr_in(waddr),
    .wen_in(wen),
    .wmask_in(wmask[137:92]),
    .rclk(clk),
    .wclk(clk)
  );

  fakeregfile_32x46 u_macro3 (
    .rdata_out(rdata[183:138]),
    .raddr_in(raddr),
    .ren_in(ren),
    .wdata_in(wdata[183:138]),
    .waddr_in(waddr),
    .wen_in(wen),
    .wmask_in(wmask[183:138]),
    .rclk(clk),
    .wclk(clk)
  );

endmodule
