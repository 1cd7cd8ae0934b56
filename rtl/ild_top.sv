// Mangawhai-ILD top level

module ild_top
  import ild_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   pclk,
  input  logic                   presetn,
  input  logic [3:0]             fetch_valid,
  input  logic [511:0]           fetch_data,
  output logic [1:0]             fetch_ready,
  input  logic [1:0]             redirect_valid,
  input  logic [9:0]             redirect_offset,
  output logic                   dec_valid,
  output logic                   dec_tid,
  output logic [5:0]             dec_count,
  output logic [255:0]           dec_data,
  output logic [31:0]            dec_parity,
  output logic [31:0]            dec_start,
  output logic [31:0]            dec_end,
  input  logic                   dec_ready,
  input  logic [11:0]            apb_paddr,
  input  logic                   apb_psel,
  input  logic                   apb_penable,
  input  logic                   apb_pwrite,
  input  logic [31:0]            apb_pwdata,
  output logic [31:0]            apb_prdata,
  output logic                   apb_pready,
  output logic                   apb_pslverr,
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int QUEUE_SCAN_BASE = 4 * BANK_SCAN_CHAINS;
  localparam int TOP_SCAN_BASE = QUEUE_SCAN_BASE + QUEUE_SCAN_CHAINS;

  // reset synchronizers
  logic core_rst_n;
  logic apb_rst_n;

  ild_reset_sync u_core_reset (
    .clk(clk),
    .rst_in_n(rst_n),
    .rst_out_n(core_rst_n)
  );

  ild_reset_sync u_apb_reset (
    .clk(pclk),
    .rst_in_n(presetn),
    .rst_out_n(apb_rst_n)
  );

  // bank signals, bank b in slice b
  logic [3:0]   in_valid;
  logic [23:0]  in_seq;
  logic [15:0]  in_epoch;
  logic [511:0] in_data;
  logic [63:0]  in_parity;
  logic [3:0]   la_valid;
  logic [23:0]  la_seq;
  logic [15:0]  la_epoch;
  logic [447:0] la_data;
  logic [15:0]  epoch_now;
  logic [3:0]   mate_stall;
  logic [3:0]   ent_valid;
  logic [23:0]  ent_seq;
  logic [15:0]  ent_offset;
  logic [3:0]   stop;
  logic [3:0]   stall;
  logic [3:0]   map_valid;
  logic [23:0]  map_seq;
  logic [15:0]  map_epoch;
  logic [319:0] map_exit;
  logic [3:0]   wr_valid;
  logic [3:0]   wr_rewrite;
  logic [3:0]   wr_pending;
  logic [23:0]  wr_seq;
  logic [15:0]  wr_epoch;
  logic [511:0] wr_data;
  logic [63:0]  wr_parity;
  logic [63:0]  wr_start;
  logic [63:0]  wr_end;
  logic [3:0]   rw_req;
  logic [7:0]   tail_count;

  // queue and register signals
  logic [3:0]  credit_return;
  logic [13:0] level;
  logic        perr_valid;
  logic        perr_thread;
  logic [4:0]  perr_byte;
  logic        done_valid;
  logic        done_tid;
  logic [5:0]  done_count;
  logic [1:0]  thread_enable;
  logic        inj_enable;
  logic        inj_thread;
  logic [3:0]  inj_byte;

  // per-thread results
  logic [3:0] take;
  logic [1:0] fetch_ready_q;
  logic [1:0] carry_open;
  logic [7:0] carry_value;
  logic [3:0] open_count;

  for (genvar t = 0; t < 2; t++) begin : g_thread
    logic [1:0]   thread_take;
    logic         room_next;
    logic         carry_room;
    logic [3:0]   epoch;
    logic         dispatch;
    logic         dispatch_go;
    logic         head_valid;
    logic         head_carry_needed;
    logic [1:0]   head_chunk_valid;
    logic [4:0]   head_row;
    logic [255:0] head_data;
    logic [31:0]  head_parity;
    logic [6:0]   credit;
    logic [5:0]   next_rseq;
    logic         first_present;
    logic         first_closed;
    logic         second_closed;
    logic         first_open;
    logic         second_open;
    logic         decoder_done;
    logic [3:0]   decoder_offset;

    ild_fetch_capture u_capture (
      .clk(clk),
      .rst_n(core_rst_n),
      .test_mode(test_mode),
      .fetch_valid(fetch_valid[2*t +: 2]),
      .fetch_data(fetch_data[256*t +: 256]),
      .fetch_ready(fetch_ready_q[t]),
      .redirect(redirect_valid[t]),
      .redirect_parity(redirect_offset[5*t + 4]),
      .dispatch_go(dispatch_go),
      .carry_room(carry_room),
      .take(thread_take),
      .room_next(room_next),
      .epoch(epoch),
      .dispatch(dispatch),
      .head_valid(head_valid),
      .head_carry_needed(head_carry_needed),
      .head_chunk_valid(head_chunk_valid),
      .head_row(head_row),
      .head_data(head_data),
      .head_parity(head_parity)
    );

    ild_dispatch u_dispatch (
      .clk(clk),
      .rst_n(core_rst_n),
      .thread_enable(thread_enable[t]),
      .redirect(redirect_valid[t]),
      .stop(stop[2*t +: 2]),
      .rewrite_request(rw_req[2*t +: 2]),
      .take(thread_take),
      .credit_return(credit_return[2*t +: 2]),
      .room_next(room_next),
      .dispatch_go(dispatch_go),
      .fetch_ready(fetch_ready_q[t]),
      .credit(credit)
    );

    ild_resolver u_resolver (
      .clk(clk),
      .rst_n(core_rst_n),
      .redirect(redirect_valid[t]),
      .redirect_offset(redirect_offset[5*t +: 5]),
      .epoch(epoch),
      .map_valid(map_valid[2*t +: 2]),
      .map_seq(map_seq[12*t +: 12]),
      .map_epoch(map_epoch[8*t +: 8]),
      .map_exit(map_exit[160*t +: 160]),
      .decoder_done(decoder_done),
      .decoder_offset(decoder_offset),
      .ent_valid(ent_valid[2*t +: 2]),
      .ent_seq(ent_seq[12*t +: 12]),
      .ent_offset(ent_offset[8*t +: 8]),
      .next_rseq(next_rseq),
      .carry_open(carry_open[t]),
      .carry_value(carry_value[4*t +: 4]),
      .first_present(first_present),
      .first_closed(first_closed),
      .second_closed(second_closed),
      .first_open(first_open),
      .second_open(second_open),
      .open_count(open_count[2*t +: 2])
    );

    ild_carry_decoder u_carry (
      .clk(clk),
      .rst_n(core_rst_n),
      .test_mode(test_mode),
      .redirect(redirect_valid[t]),
      .dispatch(dispatch),
      .head_valid(head_valid),
      .head_carry_needed(head_carry_needed),
      .head_chunk_valid(head_chunk_valid),
      .head_row(head_row),
      .head_data(head_data),
      .next_rseq(next_rseq),
      .carry_open(carry_open[t]),
      .carry_lane(carry_value[4*t +: 4]),
      .first_present(first_present),
      .first_closed(first_closed),
      .second_closed(second_closed),
      .first_open(first_open),
      .second_open(second_open),
      .carry_room(carry_room),
      .done(decoder_done),
      .done_offset(decoder_offset)
    );

    assign take[2*t +: 2] = thread_take;

    // bank inputs from the FIFO head, look-ahead from the mate slot
    for (genvar p = 0; p < 2; p++) begin : g_parity
      localparam int B = 2 * t + p;

      assign in_valid[B] = dispatch && head_chunk_valid[p];
      assign in_seq[6*B +: 6] = {head_row, 1'(p)};
      assign in_epoch[4*B +: 4] = epoch;
      assign in_data[128*B +: 128] = head_data[128*p +: 128];
      assign in_parity[16*B +: 16] = head_parity[16*p +: 16];
      assign la_valid[B] = head_valid && head_chunk_valid[1 - p];
      assign la_seq[6*B +: 6] = {head_row, 1'(1 - p)};
      assign la_epoch[4*B +: 4] = epoch;
      assign la_data[112*B +: 112] = head_data[128*(1 - p) +: 112];
      assign epoch_now[4*B +: 4] = epoch;
      assign mate_stall[B] = stall[2*t + 1 - p];
    end

    // check the dispatch rule
    always_ff @(posedge clk) begin
      if (core_rst_n) begin
        assert (!dispatch || (!stop[2*t] && !stop[2*t + 1]));
        assert (credit <= 7'd64);
      end
    end
  end

  // lane banks
  ild_lane_bank u_bank0 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[0 +: BANK_SCAN_CHAINS]),
    .scan_out(scan_out[0 +: BANK_SCAN_CHAINS]),
    .in_valid(in_valid[0]),
    .in_seq(in_seq[0 +: 6]),
    .in_epoch(in_epoch[0 +: 4]),
    .in_data(in_data[0 +: 128]),
    .in_parity(in_parity[0 +: 16]),
    .la_valid(la_valid[0]),
    .la_seq(la_seq[0 +: 6]),
    .la_epoch(la_epoch[0 +: 4]),
    .la_data(la_data[0 +: 112]),
    .epoch_now(epoch_now[0 +: 4]),
    .mate_stall(mate_stall[0]),
    .ent_valid(ent_valid[0]),
    .ent_seq(ent_seq[0 +: 6]),
    .ent_offset(ent_offset[0 +: 4]),
    .stop(stop[0]),
    .stall(stall[0]),
    .map_valid(map_valid[0]),
    .map_seq(map_seq[0 +: 6]),
    .map_epoch(map_epoch[0 +: 4]),
    .map_exit(map_exit[0 +: 80]),
    .wr_valid(wr_valid[0]),
    .wr_rewrite(wr_rewrite[0]),
    .wr_pending(wr_pending[0]),
    .wr_seq(wr_seq[0 +: 6]),
    .wr_epoch(wr_epoch[0 +: 4]),
    .wr_data(wr_data[0 +: 128]),
    .wr_parity(wr_parity[0 +: 16]),
    .wr_start(wr_start[0 +: 16]),
    .wr_end(wr_end[0 +: 16]),
    .rw_req(rw_req[0]),
    .tail_count(tail_count[0 +: 2])
  );

  ild_lane_bank u_bank1 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .scan_out(scan_out[BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .in_valid(in_valid[1]),
    .in_seq(in_seq[6 +: 6]),
    .in_epoch(in_epoch[4 +: 4]),
    .in_data(in_data[128 +: 128]),
    .in_parity(in_parity[16 +: 16]),
    .la_valid(la_valid[1]),
    .la_seq(la_seq[6 +: 6]),
    .la_epoch(la_epoch[4 +: 4]),
    .la_data(la_data[112 +: 112]),
    .epoch_now(epoch_now[4 +: 4]),
    .mate_stall(mate_stall[1]),
    .ent_valid(ent_valid[1]),
    .ent_seq(ent_seq[6 +: 6]),
    .ent_offset(ent_offset[4 +: 4]),
    .stop(stop[1]),
    .stall(stall[1]),
    .map_valid(map_valid[1]),
    .map_seq(map_seq[6 +: 6]),
    .map_epoch(map_epoch[4 +: 4]),
    .map_exit(map_exit[80 +: 80]),
    .wr_valid(wr_valid[1]),
    .wr_rewrite(wr_rewrite[1]),
    .wr_pending(wr_pending[1]),
    .wr_seq(wr_seq[6 +: 6]),
    .wr_epoch(wr_epoch[4 +: 4]),
    .wr_data(wr_data[128 +: 128]),
    .wr_parity(wr_parity[16 +: 16]),
    .wr_start(wr_start[16 +: 16]),
    .wr_end(wr_end[16 +: 16]),
    .rw_req(rw_req[1]),
    .tail_count(tail_count[2 +: 2])
  );

  ild_lane_bank u_bank2 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[2*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .scan_out(scan_out[2*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .in_valid(in_valid[2]),
    .in_seq(in_seq[12 +: 6]),
    .in_epoch(in_epoch[8 +: 4]),
    .in_data(in_data[256 +: 128]),
    .in_parity(in_parity[32 +: 16]),
    .la_valid(la_valid[2]),
    .la_seq(la_seq[12 +: 6]),
    .la_epoch(la_epoch[8 +: 4]),
    .la_data(la_data[224 +: 112]),
    .epoch_now(epoch_now[8 +: 4]),
    .mate_stall(mate_stall[2]),
    .ent_valid(ent_valid[2]),
    .ent_seq(ent_seq[12 +: 6]),
    .ent_offset(ent_offset[8 +: 4]),
    .stop(stop[2]),
    .stall(stall[2]),
    .map_valid(map_valid[2]),
    .map_seq(map_seq[12 +: 6]),
    .map_epoch(map_epoch[8 +: 4]),
    .map_exit(map_exit[160 +: 80]),
    .wr_valid(wr_valid[2]),
    .wr_rewrite(wr_rewrite[2]),
    .wr_pending(wr_pending[2]),
    .wr_seq(wr_seq[12 +: 6]),
    .wr_epoch(wr_epoch[8 +: 4]),
    .wr_data(wr_data[256 +: 128]),
    .wr_parity(wr_parity[32 +: 16]),
    .wr_start(wr_start[32 +: 16]),
    .wr_end(wr_end[32 +: 16]),
    .rw_req(rw_req[2]),
    .tail_count(tail_count[4 +: 2])
  );

  ild_lane_bank u_bank3 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[3*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .scan_out(scan_out[3*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .in_valid(in_valid[3]),
    .in_seq(in_seq[18 +: 6]),
    .in_epoch(in_epoch[12 +: 4]),
    .in_data(in_data[384 +: 128]),
    .in_parity(in_parity[48 +: 16]),
    .la_valid(la_valid[3]),
    .la_seq(la_seq[18 +: 6]),
    .la_epoch(la_epoch[12 +: 4]),
    .la_data(la_data[336 +: 112]),
    .epoch_now(epoch_now[12 +: 4]),
    .mate_stall(mate_stall[3]),
    .ent_valid(ent_valid[3]),
    .ent_seq(ent_seq[18 +: 6]),
    .ent_offset(ent_offset[12 +: 4]),
    .stop(stop[3]),
    .stall(stall[3]),
    .map_valid(map_valid[3]),
    .map_seq(map_seq[18 +: 6]),
    .map_epoch(map_epoch[12 +: 4]),
    .map_exit(map_exit[240 +: 80]),
    .wr_valid(wr_valid[3]),
    .wr_rewrite(wr_rewrite[3]),
    .wr_pending(wr_pending[3]),
    .wr_seq(wr_seq[18 +: 6]),
    .wr_epoch(wr_epoch[12 +: 4]),
    .wr_data(wr_data[384 +: 128]),
    .wr_parity(wr_parity[48 +: 16]),
    .wr_start(wr_start[48 +: 16]),
    .wr_end(wr_end[48 +: 16]),
    .rw_req(rw_req[3]),
    .tail_count(tail_count[6 +: 2])
  );

  // queue
  ild_queue u_queue (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[QUEUE_SCAN_BASE +: QUEUE_SCAN_CHAINS]),
    .scan_out(scan_out[QUEUE_SCAN_BASE +: QUEUE_SCAN_CHAINS]),
    .bank_wr_valid(wr_valid),
    .bank_wr_rewrite(wr_rewrite),
    .bank_wr_pending(wr_pending),
    .bank_wr_seq(wr_seq),
    .bank_wr_epoch(wr_epoch),
    .bank_wr_data(wr_data),
    .bank_wr_parity(wr_parity),
    .bank_wr_start(wr_start),
    .bank_wr_end(wr_end),
    .redirect_valid(redirect_valid),
    .redirect_offset(redirect_offset),
    .dec_ready(dec_ready),
    .inj_enable(inj_enable),
    .inj_thread(inj_thread),
    .inj_byte(inj_byte),
    .dec_valid(dec_valid),
    .dec_tid(dec_tid),
    .dec_count(dec_count),
    .dec_data(dec_data),
    .dec_parity(dec_parity),
    .dec_start(dec_start),
    .dec_end(dec_end),
    .credit_return(credit_return),
    .level(level),
    .perr_valid(perr_valid),
    .perr_thread(perr_thread),
    .perr_byte(perr_byte),
    .done_valid(done_valid),
    .done_tid(done_tid),
    .done_count(done_count)
  );

  // top scan chains are stitched after placement
  assign scan_out[TOP_SCAN_BASE +: TOP_SCAN_CHAINS] = '0;

  // APB side
  logic [7:0]  control;
  logic        request;
  logic [4:0]  request_address;
  logic        request_clear;
  logic        acknowledge;
  logic [31:0] core_data;
  logic        pready;

  ild_apb_regs u_apb (
    .pclk(pclk),
    .rst_n(apb_rst_n),
    .core_rst_n(core_rst_n),
    .test_mode(test_mode),
    .paddr(apb_paddr),
    .psel(apb_psel),
    .penable(apb_penable),
    .pwrite(apb_pwrite),
    .pwdata(apb_pwdata),
    .prdata(apb_prdata),
    .pready(pready),
    .pslverr(apb_pslverr),
    .control(control),
    .request(request),
    .request_address(request_address),
    .request_clear(request_clear),
    .acknowledge(acknowledge),
    .core_data(core_data)
  );

  // core side
  ild_core_regs u_core_regs (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .request(request),
    .request_address(request_address),
    .request_clear(request_clear),
    .acknowledge(acknowledge),
    .read_data(core_data),
    .control(control),
    .thread_enable(thread_enable),
    .inj_enable(inj_enable),
    .inj_thread(inj_thread),
    .inj_byte(inj_byte),
    .take(take),
    .redirect(redirect_valid),
    .done_valid(done_valid),
    .done_tid(done_tid),
    .done_count(done_count),
    .stall(stall),
    .rewrite_request(rw_req),
    .open_count(open_count),
    .level(level),
    .carry_open(carry_open),
    .carry_value(carry_value),
    .tail_count(tail_count),
    .perr_valid(perr_valid),
    .perr_thread(perr_thread),
    .perr_byte(perr_byte)
  );

  // hold the handshake outputs low while their domain is in reset
  assign fetch_ready = fetch_ready_q & {2{core_rst_n}};
  assign apb_pready = pready & apb_rst_n;

endmodule
