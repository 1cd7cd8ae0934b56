// Carry decoder of one thread

module ild_carry_decoder (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         redirect,
  input  logic         dispatch,
  input  logic         head_valid,
  input  logic         head_carry_needed,
  input  logic [1:0]   head_chunk_valid,
  input  logic [4:0]   head_row,
  input  logic [255:0] head_data,
  input  logic [5:0]   next_rseq,
  input  logic         carry_open,
  input  logic [3:0]   carry_lane,
  input  logic         first_present,
  input  logic         first_closed,
  input  logic         second_closed,
  input  logic         first_open,
  input  logic         second_open,
  output logic         carry_room,
  output logic         done,
  output logic [3:0]   done_offset
);

  // last chunk dispatched
  // The gates of this register and of the entries open while the capture head is
  // valid, a registered superset of the dispatch, and the registers keep their
  // multiplexers. The dispatch itself waits for the banks' stop outputs and comes
  // too late for a gate's enable.
  logic         last_chunk_enable;
  logic         last_chunk_clock;
  logic [127:0] last_data;

  assign last_chunk_enable = head_valid || !rst_n;

  ild_clock_gate u_last_chunk_gate (
    .clk(clk),
    .enable(last_chunk_enable),
    .test_mode(test_mode),
    .gclk(last_chunk_clock)
  );

  always_ff @(posedge last_chunk_clock) begin
    if (dispatch) begin
      last_data <= head_chunk_valid[1] ? head_data[255:128] : head_data[127:0];
    end
  end

  // first chunk of the head group
  logic [5:0]   successor_seq;
  logic [111:0] successor_data;

  assign successor_seq = {head_row, !head_chunk_valid[0]};
  assign successor_data = head_chunk_valid[0] ? head_data[111:0] : head_data[239:128];

  // resolve pointer neighbours
  logic [5:0] rseq_plus1;
  logic [5:0] rseq_plus2;

  assign rseq_plus1 = next_rseq + 6'd1;
  assign rseq_plus2 = next_rseq + 6'd2;

  // buffer entries
  // Each entry holds chunk s bytes 0..15 and chunk s+1 bytes 0..13, tagged
  // with s+1, the first chunk of the group that pushed it at its dispatch.
  logic [1:0]   entry_valid;
  logic [5:0]   entry_tag [2];
  logic [239:0] entry_bytes [2];
  logic [1:0]   entry_run_ready;
  logic [15:0][4:0] entry_opcode [2];
  logic [15:0]  entry_run_66 [2];
  logic [15:0]  entry_run_67 [2];
  logic [15:0]  entry_run_w [2];

  // decode stage of cycle two
  logic         stage_valid;
  logic         stage_slot;

  // tag compares against the resolve pointer
  logic [1:0] tag_now;
  logic [1:0] tag_plus1;
  logic [1:0] tag_plus2;

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      tag_now[e] = (entry_tag[e] == next_rseq);
      tag_plus1[e] = (entry_tag[e] == rseq_plus1);
      tag_plus2[e] = (entry_tag[e] == rseq_plus2);
    end
  end

  // pop an entry once its chunk resolves closed or its decode ends
  logic [1:0] pop;

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      pop[e] = entry_valid[e] && ((tag_plus1[e] && first_closed) || (tag_plus2[e] && second_closed) || (stage_valid && (stage_slot == 1'(e))));
    end
  end

  // write the bytes into a free slot
  // Pick the slot and write the bytes from registers alone: a group that needs
  // an entry is dispatched only while a slot is free. The resolver's outcome
  // only decides whether the entry turns valid.
  logic write;
  logic write_slot;

  assign write = dispatch && head_carry_needed;
  assign write_slot = entry_valid[0];
  assign carry_room = (entry_valid != 2'b11);

  // drop a push whose predecessor has already resolved closed
  logic resolved_before;
  logic resolved_now;
  logic push;

  assign resolved_before = (next_rseq == successor_seq) && !carry_open;
  assign resolved_now = ((rseq_plus1 == successor_seq) && first_closed) || ((rseq_plus2 == successor_seq) && second_closed);
  assign push = write && !resolved_before && !resolved_now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 2'b00;
    end else if (redirect) begin
      entry_valid <= 2'b00;
    end else begin
      for (int e = 0; e < 2; e++) begin
        if (push && (write_slot == 1'(e))) begin
          entry_valid[e] <= 1'b1;
        end else if (pop[e]) begin
          entry_valid[e] <= 1'b0;
        end
      end
    end
  end

  // gate each slot's bytes and tag on its write
  logic [1:0] entry_enable;
  logic [1:0] entry_clock;

  for (genvar e = 0; e < 2; e++) begin : g_entry
    assign entry_enable[e] = (head_valid && head_carry_needed && (write_slot == 1'(e))) || !rst_n;

    ild_clock_gate u_entry_gate (
      .clk(clk),
      .enable(entry_enable[e]),
      .test_mode(test_mode),
      .gclk(entry_clock[e])
    );

    // Each entry is a register of its own under its own clock, read through the
    // arrays, so that no tool takes an array for a memory with several clocks.
    logic [5:0]   tag;
    logic [239:0] bytes;

    always_ff @(posedge entry_clock[e]) begin
      if (write && (write_slot == 1'(e))) begin
        tag <= successor_seq;
        bytes <= {successor_data, last_data};
      end
    end

    assign entry_tag[e] = tag;
    assign entry_bytes[e] = bytes;
  end

  // run data pipeline, two cycles after the push
  // Cancel the run data in flight on a redirect or a new write into its slot,
  // so a slot only turns ready with run data of its own bytes.
  logic class_valid;
  logic class_slot;
  logic scan_valid;
  logic scan_slot;
  logic class_cancel;

  assign class_cancel = redirect || (write && (write_slot == class_slot));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      class_valid <= 1'b0;
      scan_valid <= 1'b0;
    end else begin
      class_valid <= push && !redirect;
      scan_valid <= class_valid && !class_cancel;
    end
  end

  always_ff @(posedge clk) begin
    class_slot <= write_slot;
    scan_slot <= class_slot;
  end

  // pipeline cycle one: classify the buffered bytes
  logic [239:0] class_bytes;
  logic [29:0]  is_prefix;
  logic [29:0]  is_66;
  logic [29:0]  is_67;
  logic [29:0]  is_rex_w;

  assign class_bytes = entry_bytes[class_slot];

  always_comb begin
    for (int p = 0; p < 30; p++) begin
      is_66[p] = (class_bytes[8*p +: 8] == 8'h66);
      is_67[p] = (class_bytes[8*p +: 8] == 8'h67);
      is_rex_w[p] = (class_bytes[8*p + 4 +: 4] == 4'h4) && class_bytes[8*p + 3];
      case (class_bytes[8*p +: 8])
        8'h26, 8'h2E, 8'h36, 8'h3E, 8'h64, 8'h65, 8'h66, 8'h67, 8'hF0, 8'hF2, 8'hF3: is_prefix[p] = 1'b1;
        default: is_prefix[p] = (class_bytes[8*p + 4 +: 4] == 4'h4);
      endcase
    end
  end

  // gate the class registers on a valid class cycle
  logic        prefix_class_enable;
  logic        prefix_class_clock;
  logic [29:0] scan_prefix;
  logic [29:0] scan_66;
  logic [29:0] scan_67;
  logic [29:0] scan_rex_w;

  assign prefix_class_enable = class_valid || !rst_n;

  ild_clock_gate u_prefix_class_gate (
    .clk(clk),
    .enable(prefix_class_enable),
    .test_mode(test_mode),
    .gclk(prefix_class_clock)
  );

  always_ff @(posedge prefix_class_clock) begin
    scan_prefix <= is_prefix;
    scan_66 <= is_66;
    scan_67 <= is_67;
    scan_rex_w <= is_rex_w;
  end

  // pipeline cycle two: log-step run scan
  // span level k at p: positions p to p+2^k-1
  // Treat position 30, past the buffer, as a stop: only a capped run reaches it.
  logic [30:0] span_pass [5];
  logic [4:0]  span_stop [5][31];
  logic [30:0] span_66 [5];
  logic [30:0] span_67 [5];
  logic [30:0] span_w [5];

  always_comb begin
    for (int p = 0; p < 31; p++) begin
      span_stop[0][p] = 5'(p);
      if (p < 30) begin
        span_pass[0][p] = scan_prefix[p];
        span_66[0][p] = scan_66[p];
        span_67[0][p] = scan_67[p];
        span_w[0][p] = (p > 0) && scan_rex_w[(p > 0) ? p - 1 : 0];
      end else begin
        span_pass[0][p] = 1'b0;
        span_66[0][p] = 1'b0;
        span_67[0][p] = 1'b0;
        span_w[0][p] = 1'b0;
      end
    end
    for (int k = 0; k < 4; k++) begin
      for (int p = 0; p < 31; p++) begin
        if (p + (1 << k) < 31) begin
          span_pass[k + 1][p] = span_pass[k][p] && span_pass[k][p + (1 << k)];
          span_stop[k + 1][p] = span_pass[k][p] ? span_stop[k][p + (1 << k)] : span_stop[k][p];
          span_66[k + 1][p] = span_66[k][p] || (span_pass[k][p] && span_66[k][p + (1 << k)]);
          span_67[k + 1][p] = span_67[k][p] || (span_pass[k][p] && span_67[k][p + (1 << k)]);
          span_w[k + 1][p] = span_pass[k][p] ? span_w[k][p + (1 << k)] : span_w[k][p];
        end else begin
          span_pass[k + 1][p] = 1'b0;
          span_stop[k + 1][p] = span_pass[k][p] ? 5'd30 : span_stop[k][p];
          span_66[k + 1][p] = span_66[k][p];
          span_67[k + 1][p] = span_67[k][p];
          span_w[k + 1][p] = span_pass[k][p] ? 1'b0 : span_w[k][p];
        end
      end
    end
  end

  // opcode position and flags per lane
  logic [15:0][4:0] lane_opcode;
  logic [15:0] lane_66;
  logic [15:0] lane_67;
  logic [15:0] lane_w;

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      lane_opcode[j] = span_pass[4][j] ? 5'(j + 15) : span_stop[4][j];
      lane_66[j] = span_66[4][j];
      lane_67[j] = span_67[4][j];
      lane_w[j] = scan_prefix[j] && span_w[4][j];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_run_ready <= 2'b00;
    end else begin
      for (int e = 0; e < 2; e++) begin
        if (write && (write_slot == 1'(e))) begin
          entry_run_ready[e] <= 1'b0;
        end else if (scan_valid && (scan_slot == 1'(e))) begin
          entry_run_ready[e] <= 1'b1;
        end
      end
    end
  end

  // gate each slot's run data on its scan result
  logic [1:0] entry_run_enable;
  logic [1:0] entry_run_clock;

  for (genvar e = 0; e < 2; e++) begin : g_entry_run
    assign entry_run_enable[e] = (scan_valid && (scan_slot == 1'(e))) || !rst_n;

    ild_clock_gate u_entry_run_gate (
      .clk(clk),
      .enable(entry_run_enable[e]),
      .test_mode(test_mode),
      .gclk(entry_run_clock[e])
    );

    logic [15:0][4:0] opcode;
    logic [15:0] run_66;
    logic [15:0] run_67;
    logic [15:0] run_w;

    always_ff @(posedge entry_run_clock[e]) begin
      opcode <= lane_opcode;
      run_66 <= lane_66;
      run_67 <= lane_67;
      run_w <= lane_w;
    end

    assign entry_opcode[e] = opcode;
    assign entry_run_66[e] = run_66;
    assign entry_run_67[e] = run_67;
    assign entry_run_w[e] = run_w;
  end

  // registered entry of the open chunk
  // Choose the slot a cycle ahead from the resolver's outcome, so the first
  // decode cycle starts from registers alone.
  logic       open_next;
  logic [1:0] hit_next;
  logic [1:0] hit;

  assign open_next = !redirect && ((carry_open && !stage_valid) || first_open || second_open);

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      hit_next[e] = open_next && entry_valid[e] && !pop[e] && (entry_run_ready[e] || (scan_valid && (scan_slot == 1'(e))))
                    && (carry_open ? tag_now[e] : (first_open ? tag_plus1[e] : tag_plus2[e]));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit <= 2'b00;
    end else begin
      hit <= hit_next;
    end
  end

  // cycle one: find the opcode position of the open lane
  logic start;
  logic slot;

  assign start = (hit != 2'b00) && !stage_valid;
  assign slot = hit[1];

  logic [4:0]   opcode_position;
  logic [287:0] window_bytes;
  logic [47:0]  body;
  logic [5:0]   body_avail;

  assign opcode_position = entry_opcode[slot][carry_lane];
  assign window_bytes = {48'd0, entry_bytes[slot]};

  always_comb begin
    for (int k = 0; k < 6; k++) begin
      body[8*k +: 8] = window_bytes[8 * (6'(opcode_position) + 6'(k)) +: 8];
      body_avail[k] = (6'(opcode_position) + 6'(k) <= 6'd29);
    end
  end

  // cycle two registers
  logic [47:0] stage_body;
  logic [5:0]  stage_avail;
  logic [3:0]  stage_run;
  logic [3:0]  stage_lane;
  logic        stage_66;
  logic        stage_67;
  logic        stage_w;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= start && !redirect;
    end
  end

  // gate the stage registers on a decode start
  logic stage_enable;
  logic stage_clock;

  assign stage_enable = start || !rst_n;

  ild_clock_gate u_stage_gate (
    .clk(clk),
    .enable(stage_enable),
    .test_mode(test_mode),
    .gclk(stage_clock)
  );

  always_ff @(posedge stage_clock) begin
    stage_slot <= slot;
    stage_body <= body;
    stage_avail <= body_avail;
    stage_run <= 4'(opcode_position - 5'(carry_lane));
    stage_lane <= carry_lane;
    stage_66 <= entry_run_66[slot][carry_lane];
    stage_67 <= entry_run_67[slot][carry_lane];
    stage_w <= entry_run_w[slot][carry_lane];
  end

  // cycle two: length of the open instruction
  logic [3:0] length;
  logic       length_open;

  ild_length_decode u_length (
    .body(stage_body),
    .body_avail(stage_avail),
    .run_length(stage_run),
    .f66(stage_66),
    .f67(stage_67),
    .rex_w(stage_w),
    .length(length),
    .open(length_open)
  );

  // end position in the successor chunk
  assign done = stage_valid;
  assign done_offset = stage_lane + length;

  // check the buffer and the registered slot choice
  logic [1:0] match;

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      match[e] = entry_valid[e] && entry_run_ready[e] && tag_now[e];
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && !redirect) begin
      assert (!write || !entry_valid[write_slot]);
      assert (!(carry_open && first_present) || (entry_valid[0] && tag_now[0]) || (entry_valid[1] && tag_now[1]));
      assert (hit != 2'b11);
      assert (!(carry_open && !stage_valid) || (hit == match));
      assert (carry_open || (hit == 2'b00));
      assert (!stage_valid || !length_open || (stage_run == 4'd15));
    end
  end

endmodule
