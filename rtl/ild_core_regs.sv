// Core-domain registers

module ild_core_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        request,
  input  logic [4:0]  request_address,
  input  logic        request_clear,
  output logic        acknowledge,
  output logic [31:0] read_data,
  input  logic [7:0]  control,
  output logic [1:0]  thread_enable,
  output logic        inj_enable,
  output logic        inj_thread,
  output logic [3:0]  inj_byte,
  input  logic [3:0]  take,
  input  logic [1:0]  redirect,
  input  logic        done_valid,
  input  logic        done_tid,
  input  logic [5:0]  done_count,
  input  logic [3:0]  stall,
  input  logic [3:0]  rewrite_request,
  input  logic [3:0]  open_count,
  input  logic [13:0] level,
  input  logic [1:0]  carry_open,
  input  logic [7:0]  carry_value,
  input  logic [7:0]  tail_count,
  input  logic        perr_valid,
  input  logic        perr_thread,
  input  logic [4:0]  perr_byte
);

  // synchronize the control bits
  logic [7:0] control_sync;

  for (genvar b = 0; b < 8; b++) begin : g_control
    ild_sync u_sync (
      .clk(clk),
      .rst_n(rst_n),
      .d(control[b]),
      .q(control_sync[b])
    );
  end

  assign thread_enable = control_sync[1:0];
  assign inj_enable = control_sync[2];
  assign inj_thread = control_sync[3];
  assign inj_byte = control_sync[7:4];

  // register the counter events
  // A chunk taken in its thread's redirect cycle is discarded, and not counted.
  logic [1:0] chunk_event [2];
  logic [5:0] byte_event [2];
  logic [1:0] stall_event;
  logic [1:0] open_event [2];
  logic [1:0] rewrite_event [2];
  logic [1:0] redirect_event;
  logic [1:0] perr_event;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stall_event <= 2'b00;
      redirect_event <= 2'b00;
      perr_event <= 2'b00;
      for (int t = 0; t < 2; t++) begin
        chunk_event[t] <= 2'd0;
        byte_event[t] <= 6'd0;
        open_event[t] <= 2'd0;
        rewrite_event[t] <= 2'd0;
      end
    end else begin
      redirect_event <= redirect;
      perr_event[0] <= perr_valid && !perr_thread;
      perr_event[1] <= perr_valid && perr_thread;
      for (int t = 0; t < 2; t++) begin
        chunk_event[t] <= 2'(take[2*t] && !redirect[t]) + 2'(take[2*t + 1] && !redirect[t]);
        byte_event[t] <= (done_valid && (done_tid == 1'(t))) ? done_count : 6'd0;
        stall_event[t] <= stall[2*t] || stall[2*t + 1];
        open_event[t] <= open_count[2*t +: 2];
        rewrite_event[t] <= 2'(rewrite_request[2*t]) + 2'(rewrite_request[2*t + 1]);
      end
    end
  end

  // count per thread
  // Each counter's clock runs only in a cycle with a nonzero event.
  logic [31:0] chunks [2];
  logic [31:0] bytes [2];
  logic [31:0] stalls [2];
  logic [31:0] opens [2];
  logic [31:0] rewrites [2];
  logic [31:0] redirects [2];
  logic [1:0]  chunks_enable;
  logic [1:0]  bytes_enable;
  logic [1:0]  stalls_enable;
  logic [1:0]  opens_enable;
  logic [1:0]  rewrites_enable;
  logic [1:0]  redirects_enable;
  logic [1:0]  chunks_clock;
  logic [1:0]  bytes_clock;
  logic [1:0]  stalls_clock;
  logic [1:0]  opens_clock;
  logic [1:0]  rewrites_clock;
  logic [1:0]  redirects_clock;

  for (genvar t = 0; t < 2; t++) begin : g_counter
    assign chunks_enable[t] = (chunk_event[t] != 2'd0) || !rst_n;
    assign bytes_enable[t] = (byte_event[t] != 6'd0) || !rst_n;
    assign stalls_enable[t] = stall_event[t] || !rst_n;
    assign opens_enable[t] = (open_event[t] != 2'd0) || !rst_n;
    assign rewrites_enable[t] = (rewrite_event[t] != 2'd0) || !rst_n;
    assign redirects_enable[t] = redirect_event[t] || !rst_n;

    ild_clock_gate u_chunks_gate (
      .clk(clk),
      .enable(chunks_enable[t]),
      .test_mode(test_mode),
      .gclk(chunks_clock[t])
    );

    ild_clock_gate u_bytes_gate (
      .clk(clk),
      .enable(bytes_enable[t]),
      .test_mode(test_mode),
      .gclk(bytes_clock[t])
    );

    ild_clock_gate u_stalls_gate (
      .clk(clk),
      .enable(stalls_enable[t]),
      .test_mode(test_mode),
      .gclk(stalls_clock[t])
    );

    ild_clock_gate u_opens_gate (
      .clk(clk),
      .enable(opens_enable[t]),
      .test_mode(test_mode),
      .gclk(opens_clock[t])
    );

    ild_clock_gate u_rewrites_gate (
      .clk(clk),
      .enable(rewrites_enable[t]),
      .test_mode(test_mode),
      .gclk(rewrites_clock[t])
    );

    ild_clock_gate u_redirects_gate (
      .clk(clk),
      .enable(redirects_enable[t]),
      .test_mode(test_mode),
      .gclk(redirects_clock[t])
    );

    // Each counter is a register of its own under its own clock, read through the
    // arrays, so that no tool takes an array for a memory with several clocks.
    logic [31:0] chunk_count;
    logic [31:0] byte_count;
    logic [31:0] stall_count;
    logic [31:0] open_count;
    logic [31:0] rewrite_count;
    logic [31:0] redirect_count;

    always_ff @(posedge chunks_clock[t]) begin
      if (!rst_n) begin
        chunk_count <= 32'd0;
      end else begin
        chunk_count <= chunk_count + 32'(chunk_event[t]);
      end
    end

    assign chunks[t] = chunk_count;

    always_ff @(posedge bytes_clock[t]) begin
      if (!rst_n) begin
        byte_count <= 32'd0;
      end else begin
        byte_count <= byte_count + 32'(byte_event[t]);
      end
    end

    assign bytes[t] = byte_count;

    always_ff @(posedge stalls_clock[t]) begin
      if (!rst_n) begin
        stall_count <= 32'd0;
      end else begin
        stall_count <= stall_count + 32'(stall_event[t]);
      end
    end

    assign stalls[t] = stall_count;

    always_ff @(posedge opens_clock[t]) begin
      if (!rst_n) begin
        open_count <= 32'd0;
      end else begin
        open_count <= open_count + 32'(open_event[t]);
      end
    end

    assign opens[t] = open_count;

    always_ff @(posedge rewrites_clock[t]) begin
      if (!rst_n) begin
        rewrite_count <= 32'd0;
      end else begin
        rewrite_count <= rewrite_count + 32'(rewrite_event[t]);
      end
    end

    assign rewrites[t] = rewrite_count;

    always_ff @(posedge redirects_clock[t]) begin
      if (!rst_n) begin
        redirect_count <= 32'd0;
      end else begin
        redirect_count <= redirect_count + 32'(redirect_event[t]);
      end
    end

    assign redirects[t] = redirect_count;
  end

  // count parity errors per thread
  logic [31:0] perrs [2];
  logic [1:0]  perrs_enable;
  logic [1:0]  perrs_clock;

  for (genvar t = 0; t < 2; t++) begin : g_perrs
    assign perrs_enable[t] = perr_event[t] || !rst_n;

    ild_clock_gate u_perrs_gate (
      .clk(clk),
      .enable(perrs_enable[t]),
      .test_mode(test_mode),
      .gclk(perrs_clock[t])
    );

    logic [31:0] perr_count;

    always_ff @(posedge perrs_clock[t]) begin
      if (!rst_n) begin
        perr_count <= 32'd0;
      end else begin
        perr_count <= perr_count + 32'd1;
      end
    end

    assign perrs[t] = perr_count;
  end

  // handshake with the APB side
  // The request synchronizer is kept out of the core reset, so that a request
  // raised across a core reset is still seen as raised. After its reset the
  // core starts a request only once it has seen the request low, so that it
  // never answers, or reloads read_data under, a request that the APB side
  // raised before the reset.
  logic request_sync;
  logic request_armed;
  logic start;
  logic clear;

  ild_sync u_request_sync (
    .clk(clk),
    .rst_n(1'b1),
    .d(request),
    .q(request_sync)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_armed <= 1'b0;
    end else if (!request_sync) begin
      request_armed <= 1'b1;
    end
  end

  assign start = rst_n && request_armed && request_sync && !acknowledge;
  assign clear = start && request_clear;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
    end else if (start) begin
      acknowledge <= 1'b1;
    end else if (!request_sync) begin
      acknowledge <= 1'b0;
    end
  end

  // parity error record, first error kept
  logic       error_valid;
  logic       error_thread;
  logic [4:0] error_byte;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_valid <= 1'b0;
      error_thread <= 1'b0;
      error_byte <= 5'd0;
    end else if (perr_valid && (!error_valid || clear)) begin
      error_valid <= 1'b1;
      error_thread <= perr_thread;
      error_byte <= perr_byte;
    end else if (clear) begin
      error_valid <= 1'b0;
      error_thread <= 1'b0;
      error_byte <= 5'd0;
    end
  end

  // status words
  logic [31:0] status [2];
  logic [2:0]  tails [2];

  always_comb begin
    for (int t = 0; t < 2; t++) begin
      tails[t] = 3'(tail_count[4*t +: 2]) + 3'(tail_count[4*t + 2 +: 2]);
      status[t] = 32'd0;
      status[t][6:0] = level[7*t +: 7];
      status[t][12] = carry_open[t];
      status[t][11:8] = carry_value[4*t +: 4];
      status[t][17:16] = (tails[t] > 3'd3) ? 2'd3 : tails[t][1:0];
    end
  end

  // select the word read
  logic [31:0] word;
  logic        thread;

  assign thread = request_address[3];

  always_comb begin
    word = 32'd0;
    if (request_address[4]) begin
      case (request_address[2:0])
        3'd0: word = chunks[thread];
        3'd1: word = bytes[thread];
        3'd2: word = stalls[thread];
        3'd3: word = opens[thread];
        3'd4: word = rewrites[thread];
        default: word = redirects[thread];
      endcase
    end else if (request_address[3]) begin
      word = perrs[request_address[0]];
    end else begin
      case (request_address[2:0])
        3'd2: word = {19'd0, error_byte, 6'd0, error_thread, error_valid};
        3'd4: word = status[0];
        default: word = status[1];
      endcase
    end
  end

  // gate the read data on the start of a request
  // read_data is kept out of the core reset: it changes only at a start, and
  // holds from there through the acknowledge until the next start.
  logic read_data_enable;
  logic read_data_clock;

  assign read_data_enable = start;

  ild_clock_gate u_read_data_gate (
    .clk(clk),
    .enable(read_data_enable),
    .test_mode(test_mode),
    .gclk(read_data_clock)
  );

  always_ff @(posedge read_data_clock) begin
    read_data <= word;
  end

endmodule
