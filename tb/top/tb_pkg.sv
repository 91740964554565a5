// Testbench shared functions

package tb_pkg;

  // 5b/6b codes for negative running disparity, bit a first in the string
  function automatic logic [5:0] code6(input logic [4:0] x);
    case (x)
      5'd0:  return 6'b100111;
      5'd1:  return 6'b011101;
      5'd2:  return 6'b101101;
      5'd3:  return 6'b110001;
      5'd4:  return 6'b110101;
      5'd5:  return 6'b101001;
      5'd6:  return 6'b011001;
      5'd7:  return 6'b111000;
      5'd8:  return 6'b111001;
      5'd9:  return 6'b100101;
      5'd10: return 6'b010101;
      5'd11: return 6'b110100;
      5'd12: return 6'b001101;
      5'd13: return 6'b101100;
      5'd14: return 6'b011100;
      5'd15: return 6'b010111;
      5'd16: return 6'b011011;
      5'd17: return 6'b100011;
      5'd18: return 6'b010011;
      5'd19: return 6'b110010;
      5'd20: return 6'b001011;
      5'd21: return 6'b101010;
      5'd22: return 6'b011010;
      5'd23: return 6'b111010;
      5'd24: return 6'b110011;
      5'd25: return 6'b100110;
      5'd26: return 6'b010110;
      5'd27: return 6'b110110;
      5'd28: return 6'b001110;
      5'd29: return 6'b101110;
      5'd30: return 6'b011110;
      default: return 6'b101011;
    endcase
  endfunction

  // 3b/4b codes for negative running disparity, bit f first
  function automatic logic [3:0] code4(input logic [2:0] y, input logic k);
    case (y)
      3'd0: return 4'b1011;
      3'd1: return k ? 4'b0110 : 4'b1001;
      3'd2: return k ? 4'b1010 : 4'b0101;
      3'd3: return 4'b1100;
      3'd4: return 4'b1101;
      3'd5: return k ? 4'b0101 : 4'b1010;
      3'd6: return k ? 4'b1001 : 4'b0110;
      default: return k ? 4'b0111 : 4'b1110;
    endcase
  endfunction

  function automatic int ones(input logic [5:0] value);
    int count = 0;
    for (int i = 0; i < 6; i++) count += int'(value[i]);
    return count;
  endfunction

  // Encode one character. rd_pos is the running disparity, 1 for positive.
  // The result holds bit a in bit 0, so it is sent LSB first.
  function automatic logic [9:0] encode_8b10b(input logic [7:0] value, input logic k,
                                              inout logic rd_pos);
    logic [4:0] x;
    logic [2:0] y;
    logic [5:0] s6;
    logic [3:0] s4;
    logic [9:0] code;

    x = value[4:0];
    y = value[7:5];

    // six-bit block
    s6 = (k && x == 5'd28) ? 6'b001111 : code6(x);
    if (!k && x == 5'd7) begin
      if (rd_pos) s6 = ~s6;
    end else if (ones(s6) != 3) begin
      if (rd_pos) s6 = ~s6;
      rd_pos = ~rd_pos;
    end

    // four-bit block, with the alternate D.x.A7 where a run of five would occur
    if (!k && y == 3'd7 && ((!rd_pos && (x == 5'd17 || x == 5'd18 || x == 5'd20)) ||
                            (rd_pos && (x == 5'd11 || x == 5'd13 || x == 5'd14))))
      s4 = 4'b0111;
    else
      s4 = code4(y, k);
    if (ones({2'b00, s4}) != 2) begin
      if (rd_pos) s4 = ~s4;
      rd_pos = ~rd_pos;
    end else if (y == 3'd3 || (k && (y == 3'd1 || y == 3'd2 || y == 3'd5 || y == 3'd6))) begin
      if (rd_pos) s4 = ~s4;
    end

    // reverse into transmit order
    for (int i = 0; i < 6; i++) code[i] = s6[5 - i];
    for (int i = 0; i < 4; i++) code[6 + i] = s4[3 - i];
    return code;
  endfunction

  // Invalid code in place of a byte. Both forms keep every comma pattern
  // out of any window that they touch, whatever valid characters surround
  // them, so that a violation never moves the receiver's alignment.
  function automatic logic [9:0] violation_code(inout logic rd_pos);
    logic [9:0] pattern;
    pattern = rd_pos ? 10'b0100001011 : 10'b1011110100;
    rd_pos = ~rd_pos;
    for (int i = 0; i < 10; i++) violation_code[i] = pattern[9 - i];
  endfunction

  localparam logic [7:0] K28_5 = 8'hBC;
  localparam logic [7:0] K27_7 = 8'hFB;
  localparam logic [7:0] K29_7 = 8'hFD;

  // IEEE 802.3 CRC-32, reflected, one byte
  function automatic logic [31:0] crc32_byte(input logic [31:0] crc, input logic [7:0] value);
    crc = crc ^ {24'd0, value};
    for (int i = 0; i < 8; i++)
      crc = crc[0] ? (crc >> 1) ^ 32'hEDB88320 : crc >> 1;
    return crc;
  endfunction

  // add a 16-bit word to a ones-complement sum
  function automatic logic [31:0] csum_add(input logic [31:0] sum, input logic [15:0] value);
    sum = sum + {16'd0, value};
    return {16'd0, sum[15:0]} + {16'd0, sum[31:16]};
  endfunction

  function automatic logic [15:0] csum_final(input logic [31:0] sum);
    sum = {16'd0, sum[15:0]} + {16'd0, sum[31:16]};
    sum = {16'd0, sum[15:0]} + {16'd0, sum[31:16]};
    return ~sum[15:0];
  endfunction

  // parse "a:b:c,..." lists of integers from a plusarg
  function automatic int split_list(input string text, output string items[$]);
    int start = 0;
    items.delete();
    for (int i = 0; i <= text.len(); i++)
      if (i == text.len() || text.getc(i) == ",") begin
        if (i > start) items.push_back(text.substr(start, i - 1));
        start = i + 1;
      end
    return items.size();
  endfunction

  // split text at every separator character, dropping empty items
  function automatic int split_text(input string text, input byte separator,
                                    output string items[$]);
    int start = 0;
    items.delete();
    for (int i = 0; i <= text.len(); i++)
      if (i == text.len() || text.getc(i) == separator) begin
        if (i > start) items.push_back(text.substr(start, i - 1));
        start = i + 1;
      end
    return items.size();
  endfunction

  function automatic int split_fields(input string text, output longint fields[$]);
    int start = 0;
    fields.delete();
    for (int i = 0; i <= text.len(); i++)
      if (i == text.len() || text.getc(i) == ":") begin
        if (i > start) fields.push_back(text.substr(start, i - 1).atoi());
        start = i + 1;
      end
    return fields.size();
  endfunction

endpackage
