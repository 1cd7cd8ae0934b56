// Register repairs testbench

`timescale 1ns/1ps

module ild_repairs_tb;

  `include "tests/cases/common/ild_top_harness.svh"

  localparam logic [11:0] ADDR_COUNTERS = 12'h100;
  localparam int COUNT_CHUNKS = 0;
  localparam int COUNT_REDIRECTS = 5;
  localparam int MAX_WAITS = 100;
  localparam int SLACK = 8;

  int errors = 0;
  longint cycle = 0;

  function automatic logic [11:0] counter_address(int thread, int index);
    return ADDR_COUNTERS + 12'(32 * thread + 4 * index);
  endfunction

  function automatic void fail(string text);
    errors++;
    $error("cycle %0d: %s", cycle, text);
  endfunction

  // Fetch traffic
  // Both slots of a running thread are valid in every cycle and hold 16 NOPs, and
  // every redirect goes to offset 0, so each handshake takes two chunks.
  bit     thread_on [2] = '{0, 0};
  longint chunks_expected [2] = '{0, 0};
  longint redirect_takes [2] = '{0, 0};
  longint redirects_sent [2] = '{0, 0};

  always @(posedge clk) begin
    cycle <= cycle + 1;
    for (int t = 0; t < 2; t++) begin
      if (!rst_n) begin
        chunks_expected[t] = 0;
        redirects_sent[t] = 0;
      end else begin
        if (redirect_valid[t]) begin
          redirects_sent[t]++;
        end
        if (fetch_ready[t] && fetch_valid[2*t +: 2] != 2'b00) begin
          if (redirect_valid[t]) begin
            redirect_takes[t]++;
          end else begin
            chunks_expected[t] += 2;
          end
        end
      end
    end
    #0.25;
    for (int t = 0; t < 2; t++) begin
      fetch_valid[2*t +: 2] = thread_on[t] ? 2'b11 : 2'b00;
      fetch_data[256*t +: 256] = {32{8'h90}};
    end
  end

  // APB transfer
  // The transfer starts at a pclk edge and samples pready 8 ns after each edge.
  longint reset_fall_time = -1;
  int     pclk_edges = 0;

  always @(posedge pclk) begin
    pclk_edges++;
  end

  task automatic apb_read(input logic [11:0] address, output logic [31:0] value, output bit error,
                          output int waits, output int complete_edge);
    @(posedge pclk);
    #1.0;
    apb_paddr = address;
    apb_pwrite = 1'b0;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    @(posedge pclk);
    #1.0;
    apb_penable = 1'b1;
    waits = 0;
    value = '0;
    error = 1'b0;
    forever begin
      #7.0;
      if (apb_pready === 1'b1) begin
        value = apb_prdata;
        error = apb_pslverr;
        complete_edge = pclk_edges;
        break;
      end
      waits++;
      if (waits > MAX_WAITS) begin
        fail($sformatf("APB read of %03h never completed", address));
        complete_edge = pclk_edges;
        break;
      end
      @(posedge pclk);
      #1.0;
    end
    @(posedge pclk);
    #1.0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
    #0.25;
  endtask

  task automatic expect_read(input logic [11:0] address, input longint expected, input string name);
    logic [31:0] value;
    bit error;
    int waits;
    int edge_count;
    apb_read(address, value, error, waits, edge_count);
    $display("%s: %0d, pslverr %b, expected %0d", name, value, error, expected);
    if (error || value !== 32'(expected)) begin
      fail($sformatf("%s read %0d with pslverr %b, expected %0d", name, value, error, expected));
    end
  endtask

  // Chunks taken in a redirect cycle
  // Each thread runs continuously and is redirected at a spacing that sweeps
  // through every phase of the handshakes.
  task automatic test_redirect_chunks();
    for (int t = 0; t < 2; t++) begin
      thread_on[t] = 1'b1;
    end
    wait_cycles(20);
    for (int gap = 1; gap <= 24; gap++) begin
      for (int t = 0; t < 2; t++) begin
        redirect_valid[t] = (gap % 2 == 0) || (t == 0);
      end
      wait_cycles(1);
      redirect_valid = 2'b00;
      wait_cycles(gap);
    end
    for (int t = 0; t < 2; t++) begin
      thread_on[t] = 1'b0;
    end
    wait_cycles(200);

    for (int t = 0; t < 2; t++) begin
      $display("thread %0d: %0d redirects, %0d of them in a handshake cycle", t, redirects_sent[t],
               redirect_takes[t]);
      if (redirect_takes[t] == 0) begin
        fail($sformatf("thread %0d: no handshake in a redirect cycle", t));
      end
      expect_read(counter_address(t, COUNT_CHUNKS), chunks_expected[t], $sformatf("CHUNKS%0d", t));
      expect_read(counter_address(t, COUNT_REDIRECTS), redirects_sent[t], $sformatf("REDIRECTS%0d", t));
    end
  endtask

  // Core reset meeting a waiting core-domain access
  // A read of CHUNKS0 is met by a core reset of each length at each delay after
  // penable. An access answered with data must carry the count of before the
  // reset, and one answered with an error must read 0 and end within three pclk
  // cycles of the reset.
  int reset_lengths [4] = '{1, 3, 12, 40};

  task automatic test_reset_access();
    int met = 0;
    int met_errors = 0;
    int met_data = 0;

    thread_on[0] = 1'b1;
    foreach (reset_lengths[k]) begin
      for (int delay = 0; delay < 30; delay++) begin
        logic [31:0] value;
        bit error;
        int waits;
        int complete_edge;
        int fall_edge;
        longint setup_count;
        bit fell;

        wait_cycles(150);
        setup_count = chunks_expected[0];
        fell = 1'b0;
        fall_edge = 0;
        fork
          apb_read(counter_address(0, COUNT_CHUNKS), value, error, waits, complete_edge);
          begin
            wait (apb_penable === 1'b1);
            wait_cycles(delay);
            if (apb_penable) begin
              fall_edge = pclk_edges;
              fell = 1'b1;
              rst_n = 1'b0;
              wait_cycles(reset_lengths[k]);
              rst_n = 1'b1;
            end
          end
        join
        if (!fell) begin
          continue;
        end
        met++;

        // judge the answer
        if (error) begin
          met_errors++;
          if (value !== 32'd0) begin
            fail($sformatf("reset %0d at %0d: error with read data %0d", reset_lengths[k], delay, value));
          end
          if (complete_edge - fall_edge > 3) begin
            fail($sformatf("reset %0d at %0d: error %0d pclk edges after the reset", reset_lengths[k], delay,
                           complete_edge - fall_edge));
          end
        end else begin
          met_data++;
          if (value == 32'd0 || longint'(value) + SLACK < setup_count) begin
            fail($sformatf("reset %0d at %0d: read %0d without error, %0d chunks before the access",
                           reset_lengths[k], delay, value, setup_count));
          end
        end
      end
    end
    thread_on[0] = 1'b0;
    wait_cycles(100);
    $display("%0d accesses met by a core reset: %0d ended with an error, %0d with data", met, met_errors, met_data);
    if (met_errors == 0) begin
      fail("no access met by a core reset ended with an error");
    end
  endtask

  initial begin
    string test;
    test = "redirect_chunks";
    void'($value$plusargs("test=%s", test));
    $display("register repairs case %s", test);

    // release both resets
    repeat (4) @(posedge pclk);
    presetn = 1'b1;
    repeat (8) @(posedge clk);
    #0.25;
    rst_n = 1'b1;
    wait_cycles(10);

    case (test)
      "redirect_chunks": test_redirect_chunks();
      "reset_access": test_reset_access();
      default: fail($sformatf("unknown test %s", test));
    endcase

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
