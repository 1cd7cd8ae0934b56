// Parity error counter testbench

`timescale 1ns/1ps

module ild_perrs_tb;

  `include "tests/cases/common/ild_top_harness.svh"

  // Register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_ERR = 12'h008;
  localparam logic [11:0] ADDR_STATUS0 = 12'h010;
  localparam logic [11:0] ADDR_STATUS1 = 12'h014;
  localparam logic [11:0] ADDR_PERRS0 = 12'h020;
  localparam logic [11:0] ADDR_PERRS1 = 12'h024;
  localparam logic [11:0] ADDR_COUNTERS = 12'h100;
  localparam logic [31:0] ID_VALUE = 32'h494C_4401;
  localparam int COUNT_CHUNKS = 0;
  localparam int COUNT_BYTES = 1;
  localparam int COUNT_STALLS = 2;
  localparam int COUNT_OPENS = 3;
  localparam int COUNT_REWRITES = 4;
  localparam int COUNT_REDIRECTS = 5;

  // Unmapped words beside PERRS, words one address bit away from 0x020 and 0x024, and
  // gaps beside the thread counters
  localparam int UNMAPPED_COUNT = 14;
  localparam logic [11:0] UNMAPPED [UNMAPPED_COUNT] = '{12'h00C, 12'h018, 12'h01C, 12'h028, 12'h02C, 12'h030,
                                                        12'h034, 12'h060, 12'h0A0, 12'h220, 12'h420, 12'h820,
                                                        12'h118, 12'h140};

  localparam int STREAM_CHUNKS = 4096;
  localparam int CYCLE_LIMIT = 40000;
  localparam int OUTSTANDING = 4;
  localparam int COUNT_EDGES = 5;

  // One-byte opcodes without prefixes, so every byte starts and ends an instruction and
  // no lane stalls, opens or asks for a rewrite
  localparam logic [7:0] OPCODES [32] = '{8'h50, 8'h51, 8'h52, 8'h53, 8'h54, 8'h55, 8'h56, 8'h57,
                                          8'h58, 8'h59, 8'h5A, 8'h5B, 8'h5C, 8'h5D, 8'h5E, 8'h5F,
                                          8'h90, 8'h91, 8'h92, 8'h93, 8'h94, 8'h95, 8'h96, 8'h97,
                                          8'h98, 8'h99, 8'hC3, 8'hCC, 8'hF4, 8'hF5, 8'hF8, 8'hFD};

  // Run settings
  string test_name = "all";
  int seed = 1;
  real period_ns = 1.111;
  int errors = 0;
  longint cycle = 0;
  logic [31:0] random_state = 32'h1;

  // Stream of each thread since its last core reset or redirect
  int stream_number [2] = '{0, 0};
  int sent_chunks [2] = '{0, 0};
  int read_position [2] = '{0, 0};
  int chunk_flip [2][STREAM_CHUNKS];

  // Traffic controls, set by the tests
  int pairs_left [2] = '{0, 0};
  int send_percent [2] = '{100, 100};
  int ready_percent = 100;
  bit redirect_request [2] = '{1'b0, 1'b0};
  int redirect_request_offset [2] = '{0, 0};

  // Injection as CTRL holds it, changed only while both threads are drained
  bit inject_on = 1'b0;
  int inject_thread = 0;
  int inject_byte = 0;

  // Expected register values since the last core reset
  logic [31:0] perrs_expected [2] = '{32'd0, 32'd0};
  logic [31:0] chunk_tally [2] = '{32'd0, 32'd0};
  logic [31:0] byte_tally [2] = '{32'd0, 32'd0};
  logic [31:0] redirect_tally [2] = '{32'd0, 32'd0};
  bit err_valid = 1'b0;
  logic [31:0] err_value = '0;

  // Windows seen at the decode port, for the bounds of a read while counting
  int flagged_shown [2] = '{0, 0};
  int shown_log [2][CYCLE_LIMIT + 2];
  bit core_seen_running = 1'b0;
  bit last_shown = 1'b0;
  bit last_taken = 1'b0;
  bit last_dropped = 1'b0;
  logic last_tid = 1'b0;
  logic [5:0] last_count = '0;
  logic [255:0] last_data = '0;
  logic [31:0] last_parity = '0;

  function automatic void fail(string message);
    errors++;
    $error("cycle %0d: %s", cycle, message);
  endfunction

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic bit chance(int percent);
    return (next_random() % 100) < percent;
  endfunction

  function automatic logic [7:0] stream_byte(int thread, int stream, int position);
    return OPCODES[(position * 7 + position / 16 * 3 + stream * 11 + thread * 5) % 32];
  endfunction

  function automatic logic [127:0] chunk_data(int thread, int chunk);
    logic [127:0] data;
    for (int k = 0; k < 16; k++) begin
      data[8*k +: 8] = stream_byte(thread, stream_number[thread], 16 * chunk + k);
    end
    return data;
  endfunction

  function automatic void start_stream(int thread, int origin);
    stream_number[thread]++;
    sent_chunks[thread] = 0;
    read_position[thread] = origin;
    pairs_left[thread] = 0;
  endfunction

  // Check a window against the stream and return the window index of its first
  // flipped byte, or -1
  function automatic int check_window();
    int thread;
    int count;
    int first_flip;
    int position;
    bit flipped;
    logic [7:0] value;
    thread = int'(dec_tid);
    count = int'(dec_count);
    first_flip = -1;
    if (count < 1 || count > 32) begin
      fail($sformatf("dec_count %0d out of range", count));
      return -1;
    end
    if (read_position[thread] + count > 16 * sent_chunks[thread]) begin
      fail($sformatf("thread %0d window of %0d bytes at %0d passes the %0d chunks sent", thread, count,
                     read_position[thread], sent_chunks[thread]));
      return -1;
    end
    for (int k = 0; k < 32; k++) begin
      value = dec_data[8*k +: 8];
      if (k >= count) begin
        if (value !== 8'h00 || dec_parity[k] !== 1'b0 || dec_start[k] !== 1'b0 || dec_end[k] !== 1'b0) begin
          fail($sformatf("window byte %0d beyond dec_count %0d is not zero", k, count));
        end
        continue;
      end
      position = read_position[thread] + k;
      flipped = chunk_flip[thread][(position / 16) % STREAM_CHUNKS] == position % 16;
      if (value !== stream_byte(thread, stream_number[thread], position) || dec_start[k] !== 1'b1
          || dec_end[k] !== 1'b1 || dec_parity[k] !== (^value ^ flipped)) begin
        fail($sformatf("thread %0d stream byte %0d (window byte %0d): data %02h parity %b start %b end %b, expected %02h parity %b start 1 end 1",
                       thread, position, k, value, dec_parity[k], dec_start[k], dec_end[k],
                       stream_byte(thread, stream_number[thread], position),
                       ^stream_byte(thread, stream_number[thread], position) ^ flipped));
      end
      if (flipped && first_flip < 0) begin
        first_flip = k;
      end
    end
    return first_flip;
  endfunction

  // Core edge: handshakes, decode port, redirects, then the next cycle's inputs

  task automatic core_edge();
    int first_flip;
    bit held;
    bit [1:0] redirected;

    cycle++;
    redirected = redirect_valid;

    // no output is judged before the reset has acted once
    if (!rst_n) begin
      if (core_seen_running && (fetch_ready !== 2'b00 || dec_valid !== 1'b0)) begin
        fail($sformatf("fetch_ready %b dec_valid %b during core reset", fetch_ready, dec_valid));
      end
      for (int t = 0; t < 2; t++) begin
        start_stream(t, 0);
        perrs_expected[t] = '0;
        chunk_tally[t] = '0;
        byte_tally[t] = '0;
        redirect_tally[t] = '0;
        redirect_request[t] = 1'b0;
      end
      err_valid = 1'b0;
      err_value = '0;
      last_shown = 1'b0;
      #0.25;
      fetch_valid = '0;
      redirect_valid = '0;
      dec_ready = 1'b0;
      core_seen_running = 1'b1;
      return;
    end
    core_seen_running = 1'b1;

    // fetch handshakes, always of an aligned pair
    for (int t = 0; t < 2; t++) begin
      if (fetch_ready[t] === 1'b1 && fetch_valid[2*t +: 2] == 2'b11) begin
        for (int k = 0; k < 2; k++) begin
          chunk_flip[t][(sent_chunks[t] + k) % STREAM_CHUNKS] = (inject_on && inject_thread == t) ? inject_byte : -1;
        end
        sent_chunks[t] += 2;
        chunk_tally[t] += 2;
        pairs_left[t]--;
      end
    end

    // decode port
    if (dec_valid === 1'b1) begin
      held = last_shown && !last_taken && !last_dropped;
      if (held && (dec_tid !== last_tid || dec_count !== last_count || dec_data !== last_data
                   || dec_parity !== last_parity)) begin
        fail("window changed on the decode port without a handshake");
      end
      first_flip = check_window();
      if (!held && first_flip >= 0) begin
        flagged_shown[dec_tid]++;
        if (!err_valid) begin
          err_valid = 1'b1;
          err_value = {19'd0, 5'(first_flip), 6'd0, dec_tid, 1'b1};
        end
      end
      last_shown = 1'b1;
      last_taken = dec_ready;
      last_dropped = redirected[dec_tid];
      last_tid = dec_tid;
      last_count = dec_count;
      last_data = dec_data;
      last_parity = dec_parity;
      if (dec_ready) begin
        if (first_flip >= 0) begin
          perrs_expected[dec_tid]++;
        end
        read_position[dec_tid] += int'(dec_count);
        byte_tally[dec_tid] += 32'(dec_count);
      end
    end else begin
      if (dec_valid !== 1'b0 || dec_tid !== 1'b0 || dec_count !== '0 || dec_data !== '0 || dec_parity !== '0
          || dec_start !== '0 || dec_end !== '0) begin
        fail("decode outputs not zero while dec_valid is low");
      end
      last_shown = 1'b0;
    end
    for (int t = 0; t < 2; t++) begin
      shown_log[t][cycle] = flagged_shown[t];
    end

    // a redirect sampled at this edge starts the new stream
    for (int t = 0; t < 2; t++) begin
      if (redirected[t]) begin
        start_stream(t, int'(redirect_offset[5*t +: 4]));
        redirect_tally[t]++;
      end
    end

    #0.25;
    for (int t = 0; t < 2; t++) begin
      redirect_valid[t] = redirect_request[t];
      redirect_offset[5*t +: 5] = 5'(redirect_request_offset[t]);
      redirect_request[t] = 1'b0;
      if (pairs_left[t] > 0 && !redirect_valid[t] && chance(send_percent[t])) begin
        fetch_valid[2*t +: 2] = 2'b11;
        fetch_data[256*t +: 128] = chunk_data(t, sent_chunks[t]);
        fetch_data[256*t+128 +: 128] = chunk_data(t, sent_chunks[t] + 1);
      end else begin
        fetch_valid[2*t +: 2] = 2'b00;
        fetch_data[256*t +: 256] = {8{next_random()}};
      end
    end
    dec_ready = chance(ready_percent);
  endtask

  initial begin
    forever begin
      @(posedge clk);
      core_edge();
    end
  end

  // Watchdog
  always @(posedge clk) begin
    if (cycle > CYCLE_LIMIT) begin
      fail("watchdog: the run did not finish");
      $display("BENCH FAIL: watchdog after %0d core cycles", cycle);
      $finish;
    end
  end

  // APB read data and error stay 0 outside a completing access, and pready low in reset
  always @(negedge pclk) begin
    #4.0;
    if (!presetn && apb_pready !== 1'b0) begin
      fail("apb_pready high during APB reset");
    end
    if (presetn && !(apb_psel && apb_penable && apb_pready === 1'b1) && (apb_prdata !== '0 || apb_pslverr !== 1'b0)) begin
      fail($sformatf("apb_prdata %08h apb_pslverr %b outside a completing access", apb_prdata, apb_pslverr));
    end
  end

  // APB master

  longint access_start = 0;
  longint access_end = 0;

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                            output logic [31:0] read_data, output bit error);
    int waits;
    @(posedge pclk);
    #1.0;
    access_start = cycle;
    apb_paddr = address;
    apb_pwrite = write;
    apb_pwdata = write_data;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    @(posedge pclk);
    #1.0;
    apb_penable = 1'b1;
    waits = 0;
    forever begin
      #8.0;
      if (apb_pready === 1'b1) begin
        break;
      end
      waits++;
      if (waits > 100) begin
        fail($sformatf("APB access to %03h never completed", address));
        break;
      end
      @(posedge pclk);
      #1.0;
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    access_end = cycle;
    if (write && read_data !== '0) begin
      fail($sformatf("write to %03h completed with read data %08h", address, read_data));
    end
    if (error === 1'b1 && read_data !== '0) begin
      fail($sformatf("access to %03h completed with an error and read data %08h", address, read_data));
    end
    @(posedge pclk);
    #1.0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = 12'(next_random());
    apb_pwdata = next_random();
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] value, output bit error);
    apb_access(1'b0, address, '0, value, error);
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] value, output bit error);
    logic [31:0] ignored;
    apb_access(1'b1, address, value, ignored, error);
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input string name);
    logic [31:0] value;
    bit error;
    apb_read(address, value, error);
    if (error !== 1'b0 || value !== expected) begin
      fail($sformatf("%s at %03h: read %08h pslverr %b, expected %08h", name, address, value, error, expected));
    end
  endtask

  task automatic expect_error(input bit write, input logic [11:0] address, input string name);
    logic [31:0] value;
    bit error;
    apb_access(write, address, 32'hFFFF_FFFF, value, error);
    if (error !== 1'b1 || value !== '0) begin
      fail($sformatf("%s %s at %03h: read %08h pslverr %b, expected an error", name, write ? "write" : "read",
                     address, value, error));
    end
  endtask

  task automatic expect_write(input logic [11:0] address, input logic [31:0] value, input string name);
    bit error;
    apb_write(address, value, error);
    if (error !== 1'b0) begin
      fail($sformatf("%s: write of %08h to %03h gave pslverr %b", name, value, address, error));
    end
  endtask

  // Sequencing

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
    #0.5;
  endtask

  task automatic check_perrs(string phase);
    logic [31:0] value;
    bit error;
    for (int t = 0; t < 2; t++) begin
      apb_read(t ? ADDR_PERRS1 : ADDR_PERRS0, value, error);
      if (error !== 1'b0 || value !== perrs_expected[t]) begin
        fail($sformatf("%s: PERRS%0d read %0d pslverr %b, expected %0d", phase, t, value, error,
                       perrs_expected[t]));
      end
    end
    $display("%s: PERRS0 %0d, PERRS1 %0d", phase, perrs_expected[0], perrs_expected[1]);
  endtask

  task automatic check_err(string phase);
    expect_read(ADDR_ERR, err_valid ? err_value : 32'd0, {phase, ", ERR"});
  endtask

  // Change injection with no chunk in flight, and let CTRL cross before the next chunk
  task automatic set_injection(bit enable, int thread, int byte_index);
    expect_write(ADDR_CTRL, 32'h0000_0003 | (32'(enable) << 8) | (32'(thread) << 9) | (32'(byte_index) << 16),
                 "CTRL");
    wait_cycles(20);
    inject_on = enable;
    inject_thread = thread;
    inject_byte = byte_index;
  endtask

  function automatic bit drained();
    return pairs_left[0] == 0 && pairs_left[1] == 0 && read_position[0] == 16 * sent_chunks[0]
        && read_position[1] == 16 * sent_chunks[1];
  endfunction

  task automatic drain(string phase);
    longint limit;
    limit = cycle + 2000;
    while (!drained() && cycle < limit) begin
      wait_cycles(1);
    end
    if (!drained()) begin
      fail($sformatf("%s: traffic did not drain (pairs left %0d %0d, bytes %0d of %0d and %0d of %0d)", phase,
                     pairs_left[0], pairs_left[1], read_position[0], 16 * sent_chunks[0], read_position[1],
                     16 * sent_chunks[1]));
      pairs_left = '{0, 0};
    end
    wait_cycles(4 * COUNT_EDGES);
  endtask

  task automatic traffic(int pairs0, int pairs1, int ready, int send, string phase);
    ready_percent = ready;
    send_percent = '{send, send};
    pairs_left = '{pairs0, pairs1};
    drain(phase);
    ready_percent = 100;
  endtask

  task automatic injected_traffic(int thread, int byte_index, int pairs0, int pairs1, int ready, int send,
                                  string phase);
    set_injection(1'b1, thread, byte_index);
    traffic(pairs0, pairs1, ready, send, phase);
    set_injection(1'b0, 0, 0);
  endtask

  // Give both counters a count of their own, different from each other
  task automatic ensure_counts();
    if (perrs_expected[0] == 0) begin
      injected_traffic(0, 4, 3, 0, 100, 100, "thread 0 count");
    end
    while (perrs_expected[1] == 0 || perrs_expected[1] == perrs_expected[0]) begin
      injected_traffic(1, 12, 0, 2, 100, 100, "thread 1 count");
    end
  endtask

  // Tests

  task automatic test_reset_value();
    $display("reset value");
    expect_read(ADDR_PERRS0, 32'd0, "PERRS0 after reset");
    expect_read(ADDR_PERRS1, 32'd0, "PERRS1 after reset");
    expect_read(ADDR_PERRS0 | 12'h002, perrs_expected[0], "PERRS0 with paddr[1:0] set");
    expect_read(ADDR_PERRS1 | 12'h003, perrs_expected[1], "PERRS1 with paddr[1:0] set");
  endtask

  // Every window of the injected thread starts at a chunk's first byte and holds a whole
  // chunk, so each one holds the injected byte and counts once
  task automatic test_thread(int thread, int byte_index);
    logic [31:0] start_count;
    $display("injection on thread %0d, byte %0d", thread, byte_index);
    start_count = perrs_expected[thread];
    injected_traffic(thread, byte_index, thread ? 0 : 20, thread ? 20 : 0, 70, 100,
                     $sformatf("thread %0d", thread));
    if (perrs_expected[thread] - start_count < 10) begin
      fail($sformatf("thread %0d: only %0d windows with the injected byte", thread, perrs_expected[thread] - start_count));
    end
    check_perrs($sformatf("thread %0d injected", thread));
  endtask

  // Count past 1024 on each thread at full rate, so that bit 10 of each counter is set
  task automatic test_long();
    for (int thread = 0; thread < 2; thread++) begin
      $display("long count on thread %0d", thread);
      injected_traffic(thread, 15 - thread, thread ? 0 : 1040, thread ? 1060 : 0, 100, 100, "long count");
      if (perrs_expected[thread] < 1024) begin
        fail($sformatf("long count: thread %0d reached %0d windows", thread, perrs_expected[thread]));
      end
      check_perrs($sformatf("long count on thread %0d", thread));
    end
  endtask

  task automatic test_both();
    logic [31:0] start_count [2];
    for (int thread = 1; thread >= 0; thread--) begin
      $display("both threads active, injection on thread %0d", thread);
      start_count = perrs_expected;
      injected_traffic(thread, thread ? 9 : 0, 16, 16, 80, 90, "both threads");
      if (perrs_expected[1 - thread] != start_count[1 - thread] || perrs_expected[thread] == start_count[thread]) begin
        fail($sformatf("both threads: windows with the injected byte %0d and %0d, expected on thread %0d alone",
                       perrs_expected[0] - start_count[0], perrs_expected[1] - start_count[1], thread));
      end
      check_perrs($sformatf("both threads, thread %0d injected", thread));
    end
  endtask

  // Reads while thread 0 counts. A read returns the value at one core edge during the
  // access, and a window counts within five edges of its first display. The exact count
  // is not known during traffic, because up to four windows are checked and counted
  // before they reach the port, so each read is bounded: at least the flagged windows
  // shown five edges before the access began, at most those shown by its end plus four.
  task automatic test_reading();
    logic [31:0] base;
    logic [31:0] value;
    logic [31:0] previous;
    logic [31:0] low;
    logic [31:0] high;
    int shown_before;
    int reads;
    int rises;
    bit error;
    $display("reads while counting");
    set_injection(1'b1, 0, 7);
    base = perrs_expected[0];
    shown_before = flagged_shown[0];
    previous = base;
    reads = 0;
    rises = 0;
    ready_percent = 85;
    send_percent = '{40, 40};
    pairs_left = '{300, 0};
    wait_cycles(30);
    while (pairs_left[0] > 10) begin
      apb_read(ADDR_PERRS0, value, error);
      low = base + 32'(shown_log[0][access_start - COUNT_EDGES] - shown_before);
      high = base + 32'(shown_log[0][access_end] - shown_before + OUTSTANDING);
      $display("  PERRS0 read %0d during cycles %0d to %0d, bounds %0d to %0d", value, access_start, access_end,
               low, high);
      if (error !== 1'b0 || value < low || value > high || value < previous) begin
        fail($sformatf("PERRS0 read %0d pslverr %b while counting, expected %0d to %0d and at least %0d", value,
                       error, low, high, previous));
      end
      rises += (value != previous);
      previous = value;
      reads++;
      expect_read(ADDR_PERRS1, perrs_expected[1], "PERRS1 while thread 0 counts");
    end
    drain("reads while counting");
    set_injection(1'b0, 0, 0);
    if (reads < 3 || rises < 2) begin
      fail($sformatf("only %0d reads during the traffic, %0d of them higher than the one before", reads, rises));
    end
    check_perrs("after reads while counting");
  endtask

  // With dec_ready low, exactly four windows of thread 0 are issued and wait in the
  // output stage: OR, both entries of B, and W. Each holds a whole chunk of the stream,
  // so each holds the injected byte and is counted as it enters. A redirect then drops
  // all four without a handshake, and each must stay counted.
  task automatic test_dropped();
    logic [31:0] start_count;
    $display("windows dropped by a redirect");
    set_injection(1'b1, 0, 2);
    start_count = perrs_expected[0];
    ready_percent = 0;
    send_percent = '{100, 100};
    pairs_left = '{6, 0};
    wait_cycles(60);
    if (pairs_left[0] != 0 || dec_valid !== 1'b1 || dec_tid !== 1'b0) begin
      fail($sformatf("dropped windows: %0d pairs not sent, dec_valid %b dec_tid %b", pairs_left[0], dec_valid,
                     dec_tid));
    end
    perrs_expected[0] += OUTSTANDING;
    check_perrs("four windows waiting");

    // redirect to byte 5 of an even chunk, below which the injected byte 2 lies
    redirect_request_offset[0] = 5;
    redirect_request[0] = 1'b1;
    wait_cycles(3);
    if (dec_valid !== 1'b0) begin
      fail("a window is shown after the redirect of the only active thread");
    end
    wait_cycles(20);
    check_perrs("after the redirect");

    // new stream of thread 0; its first window may start past the injected byte
    traffic(8, 0, 100, 100, "stream after the redirect");
    set_injection(1'b0, 0, 0);
    check_perrs("stream after the redirect");
  endtask

  task automatic test_err_clear();
    logic [31:0] start_count;
    $display("ERR clear");
    expect_write(ADDR_ERR, 32'h0000_0001, "ERR clear");
    err_valid = 1'b0;
    check_err("ERR cleared");
    set_injection(1'b1, 1, 3);
    traffic(0, 6, 100, 100, "ERR record");
    if (!err_valid) begin
      fail("no window with the injected byte of thread 1");
    end
    check_err("ERR record");
    check_perrs("ERR record");

    // a write without bit 0 leaves ERR, a write with it clears ERR alone
    expect_write(ADDR_ERR, 32'hFFFF_FFFE, "ERR write of 0");
    check_err("ERR write of 0");
    check_perrs("ERR write of 0");
    expect_write(ADDR_ERR, 32'h0000_0001, "ERR clear");
    err_valid = 1'b0;
    check_err("ERR clear beside a record");
    check_perrs("ERR clear beside a record");

    // a clear while thread 1 counts loses no count
    start_count = perrs_expected[1];
    ready_percent = 100;
    send_percent = '{40, 40};
    pairs_left = '{0, 160};
    wait_cycles(20);
    expect_write(ADDR_ERR, 32'h0000_0001, "ERR clear while counting");
    err_valid = 1'b0;
    if (pairs_left[1] < 40) begin
      fail("ERR clear while counting: traffic ended too early");
    end
    drain("ERR clear while counting");
    set_injection(1'b0, 0, 0);
    if (!err_valid || perrs_expected[1] - start_count < 20) begin
      fail("ERR clear while counting: too few windows with the injected byte after the clear");
    end
    check_err("ERR clear while counting");
    check_perrs("ERR clear while counting");
  endtask

  task automatic test_write_ignored();
    logic [31:0] values [4] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'h0000_0001, 32'h5A5A_A5A5};
    $display("writes to PERRS");
    ensure_counts();
    if (!err_valid) begin
      fail("writes to PERRS: ERR holds no record to keep");
    end
    for (int t = 0; t < 2; t++) begin
      foreach (values[k]) begin
        expect_write(t ? ADDR_PERRS1 : ADDR_PERRS0, values[k], $sformatf("PERRS%0d write", t));
        expect_read(t ? ADDR_PERRS1 : ADDR_PERRS0, perrs_expected[t], $sformatf("PERRS%0d after a write", t));
      end
      check_err($sformatf("writes to PERRS%0d", t));
      check_perrs($sformatf("writes to PERRS%0d", t));
    end
  endtask

  task automatic test_core_reset();
    logic [31:0] value;
    $display("core reset");
    ensure_counts();
    set_injection(1'b1, 1, 12);
    check_perrs("before the core reset");

    // core-domain accesses fail while the core is in reset
    rst_n = 1'b0;
    repeat (4) @(posedge pclk);
    expect_error(1'b0, ADDR_PERRS0, "PERRS0 during core reset");
    expect_error(1'b0, ADDR_PERRS1, "PERRS1 during core reset");
    expect_error(1'b1, ADDR_PERRS0, "PERRS0 during core reset");
    expect_error(1'b0, ADDR_ERR, "ERR during core reset");
    expect_read(ADDR_ID, ID_VALUE, "ID during core reset");
    wait_cycles(8);
    rst_n = 1'b1;

    // CTRL keeps injection on thread 1 across the core reset
    while (fetch_ready !== 2'b11) begin
      wait_cycles(1);
    end
    wait_cycles(20);
    repeat (4) @(posedge pclk);
    check_perrs("after the core reset");
    check_err("after the core reset");
    traffic(0, 4, 100, 100, "after the core reset");
    set_injection(1'b0, 0, 0);
    if (perrs_expected[1] == 0) begin
      fail("after the core reset: no window with the injected byte");
    end
    check_perrs("counting after the core reset");
  endtask

  task automatic test_apb_reset();
    $display("APB reset");
    ensure_counts();
    check_perrs("before the APB reset");
    presetn = 1'b0;
    inject_on = 1'b0;
    repeat (3) @(posedge pclk);
    #2.0;
    presetn = 1'b1;
    repeat (4) @(posedge pclk);
    expect_read(ADDR_CTRL, 32'h0000_0003, "CTRL after the APB reset");
    check_perrs("after the APB reset");
    check_err("after the APB reset");
    injected_traffic(1, 6, 0, 3, 100, 100, "after the APB reset");
    check_perrs("counting after the APB reset");
  endtask

  task automatic test_neighbours();
    logic [31:0] expected;
    $display("neighbouring addresses");
    ensure_counts();
    for (int k = 0; k < UNMAPPED_COUNT; k++) begin
      expect_error(1'b0, UNMAPPED[k], "unmapped");
    end
    expect_error(1'b1, 12'h01C, "unmapped");
    expect_error(1'b1, 12'h028, "unmapped");
    expect_read(ADDR_ID, ID_VALUE, "ID");
    expect_read(ADDR_CTRL, 32'h0000_0003, "CTRL");
    check_err("neighbours");
    expect_read(ADDR_STATUS0, 32'd0, "STATUS0 drained");
    expect_read(ADDR_STATUS1, 32'd0, "STATUS1 drained");
    expect_read(ADDR_PERRS0 | 12'h001, perrs_expected[0], "PERRS0 with paddr[0] set");
    expect_read(ADDR_PERRS1 | 12'h002, perrs_expected[1], "PERRS1 with paddr[1] set");
    for (int t = 0; t < 2; t++) begin
      for (int index = 0; index < 6; index++) begin
        case (index)
          COUNT_CHUNKS: expected = chunk_tally[t];
          COUNT_BYTES: expected = byte_tally[t];
          COUNT_REDIRECTS: expected = redirect_tally[t];
          COUNT_STALLS, COUNT_OPENS, COUNT_REWRITES: expected = 32'd0;
          default: fail("no such counter");
        endcase
        expect_read(ADDR_COUNTERS + 12'(32 * t + 4 * index), expected, $sformatf("counter %0d of thread %0d", index, t));
      end
    end
    check_perrs("neighbours");
  endtask

  // Run

  task automatic run_test(string name);
    case (name)
      "reset_value": test_reset_value();
      "thread0": test_thread(0, 5);
      "thread1": test_thread(1, 14);
      "both": test_both();
      "long": test_long();
      "reading": test_reading();
      "dropped": test_dropped();
      "err_clear": test_err_clear();
      "write_ignored": test_write_ignored();
      "apb_reset": test_apb_reset();
      "neighbours": test_neighbours();
      "core_reset": test_core_reset();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  initial begin
    string names [$];
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    if ($value$plusargs("period_ns=%f", period_ns) && (period_ns < PERIOD * 0.99 || period_ns > PERIOD * 1.01)) begin
      fail($sformatf("the harness runs the core clock at %0.3f ns, not %0.3f ns", PERIOD, period_ns));
    end
    random_state = 32'(seed) * 32'h9E37_79B9 + 32'h1;
    for (int t = 0; t < 2; t++) begin
      for (int c = 0; c < STREAM_CHUNKS; c++) begin
        chunk_flip[t][c] = -1;
      end
    end
    $display("parity error counters, test %s, seed %0d", test_name, seed);

    // release both resets and wait for both threads
    repeat (3) @(posedge pclk);
    presetn = 1'b1;
    wait_cycles(6);
    rst_n = 1'b1;
    while (fetch_ready !== 2'b11 && cycle < 200) begin
      wait_cycles(1);
    end
    repeat (4) @(posedge pclk);

    if (test_name == "all") begin
      names = '{"reset_value", "thread0", "thread1", "both", "long", "reading", "dropped", "err_clear", "write_ignored",
                "apb_reset", "neighbours", "core_reset"};
    end else begin
      names = '{test_name};
    end
    foreach (names[k]) begin
      run_test(names[k]);
    end

    $display("%0d core cycles", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
