// Dispatch control of one thread

module ild_dispatch (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       thread_enable,
  input  logic       redirect,
  input  logic [1:0] stop,
  input  logic [1:0] rewrite_request,
  input  logic [1:0] take,
  input  logic [1:0] credit_return,
  input  logic       room_next,
  output logic       dispatch_go,
  output logic       fetch_ready,
  output logic [6:0] credit
);

  // rewrite skip count
  logic [1:0] skip;
  logic [2:0] skip_sum;

  assign dispatch_go = !stop[0] && !stop[1] && (skip == 2'd0);
  assign skip_sum = 3'(skip) - 3'(skip != 2'd0) + 3'(rewrite_request[0]) + 3'(rewrite_request[1]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skip <= 2'd0;
    end else if (redirect) begin
      skip <= 2'd0;
    end else if (skip_sum > 3'd3) begin
      skip <= 2'd3;
    end else begin
      skip <= skip_sum[1:0];
    end
  end

  // queue credit
  // The thresholds are compared before the late take count selects one.
  logic [7:0] credit_base;
  logic [1:0] take_count;
  logic [6:0] credit_next;
  logic [2:0] credit_enough;
  logic       credit_ok;

  assign credit_base = 8'(credit) + 8'(credit_return);
  assign take_count = 2'(take[0]) + 2'(take[1]);
  assign credit_next = 7'(credit_base - 8'(take_count));
  assign credit_enough[0] = (credit_base >= 8'd2);
  assign credit_enough[1] = (credit_base >= 8'd3);
  assign credit_enough[2] = (credit_base >= 8'd4);

  always_comb begin
    case (take_count)
      2'd0: credit_ok = credit_enough[0];
      2'd1: credit_ok = credit_enough[1];
      default: credit_ok = credit_enough[2];
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= 7'd64;
    end else if (redirect) begin
      credit <= 7'd64;
    end else begin
      credit <= credit_next;
    end
  end

  // fetch ready register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_ready <= 1'b0;
    end else begin
      fetch_ready <= thread_enable && room_next && (redirect || credit_ok);
    end
  end

  // check credit bounds
  always_ff @(posedge clk) begin
    if (rst_n && !redirect) begin
      assert (credit_base >= 8'(take_count));
      assert (credit_base - 8'(take_count) <= 8'd64);
    end
  end

endmodule
