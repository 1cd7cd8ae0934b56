// Queue write side and entry state

module ild_queue_write (
  input  logic           clk,
  input  logic           rst_n,
  input  logic [3:0]     bank_wr_valid,
  input  logic [3:0]     bank_wr_rewrite,
  input  logic [3:0]     bank_wr_pending,
  input  logic [23:0]    bank_wr_seq,
  input  logic [15:0]    bank_wr_epoch,
  input  logic [511:0]   bank_wr_data,
  input  logic [63:0]    bank_wr_parity,
  input  logic [63:0]    bank_wr_start,
  input  logic [63:0]    bank_wr_end,
  input  logic [1:0]     redirect_valid,
  input  logic           inj_enable,
  input  logic           inj_thread,
  input  logic [3:0]     inj_byte,
  input  logic [3:0]     release_count,
  input  logic [11:0]    release_seq,
  output logic [3:0]     set_wen,
  output logic [19:0]    set_waddr,
  output logic [735:0]   set_wdata,
  output logic [735:0]   set_wmask,
  output logic [127:0]   entry_ready,
  output logic [13:0]    level
);

  logic [3:0] epoch_q [2];
  logic [3:0] accept;
  logic [3:0] accept_new;
  logic [3:0] accept_rewrite;

  // queue epoch per thread
  for (genvar t = 0; t < 2; t++) begin : g_epoch
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        epoch_q[t] <= 4'd0;
      end else if (redirect_valid[t]) begin
        epoch_q[t] <= epoch_q[t] + 4'd1;
      end
    end
  end

  // macro write ports, one per bank
  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic [15:0] parity_flip;
    logic [15:0] parity;
    logic [7:0]  status;

    assign accept[b] = bank_wr_valid[b] && (bank_wr_epoch[4*b+3:4*b] == epoch_q[b/2]);
    assign accept_new[b] = accept[b] && !bank_wr_rewrite[b];
    assign accept_rewrite[b] = accept[b] && bank_wr_rewrite[b];

    // flip one parity bit when error injection targets this thread
    always_comb begin
      parity_flip = 16'd0;
      if (inj_enable && (inj_thread == b[1])) begin
        parity_flip[inj_byte] = 1'b1;
      end
    end

    assign parity = bank_wr_parity[16*b+15:16*b] ^ parity_flip;
    assign status = {3'b000, bank_wr_epoch[4*b+3:4*b], bank_wr_pending[b] && !bank_wr_rewrite[b]};

    assign set_wen[b] = accept[b];

    // every bank writes chunks of its own parity
    bank_parity_matches: assert property (@(posedge clk) disable iff (!rst_n)
      !bank_wr_valid[b] || (bank_wr_seq[6*b] == b[0]));

    assign set_waddr[5*b+4:5*b] = bank_wr_seq[6*b+5:6*b+1];

    for (genvar m = 0; m < 4; m++) begin : g_macro
      localparam int Base = 184 * b + 46 * m;

      assign set_wdata[Base+31:Base] = bank_wr_data[128*b+32*m+31:128*b+32*m];
      assign set_wdata[Base+35:Base+32] = parity[4*m+3:4*m];
      assign set_wdata[Base+39:Base+36] = bank_wr_start[16*b+4*m+3:16*b+4*m];
      assign set_wdata[Base+43:Base+40] = bank_wr_end[16*b+4*m+3:16*b+4*m];
      assign set_wdata[Base+45:Base+44] = status[2*m+1:2*m];

      // a rewrite leaves data and parity alone
      assign set_wmask[Base+35:Base] = {36{!bank_wr_rewrite[b]}};
      assign set_wmask[Base+45:Base+36] = {10{1'b1}};
    end
  end

  // entry state per thread
  for (genvar t = 0; t < 2; t++) begin : g_thread
    logic [63:0] valid_q;
    logic [63:0] pending_q;
    logic [63:0] write_new;
    logic [63:0] write_rewrite;
    logic [63:0] write_pending;
    logic [63:0] release_mask;
    logic [5:0]  release_next;
    logic [6:0]  level_q;
    logic [1:0]  new_count;

    // decode writes of both sets
    for (genvar e = 0; e < 64; e++) begin : g_entry
      localparam int Bank = 2 * t + e % 2;

      logic hit;

      assign hit = (bank_wr_seq[6*Bank+5:6*Bank+1] == 5'(e / 2));
      assign write_new[e] = hit && accept_new[Bank];
      assign write_rewrite[e] = hit && accept_rewrite[Bank];
      assign write_pending[e] = hit && accept_new[Bank] && bank_wr_pending[Bank];
    end

    // decode released chunks
    assign release_next = release_seq[6*t+5:6*t] + 6'd1;

    always_comb begin
      release_mask = 64'd0;
      release_mask[release_seq[6*t+5:6*t]] = (release_count[2*t+1:2*t] != 2'd0);
      release_mask[release_next] = release_count[2*t+1];
    end

    // redirect clears the thread, ahead of a write at the same edge
    always_ff @(posedge clk) begin
      if (!rst_n || redirect_valid[t]) begin
        valid_q <= 64'd0;
        pending_q <= 64'd0;
      end else begin
        valid_q <= (valid_q & ~release_mask) | write_new;
        pending_q <= (pending_q & ~write_new & ~write_rewrite) | write_pending;
      end
    end

    assign entry_ready[64*t+63:64*t] = valid_q & ~pending_q;

    // chunks held
    assign new_count = {1'b0, accept_new[2*t]} + {1'b0, accept_new[2*t+1]};

    always_ff @(posedge clk) begin
      if (!rst_n || redirect_valid[t]) begin
        level_q <= 7'd0;
      end else begin
        level_q <= level_q + {5'd0, new_count} - {5'd0, release_count[2*t+1:2*t]};
      end
    end

    assign level[7*t+6:7*t] = level_q;

    // a new chunk lands on a free entry, a rewrite on its pending tail
    new_chunk_on_free_entry: assert property (@(posedge clk) disable iff (!rst_n)
      (write_new & valid_q) == 64'd0);
    rewrite_on_pending_entry: assert property (@(posedge clk) disable iff (!rst_n)
      (write_rewrite & ~(valid_q & pending_q)) == 64'd0);
  end

endmodule
