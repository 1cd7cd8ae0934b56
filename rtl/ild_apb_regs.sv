// APB register block

module ild_apb_regs (
  input  logic        pclk,
  input  logic        rst_n,
  input  logic        core_rst_n,
  input  logic        test_mode,
  input  logic [11:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic [7:0]  control,
  output logic        request,
  output logic [4:0]  request_address,
  output logic        request_clear,
  input  logic        acknowledge,
  input  logic [31:0] core_data
);

  localparam logic [31:0] ID_VALUE = 32'h494C4401;

  // decode the word address
  logic [9:0] word_address;
  logic       access;
  logic       select_id;
  logic       select_control;
  logic       select_core;

  assign word_address = paddr[11:2];
  assign access = psel && penable;
  assign select_id = (word_address == 10'h000);
  assign select_control = (word_address == 10'h001);

  always_comb begin
    case (word_address)
      10'h002, 10'h004, 10'h005, 10'h008, 10'h009: select_core = 1'b1;
      10'h040, 10'h041, 10'h042, 10'h043, 10'h044, 10'h045: select_core = 1'b1;
      10'h048, 10'h049, 10'h04A, 10'h04B, 10'h04C, 10'h04D: select_core = 1'b1;
      default: select_core = 1'b0;
    endcase
  end

  // control register
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      control <= 8'b0000_0011;
    end else if (access && pwrite && select_control) begin
      control <= {pwdata[19:16], pwdata[9:8], pwdata[1:0]};
    end
  end

  // see the core reset and the acknowledge
  logic core_released;
  logic core_reset_flag;
  logic core_reset_flagged;
  logic core_alive;
  logic acknowledge_sync;

  // Release core_alive through a two-flop synchronizer of the core reset. A core
  // reset shorter than a pclk cycle can pass between two edges, so it also sets a
  // flag at once, which the first pclk edge after the release clears. The flag's
  // synchronizer is held clear while the first one shows the reset, so it never
  // delays the release. These stages stay out of the APB reset, so an access right
  // after presetn sees the core state.
  ild_sync u_core_alive_sync (
    .clk(pclk),
    .rst_n(1'b1),
    .d(core_rst_n),
    .q(core_released)
  );

  // flag a core reset of any length
  always_ff @(posedge pclk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_reset_flag <= 1'b1;
    end else begin
      core_reset_flag <= 1'b0;
    end
  end

  ild_sync u_core_reset_flag_sync (
    .clk(pclk),
    .rst_n(core_released),
    .d(core_reset_flag),
    .q(core_reset_flagged)
  );

  assign core_alive = core_released && !core_reset_flagged;

  ild_sync u_acknowledge_sync (
    .clk(pclk),
    .rst_n(rst_n),
    .d(acknowledge),
    .q(acknowledge_sync)
  );

  // request to the core domain
  // A new request waits for the acknowledge of the last one to fall.
  logic core_access;
  logic response_valid;
  logic [31:0] response_data;

  assign core_access = access && select_core;

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      request <= 1'b0;
      request_address <= 5'd0;
      request_clear <= 1'b0;
    end else if (!core_alive) begin
      request <= 1'b0;
    end else if (request && acknowledge_sync) begin
      request <= 1'b0;
    end else if (core_access && !request && !acknowledge_sync && !response_valid) begin
      request <= 1'b1;
      request_address <= {paddr[8], paddr[5:2]};
      request_clear <= pwrite && (word_address == 10'h002) && pwdata[0];
    end
  end

  // capture the core data on the acknowledge
  logic response;
  logic response_data_enable;
  logic response_data_clock;

  assign response = core_alive && request && acknowledge_sync;
  assign response_data_enable = response || !rst_n;

  ild_clock_gate u_response_data_gate (
    .clk(pclk),
    .enable(response_data_enable),
    .test_mode(test_mode),
    .gclk(response_data_clock)
  );

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= response;
    end
  end

  always_ff @(posedge response_data_clock) begin
    if (!rst_n) begin
      response_data <= 32'd0;
    end else begin
      response_data <= core_data;
    end
  end

  // complete the access
  // A core-domain access ends at once with an error while the core is in reset.
  logic        ready_now;
  logic        error_now;
  logic [31:0] read_data;

  always_comb begin
    ready_now = 1'b1;
    error_now = 1'b0;
    read_data = 32'd0;
    if (select_id) begin
      read_data = ID_VALUE;
    end else if (select_control) begin
      read_data = {12'd0, control[7:4], 6'd0, control[3:2], 6'd0, control[1:0]};
    end else if (select_core) begin
      ready_now = response_valid || !core_alive;
      error_now = !response_valid && !core_alive;
      read_data = response_data & {32{response_valid}};
    end else begin
      error_now = 1'b1;
    end
  end

  // drive read data and error only in the completing cycle
  logic completing;

  assign completing = access && ready_now && rst_n;
  assign pready = ready_now;
  assign pslverr = completing && error_now;
  assign prdata = read_data & {32{completing && !pwrite}};

endmodule
