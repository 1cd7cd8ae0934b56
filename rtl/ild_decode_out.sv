// Decode window register, buffer and output register

module ild_decode_out (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic [1:0]   redirect_valid,
  input  logic         dec_ready,
  input  logic         read_valid,
  input  logic         read_tid,
  input  logic [5:0]   read_count,
  input  logic [255:0] window_data,
  input  logic [31:0]  window_parity,
  input  logic [31:0]  window_start,
  input  logic [31:0]  window_end,
  output logic         dec_valid,
  output logic         dec_tid,
  output logic [5:0]   dec_count,
  output logic [255:0] dec_data,
  output logic [31:0]  dec_parity,
  output logic [31:0]  dec_start,
  output logic [31:0]  dec_end,
  output logic         done_valid,
  output logic         done_tid,
  output logic [5:0]   done_count,
  output logic         perr_valid,
  output logic         perr_thread,
  output logic [4:0]   perr_byte,
  output logic [2:0]   drop_count
);

  // window payload: thread, count, end, start, parity, data
  localparam int Width = 1 + 6 + 3 * 32 + 256;

  logic [Width-1:0] read_payload;
  logic             w_valid_q;
  logic [Width-1:0] w_q;
  logic             b0_valid_q;
  logic [Width-1:0] b0_q;
  logic             b1_valid_q;
  logic [Width-1:0] b1_q;
  logic             or_valid_q;
  logic [Width-1:0] or_q;

  assign read_payload = {read_tid, read_count, window_end, window_start, window_parity, window_data};

  // drop every window of a redirected thread
  logic or_kill;
  logic b0_live;
  logic b1_live;
  logic w_live;
  logic read_live;

  assign or_kill = or_valid_q && redirect_valid[or_q[Width-1]];
  assign b0_live = b0_valid_q && !redirect_valid[b0_q[Width-1]];
  assign b1_live = b1_valid_q && !redirect_valid[b1_q[Width-1]];
  assign w_live = w_valid_q && !redirect_valid[w_q[Width-1]];
  assign read_live = read_valid && !redirect_valid[read_tid];

  // output register takes the oldest surviving window
  logic advance;
  logic b0_to_or;
  logic b1_to_or;
  logic w_to_or;
  logic b0_to_b0;
  logic b1_to_b0;
  logic w_to_b0;
  logic b1_to_b1;
  logic w_to_b1;
  logic w_hold;

  assign advance = !or_valid_q || dec_ready || or_kill;

  assign b0_to_or = advance && b0_live;
  assign b1_to_or = advance && !b0_live && b1_live;
  assign w_to_or = advance && !b0_live && !b1_live && w_live;

  // survivors move up by one when the output register takes one
  assign b0_to_b0 = !advance && b0_live;
  assign b1_to_b0 = b1_live && (advance == b0_live);
  assign b1_to_b1 = !advance && b0_live && b1_live;

  // the window register waits while the buffer is full, whatever dec_ready does
  assign w_hold = b0_live && b1_live && w_live;
  assign w_to_b0 = w_live && (advance ? (b0_live ^ b1_live) : (!b0_live && !b1_live));
  assign w_to_b1 = w_live && !advance && (b0_live ^ b1_live);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      or_valid_q <= 1'b0;
      or_q <= '0;
    end else if (advance) begin
      or_valid_q <= b0_to_or || b1_to_or || w_to_or;
      or_q <= ({Width{b0_to_or}} & b0_q) | ({Width{b1_to_or}} & b1_q) | ({Width{w_to_or}} & w_q);
    end
  end

  // two-entry buffer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b0_valid_q <= 1'b0;
      b1_valid_q <= 1'b0;
    end else begin
      b0_valid_q <= b0_to_b0 || b1_to_b0 || w_to_b0;
      b1_valid_q <= b1_to_b1 || w_to_b1;
    end
  end

  always_ff @(posedge clk) begin
    if (b1_to_b0) begin
      b0_q <= b1_q;
    end else if (w_to_b0) begin
      b0_q <= w_q;
    end
  end

  always_ff @(posedge clk) begin
    if (w_to_b1) begin
      b1_q <= w_q;
    end
  end

  // aligned window register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_valid_q <= 1'b0;
    end else if (!w_hold) begin
      w_valid_q <= read_live;
    end
  end

  // a window never arrives while W holds, so its data needs no hold term
  logic w_clock;

  ild_clock_gate u_window_gate (
    .clk(clk),
    .enable(read_valid || !rst_n),
    .test_mode(test_mode),
    .gclk(w_clock)
  );

  always_ff @(posedge w_clock) begin
    w_q <= read_payload;
  end

  buffer_never_overflows: assert property (@(posedge clk) disable iff (!rst_n)
    !(w_hold && read_valid));

  // windows dropped by a redirect return their credit
  assign drop_count = {2'd0, or_kill && !dec_ready} + {2'd0, b0_valid_q && !b0_live} + {2'd0, b1_valid_q && !b1_live} + {2'd0, w_valid_q && !w_live} + {2'd0, read_valid && !read_live};

  // decode port, cleared at once by the core reset
  assign dec_valid = or_valid_q && rst_n;
  assign {dec_tid, dec_count, dec_end, dec_start, dec_parity, dec_data} = or_q & {Width{rst_n}};

  // handshake copy
  logic handshake;

  assign handshake = or_valid_q && dec_ready;

  always_ff @(posedge clk) begin
    if (!rst_n || !handshake) begin
      done_valid <= 1'b0;
      done_tid <= 1'b0;
      done_count <= 6'd0;
    end else begin
      done_valid <= 1'b1;
      done_tid <= or_q[Width-1];
      done_count <= or_q[Width-2-:6];
    end
  end

  // check parity of each window in the cycle after it enters the window register
  logic        check_valid_q;
  logic [31:0] mismatch;
  logic [4:0]  first_bad;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid_q <= 1'b0;
    end else begin
      check_valid_q <= read_live;
    end
  end

  for (genvar k = 0; k < 32; k++) begin : g_check
    assign mismatch[k] = ^w_q[8*k+7:8*k] ^ w_q[256+k];
  end

  always_comb begin
    first_bad = 5'd0;
    for (int k = 31; k >= 0; k--) begin
      if (mismatch[k]) begin
        first_bad = 5'(k);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !check_valid_q || (mismatch == 32'd0)) begin
      perr_valid <= 1'b0;
      perr_thread <= 1'b0;
      perr_byte <= 5'd0;
    end else begin
      perr_valid <= 1'b1;
      perr_thread <= w_q[Width-1];
      perr_byte <= first_bad;
    end
  end

endmodule
