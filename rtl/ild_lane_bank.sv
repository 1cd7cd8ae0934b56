// Lane bank

module ild_lane_bank
  import ild_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        test_mode,
  input  logic [BANK_SCAN_CHAINS-1:0] scan_in,
  output logic [BANK_SCAN_CHAINS-1:0] scan_out,
  input  logic                        in_valid,
  input  logic [5:0]                  in_seq,
  input  logic [3:0]                  in_epoch,
  input  logic [127:0]                in_data,
  input  logic [15:0]                 in_parity,
  input  logic                        la_valid,
  input  logic [5:0]                  la_seq,
  input  logic [3:0]                  la_epoch,
  input  logic [111:0]                la_data,
  input  logic [3:0]                  epoch_now,
  input  logic                        mate_stall,
  input  logic                        ent_valid,
  input  logic [5:0]                  ent_seq,
  input  logic [3:0]                  ent_offset,
  output logic                        stop,
  output logic                        stall,
  output logic                        map_valid,
  output logic [5:0]                  map_seq,
  output logic [3:0]                  map_epoch,
  output logic [79:0]                 map_exit,
  output logic                        wr_valid,
  output logic                        wr_rewrite,
  output logic                        wr_pending,
  output logic [5:0]                  wr_seq,
  output logic [3:0]                  wr_epoch,
  output logic [127:0]                wr_data,
  output logic [15:0]                 wr_parity,
  output logic [15:0]                 wr_start,
  output logic [15:0]                 wr_end,
  output logic                        rw_req,
  output logic [1:0]                  tail_count
);

  localparam int STEP = PREFIXES_PER_PASS;

  // Scan chains are stitched after placement.
  assign scan_out = '0;

  typedef struct packed {
    logic [5:0]   seq;
    logic [5:0]   seq_next;
    logic [3:0]   epoch;
    logic [127:0] data;
    logic [15:0]  parity;
    logic         la_ok;
    logic [111:0] la_data;
  } chunk_t;

  // Take the look-ahead bytes of the next chunk. The bytes follow the port until the match
  // sets la_ok, so the match drives only la_ok and not the byte selects.
  function automatic chunk_t take_lookahead(chunk_t chunk, logic hit, logic [111:0] port_data);
    chunk_t updated;
    updated = chunk;
    updated.la_ok = chunk.la_ok || hit;
    if (!chunk.la_ok) begin
      updated.la_data = port_data;
    end
    return updated;
  endfunction

  // classify a byte as {REX.W, 67, 66, prefix}
  function automatic logic [3:0] classify(logic [7:0] value);
    logic prefix_byte;
    case (value)
      8'h26, 8'h2E, 8'h36, 8'h3E, 8'h64, 8'h65, 8'h66, 8'h67, 8'hF0, 8'hF2, 8'hF3: prefix_byte = 1'b1;
      default: prefix_byte = (value[7:4] == 4'h4);
    endcase
    return {(value[7:4] == 4'h4) && value[3], value == 8'h67, value == 8'h66, prefix_byte};
  endfunction

  // hold chunks in the skid, S0 and S1
  logic   skid_valid;
  logic   s0_valid;
  logic   s1_valid;
  chunk_t skid;
  chunk_t s0;
  chunk_t s1;
  chunk_t incoming;

  assign incoming = '{seq: in_seq, seq_next: in_seq + 6'd1, epoch: in_epoch, data: in_data, parity: in_parity, la_ok: 1'b0, la_data: '0};

  // refresh the look-ahead of every waiting chunk
  chunk_t skid_updated;
  chunk_t s0_updated;
  chunk_t s1_updated;
  chunk_t incoming_updated;

  logic skid_hit;
  logic s0_hit;
  logic s1_hit;
  logic incoming_hit;

  assign skid_hit = la_valid && !skid.la_ok && (la_seq == skid.seq_next) && (la_epoch == skid.epoch);
  assign s0_hit = la_valid && !s0.la_ok && (la_seq == s0.seq_next) && (la_epoch == s0.epoch);
  assign s1_hit = la_valid && !s1.la_ok && (la_seq == s1.seq_next) && (la_epoch == s1.epoch);
  assign incoming_hit = la_valid && (la_seq == incoming.seq_next) && (la_epoch == in_epoch);

  assign skid_updated = take_lookahead(skid, skid_hit, la_data);
  assign s0_updated = take_lookahead(s0, s0_hit, la_data);
  assign s1_updated = take_lookahead(s1, s1_hit, la_data);
  assign incoming_updated = take_lookahead(incoming, incoming_hit, la_data);

  // find stale chunks
  logic skid_live;
  logic s0_live;
  logic s1_live;
  logic s2_live;
  logic s2_valid;
  logic [3:0] s2_epoch;

  assign skid_live = skid_valid && (skid.epoch == epoch_now);
  assign s0_live = s0_valid && (s0.epoch == epoch_now);
  assign s1_live = s1_valid && (s1.epoch == epoch_now);
  assign s2_live = s2_valid && (s2_epoch == epoch_now);

  // Stages move by their valid bits alone. A stale chunk keeps its place for the cycle and
  // is dropped at the edge, which keeps the epoch compare off the wide select paths.
  logic [15:0] lane_done;
  logic        own_stall;
  logic        s2_leave;
  logic        s2_free;
  logic        s1_move;
  logic        s1_free;
  logic        s0_move;
  logic        s0_free;
  logic        skid_move;
  logic        in_to_s0;
  logic        in_to_skid;
  logic        skid_hold;
  logic        skid_valid_next;
  logic        outstanding_next;

  assign own_stall = s2_valid && !(&lane_done);
  assign s2_leave = s2_valid && !own_stall && !mate_stall;
  assign s2_free = !s2_valid || s2_leave;
  assign s1_move = s1_valid && s2_free;
  assign s1_free = !s1_valid || s1_move;
  assign s0_move = s0_valid && s1_free;
  assign s0_free = !s0_valid || s0_move;
  assign skid_move = skid_valid && s0_free;
  assign in_to_s0 = in_valid && s0_free && !skid_valid;
  assign in_to_skid = in_valid && !in_to_s0;
  assign skid_hold = skid_valid && !skid_move;
  assign skid_valid_next = in_to_skid || (skid_hold && skid_live);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
      s0_valid <= 1'b0;
      s1_valid <= 1'b0;
      stop <= 1'b0;
      stall <= 1'b0;
    end else begin
      skid_valid <= skid_valid_next;
      s0_valid <= (skid_move && skid_live) || in_to_s0 || (s0_valid && !s0_move && s0_live);
      s1_valid <= (s0_move && s0_live) || (s1_valid && !s1_move && s1_live);
      stop <= skid_valid_next || outstanding_next;
      stall <= own_stall;
    end
  end

  // Clock the skid and S1 only while they hold a chunk or may take one. A dispatch reaches
  // the skid only while S0 to S2 are full, and S1 holds only while S2 is held. An empty
  // stage is loaded whole before it is read, so the look-ahead it misses while gated is
  // never used.
  logic skid_enable;
  logic skid_clock;
  logic s1_enable;
  logic s1_clock;

  assign skid_enable = skid_valid || (s0_valid && s1_valid && s2_valid) || !rst_n;
  assign s1_enable = s0_valid || (s1_valid && s2_valid) || !rst_n;

  ild_clock_gate u_skid_gate (
    .clk(clk),
    .enable(skid_enable),
    .test_mode(test_mode),
    .gclk(skid_clock)
  );

  ild_clock_gate u_s1_gate (
    .clk(clk),
    .enable(s1_enable),
    .test_mode(test_mode),
    .gclk(s1_clock)
  );

  // move chunks toward the pass stage
  always_ff @(posedge skid_clock) begin
    if (in_to_skid) begin
      skid <= incoming_updated;
    end else begin
      skid <= skid_updated;
    end
  end

  always_ff @(posedge clk) begin
    if (skid_move) begin
      s0 <= skid_updated;
    end else if (in_to_s0) begin
      s0 <= incoming_updated;
    end else begin
      s0 <= s0_updated;
    end
  end

  always_ff @(posedge s1_clock) begin
    if (s0_move) begin
      s1 <= s0_updated;
    end else begin
      s1 <= s1_updated;
    end
  end

  // The pass stage shifts its bytes and flags down by STEP on every extra pass, so lane i
  // always examines buffer positions i to i+STEP.
  logic [239:0] buffer;
  logic [29:0]  available;
  logic [29:0]  prefix;
  logic [29:0]  operand_size;
  logic [29:0]  address_size;
  logic [29:0]  rex_w;
  logic [3:0]   run_base;
  logic [5:0]   s2_seq;
  logic [127:0] s2_data;
  logic [15:0]  s2_parity;

  // Classify the bytes of the chunk entering the pass stage. Look-ahead bytes are classified
  // both from the port and from S1 before la_ok selects one, to keep the port path short.
  logic [239:0] entry_bytes;
  logic [29:0]  entry_available;
  logic [29:0]  entry_prefix;
  logic [29:0]  entry_operand_size;
  logic [29:0]  entry_address_size;
  logic [29:0]  entry_rex_w;

  assign entry_bytes = {s1_updated.la_data, s1.data};

  always_comb begin
    logic [3:0] class_bits;
    for (int q = 0; q < 30; q++) begin
      if (q < 16) begin
        class_bits = classify(s1.data[8*q +: 8]);
      end else if (s1.la_ok) begin
        class_bits = classify(s1.la_data[8*(q-16) +: 8]);
      end else begin
        class_bits = classify(la_data[8*(q-16) +: 8]);
      end
      entry_available[q] = (q < 16) || s1.la_ok || s1_hit;
      entry_prefix[q] = class_bits[0];
      entry_operand_size[q] = class_bits[1];
      entry_address_size[q] = class_bits[2];
      entry_rex_w[q] = class_bits[3];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= (s1_move && s1_live) || (s2_valid && !s2_leave && s2_live);
    end
  end

  // Predict from registers alone whether the chunk entering S2 may need another pass, which
  // needs a lane whose five bytes may all be prefixes. Look-ahead bytes that S1 has not yet
  // taken count as prefixes.
  logic [STEP+15:0] maybe_prefix;
  logic             first_may_stall;

  always_comb begin
    for (int q = 0; q < STEP + 16; q++) begin
      if (q < 16) begin
        maybe_prefix[q] = entry_prefix[q];
      end else begin
        maybe_prefix[q] = !s1.la_ok || classify(s1.la_data[8*(q-16) +: 8])[0];
      end
    end
    first_may_stall = 1'b0;
    for (int i = 0; i < 16; i++) begin
      first_may_stall = first_may_stall || (&maybe_prefix[i +: STEP+1]);
    end
  end

  // A held chunk can stall again only after a pass that stalled.
  logic pass_may_stall;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_may_stall <= 1'b0;
    end else begin
      pass_may_stall <= s1_move ? first_may_stall : own_stall;
    end
  end

  // The pass registers load on s1_move and shift on own_stall, both formed late, so they
  // keep their multiplexers under a gate opened by the registered prediction.
  logic pass_enable;
  logic pass_clock;

  assign pass_enable = s1_valid || (s2_valid && pass_may_stall) || !rst_n;

  ild_clock_gate u_pass_gate (
    .clk(clk),
    .enable(pass_enable),
    .test_mode(test_mode),
    .gclk(pass_clock)
  );

  always_ff @(posedge pass_clock) begin
    if (s1_move) begin
      buffer <= entry_bytes;
      available <= entry_available;
      prefix <= entry_prefix;
      operand_size <= entry_operand_size;
      address_size <= entry_address_size;
      rex_w <= entry_rex_w;
      run_base <= '0;
    end else if (own_stall) begin
      buffer <= buffer >> (8 * STEP);
      available <= available >> STEP;
      prefix <= prefix >> STEP;
      operand_size <= operand_size >> STEP;
      address_size <= address_size >> STEP;
      rex_w <= rex_w >> STEP;
      run_base <= run_base + 4'(STEP);
    end
  end

  // The chunk fields of S2 load on s1_move, which needs mate_stall, so they keep their
  // multiplexer under a gate opened by s1_valid.
  logic s2_enable;
  logic s2_clock;

  assign s2_enable = s1_valid || !rst_n;

  ild_clock_gate u_s2_gate (
    .clk(clk),
    .enable(s2_enable),
    .test_mode(test_mode),
    .gclk(s2_clock)
  );

  always_ff @(posedge s2_clock) begin
    if (s1_move) begin
      s2_seq <= s1.seq;
      s2_epoch <= s1.epoch;
      s2_data <= s1.data;
      s2_parity <= s1.parity;
    end
  end

  // compute the offsets of this pass
  logic [4*(STEP+1)-1:0] offsets;
  logic [STEP:0]         capped_at;

  always_comb begin
    for (int j = 0; j <= STEP; j++) begin
      offsets[4*j +: 4] = run_base + 4'(j);
      capped_at[j] = (5'(run_base) + 5'(j)) >= 5'd15;
    end
  end

  // decode in 16 lanes
  logic        gated_clk;
  logic        d1_valid;
  logic [79:0] end_positions;
  logic [15:0] open_lanes;
  logic        lane_end_enable;
  logic        lane_end_clock;

  assign lane_end_enable = d1_valid || !rst_n;

  ild_clock_gate u_lane_end_gate (
    .clk(clk),
    .enable(lane_end_enable),
    .test_mode(test_mode),
    .gclk(lane_end_clock)
  );

  for (genvar i = 0; i < 16; i++) begin : g_lane
    ild_lane u_lane (
      .clk(clk),
      .end_clock(lane_end_clock),
      .rst_n(rst_n),
      .test_mode(test_mode),
      .lane_index(4'(i)),
      .start(s1_move),
      .active(s2_valid),
      .offsets(offsets),
      .capped_at(capped_at),
      .window(buffer[8*i +: 8*(STEP+6)]),
      .available(available[i +: STEP+6]),
      .prefix(prefix[i +: STEP+1]),
      .operand_size(operand_size[i +: STEP+1]),
      .address_size(address_size[i +: STEP+1]),
      .rex_w(rex_w[i +: STEP]),
      .done_next(lane_done[i]),
      .end_position(end_positions[5*i +: 5]),
      .open(open_lanes[i])
    );
  end

  // carry the chunk through D1, D2 and S4
  logic         d2_valid;
  logic         s4_valid;
  logic         d1_live;
  logic         d2_live;
  logic         s4_live;
  logic [5:0]   d1_seq;
  logic [3:0]   d1_epoch;
  logic [127:0] d1_data;
  logic [15:0]  d1_parity;
  logic [5:0]   d2_seq;
  logic [3:0]   d2_epoch;
  logic [127:0] d2_data;
  logic [15:0]  d2_parity;
  logic [5:0]   s4_seq;
  logic [3:0]   s4_epoch;
  logic [127:0] s4_data;
  logic [15:0]  s4_parity;
  logic [79:0]  s4_map;
  logic [79:0]  s4_codes;

  assign d1_live = d1_valid && (d1_epoch == epoch_now);
  assign d2_live = d2_valid && (d2_epoch == epoch_now);
  assign s4_live = s4_valid && (s4_epoch == epoch_now);

  // form the exit map
  logic [79:0] exit_map;

  ild_exit_map u_exit_map (
    .end_positions(end_positions),
    .open_lanes(open_lanes),
    .exit_map(exit_map)
  );

  // Code each lane as its end position, or 0 when it is open. The codes carry every chain
  // of the chunk, so S4, S5 and the tail store keep them in place of the mark table.
  logic [79:0] lane_codes;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      lane_codes[5*i +: 5] = open_lanes[i] ? 5'd0 : end_positions[5*i +: 5];
    end
  end

  // hold the chunk and its entry in S5
  logic         s5_valid;
  logic         s5_live;
  logic         s4_resolved;
  logic         s5_has_entry;
  logic [3:0]   s5_entry;
  logic [5:0]   s5_seq;
  logic [3:0]   s5_epoch;
  logic [127:0] s5_data;
  logic [15:0]  s5_parity;
  logic [79:0]  s5_map;
  logic [79:0]  s5_codes;

  assign s5_live = s5_valid && (s5_epoch == epoch_now);

  // advance the valid bits behind the pass stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d1_valid <= 1'b0;
      d2_valid <= 1'b0;
      s4_valid <= 1'b0;
      s5_valid <= 1'b0;
    end else begin
      d1_valid <= s2_leave && s2_live;
      d2_valid <= d1_live;
      s4_valid <= d2_live;
      s5_valid <= s4_live;
    end
  end

  // D1 takes S2's chunk fields in every cycle that S2 is valid, so its enable needs no
  // mate_stall. D2 reads D1 only after S2 has left.
  logic d1_enable;
  logic d1_clock;
  logic d2_enable;
  logic d2_clock;
  logic s4_enable;
  logic s4_clock;
  logic s5_enable;
  logic s5_clock;

  assign d1_enable = s2_valid || !rst_n;
  assign d2_enable = d1_valid || !rst_n;
  assign s4_enable = d2_valid || !rst_n;
  assign s5_enable = s4_valid || !rst_n;

  ild_clock_gate u_d1_gate (
    .clk(clk),
    .enable(d1_enable),
    .test_mode(test_mode),
    .gclk(d1_clock)
  );

  ild_clock_gate u_d2_gate (
    .clk(clk),
    .enable(d2_enable),
    .test_mode(test_mode),
    .gclk(d2_clock)
  );

  ild_clock_gate u_s4_gate (
    .clk(clk),
    .enable(s4_enable),
    .test_mode(test_mode),
    .gclk(s4_clock)
  );

  ild_clock_gate u_s5_gate (
    .clk(clk),
    .enable(s5_enable),
    .test_mode(test_mode),
    .gclk(s5_clock)
  );

  always_ff @(posedge d1_clock) begin
    d1_seq <= s2_seq;
    d1_epoch <= s2_epoch;
    d1_data <= s2_data;
    d1_parity <= s2_parity;
  end

  always_ff @(posedge d2_clock) begin
    d2_seq <= d1_seq;
    d2_epoch <= d1_epoch;
    d2_data <= d1_data;
    d2_parity <= d1_parity;
  end

  // reset S4, which drives the map outputs
  always_ff @(posedge s4_clock) begin
    if (!rst_n) begin
      s4_seq <= '0;
      s4_epoch <= '0;
      s4_map <= '0;
    end else begin
      s4_seq <= d2_seq;
      s4_epoch <= d2_epoch;
      s4_map <= exit_map;
    end
  end

  always_ff @(posedge s4_clock) begin
    s4_data <= d2_data;
    s4_parity <= d2_parity;
    s4_codes <= lane_codes;
  end

  always_ff @(posedge s5_clock) begin
    s5_seq <= s4_seq;
    s5_epoch <= s4_epoch;
    s5_data <= s4_data;
    s5_parity <= s4_parity;
    s5_map <= s4_map;
    s5_codes <= s4_codes;
    s5_has_entry <= s4_resolved;
    s5_entry <= ent_offset;
  end

  // keep tail chunks until their rewrite
  logic         show_valid;
  logic [5:0]   show_seq;
  logic [3:0]   show_epoch;
  logic [79:0]  show_map;
  logic         rewrite_send;
  logic [5:0]   rewrite_seq;
  logic [3:0]   rewrite_epoch;
  logic [15:0]  rewrite_start;
  logic         rewrite_end_last;
  logic         tail_busy;

  ild_bank_tail u_tail (
    .clk(clk),
    .gated_clk(gated_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .epoch_now(epoch_now),
    .ent_valid(ent_valid),
    .ent_seq(ent_seq),
    .ent_offset(ent_offset),
    .s4_valid(s4_valid),
    .s4_live(s4_live),
    .s4_seq(s4_seq),
    .s4_epoch(s4_epoch),
    .s4_map(s4_map),
    .s5_valid(s5_valid),
    .s5_live(s5_live),
    .s5_has_entry(s5_has_entry),
    .s5_seq(s5_seq),
    .s5_epoch(s5_epoch),
    .s5_map(s5_map),
    .s5_codes(s5_codes),
    .s4_resolved(s4_resolved),
    .show_valid(show_valid),
    .show_seq(show_seq),
    .show_epoch(show_epoch),
    .show_map(show_map),
    .rewrite_send(rewrite_send),
    .rewrite_seq(rewrite_seq),
    .rewrite_epoch(rewrite_epoch),
    .rewrite_start(rewrite_start),
    .rewrite_end_last(rewrite_end_last),
    .rw_req(rw_req),
    .tail_count(tail_count),
    .outstanding_next(outstanding_next),
    .busy(tail_busy)
  );

  // show a tail or S5 ahead of S4, since they are older
  assign map_valid = show_valid || s4_valid;
  assign map_seq = show_valid ? show_seq : s4_seq;
  assign map_epoch = show_valid ? show_epoch : s4_epoch;
  assign map_exit = show_valid ? show_map : s4_map;

  // form the marks of the entry
  logic [15:0] entry_start;
  logic        entry_end_last;
  logic [15:0] entry_end;

  ild_chain_marks u_entry_marks (
    .lane_codes(s5_codes),
    .entry(s5_entry),
    .start(entry_start),
    .end_last(entry_end_last)
  );

  assign entry_end = {entry_end_last, entry_start[15:1]};

  // register the write toward the queue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_valid <= 1'b0;
      wr_rewrite <= 1'b0;
      wr_pending <= 1'b0;
    end else begin
      wr_valid <= s5_live || rewrite_send;
      wr_rewrite <= rewrite_send;
      wr_pending <= s5_live && !s5_has_entry;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      wr_seq <= '0;
      wr_epoch <= '0;
      wr_data <= '0;
      wr_parity <= '0;
      wr_start <= '0;
      wr_end <= '0;
    end else if (s5_valid) begin
      wr_seq <= s5_seq;
      wr_epoch <= s5_epoch;
      wr_data <= s5_data;
      wr_parity <= s5_parity;
      wr_start <= s5_has_entry ? entry_start : '0;
      wr_end <= s5_has_entry ? entry_end : '0;
    end else if (rewrite_send) begin
      wr_seq <= rewrite_seq;
      wr_epoch <= rewrite_epoch;
      wr_data <= '0;
      wr_parity <= '0;
      wr_start <= rewrite_start;
      wr_end <= {rewrite_end_last, rewrite_start[15:1]};
    end else begin
      wr_seq <= '0;
      wr_epoch <= '0;
      wr_data <= '0;
      wr_parity <= '0;
      wr_start <= '0;
      wr_end <= '0;
    end
  end

  // Gate the S6 write register and the tail and rewrite epochs while S2 to S6 hold no work.
  // Keep this enable as it is, because the write register clears itself only while the gate
  // is open, and the wr_* ports follow it in every cycle.
  logic gate_enable;

  assign gate_enable = s2_valid || d1_valid || d2_valid || s4_valid || s5_valid || wr_valid
                       || tail_busy || !rst_n;

  ild_clock_gate u_clock_gate (
    .clk(clk),
    .enable(gate_enable),
    .test_mode(test_mode),
    .gclk(gated_clk)
  );

  // check the dispatch rule
  skid_never_overflows: assert property (@(posedge clk) disable iff (!rst_n)
    !(in_valid && skid_hold));

  // check that the skid and S1 gates open for every load that is used
  skid_loads_when_filled: assert property (@(posedge clk) disable iff (!rst_n)
    !(in_to_skid || skid_hold) || skid_enable);

  s1_loads_when_filled: assert property (@(posedge clk) disable iff (!rst_n)
    !(s0_move || (s1_valid && !s1_move)) || s1_enable);

  pass_loads_when_moving: assert property (@(posedge clk) disable iff (!rst_n)
    !(s1_move || own_stall) || pass_enable);

endmodule
