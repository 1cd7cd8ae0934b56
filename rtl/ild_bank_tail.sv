// Tail chunks and rewrites

module ild_bank_tail (
  input  logic         clk,
  input  logic         gated_clk,
  input  logic         rst_n,
  input  logic [3:0]   epoch_now,
  input  logic         push_valid,
  input  logic         push_candidate,
  input  logic [5:0]   push_seq,
  input  logic [3:0]   push_epoch,
  input  logic [79:0]  push_map,
  input  logic [255:0] push_starts,
  input  logic [15:0]  push_end_last,
  input  logic         ent_valid,
  input  logic [5:0]   ent_seq,
  input  logic [3:0]   ent_offset,
  input  logic         slot_free,
  output logic         show_valid,
  output logic [5:0]   show_seq,
  output logic [3:0]   show_epoch,
  output logic [79:0]  show_map,
  output logic         rewrite_send,
  output logic         rewrite_write,
  output logic [5:0]   rewrite_seq,
  output logic [3:0]   rewrite_epoch,
  output logic [15:0]  rewrite_start,
  output logic [15:0]  rewrite_end,
  output logic         rw_req,
  output logic [1:0]   tail_count,
  output logic         busy
);

  typedef struct packed {
    logic [5:0]   seq;
    logic [3:0]   epoch;
    logic [255:0] starts;
    logic [15:0]  end_last;
    logic         resolved;
    logic [3:0]   entry;
  } tail_t;

  typedef struct packed {
    logic [5:0]  seq;
    logic [3:0]  epoch;
    logic [79:0] map;
  } unresolved_t;

  // Tails hold their mark tables in chunk order. The maps of the unresolved ones sit in a
  // second queue whose head drives the map outputs directly.
  logic [1:0]  tail_valid;
  tail_t       tail [2];
  logic [1:0]  unresolved_valid;
  unresolved_t unresolved [2];
  logic        rewrite_ready;

  logic [5:0] head_seq;
  logic       head_resolved;
  logic [3:0] head_entry;
  logic [3:0] head_epoch;

  assign head_seq = tail[0].seq;
  assign head_epoch = tail[0].epoch;

  logic [3:0] tail_epoch_1;
  logic [3:0] unresolved_epoch_0;
  logic [3:0] unresolved_epoch_1;

  assign tail_epoch_1 = tail[1].epoch;
  assign unresolved_epoch_0 = unresolved[0].epoch;
  assign unresolved_epoch_1 = unresolved[1].epoch;
  assign head_resolved = tail[0].resolved;
  assign head_entry = tail[0].entry;

  // Every tail and map held belongs to the same epoch, since a redirect empties the bank
  // long before a chunk of the new epoch can reach S6. The head alone decides the flush.
  logic head_epoch_ok;
  logic tail_flush;
  logic unresolved_flush;

  assign head_epoch_ok = (head_epoch == epoch_now);
  assign tail_flush = tail_valid[0] && !head_epoch_ok;
  assign unresolved_flush = unresolved_valid[0] && (unresolved_epoch_0 != epoch_now);

  // resolve the oldest unresolved tail
  logic       resolve;
  logic [1:0] resolve_slot;
  logic       push_resolved;

  assign resolve = ent_valid && unresolved_valid[0] && (ent_seq == unresolved[0].seq);
  assign resolve_slot[0] = resolve && tail_valid[0] && !tail[0].resolved;
  assign resolve_slot[1] = resolve && !resolve_slot[0];
  assign push_resolved = ent_valid && (ent_seq == push_seq);

  tail_t resolved_tail [2];
  tail_t pushed_tail;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      resolved_tail[k] = tail[k];
      if (resolve_slot[k]) begin
        resolved_tail[k].resolved = 1'b1;
        resolved_tail[k].entry = ent_offset;
      end
    end
    pushed_tail.seq = push_seq;
    pushed_tail.epoch = push_epoch;
    pushed_tail.starts = push_starts;
    pushed_tail.end_last = push_end_last;
    pushed_tail.resolved = push_resolved;
    pushed_tail.entry = ent_offset;
  end

  // send the head's rewrite in a free write slot, then pop it
  logic rewrite_load;

  assign rewrite_send = rewrite_ready && slot_free;
  assign rewrite_write = rewrite_send && head_epoch_ok;
  assign rewrite_load = tail_valid[0] && head_resolved && !rewrite_ready;

  // compact the tail queue
  logic  keep_tail [2];
  logic  tail_valid_next [2];
  tail_t tail_next [2];

  always_comb begin
    keep_tail[0] = tail_valid[0] && !rewrite_send;
    keep_tail[1] = tail_valid[1];
    tail_valid_next[0] = keep_tail[0] || keep_tail[1] || push_valid;
    tail_valid_next[1] = (keep_tail[0] && keep_tail[1]) || ((keep_tail[0] || keep_tail[1]) && push_valid);
    if (keep_tail[0]) begin
      tail_next[0] = resolved_tail[0];
    end else if (keep_tail[1]) begin
      tail_next[0] = resolved_tail[1];
    end else begin
      tail_next[0] = pushed_tail;
    end
    if (keep_tail[0] && keep_tail[1]) begin
      tail_next[1] = resolved_tail[1];
    end else begin
      tail_next[1] = pushed_tail;
    end
  end

  // Compact the unresolved queue. The entry match comes late in the cycle, so it selects
  // last between the two prepared outcomes.
  logic        push_unresolved;
  logic        unresolved_valid_next [2];
  unresolved_t unresolved_next [2];
  unresolved_t pushed_unresolved;
  unresolved_t kept_head;
  unresolved_t popped_head;

  assign pushed_unresolved = '{seq: push_seq, epoch: push_epoch, map: push_map};
  assign push_unresolved = push_valid && !push_resolved;
  assign kept_head = unresolved_valid[0] ? unresolved[0] : pushed_unresolved;
  assign popped_head = unresolved_valid[1] ? unresolved[1] : pushed_unresolved;

  always_comb begin
    if (resolve) begin
      unresolved_valid_next[0] = unresolved_valid[1] || push_unresolved;
      unresolved_valid_next[1] = unresolved_valid[1] && push_unresolved;
      unresolved_next[0] = popped_head;
      unresolved_next[1] = pushed_unresolved;
    end else begin
      unresolved_valid_next[0] = unresolved_valid[0] || push_unresolved;
      unresolved_valid_next[1] = unresolved_valid[1] || (unresolved_valid[0] && push_unresolved);
      unresolved_next[0] = kept_head;
      unresolved_next[1] = unresolved_valid[1] ? unresolved[1] : pushed_unresolved;
    end
  end

  // update the control registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_valid <= '0;
      unresolved_valid <= '0;
      rewrite_ready <= 1'b0;
      rw_req <= 1'b0;
      tail_count <= '0;
    end else begin
      tail_valid[0] <= tail_valid_next[0] && !tail_flush;
      tail_valid[1] <= tail_valid_next[1] && !tail_flush;
      unresolved_valid[0] <= unresolved_valid_next[0] && !unresolved_flush;
      unresolved_valid[1] <= unresolved_valid_next[1] && !unresolved_flush;
      rewrite_ready <= (rewrite_load || (rewrite_ready && !rewrite_send)) && !tail_flush;
      rw_req <= rewrite_load && !tail_flush;
      tail_count <= tail_flush ? 2'd0 : 2'(tail_valid_next[0]) + 2'(tail_valid_next[1]);
    end
  end

  // Load the queue contents whenever they could change. A slot left empty holds don't care.
  logic load_tails;
  logic load_unresolved;

  assign load_tails = |tail_valid || push_candidate;
  assign load_unresolved = |unresolved_valid || push_candidate;

  always_ff @(posedge gated_clk) begin
    if (load_tails) begin
      tail[0] <= tail_next[0];
      tail[1] <= tail_next[1];
    end
    if (load_unresolved) begin
      unresolved[0] <= unresolved_next[0];
      unresolved[1] <= unresolved_next[1];
    end
  end

  // select the head's marks into the rewrite register
  logic [15:0] head_start;
  assign head_start = tail[0].starts[16*head_entry +: 16];

  always_ff @(posedge gated_clk) begin
    if (rewrite_load) begin
      rewrite_seq <= head_seq;
      rewrite_epoch <= tail[0].epoch;
      rewrite_start <= head_start;
      rewrite_end <= {tail[0].end_last[head_entry], head_start[15:1]};
    end
  end

  // drive the map outputs from the head of the unresolved queue
  assign show_valid = unresolved_valid[0];
  assign show_seq = unresolved[0].seq;
  assign show_epoch = unresolved[0].epoch;
  assign show_map = unresolved[0].map;

  assign busy = |tail_valid || |unresolved_valid || rewrite_ready;

  // check the queue invariants
  tail_never_overflows: assert property (@(posedge clk) disable iff (!rst_n)
    !(push_valid && keep_tail[0] && keep_tail[1]));

  unresolved_never_overflows: assert property (@(posedge clk) disable iff (!rst_n)
    !(push_unresolved && unresolved_valid[1] && !resolve));

  rewrite_requested_once: assert property (@(posedge clk) disable iff (!rst_n)
    !(rewrite_load && (rewrite_ready || rw_req)));

  rewrite_belongs_to_head: assert property (@(posedge clk) disable iff (!rst_n)
    !rewrite_ready || (tail_valid[0] && head_resolved && (head_seq == rewrite_seq)));

  tails_share_epoch: assert property (@(posedge clk) disable iff (!rst_n)
    !tail_valid[1] || (tail_epoch_1 == head_epoch));

  maps_share_epoch: assert property (@(posedge clk) disable iff (!rst_n)
    !unresolved_valid[1] || (unresolved_epoch_1 == unresolved_epoch_0));

endmodule
