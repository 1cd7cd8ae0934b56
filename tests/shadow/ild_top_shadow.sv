// Top shadow comparison

module ild_top_shadow (
  input logic         clk,
  input logic         rst_n,
  input logic         pclk,
  input logic         presetn,
  input logic [3:0]   fetch_valid,
  input logic [511:0] fetch_data,
  input logic [1:0]   fetch_ready,
  input logic [1:0]   redirect_valid,
  input logic [9:0]   redirect_offset,
  input logic         dec_valid,
  input logic         dec_tid,
  input logic [5:0]   dec_count,
  input logic [255:0] dec_data,
  input logic [31:0]  dec_parity,
  input logic [31:0]  dec_start,
  input logic [31:0]  dec_end,
  input logic         dec_ready,
  input logic [11:0]  apb_paddr,
  input logic         apb_psel,
  input logic         apb_penable,
  input logic         apb_pwrite,
  input logic [31:0]  apb_pwdata,
  input logic [31:0]  apb_prdata,
  input logic         apb_pready,
  input logic         apb_pslverr,
  input logic         scan_en,
  input logic         test_mode,
  input logic [99:0]  scan_in,
  input logic [99:0]  scan_out
);

  localparam int REPORTED = 10;
  localparam int PORTS = 12;

  // release top with its own lane banks and queue
  logic [1:0]   ref_fetch_ready;
  logic         ref_dec_valid;
  logic         ref_dec_tid;
  logic [5:0]   ref_dec_count;
  logic [255:0] ref_dec_data;
  logic [31:0]  ref_dec_parity;
  logic [31:0]  ref_dec_start;
  logic [31:0]  ref_dec_end;
  logic [31:0]  ref_apb_prdata;
  logic         ref_apb_pready;
  logic         ref_apb_pslverr;
  logic [99:0]  ref_scan_out;

  ild_top_release u_reference (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .fetch_valid(fetch_valid),
    .fetch_data(fetch_data),
    .fetch_ready(ref_fetch_ready),
    .redirect_valid(redirect_valid),
    .redirect_offset(redirect_offset),
    .dec_valid(ref_dec_valid),
    .dec_tid(ref_dec_tid),
    .dec_count(ref_dec_count),
    .dec_data(ref_dec_data),
    .dec_parity(ref_dec_parity),
    .dec_start(ref_dec_start),
    .dec_end(ref_dec_end),
    .dec_ready(dec_ready),
    .apb_paddr(apb_paddr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(ref_apb_prdata),
    .apb_pready(ref_apb_pready),
    .apb_pslverr(ref_apb_pslverr),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(ref_scan_out)
  );

  // count cycles of each clock and arm each domain at its first reset
  longint cycle = 0;
  longint apb_cycle = 0;
  bit     armed = 1'b0;
  bit     apb_armed = 1'b0;
  longint compared = 0;
  longint apb_compared = 0;
  longint mismatches = 0;
  longint port_mismatches [PORTS];
  string  port_names [PORTS];
  longint port_first [PORTS];
  string  top_path;

  initial begin
    top_path = $sformatf("%m");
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

  always @(posedge pclk) begin
    apb_cycle <= apb_cycle + 1;
    if (presetn === 1'b0) begin
      apb_armed <= 1'b1;
    end
  end

  // The four-state compare counts an unknown bit against a known one as a mismatch.
  // Cycles of the APB ports are pclk cycles.
  function automatic void note(int index, string name, logic [255:0] seen, logic [255:0] expected,
                               longint when);
    port_names[index] = name;
    if (seen !== expected) begin
      mismatches++;
      port_mismatches[index]++;
      if (port_first[index] < 0) begin
        port_first[index] = when;
      end
      if (mismatches <= REPORTED) begin
        $error("top shadow %s: port %s differs in cycle %0d: design %0h, release %0h",
               top_path, name, when, seen, expected);
      end
    end
  endfunction

  // Compare each domain's outputs at its own falling edge, when they have settled.
  // The APB outputs change only with pclk and the APB inputs.
  always @(negedge clk) begin
    if (armed) begin
      compared++;
      note(0, "fetch_ready", 256'(fetch_ready), 256'(ref_fetch_ready), cycle);
      note(1, "dec_valid", 256'(dec_valid), 256'(ref_dec_valid), cycle);
      note(2, "dec_tid", 256'(dec_tid), 256'(ref_dec_tid), cycle);
      note(3, "dec_count", 256'(dec_count), 256'(ref_dec_count), cycle);
      note(4, "dec_data", 256'(dec_data), 256'(ref_dec_data), cycle);
      note(5, "dec_parity", 256'(dec_parity), 256'(ref_dec_parity), cycle);
      note(6, "dec_start", 256'(dec_start), 256'(ref_dec_start), cycle);
      note(7, "dec_end", 256'(dec_end), 256'(ref_dec_end), cycle);
      note(8, "scan_out", 256'(scan_out), 256'(ref_scan_out), cycle);
    end
  end

  always @(negedge pclk) begin
    if (apb_armed) begin
      apb_compared++;
      note(9, "apb_prdata", 256'(apb_prdata), 256'(ref_apb_prdata), apb_cycle);
      note(10, "apb_pready", 256'(apb_pready), 256'(ref_apb_pready), apb_cycle);
      note(11, "apb_pslverr", 256'(apb_pslverr), 256'(ref_apb_pslverr), apb_cycle);
    end
  end

  // report the counts for the run
  final begin
    $display("SHADOW top %m cycles %0d mismatches %0d pclk_cycles %0d", compared, mismatches, apb_compared);
    for (int p = 0; p < PORTS; p++) begin
      if (port_mismatches[p] != 0) begin
        $display("SHADOW top %m port %s mismatches %0d first %0d", port_names[p], port_mismatches[p],
                 port_first[p]);
      end
    end
  end

endmodule

bind ild_top ild_top_shadow u_top_shadow (.*);
