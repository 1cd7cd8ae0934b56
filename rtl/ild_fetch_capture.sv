// Fetch capture of one thread

module ild_fetch_capture (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic [1:0]   fetch_valid,
  input  logic [255:0] fetch_data,
  input  logic         fetch_ready,
  input  logic         redirect,
  input  logic         redirect_parity,
  input  logic         dispatch_go,
  input  logic         carry_room,
  output logic [1:0]   take,
  output logic         room_next,
  output logic [3:0]   epoch,
  output logic         dispatch,
  output logic         head_valid,
  output logic         head_carry_needed,
  output logic [1:0]   head_chunk_valid,
  output logic [4:0]   head_row,
  output logic [255:0] head_data,
  output logic [31:0]  head_parity
);

  // parity filter
  logic [5:0] next_seq;
  logic handshake;
  logic expect_odd;
  logic handshake_take;
  logic capture;

  assign handshake = fetch_ready && (fetch_valid[0] || fetch_valid[1]);
  assign expect_odd = next_seq[0];
  assign take[0] = handshake && fetch_valid[0] && !expect_odd;
  assign take[1] = handshake && fetch_valid[1] && (expect_odd || take[0]);
  assign handshake_take = take[0] || take[1];
  assign capture = handshake_take && !redirect;

  // byte parity of both slots
  logic [31:0] fetch_parity;

  always_comb begin
    for (int k = 0; k < 32; k++) begin
      fetch_parity[k] = ^fetch_data[8*k +: 8];
    end
  end

  // sequence number and epoch
  logic [5:0] take_count;

  assign take_count = 6'(take[0]) + 6'(take[1]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_seq <= 6'd0;
      epoch <= 4'd0;
    end else if (redirect) begin
      next_seq <= {5'd0, redirect_parity};
      epoch <= epoch + 4'd1;
    end else begin
      next_seq <= next_seq + take_count;
    end
  end

  // FIFO occupancy
  logic [1:0] count;
  logic [1:0] count_next;

  // A group that needs a carry buffer entry waits for room in the buffer.
  // Keep the redirect pin off the dispatch for timing: a chunk dispatched in
  // the redirect cycle carries the old epoch, and its bank drops it.
  assign head_valid = (count != 2'd0);
  assign dispatch = head_valid && dispatch_go && (carry_room || !head_carry_needed);

  always_comb begin
    count_next = count;
    if (redirect) begin
      count_next = 2'd0;
    end else if (capture && !dispatch) begin
      count_next = count + 2'd1;
    end else if (dispatch && !capture) begin
      count_next = count - 2'd1;
    end
  end

  assign room_next = (count_next != 2'd2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 2'd0;
    end else begin
      count <= count_next;
    end
  end

  // carry buffer push rule
  // The predecessor of this group may have entered its bank without
  // look-ahead only when it left the FIFO two or more edges ago. The entry
  // is pushed when the group is dispatched.
  logic have_previous;
  logic dispatched_last;
  logic carry_needed;

  assign carry_needed = have_previous && (count == 2'd0) && !dispatched_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      have_previous <= 1'b0;
      dispatched_last <= 1'b0;
    end else begin
      dispatched_last <= dispatch;
      if (redirect) begin
        have_previous <= 1'b0;
      end else if (capture) begin
        have_previous <= 1'b1;
      end
    end
  end

  // slot loads
  // The data slots ignore the redirect pin for timing: a flushed FIFO
  // never shows their contents.
  logic load_head;
  logic load_second;
  logic head_from_second;

  assign head_from_second = dispatch && (count == 2'd2);
  assign load_head = head_from_second || (handshake_take && ((count == 2'd0) || ((count == 2'd1) && dispatch)));
  assign load_second = handshake_take && (((count == 2'd1) && !dispatch) || ((count == 2'd2) && dispatch));

  // gate the slot clocks
  logic head_clock;
  logic second_clock;

  ild_clock_gate u_head_gate (
    .clk(clk),
    .enable(load_head || !rst_n),
    .test_mode(test_mode),
    .gclk(head_clock)
  );

  ild_clock_gate u_second_gate (
    .clk(clk),
    .enable(load_second || !rst_n),
    .test_mode(test_mode),
    .gclk(second_clock)
  );

  // second slot
  logic         second_carry_needed;
  logic [1:0]   second_chunk_valid;
  logic [4:0]   second_row;
  logic [255:0] second_data;
  logic [31:0]  second_parity;

  always_ff @(posedge second_clock) begin
    second_carry_needed <= carry_needed;
    second_chunk_valid <= take;
    second_row <= next_seq[5:1];
    second_data <= fetch_data;
    second_parity <= fetch_parity;
  end

  // head slot
  always_ff @(posedge head_clock) begin
    if (head_from_second) begin
      head_carry_needed <= second_carry_needed;
      head_chunk_valid <= second_chunk_valid;
      head_row <= second_row;
      head_data <= second_data;
      head_parity <= second_parity;
    end else begin
      head_carry_needed <= carry_needed;
      head_chunk_valid <= take;
      head_row <= next_seq[5:1];
      head_data <= fetch_data;
      head_parity <= fetch_parity;
    end
  end

endmodule
