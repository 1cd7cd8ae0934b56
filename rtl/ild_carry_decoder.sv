// Carry decoder of one thread

module ild_carry_decoder (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         redirect,
  input  logic         dispatch,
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
  output logic         carry_room,
  output logic         done,
  output logic [3:0]   done_offset
);

  // last chunk dispatched
  logic [127:0] last_data;

  always_ff @(posedge clk) begin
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
  logic [3:0]   entry_run_length [2][16];
  logic [15:0]  entry_run_66 [2];
  logic [15:0]  entry_run_67 [2];
  logic [15:0]  entry_run_w [2];

  // decode stage of cycle two
  logic         stage_valid;
  logic         stage_slot;

  // pop an entry once its chunk resolves closed or its decode ends
  logic [1:0] pop;
  logic [1:0] free;

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      pop[e] = entry_valid[e] && (((entry_tag[e] == rseq_plus1) && first_closed) || ((entry_tag[e] == rseq_plus2) && second_closed) || (stage_valid && (stage_slot == 1'(e))));
      free[e] = !entry_valid[e] || pop[e];
    end
  end

  // drop a push whose predecessor has already resolved closed
  logic resolved_before;
  logic resolved_now;
  logic push;
  logic push_slot;

  assign resolved_before = (next_rseq == successor_seq) && !carry_open;
  assign resolved_now = ((rseq_plus1 == successor_seq) && first_closed) || ((rseq_plus2 == successor_seq) && second_closed);
  assign push = dispatch && head_carry_needed && !resolved_before && !resolved_now;
  assign push_slot = !free[0];
  assign carry_room = (entry_valid != 2'b11);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 2'b00;
    end else if (redirect) begin
      entry_valid <= 2'b00;
    end else begin
      for (int e = 0; e < 2; e++) begin
        if (push && (push_slot == 1'(e))) begin
          entry_valid[e] <= 1'b1;
        end else if (pop[e]) begin
          entry_valid[e] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 2; e++) begin
      if (push && (push_slot == 1'(e))) begin
        entry_tag[e] <= successor_seq;
        entry_bytes[e] <= {successor_data, last_data};
      end
    end
  end

  // run data, one cycle after the push
  logic fresh_valid;
  logic fresh_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fresh_valid <= 1'b0;
      fresh_slot <= 1'b0;
    end else begin
      fresh_valid <= push;
      fresh_slot <= push_slot;
    end
  end

  // classify the buffered bytes
  logic [239:0] fresh_bytes;
  logic [29:0]  is_prefix;
  logic [29:0]  is_66;
  logic [29:0]  is_67;
  logic [29:0]  is_rex_w;

  assign fresh_bytes = entry_bytes[fresh_slot];

  always_comb begin
    for (int p = 0; p < 30; p++) begin
      is_66[p] = (fresh_bytes[8*p +: 8] == 8'h66);
      is_67[p] = (fresh_bytes[8*p +: 8] == 8'h67);
      is_rex_w[p] = (fresh_bytes[8*p + 4 +: 4] == 4'h4) && fresh_bytes[8*p + 3];
      case (fresh_bytes[8*p +: 8])
        8'h26, 8'h2E, 8'h36, 8'h3E, 8'h64, 8'h65, 8'h66, 8'h67, 8'hF0, 8'hF2, 8'hF3: is_prefix[p] = 1'b1;
        default: is_prefix[p] = (fresh_bytes[8*p + 4 +: 4] == 4'h4);
      endcase
    end
  end

  // prefix run from every lane position, capped at 15 bytes
  logic [15:0] in_run [16];
  logic [3:0]  run_length [16];
  logic [15:0] run_66;
  logic [15:0] run_67;
  logic [15:0] run_w;

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      in_run[j][0] = is_prefix[j];
      for (int k = 1; k < 15; k++) begin
        in_run[j][k] = in_run[j][k - 1] && is_prefix[j + k];
      end
      in_run[j][15] = 1'b0;
      run_length[j] = 4'd0;
      run_66[j] = 1'b0;
      run_67[j] = 1'b0;
      run_w[j] = 1'b0;
      for (int k = 0; k < 15; k++) begin
        if (in_run[j][k]) begin
          run_length[j] = 4'(k + 1);
        end
        run_66[j] = run_66[j] || (in_run[j][k] && is_66[j + k]);
        run_67[j] = run_67[j] || (in_run[j][k] && is_67[j + k]);
        run_w[j] = run_w[j] || (in_run[j][k] && !in_run[j][k + 1] && is_rex_w[j + k]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_run_ready <= 2'b00;
    end else begin
      for (int e = 0; e < 2; e++) begin
        if (push && (push_slot == 1'(e))) begin
          entry_run_ready[e] <= 1'b0;
        end else if (fresh_valid && (fresh_slot == 1'(e))) begin
          entry_run_ready[e] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 2; e++) begin
      if (fresh_valid && (fresh_slot == 1'(e))) begin
        entry_run_length[e] <= run_length;
        entry_run_66[e] <= run_66;
        entry_run_67[e] <= run_67;
        entry_run_w[e] <= run_w;
      end
    end
  end

  // cycle one: find the opcode position of the open lane
  logic [1:0] match;
  logic       start;
  logic       slot;

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      match[e] = entry_valid[e] && entry_run_ready[e] && (entry_tag[e] == next_rseq);
    end
  end

  assign start = carry_open && (match != 2'b00) && !stage_valid && !redirect;
  assign slot = match[1];

  logic [3:0]   lane_run;
  logic [4:0]   opcode_position;
  logic [287:0] window_bytes;
  logic [47:0]  body;
  logic [5:0]   body_avail;

  assign lane_run = entry_run_length[slot][carry_lane];
  assign opcode_position = 5'(carry_lane) + 5'(lane_run);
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
      stage_valid <= start;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      stage_slot <= slot;
      stage_body <= body;
      stage_avail <= body_avail;
      stage_run <= lane_run;
      stage_lane <= carry_lane;
      stage_66 <= entry_run_66[slot][carry_lane];
      stage_67 <= entry_run_67[slot][carry_lane];
      stage_w <= entry_run_w[slot][carry_lane];
    end
  end

  // cycle two: length of the open instruction
  logic [3:0] length;

  ild_length_decode u_length (
    .body(stage_body),
    .body_avail(stage_avail),
    .run_length(stage_run),
    .f66(stage_66),
    .f67(stage_67),
    .rex_w(stage_w),
    .length(length),
    .open()
  );

  // end position in the successor chunk
  assign done = stage_valid;
  assign done_offset = stage_lane + length;

  // check the buffer
  always_ff @(posedge clk) begin
    if (rst_n && !redirect) begin
      assert (!push || (free != 2'b00));
      assert (!(carry_open && first_present) || (entry_valid[0] && (entry_tag[0] == next_rseq)) || (entry_valid[1] && (entry_tag[1] == next_rseq)));
    end
  end

endmodule
