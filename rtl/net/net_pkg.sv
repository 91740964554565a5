// Network helpers

package net_pkg;

  localparam logic [31:0] CRC_RESIDUE = 32'hDEBB20E3;

  // Reflected CRC-32, one byte, LSB first
  function automatic logic [31:0] crc32_byte(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] value;
    value = crc;
    for (int i = 0; i < 8; i++)
      value = (value[0] ^ data[i]) ? (value >> 1) ^ 32'hEDB88320 : value >> 1;
    return value;
  endfunction

  // Gray code up to 16 bits
  function automatic logic [15:0] to_gray(input logic [15:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [15:0] from_gray(input logic [15:0] value);
    logic [15:0] result;
    // each bit from an XOR tree of the bits above it, not a ripple
    for (int i = 0; i <= 15; i++) result[i] = ^(value >> i);
    return result;
  endfunction

endpackage
