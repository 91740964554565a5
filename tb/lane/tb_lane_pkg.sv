// Lane testbench encoder and CRC

package tb_lane_pkg;

  // 5b/6b codes at negative disparity, written abcdei
  function automatic logic [5:0] six_minus(input int x);
    case (x)
      0:  return 6'b100111;  1:  return 6'b011101;  2:  return 6'b101101;  3:  return 6'b110001;
      4:  return 6'b110101;  5:  return 6'b101001;  6:  return 6'b011001;  7:  return 6'b111000;
      8:  return 6'b111001;  9:  return 6'b100101;  10: return 6'b010101;  11: return 6'b110100;
      12: return 6'b001101;  13: return 6'b101100;  14: return 6'b011100;  15: return 6'b010111;
      16: return 6'b011011;  17: return 6'b100011;  18: return 6'b010011;  19: return 6'b110010;
      20: return 6'b001011;  21: return 6'b101010;  22: return 6'b011010;  23: return 6'b111010;
      24: return 6'b110011;  25: return 6'b100110;  26: return 6'b010110;  27: return 6'b110110;
      28: return 6'b001110;  29: return 6'b101110;  30: return 6'b011110;  default: return 6'b101011;
    endcase
  endfunction

  // 3b/4b codes at negative disparity, written fghj
  function automatic logic [3:0] four_minus(input int y, input bit k28, input bit alternate);
    if (k28)
      case (y)
        0: return 4'b1011;  1: return 4'b0110;  2: return 4'b1010;  3: return 4'b1100;
        4: return 4'b1101;  5: return 4'b0101;  6: return 4'b1001;  default: return 4'b0111;
      endcase
    case (y)
      0: return 4'b1011;  1: return 4'b1001;  2: return 4'b0101;  3: return 4'b1100;
      4: return 4'b1101;  5: return 4'b1010;  6: return 4'b0110;
      default: return alternate ? 4'b0111 : 4'b1110;
    endcase
  endfunction

  function automatic int ones(input logic [9:0] value);
    int count = 0;
    for (int i = 0; i < 10; i++) count += int'(value[i]);
    return count;
  endfunction

  // Encode one character. rd is 1 for positive running disparity.
  function automatic logic [9:0] encode(input logic [7:0] value, input bit k, inout bit rd);
    int x = int'(value[4:0]);
    int y = int'(value[7:5]);
    bit k28 = k && x == 28;
    bit alternate;
    logic [5:0] six;
    logic [3:0] four;

    six = k28 ? 6'b001111 : six_minus(x);
    if (rd && (k28 || ones({4'd0, six}) != 3 || x == 7)) six = ~six;
    if (ones({4'd0, six}) != 3) rd = !rd;

    alternate = k || (!rd && (x == 17 || x == 18 || x == 20))
                  || (rd && (x == 11 || x == 13 || x == 14));
    four = four_minus(y, k28, alternate);
    if (rd && (k28 || ones({6'd0, four}) != 2 || y == 3)) four = ~four;
    if (ones({6'd0, four}) != 2) rd = !rd;

    return {four[0], four[1], four[2], four[3], six[0], six[1], six[2], six[3], six[4], six[5]};
  endfunction

  // running disparity after any 10-bit code, valid or not
  function automatic bit disparity_after(input logic [9:0] code, input bit rd);
    int six_ones = ones({4'd0, code[5:0]});
    int four_ones = ones({6'd0, code[9:6]});
    if (six_ones > 3) rd = 1;
    else if (six_ones < 3) rd = 0;
    else if (code[5:0] == 6'b111000) rd = 1;
    else if (code[5:0] == 6'b000111) rd = 0;
    if (four_ones > 2) rd = 1;
    else if (four_ones < 2) rd = 0;
    else if (code[9:6] == 4'b1100) rd = 1;
    else if (code[9:6] == 4'b0011) rd = 0;
    return rd;
  endfunction

  // reflected CRC-32 register step, init and final XOR left to the caller
  function automatic logic [31:0] crc_step(input logic [31:0] crc, input byte unsigned value);
    crc ^= {24'd0, value};
    for (int i = 0; i < 8; i++) crc = crc[0] ? (crc >> 1) ^ 32'hEDB88320 : crc >> 1;
    return crc;
  endfunction

  localparam logic [7:0] K28_5 = 8'hBC;
  localparam logic [7:0] K27_7 = 8'hFB;
  localparam logic [7:0] K29_7 = 8'hFD;

endpackage
