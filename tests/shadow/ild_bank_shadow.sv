// Lane bank shadow comparison

module ild_bank_shadow (
  input logic         clk,
  input logic         rst_n,
  input logic         scan_en,
  input logic         test_mode,
  input logic [19:0]  scan_in,
  input logic [19:0]  scan_out,
  input logic         in_valid,
  input logic [5:0]   in_seq,
  input logic [3:0]   in_epoch,
  input logic [127:0] in_data,
  input logic [15:0]  in_parity,
  input logic         la_valid,
  input logic [5:0]   la_seq,
  input logic [3:0]   la_epoch,
  input logic [111:0] la_data,
  input logic [3:0]   epoch_now,
  input logic         mate_stall,
  input logic         ent_valid,
  input logic [5:0]   ent_seq,
  input logic [3:0]   ent_offset,
  input logic         stop,
  input logic         stall,
  input logic         map_valid,
  input logic [5:0]   map_seq,
  input logic [3:0]   map_epoch,
  input logic [79:0]  map_exit,
  input logic         wr_valid,
  input logic         wr_rewrite,
  input logic         wr_pending,
  input logic [5:0]   wr_seq,
  input logic [3:0]   wr_epoch,
  input logic [127:0] wr_data,
  input logic [15:0]  wr_parity,
  input logic [15:0]  wr_start,
  input logic [15:0]  wr_end,
  input logic         rw_req,
  input logic [1:0]   tail_count
);

  localparam int REPORTED = 10;
  localparam int PORTS = 18;

  // release bank
  logic [19:0]  ref_scan_out;
  logic         ref_stop;
  logic         ref_stall;
  logic         ref_map_valid;
  logic [5:0]   ref_map_seq;
  logic [3:0]   ref_map_epoch;
  logic [79:0]  ref_map_exit;
  logic         ref_wr_valid;
  logic         ref_wr_rewrite;
  logic         ref_wr_pending;
  logic [5:0]   ref_wr_seq;
  logic [3:0]   ref_wr_epoch;
  logic [127:0] ref_wr_data;
  logic [15:0]  ref_wr_parity;
  logic [15:0]  ref_wr_start;
  logic [15:0]  ref_wr_end;
  logic         ref_rw_req;
  logic [1:0]   ref_tail_count;

  ild_lane_bank_release u_reference (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(ref_scan_out),
    .in_valid(in_valid),
    .in_seq(in_seq),
    .in_epoch(in_epoch),
    .in_data(in_data),
    .in_parity(in_parity),
    .la_valid(la_valid),
    .la_seq(la_seq),
    .la_epoch(la_epoch),
    .la_data(la_data),
    .epoch_now(epoch_now),
    .mate_stall(mate_stall),
    .ent_valid(ent_valid),
    .ent_seq(ent_seq),
    .ent_offset(ent_offset),
    .stop(ref_stop),
    .stall(ref_stall),
    .map_valid(ref_map_valid),
    .map_seq(ref_map_seq),
    .map_epoch(ref_map_epoch),
    .map_exit(ref_map_exit),
    .wr_valid(ref_wr_valid),
    .wr_rewrite(ref_wr_rewrite),
    .wr_pending(ref_wr_pending),
    .wr_seq(ref_wr_seq),
    .wr_epoch(ref_wr_epoch),
    .wr_data(ref_wr_data),
    .wr_parity(ref_wr_parity),
    .wr_start(ref_wr_start),
    .wr_end(ref_wr_end),
    .rw_req(ref_rw_req),
    .tail_count(ref_tail_count)
  );

  // record the release bank's store occupancies
  ild_bank_occupancy u_occupancy (
    .clk(clk),
    .rst_n(rst_n),
    .tails_held(u_reference.u_tail.tails_held),
    .rewrites_held(u_reference.u_tail.rewrites_held),
    .resolved_valid(u_reference.u_tail.resolved_valid),
    .outstanding(u_reference.u_tail.outstanding)
  );

  // count cycles and arm at the first reset edge
  longint cycle = 0;
  bit     armed = 1'b0;
  longint compared = 0;
  longint mismatches = 0;
  longint port_mismatches [PORTS];
  string  port_names [PORTS];
  longint port_first [PORTS];
  string  bank_path;

  initial begin
    bank_path = $sformatf("%m");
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
        $error("bank shadow %s: port %s differs in cycle %0d: design %0h, release %0h",
               bank_path, name, cycle, seen, expected);
      end
    end
  endfunction

  always @(negedge clk) begin
    if (armed) begin
      compared++;
      note(0, "scan_out", 256'(scan_out), 256'(ref_scan_out));
      note(1, "stop", 256'(stop), 256'(ref_stop));
      note(2, "stall", 256'(stall), 256'(ref_stall));
      note(3, "map_valid", 256'(map_valid), 256'(ref_map_valid));
      note(4, "map_seq", 256'(map_seq), 256'(ref_map_seq));
      note(5, "map_epoch", 256'(map_epoch), 256'(ref_map_epoch));
      note(6, "map_exit", 256'(map_exit), 256'(ref_map_exit));
      note(7, "wr_valid", 256'(wr_valid), 256'(ref_wr_valid));
      note(8, "wr_rewrite", 256'(wr_rewrite), 256'(ref_wr_rewrite));
      note(9, "wr_pending", 256'(wr_pending), 256'(ref_wr_pending));
      note(10, "wr_seq", 256'(wr_seq), 256'(ref_wr_seq));
      note(11, "wr_epoch", 256'(wr_epoch), 256'(ref_wr_epoch));
      note(12, "wr_data", 256'(wr_data), 256'(ref_wr_data));
      note(13, "wr_parity", 256'(wr_parity), 256'(ref_wr_parity));
      note(14, "wr_start", 256'(wr_start), 256'(ref_wr_start));
      note(15, "wr_end", 256'(wr_end), 256'(ref_wr_end));
      note(16, "rw_req", 256'(rw_req), 256'(ref_rw_req));
      note(17, "tail_count", 256'(tail_count), 256'(ref_tail_count));
    end
  end

  // report the count for the run
  final begin
    $display("SHADOW bank %m cycles %0d mismatches %0d", compared, mismatches);
    for (int p = 0; p < PORTS; p++) begin
      if (port_mismatches[p] != 0) begin
        $display("SHADOW bank %m port %s mismatches %0d first %0d", port_names[p], port_mismatches[p], port_first[p]);
      end
    end
  end

endmodule

bind ild_lane_bank ild_bank_shadow u_bank_shadow (.*);
