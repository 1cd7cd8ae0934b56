// Predecode queue

module ild_queue
  import ild_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         test_mode,
  input  logic [QUEUE_SCAN_CHAINS-1:0] scan_in,
  output logic [QUEUE_SCAN_CHAINS-1:0] scan_out,
  input  logic [3:0]                   bank_wr_valid,
  input  logic [3:0]                   bank_wr_rewrite,
  input  logic [3:0]                   bank_wr_pending,
  input  logic [23:0]                  bank_wr_seq,
  input  logic [15:0]                  bank_wr_epoch,
  input  logic [511:0]                 bank_wr_data,
  input  logic [63:0]                  bank_wr_parity,
  input  logic [63:0]                  bank_wr_start,
  input  logic [63:0]                  bank_wr_end,
  input  logic [1:0]                   redirect_valid,
  input  logic [9:0]                   redirect_offset,
  input  logic                         dec_ready,
  input  logic                         inj_enable,
  input  logic                         inj_thread,
  input  logic [3:0]                   inj_byte,
  output logic                         dec_valid,
  output logic                         dec_tid,
  output logic [5:0]                   dec_count,
  output logic [255:0]                 dec_data,
  output logic [31:0]                  dec_parity,
  output logic [31:0]                  dec_start,
  output logic [31:0]                  dec_end,
  output logic [3:0]                   credit_return,
  output logic [13:0]                  level,
  output logic                         perr_valid,
  output logic                         perr_thread,
  output logic [4:0]                   perr_byte,
  output logic                         done_valid,
  output logic                         done_tid,
  output logic [5:0]                   done_count
);

  // scan chains are stitched after placement
  assign scan_out = '0;

  logic unused_scan;

  assign unused_scan = ^{scan_en, scan_in};

  logic [3:0]   set_wen;
  logic [19:0]  set_waddr;
  logic [735:0] set_wdata;
  logic [735:0] set_wmask;
  logic [3:0]   set_ren;
  logic [19:0]  set_raddr;
  logic [735:0] set_rdata;
  logic [127:0] entry_ready;
  logic [3:0]   release_count;
  logic [11:0]  release_seq;
  logic         read_valid;
  logic         read_tid;
  logic [5:0]   read_count;
  logic [4:0]   read_rotate;
  logic [255:0] window_data;
  logic [31:0]  window_parity;
  logic [31:0]  window_start;
  logic [31:0]  window_end;
  logic [2:0]   drop_count;

  ild_queue_write u_write (
    .clk(clk),
    .rst_n(rst_n),
    .bank_wr_valid(bank_wr_valid),
    .bank_wr_rewrite(bank_wr_rewrite),
    .bank_wr_pending(bank_wr_pending),
    .bank_wr_seq(bank_wr_seq),
    .bank_wr_epoch(bank_wr_epoch),
    .bank_wr_data(bank_wr_data),
    .bank_wr_parity(bank_wr_parity),
    .bank_wr_start(bank_wr_start),
    .bank_wr_end(bank_wr_end),
    .redirect_valid(redirect_valid),
    .inj_enable(inj_enable),
    .inj_thread(inj_thread),
    .inj_byte(inj_byte),
    .release_count(release_count),
    .release_seq(release_seq),
    .set_wen(set_wen),
    .set_waddr(set_waddr),
    .set_wdata(set_wdata),
    .set_wmask(set_wmask),
    .entry_ready(entry_ready),
    .level(level)
  );

  // entry sets, each beneath the bank that writes it
  ild_regfile_set u_set_t0_even (
    .clk(clk),
    .ren(set_ren[0]),
    .raddr(set_raddr[4:0]),
    .rdata(set_rdata[183:0]),
    .wen(set_wen[0]),
    .waddr(set_waddr[4:0]),
    .wdata(set_wdata[183:0]),
    .wmask(set_wmask[183:0])
  );

  ild_regfile_set u_set_t0_odd (
    .clk(clk),
    .ren(set_ren[1]),
    .raddr(set_raddr[9:5]),
    .rdata(set_rdata[367:184]),
    .wen(set_wen[1]),
    .waddr(set_waddr[9:5]),
    .wdata(set_wdata[367:184]),
    .wmask(set_wmask[367:184])
  );

  ild_regfile_set u_set_t1_even (
    .clk(clk),
    .ren(set_ren[2]),
    .raddr(set_raddr[14:10]),
    .rdata(set_rdata[551:368]),
    .wen(set_wen[2]),
    .waddr(set_waddr[14:10]),
    .wdata(set_wdata[551:368]),
    .wmask(set_wmask[551:368])
  );

  ild_regfile_set u_set_t1_odd (
    .clk(clk),
    .ren(set_ren[3]),
    .raddr(set_raddr[19:15]),
    .rdata(set_rdata[735:552]),
    .wen(set_wen[3]),
    .waddr(set_waddr[19:15]),
    .wdata(set_wdata[735:552]),
    .wmask(set_wmask[735:552])
  );

  ild_queue_read u_read (
    .clk(clk),
    .rst_n(rst_n),
    .entry_ready(entry_ready),
    .redirect_valid(redirect_valid),
    .redirect_offset(redirect_offset),
    .done_valid(done_valid),
    .drop_count(drop_count),
    .set_ren(set_ren),
    .set_raddr(set_raddr),
    .release_count(release_count),
    .release_seq(release_seq),
    .credit_return(credit_return),
    .read_valid(read_valid),
    .read_tid(read_tid),
    .read_count(read_count),
    .read_rotate(read_rotate)
  );

  ild_window_align u_align (
    .set_rdata(set_rdata),
    .read_tid(read_tid),
    .read_count(read_count),
    .read_rotate(read_rotate),
    .window_data(window_data),
    .window_parity(window_parity),
    .window_start(window_start),
    .window_end(window_end)
  );

  ild_decode_out u_out (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .redirect_valid(redirect_valid),
    .dec_ready(dec_ready),
    .read_valid(read_valid),
    .read_tid(read_tid),
    .read_count(read_count),
    .window_data(window_data),
    .window_parity(window_parity),
    .window_start(window_start),
    .window_end(window_end),
    .dec_valid(dec_valid),
    .dec_tid(dec_tid),
    .dec_count(dec_count),
    .dec_data(dec_data),
    .dec_parity(dec_parity),
    .dec_start(dec_start),
    .dec_end(dec_end),
    .done_valid(done_valid),
    .done_tid(done_tid),
    .done_count(done_count),
    .perr_valid(perr_valid),
    .perr_thread(perr_thread),
    .perr_byte(perr_byte),
    .drop_count(drop_count)
  );

endmodule
