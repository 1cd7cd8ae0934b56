// Decode window alignment

module ild_window_align (
  input  logic [735:0] set_rdata,
  input  logic         read_tid,
  input  logic [5:0]   read_count,
  input  logic [4:0]   read_rotate,
  output logic [255:0] window_data,
  output logic [31:0]  window_parity,
  output logic [31:0]  window_start,
  output logic [31:0]  window_end
);

  // bit planes across the 32 slots: data bits, parity, start, end
  logic [31:0] plane [11];
  logic [31:0] rotated [11];
  logic [31:0] byte_valid;

  // macro pair of the thread as a 32-byte ring
  for (genvar j = 0; j < 32; j++) begin : g_slot
    localparam int Set = j / 16;
    localparam int Macro = (j % 16) / 4;
    localparam int Lane = j % 4;

    logic [183:0] word;
    logic [10:0]  slot;

    assign word = read_tid ? set_rdata[368+184*Set+183:368+184*Set] : set_rdata[184*Set+183:184*Set];
    assign slot = {word[46*Macro+40+Lane], word[46*Macro+36+Lane], word[46*Macro+32+Lane], word[46*Macro+8*Lane+7-:8]};

    for (genvar i = 0; i < 11; i++) begin : g_plane
      assign plane[i][j] = slot[i];
    end
  end

  // rotate the ring by the pointer's low five bits
  for (genvar i = 0; i < 11; i++) begin : g_rotate
    assign rotated[i] = 32'({plane[i], plane[i]} >> read_rotate) & byte_valid;
  end

  // clear bytes past the count
  for (genvar k = 0; k < 32; k++) begin : g_window
    assign byte_valid[k] = (read_count > 6'(k));

    for (genvar i = 0; i < 8; i++) begin : g_bit
      assign window_data[8*k+i] = rotated[i][k];
    end

    assign window_parity[k] = rotated[8][k];
    assign window_start[k] = rotated[9][k];
    assign window_end[k] = rotated[10][k];
  end

endmodule
