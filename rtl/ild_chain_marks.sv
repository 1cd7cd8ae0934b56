// Start marks of one entry

module ild_chain_marks (
  input  logic [79:0] lane_codes,
  input  logic [3:0]  entry,
  output logic [15:0] start,
  output logic        end_last
);

  // A lane's code is its end position, or 0 when it is open, so a code of k > 0 names
  // lane k as the successor. Walking all 16 lanes from the entry is too slow for one
  // cycle. The lanes are split into segments, the chains inside each segment are formed
  // from every one of its lanes at once, and the entry only selects one chain a segment.
  localparam int SEGMENTS = 3;
  localparam int BOUNDS [SEGMENTS+1] = '{0, 4, 8, 16};

  function automatic logic succeeds(logic [79:0] codes, int lane, int position);
    return codes[5*lane +: 5] == 5'(position);
  endfunction

  function automatic int segment_end(int lane);
    int last;
    last = 16;
    for (int s = SEGMENTS - 1; s >= 0; s--) begin
      if (lane < BOUNDS[s+1]) begin
        last = BOUNDS[s+1];
      end
    end
    return last;
  endfunction

  // form the chain from every lane up to its segment's end
  logic [15:0] local_chain [16];
  logic [15:0] local_end;

  always_comb begin
    for (int x = 0; x < 16; x++) begin
      local_chain[x] = '0;
      local_end[x] = 1'b0;
      for (int y = x; y < segment_end(x); y++) begin
        local_chain[x][y] = (y == x);
        for (int j = x; j < y; j++) begin
          local_chain[x][y] = local_chain[x][y] || (local_chain[x][j] && succeeds(lane_codes, j, y));
        end
        local_end[x] = local_end[x] || (local_chain[x][y] && succeeds(lane_codes, y, 16));
      end
    end
  end

  // enter each segment at the entry or from a chain lane below it
  logic [15:0] enter;
  logic [15:0] marks;

  always_comb begin
    marks = '0;
    for (int s = 0; s < SEGMENTS; s++) begin
      for (int x = BOUNDS[s]; x < BOUNDS[s+1]; x++) begin
        enter[x] = (entry == 4'(x));
        for (int j = 0; j < BOUNDS[s]; j++) begin
          enter[x] = enter[x] || (marks[j] && succeeds(lane_codes, j, x));
        end
      end
      for (int x = BOUNDS[s]; x < BOUNDS[s+1]; x++) begin
        marks = marks | ({16{enter[x]}} & local_chain[x]);
      end
    end
  end

  assign start = marks;

  // find the chain's last lane ending at byte 16
  always_comb begin
    end_last = 1'b0;
    for (int x = 0; x < 16; x++) begin
      end_last = end_last || (enter[x] && local_end[x]);
    end
  end

endmodule
