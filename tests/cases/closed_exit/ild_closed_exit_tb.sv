// Closed exit testbench

`timescale 1ns/1ps

module ild_closed_exit_tb;

  `include "tests/cases/common/ild_top_harness.svh"

  localparam int GROUPS = 64;

  // Chunk bytes. The closed chunk holds fourteen NOPs and B0h 8Bh, so the chain from
  // every entry ends exactly at byte 15 with mov al, imm8, while lane 15 sees 8Bh, whose
  // ModRM byte lies in the next chunk. Without look-ahead lane 15 is open.
  function automatic logic [127:0] chunk_bytes(bit closed);
    logic [127:0] data;
    for (int k = 0; k < 16; k++) begin
      data[8*k +: 8] = 8'h90;
    end
    if (closed) begin
      data[8*14 +: 8] = 8'hB0;
      data[8*15 +: 8] = 8'h8B;
    end
    return data;
  endfunction

  // Traffic of a thread: pairs of NOP chunks, each pair followed by a gap of at least
  // one cycle (+test=gapN), so the odd chunk of every pair enters S2 without look-ahead. The odd chunk of every other pair
  // is the closed chunk, and the pairs in between are the control.
  logic [127:0] group_even_data [2][GROUPS];
  logic [127:0] group_odd_data [2][GROUPS];
  bit           group_closed [2][GROUPS];
  int           group_next [2] = '{0, 0};
  int           idle_left [2] = '{0, 0};
  int           gap = 12;

  // expected stream per thread, 32 bytes a group
  logic [7:0] stream_byte [2][GROUPS*32];
  bit         stream_start [2][GROUPS*32];
  bit         stream_end [2][GROUPS*32];
  int         stream_seen [2] = '{0, 0};
  longint     group_sent [2][GROUPS];
  longint     group_decoded [2][GROUPS];
  int         errors = 0;

  // mark instruction boundaries of the two opcodes that the traffic uses
  function automatic void build_stream(int thread);
    int length;
    for (int g = 0; g < GROUPS; g++) begin
      for (int k = 0; k < 16; k++) begin
        stream_byte[thread][32*g + k] = group_even_data[thread][g][8*k +: 8];
        stream_byte[thread][32*g + 16 + k] = group_odd_data[thread][g][8*k +: 8];
      end
    end
    for (int b = 0; b < GROUPS*32; b++) begin
      stream_start[thread][b] = 1'b0;
      stream_end[thread][b] = 1'b0;
    end
    for (int b = 0; b < GROUPS*32; b += length) begin
      length = (stream_byte[thread][b] == 8'hB0) ? 2 : 1;
      stream_start[thread][b] = 1'b1;
      stream_end[thread][b + length - 1] = 1'b1;
    end
  endfunction

  // present the groups and record each handshake
  longint cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    for (int t = 0; t < 2; t++) begin
      if (rst_n && fetch_ready[t] && (fetch_valid[2*t] || fetch_valid[2*t+1])) begin
        group_sent[t][group_next[t]] = cycle;
        group_next[t]++;
        idle_left[t] = gap;
      end else if (idle_left[t] > 0) begin
        idle_left[t]--;
      end
    end
    #0.25;
    for (int t = 0; t < 2; t++) begin
      int index;
      index = group_next[t];
      if (rst_n && idle_left[t] == 0 && index < GROUPS) begin
        fetch_valid[2*t +: 2] = 2'b11;
        fetch_data[256*t +: 128] = group_even_data[t][index];
        fetch_data[256*t+128 +: 128] = group_odd_data[t][index];
      end else begin
        fetch_valid[2*t +: 2] = 2'b00;
      end
    end
  end

  // check every decoded byte and note when each group's first byte arrives
  always @(posedge clk) begin
    if (rst_n && dec_valid && dec_ready) begin
      int t;
      t = dec_tid;
      for (int k = 0; k < 32; k++) begin
        int b;
        b = stream_seen[t] + k;
        if (k < dec_count && b < GROUPS*32) begin
          if (b % 32 == 0) begin
            group_decoded[t][b / 32] = cycle;
          end
          if (dec_data[8*k +: 8] !== stream_byte[t][b] || dec_start[k] !== stream_start[t][b]
              || dec_end[k] !== stream_end[t][b]) begin
            errors++;
            $error("cycle %0d: thread %0d byte %0d: data %h start %b end %b, expected %h start %b end %b", cycle,
                   t, b, dec_data[8*k +: 8], dec_start[k], dec_end[k], stream_byte[t][b], stream_start[t][b],
                   stream_end[t][b]);
          end
        end
      end
      stream_seen[t] += dec_count;
    end
  end

  // Compare the latency of the pair after a closed chunk with that of the pair after
  // a control chunk. A closed exit lets the successor enter at once, so both must match.
  function automatic void judge_latency(int thread);
    int after_closed;
    int after_control;
    int latency;
    after_closed = -1;
    after_control = -1;
    for (int g = 1; g < GROUPS; g++) begin
      latency = int'(group_decoded[thread][g] - group_sent[thread][g]);
      if (group_closed[thread][g - 1]) begin
        if (after_closed < 0 || latency > after_closed) begin
          after_closed = latency;
        end
      end else if (after_control < 0 || latency > after_control) begin
        after_control = latency;
      end
    end
    $display("thread %0d: longest latency after a closed chunk %0d cycles, after a control chunk %0d cycles",
             thread, after_closed, after_control);
    if (after_closed != after_control || after_closed < 0) begin
      errors++;
      $error("thread %0d: the successor of a closed chunk took %0d cycles, against %0d after a control chunk",
             thread, after_closed, after_control);
    end
  endfunction

  initial begin
    void'($value$plusargs("test=gap%d", gap));
    $display("closed exit case, %0d groups a thread, gap %0d cycles", GROUPS, gap);

    // build the traffic
    for (int t = 0; t < 2; t++) begin
      for (int g = 0; g < GROUPS; g++) begin
        group_closed[t][g] = (g % 2 == 1);
        group_even_data[t][g] = chunk_bytes(1'b0);
        group_odd_data[t][g] = chunk_bytes(group_closed[t][g]);
        group_decoded[t][g] = -1;
      end
      build_stream(t);
    end

    // release both resets
    repeat (4) @(posedge pclk);
    presetn = 1'b1;
    repeat (8) @(posedge clk);
    rst_n = 1'b1;

    // wait for every group and a drained pipeline
    while ((group_next[0] < GROUPS || group_next[1] < GROUPS) && cycle < 20000) begin
      @(posedge clk);
    end
    repeat (200) @(posedge clk);
    $display("groups taken: %0d and %0d, bytes decoded: %0d and %0d", group_next[0], group_next[1],
             stream_seen[0], stream_seen[1]);
    for (int t = 0; t < 2; t++) begin
      if (stream_seen[t] != GROUPS*32) begin
        errors++;
        $error("thread %0d: %0d bytes decoded, expected %0d", t, stream_seen[t], GROUPS*32);
      end else begin
        judge_latency(t);
      end
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
