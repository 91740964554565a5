// Stale resume header testbench
`timescale 1ns/1ps

module tb_stale_resume;
  import readout_pkg::*;

  `include "stager_harness.svh"

  // Offer a header whose R the router has seen acknowledged already. The
  // stager must send F equal to R without reading a record header.
  task automatic stale_header(input int conn, input longint una, input longint behind,
                              input string name);
    longint resume;
    int requests_before;
    bytes_t payload;
    seg_desc_t d;

    resume = una - behind;
    model_una = una;

    // with +fault the router reports una at R, so the header is current and walked
    if (fault_mode) model_una = resume;
    model_tail = una + 64'd3000;
    model_anchor = $urandom_range(0, 131071);
    requests_before = requests;
    for (int i = 7; i >= 0; i--) payload.push_back(resume[8*i +: 8]);
    for (int i = 7; i >= 0; i--) payload.push_back(resume[8*i +: 8]);
    d = make_desc(SEG_HDR, conn, resume[31:0], 0);
    send_desc(d, payload);
    wait_frames();
    check(requests == requests_before,
          $sformatf("%s: no record header read (%0d read requests)", name, requests - requests_before));
    $display("stale resume: %s, R %0d, una %0d", name, resume, una);
  endtask

  initial begin
    longint resume, first;
    int requests_before;

    start();

    // a current header walks the records as usual
    $display("stale resume: header with R at the router's una");
    resume_case(2, 64'h0000_0001_0000_4000, 12, 6, 37, resume, first);
    model_una = resume;
    header_segment(2, resume, first);
    check(resume != first, "walk case resumes inside a record");

    $display("stale resume: headers with R below the router's una");
    stale_header(1, 64'h0000_0002_0001_2000, 1, "one byte below una");
    stale_header(3, 64'h0000_0002_0001_2000, 700, "700 bytes below una");
    stale_header(4, 64'h0000_0002_0001_2000, 2054, "the anchor reserve below una");
    stale_header(5, 64'h0000_0002_0003_0000, 9000, "beyond the anchor reserve");
    stale_header(6, 64'h0000_0001_0000_0028, 48, "across a 2^32 boundary of the offset");

    // a walk that finds no record end within 33 records still sends its header
    $display("stale resume: a broken record chain ends the walk");
    resume_case(7, 64'd8192, 4, 1, 0, resume, first);
    for (longint o = 8192; o < 8192 + 2200; o++) put_byte(PORT * 8 + 7, o, 8'd0);
    model_una = 64'd8192 - 64'd2054;
    model_anchor = 8192 % 131072;
    model_tail = 64'd8192 + 64'd4096;
    requests_before = requests;
    begin
      bytes_t payload;
      seg_desc_t d;
      resume = 64'd8192 + 64'd2000;
      d = make_desc(SEG_HDR, 7, resume[31:0], 0);
      @(negedge clk);
      desc_valid <= 1'b1;
      desc <= d;
      while (!desc_ready) @(negedge clk);
      @(negedge clk);
      desc_valid <= 1'b0;
      for (int t = 0; t < 100000 && frames.size() == 0; t++) @(negedge clk);
      check(frames.size() == 1, "header sent after a broken record chain");
      check(requests - requests_before <= 33,
            $sformatf("walk stopped within 33 records (%0d read requests)", requests - requests_before));
      frames = {};
    end

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
