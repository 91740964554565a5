// Loopback lane decoder

`timescale 1ns/1ps

module lb_lane_decoder
  import tb_pkg::*;
#(
  parameter int LANE = 0
) (
  input wire       dclk,
  input wire [3:0] bits,
  input wire       cable_reset
);

  // decode tables per running disparity: bit 9 valid, bit 8 K, value
  int   table_neg [1024];
  int   table_pos [1024];

  bit   bit_queue [$];
  bit   locked = 1'b0;
  logic rd_pos = 1'b0;
  bit   in_fragment = 1'b0;
  bit   fragment_bad = 1'b0;
  byte unsigned fragment [$];

  string expected [$];
  int    expect_violations;
  int    expect_missing_ends;

  int    errors;
  int    good_fragments;
  int    violations;
  int    disparity_errors;
  int    missing_ends;
  int    restarts;
  int    locks;
  real   start_times [$];

  initial begin
    logic rd;
    int fd;
    string outdir, line;

    foreach (table_neg[i]) begin
      table_neg[i] = 0;
      table_pos[i] = 0;
    end
    for (int v = 0; v < 256 + 12; v++) begin
      logic [7:0] value;
      logic k;
      logic [9:0] code;
      if (v < 256) begin
        value = 8'(v);
        k = 1'b0;
      end else begin
        value = v - 256 < 8 ? {3'(v - 256), 5'd28} : 8'({3'd7, 5'd0} | (v - 264 == 0 ? 23 :
                v - 264 == 1 ? 27 : v - 264 == 2 ? 29 : 30));
        k = 1'b1;
      end
      rd = 1'b0;
      code = encode_8b10b(value, k, rd);
      table_neg[code] = 32'h200 | (int'(k) << 8) | int'(value);
      rd = 1'b1;
      code = encode_8b10b(value, k, rd);
      table_pos[code] = 32'h200 | (int'(k) << 8) | int'(value);
    end

    // expected good fragments of this lane
    if (!$value$plusargs("outdir=%s", outdir)) outdir = ".";
    fd = $fopen($sformatf("%s/lane%0d.txt", outdir, LANE), "r");
    if (fd == 0) $fatal(1, "decoder %0d: no lane file", LANE);
    while ($fgets(line, fd) != 0) begin
      string tokens[$];
      automatic int start = -1;
      tokens.delete();
      for (int i = 0; i <= line.len(); i++) begin
        automatic byte c = i < line.len() ? line.getc(i) : 8'h20;
        if (c == " " || c == "\n") begin
          if (start >= 0) tokens.push_back(line.substr(start, i - 1));
          start = -1;
        end else if (start < 0) start = i;
      end
      if (tokens.size() == 2) expected.push_back(tokens[1]);
      else if (tokens.size() > 2 && tokens[2] == "N") expect_missing_ends++;
      else if (tokens.size() > 2) expect_violations++;
    end
    $fclose(fd);
  end

  function automatic void error(string text);
    if (errors < 10) $display("%0t ERROR decoder %0d: %s", $time, LANE, text);
    errors++;
  endfunction

  function automatic void end_fragment(bit has_end);
    string hex = "";
    logic [31:0] crc = 32'hFFFFFFFF;

    in_fragment = 1'b0;
    if (!has_end) begin
      missing_ends++;
      return;
    end
    if (fragment_bad) return;
    foreach (fragment[i]) begin
      hex = {hex, $sformatf("%02x", fragment[i])};
      crc = crc32_byte(crc, fragment[i]);
    end
    if (crc != 32'hDEBB20E3) error("fragment CRC residue wrong");
    if (expected.size() == 0) error("fragment beyond the lane file");
    else if (expected[0] != hex) error($sformatf("fragment %0d differs", good_fragments));
    else void'(expected.pop_front());
    good_fragments++;
  endfunction

  function automatic void take_char(logic [9:0] code);
    int entry = rd_pos ? table_pos[code] : table_neg[code];
    int one_count = $countones(code);

    if (entry == 0) begin
      if ((rd_pos ? table_neg[code] : table_pos[code]) != 0) disparity_errors++;
      else violations++;
      fragment_bad = 1'b1;
    end
    if (one_count == 6) rd_pos = 1'b1;
    else if (one_count == 4) rd_pos = 1'b0;
    if (entry == 0) return;

    if (entry[8]) begin
      case (entry[7:0])
        K27_7: begin
          if (in_fragment) restarts++;
          in_fragment = 1'b1;
          fragment_bad = 1'b0;
          fragment.delete();
          start_times.push_back($realtime);
        end
        K29_7: if (in_fragment) end_fragment(1'b1);
        K28_5: if (in_fragment) end_fragment(1'b0);
        default: error($sformatf("unexpected K code %02h", entry[7:0]));
      endcase
    end else if (in_fragment) begin
      fragment.push_back(entry[7:0]);
    end
  endfunction

  // search for a comma, then take ten bits at a time
  always @(posedge dclk or posedge cable_reset) begin
    if (cable_reset) begin
      bit_queue.delete();
      if (locked) $display("%0t decoder %0d: reset", $time, LANE);
      locked = 1'b0;
      in_fragment = 1'b0;
    end else begin
      for (int i = 0; i < 4; i++) bit_queue.push_back(bits[i]);
      if (!locked) begin
        while (bit_queue.size() >= 7) begin
          logic [6:0] window;
          for (int i = 0; i < 7; i++) window[6 - i] = bit_queue[i];
          if (window == 7'b0011111 || window == 7'b1100000) begin
            locked = 1'b1;
            locks++;
            rd_pos = window == 7'b1100000;
            break;
          end
          void'(bit_queue.pop_front());
        end
      end
      while (locked && bit_queue.size() >= 10) begin
        logic [9:0] code;
        for (int i = 0; i < 10; i++) code[i] = bit_queue.pop_front();
        take_char(code);
      end
    end
  end

  function automatic void finish();
    if (expected.size() != 0) error($sformatf("%0d good fragments not received", expected.size()));
    if (violations != expect_violations)
      error($sformatf("%0d violations, expected %0d", violations, expect_violations));
    if (disparity_errors != 0) error($sformatf("%0d disparity errors", disparity_errors));
    $display("decoder %0d: %0d good fragments, %0d violations, %0d missing ends, %0d restarted, %0d locks",
             LANE, good_fragments, violations, missing_ends, restarts, locks);
  endfunction

endmodule
