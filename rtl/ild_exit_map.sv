// Exit map

module ild_exit_map (
  input  logic [79:0]  end_positions,
  input  logic [15:0]  open_lanes,
  output logic [79:0]  exit_map
);

  // Segment [a, b) maps an entry to the first position of its chain at or past b, or to
  // the open lane that ends it. Doubling the segment four times covers the chunk.
  logic [4:0]  position [16];
  logic        chain_open [16];
  logic [3:0]  open_lane [16];

  always_comb begin
    logic            crosses;
    logic [7:0]      pick;
    logic [4:0]      joined_position;
    logic            joined_open;
    logic [3:0]      joined_lane;
    int              half;
    int              upper;

    // start from one lane per segment
    for (int s = 0; s < 16; s++) begin
      position[s] = end_positions[5*s +: 5];
      chain_open[s] = open_lanes[s];
      open_lane[s] = 4'(s);
    end

    // join each lower half segment to its upper half
    for (int level = 0; level < 4; level++) begin
      half = 1 << level;
      for (int s = 0; s < 16; s++) begin
        if ((s & half) == 0) begin
          upper = (s & ~(2*half-1)) | half;
          crosses = !chain_open[s] && ((position[s] >> level) == 5'(upper >> level));
          for (int k = 0; k < 8; k++) begin
            pick[k] = crosses && (k < half) && ((int'(position[s]) & (half - 1)) == k);
          end
          joined_position = '0;
          joined_open = 1'b0;
          joined_lane = '0;
          for (int k = 0; k < 8; k++) begin
            if (k < half) begin
              joined_position = joined_position | ({5{pick[k]}} & position[upper+k]);
              joined_open = joined_open | (pick[k] && chain_open[upper+k]);
              joined_lane = joined_lane | ({4{pick[k]}} & open_lane[upper+k]);
            end
          end
          if (crosses) begin
            position[s] = joined_position;
            chain_open[s] = joined_open;
            open_lane[s] = joined_lane;
          end
        end
      end
    end
  end

  // encode the exits
  always_comb begin
    for (int e = 0; e < 16; e++) begin
      if (chain_open[e]) begin
        exit_map[5*e +: 5] = {1'b1, open_lane[e]};
      end else begin
        exit_map[5*e +: 5] = {1'b0, position[e][3:0]};
      end
    end
  end

endmodule
