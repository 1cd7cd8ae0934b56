// Tail chunks and rewrites

module ild_bank_tail (
  input  logic         clk,
  input  logic         gated_clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic [3:0]   epoch_now,
  input  logic         ent_valid,
  input  logic [5:0]   ent_seq,
  input  logic [3:0]   ent_offset,
  input  logic         s4_valid,
  input  logic         s4_live,
  input  logic [5:0]   s4_seq,
  input  logic [3:0]   s4_epoch,
  input  logic [79:0]  s4_map,
  input  logic         s5_valid,
  input  logic         s5_live,
  input  logic         s5_has_entry,
  input  logic [5:0]   s5_seq,
  input  logic [3:0]   s5_epoch,
  input  logic [79:0]  s5_map,
  input  logic [79:0]  s5_codes,
  output logic         s4_resolved,
  output logic         show_valid,
  output logic [5:0]   show_seq,
  output logic [3:0]   show_epoch,
  output logic [79:0]  show_map,
  output logic         rewrite_send,
  output logic [5:0]   rewrite_seq,
  output logic [3:0]   rewrite_epoch,
  output logic [15:0]  rewrite_start,
  output logic         rewrite_end_last,
  output logic         rw_req,
  output logic [1:0]   tail_count,
  output logic         outstanding_next,
  output logic         busy
);

  // Depths from the bounds in the specification, section Tails and rewrites: at most 8
  // chunks are outstanding after the first late one, and the rewrite queue has sent one
  // rewrite before the eighth can enter it.
  localparam int TAIL_DEPTH = 8;
  localparam int REWRITE_DEPTH = 7;
  localparam int OUTSTANDING_DEPTH = 8;

  // Counts reach one past the depth, so the bound checks can see an overflow.
  localparam int TAIL_POINTER_BITS = $clog2(TAIL_DEPTH);
  localparam int TAIL_COUNT_BITS = $clog2(TAIL_DEPTH + 2);
  localparam int REWRITE_POINTER_BITS = $clog2(REWRITE_DEPTH);
  localparam int REWRITE_COUNT_BITS = $clog2(REWRITE_DEPTH + 2);
  localparam int TOTAL_BITS = $clog2(TAIL_DEPTH + REWRITE_DEPTH + 4);

  typedef struct packed {
    logic [5:0]  seq;
    logic [79:0] map;
    logic [79:0] codes;
  } tail_t;

  // The end marks are the start marks shifted down by one, with end_last on top.
  typedef struct packed {
    logic [5:0]  seq;
    logic [15:0] start;
    logic        end_last;
  } rewrite_t;

  // Keep one epoch per queue, since a redirect empties the bank long before a chunk of the
  // new epoch can reach S6.
  tail_t                         tails [TAIL_DEPTH];
  logic [TAIL_POINTER_BITS-1:0]  tail_read;
  logic [TAIL_POINTER_BITS-1:0]  tail_write;
  logic [TAIL_COUNT_BITS-1:0]    tails_held;
  logic [3:0]                    tail_epoch;

  rewrite_t                         rewrites [REWRITE_DEPTH];
  logic [REWRITE_POINTER_BITS-1:0]  rewrite_read;
  logic [REWRITE_POINTER_BITS-1:0]  rewrite_write;
  logic [REWRITE_COUNT_BITS-1:0]    rewrites_held;

  function automatic logic [TAIL_POINTER_BITS-1:0] tail_after(logic [TAIL_POINTER_BITS-1:0] pointer);
    return (pointer == TAIL_POINTER_BITS'(TAIL_DEPTH - 1)) ? '0 : pointer + 1'b1;
  endfunction

  function automatic logic [REWRITE_POINTER_BITS-1:0] rewrite_after(logic [REWRITE_POINTER_BITS-1:0] pointer);
    return (pointer == REWRITE_POINTER_BITS'(REWRITE_DEPTH - 1)) ? '0 : pointer + 1'b1;
  endfunction

  // resolved chunk awaiting marks
  logic        resolved_valid;
  logic [5:0]  resolved_seq;
  logic [3:0]  resolved_epoch;
  logic [3:0]  resolved_entry;
  logic [79:0] resolved_codes;

  // drop stale work
  logic tail_flush;
  logic rewrite_flush;
  logic tails_any;
  logic tails_many;
  logic show_live;
  logic resolved_live;
  logic s5_unresolved;

  assign tail_flush = (tails_held != '0) && (tail_epoch != epoch_now);
  assign rewrite_flush = (rewrites_held != '0) && (rewrite_epoch != epoch_now);
  assign tails_any = (tails_held != '0) && !tail_flush;
  assign tails_many = (tails_held > TAIL_COUNT_BITS'(1)) && !tail_flush;
  assign show_live = show_valid && (show_epoch == epoch_now);
  assign resolved_live = resolved_valid && (resolved_epoch == epoch_now);
  assign s5_unresolved = s5_live && !s5_has_entry;

  // S5 without its entry, stale or not
  logic s5_waiting;

  assign s5_waiting = s5_valid && !s5_has_entry;

  // match entry to shown chunk
  logic [5:0] shown_seq;
  logic       hit;

  assign shown_seq = show_valid ? show_seq : s4_seq;
  assign hit = ent_valid && (show_valid || s4_valid) && (ent_seq == shown_seq);
  assign s4_resolved = hit && !show_valid;

  // Prepare every count and the next shown chunk for both outcomes and let the match select
  // last, since the entry arrives late in the cycle.
  logic       push_miss;
  logic       push_hit;
  logic       pop_hit;
  logic [TAIL_COUNT_BITS-1:0] tails_base;
  logic [TAIL_COUNT_BITS-1:0] tails_miss;
  logic [TAIL_COUNT_BITS-1:0] tails_hit;

  assign push_miss = s5_unresolved;
  assign push_hit = s5_unresolved && (tails_any || !show_valid);
  assign pop_hit = show_valid && tails_any;
  assign tails_base = tail_flush ? '0 : tails_held;
  assign tails_miss = tails_base + TAIL_COUNT_BITS'(push_miss);
  assign tails_hit = tails_base - TAIL_COUNT_BITS'(pop_hit) + TAIL_COUNT_BITS'(push_hit);

  // count the rewrites
  logic       rewrite_push;
  logic [REWRITE_COUNT_BITS-1:0] rewrites_base;
  logic [REWRITE_COUNT_BITS-1:0] rewrites_next;

  assign rewrite_push = resolved_live;
  assign rewrite_send = !s5_valid && (rewrites_held != '0) && !rewrite_flush;
  assign rewrites_base = rewrite_flush ? '0 : rewrites_held;
  assign rewrites_next = rewrites_base + REWRITE_COUNT_BITS'(rewrite_push) - REWRITE_COUNT_BITS'(rewrite_send);

  // gather the outstanding work
  logic       outstanding_miss;
  logic       outstanding_hit;
  logic [TOTAL_BITS-1:0] total_miss;
  logic [TOTAL_BITS-1:0] total_hit;
  logic [1:0] count_miss;
  logic [1:0] count_hit;

  assign outstanding_miss = (tails_miss != '0) || (rewrites_next != '0);
  assign outstanding_hit = (tails_hit != '0) || show_live || (rewrites_next != '0);
  assign outstanding_next = hit ? outstanding_hit : outstanding_miss;
  assign total_miss = TOTAL_BITS'(tails_miss) + TOTAL_BITS'(rewrites_next);
  assign total_hit = TOTAL_BITS'(tails_hit) + TOTAL_BITS'(show_live) + TOTAL_BITS'(rewrites_next);
  assign count_miss = (total_miss > TOTAL_BITS'(3)) ? 2'd3 : total_miss[1:0];
  assign count_hit = (total_hit > TOTAL_BITS'(3)) ? 2'd3 : total_hit[1:0];

  // next shown chunk per outcome
  logic [TAIL_POINTER_BITS-1:0] next_read;
  logic        miss_valid;
  logic [5:0]  miss_seq;
  logic [3:0]  miss_epoch;
  logic [79:0] miss_map;
  logic        hit_valid;
  logic [5:0]  hit_seq;
  logic [3:0]  hit_epoch;
  logic [79:0] hit_map;

  assign next_read = tail_after(tail_read);

  always_comb begin
    if (tails_any) begin
      miss_valid = 1'b1;
      miss_seq = show_seq;
      miss_epoch = show_epoch;
      miss_map = show_map;
    end else if (s5_unresolved) begin
      miss_valid = 1'b1;
      miss_seq = s5_seq;
      miss_epoch = s5_epoch;
      miss_map = s5_map;
    end else begin
      miss_valid = s4_live;
      miss_seq = s4_seq;
      miss_epoch = s4_epoch;
      miss_map = s4_map;
    end

    if (tails_many) begin
      hit_valid = show_valid;
      hit_seq = tails[next_read].seq;
      hit_epoch = tail_epoch;
      hit_map = tails[next_read].map;
    end else if (tails_any && s5_unresolved) begin
      hit_valid = show_valid;
      hit_seq = s5_seq;
      hit_epoch = s5_epoch;
      hit_map = s5_map;
    end else begin
      hit_valid = show_valid && s4_live;
      hit_seq = s4_seq;
      hit_epoch = s4_epoch;
      hit_map = s4_map;
    end
  end

  // update the control registers
  logic                            tail_pop;
  logic                            tail_push;
  logic [TAIL_POINTER_BITS-1:0]    tail_first;
  logic [REWRITE_POINTER_BITS-1:0] rewrite_first;
  logic                            show_valid_next;

  assign tail_pop = hit && pop_hit;
  assign tail_push = hit ? push_hit : push_miss;
  assign tail_first = tail_flush ? tail_write : tail_read;
  assign rewrite_first = rewrite_flush ? rewrite_write : rewrite_read;
  assign show_valid_next = hit ? hit_valid : miss_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_read <= '0;
      tail_write <= '0;
      tails_held <= '0;
      rewrite_read <= '0;
      rewrite_write <= '0;
      rewrites_held <= '0;
      resolved_valid <= 1'b0;
      show_valid <= 1'b0;
      rw_req <= 1'b0;
      tail_count <= '0;
    end else begin
      tail_read <= tail_pop ? tail_after(tail_first) : tail_first;
      tail_write <= tail_push ? tail_after(tail_write) : tail_write;
      tails_held <= hit ? tails_hit : tails_miss;
      rewrite_read <= rewrite_send ? rewrite_after(rewrite_first) : rewrite_first;
      rewrite_write <= rewrite_push ? rewrite_after(rewrite_write) : rewrite_write;
      rewrites_held <= rewrites_next;
      resolved_valid <= hit && show_live;
      show_valid <= show_valid_next;
      rw_req <= rewrite_push;
      tail_count <= hit ? count_hit : count_miss;
    end
  end

  // Write the slot behind the last tail whenever S5 may push, since a write that the entry
  // turns into a late resolve lands in a free slot. A stale S5 chunk writes it too, because
  // every held tail is then stale and is flushed at the same edge.
  logic [TAIL_DEPTH-1:0] tail_entry_enable;
  logic [TAIL_DEPTH-1:0] tail_entry_clock;

  for (genvar k = 0; k < TAIL_DEPTH; k++) begin : g_tail_entry
    assign tail_entry_enable[k] = (s5_waiting && (tail_write == TAIL_POINTER_BITS'(k))) || !rst_n;

    ild_clock_gate u_tail_entry_gate (
      .clk(clk),
      .enable(tail_entry_enable[k]),
      .test_mode(test_mode),
      .gclk(tail_entry_clock[k])
    );

    // Each entry is a register of its own under its own clock, and the store is read
    // through wires, so that no tool takes the store for a memory with eight clocks.
    tail_t entry;

    always_ff @(posedge tail_entry_clock[k]) begin
      entry <= '{seq: s5_seq, map: s5_map, codes: s5_codes};
    end

    assign tails[k] = entry;
  end

  always_ff @(posedge gated_clk) begin
    if (s5_unresolved) begin
      tail_epoch <= s5_epoch;
    end
  end

  // Load the shown chunk whenever it can be valid after the edge. Its value is not used
  // while show_valid is low.
  logic show_enable;
  logic show_clock;

  assign show_enable = (tails_held != '0) || s5_waiting || s4_valid || !rst_n;

  ild_clock_gate u_show_gate (
    .clk(clk),
    .enable(show_enable),
    .test_mode(test_mode),
    .gclk(show_clock)
  );

  always_ff @(posedge show_clock) begin
    show_seq <= hit ? hit_seq : miss_seq;
    show_epoch <= hit ? hit_epoch : miss_epoch;
    show_map <= hit ? hit_map : miss_map;
  end

  // Take the lane codes of the shown chunk every cycle, so the entry drives only the valid
  // bit and the entry register.
  logic resolved_enable;
  logic resolved_clock;

  assign resolved_enable = show_valid || !rst_n;

  ild_clock_gate u_resolved_gate (
    .clk(clk),
    .enable(resolved_enable),
    .test_mode(test_mode),
    .gclk(resolved_clock)
  );

  always_ff @(posedge resolved_clock) begin
    resolved_seq <= show_seq;
    resolved_epoch <= show_epoch;
    resolved_entry <= ent_offset;
    if (tails_held != '0) begin
      resolved_codes <= tails[tail_read].codes;
    end else begin
      resolved_codes <= s5_codes;
    end
  end

  // form the entry's marks
  logic [15:0] resolved_start;
  logic        resolved_end_last;

  ild_chain_marks u_resolved_marks (
    .lane_codes(resolved_codes),
    .entry(resolved_entry),
    .start(resolved_start),
    .end_last(resolved_end_last)
  );

  // write the rewrite store by entry
  logic [REWRITE_DEPTH-1:0] rewrite_entry_enable;
  logic [REWRITE_DEPTH-1:0] rewrite_entry_clock;

  for (genvar k = 0; k < REWRITE_DEPTH; k++) begin : g_rewrite_entry
    assign rewrite_entry_enable[k] = (resolved_valid && (rewrite_write == REWRITE_POINTER_BITS'(k))) || !rst_n;

    ild_clock_gate u_rewrite_entry_gate (
      .clk(clk),
      .enable(rewrite_entry_enable[k]),
      .test_mode(test_mode),
      .gclk(rewrite_entry_clock[k])
    );

    rewrite_t entry;

    always_ff @(posedge rewrite_entry_clock[k]) begin
      entry <= '{seq: resolved_seq, start: resolved_start, end_last: resolved_end_last};
    end

    assign rewrites[k] = entry;
  end

  always_ff @(posedge gated_clk) begin
    if (rewrite_push) begin
      rewrite_epoch <= resolved_epoch;
    end
  end

  // drive the head rewrite
  assign rewrite_seq = rewrites[rewrite_read].seq;
  assign rewrite_start = rewrites[rewrite_read].start;
  assign rewrite_end_last = rewrites[rewrite_read].end_last;

  assign busy = (tails_held != '0) || resolved_valid || (rewrites_held != '0) || show_valid;

  // check the queue bounds
  logic [TAIL_COUNT_BITS-1:0] tails_next;
  logic [TOTAL_BITS-1:0]      outstanding;
  logic [5:0] head_seq;

  assign tails_next = hit ? tails_hit : tails_miss;
  assign outstanding = TOTAL_BITS'(tails_held) + TOTAL_BITS'(resolved_valid) + TOTAL_BITS'(rewrites_held);
  assign head_seq = tails[tail_read].seq;

  tail_never_overflows: assert property (@(posedge clk) disable iff (!rst_n)
    tails_next <= TAIL_COUNT_BITS'(TAIL_DEPTH));

  rewrite_never_overflows: assert property (@(posedge clk) disable iff (!rst_n)
    rewrites_next <= REWRITE_COUNT_BITS'(REWRITE_DEPTH));

  outstanding_within_bound: assert property (@(posedge clk) disable iff (!rst_n)
    outstanding <= TOTAL_BITS'(OUTSTANDING_DEPTH));

  show_is_tail_head: assert property (@(posedge clk) disable iff (!rst_n)
    !(show_valid && tails_any) || (show_seq == head_seq));

  stale_s5_meets_no_live_tail: assert property (@(posedge clk) disable iff (!rst_n)
    !(s5_valid && !s5_live && tails_any));

  show_loads_when_valid: assert property (@(posedge clk) disable iff (!rst_n)
    !show_valid_next || show_enable);

  tails_share_epoch: assert property (@(posedge clk) disable iff (!rst_n)
    !(s5_unresolved && tails_any) || (s5_epoch == tail_epoch));

  show_is_s5: assert property (@(posedge clk) disable iff (!rst_n)
    !(show_valid && !tails_any && show_live) || (s5_unresolved && (show_seq == s5_seq)));

endmodule
