// Loopback scripted board

`timescale 1ns/1ps

module lb_board
  import tb_pkg::*;
#(
  parameter int PORT = 0
) (
  output wire       txc,
  output wire       tx_ctl,
  output wire [3:0] txd,
  input  wire       rxc,
  input  wire       rx_ctl,
  input  wire [3:0] rxd,
  output logic      done
);

  localparam logic [47:0] HOST_MAC = {40'h02_00_00_00_01, 8'(PORT)};
  localparam logic [47:0] BOARD_MAC = {40'h02_00_00_00_00, 8'(PORT)};
  localparam logic [31:0] HOST_IP = {8'd10, 8'd1, 8'(PORT), 8'd1};
  localparam logic [31:0] BOARD_IP = {8'd10, 8'd1, 8'(PORT), 8'd2};

  logic clk = 1'b0;
  always #4.0 clk = ~clk;

  int   errors;
  int   fcs_errors;
  string inject;

  function automatic void error(string text);
    if (errors < 20) $display("%0t ERROR board %0d: %s", $time, PORT, text);
    errors++;
  endfunction

  // ---------------------------------------------------------------- transmit

  byte unsigned tx_queue [$];
  int   tx_lengths [$];
  byte unsigned current [$];
  int   position;
  bit   sending = 1'b0;
  int   gap = 0;
  logic [3:0] d0 = '0, d1 = '0;
  logic ctl0 = 1'b0, ctl1 = 1'b0;

  ODDRX1F u_txc (.SCLK(clk), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(txc));
  ODDRX1F u_ctl (.SCLK(clk), .RST(1'b0), .D0(ctl0), .D1(ctl1), .Q(tx_ctl));
  for (genvar i = 0; i < 4; i++) begin : g_txd
    ODDRX1F u_txd (.SCLK(clk), .RST(1'b0), .D0(d0[i]), .D1(d1[i]), .Q(txd[i]));
  end

  always @(posedge clk) begin
    if (!sending && gap >= 12 && tx_lengths.size() != 0) begin
      automatic logic [31:0] crc = 32'hFFFFFFFF;
      automatic int length = tx_lengths.pop_front();
      current.delete();
      for (int i = 0; i < 7; i++) current.push_back(8'h55);
      current.push_back(8'hD5);
      for (int i = 0; i < length; i++) begin
        automatic byte unsigned value = tx_queue.pop_front();
        current.push_back(value);
        crc = crc32_byte(crc, value);
      end
      crc = ~crc;
      for (int i = 0; i < 4; i++) current.push_back(crc[8 * i +: 8]);
      sending = 1'b1;
      position = 0;
    end
    if (sending) begin
      d0 <= current[position][3:0];
      d1 <= current[position][7:4];
      ctl0 <= 1'b1;
      ctl1 <= 1'b1;
      position++;
      if (position == current.size()) begin
        sending = 1'b0;
        gap = 0;
      end
    end else begin
      ctl0 <= 1'b0;
      ctl1 <= 1'b0;
      gap++;
    end
  end

  byte unsigned frame [$];

  function automatic void put16(logic [15:0] value);
    frame.push_back(value[15:8]);
    frame.push_back(value[7:0]);
  endfunction

  function automatic void put32(logic [31:0] value);
    put16(value[31:16]);
    put16(value[15:0]);
  endfunction

  function automatic void put48(logic [47:0] value);
    put16(value[47:32]);
    put32(value[31:0]);
  endfunction

  function automatic logic [15:0] sum_frame(int start, int length, logic [31:0] sum);
    for (int i = 0; i < length; i += 2)
      sum = csum_add(sum, {frame[start + i], i + 1 < length ? frame[start + i + 1] : 8'h00});
    return csum_final(sum);
  endfunction

  function automatic void queue_frame();
    while (frame.size() < 60) frame.push_back(8'h00);
    foreach (frame[i]) tx_queue.push_back(frame[i]);
    tx_lengths.push_back(frame.size());
  endfunction

  function automatic void begin_ip(logic [7:0] protocol);
    frame.delete();
    put48(HOST_MAC);
    put48(BOARD_MAC);
    put16(16'h0800);
    put32(32'h4500_0000);
    put32(32'h0000_4000);
    put32({8'd64, protocol, 16'd0});
    put32(BOARD_IP);
    put32(HOST_IP);
  endfunction

  function automatic void finish_ip(bit bad_sum);
    int length = frame.size() - 14;
    logic [15:0] sum;
    frame[16] = length[15:8];
    frame[17] = length[7:0];
    sum = sum_frame(14, 20, 32'd0);
    frame[24] = sum[15:8];
    frame[25] = sum[7:0] ^ (bad_sum ? 8'h01 : 8'h00);
    queue_frame();
  endfunction

  function automatic void send_arp(logic [15:0] operation, logic [47:0] target_mac,
                                   logic [31:0] target_ip);
    frame.delete();
    put48(operation == 16'd1 ? '1 : target_mac);
    put48(BOARD_MAC);
    put16(16'h0806);
    put32(32'h0001_0800);
    put16(16'h0604);
    put16(operation);
    put48(BOARD_MAC);
    put32(BOARD_IP);
    put48(target_mac);
    put32(target_ip);
    queue_frame();
  endfunction

  function automatic void send_tcp(int conn, logic [5:0] flags, logic [31:0] seq,
                                   logic [31:0] ack, byte unsigned payload [$], bit bad_sum);
    int tcp_length = ((flags & 6'h02) != 0 ? 28 : 20) + payload.size();
    logic [31:0] pseudo;
    logic [15:0] sum;

    begin_ip(8'd6);
    put16(16'(49152 + conn));
    put16(16'(5001 + conn % 8));
    put32(seq);
    put32(ack);
    frame.push_back((flags & 6'h02) != 0 ? 8'h70 : 8'h50);
    frame.push_back({2'b00, flags});
    put32(32'd0);
    put16(16'd0);
    if ((flags & 6'h02) != 0) begin
      put32({8'd2, 8'd4, 16'd1460});
      put32({8'd1, 8'd3, 8'd3, 8'd0});
    end
    foreach (payload[i]) frame.push_back(payload[i]);
    pseudo = 32'd0;
    pseudo = csum_add(pseudo, BOARD_IP[31:16]);
    pseudo = csum_add(pseudo, BOARD_IP[15:0]);
    pseudo = csum_add(pseudo, HOST_IP[31:16]);
    pseudo = csum_add(pseudo, HOST_IP[15:0]);
    pseudo = csum_add(pseudo, 16'd6);
    pseudo = csum_add(pseudo, 16'(tcp_length));
    sum = sum_frame(34, tcp_length, pseudo);
    frame[50] = sum[15:8];
    frame[51] = sum[7:0] ^ (bad_sum ? 8'h01 : 8'h00);
    finish_ip(1'b0);
  endfunction

  // ---------------------------------------------------------------- receive

  logic [4:0] q0, q1;
  IDDRX1F u_rx_ctl (.D(rx_ctl), .SCLK(rxc), .RST(1'b0), .Q0(q0[4]), .Q1(q1[4]));
  for (genvar i = 0; i < 4; i++) begin : g_rxd
    IDDRX1F u_rxd (.D(rxd[i]), .SCLK(rxc), .RST(1'b0), .Q0(q0[i]), .Q1(q1[i]));
  end

  byte unsigned wire_bytes [$];
  byte unsigned packet [$];
  bit   in_frame = 1'b0;

  // what the scripts wait for
  int   arp_replies;
  int   echo_replies;
  int   arp_requests;
  int   echo_requests;
  bit   got_synack [8];
  logic [31:0] synack_seq [8];
  logic [31:0] synack_ack [8];
  logic [15:0] synack_window [8];
  bit   synack_options_ok [8];
  logic [31:0] last_ack [8];
  real  last_ack_time [8];
  int   acks [8];
  int   dup_acks [8];
  bit   got_rst [8];
  logic [31:0] rst_seq [8];
  bit   got_plain_ack [8];
  logic [15:0] host_window [8];

  always @(posedge rxc) begin
    if (q0[4]) begin
      if (!in_frame) wire_bytes.delete();
      in_frame = 1'b1;
      wire_bytes.push_back({q1[3:0], q0[3:0]});
    end else if (in_frame) begin
      in_frame = 1'b0;
      end_of_frame();
    end
  end

  function automatic logic [15:0] get16(int at);
    return {packet[at], packet[at + 1]};
  endfunction

  function automatic logic [31:0] get32(int at);
    return {get16(at), get16(at + 2)};
  endfunction

  function automatic logic [15:0] sum_packet(int start, int length, logic [31:0] sum);
    for (int i = 0; i < length; i += 2)
      sum = csum_add(sum, {packet[start + i], i + 1 < length ? packet[start + i + 1] : 8'h00});
    return csum_final(sum);
  endfunction

  function automatic void end_of_frame();
    logic [31:0] crc = 32'hFFFFFFFF;
    if (wire_bytes.size() < 72 || wire_bytes[7] != 8'hD5) begin
      error("short frame or bad preamble from the host");
      return;
    end
    for (int i = 8; i < wire_bytes.size(); i++) crc = crc32_byte(crc, wire_bytes[i]);
    if (crc != 32'hDEBB20E3) begin
      fcs_errors++;
      $display("%0t board %0d: frame with a bad FCS dropped", $time, PORT);
      return;
    end
    packet.delete();
    for (int i = 8; i < wire_bytes.size() - 4; i++) packet.push_back(wire_bytes[i]);
    if ({get32(0), get16(4)} != BOARD_MAC && {get32(0), get16(4)} != '1) begin
      error("frame for another MAC");
      return;
    end
    if (get16(12) == 16'h0806) begin
      if (get16(20) == 16'd2 && get32(28) == HOST_IP) arp_replies++;
      if (get16(20) == 16'd1 && get32(38) == BOARD_IP) begin
        arp_requests++;
        send_arp(16'd2, {get32(22), get16(26)}, HOST_IP);
      end
      return;
    end
    if (get16(12) != 16'h0800 || sum_packet(14, 20, 32'd0) != 16'd0) begin
      error("bad IP frame from the host");
      return;
    end
    if (packet[23] == 8'd1) begin
      int length = int'(get16(16)) - 20;
      if (sum_packet(34, length, 32'd0) != 16'd0) error("bad ICMP checksum from the host");
      if (packet[34] == 8'd0) echo_replies++;
      if (packet[34] == 8'd8) begin
        echo_requests++;
        begin_ip(8'd1);
        put32(32'd0);
        for (int i = 4; i < length; i++) frame.push_back(packet[34 + i]);
        begin
          logic [15:0] sum = sum_frame(34, length, 32'd0);
          frame[36] = sum[15:8];
          frame[37] = sum[7:0];
        end
        finish_ip(1'b0);
      end
      return;
    end
    if (packet[23] == 8'd6) receive_tcp(int'(get16(16)) - 20);
  endfunction

  function automatic void receive_tcp(int length);
    logic [31:0] pseudo = 32'd0;
    int conn = int'(get16(36)) - 49152;
    int i = conn % 8;
    logic [5:0] flags = packet[47][5:0];
    pseudo = csum_add(pseudo, HOST_IP[31:16]);
    pseudo = csum_add(pseudo, HOST_IP[15:0]);
    pseudo = csum_add(pseudo, BOARD_IP[31:16]);
    pseudo = csum_add(pseudo, BOARD_IP[15:0]);
    pseudo = csum_add(pseudo, 16'd6);
    pseudo = csum_add(pseudo, 16'(length));
    if (sum_packet(34, length, pseudo) != 16'd0) error("bad TCP checksum from the host");
    if (int'(get16(34)) != 5001 + i || conn / 8 != PORT) error("bad ports from the host");

    if ((flags & 6'h04) != 0) begin
      got_rst[i] = 1'b1;
      rst_seq[i] = get32(38);
    end else if ((flags & 6'h12) == 6'h12) begin
      got_synack[i] = 1'b1;
      synack_seq[i] = get32(38);
      synack_ack[i] = get32(42);
      synack_window[i] = get16(48);
      synack_options_ok[i] = packet[46] == 8'h70 && get32(54) == {8'd2, 8'd4, 16'd1460} &&
                             get32(58) == {8'd1, 8'd3, 8'd3, 8'd7};
    end else if ((flags & 6'h10) != 0) begin
      logic [31:0] ack = get32(42);
      if (ack == last_ack[i]) dup_acks[i]++;
      else dup_acks[i] = 0;
      last_ack[i] = ack;
      last_ack_time[i] = $realtime;
      host_window[i] = get16(48);
      acks[i]++;
      got_plain_ack[i] = 1'b1;
    end
  endfunction

  // ---------------------------------------------------------------- scripted sender

  bit   scripts_go = 1'b0;
  logic [3:0] scripts_done = '0;

  logic [31:0] iss [8];
  logic [31:0] snd_una [8];
  logic [31:0] snd_nxt [8];
  byte unsigned data [8][$];
  int   sent_segments [8];

  // openings as the host should record them
  byte unsigned expect_opening [8][$][$];

  task automatic open_conn(int i, logic [31:0] initial_seq);
    byte unsigned none [$];
    iss[i] = initial_seq;
    for (int attempt = 0; attempt < 10; attempt++) begin
      got_synack[i] = 1'b0;
      send_tcp(8 * PORT + i, 6'h02, iss[i], 32'd0, none, 1'b0);
      for (int t = 0; t < 2500 && !got_synack[i]; t++) @(posedge clk);
      if (got_synack[i]) break;
    end
    if (!got_synack[i]) error($sformatf("connection %0d: no SYN-ACK", 8 * PORT + i));
    if (synack_ack[i] != iss[i] + 1) error("SYN-ACK acknowledgment");
    if (synack_window[i] != 16'hFFFF || !synack_options_ok[i])
      error("SYN-ACK window or options");
    send_tcp(8 * PORT + i, 6'h10, iss[i] + 1, synack_seq[i] + 1, none, 1'b0);
    snd_una[i] = iss[i] + 1;
    snd_nxt[i] = iss[i] + 1;
    last_ack[i] = iss[i] + 1;
    dup_acks[i] = 0;
    got_rst[i] = 1'b0;
  endtask

  // send data[from .. to) after a resume header, go-back-N on silence
  task automatic send_stream(int i, int from, int to);
    byte unsigned payload [$];
    logic [31:0] base = snd_una[i];
    int total = 16 + to - from;
    real last_progress = $realtime;

    payload.delete();
    for (int b = 7; b >= 0; b--) payload.push_back(8'(longint'(from) >> (8 * b)));
    for (int b = 7; b >= 0; b--) payload.push_back(8'(longint'(from) >> (8 * b)));
    expect_opening[i].push_back(payload);
    for (int k = from; k < to; k++) expect_opening[i][$].push_back(data[i][k]);

    $display("%0t board %0d: connection %0d sends bytes %0d to %0d", $time, PORT, 8 * PORT + i,
             from, to);
    while (int'(snd_una[i] - base) < total && !got_rst[i]) begin
      int sent = int'(snd_nxt[i] - base);
      @(posedge clk);

      // new acknowledgments
      if (int'(last_ack[i] - snd_una[i]) > 0) begin
        snd_una[i] = last_ack[i];
        last_progress = $realtime;
      end
      if (dup_acks[i] >= 3) begin
        snd_nxt[i] = snd_una[i];
        dup_acks[i] = 0;
      end
      if ($realtime - last_progress > 60000.0) begin
        snd_nxt[i] = snd_una[i];
        last_progress = $realtime;
      end
      sent = int'(snd_nxt[i] - base);

      // next segment: the header alone, then at most 1460 bytes
      if (sent < total && int'(snd_nxt[i] - snd_una[i]) < 4 * 1460 && tx_lengths.size() < 2) begin
        int length = sent < 16 ? 16 - sent : (total - sent > 1460 ? 1460 : total - sent);
        bit bad = 1'b0;
        payload.delete();
        for (int k = 0; k < length; k++) payload.push_back(expect_opening[i][$][sent + k]);
        if (inject == "tcp_sum" && sent_segments[i] == 3) bad = 1'b1;
        send_tcp(8 * PORT + i, 6'h18, snd_nxt[i], synack_seq[i] + 1, payload, bad);
        sent_segments[i]++;
        snd_nxt[i] += length;
      end
    end
  endtask

  task automatic wait_acked(int i);
    for (int t = 0; t < 100000 && int'(last_ack[i] - snd_nxt[i]) < 0; t++) @(posedge clk);
    if (int'(last_ack[i] - snd_nxt[i]) < 0) error($sformatf("connection %0d: not acknowledged", 8 * PORT + i));
  endtask

  initial begin
    done = 1'b0;
    if (!$value$plusargs("lb_inject=%s", inject)) inject = "";
    for (int i = 0; i < 8; i++) begin
      for (int k = 0; k < 40000; k++) data[i].push_back(8'((k * 7 + i * 13 + k / 251) & 8'hFF));
      last_ack_time[i] = 0.0;
    end
    #2000;

    // ARP and echo
    send_arp(16'd1, 48'd0, HOST_IP);
    begin_ip(8'd1);
    put32({8'd8, 8'd0, 16'd0});
    put32(32'h0001_0001);
    for (int i = 0; i < 20; i++) frame.push_back(8'(i));
    begin
      automatic logic [15:0] sum = sum_frame(34, 28, 32'd0);
      frame[36] = sum[15:8];
      frame[37] = sum[7:0];
    end
    finish_ip(inject == "ip_sum");
    #5000;
    if (arp_replies != 1 || echo_replies != (inject == "ip_sum" ? 0 : 1))
      error($sformatf("%0d ARP replies, %0d echo replies", arp_replies, echo_replies));

    // injected faults in the frame envelope
    if (inject == "fcs") begin
      send_arp(16'd1, 48'd0, HOST_IP);
      wait (sending);
      @(posedge clk);
      current[current.size() - 1] = current[current.size() - 1] ^ 8'h40;
      #2000;
    end

    scripts_go = 1'b1;
    wait (scripts_done == 4'hF);

    #(5000);
    done = 1'b1;
  end

  // connection 0: a long stream through drops, gaps and a dark link
  initial begin
    wait (scripts_go);
    open_conn(0, 32'hF000_0000);
    send_stream(0, 0, 30000);
    wait_acked(0);
    scripts_done[0] = 1'b1;
  end

  // connection 1: host reset after its first part
  initial begin
    longint fields[$];
    real reset_at;
    string text;
    wait (scripts_done[0]);
    if (!$value$plusargs("host_reset=%s", text)) text = "1:1000";
    void'(split_fields(text, fields));
    reset_at = real'(fields[1]) * 1000.0;
    open_conn(1, 32'h7FFF_FFF0);
    send_stream(1, 0, 3000);
    wait_acked(1);
    wait ($realtime > reset_at + 20000.0);
    if (!got_rst[1] || rst_seq[1] != synack_seq[1] + 1)
      error("connection 1: no RST at the host reset");
    #10000;
    open_conn(1, 32'h1234_5678);
    send_stream(1, 3000, 5000);
    wait_acked(1);
    scripts_done[1] = 1'b1;
  end

  // connection 2: a board restart meets the half-open connection
  initial begin
    logic [31:0] old_ack;
    byte unsigned none [$];
    wait (scripts_done[1]);
    open_conn(2, 32'h0000_1000);
    send_stream(2, 0, 1000);
    wait_acked(2);
    got_plain_ack[2] = 1'b0;
    old_ack = snd_nxt[2];
    send_tcp(8 * PORT + 2, 6'h02, 32'h5555_0000, 32'd0, none, 1'b0);
    for (int t = 0; t < 2500 && !got_plain_ack[2]; t++) @(posedge clk);
    if (!got_plain_ack[2] || last_ack[2] != old_ack)
      error("connection 2: half-open SYN not answered with the old acknowledgment");
    send_tcp(8 * PORT + 2, 6'h04, last_ack[2], 32'd0, none, 1'b0);
    #10000;
    open_conn(2, 32'h5555_0000);
    send_stream(2, 1000, 1500);
    wait_acked(2);
    scripts_done[2] = 1'b1;
  end

  // connection 3: delayed and immediate acknowledgments
  initial begin
    real sent_at;
    automatic real delack_ns = 40000.0;
    byte unsigned filler [$];
    string text;
    wait (scripts_done[2]);
    if ($value$plusargs("ack_delay_us=%s", text)) delack_ns = text.atoreal() * 1000.0;
    open_conn(3, 32'h0000_0000);
    send_stream(3, 0, 100);
    wait_acked(3);
    #1000;
    wait (tx_lengths.size() == 0 && !sending);
    sent_at = $realtime;
    payload_segment(3, 100);
    wait_acked(3);
    if (last_ack_time[3] - sent_at < delack_ns - 1000.0 ||
        last_ack_time[3] - sent_at > delack_ns + 4000.0)
      error($sformatf("delayed ACK after %0.1f us", (last_ack_time[3] - sent_at) / 1000.0));
    wait (tx_lengths.size() == 0 && !sending);
    sent_at = $realtime;
    payload_segment(3, 1460);
    payload_segment(3, 1460);
    wait_acked(3);
    if (last_ack_time[3] - sent_at > 2 * 12400.0 + 3000.0)
      error($sformatf("second full segment acknowledged after %0.1f us",
                      (last_ack_time[3] - sent_at) / 1000.0));
    if (inject == "window") begin
      for (int k = 0; k < 100; k++) filler.push_back(8'hAA);
      send_tcp(8 * PORT + 3, 6'h18, snd_nxt[3] + 70000, synack_seq[3] + 1, filler, 1'b0);
    end
    scripts_done[3] = 1'b1;
  end

  // one more segment of the running stream, kept in the expected opening
  task automatic payload_segment(int i, int length);
    byte unsigned payload [$];
    for (int k = 0; k < length; k++) begin
      payload.push_back(8'(k + length));
      expect_opening[i][$].push_back(8'(k + length));
    end
    send_tcp(8 * PORT + i, 6'h18, snd_nxt[i], synack_seq[i] + 1, payload, 1'b0);
    snd_nxt[i] += length;
  endtask

endmodule
