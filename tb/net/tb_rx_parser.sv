// Receive parser testbench
`timescale 1ns/1ps

module tb_rx_parser;
  import readout_pkg::*;
  import tb_net_pkg::*;

  localparam logic [47:0] BOARD_MAC = 48'h02_00_00_00_00_01;
  localparam logic [47:0] HOST_MAC  = 48'h02_00_00_00_01_01;
  localparam logic [47:0] PEER_MAC  = 48'h0A_BB_CC_DD_EE_FF;
  localparam logic [31:0] BOARD_IP  = 32'h0A_01_01_02;
  localparam logic [31:0] HOST_IP   = 32'h0A_01_01_01;
  localparam logic [31:0] OTHER_IP  = 32'h0A_01_01_07;

  logic clk = 1'b0, rst = 1'b0;

  // raise the reset after time zero, so that its edge reaches every flop
  initial #1 rst = 1'b1;
  always #4 clk = ~clk;

  logic        rx_valid = 1'b0, rx_ready, rx_last = 1'b0;
  logic [7:0]  rx_data = '0;
  port_cfg_t   cfg;
  logic [15:0] local_port [CONNS_PER_PORT];
  logic [15:0] host_port [CONNS_PER_PORT];
  logic        seg_valid, seg_ready = 1'b0;
  rx_seg_t     seg;
  logic        reply_valid, reply_ready = 1'b0, reply_last;
  logic [7:0]  reply_data;
  logic        probe_req = 1'b0;
  logic [47:0] host_mac;
  logic        host_mac_valid;
  logic        gw_req_valid, gw_req_ready = 1'b0;
  logic [63:0] gw_req;
  logic        gw_rsp_valid = 1'b0;
  logic [63:0] gw_rsp = '0;
  logic        frame_seen;

  assign cfg = '{board_mac: BOARD_MAC, host_mac: HOST_MAC, board_ip: BOARD_IP, host_ip: HOST_IP};
  for (genvar c = 0; c < CONNS_PER_PORT; c++) begin : g_ports
    assign local_port[c] = 16'(49160 + c);
    assign host_port[c]  = 16'(5001 + c);
  end

  rx_parser dut (.clk125(clk), .*);

  int passed = 0, failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok) passed++;
    else begin
      failed++;
      $display("FAIL: %s", what);
    end
  endtask

  // ---------------------------------------------------------------
  // Models
  // ---------------------------------------------------------------

  bytes_t  replies [$];
  rx_seg_t segments [$];
  logic [63:0] commands [$];
  int      seen = 0, reply_gaps = 0;

  always @(posedge clk) if (frame_seen) seen++;

  // MAC transmit side: once started, takes a byte every cycle
  initial begin
    bytes_t frame;
    forever begin
      @(negedge clk);
      if (reply_valid) begin
        repeat ($urandom_range(0, 8)) @(negedge clk);
        frame = {};
        reply_ready <= 1'b1;
        forever begin
          if (!reply_valid) reply_gaps++;
          else begin
            frame.push_back(reply_data);
            if (reply_last) break;
          end
          @(negedge clk);
        end
        @(negedge clk);
        reply_ready <= 1'b0;
        replies.push_back(frame);
      end
    end
  end

  // engine event FIFO
  always @(negedge clk) begin
    automatic bit ready_now = $urandom_range(0, 2) != 0;
    seg_ready <= ready_now;
    if (seg_valid && ready_now) segments.push_back(seg);
  end

  // register gateway
  function automatic logic [63:0] answer(input logic [63:0] command);
    return {command[63:32], command[31:0] ^ 32'hA5A5_0F0F};
  endfunction

  initial begin
    forever begin
      @(negedge clk);
      if (gw_req_valid) begin
        repeat ($urandom_range(0, 4)) @(negedge clk);
        gw_req_ready <= 1'b1;
        commands.push_back(gw_req);
        @(negedge clk);
        gw_req_ready <= 1'b0;
        repeat ($urandom_range(1, 6)) @(negedge clk);
        gw_rsp_valid <= 1'b1;
        gw_rsp       <= answer(commands[commands.size() - 1]);
        @(negedge clk);
        gw_rsp_valid <= 1'b0;
      end
    end
  end

  // MAC receive side, with gaps
  task automatic send_frame(input bytes_t frame, input bit first_at_once = 1'b0);
    foreach (frame[i]) begin
      while (!(first_at_once && i == 0) && $urandom_range(0, 5) == 0) begin
        rx_valid <= 1'b0;
        @(negedge clk);
      end
      rx_valid <= 1'b1;
      rx_data  <= frame[i];
      rx_last  <= i == frame.size() - 1;
      while (!rx_ready) @(negedge clk);
      @(negedge clk);
    end
    rx_valid <= 1'b0;
    rx_last  <= 1'b0;
  endtask

  task automatic settle();
    repeat (400) @(negedge clk);
  endtask

  // send the first bytes of a frame without gaps
  task automatic send_head(input bytes_t frame, input int count);
    for (int i = 0; i < count; i++) begin
      rx_valid <= 1'b1;
      rx_data  <= frame[i];
      rx_last  <= 1'b0;
      while (!rx_ready) @(negedge clk);
      @(negedge clk);
    end
  endtask

  // gateway answers of a payload's whole commands, as a reply datagram
  function automatic bytes_t gateway_reply(input bytes_t payload);
    bytes_t answers;
    for (int k = 0; k < payload.size() / 8; k++) begin
      logic [63:0] value;
      value = answer({payload[8*k], payload[8*k+1], payload[8*k+2], payload[8*k+3],
                      payload[8*k+4], payload[8*k+5], payload[8*k+6], payload[8*k+7]});
      for (int b = 7; b >= 0; b--) answers.push_back(value[8*b +: 8]);
    end
    return ethernet(HOST_MAC, BOARD_MAC, 16'h0800, udp(BOARD_IP, HOST_IP, 16'd7000, 16'd40000, answers, 1'b0));
  endfunction

  // compare the only reply with a frame, IP identification and checksum apart
  function automatic bit one_reply_matches(input bytes_t want);
    bytes_t got;
    if (replies.size() != 1) return 1'b0;
    got = replies[0];
    if (got.size() != want.size()) return 1'b0;
    return got[0:17] == want[0:17] && got[26:$] == want[26:$] && ones_sum(got[14:33], 16'h0) == 16'hFFFF;
  endfunction

  function automatic bytes_t padded(input bytes_t frame);
    while (frame.size() < 60) frame.push_back(8'h00);
    return frame;
  endfunction

  // ---------------------------------------------------------------
  // Tests
  // ---------------------------------------------------------------

  initial begin
    bytes_t frame, options, payload, want, none;
    rx_seg_t got;
    int seen_before;

    repeat (5) @(negedge clk);
    check(!rx_ready, "no byte taken in reset");
    rst <= 1'b0;
    repeat (3) @(negedge clk);

    $display("parser: TCP segment with options");
    options = '{8'd2, 8'd4, 8'h05, 8'h78, 8'd1, 8'd3, 8'd3, 8'd7, 8'd4, 8'd2, 8'd1, 8'd1};
    send_frame(ethernet(BOARD_MAC, HOST_MAC, 16'h0800,
               tcp(HOST_IP, BOARD_IP, 16'd5004, 16'd49163, 32'h1111_2222, 32'h3333_4444, 8'h12,
                   16'hFFFF, options, none)));
    settle();
    check(segments.size() == 1, "SYN-ACK passed to the engine");
    if (segments.size() == 1) begin
      got = segments.pop_front();
      check(got.conn == 3'd3 && got.syn && got.ack_flag && !got.rst && !got.fin, "connection and flags");
      check(got.seq == 32'h1111_2222 && got.ack == 32'h3333_4444 && got.window == 16'hFFFF, "seq, ack, window");
      check(got.mss_valid && got.mss == 16'd1400 && got.ws_valid && got.ws == 4'd7, "MSS and window scale");
      check(got.payload_len == 11'd0, "empty payload");
    end

    $display("parser: TCP acknowledgment with payload and padding");
    send_frame(ethernet(BOARD_MAC, HOST_MAC, 16'h0800,
               tcp(HOST_IP, BOARD_IP, 16'd5008, 16'd49167, 32'd5, 32'd77777, 8'h18, 16'd1024, none,
                   random_bytes(100))));
    send_frame(padded(ethernet(BOARD_MAC, HOST_MAC, 16'h0800,
               tcp(HOST_IP, BOARD_IP, 16'd5001, 16'd49160, 32'd9, 32'd10, 8'h11, 16'd7, none, none))));
    settle();
    check(segments.size() == 2, "two segments passed");
    if (segments.size() == 2) begin
      got = segments.pop_front();
      check(got.conn == 3'd7 && got.payload_len == 11'd100 && !got.mss_valid && got.ack == 32'd77777,
            "payload length and fields");
      got = segments.pop_front();
      check(got.conn == 3'd0 && got.fin && got.ack_flag && got.payload_len == 11'd0, "FIN on a padded frame");
    end

    $display("parser: TCP segments that must be dropped");
    seen_before = seen;
    frame = ethernet(BOARD_MAC, HOST_MAC, 16'h0800,
                     tcp(HOST_IP, BOARD_IP, 16'd5002, 16'd49161, 32'd1, 32'd2, 8'h10, 16'd0, none, random_bytes(20)));
    frame[60] = frame[60] ^ 8'h01;
    send_frame(frame);
    frame = ethernet(BOARD_MAC, HOST_MAC, 16'h0800,
                     tcp(HOST_IP, BOARD_IP, 16'd5002, 16'd49161, 32'd1, 32'd2, 8'h10, 16'd0, none, none));
    frame[24] = frame[24] ^ 8'h40;
    send_frame(frame);
    send_frame(ethernet(BOARD_MAC, HOST_MAC, 16'h0800,
               tcp(HOST_IP, BOARD_IP, 16'd5003, 16'd49161, 32'd1, 32'd2, 8'h10, 16'd0, none, none)));
    send_frame(ethernet(BOARD_MAC, HOST_MAC, 16'h0800,
               tcp(OTHER_IP, BOARD_IP, 16'd5002, 16'd49161, 32'd1, 32'd2, 8'h10, 16'd0, none, none)));
    send_frame(ethernet(PEER_MAC, HOST_MAC, 16'h0800,
               tcp(HOST_IP, BOARD_IP, 16'd5002, 16'd49161, 32'd1, 32'd2, 8'h10, 16'd0, none, none)));
    send_frame(ethernet(BOARD_MAC, HOST_MAC, 16'h0800,
               tcp(HOST_IP, OTHER_IP, 16'd5002, 16'd49161, 32'd1, 32'd2, 8'h10, 16'd0, none, none)));
    settle();
    check(segments.size() == 0, $sformatf("bad checksum, bad IP header, wrong port, host, MAC and IP all dropped (%0d passed)",
                                          segments.size()));
    check(seen == seen_before + 5, $sformatf("frame_seen for frames to the board MAC only (%0d)", seen - seen_before));
    segments = {};

    $display("parser: ARP");
    send_frame(padded(ethernet(48'hFFFF_FFFF_FFFF, HOST_MAC, 16'h0806,
               arp(16'd1, HOST_MAC, HOST_IP, 48'd0, BOARD_IP))));
    settle();
    want = ethernet(HOST_MAC, BOARD_MAC, 16'h0806, arp(16'd2, BOARD_MAC, BOARD_IP, HOST_MAC, HOST_IP));
    check(replies.size() == 1 && replies[0] == want, "ARP request answered");
    check(host_mac_valid && host_mac == HOST_MAC, "host MAC learned from a request");
    replies = {};
    send_frame(padded(ethernet(48'hFFFF_FFFF_FFFF, PEER_MAC, 16'h0806,
               arp(16'd1, PEER_MAC, OTHER_IP, 48'd0, OTHER_IP))));
    settle();
    check(replies.size() == 0 && host_mac == HOST_MAC, "ARP for another address ignored");
    send_frame(padded(ethernet(BOARD_MAC, PEER_MAC, 16'h0806,
               arp(16'd2, PEER_MAC, HOST_IP, BOARD_MAC, BOARD_IP))));
    settle();
    check(replies.size() == 0 && host_mac == PEER_MAC, "host MAC learned from a reply");

    $display("parser: probe");
    @(negedge clk);
    probe_req <= 1'b1;
    @(negedge clk);
    probe_req <= 1'b0;
    settle();
    want = ethernet(48'hFFFF_FFFF_FFFF, BOARD_MAC, 16'h0806, arp(16'd1, BOARD_MAC, BOARD_IP, 48'd0, HOST_IP));
    check(replies.size() == 1 && replies[0] == want, "probe sends an ARP request for the host");
    replies = {};

    $display("parser: ICMP echo");
    payload = random_bytes(56);
    send_frame(ethernet(BOARD_MAC, PEER_MAC, 16'h0800, icmp(OTHER_IP, BOARD_IP, 8'd8, 16'h55AA, 16'd3, payload)));
    settle();
    want = ethernet(PEER_MAC, BOARD_MAC, 16'h0800, icmp(BOARD_IP, OTHER_IP, 8'd0, 16'h55AA, 16'd3, payload));
    check(replies.size() == 1 && replies.size() != 0 && replies[0].size() == want.size(), "echo reply sent");
    if (replies.size() == 1) begin
      // the reply keeps the request's IP identification, so compare from the ICMP message
      check(replies[0][0:13] == want[0:13] && replies[0][26:$] == want[26:$], "echo reply content");
      check(ones_sum(replies[0][14:33], 16'h0) == 16'hFFFF, "echo reply IP checksum");
    end
    replies = {};
    payload = random_bytes(3);
    send_frame(padded(ethernet(BOARD_MAC, PEER_MAC, 16'h0800, icmp(OTHER_IP, BOARD_IP, 8'd8, 16'h0001, 16'd9, payload))));
    settle();
    want = ethernet(PEER_MAC, BOARD_MAC, 16'h0800, icmp(BOARD_IP, OTHER_IP, 8'd0, 16'h0001, 16'd9, payload));
    check(replies.size() == 1 && replies[0].size() == want.size() && replies[0][26:$] == want[26:$],
          "short echo request answered without its padding");
    replies = {};

    $display("parser: register datagram");
    payload = random_bytes(24);
    commands = {};
    send_frame(ethernet(BOARD_MAC, HOST_MAC, 16'h0800, udp(HOST_IP, BOARD_IP, 16'd40000, 16'd7000, payload, 1'b1)));
    repeat (2000) @(negedge clk);
    check(commands.size() == 3, $sformatf("three commands issued (%0d)", commands.size()));
    for (int k = 0; k < commands.size() && k < 3; k++)
      check(commands[k] == {payload[8*k], payload[8*k+1], payload[8*k+2], payload[8*k+3],
                            payload[8*k+4], payload[8*k+5], payload[8*k+6], payload[8*k+7]},
            $sformatf("command %0d in datagram order", k));
    begin
      bytes_t answers;
      for (int k = 0; k < 3; k++) begin
        logic [63:0] value;
        value = answer({payload[8*k], payload[8*k+1], payload[8*k+2], payload[8*k+3],
                        payload[8*k+4], payload[8*k+5], payload[8*k+6], payload[8*k+7]});
        for (int b = 7; b >= 0; b--) answers.push_back(value[8*b +: 8]);
      end
      want = ethernet(HOST_MAC, BOARD_MAC, 16'h0800, udp(BOARD_IP, HOST_IP, 16'd7000, 16'd40000, answers, 1'b0));
    end
    check(replies.size() == 1 && replies[0].size() == want.size() && replies[0][26:$] == want[26:$] &&
          replies[0][0:13] == want[0:13], "reply datagram with the answers, ports swapped");
    replies = {};
    frame = ethernet(BOARD_MAC, HOST_MAC, 16'h0800, udp(HOST_IP, BOARD_IP, 16'd40000, 16'd7001, payload, 1'b1));
    send_frame(frame);
    settle();
    check(replies.size() == 0 && commands.size() == 3, "datagram to another UDP port ignored");

    $display("parser: back-to-back acknowledgments");
    for (int k = 0; k < 20; k++)
      send_frame(padded(ethernet(BOARD_MAC, HOST_MAC, 16'h0800,
                 tcp(HOST_IP, BOARD_IP, 16'(5001 + k % 8), 16'(49160 + k % 8), 32'(k), 32'(1000 * k), 8'h10,
                     16'd512, none, none))));
    settle();
    check(segments.size() == 20, $sformatf("every acknowledgment passed (%0d)", segments.size()));
    for (int k = 0; k < 20 && segments.size() != 0; k++) begin
      got = segments.pop_front();
      check(got.conn == 3'(k % 8) && got.ack == 32'(1000 * k), $sformatf("acknowledgment %0d in order", k));
    end
    check(reply_gaps == 0, "replies leave without gaps");

    $display("parser: register datagrams of 27 and 5 bytes answered for their whole commands");
    replies = {};
    commands = {};
    payload = random_bytes(27);
    send_frame(ethernet(BOARD_MAC, HOST_MAC, 16'h0800, udp(HOST_IP, BOARD_IP, 16'd40000, 16'd7000, payload, 1'b1)));
    repeat (2000) @(negedge clk);
    check(commands.size() == 3, $sformatf("three commands of 27 bytes issued (%0d)", commands.size()));
    check(one_reply_matches(gateway_reply(payload)),
          "reply carries three answers and no trailing bytes");
    replies = {};
    commands = {};
    payload = random_bytes(5);
    send_frame(padded(ethernet(BOARD_MAC, HOST_MAC, 16'h0800, udp(HOST_IP, BOARD_IP, 16'd40000, 16'd7000, payload, 1'b1))));
    settle();
    check(commands.size() == 0, "no command issued for 5 bytes");
    check(one_reply_matches(gateway_reply(payload)), "empty reply datagram for 5 bytes");

    $display("parser: register datagrams of 1,472 and 1,473 bytes");
    replies = {};
    commands = {};
    payload = random_bytes(1472);
    send_frame(ethernet(BOARD_MAC, HOST_MAC, 16'h0800, udp(HOST_IP, BOARD_IP, 16'd40000, 16'd7000, payload, 1'b1)));
    for (int t = 0; t < 40000 && replies.size() == 0; t++) @(negedge clk);
    check(commands.size() == 184, $sformatf("184 commands issued (%0d)", commands.size()));
    check(one_reply_matches(gateway_reply(payload)), "reply with 184 answers");
    replies = {};
    commands = {};
    payload = random_bytes(1473);
    send_frame(ethernet(BOARD_MAC, HOST_MAC, 16'h0800, udp(HOST_IP, BOARD_IP, 16'd40000, 16'd7000, payload, 1'b1)));
    repeat (2000) @(negedge clk);
    check(commands.size() == 0 && replies.size() == 0, "datagram of 1,473 bytes dropped");

    $display("parser: echo request and TCP segment of full length");
    replies = {};
    segments = {};
    payload = random_bytes(1472);
    send_frame(ethernet(BOARD_MAC, PEER_MAC, 16'h0800, icmp(OTHER_IP, BOARD_IP, 8'd8, 16'h0102, 16'd4, payload)));
    send_frame(ethernet(BOARD_MAC, HOST_MAC, 16'h0800,
               tcp(HOST_IP, BOARD_IP, 16'd5002, 16'd49161, 32'd61, 32'd62, 8'h10, 16'd29, none, random_bytes(1460))));
    for (int t = 0; t < 10000 && replies.size() == 0; t++) @(negedge clk);
    settle();
    want = ethernet(PEER_MAC, BOARD_MAC, 16'h0800, icmp(BOARD_IP, OTHER_IP, 8'd0, 16'h0102, 16'd4, payload));
    check(one_reply_matches(want), "echo request of 1,472 bytes answered");
    check(segments.size() == 1, $sformatf("segment with 1,460 bytes passed (%0d)", segments.size()));
    if (segments.size() != 0) check(segments[0].payload_len == 11'd1460, "payload length of 1,460");

    $display("parser: reset in mid-frame, then a frame from the first cycle after it");
    frame = ethernet(BOARD_MAC, HOST_MAC, 16'h0800,
                     tcp(HOST_IP, BOARD_IP, 16'd5003, 16'd49162, 32'd41, 32'd42, 8'h10, 16'd9, none, random_bytes(100)));
    send_head(frame, 40);
    rst <= 1'b1;
    frame = padded(ethernet(BOARD_MAC, HOST_MAC, 16'h0800,
                   tcp(HOST_IP, BOARD_IP, 16'd5006, 16'd49165, 32'd51, 32'd52, 8'h10, 16'd19, none, none)));
    rx_valid <= 1'b1;
    rx_data  <= frame[0];
    rx_last  <= 1'b0;
    repeat (3) begin
      @(negedge clk);
      check(!rx_ready && !seg_valid && !reply_valid && !gw_req_valid, "nothing taken or offered in reset");
    end
    segments = {};
    rst <= 1'b0;
    send_frame(frame, 1'b1);
    settle();
    check(segments.size() == 1, $sformatf("one segment after the reset (%0d)", segments.size()));
    if (segments.size() != 0) begin
      got = segments.pop_front();
      check(got.conn == 3'd5 && got.seq == 32'd51 && got.ack == 32'd52 && got.window == 16'd19,
            "segment offered in the first cycle after the reset intact");
    end

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #5ms;
    $display("FAIL: time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
