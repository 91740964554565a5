// 8b/10b character decoder

// The decode is split so that a register can sit between its halves. The
// first half needs no running disparity, and it gives every term that
// depends on the disparity for both values, bit 1 for RD+ and bit 0 for
// RD-. The second half picks the terms with the running disparity.
/* verilator lint_off DECLFILENAME */
module decoder_8b10b_classify (
  input  logic [9:0]  code,
  output logic [21:0] terms
);

  logic [5:0]      abcdei;
  logic [3:0]      fghj;
  logic [4:0]      x;
  logic [1:0][2:0] y;
  logic            six_valid, k28, four_valid, four_p7, four_a7, k_x7;
  logic [2:0]      six_ones, four_ones;
  logic [1:0]      six_error, six_rd, four_disp_error, four_rd;
  logic [1:0]      a7_needed, rule_error, is_k;

  // name the sub-blocks in transmission order
  assign abcdei = {code[0], code[1], code[2], code[3], code[4], code[5]};
  assign fghj   = {code[6], code[7], code[8], code[9]};

  // look up the 6b sub-block
  always_comb begin
    six_valid = 1'b1;
    k28 = 1'b0;
    x = 5'd0;
    case (abcdei)
      6'b100111, 6'b011000: x = 5'd0;
      6'b011101, 6'b100010: x = 5'd1;
      6'b101101, 6'b010010: x = 5'd2;
      6'b110001:            x = 5'd3;
      6'b110101, 6'b001010: x = 5'd4;
      6'b101001:            x = 5'd5;
      6'b011001:            x = 5'd6;
      6'b111000, 6'b000111: x = 5'd7;
      6'b111001, 6'b000110: x = 5'd8;
      6'b100101:            x = 5'd9;
      6'b010101:            x = 5'd10;
      6'b110100:            x = 5'd11;
      6'b001101:            x = 5'd12;
      6'b101100:            x = 5'd13;
      6'b011100:            x = 5'd14;
      6'b010111, 6'b101000: x = 5'd15;
      6'b011011, 6'b100100: x = 5'd16;
      6'b100011:            x = 5'd17;
      6'b010011:            x = 5'd18;
      6'b110010:            x = 5'd19;
      6'b001011:            x = 5'd20;
      6'b101010:            x = 5'd21;
      6'b011010:            x = 5'd22;
      6'b111010, 6'b000101: x = 5'd23;
      6'b110011, 6'b001100: x = 5'd24;
      6'b100110:            x = 5'd25;
      6'b010110:            x = 5'd26;
      6'b110110, 6'b001001: x = 5'd27;
      6'b001110:            x = 5'd28;
      6'b101110, 6'b010001: x = 5'd29;
      6'b011110, 6'b100001: x = 5'd30;
      6'b101011, 6'b010100: x = 5'd31;
      6'b001111, 6'b110000: begin x = 5'd28; k28 = 1'b1; end
      default:              six_valid = 1'b0;
    endcase
  end

  // check 6b disparity and find the disparity after it
  assign six_ones = 3'(code[0]) + 3'(code[1]) + 3'(code[2]) + 3'(code[3]) + 3'(code[4]) + 3'(code[5]);

  always_comb begin
    six_error = 2'b00;
    six_rd    = 2'b10;
    if (six_ones > 3'd3) begin
      six_error = 2'b10;
      six_rd    = 2'b11;
    end else if (six_ones < 3'd3) begin
      six_error = 2'b01;
      six_rd    = 2'b00;
    end else if (abcdei == 6'b000111) begin
      six_error = 2'b01;
      six_rd    = 2'b11;
    end else if (abcdei == 6'b111000) begin
      six_error = 2'b10;
      six_rd    = 2'b00;
    end
  end

  // look up the 4b sub-block
  // Neutral codes of K28.1, .2, .5 and .6 are inverted when the 4b
  // sub-block starts at negative disparity, so that the comma stays unique.
  always_comb begin
    four_valid = 1'b1;
    four_p7 = 1'b0;
    four_a7 = 1'b0;
    y = '0;
    case (fghj)
      4'b1011, 4'b0100: y = {3'd0, 3'd0};
      4'b1001:          y = {3'd1, k28 ? 3'd6 : 3'd1};
      4'b0101:          y = {3'd2, k28 ? 3'd5 : 3'd2};
      4'b1100, 4'b0011: y = {3'd3, 3'd3};
      4'b1101, 4'b0010: y = {3'd4, 3'd4};
      4'b1010:          y = {3'd5, k28 ? 3'd2 : 3'd5};
      4'b0110:          y = {3'd6, k28 ? 3'd1 : 3'd6};
      4'b1110, 4'b0001: begin y = {3'd7, 3'd7}; four_p7 = 1'b1; end
      4'b0111, 4'b1000: begin y = {3'd7, 3'd7}; four_a7 = 1'b1; end
      default:          four_valid = 1'b0;
    endcase
  end

  // check 4b disparity and find the disparity after it
  assign four_ones = 3'(code[6]) + 3'(code[7]) + 3'(code[8]) + 3'(code[9]);

  always_comb begin
    four_disp_error = 2'b00;
    four_rd         = 2'b10;
    if (four_ones > 3'd2) begin
      four_disp_error = 2'b10;
      four_rd         = 2'b11;
    end else if (four_ones < 3'd2) begin
      four_disp_error = 2'b01;
      four_rd         = 2'b00;
    end else if (fghj == 4'b0011) begin
      four_disp_error = 2'b01;
    end else if (fghj == 4'b1100) begin
      four_disp_error = 2'b10;
    end
  end

  // apply the primary and alternate x.7 rules
  assign a7_needed = {x == 5'd11 || x == 5'd13 || x == 5'd14,
                      x == 5'd17 || x == 5'd18 || x == 5'd20};
  assign k_x7 = x == 5'd23 || x == 5'd27 || x == 5'd29 || x == 5'd30;

  always_comb
    for (int rd = 0; rd < 2; rd++) begin
      rule_error[rd] = (four_p7 && (k28 || a7_needed[rd]))
                    || (four_a7 && !k28 && !a7_needed[rd] && !k_x7);
      is_k[rd]       = k28 || (four_a7 && !a7_needed[rd] && k_x7);
    end

  // pack the terms
  assign terms = {!six_valid || !four_valid, x, six_error, six_rd,
                  y, is_k, four_disp_error | rule_error, four_rd};

endmodule

module decoder_8b10b_resolve (
  input  logic [21:0] terms,
  input  logic        rd_in,
  output logic [7:0]  data,
  output logic        is_k,
  output logic        error,
  output logic        rd_out
);

  logic            code_bad, rd_mid;
  logic [4:0]      x;
  logic [1:0][2:0] y;
  logic [1:0]      six_error, six_rd, k, four_error, four_rd;

  // unpack the terms
  assign {code_bad, x, six_error, six_rd, y, k, four_error, four_rd} = terms;

  // pick each term by the disparity ahead of its sub-block
  assign rd_mid = six_rd[rd_in];
  assign data   = {y[rd_mid], x};
  assign is_k   = k[rd_mid];
  assign error  = code_bad || six_error[rd_in] || four_error[rd_mid];
  assign rd_out = four_rd[rd_mid];

endmodule
/* verilator lint_on DECLFILENAME */

// both halves in one cycle
module decoder_8b10b (
  input  logic [9:0] code,
  input  logic       rd_in,
  output logic [7:0] data,
  output logic       is_k,
  output logic       error,
  output logic       rd_out
);

  logic [21:0] terms;

  decoder_8b10b_classify u_classify (.code(code), .terms(terms));

  decoder_8b10b_resolve u_resolve (
    .terms (terms),
    .rd_in (rd_in),
    .data  (data),
    .is_k  (is_k),
    .error (error),
    .rd_out(rd_out)
  );

endmodule
