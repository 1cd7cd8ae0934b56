// Length decode lane

module ild_lane
  import ild_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  end_clock,
  input  logic                                  rst_n,
  input  logic                                  test_mode,
  input  logic [3:0]                            lane_index,
  input  logic                                  start,
  input  logic                                  active,
  input  logic [4*(PREFIXES_PER_PASS+1)-1:0]    offsets,
  input  logic [PREFIXES_PER_PASS:0]            capped_at,
  input  logic [8*(PREFIXES_PER_PASS+6)-1:0]    window,
  input  logic [PREFIXES_PER_PASS+5:0]          available,
  input  logic [PREFIXES_PER_PASS:0]            prefix,
  input  logic [PREFIXES_PER_PASS:0]            operand_size,
  input  logic [PREFIXES_PER_PASS:0]            address_size,
  input  logic [PREFIXES_PER_PASS-1:0]          rex_w,
  output logic                                  done_next,
  output logic [4:0]                            end_position,
  output logic                                  open
);

  localparam int STEP = PREFIXES_PER_PASS;

  // keep the run state of the chunk in S2
  logic done;
  logic run_66;
  logic run_67;

  // find the first byte that ends the run
  logic [STEP:0] stop;
  logic [STEP:0] in_run;
  logic          found;

  always_comb begin
    logic running;
    running = 1'b1;
    for (int j = 0; j <= STEP; j++) begin
      stop[j] = capped_at[j] || !available[j] || !prefix[j];
      running = running && !stop[j];
      in_run[j] = running;
    end
  end

  assign found = |stop;

  assign done_next = done || found;

  // gather the run's size prefixes
  logic seen_66;
  logic seen_67;

  assign seen_66 = run_66 || |(in_run & operand_size);
  assign seen_67 = run_67 || |(in_run & address_size);

  // select the body window at the opcode
  logic [47:0] body_next;
  logic [5:0]  body_available_next;
  logic [3:0]  opcode_offset_next;
  logic        rex_w_next;
  logic        capped_next;
  logic        open_next;

  always_comb begin
    body_next = window[8*STEP +: 48];
    body_available_next = available[STEP +: 6];
    opcode_offset_next = offsets[4*STEP +: 4];
    rex_w_next = rex_w[STEP-1];
    capped_next = capped_at[STEP];
    open_next = !capped_at[STEP] && !available[STEP];
    for (int j = STEP - 1; j >= 0; j--) begin
      if (stop[j]) begin
        body_next = window[8*j +: 48];
        body_available_next = available[j +: 6];
        opcode_offset_next = offsets[4*j +: 4];
        rex_w_next = (j > 0) && rex_w[(j > 0) ? j-1 : 0];
        capped_next = capped_at[j];
        open_next = !capped_at[j] && !available[j];
      end
    end
  end

  // Every pass of an unfinished lane writes its window register, so the gate's enable does
  // not wait for the stop search. The last write is the one of the pass that finds the stop.
  // A lane left unfinished by a dropped stale chunk stops writing once S2 is empty, and the
  // next chunk's first pass writes every lane again.
  logic window_enable;
  logic window_clock;

  assign window_enable = (active && !done) || !rst_n;

  ild_clock_gate u_window_gate (
    .clk(clk),
    .enable(window_enable),
    .test_mode(test_mode),
    .gclk(window_clock)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b1;
    end else if (start) begin
      done <= 1'b0;
    end else if (active) begin
      done <= done || found;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      run_66 <= 1'b0;
      run_67 <= 1'b0;
    end else if (active && !done) begin
      run_66 <= seen_66;
      run_67 <= seen_67;
    end
  end

  // register the lane window
  logic [47:0] body;
  logic [5:0]  body_available;
  logic [3:0]  opcode_offset;
  logic        lane_66;
  logic        lane_67;
  logic        lane_rex_w;
  logic        lane_capped;
  logic        lane_open;

  always_ff @(posedge window_clock) begin
    body <= body_next;
    body_available <= body_available_next;
    opcode_offset <= opcode_offset_next;
    lane_66 <= seen_66;
    lane_67 <= seen_67;
    lane_rex_w <= rex_w_next;
    lane_capped <= capped_next;
    lane_open <= open_next;
  end

  // decode the length
  logic [3:0] length;
  logic       length_open;

  ild_length_decode u_length (
    .body(body),
    .body_avail(body_available),
    .run_length(opcode_offset),
    .f66(lane_66),
    .f67(lane_67),
    .rex_w(lane_rex_w),
    .length(length),
    .open(length_open)
  );

  // register the end position
  logic [3:0] final_length;

  assign final_length = lane_capped ? 4'd15 : length;

  always_ff @(posedge end_clock) begin
    end_position <= 5'(lane_index) + 5'(final_length);
    open <= !lane_capped && (lane_open || length_open);
  end

endmodule
