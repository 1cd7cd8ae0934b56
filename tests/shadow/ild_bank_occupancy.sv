// Tail and rewrite store occupancy

module ild_bank_occupancy (
  input logic       clk,
  input logic       rst_n,
  input logic [3:0] tails_held,
  input logic [3:0] rewrites_held,
  input logic       resolved_valid,
  input logic [4:0] outstanding
);

  longint cycle = 0;
  int     most_tails = 0;
  int     most_rewrites = 0;
  int     most_resolved = 0;
  int     most_outstanding = 0;
  longint first_tails = -1;
  longint first_rewrites = -1;
  longint first_outstanding = -1;

  // record the largest counts after reset, with the first cycle of each
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n === 1'b1) begin
      if (tails_held > most_tails) begin
        most_tails = tails_held;
        first_tails = cycle;
      end
      if (rewrites_held > most_rewrites) begin
        most_rewrites = rewrites_held;
        first_rewrites = cycle;
      end
      if (resolved_valid > most_resolved) begin
        most_resolved = resolved_valid;
      end
      if (outstanding > most_outstanding) begin
        most_outstanding = outstanding;
        first_outstanding = cycle;
      end
    end
  end

  final begin
    $display("OCCUPANCY %m tails %0d rewrites %0d resolved %0d outstanding %0d first %0d %0d %0d",
             most_tails, most_rewrites, most_resolved, most_outstanding, first_tails, first_rewrites,
             first_outstanding);
  end

endmodule
