// x86-64 instruction length from the opcode position

module ild_length_decode (
  input  logic [47:0] body,
  input  logic [5:0]  body_avail,
  input  logic [3:0]  run_length,
  input  logic        f66,
  input  logic        f67,
  input  logic        rex_w,
  output logic [3:0]  length,
  output logic        open
);

  logic [7:0] b0;
  logic [7:0] b1;
  logic [7:0] b2;
  logic [7:0] b3;
  logic [7:0] b4;
  logic [7:0] b5;

  assign b0 = body[7:0];
  assign b1 = body[15:8];
  assign b2 = body[23:16];
  assign b3 = body[31:24];
  assign b4 = body[39:32];
  assign b5 = body[47:40];

  // opcode form
  logic       vex2;
  logic       vex3;
  logic       escape;
  logic       map_0f38;
  logic       map_0f3a;
  logic       map_0f;
  logic       vex_bad_map;
  logic [7:0] opcode;
  logic [2:0] opcode_bytes;

  always_comb begin
    vex2 = (b0 == 8'hC5);
    vex3 = (b0 == 8'hC4);
    escape = (b0 == 8'h0F);
    map_0f38 = 1'b0;
    map_0f3a = 1'b0;
    map_0f = 1'b0;
    vex_bad_map = 1'b0;
    opcode = b0;
    opcode_bytes = 3'd1;
    if (vex2) begin
      map_0f = 1'b1;
      opcode = b2;
      opcode_bytes = 3'd3;
    end else if (vex3) begin
      opcode = b3;
      opcode_bytes = 3'd4;
      case (b1[4:0])
        5'd1: map_0f = 1'b1;
        5'd2: map_0f38 = 1'b1;
        5'd3: map_0f3a = 1'b1;
        default: vex_bad_map = 1'b1;
      endcase
    end else if (escape) begin
      if (b1 == 8'h38) begin
        map_0f38 = 1'b1;
        opcode = b2;
        opcode_bytes = 3'd3;
      end else if (b1 == 8'h3A) begin
        map_0f3a = 1'b1;
        opcode = b2;
        opcode_bytes = 3'd3;
      end else begin
        map_0f = 1'b1;
        opcode = b1;
        opcode_bytes = 3'd2;
      end
    end
  end

  // ModRM and SIB follow the opcode bytes
  logic [7:0] modrm;
  logic [7:0] sib;

  always_comb begin
    case (opcode_bytes)
      3'd1: modrm = b1;
      3'd2: modrm = b2;
      3'd3: modrm = b3;
      default: modrm = b4;
    endcase
    case (opcode_bytes)
      3'd1: sib = b2;
      3'd2: sib = b3;
      3'd3: sib = b4;
      default: sib = b5;
    endcase
  end

  // ModRM and immediate by opcode
  logic       has_modrm;
  logic [3:0] imm_bytes;
  logic       imm_by_reg;
  logic [3:0] imm_z;

  // z is a word under 66h, unless REX.W = 1 overrides 66h
  assign imm_z = (f66 && !rex_w) ? 4'd2 : 4'd4;

  // F6 and F7 carry an immediate only for TEST (ModRM.reg 0 or 1)
  assign imm_by_reg = (modrm[5:4] == 2'b00);

  always_comb begin
    has_modrm = 1'b0;
    imm_bytes = 4'd0;
    if (vex_bad_map) begin
      has_modrm = 1'b0;
    end else if (map_0f38) begin
      has_modrm = 1'b1;
    end else if (map_0f3a) begin
      has_modrm = 1'b1;
      imm_bytes = 4'd1;
    end else if (map_0f && (vex2 || vex3)) begin
      has_modrm = (opcode != 8'h77);
      case (opcode)
        8'h70, 8'h71, 8'h72, 8'h73, 8'hC2, 8'hC4, 8'hC5, 8'hC6: imm_bytes = 4'd1;
        default: imm_bytes = 4'd0;
      endcase
    end else if (map_0f) begin
      case (opcode)
        8'h05, 8'h06, 8'h07, 8'h08, 8'h09, 8'h0B,
        8'h30, 8'h31, 8'h32, 8'h33, 8'h34, 8'h35, 8'h37, 8'h77,
        8'hA0, 8'hA1, 8'hA2, 8'hA8, 8'hA9, 8'hAA,
        8'hC8, 8'hC9, 8'hCA, 8'hCB, 8'hCC, 8'hCD, 8'hCE, 8'hCF: has_modrm = 1'b0;
        8'h04, 8'h0A, 8'h0C, 8'h0E, 8'h0F,
        8'h24, 8'h25, 8'h26, 8'h27, 8'h36, 8'h39,
        8'h3B, 8'h3C, 8'h3D, 8'h3E, 8'h3F,
        8'h7A, 8'h7B, 8'hA6, 8'hA7: has_modrm = 1'b0;
        8'h80, 8'h81, 8'h82, 8'h83, 8'h84, 8'h85, 8'h86, 8'h87,
        8'h88, 8'h89, 8'h8A, 8'h8B, 8'h8C, 8'h8D, 8'h8E, 8'h8F: imm_bytes = 4'd4;
        8'h70, 8'h71, 8'h72, 8'h73, 8'hA4, 8'hAC, 8'hBA,
        8'hC2, 8'hC4, 8'hC5, 8'hC6: begin
          has_modrm = 1'b1;
          imm_bytes = 4'd1;
        end
        default: has_modrm = 1'b1;
      endcase
    end else begin
      // one-byte map
      if (opcode[7:6] == 2'b00) begin
        has_modrm = !opcode[2];
        case (opcode[2:0])
          3'd4: imm_bytes = 4'd1;
          3'd5: imm_bytes = imm_z;
          default: imm_bytes = 4'd0;
        endcase
      end else begin
        case (opcode)
          8'h63, 8'h84, 8'h85, 8'h86, 8'h87, 8'h88, 8'h89, 8'h8A, 8'h8B,
          8'h8C, 8'h8D, 8'h8E, 8'h8F, 8'hD0, 8'hD1, 8'hD2, 8'hD3,
          8'hD8, 8'hD9, 8'hDA, 8'hDB, 8'hDC, 8'hDD, 8'hDE, 8'hDF,
          8'hFE, 8'hFF: has_modrm = 1'b1;
          8'h6B, 8'h80, 8'h83, 8'hC0, 8'hC1, 8'hC6: begin
            has_modrm = 1'b1;
            imm_bytes = 4'd1;
          end
          8'h69, 8'h81, 8'hC7: begin
            has_modrm = 1'b1;
            imm_bytes = imm_z;
          end
          8'hF6: begin
            has_modrm = 1'b1;
            imm_bytes = imm_by_reg ? 4'd1 : 4'd0;
          end
          8'hF7: begin
            has_modrm = 1'b1;
            imm_bytes = imm_by_reg ? imm_z : 4'd0;
          end
          8'h6A, 8'h70, 8'h71, 8'h72, 8'h73, 8'h74, 8'h75, 8'h76, 8'h77,
          8'h78, 8'h79, 8'h7A, 8'h7B, 8'h7C, 8'h7D, 8'h7E, 8'h7F,
          8'hA8, 8'hB0, 8'hB1, 8'hB2, 8'hB3, 8'hB4, 8'hB5, 8'hB6, 8'hB7,
          8'hCD, 8'hE0, 8'hE1, 8'hE2, 8'hE3, 8'hE4, 8'hE5, 8'hE6, 8'hE7,
          8'hEB: imm_bytes = 4'd1;
          8'h68, 8'hA9: imm_bytes = imm_z;
          8'hE8, 8'hE9: imm_bytes = 4'd4;
          8'hA0, 8'hA1, 8'hA2, 8'hA3: imm_bytes = f67 ? 4'd4 : 4'd8;
          8'hB8, 8'hB9, 8'hBA, 8'hBB, 8'hBC, 8'hBD, 8'hBE, 8'hBF: imm_bytes = rex_w ? 4'd8 : imm_z;
          8'hC2, 8'hCA: imm_bytes = 4'd2;
          8'hC8: imm_bytes = 4'd3;
          default: imm_bytes = 4'd0;
        endcase
      end
    end
  end

  // SIB and displacement
  logic       has_sib;
  logic [2:0] disp_bytes;

  assign has_sib = has_modrm && (modrm[7:6] != 2'b11) && (modrm[2:0] == 3'd4);

  always_comb begin
    disp_bytes = 3'd0;
    if (has_modrm) begin
      case (modrm[7:6])
        2'b01: disp_bytes = 3'd1;
        2'b10: disp_bytes = 3'd4;
        2'b00: begin
          if (modrm[2:0] == 3'd5) begin
            disp_bytes = 3'd4;
          end else if (has_sib && (sib[2:0] == 3'd5)) begin
            disp_bytes = 3'd4;
          end
        end
        default: disp_bytes = 3'd0;
      endcase
    end
  end

  // bytes read to find the length, in order
  logic [5:0] read_mask;
  logic [2:0] read_last;

  always_comb begin
    read_last = opcode_bytes - 3'd1;
    if (has_modrm) begin
      read_last = opcode_bytes;
    end
    if (has_sib) begin
      read_last = opcode_bytes + 3'd1;
    end
  end

  // a byte counts as read only if every byte before it was readable
  logic [5:0] beyond_limit;
  logic [5:0] trouble;
  logic [3:0] limit;

  assign limit = 4'd14 - run_length;

  always_comb begin
    for (int k = 0; k < 6; k++) begin
      read_mask[k] = (3'(k) <= read_last);
      beyond_limit[k] = (4'(k) > limit);
      trouble[k] = read_mask[k] && (beyond_limit[k] || !body_avail[k]);
    end
  end

  // first troubled byte decides between capped and open
  logic capped;

  always_comb begin
    capped = 1'b0;
    open = 1'b0;
    for (int k = 5; k >= 0; k--) begin
      if (trouble[k]) begin
        capped = beyond_limit[k];
        open = !beyond_limit[k];
      end
    end
  end

  // total length, limited to 15
  logic [5:0] total;

  assign total = 6'(run_length) + 6'(opcode_bytes) + 6'(has_modrm) + 6'(has_sib) + 6'(disp_bytes) + 6'(imm_bytes);

  always_comb begin
    if (capped || (total > 6'd15)) begin
      length = 4'd15;
    end else begin
      length = total[3:0];
    end
  end

endmodule
