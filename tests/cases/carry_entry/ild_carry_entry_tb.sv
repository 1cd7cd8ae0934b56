// Carry entry testbench

`timescale 1ns/1ps

module ild_carry_entry_tb;

  `include "tests/cases/common/ild_top_harness.svh"

  localparam int ROUNDS = 5;
  localparam int CHUNKS = 3 * ROUNDS;
  localparam int ROUND_GAP = 40;

  // Prefix at byte 2 of the open chunk in each round. Inverting bit 0 turns each of
  // them into a one-byte opcode (27h, 2Fh, 37h, 3Fh, F1h), which ends the run there.
  logic [7:0] round_prefix [ROUNDS] = '{8'h2E, 8'h26, 8'h36, 8'h3E, 8'hF0};

  // Each round sends three chunks of one thread, each in a handshake of its own.
  // The first ends in 8Bh at byte 15, whose ModRM byte C0h opens the second, so the
  // first is open at lane 15 and its carry buffer entry stays valid until the carry
  // decoder has closed it at 1. The second chunk holds a NOP at byte 1 and, from byte
  // 2, twelve prefixes, REX.W and 8Bh, whose ModRM byte opens the third chunk: lane 2
  // is open and its instruction is 15 bytes long, so the third chunk enters at 1. The
  // second chunk's entry is pushed while the first chunk's is still valid, so it
  // lands in entry 1.
  logic [7:0] stream_byte [2][CHUNKS*16];
  bit         stream_start [2][CHUNKS*16];
  bit         stream_end [2][CHUNKS*16];
  int         stream_fill [2] = '{0, 0};

  function automatic void add_instruction(int thread, logic [7:0] bytes [$]);
    int first;
    first = stream_fill[thread];
    foreach (bytes[k]) begin
      stream_byte[thread][first + k] = bytes[k];
      stream_start[thread][first + k] = (k == 0);
      stream_end[thread][first + k] = (k == bytes.size() - 1);
    end
    stream_fill[thread] += bytes.size();
  endfunction

  function automatic void build_round(int thread, logic [7:0] prefix);
    logic [7:0] bytes [$];

    // open chunk closed by its successor's first byte
    for (int k = 0; k < 15; k++) begin
      add_instruction(thread, '{8'h90});
    end
    add_instruction(thread, '{8'h8B, 8'hC0});

    // open chunk with a 15-byte instruction from lane 2
    add_instruction(thread, '{8'h90});
    bytes = '{prefix};
    for (int k = 0; k < 11; k++) begin
      bytes.push_back(8'h66);
    end
    bytes.push_back(8'h48);
    bytes.push_back(8'h8B);
    bytes.push_back(8'hC0);
    add_instruction(thread, bytes);

    // closed chunk
    for (int k = 0; k < 15; k++) begin
      add_instruction(thread, '{8'h90});
    end
  endfunction

  // chunk k of a thread is the stream's bytes 16k to 16k+15, with parity k[0]
  function automatic logic [127:0] chunk_bytes(int thread, int chunk);
    logic [127:0] data;
    for (int k = 0; k < 16; k++) begin
      data[8*k +: 8] = stream_byte[thread][16*chunk + k];
    end
    return data;
  endfunction

  // Handshake spacing before each chunk. Three cycles after the first chunk is the
  // earliest handshake that leaves it without look-ahead, and the same holds for the
  // second chunk.
  function automatic int spacing(int chunk);
    case (chunk % 3)
      0: return ROUND_GAP;
      default: return 3;
    endcase
  endfunction

  // present one chunk at a time in the slot of its parity and record each handshake
  bit         thread_on [2];
  int         chunk_next [2] = '{0, 0};
  longint     chunk_sent [2][CHUNKS];
  longint     due [2] = '{0, 0};
  longint     cycle = 0;
  int         errors = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    for (int t = 0; t < 2; t++) begin
      if (rst_n && fetch_ready[t] && (fetch_valid[2*t +: 2] != 2'b00)) begin
        chunk_sent[t][chunk_next[t]] = cycle;
        chunk_next[t]++;
        if (chunk_next[t] < CHUNKS) begin
          due[t] = cycle + spacing(chunk_next[t]);
        end
      end
    end
    #0.25;
    for (int t = 0; t < 2; t++) begin
      int chunk;
      chunk = chunk_next[t];
      fetch_valid[2*t +: 2] = 2'b00;
      if (rst_n && thread_on[t] && chunk < CHUNKS && cycle >= due[t]) begin
        fetch_valid[2*t + chunk % 2] = 1'b1;
        fetch_data[256*t + 128*(chunk % 2) +: 128] = chunk_bytes(t, chunk);
      end
    end
  end

  // check every decoded byte with its parity and marks
  int stream_seen [2] = '{0, 0};

  always @(posedge clk) begin
    if (rst_n && dec_valid && dec_ready) begin
      int t;
      t = dec_tid;
      for (int k = 0; k < 32; k++) begin
        int b;
        b = stream_seen[t] + k;
        if (k < dec_count) begin
          if (b >= CHUNKS*16) begin
            errors++;
            $error("cycle %0d: thread %0d byte %0d decoded past the end of the stream", cycle, t, b);
          end else if (dec_data[8*k +: 8] !== stream_byte[t][b] || dec_parity[k] !== ^stream_byte[t][b]
                       || dec_start[k] !== stream_start[t][b] || dec_end[k] !== stream_end[t][b]) begin
            errors++;
            $error("cycle %0d: thread %0d byte %0d (chunk %0d byte %0d): data %h parity %b start %b end %b, expected %h start %b end %b",
                   cycle, t, b, b / 16, b % 16, dec_data[8*k +: 8], dec_parity[k], dec_start[k], dec_end[k],
                   stream_byte[t][b], stream_start[t][b], stream_end[t][b]);
          end
        end
      end
      stream_seen[t] += dec_count;
    end
  end

  // Count the carry decodes that start at lane 2 from entry 1, so that the case shows
  // it still reaches them.
  int entry1_lane2 [2] = '{0, 0};

  always @(posedge clk) begin
    if (rst_n) begin
      if (dut.g_thread[0].u_carry.done && dut.g_thread[0].u_carry.stage_slot && dut.g_thread[0].u_carry.stage_lane == 4'd2) begin
        entry1_lane2[0]++;
      end
      if (dut.g_thread[1].u_carry.done && dut.g_thread[1].u_carry.stage_slot && dut.g_thread[1].u_carry.stage_lane == 4'd2) begin
        entry1_lane2[1]++;
      end
    end
  end

  // check that each round kept its handshake spacing
  function automatic void judge_spacing(int thread);
    for (int c = 1; c < CHUNKS; c++) begin
      if (c % 3 != 0 && chunk_sent[thread][c] - chunk_sent[thread][c - 1] != spacing(c)) begin
        errors++;
        $error("thread %0d: chunk %0d handshaken %0d cycles after its predecessor, planned %0d", thread, c,
               chunk_sent[thread][c] - chunk_sent[thread][c - 1], spacing(c));
      end
    end
  endfunction

  initial begin
    string test;
    test = "both";
    void'($value$plusargs("test=%s", test));
    thread_on[0] = (test == "both");
    thread_on[1] = 1'b1;
    $display("carry entry case %s: %0d rounds on thread 1%s", test, ROUNDS, thread_on[0] ? " and thread 0" : "");

    // build both streams
    for (int t = 0; t < 2; t++) begin
      for (int r = 0; r < ROUNDS; r++) begin
        build_round(t, round_prefix[r]);
      end
      if (stream_fill[t] != CHUNKS*16) begin
        $fatal(1, "thread %0d stream holds %0d bytes, expected %0d", t, stream_fill[t], CHUNKS*16);
      end
    end

    // release both resets
    repeat (4) @(posedge pclk);
    presetn = 1'b1;
    repeat (8) @(posedge clk);
    rst_n = 1'b1;
    due[0] = cycle + 4;
    due[1] = cycle + 4;

    // wait for every chunk and a drained pipeline
    while (((thread_on[0] && chunk_next[0] < CHUNKS) || chunk_next[1] < CHUNKS) && cycle < 5000) begin
      @(posedge clk);
    end
    repeat (100) @(posedge clk);

    for (int t = 0; t < 2; t++) begin
      if (thread_on[t]) begin
        judge_spacing(t);
        $display("thread %0d: %0d chunks taken, %0d bytes decoded, %0d carry decodes from entry 1 at lane 2", t,
                 chunk_next[t], stream_seen[t], entry1_lane2[t]);
        if (stream_seen[t] != CHUNKS*16) begin
          errors++;
          $error("thread %0d: %0d bytes decoded, expected %0d", t, stream_seen[t], CHUNKS*16);
        end
        if (entry1_lane2[t] != ROUNDS) begin
          errors++;
          $error("thread %0d: %0d carry decodes from entry 1 at lane 2, expected %0d", t, entry1_lane2[t], ROUNDS);
        end
      end else if (stream_seen[t] != 0) begin
        errors++;
        $error("thread %0d: %0d bytes decoded, expected none", t, stream_seen[t]);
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
