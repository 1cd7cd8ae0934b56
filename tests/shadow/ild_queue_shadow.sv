// Queue shadow comparison

module ild_queue_shadow (
  input logic         clk,
  input logic         rst_n,
  input logic         scan_en,
  input logic         test_mode,
  input logic [7:0]   scan_in,
  input logic [7:0]   scan_out,
  input logic [3:0]   bank_wr_valid,
  input logic [3:0]   bank_wr_rewrite,
  input logic [3:0]   bank_wr_pending,
  input logic [23:0]  bank_wr_seq,
  input logic [15:0]  bank_wr_epoch,
  input logic [511:0] bank_wr_data,
  input logic [63:0]  bank_wr_parity,
  input logic [63:0]  bank_wr_start,
  input logic [63:0]  bank_wr_end,
  input logic [1:0]   redirect_valid,
  input logic [9:0]   redirect_offset,
  input logic         dec_ready,
  input logic         inj_enable,
  input logic         inj_thread,
  input logic [3:0]   inj_byte,
  input logic         dec_valid,
  input logic         dec_tid,
  input logic [5:0]   dec_count,
  input logic [255:0] dec_data,
  input logic [31:0]  dec_parity,
  input logic [31:0]  dec_start,
  input logic [31:0]  dec_end,
  input logic [3:0]   credit_return,
  input logic [13:0]  level,
  input logic         perr_valid,
  input logic         perr_thread,
  input logic [4:0]   perr_byte,
  input logic         done_valid,
  input logic         done_tid,
  input logic [5:0]   done_count
);

  localparam int REPORTED = 10;
  localparam int PORTS = 16;

  // release queue
  logic [7:0]   ref_scan_out;
  logic         ref_dec_valid;
  logic         ref_dec_tid;
  logic [5:0]   ref_dec_count;
  logic [255:0] ref_dec_data;
  logic [31:0]  ref_dec_parity;
  logic [31:0]  ref_dec_start;
  logic [31:0]  ref_dec_end;
  logic [3:0]   ref_credit_return;
  logic [13:0]  ref_level;
  logic         ref_perr_valid;
  logic         ref_perr_thread;
  logic [4:0]   ref_perr_byte;
  logic         ref_done_valid;
  logic         ref_done_tid;
  logic [5:0]   ref_done_count;

  ild_queue_release u_reference (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(ref_scan_out),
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
    .redirect_offset(redirect_offset),
    .dec_ready(dec_ready),
    .inj_enable(inj_enable),
    .inj_thread(inj_thread),
    .inj_byte(inj_byte),
    .dec_valid(ref_dec_valid),
    .dec_tid(ref_dec_tid),
    .dec_count(ref_dec_count),
    .dec_data(ref_dec_data),
    .dec_parity(ref_dec_parity),
    .dec_start(ref_dec_start),
    .dec_end(ref_dec_end),
    .credit_return(ref_credit_return),
    .level(ref_level),
    .perr_valid(ref_perr_valid),
    .perr_thread(ref_perr_thread),
    .perr_byte(ref_perr_byte),
    .done_valid(ref_done_valid),
    .done_tid(ref_done_tid),
    .done_count(ref_done_count)
  );

  // count cycles and arm at the first reset edge
  longint cycle = 0;
  bit     armed = 1'b0;
  longint compared = 0;
  longint mismatches = 0;
  longint port_mismatches [PORTS];
  string  port_names [PORTS];
  longint port_first [PORTS];
  string  queue_path;

  initial begin
    queue_path = $sformatf("%m");
    for (int p = 0; p < PORTS; p++) begin
      port_mismatches[p] = 0;
      port_first[p] = -1;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n === 1'b0) begin
      armed <= 1'b1;
    end
  end

  // Compare at the falling edge, when every output has settled for the cycle. The
  // four-state compare counts an unknown bit against a known one as a mismatch.
  function automatic void note(int index, string name, logic [255:0] seen, logic [255:0] expected);
    port_names[index] = name;
    if (seen !== expected) begin
      mismatches++;
      port_mismatches[index]++;
      if (port_first[index] < 0) begin
        port_first[index] = cycle;
      end
      if (mismatches <= REPORTED) begin
        $error("queue shadow %s: port %s differs in cycle %0d: design %0h, release %0h",
               queue_path, name, cycle, seen, expected);
      end
    end
  endfunction

  always @(negedge clk) begin
    if (armed) begin
      compared++;
      note(0, "scan_out", 256'(scan_out), 256'(ref_scan_out));
      note(1, "dec_valid", 256'(dec_valid), 256'(ref_dec_valid));
      note(2, "dec_tid", 256'(dec_tid), 256'(ref_dec_tid));
      note(3, "dec_count", 256'(dec_count), 256'(ref_dec_count));
      note(4, "dec_data", 256'(dec_data), 256'(ref_dec_data));
      note(5, "dec_parity", 256'(dec_parity), 256'(ref_dec_parity));
      note(6, "dec_start", 256'(dec_start), 256'(ref_dec_start));
      note(7, "dec_end", 256'(dec_end), 256'(ref_dec_end));
      note(8, "credit_return", 256'(credit_return), 256'(ref_credit_return));
      note(9, "level", 256'(level), 256'(ref_level));
      note(10, "perr_valid", 256'(perr_valid), 256'(ref_perr_valid));
      note(11, "perr_thread", 256'(perr_thread), 256'(ref_perr_thread));
      note(12, "perr_byte", 256'(perr_byte), 256'(ref_perr_byte));
      note(13, "done_valid", 256'(done_valid), 256'(ref_done_valid));
      note(14, "done_tid", 256'(done_tid), 256'(ref_done_tid));
      note(15, "done_count", 256'(done_count), 256'(ref_done_count));
    end
  end

  // report the count for the run
  final begin
    $display("SHADOW queue %m cycles %0d mismatches %0d", compared, mismatches);
    for (int p = 0; p < PORTS; p++) begin
      if (port_mismatches[p] != 0) begin
        $display("SHADOW queue %m port %s mismatches %0d first %0d", port_names[p], port_mismatches[p],
                 port_first[p]);
      end
    end
  end

endmodule

bind ild_queue ild_queue_shadow u_queue_shadow (.*);
