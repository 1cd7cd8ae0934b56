// Load counter of a register group

module ild_power_count #(
  parameter string GROUP = ""
) (
  input logic clk,
  input logic enable
);

  longint cycles = 0;
  longint loads = 0;
  longint unknown = 0;

  // count clock edges and the edges at which the group loads
  always @(posedge clk) begin
    cycles++;
    if (enable === 1'b1) begin
      loads++;
    end else if (enable !== 1'b0) begin
      unknown++;
    end
  end

  final begin
    $display("POWER_LOAD %m group \"%s\" cycles %0d loads %0d unknown %0d", GROUP, cycles, loads,
             unknown);
  end

endmodule
