// Decoder and CRC testbench
`timescale 1ns/1ps

module tb_decoder;
  import tb_lane_pkg::*;

  int passed = 0;
  int failed = 0;

  task automatic check(input string name, input bit ok);
    if (ok) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s", name);
    end
  endtask

  // Decoder under test
  logic [9:0] code;
  logic       rd_in;
  logic [7:0] data;
  logic       is_k, error, rd_out;

  decoder_8b10b u_decoder (
    .code(code), .rd_in(rd_in), .data(data), .is_k(is_k), .error(error), .rd_out(rd_out));

  // CRC step under test
  logic [31:0] crc_in, crc_out;
  logic [7:0]  crc_data;

  crc32_byte u_crc (.crc_in(crc_in), .data(crc_data), .crc_out(crc_out));

  // expected meaning of every (disparity, code) pair the encoder emits
  logic [9:0] meaning [int];

  bit          rd, k;
  int          key, mismatches, conflicts, accepted;
  logic [7:0]  byte_value;
  logic [9:0]  value;
  byte unsigned message[$];
  logic [31:0] crc, fcs;
  string       text = "123456789";
  logic [7:0]  k_values[$] = '{8'h1C, 8'h3C, 8'h5C, 8'h7C, 8'h9C, 8'hBC, 8'hDC, 8'hFC,
                               8'hF7, 8'hFB, 8'hFD, 8'hFE};

  initial begin

    $display("decoder and CRC tests");

    // check known code groups of the encoder
    rd = 0; value = encode(K28_5, 1, rd);
    check("encoder K28.5 at RD- is 0x17C and leaves RD+", value == 10'h17C && rd == 1);
    rd = 1; value = encode(K28_5, 1, rd);
    check("encoder K28.5 at RD+ is 0x283 and leaves RD-", value == 10'h283 && rd == 0);
    rd = 0; value = encode(8'hB5, 0, rd);
    check("encoder D21.5 is 0x155", value == 10'h155 && rd == 0);
    rd = 0; value = encode(K27_7, 1, rd);
    check("encoder K27.7 at RD- is 110110 1000", value == 10'b0001_011011);

    // collect every valid pair
    conflicts = 0;
    for (int start = 0; start < 2; start++) begin
      for (int v = 0; v < 256 + k_values.size(); v++) begin
        k = v >= 256;
        byte_value = k ? k_values[v - 256] : 8'(v);
        rd = start[0];
        value = encode(byte_value, k, rd);
        key = start * 1024 + int'(value);
        if (meaning.exists(key)) conflicts++;
        meaning[key] = {rd, k, byte_value};
      end
    end
    check("encoder gives distinct codes per disparity", conflicts == 0);

    // run every code at both disparities
    mismatches = 0;
    accepted = 0;
    for (int start = 0; start < 2; start++)
      for (int c = 0; c < 1024; c++) begin
        key = start * 1024 + c;
        code = 10'(c);
        rd_in = start[0];
        #1;
        if (meaning.exists(key)) begin
          if (error || {rd_out, is_k, data} != meaning[key]) begin
            mismatches++;
            if (mismatches < 10)
              $display("  code %03h rd %0d: got err %0d k %0d data %02h rd %0d, want k %0d data %02h rd %0d",
                       c, start, error, is_k, data, rd_out,
                       meaning[key][8], meaning[key][7:0], meaning[key][9]);
          end
        end else if (!error) begin
          mismatches++;
          if (mismatches < 10)
            $display("  code %03h rd %0d: accepted as k %0d data %02h", c, start, is_k, data);
        end
        if (!error) accepted++;
      end
    $display("  %0d of 2048 pairs accepted, %0d expected", accepted, meaning.num());
    check("decoder accepts exactly the encoder's code groups", mismatches == 0);

    // check CRC against the standard check value
    crc_in = '1;
    for (int i = 0; i < text.len(); i++) begin
      crc_data = text[i];
      #1;
      crc_in = crc_out;
    end
    check("CRC-32 of 123456789 is CBF43926", ~crc_in == 32'hCBF43926);

    // check the residue over a message and its FCS
    for (int i = 0; i < 100; i++) message.push_back(8'($urandom));
    crc = '1;
    foreach (message[i]) crc = crc_step(crc, message[i]);
    fcs = ~crc;
    for (int i = 0; i < 4; i++) message.push_back(fcs[8*i +: 8]);
    crc_in = '1;
    foreach (message[i]) begin
      crc_data = message[i];
      #1;
      crc_in = crc_out;
    end
    check("CRC residue over message and FCS is DEBB20E3", crc_in == 32'hDEBB20E3);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
