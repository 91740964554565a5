// Segment stager testbench
`timescale 1ns/1ps

module tb_seg_stager;
  import readout_pkg::*;

  `include "stager_harness.svh"

  int parity_pulses = 0;
  logic [4:0]  last_parity_conn;
  logic [31:0] last_parity_seq;
  always @(posedge clk)
    if (cnt_parity && !rst) begin
      parity_pulses++;
      last_parity_conn = parity_conn;
      last_parity_seq  = parity_seq;
    end

  initial begin
    longint resume, first;
    int requests_before;
    bytes_t none;
    seg_desc_t d;

    start();

    $display("stager: control segments");
    none = {};
    send_desc(make_desc(SEG_SYN, 1, 0, 0), none);
    send_desc(make_desc(SEG_ACK, 2, 0, 0), none);
    d = make_desc(SEG_RST, 3, 0, 0); d.ack_flag = 1'b0; send_desc(d, none);
    d = make_desc(SEG_RST, 4, 0, 0); d.ack_flag = 1'b1; send_desc(d, none);
    wait_frames();

    $display("stager: data segments at every lane and length");
    if (fault_mode) fault_word = PORT * 8 * 16384 + 16;
    data_segment(0, 32'd0, 1460);
    data_segment(0, 32'd3, 1);
    data_segment(5, 32'd7, 2);
    data_segment(6, 32'd5, 100);
    data_segment(7, 32'd131067, 20);
    data_segment(7, 32'h0003_FFF9, 1460);
    data_segment(3, 32'h0001_2345, 1000);
    wait_frames();
    for (int i = 0; i < 24; i++)
      data_segment($urandom_range(0, 7), $urandom, $urandom_range(1, 1460));
    wait_frames();
    check(gaps == 0, $sformatf("no gap inside a frame (%0d gaps)", gaps));

    $display("stager: resume headers");
    resume_case(2, 64'h0000_0001_FFFF_F000, 12, 6, 37, resume, first);
    header_segment(2, resume, first);
    resume_case(3, 64'd500, 8, 4, 0, resume, first);
    header_segment(3, resume, first);
    resume_case(4, 64'h0000_0000_0001_FF00, 10, 9, 1, resume, first);
    header_segment(4, resume, first);
    requests_before = requests;
    resume_case(5, 64'd7000, 4, 3, 5000, resume, first);
    header_segment(5, resume, first);
    check(requests == requests_before && resume == model_tail,
          "resume at the tail reads no record header");

    $display("stager: parity errors");
    perr_lanes[PORT * 8 * 16384 + 1 * 16384 + 100] = 8'h10;
    perr_repeat[PORT * 8 * 16384 + 1 * 16384 + 100] = 1'b0;
    requests_before = requests;
    data_segment(1, 32'd800, 64);
    wait_frames();
    check(requests == requests_before + 2 && parity_pulses == 0,
          $sformatf("single parity error rereads once, no count (%0d requests, %0d counted)",
                    requests - requests_before, parity_pulses));

    perr_lanes[PORT * 8 * 16384 + 1 * 16384 + 200] = 8'h01;
    perr_repeat[PORT * 8 * 16384 + 1 * 16384 + 200] = 1'b1;
    requests_before = requests;
    d = make_desc(SEG_DATA, 1, 32'd1600, 8);
    begin
      bytes_t payload;
      for (int i = 0; i < 8; i++) payload.push_back(stream_byte(PORT * 8 + 1, 1600 + i));
      send_desc(d, payload);
    end
    wait_frames();
    check(requests == requests_before + 2, "repeated parity error rereads once");
    check(parity_pulses == 1 && last_parity_conn == 5'(PORT * 8 + 1) && last_parity_seq == d.seq,
          "repeated parity error counted with its connection and sequence");

    perr_lanes[PORT * 8 * 16384 + 1 * 16384 + 300] = 8'h0F;
    perr_repeat[PORT * 8 * 16384 + 1 * 16384 + 300] = 1'b1;
    requests_before = requests;
    data_segment(1, 32'd2404, 20);
    wait_frames();
    check(requests == requests_before + 1 && parity_pulses == 1, "parity error outside the segment ignored");

    $display("stager: reset in mid-frame, then a descriptor from the first cycle after it");
    data_segment(0, 32'd100, 1460);
    data_segment(1, 32'd2000, 1460);
    while (!(tx_valid && tx_ready)) @(negedge clk);
    repeat (300) @(negedge clk);
    d = make_desc(SEG_DATA, 6, 32'd5003, 333);
    rst <= 1'b1;
    desc_valid <= 1'b1;
    desc <= d;
    repeat (3) begin
      @(negedge clk);
      check(!desc_ready, "no descriptor taken in reset");
    end
    pending = {};
    frames = {};
    sent = {};
    expect_payload = {};
    rst <= 1'b0;
    @(negedge clk);
    while (!desc_ready) @(negedge clk);
    @(negedge clk);
    desc_valid <= 1'b0;
    begin
      bytes_t payload;
      for (int i = 0; i < 333; i++) payload.push_back(stream_byte(PORT * 8 + 6, 5003 + i));
      sent.push_back(d);
      expect_payload.push_back(payload);
    end
    wait_frames();

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
