// Queue read side

module ild_queue_read (
  input  logic           clk,
  input  logic           rst_n,
  input  logic [127:0]   entry_ready,
  input  logic [1:0]     redirect_valid,
  input  logic [9:0]     redirect_offset,
  input  logic           done_valid,
  input  logic [2:0]     drop_count,
  output logic [3:0]     set_ren,
  output logic [19:0]    set_raddr,
  output logic [3:0]     release_count,
  output logic [11:0]    release_seq,
  output logic [3:0]     credit_return,
  output logic           read_valid,
  output logic           read_tid,
  output logic [5:0]     read_count,
  output logic [4:0]     read_rotate
);

  logic [1:0] has;
  logic [1:0] full;
  logic [1:0] old;
  logic [1:0] candidate;
  logic       credit_ok;
  logic       issue;
  logic       select;
  logic       last_q;
  logic [2:0] outstanding_q;
  logic [1:0] taken;

  logic [5:0] take_count [2];
  logic [1:0] take_advance [2];
  logic [4:0] take_rotate [2];

  // per-thread pointer and readiness
  for (genvar t = 0; t < 2; t++) begin : g_thread
    logic [63:0] ready;
    logic [63:0] ready_after;
    logic [5:0]  chunk_q;
    logic [3:0]  byte_q;
    logic [2:0]  age_q;
    logic [4:0]  row_even_q;
    logic [4:0]  row_odd_q;
    logic [1:0]  credit_q;
    logic        first_ready;
    logic        second_ready;
    logic [5:0]  chunk_next;
    logic [5:0]  redirect_chunk;

    // readiness of r and r+1
    assign ready = entry_ready[64*t+63:64*t];

    // bit c of ready_after is chunk c+1's, so no adder sits before the select
    assign ready_after = {ready[0], ready[63:1]};

    assign first_ready = ready[chunk_q];
    assign second_ready = ready_after[chunk_q];

    // bytes available from the pointer
    assign has[t] = first_ready;
    assign full[t] = first_ready && second_ready && (byte_q == 4'd0);
    assign old[t] = (age_q >= 3'd4) && has[t];

    // window if selected, always up to a chunk boundary
    always_comb begin
      take_count[t] = 6'd16 - {2'd0, byte_q};
      take_advance[t] = 2'd1;
      if (first_ready && second_ready) begin
        take_count[t] = 6'd32 - {2'd0, byte_q};
        take_advance[t] = 2'd2;
      end
    end

    assign take_rotate[t] = {chunk_q[0], byte_q};

    // next pointer, on a chunk boundary
    assign chunk_next = chunk_q + {4'd0, take_advance[t]};
    assign redirect_chunk = {5'd0, redirect_offset[5*t+4]};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        chunk_q <= 6'd0;
        byte_q <= 4'd0;
        row_even_q <= 5'd0;
        row_odd_q <= 5'd0;
      end else if (redirect_valid[t]) begin
        chunk_q <= redirect_chunk;
        byte_q <= redirect_offset[5*t+3:5*t];
        row_even_q <= {4'd0, redirect_offset[5*t+4]};
        row_odd_q <= 5'd0;
      end else if (taken[t]) begin
        chunk_q <= chunk_next;
        byte_q <= 4'd0;
        row_even_q <= chunk_next[5:1] + {4'd0, chunk_next[0]};
        row_odd_q <= chunk_next[5:1];
      end
    end

    // age of the oldest ready byte
    always_ff @(posedge clk) begin
      if (!rst_n || redirect_valid[t] || taken[t] || !has[t]) begin
        age_q <= 3'd0;
      end else if (age_q != 3'd4) begin
        age_q <= age_q + 3'd1;
      end
    end

    // read whenever the thread has bytes, because only the read after a take is used
    assign set_ren[2*t] = has[t];
    assign set_ren[2*t+1] = has[t];
    assign set_raddr[10*t+4:10*t] = row_even_q;
    assign set_raddr[10*t+9:10*t+5] = row_odd_q;

    // released chunks and credit
    assign release_count[2*t+1:2*t] = taken[t] ? take_advance[t] : 2'd0;
    assign release_seq[6*t+5:6*t] = chunk_q;

    always_ff @(posedge clk) begin
      if (!rst_n || redirect_valid[t]) begin
        credit_q <= 2'd0;
      end else begin
        credit_q <= release_count[2*t+1:2*t];
      end
    end

    assign credit_return[2*t+1:2*t] = credit_q;

    // a window never takes a byte of a pending or invalid chunk
    logic [6:0] window_reach;

    assign window_reach = {3'd0, byte_q} + {1'b0, take_count[t]};

    first_chunk_ready: assert property (@(posedge clk) disable iff (!rst_n)
      !taken[t] || ready[chunk_q]);
    second_chunk_ready: assert property (@(posedge clk) disable iff (!rst_n)
      !taken[t] || (window_reach <= 7'd16) || ready[chunk_q + 6'd1]);
    window_ends_on_chunk: assert property (@(posedge clk) disable iff (!rst_n)
      !taken[t] || (window_reach[3:0] == 4'd0));
  end

  // selection: aged thread, then a full window, then any bytes
  always_comb begin
    if (old != 2'b00) begin
      candidate = old;
    end else if (full != 2'b00) begin
      candidate = full;
    end else begin
      candidate = has;
    end
  end

  assign select = (candidate == 2'b11) ? !last_q : candidate[1];
  assign credit_ok = (outstanding_q < 3'd4) || done_valid;
  assign issue = credit_ok && (candidate != 2'b00);
  assign taken[0] = issue && !select;
  assign taken[1] = issue && select;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_q <= 1'b0;
    end else if (issue) begin
      last_q <= select;
    end
  end

  // window credit
  logic [3:0] outstanding_next;

  assign outstanding_next = {1'b0, outstanding_q} + {3'd0, issue && !redirect_valid[select]} - {3'd0, done_valid} - {1'b0, drop_count};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding_q <= 3'd0;
    end else begin
      outstanding_q <= outstanding_next[2:0];
    end
  end

  credit_bounded: assert property (@(posedge clk) disable iff (!rst_n)
    outstanding_q <= 3'd4);
  credit_no_underflow: assert property (@(posedge clk) disable iff (!rst_n)
    !outstanding_next[3]);

  // read stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= issue && !redirect_valid[select];
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      read_tid <= select;
      read_count <= take_count[select];
      read_rotate <= take_rotate[select];
    end
  end

endmodule
