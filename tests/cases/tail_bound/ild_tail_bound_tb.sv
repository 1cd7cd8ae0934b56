// Tail store bound testbench

`timescale 1ns/1ps

module ild_tail_bound_tb;

  `include "tests/cases/common/ild_top_harness.svh"

  localparam int MAX_GROUPS = 4096;

  // Chunk bytes. A run of 66h from byte 0 costs one extra pass for every four bytes past
  // the first. A move 8Bh at byte 15 has its ModRM byte in the next chunk, so a chunk
  // that enters the pass stage without look-ahead has an open exit.
  function automatic logic [127:0] chunk_bytes(int passes, bit crossing);
    logic [127:0] data;
    int run;
    run = (passes == 0) ? 0 : 4 * passes + 1;
    for (int k = 0; k < 16; k++) begin
      data[8*k +: 8] = (k < run) ? 8'h66 : 8'h90;
    end
    if (crossing) begin
      data[8*15 +: 8] = 8'h8B;
    end
    return data;
  endfunction

  // group lists per thread
  bit           group_even [2][MAX_GROUPS];
  bit           group_odd [2][MAX_GROUPS];
  logic [127:0] group_even_data [2][MAX_GROUPS];
  logic [127:0] group_odd_data [2][MAX_GROUPS];
  int           group_idle [2][MAX_GROUPS];
  int           group_count [2] = '{0, 0};
  int           group_next [2] = '{0, 0};
  int           idle_left [2] = '{0, 0};
  bit           expect_odd [2] = '{1'b0, 1'b0};

  // add a group of the expected parity, a pair when asked and possible
  function automatic void add_group(int thread, bit pair, int even_passes, bit even_crossing, int odd_passes,
                                    bit odd_crossing, int idle);
    int index;
    index = group_count[thread];
    if (index >= MAX_GROUPS) begin
      return;
    end
    group_even[thread][index] = !expect_odd[thread];
    group_odd[thread][index] = expect_odd[thread] || pair;
    group_even_data[thread][index] = chunk_bytes(even_passes, even_crossing);
    group_odd_data[thread][index] = chunk_bytes(odd_passes, odd_crossing);
    group_idle[thread][index] = idle;
    if (group_even[thread][index] != group_odd[thread][index]) begin
      expect_odd[thread] = !expect_odd[thread];
    end
    group_count[thread]++;
  endfunction

  // random traffic: pairs or single chunks, extra passes, crossings and fetch bubbles
  function automatic void random_groups(int thread, int count, int pair_percent, int pass_percent, int bubble_percent);
    for (int g = 0; g < count; g++) begin
      add_group(thread, $urandom_range(99) < pair_percent,
                ($urandom_range(99) < pass_percent) ? $urandom_range(3, 1) : 0, $urandom_range(1),
                ($urandom_range(99) < pass_percent) ? $urandom_range(3, 1) : 0, $urandom_range(1),
                ($urandom_range(99) < bubble_percent) ? $urandom_range(3, 1) : 0);
    end
  endfunction

  // Directed case: an open chunk whose extra passes let its successor catch up, so the
  // successor waits for the carry decoder and every chunk after it, streamed in pairs,
  // reaches S5 before its entry. With two passes the successor arrives one cycle behind
  // the open chunk and every chunk leaves S5 as a tail; with one pass they arrive two
  // cycles apart and every chunk resolves in S5.
  function automatic void open_stall_case(int thread, int passes);
    add_group(thread, 1'b1, 0, 1'b0, 0, 1'b0, 8);
    add_group(thread, 1'b1, 0, 1'b0, passes, 1'b1, 0);
    for (int g = 0; g < 10; g++) begin
      add_group(thread, 1'b1, 0, 1'b0, 0, 1'b0, (g == 0) ? 2 : 0);
    end
    add_group(thread, 1'b1, 0, 1'b0, 0, 1'b0, 40);
  endfunction

  // present the groups and count the handshakes
  longint cycle = 0;
  int     handshakes [2] = '{0, 0};

  always @(posedge clk) begin
    cycle <= cycle + 1;
    for (int t = 0; t < 2; t++) begin
      if (rst_n && fetch_ready[t] && (fetch_valid[2*t] || fetch_valid[2*t+1])) begin
        handshakes[t]++;
        group_next[t]++;
        if (group_next[t] < group_count[t]) begin
          idle_left[t] = group_idle[t][group_next[t]];
        end
      end else if (idle_left[t] > 0) begin
        idle_left[t]--;
      end
    end
    #0.25;
    for (int t = 0; t < 2; t++) begin
      int index;
      index = group_next[t];
      if (rst_n && idle_left[t] == 0 && index < group_count[t]) begin
        fetch_valid[2*t] = group_even[t][index];
        fetch_valid[2*t+1] = group_odd[t][index];
        fetch_data[256*t +: 128] = group_even_data[t][index];
        fetch_data[256*t+128 +: 128] = group_odd_data[t][index];
      end else begin
        fetch_valid[2*t +: 2] = 2'b00;
      end
    end
  end

  // run the selected case
  string case_name = "open_stall";
  int seed = 1;
  int rounds = 1;

  initial begin
    void'($value$plusargs("test=%s", case_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("rounds=%d", rounds));
    void'($urandom(seed));
    $display("tail bound case %s, seed %0d", case_name, seed);

    // build the traffic
    for (int r = 0; r < rounds; r++) begin
      case (case_name)
        "open_stall": begin
          open_stall_case(0, 2);
          open_stall_case(1, 2);
        end
        "open_pass": begin
          open_stall_case(0, 1);
          open_stall_case(1, 1);
        end
        "random": begin
          random_groups(0, 1500, 70, 50, 10);
          random_groups(1, 1500, 70, 50, 10);
        end
        "stalls": begin
          random_groups(0, 1500, 90, 80, 3);
          random_groups(1, 1500, 90, 80, 3);
        end
        default: begin
          $error("unknown case %s", case_name);
          $finish;
        end
      endcase
    end
    for (int t = 0; t < 2; t++) begin
      if (group_count[t] > 0) begin
        idle_left[t] = group_idle[t][0];
      end
    end

    // release both resets
    repeat (4) @(posedge pclk);
    presetn = 1'b1;
    repeat (8) @(posedge clk);
    rst_n = 1'b1;

    // wait for every group and a drained pipeline
    while ((group_next[0] < group_count[0] || group_next[1] < group_count[1]) && cycle < 400000) begin
      @(posedge clk);
    end
    repeat (200) @(posedge clk);
    if (group_next[0] < group_count[0] || group_next[1] < group_count[1]) begin
      $display("BENCH FAIL: %0d and %0d of %0d and %0d groups taken", group_next[0], group_next[1],
               group_count[0], group_count[1]);
    end else begin
      $display("groups taken: %0d and %0d in %0d cycles", group_next[0], group_next[1], cycle);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
