// Receive parser

module rx_parser
  import readout_pkg::*;
  import net_pkg::*;
#(
  parameter logic [15:0] GATEWAY_PORT = 16'd7000
) (
  input  logic        clk125,
  input  logic        rst,

  input  logic        rx_valid,
  output logic        rx_ready,
  input  logic [7:0]  rx_data,
  input  logic        rx_last,

  /* verilator lint_off UNUSEDSIGNAL */
  input  port_cfg_t   cfg,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [15:0] local_port [CONNS_PER_PORT],
  input  logic [15:0] host_port [CONNS_PER_PORT],

  output logic        seg_valid,
  input  logic        seg_ready,
  output rx_seg_t     seg,

  output logic        reply_valid,
  input  logic        reply_ready,
  output logic [7:0]  reply_data,
  output logic        reply_last,

  input  logic        probe_req,

  output logic [47:0] host_mac,
  output logic        host_mac_valid,

  output logic        gw_req_valid,
  input  logic        gw_req_ready,
  output logic [63:0] gw_req,
  input  logic        gw_rsp_valid,
  input  logic [63:0] gw_rsp,

  output logic        frame_seen
);

  localparam int HEADER_BYTES = 54;
  localparam int ARP_BYTES    = 42;
  localparam int GATEWAY_MAX  = 1472;

  typedef enum logic [3:0] {
    P_RECV, P_PROBE, P_SUM, P_CHECK, P_FOLD, P_MATCH, P_JUDGE, P_DECIDE, P_SEG, P_STREAM,
    P_GW_READ, P_GW_REQ, P_GW_RSP, P_GW_WRITE
  } state_t;

  state_t state;

  // ---------------------------------------------------------------
  // Frame buffer, kept for echo and gateway replies
  // ---------------------------------------------------------------

  // receive writes and reply reads never meet
  logic        buf_we;
  logic [10:0] buf_waddr, buf_raddr;
  logic [7:0]  buf_wdata, buf_rdata;

  ebr_sdp #(.WIDTH(8), .ADDR_BITS(11)) u_buffer (
    .wr_clk(clk125), .wr_en(buf_we), .wr_addr(buf_waddr), .wr_data(buf_wdata),
    .rd_clk(clk125), .rd_en(1'b1), .rd_addr(buf_raddr), .rd_data(buf_rdata));

  // ---------------------------------------------------------------
  // Receive and capture
  // ---------------------------------------------------------------

  logic [7:0]  header [HEADER_BYTES];
  logic        probe_pending;
  logic [10:0] index;
  logic        in_ip_header, in_l4, in_icmp, in_options;
  logic        between_frames;
  logic [23:0] ip_sum;
  logic [25:0] l4_sum, icmp_sum;
  logic [15:0] ip_end, ip_last;
  logic        header_open;
  logic        take;

  // take the MAC's byte stream through a register stage
  logic       accepting, byte_valid, byte_last;
  logic [7:0] byte_data;

  skid_buffer #(.WIDTH(9)) u_rx_in (
    .clk(clk125), .rst(rst),
    .in_valid(rx_valid), .in_ready(rx_ready), .in_data({rx_last, rx_data}),
    .out_valid(byte_valid), .out_ready(accepting), .out_data({byte_last, byte_data}));

  assign take = byte_valid && accepting;

  // header fields
  logic [47:0] eth_dst, eth_src;
  logic [15:0] ether_type;
  logic [7:0]  ip_version_ihl, ip_protocol;
  logic [15:0] ip_length, ip_checksum;
  logic [13:0] ip_fragment;
  logic [31:0] ip_src, ip_dst;
  logic [15:0] src_port, dst_port, udp_checksum;
  logic [31:0] tcp_seq, tcp_ack;
  logic [3:0]  tcp_offset;
  logic [3:0]  tcp_flags;
  logic [7:0]  icmp_type, icmp_code;
  logic [15:0] tcp_window, icmp_checksum;
  logic [15:0] arp_htype, arp_ptype, arp_oper;
  logic [7:0]  arp_hlen, arp_plen;
  logic [47:0] arp_sha;
  logic [31:0] arp_spa, arp_tpa;

  assign eth_dst        = {header[0], header[1], header[2], header[3], header[4], header[5]};
  assign eth_src        = {header[6], header[7], header[8], header[9], header[10], header[11]};
  assign ether_type     = {header[12], header[13]};
  assign ip_version_ihl = header[14];
  assign ip_length      = {header[16], header[17]};
  assign ip_checksum    = {header[24], header[25]};
  assign ip_fragment    = {header[20][5:0], header[21]};
  assign ip_protocol    = header[23];
  assign ip_src         = {header[26], header[27], header[28], header[29]};
  assign ip_dst         = {header[30], header[31], header[32], header[33]};
  assign src_port       = {header[34], header[35]};
  assign dst_port       = {header[36], header[37]};
  assign udp_checksum   = {header[40], header[41]};
  assign tcp_seq        = {header[38], header[39], header[40], header[41]};
  assign tcp_ack        = {header[42], header[43], header[44], header[45]};
  assign tcp_offset     = header[46][7:4];
  assign tcp_flags      = {header[47][4], header[47][2:0]};
  assign tcp_window     = {header[48], header[49]};
  assign icmp_type      = header[34];
  assign icmp_code      = header[35];
  assign icmp_checksum  = {header[36], header[37]};
  assign arp_htype      = {header[14], header[15]};
  assign arp_ptype      = {header[16], header[17]};
  assign arp_hlen       = header[18];
  assign arp_plen       = header[19];
  assign arp_oper       = {header[20], header[21]};
  assign arp_sha        = {header[22], header[23], header[24], header[25], header[26], header[27]};
  assign arp_spa        = {header[28], header[29], header[30], header[31]};
  assign arp_tpa        = {header[38], header[39], header[40], header[41]};

  // TCP options
  typedef enum logic [1:0] {OPT_KIND, OPT_LENGTH, OPT_DATA, OPT_END} option_state_t;

  // The position in an option saturates at 2, because only its first two
  // bytes are read.
  option_state_t option_state;
  logic          option_mss, option_ws;
  logic [7:0]    option_left;
  logic [1:0]    option_first;
  logic [15:0]   option_last;
  logic          mss_valid, ws_valid;
  logic [15:0]   mss;
  logic [3:0]    ws;

  logic [15:0] word_byte;
  assign word_byte = index[0] ? {8'h00, byte_data} : {byte_data, 8'h00};

  // Shift the header in rather than decode the index for every byte. The MAC
  // passes no frame shorter than 60 bytes, so all 54 are always present.
  // The shift is split into lanes of six bytes, each enabled by its own copy
  // of accepting && header_open, to keep every enable net at 48 loads. Such
  // copies are kept, one flop to a block, so that synthesis does not merge
  // them.
  localparam int HEADER_LANES = HEADER_BYTES / 6;

  logic [HEADER_LANES-1:0] lane_open;
  logic [47:0]             header_lane [HEADER_LANES];
  logic                    accepting_next, header_open_next;

  for (genvar lane = 0; lane < HEADER_LANES; lane++) begin : g_header_lane
    logic [7:0] incoming;

    if (lane == HEADER_LANES - 1) begin : g_newest
      assign incoming = byte_data;
    end else begin : g_older
      assign incoming = header_lane[lane + 1][47:40];
    end

    (* keep *) always_ff @(posedge clk125 or posedge rst)
      if (rst) lane_open[lane] <= 1'b0;
      else     lane_open[lane] <= accepting_next && header_open_next;

    always_ff @(posedge clk125)
      if (byte_valid && lane_open[lane]) header_lane[lane] <= {header_lane[lane][39:0], incoming};
  end

  for (genvar k = 0; k < HEADER_BYTES; k++) begin : g_header
    assign header[k] = header_lane[k / 6][8*(5 - k % 6) +: 8];
  end

  // Flag the next byte's position ahead of it, so that no compare of the
  // index sits in front of an enable.
  logic at_first, at_length, at_ports, at_offset, before_header_end;

  assign header_open_next = take ? byte_last || before_header_end : header_open;

  always_ff @(posedge clk125 or posedge rst)
    if (rst) begin
      index             <= '0;
      header_open       <= 1'b1;
      in_ip_header      <= 1'b0;
      in_l4             <= 1'b0;
      in_icmp           <= 1'b0;
      in_options        <= 1'b0;
      between_frames    <= 1'b1;
      at_first          <= 1'b1;
      before_header_end <= 1'b1;
      at_length         <= 1'b0;
      at_ports          <= 1'b0;
      at_offset         <= 1'b0;
    end else if (take) begin
      index             <= byte_last ? 11'd0 : index + 1'b1;
      header_open       <= header_open_next;
      between_frames    <= byte_last;

      // judge the next byte's place ahead of it
      in_ip_header      <= !byte_last && index >= 11'd13 && index < 11'd33;
      in_l4             <= !byte_last && index >= 11'd25 && 16'(index) < ip_last;
      in_icmp           <= !byte_last && index >= 11'd33 && 16'(index) < ip_last;
      in_options        <= !byte_last && index >= 11'd53 && 16'(index) < option_last;
      at_first          <= byte_last || index == 11'h7FF;
      before_header_end <= byte_last || index < 11'(HEADER_BYTES - 2) || index == 11'h7FF;
      at_length         <= !byte_last && index == 11'd16;
      at_ports          <= !byte_last && index == 11'd36;
      at_offset         <= !byte_last && index == 11'd45;
    end

  // sums and field ends, started again on each frame's first byte
  always_ff @(posedge clk125)
    if (take) begin
      if (at_first) begin
        ip_sum   <= '0;
        l4_sum   <= '0;
        icmp_sum <= '0;
      end

      // sum IP header, pseudo-header with payload, and ICMP message
      if (in_ip_header) ip_sum <= ip_sum + 24'(word_byte);
      if (in_l4)        l4_sum <= l4_sum + 26'(word_byte);
      if (in_icmp)      icmp_sum <= icmp_sum + 26'(word_byte);

      if (at_length) begin
        ip_end  <= {header[53], byte_data} + 16'd14;
        ip_last <= {header[53], byte_data} + 16'd13;
      end
      if (at_offset) option_last <= 16'd33 + {10'd0, byte_data[7:4], 2'b00};
    end

  // Walk the TCP options a cycle behind the bytes. The results are not read
  // before P_DECIDE.
  logic       option_take, option_clear;
  logic [7:0] byte_q;

  always_ff @(posedge clk125)
    byte_q <= byte_data;

  always_ff @(posedge clk125 or posedge rst)
    if (rst) begin
      option_take  <= 1'b0;
      option_clear <= 1'b0;
    end else begin
      option_take  <= take && in_options;
      option_clear <= take && at_first;
    end

  always_ff @(posedge clk125) begin
    if (option_clear) begin
      option_state <= OPT_KIND;
      mss_valid    <= 1'b0;
      ws_valid     <= 1'b0;
    end

    if (option_take)
      case (option_state)
        OPT_KIND:
          if (byte_q == 8'd0) option_state <= OPT_END;
          else if (byte_q != 8'd1) begin
            option_mss   <= byte_q == 8'd2;
            option_ws    <= byte_q == 8'd3;
            option_state <= OPT_LENGTH;
          end
        OPT_LENGTH: begin
          option_left  <= byte_q - 8'd2;
          option_first <= '0;
          option_state <= (byte_q <= 8'd2) ? OPT_KIND : OPT_DATA;
        end
        OPT_DATA: begin
          option_left <= option_left - 1'b1;
          if (option_first != 2'd2) option_first <= option_first + 1'b1;
          if (option_mss && option_first == 2'd0) mss[15:8] <= byte_q;
          if (option_mss && option_first == 2'd1) begin
            mss[7:0]  <= byte_q;
            mss_valid <= 1'b1;
          end
          if (option_ws && option_first == 2'd0) begin
            ws       <= (byte_q > 8'd14) ? 4'd14 : byte_q[3:0];
            ws_valid <= 1'b1;
          end
          if (option_left == 8'd1) option_state <= OPT_KIND;
        end
        default: ;
      endcase
  end

  // Look the connection up one entry per cycle once both TCP ports are in.
  // A TCP frame that can pass its checks has 16 more bytes, so the search
  // ends before the checks start. The lowest matching entry wins.
  logic [15:0] frame_src_port, frame_dst_port, entry_local, entry_host;
  logic [3:0]  scan_step;
  logic [2:0]  entry_conn, match_conn, conn_match;
  logic        conn_found, local_match, host_match;
  logic        entry_valid, match_valid, ports_in;

  assign ports_in = take && at_ports;

  always_ff @(posedge clk125 or posedge rst)
    if (rst) begin
      scan_step   <= 4'd8;
      entry_valid <= 1'b0;
      match_valid <= 1'b0;
    end else begin
      entry_valid <= !scan_step[3];
      match_valid <= entry_valid;
      if (ports_in)           scan_step <= '0;
      else if (!scan_step[3]) scan_step <= scan_step + 1'b1;
    end

  always_ff @(posedge clk125) begin
    if (ports_in) {frame_src_port, frame_dst_port} <= {header[51], header[52], header[53], byte_data};
    entry_local <= local_port[scan_step[2:0]];
    entry_host  <= host_port[scan_step[2:0]];
    entry_conn  <= scan_step[2:0];
    local_match <= entry_local == frame_dst_port;
    host_match  <= entry_host == frame_src_port;
    match_conn  <= entry_conn;
    if (ports_in) begin
      conn_found <= 1'b0;
    end else if (match_valid && !conn_found && local_match && host_match) begin
      conn_found <= 1'b1;
      conn_match <= match_conn;
    end
  end

  // ---------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------

  logic [10:0] frame_bytes;
  logic [15:0] ip_fold, l4_fold, icmp_fold;
  logic [2:0]  board_mac_hit, broadcast_hit;
  logic [1:0]  board_ip_hit, host_ip_hit, arp_board_hit, arp_host_hit;
  logic        dst_ok;
  logic        ipv4_type, to_board_ip, ip_length_ok, ip_fits, ip_ok;
  logic        arp_type, arp_format, arp_request, arp_reply;
  logic        arp_request_for_us, arp_from_host;
  logic [10:0] tcp_payload;
  logic        is_tcp, is_gateway, is_echo, from_host;
  logic        tcp_length_ok, udp_length_ok, has_command;
  logic [7:0]  command_total;
  logic        tcp_candidate, udp_candidate, udp_unsummed, icmp_candidate;
  logic [15:0] l4_length;
  logic [25:0] l4_base, l4_total;
  logic [16:0] echo_partial;
  logic [15:0] echo_checksum;
  logic [16:0] ip_half, icmp_half, l4_half;
  logic [15:0] reply_ip_length, reply_udp_length;

  // Mark P_SUM and P_CHECK with three flops each, because each state loads
  // over a hundred flops. A frame's last byte always leads to P_SUM, since
  // bytes are taken in P_RECV only.
  localparam int STAGE_COPIES = 3;

  logic [STAGE_COPIES-1:0] sum_stage, check_stage;

  for (genvar copy = 0; copy < STAGE_COPIES; copy++) begin : g_stage_copy
    (* keep *) always_ff @(posedge clk125 or posedge rst)
      if (rst) sum_stage[copy] <= 1'b0;
      else     sum_stage[copy] <= take && byte_last;

    (* keep *) always_ff @(posedge clk125 or posedge rst)
      if (rst) check_stage[copy] <= 1'b0;
      else     check_stage[copy] <= sum_stage[copy];
  end

  // frame length
  always_ff @(posedge clk125)
    if (take && byte_last) frame_bytes <= index + 1'b1;

  // fold sums and compare each field alone, wide fields in 16-bit parts
  always_ff @(posedge clk125)
    if (sum_stage[0]) begin
      l4_length <= ip_length - 16'd20;
      l4_base   <= l4_sum + 26'(ip_protocol);
    end

  always_ff @(posedge clk125)
    if (sum_stage[1]) begin
      echo_partial <= {1'b0, ~icmp_checksum} + 17'h0F7FF;
      icmp_half    <= 17'(icmp_sum[15:0]) + 17'(icmp_sum[25:16]);
    end

  always_ff @(posedge clk125)
    if (sum_stage[2]) begin
      ip_half      <= 17'(ip_sum[15:0]) + 17'(ip_sum[23:16]);
      ipv4_type    <= ether_type == 16'h0800 && ip_version_ihl == 8'h45 && ip_fragment == 14'd0;
      ip_length_ok <= ip_length >= 16'd20;
      ip_fits      <= 16'(frame_bytes) >= ip_end;
      arp_type     <= ether_type == 16'h0806 && frame_bytes >= 11'(ARP_BYTES);
      arp_format   <= arp_htype == 16'd1 && arp_ptype == 16'h0800 && arp_hlen == 8'd6 && arp_plen == 8'd4;
      arp_request  <= arp_oper == 16'd1;
      arp_reply    <= arp_oper == 16'd2;
      is_tcp       <= ip_protocol == 8'd6;
      is_gateway   <= ip_protocol == 8'd17 && dst_port == GATEWAY_PORT;
      is_echo      <= ip_protocol == 8'd1 && icmp_type == 8'd8 && icmp_code == 8'd0;
      udp_unsummed <= udp_checksum == 16'd0;
      for (int part = 0; part < 3; part++) begin
        board_mac_hit[part] <= eth_dst[16*part +: 16] == cfg.board_mac[16*part +: 16];
        broadcast_hit[part] <= eth_dst[16*part +: 16] == 16'hFFFF;
      end
      for (int part = 0; part < 2; part++) begin
        board_ip_hit[part]  <= ip_dst[16*part +: 16] == cfg.board_ip[16*part +: 16];
        host_ip_hit[part]   <= ip_src[16*part +: 16] == cfg.host_ip[16*part +: 16];
        arp_board_hit[part] <= arp_tpa[16*part +: 16] == cfg.board_ip[16*part +: 16];
        arp_host_hit[part]  <= arp_spa[16*part +: 16] == cfg.host_ip[16*part +: 16];
      end
    end

  // combine the field checks
  always_ff @(posedge clk125)
    if (check_stage[0]) begin
      l4_total <= l4_base + 26'(l4_length);
      ip_fold  <= ip_half[15:0] + 16'(ip_half[16]);
    end

  always_ff @(posedge clk125)
    if (check_stage[1]) begin
      icmp_fold          <= icmp_half[15:0] + 16'(icmp_half[16]);
      echo_checksum      <= ~(echo_partial[15:0] + 16'(echo_partial[16]));
      dst_ok             <= &board_mac_hit || &broadcast_hit;
      to_board_ip        <= &board_ip_hit;
      from_host          <= &host_ip_hit;
      arp_request_for_us <= arp_type && arp_format && arp_request && &arp_board_hit;
      arp_from_host      <= arp_type && arp_format && (arp_request || arp_reply) && &arp_host_hit;
      tcp_length_ok      <= tcp_offset >= 4'd5 && l4_length >= 16'({tcp_offset, 2'b00});
      udp_length_ok      <= l4_length >= 16'd8 && l4_length <= 16'(8 + GATEWAY_MAX);
      has_command        <= l4_length >= 16'd16;
    end

  always_ff @(posedge clk125)
    if (check_stage[2]) begin
      tcp_payload      <= 11'(l4_length) - {5'd0, tcp_offset, 2'b00};
      command_total    <= 8'((l4_length - 16'd8) >> 3);
      reply_udp_length <= {l4_length[15:3], 3'b000};
      reply_ip_length  <= {l4_length[15:3], 3'b000} + 16'd20;
    end

  always_ff @(posedge clk125) begin
    // check the IP header, start the layer 4 fold
    if (state == P_FOLD) begin
      l4_half <= 17'(l4_total[15:0]) + 17'(l4_total[25:16]);
      ip_ok   <= ipv4_type && to_board_ip && ip_length_ok && ip_fits && ip_fold == 16'hFFFF;
    end

    // judge every protocol but its layer 4 sum
    if (state == P_MATCH) begin
      l4_fold        <= l4_half[15:0] + 16'(l4_half[16]);
      tcp_candidate  <= dst_ok && ip_ok && is_tcp && from_host && conn_found && tcp_length_ok;
      udp_candidate  <= dst_ok && ip_ok && is_gateway && udp_length_ok;
      icmp_candidate <= dst_ok && ip_ok && is_echo && icmp_fold == 16'hFFFF;
    end
  end

  // A gateway reply carries whole commands only, so its lengths are cut to a
  // multiple of 8 and its IP checksum is updated for the new length. The
  // header and lengths hold from P_CHECK to the end of the reply, and the
  // checksum is needed from its 24th byte on.
  logic [16:0] reply_sum_a, reply_half;
  logic [17:0] reply_sum_b;
  logic [15:0] reply_ip_csum;

  always_ff @(posedge clk125) begin
    reply_sum_a   <= {1'b0, ~ip_checksum} + {1'b0, ~ip_length};
    reply_sum_b   <= 18'(reply_sum_a) + 18'(reply_ip_length);
    reply_half    <= 17'(reply_sum_b[15:0]) + 17'(reply_sum_b[17:16]);
    reply_ip_csum <= ~(reply_half[15:0] + 16'(reply_half[16]));
  end

  logic tcp_match, udp_match, icmp_match;
  assign tcp_match  = tcp_candidate && l4_fold == 16'hFFFF;
  assign udp_match  = udp_candidate && (udp_unsummed || l4_fold == 16'hFFFF);
  assign icmp_match = icmp_candidate;

  // Settle the outcome in P_JUDGE, in its order of priority, so that each
  // flag is high in P_DECIDE only and drives its loads from a flop. The
  // segment fields take three copies of their flag.
  localparam int SEG_COPIES = 3;

  logic                  accept_tcp, accept_arp, accept_icmp, accept_udp, learn_host;
  logic [SEG_COPIES-1:0] seg_load;
  logic                  judging, arp_wanted;

  assign judging    = state == P_JUDGE;
  assign arp_wanted = dst_ok && arp_request_for_us;

  always_ff @(posedge clk125 or posedge rst)
    if (rst) begin
      accept_tcp  <= 1'b0;
      accept_arp  <= 1'b0;
      accept_icmp <= 1'b0;
      accept_udp  <= 1'b0;
      learn_host  <= 1'b0;
    end else begin
      accept_tcp  <= judging && tcp_match;
      accept_arp  <= judging && !tcp_match && arp_wanted;
      accept_icmp <= judging && !tcp_match && !arp_wanted && icmp_match;
      accept_udp  <= judging && !tcp_match && !arp_wanted && !icmp_match && udp_match;
      learn_host  <= judging && dst_ok && arp_from_host;
    end

  for (genvar copy = 0; copy < SEG_COPIES; copy++) begin : g_seg_copy
    (* keep *) always_ff @(posedge clk125 or posedge rst)
      if (rst) seg_load[copy] <= 1'b0;
      else     seg_load[copy] <= judging && tcp_match;
  end

  // ---------------------------------------------------------------
  // Control
  // ---------------------------------------------------------------

  logic         stream_arp, arp_probe;
  logic [7:0]   arp_lanes_q0 [6];
  logic [2:0]   arp_word_q0;
  logic [7:0]   arp_byte_q1;

  // ARP request for the host, or reply to one. The header stays in place
  // until the reply is sent, so its fields are read from there.
  logic [7:0] arp_bytes [48];

  always_comb begin
    for (int k = 0; k < 48; k++) arp_bytes[k] = 8'h00;
    for (int k = 0; k < 6; k++) begin
      arp_bytes[k]      = arp_probe ? 8'hFF : arp_sha[8*(5-k) +: 8];
      arp_bytes[6 + k]  = cfg.board_mac[8*(5-k) +: 8];
      arp_bytes[22 + k] = cfg.board_mac[8*(5-k) +: 8];
      arp_bytes[32 + k] = arp_probe ? 8'h00 : arp_sha[8*(5-k) +: 8];
    end
    for (int k = 0; k < 4; k++) begin
      arp_bytes[28 + k] = cfg.board_ip[8*(3-k) +: 8];
      arp_bytes[38 + k] = arp_probe ? cfg.host_ip[8*(3-k) +: 8] : arp_spa[8*(3-k) +: 8];
    end
    arp_bytes[12] = 8'h08;
    arp_bytes[13] = 8'h06;
    arp_bytes[15] = 8'h01;
    arp_bytes[16] = 8'h08;
    arp_bytes[18] = 8'h06;
    arp_bytes[19] = 8'h04;
    arp_bytes[21] = arp_probe ? 8'h01 : 8'h02;
  end
  logic [10:0]  stream_index, stream_left;
  logic         stream_issue, stream_udp, stream_more, stream_final;
  logic [7:0]   commands_left;
  logic [10:0]  command_base;
  logic [3:0]   gw_step;
  logic [63:0]  gw_word;

  localparam int OUT_BITS = 3;
  logic [OUT_BITS:0] out_count;
  logic [1:0]        in_flight;
  logic              valid_q0, valid_q1, last_q0, last_q1, override_q1;
  logic [7:0]        override_byte_q1;
  logic [63:0]       override_word_q0;
  logic [7:0]        override_lanes_q0;
  logic [2:0]        override_lane_q0;
  logic              out_valid, out_last;
  logic [7:0]        out_data;

  assign in_flight    = 2'(valid_q0) + 2'(valid_q1);
  assign stream_issue = state == P_STREAM && stream_more &&
                        (4'(out_count) + 4'(in_flight) < 4'((1 << OUT_BITS) - 1));

  // Reply byte overrides are arranged in eight-byte words, so the select is
  // split over the two stages of the buffer read.
  logic [7:0]  override_bytes [64];
  logic [63:0] override_mask;
  logic [63:0] override_words [8];

  always_comb begin
    for (int k = 0; k < 64; k++) override_bytes[k] = 8'h00;
    override_mask = '0;
    for (int k = 0; k < 6; k++) begin
      override_bytes[k]     = eth_src[8*(5-k) +: 8];
      override_bytes[6 + k] = cfg.board_mac[8*(5-k) +: 8];
    end
    for (int k = 0; k < 4; k++) begin
      override_bytes[26 + k] = ip_dst[8*(3-k) +: 8];
      override_bytes[30 + k] = ip_src[8*(3-k) +: 8];
    end
    override_mask[33:0] = 34'h3_FC00_0FFF;
    if (stream_udp) begin
      override_bytes[16] = reply_ip_length[15:8];
      override_bytes[17] = reply_ip_length[7:0];
      override_bytes[24] = reply_ip_csum[15:8];
      override_bytes[25] = reply_ip_csum[7:0];
      override_bytes[34] = dst_port[15:8];
      override_bytes[35] = dst_port[7:0];
      override_bytes[36] = src_port[15:8];
      override_bytes[37] = src_port[7:0];
      override_bytes[38] = reply_udp_length[15:8];
      override_bytes[39] = reply_udp_length[7:0];
      override_mask[17:16] = 2'b11;
      override_mask[25:24] = 2'b11;
      override_mask[41:34] = 8'hFF;
    end else begin
      override_bytes[36] = echo_checksum[15:8];
      override_bytes[37] = echo_checksum[7:0];
      override_mask[37:34] = 4'b1101;
    end
  end

  for (genvar g = 0; g < 8; g++) begin : g_override_word
    for (genvar j = 0; j < 8; j++) begin : g_byte
      assign override_words[g][8*j +: 8] = override_bytes[8*g + j];
    end
  end

  // probe request and gateway answer, registered on entry
  logic        probe_q, gw_rsp_valid_q;
  logic [63:0] gw_rsp_q;

  always_ff @(posedge clk125 or posedge rst)
    if (rst) begin
      probe_q        <= 1'b0;
      gw_rsp_valid_q <= 1'b0;
    end else begin
      probe_q        <= probe_req;
      gw_rsp_valid_q <= gw_rsp_valid;
    end

  always_ff @(posedge clk125)
    if (gw_rsp_valid) gw_rsp_q <= gw_rsp;

  // reply stream, sent through a register stage
  logic       send_valid, send_ready, send_last;
  logic [7:0] send_data;

  // Bytes are taken in P_RECV only, until a frame ends or a probe starts.
  logic probe_start;

  assign probe_start    = probe_pending && between_frames && !take;
  assign accepting_next = state == P_RECV && !probe_start && !(take && byte_last);

  // frame sequence
  always_ff @(posedge clk125 or posedge rst)
    if (rst) begin
      state          <= P_RECV;
      accepting      <= 1'b0;
      seg_valid      <= 1'b0;
      frame_seen     <= 1'b0;
      host_mac_valid <= 1'b0;
      probe_pending  <= 1'b0;
      gw_req_valid   <= 1'b0;
      valid_q0       <= 1'b0;
      valid_q1       <= 1'b0;
    end else begin
      accepting  <= accepting_next;
      frame_seen <= 1'b0;
      if (probe_q) probe_pending <= 1'b1;
      if (learn_host) host_mac_valid <= 1'b1;
      valid_q0 <= stream_issue;
      valid_q1 <= valid_q0;
      if (gw_req_valid && gw_req_ready) gw_req_valid <= 1'b0;

      case (state)
        P_RECV:
          if (probe_start) begin
            probe_pending <= 1'b0;
            state         <= P_PROBE;
          end else if (take && byte_last) begin
            state <= P_SUM;
          end

        P_PROBE: state <= P_STREAM;
        P_SUM:   state <= P_CHECK;
        P_CHECK: state <= P_FOLD;
        P_FOLD:  state <= P_MATCH;
        P_MATCH: state <= P_JUDGE;
        P_JUDGE: state <= P_DECIDE;

        // act on the frame
        P_DECIDE: begin
          frame_seen <= dst_ok;
          state <= P_RECV;
          if (accept_tcp) begin
            seg_valid <= 1'b1;
            state     <= P_SEG;
          end else if (accept_arp || accept_icmp) begin
            state <= P_STREAM;
          end else if (accept_udp) begin
            state <= has_command ? P_GW_READ : P_STREAM;
          end
        end

        P_SEG:
          if (seg_ready) begin
            seg_valid <= 1'b0;
            state     <= P_RECV;
          end

        P_STREAM:
          if (send_valid && send_ready && send_last) state <= P_RECV;

        // read one command, eight bytes from the buffer
        P_GW_READ:
          if (gw_step == 4'd9) begin
            gw_req_valid <= 1'b1;
            state        <= P_GW_REQ;
          end

        // The request leaves from its own flop, so the state follows it a
        // cycle after the gateway takes it. The answer comes later still.
        P_GW_REQ:
          if (!gw_req_valid) state <= P_GW_RSP;

        P_GW_RSP:
          if (gw_rsp_valid_q) state <= P_GW_WRITE;

        // write the answer over the command
        P_GW_WRITE:
          if (gw_step == 4'd7) state <= (commands_left == 8'd1) ? P_STREAM : P_GW_READ;

        default: state <= P_RECV;
      endcase
    end

  // Stream bounds. The bytes left are counted down, and their compares are
  // kept in flops, because they gate every issue.
  logic [10:0] stream_end;

  always_comb begin
    stream_end = 11'(ip_end);
    if (state == P_PROBE || accept_arp) stream_end = 11'(ARP_BYTES);
    else if (accept_udp)                stream_end = 11'(reply_ip_length + 16'd14);
  end

  // One-hot copies of stream_index[2:0] and [5:3] select the reply bytes,
  // because they map to fewer and shallower LUTs than a binary select.
  logic [7:0] byte_hot, word_hot;

  always_ff @(posedge clk125)
    if (state == P_PROBE || state == P_DECIDE) begin
      stream_index <= '0;
      stream_left  <= stream_end;
      stream_more  <= stream_end != 11'd0;
      stream_final <= stream_end == 11'd1;
      byte_hot     <= 8'd1;
      word_hot     <= 8'd1;
    end else if (stream_issue) begin
      stream_index <= stream_index + 1'b1;
      stream_left  <= stream_left - 1'b1;
      stream_more  <= !stream_final;
      stream_final <= stream_left == 11'd2;
      byte_hot     <= {byte_hot[6:0], byte_hot[7]};
      if (byte_hot[7]) word_hot <= {word_hot[6:0], word_hot[7]};
    end

  logic [63:0] override_pick;
  logic [7:0]  arp_pick [6];

  always_comb begin
    override_pick = '0;
    for (int g = 0; g < 8; g++) if (word_hot[g]) override_pick |= override_words[g];
    for (int w = 0; w < 6; w++) begin
      arp_pick[w] = 8'h00;
      for (int k = 0; k < 8; k++) if (byte_hot[k]) arp_pick[w] |= arp_bytes[8*w + k];
    end
  end

  // frame datapath, loaded before every use
  always_ff @(posedge clk125) begin
    last_q0           <= stream_issue && stream_final;
    override_word_q0  <= override_pick;
    override_lanes_q0 <= (stream_index < 11'd64) ? override_mask[8*stream_index[5:3] +: 8] : 8'h00;
    override_lane_q0  <= stream_index[2:0];
    last_q1           <= last_q0;
    override_q1       <= override_lanes_q0[override_lane_q0];
    override_byte_q1  <= override_word_q0[8*override_lane_q0 +: 8];

    // ARP bytes, selected over the same two stages
    arp_lanes_q0 <= arp_pick;
    arp_word_q0  <= stream_index[5:3];
    arp_byte_q1  <= (arp_word_q0 < 3'd6) ? arp_lanes_q0[arp_word_q0] : 8'h00;

    // reply kind
    if (state == P_PROBE) begin
      stream_arp <= 1'b1;
      arp_probe  <= 1'b1;
    end
    if (accept_arp) begin
      stream_arp <= 1'b1;
      arp_probe  <= 1'b0;
    end
    if (accept_icmp) begin
      stream_arp <= 1'b0;
      stream_udp <= 1'b0;
    end
    if (accept_udp) begin
      stream_arp <= 1'b0;
      stream_udp <= 1'b1;
    end

    if (learn_host) host_mac <= arp_sha;

    // gateway command steps
    case (state)
      P_DECIDE: begin
        commands_left <= command_total;
        command_base  <= 11'd42;
        gw_step       <= '0;
      end

      P_GW_READ: gw_step <= gw_step + 1'b1;

      P_GW_RSP:
        if (gw_rsp_valid_q) gw_step <= '0;

      P_GW_WRITE: begin
        gw_step <= gw_step + 1'b1;
        if (gw_step == 4'd7) begin
          gw_step       <= '0;
          commands_left <= commands_left - 1'b1;
          command_base  <= command_base + 11'd8;
        end
      end

      default: ;
    endcase
  end

  // segment fields, one group for each copy of the load flag
  always_ff @(posedge clk125)
    if (seg_load[0]) begin
      seg.conn     <= conn_match;
      seg.fin      <= tcp_flags[0];
      seg.syn      <= tcp_flags[1];
      seg.rst      <= tcp_flags[2];
      seg.ack_flag <= tcp_flags[3];
      seg.seq      <= tcp_seq;
    end

  always_ff @(posedge clk125)
    if (seg_load[1]) begin
      seg.ack    <= tcp_ack;
      seg.window <= tcp_window;
    end

  always_ff @(posedge clk125)
    if (seg_load[2]) begin
      seg.mss_valid   <= mss_valid;
      seg.mss         <= mss;
      seg.ws_valid    <= ws_valid;
      seg.ws          <= ws;
      seg.payload_len <= tcp_payload;
    end

  // Decide the gateway word's loads a cycle ahead from the state, with a
  // copy of each flag for either half of the word.
  logic [1:0]  gw_shift, gw_rsp_wait;
  logic        gw_fill, gw_fill_next, gw_shift_next, gw_rsp_wait_next;
  logic [31:0] gw_half [2];
  logic [63:0] gw_shifted;

  assign gw_fill_next     = state == P_GW_READ && gw_step >= 4'd1 && gw_step <= 4'd8;
  assign gw_shift_next    = gw_fill_next || (state == P_GW_RSP && gw_rsp_valid_q) ||
                            (state == P_GW_WRITE && gw_step != 4'd7);
  assign gw_rsp_wait_next = (state == P_GW_REQ && !gw_req_valid) || (state == P_GW_RSP && !gw_rsp_valid_q);

  always_ff @(posedge clk125 or posedge rst)
    if (rst) gw_fill <= 1'b0;
    else     gw_fill <= gw_fill_next;

  // read bytes shift in, answered words drain out
  assign gw_shifted = {gw_word[55:0], gw_fill ? buf_rdata : 8'h00};

  for (genvar half = 0; half < 2; half++) begin : g_gw_half
    (* keep *) always_ff @(posedge clk125 or posedge rst)
      if (rst) gw_shift[half] <= 1'b0;
      else     gw_shift[half] <= gw_shift_next;

    (* keep *) always_ff @(posedge clk125 or posedge rst)
      if (rst) gw_rsp_wait[half] <= 1'b0;
      else     gw_rsp_wait[half] <= gw_rsp_wait_next;

    always_ff @(posedge clk125)
      if (gw_rsp_wait[half]) begin
        if (gw_rsp_valid_q) gw_half[half] <= gw_rsp_q[32*half +: 32];
      end else if (gw_shift[half]) begin
        gw_half[half] <= gw_shifted[32*half +: 32];
      end
  end

  assign gw_word = {gw_half[1], gw_half[0]};
  assign gw_req = gw_word;

  // buffer ports
  always_comb begin
    buf_we    = take;
    buf_waddr = index;
    buf_wdata = byte_data;
    if (state == P_GW_WRITE) begin
      buf_we    = 1'b1;
      buf_waddr = command_base + 11'(gw_step[2:0]);
      buf_wdata = gw_word[63:56];
    end
    buf_raddr = stream_index;
    if (state == P_GW_READ) buf_raddr = command_base + 11'(gw_step[2:0]);
  end

  // reply output
  net_fifo #(.WIDTH(9), .ADDR_BITS(OUT_BITS)) u_out (
    .clk(clk125), .rst(rst),
    .wr_valid(valid_q1),
    .wr_data({last_q1, stream_arp ? arp_byte_q1 : override_q1 ? override_byte_q1 : buf_rdata}),
    .rd_valid(out_valid), .rd_ready(send_ready && state == P_STREAM), .rd_data({out_last, out_data}),
    .count(out_count));

  assign send_valid = state == P_STREAM && out_valid;
  assign send_data  = out_data;
  assign send_last  = out_last;

  skid_buffer #(.WIDTH(9)) u_reply_out (
    .clk(clk125), .rst(rst),
    .in_valid(send_valid), .in_ready(send_ready), .in_data({send_last, send_data}),
    .out_valid(reply_valid), .out_ready(reply_ready), .out_data({reply_last, reply_data}));

endmodule
