// Chain resolver of one thread

module ild_resolver (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        redirect,
  input  logic [4:0]  redirect_offset,
  input  logic [3:0]  epoch,
  input  logic [1:0]  map_valid,
  input  logic [11:0] map_seq,
  input  logic [7:0]  map_epoch,
  input  logic [159:0] map_exit,
  input  logic        decoder_done,
  input  logic [3:0]  decoder_offset,
  output logic [1:0]  ent_valid,
  output logic [11:0] ent_seq,
  output logic [7:0]  ent_offset,
  output logic [5:0]  next_rseq,
  output logic        carry_open,
  output logic [3:0]  carry_value,
  output logic        first_present,
  output logic        first_closed,
  output logic        second_closed,
  output logic        first_open,
  output logic        second_open,
  output logic [1:0]  open_count
);

  // chunks of this cycle
  logic       first_parity;
  logic [5:0] second_seq;

  assign first_parity = next_rseq[0];
  assign second_seq = next_rseq + 6'd1;

  // map presence, from registers only
  logic [1:0] present;

  assign present[0] = map_valid[0] && (map_seq[5:0] == (first_parity ? second_seq : next_rseq)) && (map_epoch[3:0] == epoch);
  assign present[1] = map_valid[1] && (map_seq[11:6] == (first_parity ? next_rseq : second_seq)) && (map_epoch[7:4] == epoch);

  // first chunk exit
  logic [4:0] exit_even;
  logic [4:0] exit_odd;
  logic [4:0] first_exit;
  logic       first_ok;

  assign exit_even = map_exit[5 * carry_value +: 5];
  assign exit_odd = map_exit[80 + 5 * carry_value +: 5];
  assign first_exit = first_parity ? exit_odd : exit_even;
  assign first_present = first_parity ? present[1] : present[0];
  assign first_ok = first_present && !carry_open;

  // second chunk exit, selected by the first exit
  logic [79:0] second_map;
  logic [4:0]  second_exit;
  logic        second_present;
  logic        second_ok;

  assign second_map = first_parity ? map_exit[79:0] : map_exit[159:80];
  assign second_exit = second_map[5 * first_exit[3:0] +: 5];
  assign second_present = first_parity ? present[0] : present[1];
  assign second_ok = first_ok && !first_exit[4] && second_present;

  // entries to the banks
  assign ent_valid[0] = first_parity ? second_ok : first_ok;
  assign ent_valid[1] = first_parity ? first_ok : second_ok;
  assign ent_seq[5:0] = first_parity ? second_seq : next_rseq;
  assign ent_seq[11:6] = first_parity ? next_rseq : second_seq;
  assign ent_offset[3:0] = first_parity ? first_exit[3:0] : carry_value;
  assign ent_offset[7:4] = first_parity ? carry_value : first_exit[3:0];

  // events for the carry buffer and the counters
  assign first_closed = first_ok && !first_exit[4];
  assign second_closed = second_ok && !second_exit[4];
  assign first_open = first_ok && first_exit[4];
  assign second_open = second_ok && second_exit[4];
  assign open_count = 2'(first_open) + 2'(second_open);

  // carry and resolve pointer
  // Test the open carry first, so the decoder's late result passes the fewest
  // selects: no chunk resolves while the carry is open.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_rseq <= 6'd0;
      carry_open <= 1'b0;
      carry_value <= 4'd0;
    end else if (redirect) begin
      next_rseq <= {5'd0, redirect_offset[4]};
      carry_open <= 1'b0;
      carry_value <= redirect_offset[3:0];
    end else if (carry_open) begin
      if (decoder_done) begin
        carry_open <= 1'b0;
        carry_value <= decoder_offset;
      end
    end else if (second_ok) begin
      next_rseq <= next_rseq + 6'd2;
      carry_open <= second_exit[4];
      carry_value <= second_exit[3:0];
    end else if (first_ok) begin
      next_rseq <= second_seq;
      carry_open <= first_exit[4];
      carry_value <= first_exit[3:0];
    end
  end

endmodule
