// RGMII PHY and surface host model

`timescale 1ns/1ps

module rgmii_host
  import tb_pkg::*;
#(
  parameter int PORT = 0
) (
  input  wire        txc,
  input  wire        tx_ctl,
  input  wire [3:0]  txd,
  output wire        rxc,
  output logic       rx_ctl,
  output logic [3:0] rxd,
  input  wire        phy_reset_n,
  input  wire        end_of_test
);

  localparam logic [47:0] HOST_MAC = {40'h02_00_00_00_01, 8'(PORT)};
  localparam logic [47:0] BOARD_MAC = {40'h02_00_00_00_00, 8'(PORT)};
  localparam logic [31:0] HOST_IP = {8'd10, 8'd1, 8'(PORT), 8'd1};
  localparam logic [31:0] BOARD_IP = {8'd10, 8'd1, 8'(PORT), 8'd2};
  localparam int MSS = 1460;
  localparam int WINDOW = 65536;
  localparam int WINDOW_SHIFT = 7;
  localparam int BUFFER_BITS = 17;

  typedef enum int {LISTEN, SYN_RCVD, ESTABLISHED} host_state_t;

  // settings
  string outdir;
  real   ppm;
  real   delack_ns;

  // counters
  int    errors;
  int    frames_received;
  int    frames_sent;
  int    frames_dark;
  int    arp_answered;
  int    echo_answered;
  int    probes_sent;
  int    arp_replies;
  int    echo_replies;
  int    segments_dropped;
  int    challenge_acks;
  int    resets_ignored;
  int    stray_segments;

  // connection state
  host_state_t state [8];
  logic [31:0] iss [8];
  logic [31:0] irs [8];
  logic [31:0] snd_nxt [8];
  logic [31:0] rcv_nxt [8];
  int          openings [8];
  longint      bytes_total [8];
  int          data_segments [8];
  int          unacked [8];
  bit          delack_pending [8];
  real         delack_due [8];
  byte unsigned stream [8][$];
  byte unsigned ooo_data [8][1 << BUFFER_BITS];
  bit          ooo_valid [8][1 << BUFFER_BITS];
  int          ooo_count [8];
  int          opening_serial;
  int          openings_expected = -1;
  bit          header_seen [8];
  longint      resume_at [8];
  longint      acked_at [8];
  longint      resume_limit [8];
  longint      reached [8];
  real         first_syn_ns = 0.0;

  // zero-window stalls: the application stops reading from t1 to t2
  real         stall_from [8][$];
  real         stall_to [8][$];
  bit          stalled [8];
  int          unread [8];
  int          window_bytes [8];
  bit          trace [8];
  bit          edge_fault;
  logic [31:0] right_edge [8];
  real         zero_since [8];
  real         zero_began [8];
  real         stall_began [8];
  real         probe_gap_max [8];
  int          probes [8];
  int          stall_probes [8];
  int          stalls_done [8];
  bit          probe_late [8];
  real         persist_limit_ns;

  // late acknowledgments: ACKs of a connection leave d late from t1 to t2
  real         late_from [8][$];
  real         late_to [8][$];
  real         late_by [8][$];
  real         hold_ns = 0.0;
  real         held_due [$];
  int          held_lengths [$];
  byte unsigned held_bytes [$];
  int          acks_held;

  // scenario lists
  int          drop_conn [$];
  int          drop_index [$];
  int          bad_fcs_index [$];
  real         dark_from [$];
  real         dark_to [$];
  real         ping_at [$];
  logic [15:0] ip_ident;

  // register gateway datagrams and commands
  localparam logic [15:0] GATEWAY_PORT = 16'd7000;
  localparam logic [15:0] GATEWAY_SOURCE = 16'd50000;
  localparam int CHECK_EXACT = 0;
  localparam int CHECK_NONE = 1;
  localparam int CHECK_GROWS = 2;

  real         gw_at [$];
  int          gw_first [$];
  int          gw_count [$];
  bit          gw_lost [$];
  bit          gw_sent [$];
  bit          gw_answered [$];
  logic [7:0]  cmd_control [$];
  logic [23:0] cmd_address [$];
  logic [31:0] cmd_data [$];
  int          cmd_check [$];
  logic [31:0] last_read [int];
  int          gw_commands;
  int          gw_commands_answered;
  int          gw_commands_lost;
  int          gw_errors;

  // frames to the board, without preamble and FCS
  byte unsigned tx_queue [$];
  int          tx_lengths [$];

  function automatic void error(string text);
    if (errors < 20) $display("%0t ERROR host %0d: %s", $time, PORT, text);
    errors++;
  endfunction

  function automatic void gw_error(string text);
    if (gw_errors < 20) $display("%0t ERROR host %0d gateway: %s", $time, PORT, text);
    gw_errors++;
  endfunction

  // parse one gateway entry p:t:ctl:addr:data[:count] of this port
  function automatic void add_command(string entry);
    string fields[$];
    string data;
    int count = 1;
    real at;

    if (split_text(entry, ":", fields) < 5 || fields.size() > 6) begin
      gw_error($sformatf("cannot parse gateway entry %s", entry));
      return;
    end
    if (fields[0].atoi() != PORT) return;

    // a time rN sends the datagram at the N-th rise of phy_reset_n
    if (fields[1].getc(0) == "r") at = -real'(fields[1].substr(1, fields[1].len() - 1).atoi());
    else at = fields[1].atoreal() * 1000.0;
    if (fields.size() == 6) count = fields[5].atoi();

    // start a datagram unless the previous entry of this port has the same time
    if (gw_at.size() == 0 || gw_at[gw_at.size() - 1] != at) begin
      gw_at.push_back(at);
      gw_first.push_back(cmd_control.size());
      gw_count.push_back(0);
      gw_lost.push_back(1'b0);
      gw_sent.push_back(1'b0);
      gw_answered.push_back(1'b0);
    end

    data = fields[4];
    for (int k = 0; k < count; k++) begin
      cmd_control.push_back(8'(fields[2].atohex()));
      cmd_address.push_back(24'(fields[3].atohex()));
      if (data == "x") begin
        cmd_data.push_back(32'd0);
        cmd_check.push_back(CHECK_NONE);
      end else if (data == "+") begin
        cmd_data.push_back(32'd0);
        cmd_check.push_back(CHECK_GROWS);
      end else begin
        cmd_data.push_back(32'(data.atohex()));
        cmd_check.push_back(CHECK_EXACT);
      end
      gw_count[gw_count.size() - 1]++;
      gw_commands++;
    end
  endfunction

  function automatic bit is_dark(real now);
    if (phy_reset_n === 1'b0) return 1'b1;
    foreach (dark_from[i])
      if (now >= dark_from[i] && now < dark_to[i]) return 1'b1;
    return 1'b0;
  endfunction

  initial begin
    string text, items[$];
    longint fields[$];

    if (!$value$plusargs("outdir=%s", outdir)) outdir = ".";
    case (PORT)
      0: ppm = 100.0;
      1: ppm = -100.0;
      2: ppm = 50.0;
      default: ppm = -50.0;
    endcase
    if ($value$plusargs($sformatf("ppm_rx_clk%0d=%%s", PORT), text)) ppm = text.atoreal();
    delack_ns = 40000.0;
    if ($value$plusargs("ack_delay_us=%s", text)) delack_ns = text.atoreal() * 1000.0;

    if ($value$plusargs("drop_seg=%s", text)) begin
      void'(split_list(text, items));
      foreach (items[i])
        if (split_fields(items[i], fields) == 2 && fields[0] / 8 == PORT) begin
          drop_conn.push_back(int'(fields[0]) % 8);
          drop_index.push_back(int'(fields[1]));
        end
    end
    if ($value$plusargs("bad_fcs=%s", text)) begin
      void'(split_list(text, items));
      foreach (items[i])
        if (split_fields(items[i], fields) == 2 && fields[0] == PORT)
          bad_fcs_index.push_back(int'(fields[1]));
    end
    if ($value$plusargs("link_dark=%s", text)) begin
      void'(split_list(text, items));
      foreach (items[i])
        if (split_fields(items[i], fields) == 3 && fields[0] == PORT) begin
          dark_from.push_back(real'(fields[1]) * 1000.0);
          dark_to.push_back(real'(fields[2]) * 1000.0);
        end
    end
    if ($value$plusargs("ping=%s", text)) begin
      void'(split_list(text, items));
      foreach (items[i])
        if (split_fields(items[i], fields) == 2 && fields[0] == PORT)
          ping_at.push_back(real'(fields[1]) * 1000.0);
    end
    if ($value$plusargs("host_reset=%s", text)) begin
      void'(split_list(text, items));
      foreach (items[i])
        if (split_fields(items[i], fields) == 2 && fields[0] / 8 == PORT) begin
          automatic int conn = int'(fields[0]) % 8;
          automatic real at = real'(fields[1]) * 1000.0;
          fork
            begin
              #(at);
              host_reset(conn);
            end
          join_none
        end
    end
    if ($value$plusargs("stall=%s", text)) begin
      void'(split_list(text, items));
      foreach (items[i])
        if (split_fields(items[i], fields) == 3 && fields[0] / 8 == PORT) begin
          automatic int conn = int'(fields[0]) % 8;
          automatic real from = real'(fields[1]) * 1000.0;
          automatic real to = real'(fields[2]) * 1000.0;
          stall_from[conn].push_back(from);
          stall_to[conn].push_back(to);
          fork
            begin
              #(from);
              begin_stall(conn);
              #(to - from);
              end_stall(conn);
            end
          join_none
        end
    end
    if ($value$plusargs("rcvbuf=%s", text)) begin
      void'(split_list(text, items));
      foreach (items[i])
        if (split_fields(items[i], fields) == 2 && fields[0] / 8 == PORT) begin
          window_bytes[int'(fields[0]) % 8] = int'(fields[1]);
          $display("host %0d: connection %0d has a receive buffer of %0d bytes", PORT,
                   fields[0], fields[1]);
        end
    end
    if ($value$plusargs("trace_conn=%s", text)) begin
      void'(split_list(text, items));
      foreach (items[i])
        if (items[i].atoi() / 8 == PORT) trace[items[i].atoi() % 8] = 1'b1;
    end
    edge_fault = $test$plusargs("edge_fault");
    persist_limit_ns = 1200000.0;
    if ($value$plusargs("persist_limit_us=%s", text)) persist_limit_ns = text.atoreal() * 1000.0;
    if ($value$plusargs("late_ack=%s", text)) begin
      void'(split_list(text, items));
      foreach (items[i])
        if (split_fields(items[i], fields) == 4 && fields[0] / 8 == PORT) begin
          late_from[int'(fields[0]) % 8].push_back(real'(fields[1]) * 1000.0);
          late_to[int'(fields[0]) % 8].push_back(real'(fields[2]) * 1000.0);
          late_by[int'(fields[0]) % 8].push_back(real'(fields[3]) * 1000.0);
        end
    end
    if ($value$plusargs("openings=%s", text)) openings_expected = text.atoi();
    if ($value$plusargs("gw=%s", text)) begin
      void'(split_text(text, ";", items));
      foreach (items[i]) add_command(items[i]);
    end
    if ($value$plusargs("gw_lost=%s", text)) begin
      void'(split_list(text, items));
      foreach (items[i]) begin
        string parts[$];
        if (split_text(items[i], ":", parts) == 2 && parts[0].atoi() == PORT) begin
          automatic bit found = 1'b0;
          foreach (gw_at[d])
            if (gw_at[d] == parts[1].atoreal() * 1000.0 && !gw_lost[d]) begin
              gw_lost[d] = 1'b1;
              gw_commands -= gw_count[d];
              gw_commands_lost += gw_count[d];
              found = 1'b1;
            end
          if (!found) gw_error($sformatf("no gateway datagram at %s us to lose", parts[1]));
        end
      end
    end
    foreach (gw_at[d]) begin
      automatic int datagram = d;
      fork
        begin
          if (gw_at[datagram] < 0.0) begin
            repeat (int'(-gw_at[datagram])) @(posedge phy_reset_n);
            send_datagram(datagram);
          end else begin
            #(gw_at[datagram]);
            send_datagram(datagram);
          end
        end
      join_none
    end

    foreach (ping_at[i]) begin
      automatic real at = ping_at[i];
      fork
        begin
          #(at);
          send_probe();
        end
      join_none
    end

    for (int i = 0; i < 8; i++) begin
      state[i] = LISTEN;
      openings[i] = 0;
      bytes_total[i] = 0;
      data_segments[i] = 0;
      ooo_count[i] = 0;
      reached[i] = 0;
      if (window_bytes[i] == 0) window_bytes[i] = WINDOW;
      stalled[i] = 1'b0;
      unread[i] = 0;
      probes[i] = 0;
      stalls_done[i] = 0;
    end
    ip_ident = 16'd0;
    $display("host %0d: PHY %0.1f ppm, delayed ACK %0.1f us", PORT, ppm, delack_ns / 1000.0);
  end

  // ---------------------------------------------------------------- frames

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

  function automatic void begin_ip(logic [47:0] dest_mac, logic [7:0] protocol);
    frame.delete();
    put48(dest_mac);
    put48(HOST_MAC);
    put16(16'h0800);
    put16(16'h4500);
    put16(16'd0);
    put16(ip_ident);
    put16(16'h4000);
    frame.push_back(8'd64);
    frame.push_back(protocol);
    put16(16'd0);
    put32(HOST_IP);
    put32(BOARD_IP);
    ip_ident++;
  endfunction

  // fill lengths and checksums, pad and queue
  function automatic void finish_ip();
    int ip_length = frame.size() - 14;
    logic [15:0] sum;

    frame[16] = ip_length[15:8];
    frame[17] = ip_length[7:0];
    sum = sum_frame(14, 20, 32'd0);
    frame[24] = sum[15:8];
    frame[25] = sum[7:0];
    queue_frame();
  endfunction

  function automatic void queue_frame();
    while (frame.size() < 60) frame.push_back(8'h00);
    if (hold_ns > 0.0) begin
      foreach (frame[i]) held_bytes.push_back(frame[i]);
      held_lengths.push_back(frame.size());
      held_due.push_back($realtime + hold_ns);
      acks_held++;
      return;
    end
    foreach (frame[i]) tx_queue.push_back(frame[i]);
    tx_lengths.push_back(frame.size());
  endfunction

  // move held frames whose time has come to the send queue
  function automatic void release_held();
    while (held_due.size() != 0 && $realtime >= held_due[0]) begin
      automatic int length = held_lengths.pop_front();
      void'(held_due.pop_front());
      for (int i = 0; i < length; i++) tx_queue.push_back(held_bytes.pop_front());
      tx_lengths.push_back(length);
    end
  endfunction

  function automatic void send_tcp(int i, logic [5:0] flags, logic [31:0] seq, logic [31:0] ack,
                                   logic [15:0] window, bit syn_options);
    int tcp_length = syn_options ? 28 : 20;
    logic [31:0] pseudo;
    logic [15:0] sum;

    begin_ip(BOARD_MAC, 8'd6);
    put16(16'(5001 + i));
    put16(16'(49152 + 8 * PORT + i));
    put32(seq);
    put32(ack);
    frame.push_back(syn_options ? 8'h70 : 8'h50);
    frame.push_back({2'b00, flags});
    put16(window);
    put16(16'd0);
    put16(16'd0);
    if (syn_options) begin
      put32({8'd2, 8'd4, 16'(MSS)});
      put32({8'd1, 8'd3, 8'd3, 8'(WINDOW_SHIFT)});
    end

    // TCP checksum over the pseudo header
    pseudo = 32'd0;
    pseudo = csum_add(pseudo, HOST_IP[31:16]);
    pseudo = csum_add(pseudo, HOST_IP[15:0]);
    pseudo = csum_add(pseudo, BOARD_IP[31:16]);
    pseudo = csum_add(pseudo, BOARD_IP[15:0]);
    pseudo = csum_add(pseudo, 16'd6);
    pseudo = csum_add(pseudo, 16'(tcp_length));
    sum = sum_frame(34, tcp_length, pseudo);
    frame[50] = sum[15:8];
    frame[51] = sum[7:0];
    finish_ip();
  endfunction

  localparam logic [5:0] FIN = 6'h01;
  localparam logic [5:0] SYN = 6'h02;
  localparam logic [5:0] RST = 6'h04;
  localparam logic [5:0] ACK = 6'h10;

  // the SYN-ACK window is not scaled
  function automatic logic [15:0] syn_window(int i);
    return window_bytes[i] > 65535 ? 16'hFFFF : 16'(window_bytes[i]);
  endfunction

  // free receive buffer, which shrinks while the application does not read
  function automatic int buffer_free(int i);
    return stalled[i] ? (unread[i] >= window_bytes[i] ? 0 : window_bytes[i] - unread[i]) : window_bytes[i];
  endfunction

  function automatic void send_ack(int i);
    logic [31:0] delivered = rcv_nxt[i] - irs[i] - 32'd1;
    logic [15:0] window = 16'(buffer_free(i) >> WINDOW_SHIFT);
    logic [31:0] edge_now = rcv_nxt[i] + ({16'd0, window} << WINDOW_SHIFT);
    if (header_seen[i] && delivered >= 32'd16 && resume_at[i] + longint'(delivered) - 16 > acked_at[i])
      acked_at[i] = resume_at[i] + longint'(delivered) - 16;
    if (edge_fault) edge_now = rcv_nxt[i] + 32'd1460;
    if ($signed(edge_now - right_edge[i]) > 0) right_edge[i] = edge_now;
    if (stalled[i] && window == 16'd0 && zero_since[i] == 0.0) begin
      zero_since[i] = $realtime;
      zero_began[i] = $realtime;
    end
    hold_ns = 0.0;
    foreach (late_from[i][k])
      if ($realtime >= late_from[i][k] && $realtime < late_to[i][k]) hold_ns = late_by[i][k];
    if (trace[i] && hold_ns > 0.0)
      $display("%0t host %0d: connection %0d acknowledges offset %0d, window %0d bytes, held", $time,
               PORT, 8 * PORT + i, $signed(rcv_nxt[i] - irs[i] - 32'd17) + resume_at[i],
               int'(window) << WINDOW_SHIFT);
    else if (trace[i])
      $display("%0t host %0d: connection %0d acknowledges offset %0d, window %0d bytes", $time,
               PORT, 8 * PORT + i, $signed(rcv_nxt[i] - irs[i] - 32'd17) + resume_at[i],
               int'(window) << WINDOW_SHIFT);
    send_tcp(i, ACK, snd_nxt[i], rcv_nxt[i], window, 1'b0);
    hold_ns = 0.0;
    delack_pending[i] = 1'b0;
    unacked[i] = 0;
  endfunction

  function automatic void begin_stall(int i);
    stalled[i] = 1'b1;
    unread[i] = 0;
    zero_since[i] = 0.0;
    zero_began[i] = 0.0;
    probe_gap_max[i] = 0.0;
    stall_probes[i] = 0;
    probe_late[i] = 1'b0;
    stall_began[i] = $realtime;
    $display("%0t host %0d: connection %0d stops reading", $time, PORT, 8 * PORT + i);
  endfunction

  // read everything and announce the open window at once
  function automatic void end_stall(int i);
    real closed = zero_began[i] == 0.0 ? 0.0 : $realtime - zero_began[i];
    if (closed > probe_gap_max[i] && stall_probes[i] == 0) probe_gap_max[i] = closed;
    $display("%0t host %0d: connection %0d reads %0d bytes, window closed for %0.1f us, %0d persist probes, longest wait for a probe %0.1f us",
             $time, PORT, 8 * PORT + i, unread[i], closed / 1000.0, stall_probes[i],
             probe_gap_max[i] / 1000.0);
    stalled[i] = 1'b0;
    unread[i] = 0;
    zero_since[i] = 0.0;
    stalls_done[i]++;
    if (state[i] == ESTABLISHED) send_ack(i);
  endfunction

  function automatic void send_probe();
    // ARP request for the board
    frame.delete();
    put48('1);
    put48(HOST_MAC);
    put16(16'h0806);
    put32(32'h0001_0800);
    put32(32'h0604_0001);
    put48(HOST_MAC);
    put32(HOST_IP);
    put48(48'd0);
    put32(BOARD_IP);
    queue_frame();

    // echo request with 32 bytes of data
    begin_ip(BOARD_MAC, 8'd1);
    put32({8'd8, 8'd0, 16'd0});
    put32({16'(16'h5000 + PORT), 16'(probes_sent)});
    for (int i = 0; i < 32; i++) frame.push_back(8'(i));
    begin
      logic [15:0] sum = sum_frame(34, 40, 32'd0);
      frame[36] = sum[15:8];
      frame[37] = sum[7:0];
    end
    finish_ip();
    probes_sent++;
    $display("%0t host %0d: ARP request and echo request to the board", $time, PORT);
  endfunction

  // gateway request from its own UDP source port, one per datagram
  function automatic void send_datagram(int d);
    int udp_length = 8 + 8 * gw_count[d];
    logic [31:0] pseudo;
    logic [15:0] sum;

    begin_ip(BOARD_MAC, 8'd17);
    put16(GATEWAY_SOURCE + 16'(d));
    put16(GATEWAY_PORT);
    put16(16'(udp_length));
    put16(16'd0);

    // Send reads with a data pattern so that an echo of the request is caught.
    for (int j = gw_first[d]; j < gw_first[d] + gw_count[d]; j++) begin
      put32({cmd_control[j] & 8'h7F, cmd_address[j]});
      put32(cmd_control[j][0] ? 32'h5A5A_5A5A : cmd_data[j]);
    end

    pseudo = 32'd0;
    pseudo = csum_add(pseudo, HOST_IP[31:16]);
    pseudo = csum_add(pseudo, HOST_IP[15:0]);
    pseudo = csum_add(pseudo, BOARD_IP[31:16]);
    pseudo = csum_add(pseudo, BOARD_IP[15:0]);
    pseudo = csum_add(pseudo, 16'd17);
    pseudo = csum_add(pseudo, 16'(udp_length));
    sum = sum_frame(34, udp_length, pseudo);
    if (sum == 16'd0) sum = 16'hFFFF;
    frame[40] = sum[15:8];
    frame[41] = sum[7:0];
    finish_ip();
    gw_sent[d] = 1'b1;
    if (gw_lost[d])
      $display("%0t host %0d: gateway datagram %0d sent, %0d commands, to be dropped", $time,
               PORT, d, gw_count[d]);
    else
      $display("%0t host %0d: gateway datagram %0d sent, %0d commands", $time, PORT, d,
               gw_count[d]);
  endfunction

  // ---------------------------------------------------------------- openings

  function automatic void write_opening(int i);
    int fd;
    string name = $sformatf("%s/recv%0d_%0d.bin", outdir, 8 * PORT + i, openings[i] - 1);
    fd = $fopen(name, "wb");
    if (fd == 0) begin
      error($sformatf("cannot write %s", name));
      return;
    end
    foreach (stream[i][j]) $fwrite(fd, "%c", stream[i][j]);
    $fclose(fd);
  endfunction

  function automatic void close_opening(int i, string reason);
    $display("%0t host %0d: connection %0d opening %0d closed (%s) after %0d bytes", $time,
             PORT, 8 * PORT + i, openings[i] - 1, reason, stream[i].size());
    write_opening(i);
    stream[i].delete();
    state[i] = LISTEN;
    delack_pending[i] = 1'b0;
    unacked[i] = 0;
  endfunction

  function automatic void host_reset(int i);
    if (state[i] != ESTABLISHED) begin
      $display("%0t host %0d: connection %0d not open at its reset", $time, PORT, 8 * PORT + i);
      return;
    end
    send_tcp(i, RST | ACK, snd_nxt[i], rcv_nxt[i], 16'd0, 1'b0);
    close_opening(i, "host reset");
  endfunction

  function automatic void accept_syn(int i, logic [31:0] seq);
    if (first_syn_ns == 0.0) first_syn_ns = $realtime;
    opening_serial++;
    irs[i] = seq;
    rcv_nxt[i] = seq + 1;
    iss[i] = 32'(((PORT * 8 + i) * 7919 + opening_serial * 104729) * 32'd2654435761);
    snd_nxt[i] = iss[i] + 1;
    state[i] = SYN_RCVD;
    if (ooo_count[i] != 0) begin
      foreach (ooo_valid[i][j]) ooo_valid[i][j] = 1'b0;
      ooo_count[i] = 0;
    end
    send_tcp(i, SYN | ACK, iss[i], rcv_nxt[i], syn_window(i), 1'b1);
  endfunction

  // The board resumes at its last acknowledged byte, which never lies above what this host acknowledged.
  function automatic void establish(int i);
    resume_limit[i] = openings[i] == 0 ? 0 : acked_at[i];
    header_seen[i] = 1'b0;
    state[i] = ESTABLISHED;
    right_edge[i] = rcv_nxt[i] + (edge_fault ? 32'd1460 : {16'd0, syn_window(i)});
    unread[i] = 0;
    zero_since[i] = 0.0;
    openings[i]++;
    stream[i].delete();
    unacked[i] = 0;
    delack_pending[i] = 1'b0;
    $display("%0t host %0d: connection %0d opening %0d established", $time, PORT, 8 * PORT + i,
             openings[i] - 1);
  endfunction

  // ---------------------------------------------------------------- receive

  byte unsigned packet [$];

  function automatic logic [15:0] get16(int at);
    return {packet[at], packet[at + 1]};
  endfunction

  function automatic logic [31:0] get32(int at);
    return {get16(at), get16(at + 2)};
  endfunction

  function automatic logic [47:0] get48(int at);
    return {get16(at), get32(at + 2)};
  endfunction

  function automatic logic [15:0] sum_packet(int start, int length, logic [31:0] sum);
    for (int i = 0; i < length; i += 2)
      sum = csum_add(sum, {packet[start + i], i + 1 < length ? packet[start + i + 1] : 8'h00});
    return csum_final(sum);
  endfunction

  function automatic void receive_arp();
    if (packet.size() < 42 || get32(14) != 32'h0001_0800 || get16(18) != 16'h0604) begin
      error("malformed ARP frame");
      return;
    end
    if (get48(22) != BOARD_MAC || get32(28) != BOARD_IP)
      error("ARP sender is not the board");
    if (get16(20) == 16'd1 && get32(38) == HOST_IP) begin
      frame.delete();
      put48(BOARD_MAC);
      put48(HOST_MAC);
      put16(16'h0806);
      put32(32'h0001_0800);
      put32(32'h0604_0002);
      put48(HOST_MAC);
      put32(HOST_IP);
      put48(BOARD_MAC);
      put32(BOARD_IP);
      queue_frame();
      arp_answered++;
    end else if (get16(20) == 16'd2 && get32(38) == HOST_IP) begin
      arp_replies++;
    end
  endfunction

  function automatic void receive_icmp(int length);
    if (sum_packet(34, length, 32'd0) != 16'd0) begin
      error("bad ICMP checksum");
      return;
    end
    if (packet[34] == 8'd8) begin
      begin_ip(BOARD_MAC, 8'd1);
      put32({8'd0, 8'd0, 16'd0});
      for (int i = 4; i < length; i++) frame.push_back(packet[34 + i]);
      begin
        logic [15:0] sum = sum_frame(34, length, 32'd0);
        frame[36] = sum[15:8];
        frame[37] = sum[7:0];
      end
      finish_ip();
      echo_answered++;
    end else if (packet[34] == 8'd0) begin
      if (get16(38) != 16'(16'h5000 + PORT) || length != 40) error("echo reply does not match");
      for (int i = 8; i < length; i++)
        if (packet[34 + i] != 8'(i - 8)) begin
          error("echo reply data differs");
          break;
        end
      echo_replies++;
    end else begin
      error($sformatf("unexpected ICMP type %0d", packet[34]));
    end
  endfunction

  function automatic void check_command(int j, logic [31:0] word_high, logic [31:0] word_low);
    logic [7:0]  control = word_high[31:24];
    logic [23:0] address = word_high[23:0];
    logic [31:0] expect_data = cmd_data[j];
    string       name = $sformatf("command %0d (control %02h, address %06h)", j,
                                  cmd_control[j] & 8'h7F, cmd_address[j]);

    if (control != cmd_control[j])
      gw_error($sformatf("%s: answer control %02h, expected %02h", name, control, cmd_control[j]));
    if (address != cmd_address[j])
      gw_error($sformatf("%s: answer address %06h", name, address));

    // a write repeats its data, a read returns the register
    if (!cmd_control[j][0] || cmd_check[j] == CHECK_EXACT) begin
      if (word_low != expect_data)
        gw_error($sformatf("%s: answer data %08h, expected %08h", name, word_low, expect_data));
    end else if (cmd_check[j] == CHECK_GROWS) begin
      if (!last_read.exists(int'(address)))
        gw_error($sformatf("%s: no earlier read to compare with", name));
      else if ($signed(word_low - last_read[int'(address)]) <= 0)
        gw_error($sformatf("%s: read %08h after %08h, expected it to grow", name, word_low,
                           last_read[int'(address)]));
    end
    if (cmd_control[j][0]) begin
      last_read[int'(address)] = word_low;
      $display("%0t host %0d: gateway read %06h = %08h, control %02h", $time, PORT, address,
               word_low, control);
    end
  endfunction

  function automatic void receive_udp(int length);
    logic [15:0] source_port = get16(34);
    logic [15:0] dest_port = get16(36);
    int          d = int'(dest_port) - int'(GATEWAY_SOURCE);
    int          payload = length - 8;
    logic [31:0] pseudo;

    if (length < 8 || int'(get16(38)) != length) begin
      gw_error($sformatf("UDP length %0d in an IP payload of %0d bytes", get16(38), length));
      return;
    end
    if (get16(40) != 16'd0) begin
      pseudo = 32'd0;
      pseudo = csum_add(pseudo, BOARD_IP[31:16]);
      pseudo = csum_add(pseudo, BOARD_IP[15:0]);
      pseudo = csum_add(pseudo, HOST_IP[31:16]);
      pseudo = csum_add(pseudo, HOST_IP[15:0]);
      pseudo = csum_add(pseudo, 16'd17);
      pseudo = csum_add(pseudo, 16'(length));
      if (sum_packet(34, length, pseudo) != 16'd0) begin
        gw_error("bad UDP checksum");
        return;
      end
    end
    if (source_port != GATEWAY_PORT || d < 0 || d >= gw_at.size() || !gw_sent[d]) begin
      gw_error($sformatf("datagram from port %0d to port %0d matches no request", source_port,
                         dest_port));
      return;
    end
    if (gw_answered[d]) begin
      gw_error($sformatf("datagram %0d answered twice", d));
      return;
    end
    gw_answered[d] = 1'b1;
    if (gw_lost[d]) begin
      gw_error($sformatf("datagram %0d answered, but its frame was to be dropped", d));
      return;
    end
    if (payload != 8 * gw_count[d]) begin
      gw_error($sformatf("datagram %0d: answer of %0d bytes for %0d commands", d, payload,
                         gw_count[d]));
      return;
    end
    for (int k = 0; k < gw_count[d]; k++)
      check_command(gw_first[d] + k, get32(42 + 8 * k), get32(46 + 8 * k));
    gw_commands_answered += gw_count[d];
    $display("%0t host %0d: gateway datagram %0d answered", $time, PORT, d);
  endfunction

  function automatic bit take_drop(int i);
    foreach (drop_conn[j])
      if (drop_conn[j] == i && drop_index[j] == data_segments[i]) return 1'b1;
    return 1'b0;
  endfunction

  // compare bytes with what this opening already delivered
  function automatic void compare_delivered(int i, logic [31:0] seq, int start, int count);
    int at = int'(seq - (irs[i] + 1));
    for (int j = 0; j < count; j++)
      if (at + j >= 0 && at + j < stream[i].size() && stream[i][at + j] != packet[start + j]) begin
        error($sformatf("connection %0d: resent byte at offset %0d differs", 8 * PORT + i, at + j));
        return;
      end
  endfunction

  function automatic void check_resume(int i);
    logic [63:0] resume;
    logic [63:0] first;
    string note = "";
    if (header_seen[i] || stream[i].size() < 16) return;
    for (int j = 0; j < 8; j++) resume = {resume[55:0], stream[i][j]};
    for (int j = 8; j < 16; j++) first = {first[55:0], stream[i][j]};
    header_seen[i] = 1'b1;
    resume_at[i] = longint'(resume);
    acked_at[i] = longint'(resume);
    if (resume != first) note = ", inside a record";
    $display("%0t host %0d: connection %0d opening %0d resumes at %0d (R), first record at %0d (F)%s, acknowledged up to %0d",
             $time, PORT, 8 * PORT + i, openings[i] - 1, resume, first, note, resume_limit[i]);
    if (longint'(resume) > resume_limit[i])
      error($sformatf("connection %0d: opening %0d resumes at %0d above the acknowledged %0d",
                      8 * PORT + i, openings[i] - 1, resume, resume_limit[i]));
  endfunction

  function automatic void receive_data(int i, logic [31:0] seq, int start, int length);
    int offset;
    int mask = (1 << BUFFER_BITS) - 1;
    bit filled;
    bit trimmed = 1'b0;

    data_segments[i]++;
    if (take_drop(i)) begin
      $display("%0t host %0d: dropped data segment %0d of connection %0d", $time, PORT,
               data_segments[i], 8 * PORT + i);
      segments_dropped++;
      return;
    end

    offset = int'(seq - rcv_nxt[i]);
    if (offset + length > window_bytes[i] ||
        ($signed(seq + 32'(length) - right_edge[i]) > 0 && !(length == 1 && seq == right_edge[i]))) begin
      error($sformatf("connection %0d: segment beyond the window", 8 * PORT + i));
      send_ack(i);
      return;
    end

    // A one-byte segment while the advertised window is zero is a persist
    // probe. Its byte is taken when the buffer still has room.
    if (stalled[i] && zero_since[i] != 0.0 && length == 1) begin
      if ($realtime - zero_since[i] > probe_gap_max[i]) probe_gap_max[i] = $realtime - zero_since[i];
      zero_since[i] = $realtime;
      probes[i]++;
      stall_probes[i]++;
      trimmed = 1'b1;
    end

    // a closed window takes no byte beyond the free buffer
    if (stalled[i] && offset + length > buffer_free(i)) begin
      if (offset >= buffer_free(i)) begin
        send_ack(i);
        return;
      end
      length = buffer_free(i) - offset;
      trimmed = 1'b1;
    end

    // duplicate
    if (offset + length <= 0) begin
      compare_delivered(i, seq, start, length);
      send_ack(i);
      return;
    end

    // out of order: keep it and acknowledge the gap at once
    if (offset > 0) begin
      for (int j = 0; j < length; j++) begin
        int slot = int'(seq + 32'(j)) & mask;
        if (ooo_valid[i][slot] && ooo_data[i][slot] != packet[start + j])
          error($sformatf("connection %0d: resent out-of-order byte differs", 8 * PORT + i));
        if (!ooo_valid[i][slot]) ooo_count[i]++;
        ooo_valid[i][slot] = 1'b1;
        ooo_data[i][slot] = packet[start + j];
      end
      send_ack(i);
      return;
    end

    // in order, possibly overlapping what was delivered
    compare_delivered(i, seq, start, -offset);
    for (int j = -offset; j < length; j++) begin
      int slot = int'(rcv_nxt[i]) & mask;
      if (ooo_valid[i][slot]) begin
        if (ooo_data[i][slot] != packet[start + j])
          error($sformatf("connection %0d: resent out-of-order byte differs", 8 * PORT + i));
        ooo_valid[i][slot] = 1'b0;
        ooo_count[i]--;
      end
      stream[i].push_back(packet[start + j]);
      rcv_nxt[i]++;
    end
    bytes_total[i] += length + offset;
    unacked[i] += length + offset;

    // pull in buffered bytes behind the gap
    filled = 1'b0;
    while (ooo_count[i] != 0 && ooo_valid[i][int'(rcv_nxt[i]) & mask]) begin
      int slot = int'(rcv_nxt[i]) & mask;
      stream[i].push_back(ooo_data[i][slot]);
      ooo_valid[i][slot] = 1'b0;
      ooo_count[i]--;
      rcv_nxt[i]++;
      bytes_total[i]++;
      if (stalled[i]) unread[i]++;
      filled = 1'b1;
    end
    check_resume(i);
    if (stalled[i]) unread[i] += length + offset;
    if (header_seen[i] && resume_at[i] + longint'(stream[i].size()) - 16 > reached[i])
      reached[i] = resume_at[i] + longint'(stream[i].size()) - 16;

    // acknowledge at once, on every second full segment, or after the delay
    if (filled || trimmed || offset < 0 || unacked[i] >= 2 * MSS) begin
      send_ack(i);
    end else if (!delack_pending[i]) begin
      delack_pending[i] = 1'b1;
      delack_due[i] = $realtime + delack_ns;
    end
  endfunction

  function automatic void receive_tcp(int length);
    logic [15:0] source_port = get16(34);
    logic [15:0] dest_port = get16(36);
    logic [31:0] seq = get32(38);
    logic [31:0] ack = get32(42);
    int          header = int'(packet[46][7:4]) * 4;
    logic [5:0]  flags = packet[47][5:0];
    logic [31:0] pseudo;
    int          conn;
    int          i;
    int          payload;

    // checksum over the pseudo header
    pseudo = 32'd0;
    pseudo = csum_add(pseudo, BOARD_IP[31:16]);
    pseudo = csum_add(pseudo, BOARD_IP[15:0]);
    pseudo = csum_add(pseudo, HOST_IP[31:16]);
    pseudo = csum_add(pseudo, HOST_IP[15:0]);
    pseudo = csum_add(pseudo, 16'd6);
    pseudo = csum_add(pseudo, 16'(length));
    if (length < 20 || sum_packet(34, length, pseudo) != 16'd0) begin
      error("bad TCP checksum");
      return;
    end

    conn = int'(source_port) - 49152;
    if (conn < 0 || conn / 8 != PORT || int'(dest_port) != 5001 + conn % 8) begin
      error($sformatf("segment for unknown ports %0d to %0d", source_port, dest_port));
      return;
    end
    i = conn % 8;
    if (header < 20 || header > length) begin
      error("bad TCP header length");
      return;
    end
    payload = length - header;
    if (get16(48) != 16'd0) error($sformatf("connection %0d: window not zero", conn));

    // the board opens, never closes, and never answers with SYN-ACK
    if ((flags & FIN) != 0 || ((flags & SYN) != 0 && (flags & ACK) != 0) || flags[5]) begin
      error($sformatf("connection %0d: unexpected flags %02h", conn, flags));
      return;
    end
    if ((flags & SYN) != 0) begin
      bit mss_ok = 1'b0;
      bit ws_ok = 1'b0;
      for (int at = 54; at < 34 + header; ) begin
        if (packet[at] == 8'd0) break;
        if (packet[at] == 8'd1) begin
          at++;
          continue;
        end
        if (packet[at] == 8'd2 && get16(at + 2) == 16'(MSS)) mss_ok = 1'b1;
        if (packet[at] == 8'd3 && packet[at + 2] == 8'd0) ws_ok = 1'b1;
        at += packet[at + 1] == 8'd0 ? 1 : int'(packet[at + 1]);
      end
      if (!mss_ok || !ws_ok) error($sformatf("connection %0d: SYN options not MSS 1460 and scale 0", conn));
    end

    case (state[i])
      LISTEN: begin
        if ((flags & RST) != 0) return;
        if ((flags & SYN) != 0) begin
          accept_syn(i, seq);
          return;
        end
        stray_segments++;
        if ((flags & ACK) != 0)
          send_tcp(i, RST, ack, 32'd0, 16'd0, 1'b0);
        else
          send_tcp(i, RST | ACK, 32'd0, seq + 32'(payload), 16'd0, 1'b0);
        return;
      end

      SYN_RCVD: begin
        if ((flags & RST) != 0) begin
          if (seq == rcv_nxt[i]) state[i] = LISTEN;
          return;
        end
        if ((flags & SYN) != 0) begin
          if (seq == irs[i]) send_tcp(i, SYN | ACK, iss[i], rcv_nxt[i], syn_window(i), 1'b1);
          else accept_syn(i, seq);
          return;
        end
        if ((flags & ACK) == 0) return;
        if (ack != snd_nxt[i]) begin
          error($sformatf("connection %0d: handshake acknowledgment %08h, expected %08h", conn,
                          ack, snd_nxt[i]));
          return;
        end
        establish(i);
      end

      default: begin
        if ((flags & RST) != 0) begin
          if (seq == rcv_nxt[i]) close_opening(i, "reset by the board");
          else resets_ignored++;
          return;
        end

        // keep the old connection: answer a new SYN with its acknowledgment
        if ((flags & SYN) != 0) begin
          send_ack(i);
          challenge_acks++;
          return;
        end
        if ((flags & ACK) == 0) begin
          error($sformatf("connection %0d: segment without ACK", conn));
          return;
        end
        if (ack != snd_nxt[i])
          error($sformatf("connection %0d: acknowledgment %08h, expected %08h", conn, ack,
                          snd_nxt[i]));
      end
    endcase

    if (trace[i])
      $display("%0t host %0d: connection %0d receives flags %02h, seq %08h, offset %0d, %0d bytes",
               $time, PORT, conn, flags, seq, $signed(seq - irs[i] - 32'd17) + resume_at[i], payload);
    if (payload > 0) receive_data(i, seq, 34 + header, payload);
  endfunction

  function automatic void receive_ip();
    int length;
    logic [7:0] protocol;

    if (packet.size() < 34 || packet[14] != 8'h45) begin
      error("IPv4 header not version 4 with 20 bytes");
      return;
    end
    length = int'(get16(16));
    if (length < 20 || 14 + length > packet.size() ||
        (packet.size() > 60 && 14 + length != packet.size())) begin
      error($sformatf("IP length %0d in a frame of %0d bytes", length, packet.size()));
      return;
    end
    if (sum_packet(14, 20, 32'd0) != 16'd0) begin
      error("bad IP header checksum");
      return;
    end
    if (get32(26) != BOARD_IP || get32(30) != HOST_IP) begin
      error($sformatf("IP addresses %08h to %08h", get32(26), get32(30)));
      return;
    end
    protocol = packet[23];
    if (protocol == 8'd6) begin
      if (get16(18) != 16'd0 || get16(20) != 16'h4000 || packet[22] != 8'd64)
        error("TCP frame IP identification, flags or TTL");
      receive_tcp(length - 20);
    end else if (protocol == 8'd1) begin
      receive_icmp(length - 20);
    end else if (protocol == 8'd17) begin
      receive_udp(length - 20);
    end else begin
      error($sformatf("unexpected IP protocol %0d", protocol));
    end
  endfunction

  function automatic void receive_frame();
    if (get48(0) != HOST_MAC && get48(0) != '1) begin
      error($sformatf("frame for MAC %012h", get48(0)));
      return;
    end
    if (get48(6) != BOARD_MAC) error($sformatf("frame from MAC %012h", get48(6)));
    case (get16(12))
      16'h0806: receive_arp();
      16'h0800: receive_ip();
      default:  error($sformatf("unexpected ethertype %04h", get16(12)));
    endcase
  endfunction

  // ---------------------------------------------------------------- PHY receive

  // The PHY delays the sample point by 2 ns after each TXC edge.
  wire        txc_seen;
  logic [4:0] rise_sample = '0;
  bit         in_frame = 1'b0;
  bit         frame_error = 1'b0;
  bit         frame_dark = 1'b0;
  int         frames_over_reset = 0;
  int         idle_bytes = 100;
  byte unsigned wire_bytes [$];

  delay_line #(.WIDTH(1), .DELAY(2.0)) u_txc_delay (.in(txc), .out(txc_seen));

  always @(posedge txc_seen) rise_sample <= {tx_ctl, txd};

  // TXC may stop in a board reset, so mark a frame cut by the PHY reset here
  always @(negedge phy_reset_n) if (in_frame) frame_dark = 1'b1;

  always @(negedge txc_seen) begin
    automatic logic enable = rise_sample[4];
    automatic logic tx_error = rise_sample[4] ^ tx_ctl;
    if (enable) begin
      if (!in_frame) begin
        if (idle_bytes < 12 && !is_dark($realtime))
          error($sformatf("gap of %0d bytes before a frame", idle_bytes));
        in_frame = 1'b1;
        frame_dark = 1'b0;
        frame_error = 1'b0;
        wire_bytes.delete();
      end
      wire_bytes.push_back({txd, rise_sample[3:0]});
      if (is_dark($realtime)) frame_dark = 1'b1;
      if (tx_error) frame_error = 1'b1;
    end else begin
      if (in_frame) begin
        in_frame = 1'b0;
        idle_bytes = 0;
        end_of_frame();
      end
      idle_bytes++;
    end
  end

  function automatic void end_of_frame();
    logic [31:0] crc;
    int length;

    // A frame that began while the link was dark or the PHY in reset is lost
    // whole, as a PHY sends nothing that it did not see start.
    if (is_dark($realtime) || frame_dark) begin
      frames_dark++;
      if (!is_dark($realtime) && phy_reset_n === 1'b1) begin
        frames_over_reset++;
        $display("%0t host %0d: a frame begun in the PHY reset ends after phy_reset_n rose, dropped",
                 $time, PORT);
      end
      return;
    end
    frames_received++;
    if (frame_error) error("TX_ER in a frame");
    for (int i = 0; i < 8; i++)
      if (wire_bytes.size() <= i || wire_bytes[i] != (i == 7 ? 8'hD5 : 8'h55)) begin
        error("bad preamble or start delimiter");
        return;
      end
    length = wire_bytes.size() - 8;
    if (length < 64 || length > 1518) begin
      error($sformatf("frame of %0d bytes", length));
      return;
    end
    crc = 32'hFFFFFFFF;
    for (int i = 8; i < wire_bytes.size(); i++) crc = crc32_byte(crc, wire_bytes[i]);
    if (crc != 32'hDEBB20E3) begin
      error("bad FCS");
      return;
    end
    packet.delete();
    for (int i = 8; i < wire_bytes.size() - 4; i++) packet.push_back(wire_bytes[i]);
    receive_frame();
  endfunction

  // ---------------------------------------------------------------- PHY transmit

  logic phy_clk = 1'b0;
  byte unsigned current [$];
  int  position;
  bit  sending = 1'b0;
  int  gap_bytes = 100;

  initial begin
    real start_time;
    real half;
    automatic longint unsigned n = 0;
    #0.37;
    start_time = $realtime;
    half = 4.0 / (1.0 + ppm * 1.0e-6);
    forever begin
      n++;
      #(start_time + real'(n) * half - $realtime);
      phy_clk = ~phy_clk;
    end
  end

  // RXC carries the 2 ns internal delay of the PHY, so it is centred.
  delay_line #(.WIDTH(1), .DELAY(2.0)) u_rxc_delay (.in(phy_clk), .out(rxc));

  always @(posedge phy_clk) begin
    // timers
    for (int i = 0; i < 8; i++) begin
      if (delack_pending[i] && $realtime >= delack_due[i]) send_ack(i);
      if (stalled[i] && zero_since[i] != 0.0 && !probe_late[i] &&
          $realtime - zero_since[i] > persist_limit_ns) begin
        probe_late[i] = 1'b1;
        error($sformatf("connection %0d: no persist probe for %0.1f us with the window closed",
                        8 * PORT + i, persist_limit_ns / 1000.0));
      end
    end
    release_held();

    // start the next frame after the gap
    if (!sending && gap_bytes >= 12 && tx_lengths.size() != 0) begin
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
      frames_sent++;
      foreach (bad_fcs_index[i])
        if (bad_fcs_index[i] == frames_sent) begin
          crc = crc ^ 32'h0000_0100;
          $display("%0t host %0d: frame %0d sent with a bad FCS", $time, PORT, frames_sent);
        end
      for (int i = 0; i < 4; i++) current.push_back(crc[8 * i +: 8]);
      if (is_dark($realtime)) begin
        frames_dark++;
      end else begin
        sending = 1'b1;
        position = 0;
      end
    end

    if (sending) begin
      rx_ctl <= 1'b1;
      rxd <= current[position][3:0];
    end else begin
      rx_ctl <= 1'b0;
      rxd <= 4'h0;
      gap_bytes++;
    end
  end

  always @(negedge phy_clk) begin
    if (sending) begin
      rx_ctl <= 1'b1;
      rxd <= current[position][7:4];
      position++;
      if (position == current.size()) begin
        sending = 1'b0;
        gap_bytes = 0;
      end
    end else begin
      rx_ctl <= 1'b0;
      rxd <= 4'h0;
    end
  end

  // ---------------------------------------------------------------- end of test

  always @(posedge end_of_test) begin
    for (int i = 0; i < 8; i++)
      if (state[i] == ESTABLISHED) write_opening(i);
    if (arp_replies < probes_sent || echo_replies < probes_sent)
      error($sformatf("%0d probes, %0d ARP replies, %0d echo replies", probes_sent, arp_replies,
                      echo_replies));
    for (int i = 0; i < 8; i++)
      if (openings_expected >= 0 && openings[i] != openings_expected)
        error($sformatf("connection %0d: %0d openings, expected %0d", 8 * PORT + i, openings[i],
                        openings_expected));
    foreach (gw_at[d])
      if (!gw_sent[d])
        gw_error($sformatf("datagram %0d not sent before the end of the run", d));
      else if (!gw_lost[d] && !gw_answered[d])
        gw_error($sformatf("datagram %0d not answered", d));
    if (gw_at.size() != 0)
      $display("host %0d: %0d gateway datagrams, %0d of %0d commands answered, %0d in dropped frames, %0d gateway errors",
               PORT, gw_at.size(), gw_commands_answered, gw_commands, gw_commands_lost, gw_errors);
    $display("host %0d: %0d frames received, %0d sent, %0d lost to dark, %0d errors", PORT,
             frames_received, frames_sent, frames_dark, errors);
    if (frames_over_reset != 0)
      $display("host %0d: %0d frames begun in the PHY reset and ended after it", PORT, frames_over_reset);
    $display("host %0d: %0d ARP and %0d echo answered, %0d segments dropped, %0d challenge ACKs, %0d stray",
             PORT, arp_answered, echo_answered, segments_dropped, challenge_acks, stray_segments);
    for (int i = 0; i < 8; i++)
      $display("host %0d: connection %2d: %0d openings, %0d bytes, stream offset %0d reached",
               PORT, 8 * PORT + i, openings[i], bytes_total[i], reached[i]);
    for (int i = 0; i < 8; i++)
      if (stall_from[i].size() != 0) begin
        $display("host %0d: connection %2d: %0d stalls, %0d persist probes", PORT, 8 * PORT + i,
                 stalls_done[i], probes[i]);
        if (probes[i] == 0) error($sformatf("connection %0d: no persist probe in its stalls", 8 * PORT + i));
      end
    if (acks_held != 0) $display("host %0d: %0d acknowledgments sent late", PORT, acks_held);
  end

endmodule
