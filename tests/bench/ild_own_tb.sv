// Own testbench of the top

`timescale 1ns/1ps

module ild_own_tb;

  `include "tests/cases/common/ild_top_harness.svh"

  // Register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h010;
  localparam logic [11:0] ADDR_CHUNKS = 12'h100;
  localparam logic [11:0] ADDR_BYTES = 12'h104;
  localparam logic [11:0] ADDR_OPENS = 12'h10C;
  localparam logic [11:0] ADDR_REDIRECTS = 12'h114;
  localparam logic [11:0] THREAD_STRIDE = 12'h020;
  localparam logic [31:0] ID_VALUE = 32'h494C_4401;
  localparam logic [31:0] STATUS_RESET = 32'h0000_0000;

  localparam logic [7:0] NOP = 8'h90;
  localparam real WATCHDOG_NS = 1000000.0;
  localparam int APB_WAIT_LIMIT = 30;
  localparam int DRAIN_LIMIT = 600;
  localparam int OPEN_GAP = 24;
  localparam int STALE_GAP = 24;
  localparam int STALE_DELAYS = 16;

  // One-byte opcodes without prefixes, for streams whose every byte is an instruction
  localparam logic [7:0] ONE_BYTE [16] = '{8'h50, 8'h51, 8'h52, 8'h53, 8'h58, 8'h59, 8'h5A, 8'h5B,
                                           8'h90, 8'h91, 8'h92, 8'h93, 8'h98, 8'h99, 8'hF8, 8'hFC};

  // Reset sweeps: fall times after the setup edge, past the 6 pclk cycles of an
  // undisturbed read, and the two hold times
  localparam int SWEEP_POINTS = 280;
  localparam real SWEEP_FIRST_NS = 0.125;
  localparam real SWEEP_STEP_NS = 0.25;
  localparam real LONG_RESET_NS = 50.0;
  localparam real SHORT_RESET_NS = 4 * PERIOD;

  // Release sweep: rise times after a pclk edge across one period, and the latest an
  // error read may complete after the rise (three pclk cycles)
  localparam int RELEASE_POINTS = 40;
  localparam real RELEASE_FIRST_NS = 0.125;
  localparam real RELEASE_STEP_NS = 0.25;
  localparam real RELEASE_RESET_NS = 60.0;
  localparam int RELEASE_READS = 8;
  localparam real RELEASE_ERROR_NS = 30.0;

  // One instruction a case, in hex. Its length is its byte count, by the opcode maps of
  // the Intel SDM Vol. 2, Appendix A: REX.W = 1 as the last byte before the opcode makes
  // an Iz immediate 4 bytes even behind 66h, and a REX byte before 66h is ignored.
  string lane_cases [$] = '{
    "66 48 05 01 02 03 04",
    "66 48 0D 78 56 34 12",
    "66 48 15 78 56 34 12",
    "66 48 1D 78 56 34 12",
    "66 48 25 78 56 34 12",
    "66 48 2D 78 56 34 12",
    "66 48 35 78 56 34 12",
    "66 48 3D 78 56 34 12",
    "66 48 68 78 56 34 12",
    "66 48 A9 78 56 34 12",
    "66 48 69 C0 78 56 34 12",
    "66 48 81 C0 78 56 34 12",
    "66 48 C7 C0 78 56 34 12",
    "66 48 F7 C0 78 56 34 12",
    "66 48 F7 C8 78 56 34 12",
    "66 48 81 84 24 00 01 00 00 78 56 34 12",
    "66 48 69 44 24 08 78 56 34 12",
    "66 48 C7 05 00 01 00 00 78 56 34 12",
    "66 4F 81 C0 78 56 34 12",
    "66 66 48 05 78 56 34 12",
    "67 66 48 81 00 78 56 34 12",
    "66 48 B8 01 02 03 04 05 06 07 08",
    "48 BF 01 02 03 04 05 06 07 08",
    "66 49 BB 01 02 03 04 05 06 07 08",
    "48 66 05 34 12",
    "48 66 81 C0 34 12",
    "48 66 B8 34 12",
    "66 40 05 34 12",
    "66 41 81 C0 34 12",
    "66 47 C7 C0 34 12",
    "66 05 34 12",
    "66 68 34 12",
    "48 05 78 56 34 12",
    "05 78 56 34 12",
    "66 48 F7 D0",
    "66 B8 34 12",
    "B8 78 56 34 12",
    "66 48 F6 C0 12"
  };

  // Cases across two chunks sent in pairs, where | marks the boundary
  string pair_cases [$] = '{
    "66 | 48 05 01 02 03 04",
    "66 48 | 81 C0 78 56 34 12",
    "66 48 81 | C0 78 56 34 12",
    "66 48 81 84 | 24 00 01 00 00 78 56 34 12",
    "66 48 | B8 01 02 03 04 05 06 07 08",
    "48 66 | 05 34 12"
  };

  // Cases across two chunks sent alone, where | marks the boundary. A boundary before
  // the opcode, ModRM or SIB leaves the first chunk open for the carry decoder, and a
  // later one leaves the length to the lanes.
  string split_cases [$] = '{
    "66 | 48 05 01 02 03 04",
    "66 48 | 05 01 02 03 04",
    "66 | 48 25 78 56 34 12",
    "66 48 | 3D 78 56 34 12",
    "66 | 48 68 78 56 34 12",
    "66 48 | A9 78 56 34 12",
    "66 | 48 69 C0 78 56 34 12",
    "66 48 | 69 C0 78 56 34 12",
    "66 48 69 | C0 78 56 34 12",
    "66 48 | 81 C0 78 56 34 12",
    "66 48 81 | C0 78 56 34 12",
    "66 48 C7 | C0 78 56 34 12",
    "66 48 F7 | C0 78 56 34 12",
    "66 48 F7 | C8 78 56 34 12",
    "66 48 F7 | D0",
    "66 48 81 84 | 24 00 01 00 00 78 56 34 12",
    "66 48 | 81 84 24 00 01 00 00 78 56 34 12",
    "66 48 C7 | 05 00 01 00 00 78 56 34 12",
    "66 4F | 81 C0 78 56 34 12",
    "66 66 48 | 05 78 56 34 12",
    "66 | 66 48 05 78 56 34 12",
    "67 66 | 48 81 00 78 56 34 12",
    "66 | 48 B8 01 02 03 04 05 06 07 08",
    "66 48 | BF 01 02 03 04 05 06 07 08",
    "48 | BA 01 02 03 04 05 06 07 08",
    "48 | 66 05 34 12",
    "48 66 | 05 34 12",
    "48 66 | B8 34 12",
    "66 | 40 05 34 12",
    "66 41 | 81 C0 34 12",
    "66 | 05 34 12",
    "48 | 05 78 56 34 12",
    "66 48 05 | 01 02 03 04",
    "66 48 05 01 02 | 03 04",
    "66 48 81 C0 | 78 56 34 12",
    "66 48 81 C0 78 56 | 34 12",
    "66 48 B8 01 02 03 | 04 05 06 07 08"
  };

  // Prefix runs that take a lane into a second or third pass. The 66h, 67h or REX.W that
  // sets the immediate or offset size is first examined in a later pass, but for the
  // last two, which are controls.
  string pass_cases [$] = '{
    "66 66 66 66 66 67 A1 78 56 34 12",
    "66 66 66 66 66 66 66 67 A3 78 56 34 12",
    "66 66 66 66 66 66 66 66 67 A1 78 56 34 12",
    "26 2E 36 3E 64 65 67 A2 01 02 03 04",
    "F3 66 66 66 66 67 A0 78 56 34 12",
    "67 67 67 67 67 66 05 34 12",
    "67 67 67 67 67 67 67 67 67 66 68 34 12",
    "66 66 66 66 66 48 05 78 56 34 12",
    "66 66 66 66 66 A1 01 02 03 04 05 06 07 08",
    "67 67 67 67 67 A1 78 56 34 12"
  };

  // An 8-byte instruction that crosses into the chunk under test and sets its entry
  localparam string CROSSING [8] = '{"C7", "44", "24", "08", "78", "56", "34", "12"};

  typedef logic [7:0] byte_list_t [$];
  typedef struct packed {
    logic [7:0] value;
    logic first;
    logic last;
  } mark_t;

  // Run settings
  string test_name = "all";
  int seed = 1;
  real period_ns = 1.111;
  int errors = 0;
  longint cycle = 0;
  longint pclk_edges = 0;
  logic [31:0] random_state = 32'h1;
  bit judging = 1'b0;
  int running_edges = 0;

  // Planned stream of one thread, before it is cut into chunks. A case byte holds
  // 16 * case + its offset in the instruction, a filler byte -1.
  string case_names [$];
  mark_t planned [$];
  int planned_case [$];

  // Each thread's stream as taken at fetch and as taken at decode
  mark_t sent [2][$];
  int sent_case [2][$];
  mark_t taken [2][$];

  // Expected counters since the last core reset
  logic [31:0] chunk_tally [2] = '{32'd0, 32'd0};
  logic [31:0] byte_tally [2] = '{32'd0, 32'd0};
  logic [31:0] redirect_tally [2] = '{32'd0, 32'd0};

  function automatic void fail(string message);
    errors++;
    $display("ERROR: %0.3f ns, cycle %0d: %s", $realtime, cycle, message);
  endfunction

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic logic [127:0] random_chunk();
    return {next_random(), next_random(), next_random(), next_random()};
  endfunction

  // Case text

  function automatic byte_list_t hex_bytes(string text);
    byte_list_t bytes;
    int k = 0;
    while (k < text.len()) begin
      if (text[k] == 8'h20 || text[k] == 8'h7C) begin
        k++;
      end else begin
        bytes.push_back(8'(text.substr(k, k + 1).atohex()));
        k += 2;
      end
    end
    return bytes;
  endfunction

  function automatic int boundary_of(string text);
    int digits = 0;
    for (int k = 0; k < text.len(); k++) begin
      if (text[k] == 8'h7C) begin
        return digits / 2;
      end
      if (text[k] != 8'h20) begin
        digits++;
      end
    end
    return 0;
  endfunction

  // Plan

  function automatic void plan_clear();
    planned.delete();
    planned_case.delete();
  endfunction

  function automatic void plan_filler(int count);
    for (int k = 0; k < count; k++) begin
      planned.push_back({ONE_BYTE[(planned.size() + planned.size() / 16 * 5) % 16], 1'b1, 1'b1});
      planned_case.push_back(-1);
    end
  endfunction

  function automatic void plan_nops(int count);
    for (int k = 0; k < count; k++) begin
      planned.push_back({NOP, 1'b1, 1'b1});
      planned_case.push_back(-1);
    end
  endfunction

  // Nops up to byte `position` of a block of `size` bytes
  function automatic void plan_pad(int position, int size);
    while (planned.size() % size != position % size) begin
      plan_nops(1);
    end
  endfunction

  function automatic void plan_instruction(string text);
    byte_list_t bytes;
    bytes = hex_bytes(text);
    case_names.push_back(text);
    foreach (bytes[k]) begin
      planned.push_back({bytes[k], k == 0, k == bytes.size() - 1});
      planned_case.push_back(16 * (case_names.size() - 1) + k);
    end
  endfunction

  // Place a case so that its | falls on byte `boundary` of a block of `size` bytes
  function automatic void plan_across(string text, int boundary, int size);
    plan_pad(boundary + size - boundary_of(text), size);
    plan_instruction(text);
  endfunction

  // The crossing instruction with its last `entry` bytes in the next chunk
  function automatic string crossing_text(int entry);
    string text;
    text = "";
    for (int k = 0; k < 8; k++) begin
      text = {text, (k == 8 - entry) ? " | " : (k > 0 ? " " : ""), CROSSING[k]};
    end
    return text;
  endfunction

  // A chunk entered at `entry` (1 to 7) whose chain from there ends exactly at byte 15.
  // The chain from byte 8 (80 83 C0 01 66 05 90) reaches byte 15, whose 89h needs a
  // ModRM byte from the next chunk, so that chain is open.
  function automatic void plan_open_neighbour(int entry, int boundary);
    plan_across(crossing_text(entry), boundary, 32);
    plan_filler(7 - entry);
    plan_instruction("6A 80");
    plan_instruction("83 C0 01");
    plan_instruction("66 05 90 89");
  endfunction

  function automatic logic [127:0] planned_chunk(int chunk);
    logic [127:0] data;
    for (int k = 0; k < 16; k++) begin
      data[8*k +: 8] = planned[16*chunk + k].value;
    end
    return data;
  endfunction

  function automatic void record_chunk(int thread, int chunk);
    for (int k = 0; k < 16; k++) begin
      sent[thread].push_back(planned[16*chunk + k]);
      sent_case[thread].push_back(planned_case[16*chunk + k]);
    end
    chunk_tally[thread]++;
  endfunction

  function automatic void forget_stream(int thread);
    sent[thread].delete();
    sent_case[thread].delete();
    taken[thread].delete();
  endfunction

  function automatic void forget_core_state();
    for (int t = 0; t < 2; t++) begin
      forget_stream(t);
      chunk_tally[t] = '0;
      byte_tally[t] = '0;
      redirect_tally[t] = '0;
    end
  endfunction

  // Decode port

  function automatic void take_window();
    int thread;
    int count;
    logic [7:0] value;
    thread = int'(dec_tid);
    count = int'(dec_count);
    if (count < 1 || count > 32) begin
      fail($sformatf("dec_count %0d out of range", count));
      return;
    end
    for (int k = 0; k < 32; k++) begin
      value = dec_data[8*k +: 8];
      if (k < count) begin
        taken[thread].push_back({value, dec_start[k], dec_end[k]});
        if (dec_parity[k] !== ^value) begin
          fail($sformatf("thread %0d window byte %0d: parity %b for data %02h", thread, k, dec_parity[k], value));
        end
      end else if (value !== 8'h00 || dec_parity[k] !== 1'b0 || dec_start[k] !== 1'b0 || dec_end[k] !== 1'b0) begin
        fail($sformatf("window byte %0d beyond dec_count %0d is not zero", k, count));
      end
    end
    byte_tally[thread] += 32'(count);
  endfunction

  always @(posedge clk) begin
    cycle++;
    running_edges = (rst_n === 1'b1) ? running_edges + 1 : 0;
    if (judging && rst_n === 1'b0 && (fetch_ready !== 2'b00 || dec_valid !== 1'b0)) begin
      fail($sformatf("fetch_ready %b dec_valid %b during core reset", fetch_ready, dec_valid));
    end
    if (dec_valid === 1'b1 && dec_ready === 1'b1) begin
      take_window();
    end else if (judging && running_edges > 2 && dec_valid === 1'b0
                 && (dec_tid !== 1'b0 || dec_count !== '0 || dec_data !== '0 || dec_parity !== '0
                     || dec_start !== '0 || dec_end !== '0)) begin
      fail("decode outputs not zero while dec_valid is low");
    end
  end

  always @(negedge rst_n) begin
    #0.01;
    if (judging && (fetch_ready !== 2'b00 || dec_valid !== 1'b0)) begin
      fail($sformatf("fetch_ready %b dec_valid %b just after rst_n fell", fetch_ready, dec_valid));
    end
  end

  function automatic string case_at(int thread, int position);
    int code;
    code = sent_case[thread][position];
    if (code < 0) begin
      return "filler";
    end
    return $sformatf("byte %0d of %s", code % 16, case_names[code / 16]);
  endfunction

  // Compare the thread's decoded bytes and marks with the bytes it was sent
  function automatic int compare_stream(int thread, string phase, bit quiet = 1'b0);
    int wrong;
    int common;
    wrong = 0;
    common = taken[thread].size() < sent[thread].size() ? taken[thread].size() : sent[thread].size();
    if (taken[thread].size() != sent[thread].size()) begin
      fail($sformatf("%s: thread %0d decoded %0d bytes of the %0d sent", phase, thread, taken[thread].size(),
                     sent[thread].size()));
      wrong++;
    end
    for (int k = 0; k < common; k++) begin
      if (taken[thread][k] !== sent[thread][k]) begin
        wrong++;
        if (wrong <= 10) begin
          fail($sformatf("%s: thread %0d stream byte %0d (chunk %0d byte %0d, %s): data %02h start %b end %b, expected %02h start %b end %b",
                         phase, thread, k, k / 16, k % 16, case_at(thread, k), taken[thread][k].value,
                         taken[thread][k].first, taken[thread][k].last, sent[thread][k].value,
                         sent[thread][k].first, sent[thread][k].last));
        end
      end
    end
    if (wrong > 10) begin
      fail($sformatf("%s: thread %0d, %0d stream bytes differ", phase, thread, wrong));
    end
    if (wrong == 0 && !quiet) begin
      $display("%s: thread %0d decoded %0d bytes, every byte and mark as expected", phase, thread,
               taken[thread].size());
    end
    return wrong;
  endfunction

  // The bytes decoded so far must begin the thread's stream
  function automatic void compare_prefix(int thread, string phase);
    int wrong;
    wrong = 0;
    if (taken[thread].size() > sent[thread].size()) begin
      fail($sformatf("%s: thread %0d decoded %0d bytes, but only %0d were sent", phase, thread, taken[thread].size(),
                     sent[thread].size()));
    end
    for (int k = 0; k < taken[thread].size() && k < sent[thread].size(); k++) begin
      if (taken[thread][k] !== sent[thread][k]) begin
        wrong++;
        if (wrong <= 4) begin
          fail($sformatf("%s: thread %0d stream byte %0d (chunk %0d byte %0d): data %02h start %b end %b, expected %02h start %b end %b",
                         phase, thread, k, k / 16, k % 16, taken[thread][k].value, taken[thread][k].first,
                         taken[thread][k].last, sent[thread][k].value, sent[thread][k].first, sent[thread][k].last));
        end
      end
    end
  endfunction

  // Fetch

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
    #0.25;
  endtask

  // Hold the slots until a handshake; start and end 0.25 ns after a core edge
  task automatic present(int thread, logic [1:0] valid, logic [127:0] even, logic [127:0] odd);
    longint limit;
    limit = cycle + 400;
    fetch_valid[2*thread +: 2] = valid;
    fetch_data[256*thread +: 128] = even;
    fetch_data[256*thread+128 +: 128] = odd;
    do begin
      @(posedge clk);
    end while (fetch_ready[thread] !== 1'b1 && cycle < limit);
    if (fetch_ready[thread] !== 1'b1) begin
      fail($sformatf("thread %0d: no handshake for 400 cycles", thread));
    end
    #0.25;
    fetch_valid[2*thread +: 2] = 2'b00;
    fetch_data[256*thread +: 256] = '0;
  endtask

  // One cycle of redirects and slots in which every thread named is ready. Returns the
  // cycles waited for fetch_ready.
  task automatic present_cycle(input logic [1:0] redirects, input logic [3:0] valid, input logic [511:0] data,
                               output int waited);
    logic [1:0] needed;
    needed = redirects | {|valid[3:2], |valid[1:0]};
    waited = 0;
    while ((fetch_ready & needed) !== needed && waited < 400) begin
      wait_cycles(1);
      waited++;
    end
    redirect_valid = redirects;
    redirect_offset = '0;
    fetch_valid = valid;
    fetch_data = data;
    @(posedge clk);
    if ((fetch_ready & needed) !== needed) begin
      fail($sformatf("fetch_ready %b in a cycle that needs %b", fetch_ready, needed));
    end
    #0.25;
    redirect_valid = '0;
    fetch_valid = '0;
    fetch_data = '0;
  endtask

  // Send the plan in aligned pairs, back to back
  task automatic send_pairs(int thread);
    plan_pad(0, 32);
    if (sent[thread].size() % 32 != 0) begin
      fail($sformatf("thread %0d expects an odd chunk", thread));
    end
    for (int c = 0; c < planned.size() / 16; c += 2) begin
      present(thread, 2'b11, planned_chunk(c), planned_chunk(c + 1));
      record_chunk(thread, c);
      record_chunk(thread, c + 1);
    end
  endtask

  // Send the plan one chunk at a time, with idle cycles between
  task automatic send_singles(int thread, int gap);
    bit odd;
    plan_pad(0, 16);
    for (int c = 0; c < planned.size() / 16; c++) begin
      odd = (sent[thread].size() / 16) % 2;
      present(thread, odd ? 2'b10 : 2'b01, odd ? '0 : planned_chunk(c), odd ? planned_chunk(c) : '0);
      record_chunk(thread, c);
      wait_cycles(gap);
    end
  endtask

  task automatic drain(int thread, string phase, bit quiet = 1'b0);
    longint limit;
    limit = cycle + DRAIN_LIMIT;
    while (taken[thread].size() < sent[thread].size() && cycle < limit) begin
      wait_cycles(1);
    end
    wait_cycles(8);
    void'(compare_stream(thread, phase, quiet));
  endtask

  // APB

  always @(posedge pclk) begin
    pclk_edges++;
  end

  // Read data and error are 0 outside a completing access
  always @(negedge pclk) begin
    #4.0;
    if (judging && presetn && !(apb_psel && apb_penable && apb_pready === 1'b1)
        && (apb_prdata !== '0 || apb_pslverr !== 1'b0)) begin
      fail($sformatf("apb_prdata %08h apb_pslverr %b outside a completing access", apb_prdata, apb_pslverr));
    end
  end

  // An access whose setup phase starts at the pclk edge of the call. The result is
  // sampled 1 ns before the completing edge, whose count and time are returned.
  task automatic apb_from_edge(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                               output logic [31:0] read_data, output bit error, output longint done_edge,
                               output realtime done_time);
    int waits;
    #1.0;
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
      @(negedge pclk);
      #4.0;
      if (apb_pready === 1'b1) begin
        break;
      end
      waits++;
      if (waits > APB_WAIT_LIMIT) begin
        fail($sformatf("APB access to %03h never completed", address));
        break;
      end
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    done_edge = pclk_edges + 1;
    done_time = $realtime + 1.0;
    @(posedge pclk);
    #1.0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] value, output bit error);
    longint done_edge;
    realtime done_time;
    @(posedge pclk);
    apb_from_edge(1'b0, address, '0, value, error, done_edge, done_time);
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input string name,
                            input bit quiet = 1'b0);
    logic [31:0] value;
    bit error;
    apb_read(address, value, error);
    if (error !== 1'b0 || value !== expected) begin
      fail($sformatf("%s at %03h: read %0d (%08h) pslverr %b, expected %0d", name, address, value, value, error,
                     expected));
    end else if (!quiet) begin
      $display("  %s: %0d", name, value);
    end
  endtask

  task automatic expect_counters(int thread, string phase);
    logic [11:0] base;
    base = THREAD_STRIDE * 12'(thread);
    $display("%s: counters of thread %0d", phase, thread);
    expect_read(ADDR_CHUNKS + base, chunk_tally[thread], $sformatf("CHUNKS%0d", thread));
    expect_read(ADDR_BYTES + base, byte_tally[thread], $sformatf("BYTES%0d", thread));
    expect_read(ADDR_REDIRECTS + base, redirect_tally[thread], $sformatf("REDIRECTS%0d", thread));
  endtask

  // Resets

  task automatic wait_running();
    longint limit;
    limit = cycle + 200;
    while (fetch_ready !== 2'b11 && cycle < limit) begin
      wait_cycles(1);
    end
    if (fetch_ready !== 2'b11) begin
      fail($sformatf("fetch_ready %b 200 cycles after the core reset", fetch_ready));
    end
    // let the APB side see the core out of reset
    repeat (4) @(posedge pclk);
    wait_cycles(1);
  endtask

  task automatic core_reset();
    rst_n = 1'b0;
    wait_cycles(8);
    rst_n = 1'b1;
    forget_core_state();
    wait_running();
  endtask

  // Tests

  task automatic z_lanes(int thread);
    byte_list_t bytes;
    int length;
    plan_clear();

    // the reported pair: add rax, imm32 behind 66h and REX.W at byte 0, then nops
    plan_instruction(lane_cases[0]);
    plan_pad(0, 32);

    // one case a chunk, at varied offsets, in even and odd chunks
    for (int k = 1; k < lane_cases.size(); k++) begin
      bytes = hex_bytes(lane_cases[k]);
      length = bytes.size();
      plan_pad(0, 16);
      plan_nops((k * 5) % (17 - length));
      plan_instruction(lane_cases[k]);
    end

    // across the chunks of a pair, and across two pairs sent back to back
    foreach (pair_cases[k]) begin
      plan_across(pair_cases[k], 16, 32);
    end
    foreach (pair_cases[k]) begin
      plan_across(pair_cases[k], 0, 32);
    end
    $display("z_immediate: thread %0d, %0d cases in %0d chunks sent in pairs", thread,
             lane_cases.size() + 2 * pair_cases.size(), (planned.size() + 31) / 32 * 2);
    send_pairs(thread);
    drain(thread, "z_immediate");
  endtask

  task automatic test_z_immediate();
    core_reset();
    z_lanes(0);
    z_lanes(1);
  endtask

  task automatic test_z_immediate_split();
    core_reset();
    for (int thread = 0; thread < 2; thread++) begin
      plan_clear();
      foreach (split_cases[k]) begin
        plan_across(split_cases[k], 0, 16);
      end
      $display("z_immediate_split: thread %0d, %0d cases across %0d chunks sent alone, 3 idle cycles apart",
               thread, split_cases.size(), (planned.size() + 15) / 16);
      send_singles(thread, 3);
      drain(thread, "z_immediate_split");
    end
  endtask

  function automatic logic [511:0] thread_data(int thread, logic [255:0] data);
    logic [511:0] all;
    all = {random_chunk(), random_chunk(), random_chunk(), random_chunk()};
    all[256*thread +: 256] = data;
    return all;
  endfunction

  function automatic logic [3:0] thread_slots(int thread, logic [1:0] slots);
    return thread ? {slots, 2'b00} : {2'b00, slots};
  endfunction

  task automatic chunks_redirect(int thread);
    int other;
    int waited;
    other = 1 - thread;

    // ten redirects, each with a chunk handshaken in its cycle
    $display("chunks_redirect: thread %0d, ten redirects with chunks in the redirect cycle", thread);
    for (int round = 0; round < 10; round++) begin
      present_cycle(2'b01 << thread, thread_slots(thread, round % 2 ? 2'b11 : 2'b01),
                    {random_chunk(), random_chunk(), random_chunk(), random_chunk()}, waited);
      redirect_tally[thread]++;
      wait_cycles(20);
    end
    void'(compare_stream(thread, "chunks_redirect, discarded chunks"));
    expect_counters(thread, "after ten redirects");

    // chunks taken outside the redirect cycle
    plan_clear();
    plan_filler(16 * 8);
    present_cycle(2'b01 << thread, thread_slots(thread, 2'b11), thread_data(thread, {random_chunk(), random_chunk()}),
                  waited);
    redirect_tally[thread]++;
    forget_stream(thread);
    present_cycle(2'b00, thread_slots(thread, 2'b11), thread_data(thread, {planned_chunk(1), planned_chunk(0)}),
                  waited);
    if (waited != 0) begin
      fail($sformatf("thread %0d: fetch_ready low in the cycle after its redirect", thread));
    end
    record_chunk(thread, 0);
    record_chunk(thread, 1);
    wait_cycles(3);

    // even alone, then even again, which has the wrong parity
    present_cycle(2'b00, thread_slots(thread, 2'b01), thread_data(thread, {128'd0, planned_chunk(2)}), waited);
    record_chunk(thread, 2);
    wait_cycles(3);
    present_cycle(2'b00, thread_slots(thread, 2'b01), thread_data(thread, {128'd0, random_chunk()}), waited);
    wait_cycles(3);

    // a pair while odd is expected, then a pair
    present_cycle(2'b00, thread_slots(thread, 2'b11), thread_data(thread, {planned_chunk(3), random_chunk()}), waited);
    record_chunk(thread, 3);
    wait_cycles(3);
    present_cycle(2'b00, thread_slots(thread, 2'b11), thread_data(thread, {planned_chunk(5), planned_chunk(4)}),
                  waited);
    record_chunk(thread, 4);
    record_chunk(thread, 5);
    wait_cycles(3);

    // a pair in the other thread's redirect cycle
    present_cycle(2'b01 << other, 4'b1111, thread_data(thread, {planned_chunk(7), planned_chunk(6)}), waited);
    record_chunk(thread, 6);
    record_chunk(thread, 7);
    redirect_tally[other]++;
    forget_stream(other);
    drain(thread, "chunks_redirect, chunks taken");
    expect_counters(thread, "after chunks outside the redirect cycle");
    expect_counters(other, "after its redirect beside the other thread's pair");
  endtask

  task automatic test_chunks_redirect();
    core_reset();
    chunks_redirect(0);
    chunks_redirect(1);
  endtask

  // A CHUNKS0 read whose core reset falls at each point of a sweep across the access
  task automatic test_reset(string name, real hold_ns);
    int chunks;
    int failures;
    int outcome [3];
    logic [31:0] value;
    bit error;
    longint done_edge;
    realtime done_time;
    realtime setup_time;
    realtime fall_time;
    longint fall_edge;
    real delay;
    int normal_edges;

    core_reset();
    outcome = '{0, 0, 0};
    normal_edges = 0;
    $display("%s: rst_n low for %0.3f ns, falling %0.3f to %0.3f ns after the setup edge, in steps of %0.3f ns", name,
             hold_ns, SWEEP_FIRST_NS, SWEEP_FIRST_NS + (SWEEP_POINTS - 1) * SWEEP_STEP_NS, SWEEP_STEP_NS);
    for (int point = 0; point <= SWEEP_POINTS; point++) begin
      failures = errors;

      // a static CHUNKS0, different at neighbouring points
      chunks = 38 + 2 * (point % 3);
      plan_clear();
      plan_filler(16 * chunks);
      send_pairs(0);
      drain(0, name, 1'b1);
      wait_cycles(20);
      expect_read(ADDR_CHUNKS, chunk_tally[0], point ? "CHUNKS0 after the core reset" : "CHUNKS0", 1'b1);
      if (point % 40 == 0) begin
        $display("%s: point %0d, %0d chunks sent and CHUNKS0 read", name, point, chunks);
      end
      if (point == SWEEP_POINTS) begin
        break;
      end

      // start from an idle handshake, with the last acknowledge fallen
      delay = SWEEP_FIRST_NS + point * SWEEP_STEP_NS;
      repeat (6) @(posedge pclk);
      setup_time = $realtime;
      fork
        begin
          #(delay);
          fall_time = $realtime;
          fall_edge = pclk_edges;
          rst_n = 1'b0;
          #(hold_ns);
          rst_n = 1'b1;
        end
        apb_from_edge(1'b0, ADDR_CHUNKS, '0, value, error, done_edge, done_time);
      join

      if (done_time < fall_time) begin
        outcome[0]++;
        normal_edges = int'((done_time - setup_time) / 10.0);
        if (error !== 1'b0 || value !== chunk_tally[0]) begin
          fail($sformatf("%s: completed before rst_n fell with %0d pslverr %b, expected %0d", name, value, error,
                         chunk_tally[0]));
        end
      end else begin
        if (done_edge - fall_edge > 3) begin
          fail($sformatf("%s: completed %0d pclk edges after rst_n fell", name, done_edge - fall_edge));
        end
        if (error === 1'b1) begin
          outcome[1]++;
          if (value !== '0) begin
            fail($sformatf("%s: completed with an error and data %08h", name, value));
          end
        end else begin
          outcome[2]++;
          if (value !== chunk_tally[0]) begin
            fail($sformatf("%s: completed without an error and data %0d, neither an error nor the %0d read before the reset",
                           name, value, chunk_tally[0]));
          end else if (fall_time < setup_time + 10.0 + PERIOD) begin
            fail($sformatf("%s: completed without an error although the core reset fell before the core could answer",
                           name));
          end
        end
      end
      if (errors != failures) begin
        $display("%s: rst_n fell %0.3f ns after the setup edge, %0.3f ns before the completing edge, pslverr %b, data %0d",
                 name, fall_time - setup_time, done_time - fall_time, error, value);
      end

      forget_core_state();
      wait_running();
    end
    $display("%s: %0d fall times, %0d reads completed before the fall (at pclk edge %0d after the setup edge), %0d with an error, %0d without an error",
             name, SWEEP_POINTS, outcome[0], normal_edges, outcome[1], outcome[2]);
    expect_read(ADDR_ID, ID_VALUE, "ID");
  endtask

  function automatic string release_name(logic [11:0] address);
    return address == ADDR_STATUS ? "STATUS0" : "CHUNKS0";
  endfunction

  // Core-domain reads back to back across the rise of rst_n, alternating STATUS0 and
  // CHUNKS0 from the one given, the first setup edge two pclk cycles and the rise's
  // offset before the rise
  task automatic release_sweep(logic [11:0] first_address);
    logic [11:0] address [RELEASE_READS];
    logic [31:0] value [RELEASE_READS];
    bit error [RELEASE_READS];
    realtime done_time [RELEASE_READS];
    longint done_edge;
    realtime rise_time;
    real offset;
    real after_ns;
    real latest_ns;
    logic [31:0] expected;
    string sweep;
    string name;
    int chunks;
    int failures;
    int reads;
    int errors_before_rise;
    int errors_after_rise;
    bit normal_seen;

    foreach (address[k]) begin
      address[k] = (k % 2 == 0) ? first_address : (first_address == ADDR_STATUS ? ADDR_CHUNKS : ADDR_STATUS);
    end
    sweep = $sformatf("reset_release, %0s first", release_name(first_address));
    reads = 0;
    errors_before_rise = 0;
    errors_after_rise = 0;
    latest_ns = 0.0;
    $display("%s: rst_n low for %0.3f ns, rising %0.3f to %0.3f ns after a pclk edge, in steps of %0.3f ns, %0d reads",
             sweep, RELEASE_RESET_NS, RELEASE_FIRST_NS, RELEASE_FIRST_NS + (RELEASE_POINTS - 1) * RELEASE_STEP_NS,
             RELEASE_STEP_NS, RELEASE_READS);
    for (int point = 0; point < RELEASE_POINTS; point++) begin
      failures = errors;

      // leave a nonzero CHUNKS0 in the APB side's response register
      chunks = 6 + 2 * (point % 3);
      plan_clear();
      plan_filler(16 * chunks);
      send_pairs(0);
      drain(0, sweep, 1'b1);
      wait_cycles(20);
      expect_read(ADDR_CHUNKS, chunk_tally[0], "CHUNKS0 before the core reset", 1'b1);

      // reset, with the reads from the fourth pclk edge after the fall
      offset = RELEASE_FIRST_NS + point * RELEASE_STEP_NS;
      @(posedge pclk);
      fork
        begin
          #(offset);
          rst_n = 1'b0;
          #(RELEASE_RESET_NS);
          rst_n = 1'b1;
          rise_time = $realtime;
        end
        begin
          repeat (4) @(posedge pclk);
          foreach (address[k]) begin
            apb_from_edge(1'b0, address[k], '0, value[k], error[k], done_edge, done_time[k]);
          end
        end
      join
      forget_core_state();

      // judge each read by its completing edge
      normal_seen = 1'b0;
      foreach (address[k]) begin
        name = release_name(address[k]);
        expected = address[k] == ADDR_STATUS ? STATUS_RESET : chunk_tally[0];
        after_ns = done_time[k] - rise_time;
        if (error[k]) begin
          if (done_time[k] > rise_time) begin
            errors_after_rise++;
            latest_ns = after_ns > latest_ns ? after_ns : latest_ns;
          end else begin
            errors_before_rise++;
          end
          if (value[k] !== '0) begin
            fail($sformatf("%s: %s read completed with an error and data %08h", sweep, name, value[k]));
          end
          if (after_ns > RELEASE_ERROR_NS) begin
            fail($sformatf("%s: %s read completed with an error more than three pclk cycles after rst_n rose (%0.2f)",
                           sweep, name, after_ns / 10.0));
          end else if (normal_seen) begin
            fail($sformatf("%s: %s read completed with an error after a read that completed normally", sweep, name));
          end
        end else begin
          normal_seen = 1'b1;
          if (done_time[k] < rise_time) begin
            fail($sformatf("%s: %s read completed without an error %0.2f pclk cycles before rst_n rose", sweep, name,
                           -after_ns / 10.0));
          end else if (value[k] !== expected) begin
            fail($sformatf("%s: %s read completed without an error and data %08h, expected %08h after the core reset",
                           sweep, name, value[k], expected));
          end
        end
      end
      reads += RELEASE_READS;

      // show the reads of a failing point
      if (errors != failures) begin
        $display("%s: rst_n rose %0.3f ns after a pclk edge", sweep, offset);
        foreach (address[k]) begin
          $display("  %s: pslverr %b, data %08h, completed %0.2f pclk cycles after the rise", release_name(address[k]),
                   error[k], value[k], (done_time[k] - rise_time) / 10.0);
        end
      end
      if (point % 10 == 0) begin
        $display("%s: point %0d, rst_n rose %0.3f ns after a pclk edge", sweep, point, offset);
      end

      wait_running();
    end
    $display("%s: %0d points, %0d reads, %0d error reads before the rise and %0d after it, the latest %0.2f pclk cycles after the rise",
             sweep, RELEASE_POINTS, reads, errors_before_rise, errors_after_rise, latest_ns / 10.0);
  endtask

  task automatic test_reset_release();
    core_reset();
    release_sweep(ADDR_STATUS);
    release_sweep(ADDR_CHUNKS);
    expect_read(ADDR_ID, ID_VALUE, "ID");
  endtask

  // Prefix runs of two and three passes at varied lane offsets, in even and odd chunks
  task automatic prefix_passes(int thread);
    byte_list_t bytes;
    int length;
    plan_clear();
    for (int round = 0; round < 2; round++) begin
      // start the second round on an odd chunk, so that each case meets both banks
      plan_pad(0, 16);
      if (round == 1 && (planned.size() / 16) % 2 == 0) begin
        plan_nops(16);
      end
      foreach (pass_cases[k]) begin
        bytes = hex_bytes(pass_cases[k]);
        length = bytes.size();
        plan_pad(0, 16);
        plan_nops((k * (round ? 3 : 5) + round) % (17 - length));
        plan_instruction(pass_cases[k]);
      end
    end
    $display("prefix_passes: thread %0d, %0d cases twice in %0d chunks sent in pairs", thread, pass_cases.size(),
             (planned.size() + 31) / 32 * 2);
    send_pairs(thread);
    drain(thread, "prefix_passes");
  endtask

  task automatic test_prefix_passes();
    core_reset();
    prefix_passes(0);
    prefix_passes(1);
  endtask

  // Read OPENS of the thread and require it unchanged since the last read
  task automatic expect_opens_kept(int thread, ref logic [31:0] last, input string what);
    logic [31:0] value;
    bit error;
    apb_read(ADDR_OPENS + THREAD_STRIDE * 12'(thread), value, error);
    if (error !== 1'b0 || value !== last) begin
      fail($sformatf("open_neighbours: thread %0d, %s: OPENS%0d rose by %0d (pslverr %b), expected no rise", thread,
                     what, thread, value - last, error));
    end
    last = value;
  endtask

  // Chunks without look-ahead whose entry chain is closed beside an open chain. OPENS
  // must not move, because every other chunk of the stream has its look-ahead or ends
  // its chain at byte 15.
  task automatic open_neighbours(int thread);
    int errors_before;
    logic [31:0] opens;
    errors_before = errors;

    // OPENS is 0 after the core reset that starts the test
    opens = 32'd0;

    // odd chunks: the pair's even chunk has its look-ahead, and the gap leaves the odd one without
    for (int entry = 1; entry <= 7; entry++) begin
      plan_clear();
      plan_open_neighbour(entry, 16);
      present(thread, 2'b11, planned_chunk(0), planned_chunk(1));
      record_chunk(thread, 0);
      record_chunk(thread, 1);
      wait_cycles(OPEN_GAP);
      expect_opens_kept(thread, opens, $sformatf("odd chunk entered at %0d", entry));
    end

    // even chunks: a pair whose odd chunk crosses, then the even chunk alone, then its mate after a gap
    for (int entry = 1; entry <= 7; entry++) begin
      plan_clear();
      plan_filler(16);
      plan_open_neighbour(entry, 0);
      plan_filler(16);
      present(thread, 2'b11, planned_chunk(0), planned_chunk(1));
      present(thread, 2'b01, planned_chunk(2), '0);
      for (int c = 0; c < 3; c++) begin
        record_chunk(thread, c);
      end
      wait_cycles(OPEN_GAP);
      present(thread, 2'b10, '0, planned_chunk(3));
      record_chunk(thread, 3);
      wait_cycles(OPEN_GAP);
      expect_opens_kept(thread, opens, $sformatf("even chunk entered at %0d", entry));
    end
    drain(thread, "open_neighbours");
    $display("open_neighbours: thread %0d, entries 1 to 7 of odd and even chunks, %0s", thread,
             errors == errors_before ? "OPENS unchanged" : "errors");
  endtask

  task automatic test_open_neighbours();
    core_reset();
    open_neighbours(0);
    open_neighbours(1);
  endtask

  // Redirects at every delay after a pair, each new stream sending its first pair in the
  // cycle after the redirect and its second pair a gap later, so that the queue must not
  // offer the second pair's entries before they are written
  task automatic stale_writes(int thread);
    int waited;
    for (int delay = 0; delay <= STALE_DELAYS; delay++) begin
      present_cycle(2'b01 << thread, 4'b0000, '0, waited);
      redirect_tally[thread]++;
      forget_stream(thread);
      plan_clear();
      plan_filler(64);
      present_cycle(2'b00, thread_slots(thread, 2'b11), thread_data(thread, {planned_chunk(1), planned_chunk(0)}),
                    waited);
      if (waited != 0) begin
        fail($sformatf("thread %0d: fetch_ready low in the cycle after its redirect", thread));
      end
      record_chunk(thread, 0);
      record_chunk(thread, 1);
      wait_cycles(STALE_GAP);
      compare_prefix(thread, $sformatf("stale_writes, delay %0d, before the second pair", delay));
      present_cycle(2'b00, thread_slots(thread, 2'b11), thread_data(thread, {planned_chunk(3), planned_chunk(2)}),
                    waited);
      record_chunk(thread, 2);
      record_chunk(thread, 3);
      wait_cycles(delay);
      compare_prefix(thread, $sformatf("stale_writes, delay %0d, at the redirect", delay));
    end
    drain(thread, "stale_writes, last stream");
    $display("stale_writes: thread %0d, redirects 0 to %0d cycles after a pair", thread, STALE_DELAYS);
  endtask

  task automatic test_stale_writes();
    core_reset();
    stale_writes(0);
    stale_writes(1);
    expect_counters(0, "after the redirect sweeps");
    expect_counters(1, "after the redirect sweeps");
  endtask

  task automatic run_test(string name);
    $display("test %s", name);
    case (name)
      "z_immediate": test_z_immediate();
      "z_immediate_split": test_z_immediate_split();
      "chunks_redirect": test_chunks_redirect();
      "reset_long": test_reset("reset_long", LONG_RESET_NS);
      "reset_short": test_reset("reset_short", SHORT_RESET_NS);
      "reset_release": test_reset_release();
      "prefix_passes": test_prefix_passes();
      "open_neighbours": test_open_neighbours();
      "stale_writes": test_stale_writes();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // Watchdog
  initial begin
    #(WATCHDOG_NS);
    fail("watchdog: the run did not finish");
    $display("BENCH FAIL: watchdog after %0d core cycles", cycle);
    $finish;
  end

  initial begin
    string names [$];
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    if ($value$plusargs("period_ns=%f", period_ns) && (period_ns < PERIOD * 0.99 || period_ns > PERIOD * 1.01)) begin
      fail($sformatf("the harness runs the core clock at %0.3f ns, not %0.3f ns", PERIOD, period_ns));
    end
    random_state = 32'(seed) * 32'h9E37_79B9 + 32'h1;
    $display("own bench, test %s, seed %0d", test_name, seed);

    // release both resets
    repeat (3) @(posedge pclk);
    presetn = 1'b1;
    wait_cycles(6);
    rst_n = 1'b1;
    wait_running();
    judging = 1'b1;

    if (test_name == "all") begin
      names = '{"z_immediate", "z_immediate_split", "chunks_redirect", "reset_long", "reset_short", "reset_release",
                "prefix_passes", "open_neighbours", "stale_writes"};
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
