// TCP sender engine

module tcp_engine
  import readout_pkg::*;
  import engine_pkg::*;
#(
  /* verilator lint_off UNUSEDPARAM */
  // Every port runs the same engine. The parameter only names the instance.
  parameter int PORT = 0
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        rx_valid,
  output logic        rx_ready,
  input  rx_seg_t     rx,

  input  logic        upd_valid,
  output logic        upd_ready,
  input  ring_upd_t   upd,

  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  engine_cmd_t cmd,

  output logic        desc_valid,
  input  logic        desc_ready,
  output seg_desc_t   desc,
  input  logic [4:0]  desc_free,

  output logic        una_valid,
  input  logic        una_ready,
  output una_upd_t    una,

  output logic        ready,
  output logic        outstanding,
  output logic [3:0]  open_count
);

  typedef struct packed {
    event_kind_t kind;
    logic [2:0]  conn;
    cmd_code_t   code;
    rx_seg_t     rx;
    ring_upd_t   upd;
  } event_t;

  // -------------------------------------------------------------------
  // Time base
  // -------------------------------------------------------------------

  logic [31:0] cycles;
  logic [5:0]  prescale;
  logic [12:0] now;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      cycles   <= '0;
      prescale <= '0;
      now      <= '0;
    end else begin
      cycles   <= cycles + 1'b1;
      prescale <= prescale + 1'b1;
      if (prescale == 6'd63) now <= now + 1'b1;
    end

  // -------------------------------------------------------------------
  // Configuration
  // -------------------------------------------------------------------

  logic [7:0]  enable_mask;
  logic [6:0]  coal_ticks;
  logic [11:0] rto_min, rto_max, rto_init, holdoff;
  logic        outage;

  // Round microseconds up to ticks of 1.024 us: us - floor(3 us / 128).
  // Timer values are limited to 4095 ticks so that 13-bit time stamps
  // never wrap before a check.
  function automatic logic [11:0] us_to_ticks(input logic [31:0] us);
    logic [33:0] triple;
    logic [33:0] ticks;
    triple = {2'b0, us} + {1'b0, us, 1'b0};
    ticks  = {2'b0, us} - (triple >> 7);
    return (ticks > 34'd4095) ? 12'd4095 : ticks[11:0];
  endfunction

  logic [11:0] cmd_ticks, rto_ticks;
  logic [31:0] coal_us;

  // A zero RTO would fire on every visit, so RTO limits are one tick or more
  assign cmd_ticks = us_to_ticks(cmd.value);
  assign rto_ticks = (cmd_ticks == '0) ? 12'd1 : cmd_ticks;
  assign coal_us   = (cmd.value > 32'd100) ? 32'd100 : cmd.value;

  // -------------------------------------------------------------------
  // S0 select and read
  // -------------------------------------------------------------------

  logic        init_busy;
  logic [2:0]  init_index;
  logic [2:0]  service_conn;
  logic        walk_busy;
  logic [2:0]  walk_conn;
  cmd_code_t   walk_code;

  logic        s1_valid, s2_valid, s3_valid;
  logic        s1_emit, s2_emit, s3_emit;
  event_t      s1_event, s2_event;
  logic [2:0]  s3_conn;

  logic [2:0]  pending_desc;
  logic        room_one, room_two;
  logic        cmd_config, cmd_walk, cmd_abort;
  logic        take_walk, take_rx, take_upd, take_cmd, take_service;
  logic        s0_valid, s0_emit;
  event_t      s0_event;

  // Count descriptors that events already in S1 to S3 may still emit
  assign pending_desc = 3'(s1_valid && s1_emit) + 3'(s2_valid && s2_emit) + 3'(s3_valid && s3_emit);

  // An event that can emit a descriptor enters only when the descriptor
  // FIFO keeps a free entry for it after every event ahead of it. A
  // service event also leaves one entry for a received segment.
  assign room_one = desc_ready && ({2'b0, pending_desc} < desc_free);
  assign room_two = desc_ready && ({2'b0, pending_desc} + 5'd1 < desc_free);

  // Decode commands
  assign cmd_walk   = (cmd.code == CMD_OUTAGE) || (cmd.code == CMD_RETURN);
  assign cmd_abort  = (cmd.code == CMD_ABORT);
  assign cmd_config = !cmd_walk && !cmd_abort;

  // Pick one event: segments, tail updates, commands, then service.
  // An outage or return command is taken whole and then visits the
  // eight connections on consecutive cycles ahead of every other event,
  // so that it acts on the whole port at the cycle it is accepted.
  assign take_walk    = ready && walk_busy;
  assign take_rx      = ready && !walk_busy && rx_valid && room_one;
  assign take_upd     = ready && !walk_busy && !take_rx && upd_valid;
  assign take_cmd     = ready && !walk_busy && !take_rx && !take_upd && cmd_valid &&
                        (!cmd_abort || room_one);
  assign take_service = ready && !walk_busy && !take_rx && !take_upd && !take_cmd && room_two;

  assign rx_ready  = take_rx;
  assign upd_ready = take_upd;
  assign cmd_ready = take_cmd;

  assign s0_valid = take_walk || take_rx || take_upd || (take_cmd && !cmd_config) || take_service;
  assign s0_emit  = take_rx || take_service || (take_cmd && cmd_abort);

  always_comb begin
    s0_event      = '0;
    s0_event.rx   = rx;
    s0_event.upd  = upd;
    s0_event.code = cmd.code;
    if (take_walk) begin
      s0_event.kind = EV_CMD;
      s0_event.conn = walk_conn;
      s0_event.code = walk_code;
    end else if (take_rx) begin
      s0_event.kind = EV_RX;
      s0_event.conn = rx.conn;
    end else if (take_upd) begin
      s0_event.kind = EV_UPD;
      s0_event.conn = upd.conn;
    end else if (take_cmd) begin
      s0_event.kind = EV_CMD;
      s0_event.conn = cmd_walk ? 3'd0 : cmd.conn;
    end else begin
      s0_event.kind = EV_SERVICE;
      s0_event.conn = service_conn;
    end
  end

  // Apply configuration and walk the port for outage commands
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      enable_mask  <= 8'hFF;
      coal_ticks   <= 7'd98;
      rto_min      <= 12'd196;
      rto_max      <= 12'd977;
      rto_init     <= RTO_INITIAL;
      holdoff      <= 12'd977;
      outage       <= 1'b0;
      walk_busy    <= 1'b0;
      walk_conn    <= '0;
      walk_code    <= CMD_OUTAGE;
      service_conn <= '0;
    end else begin
      if (take_service) service_conn <= service_conn + 1'b1;
      if (take_walk) begin
        walk_conn <= walk_conn + 1'b1;
        if (walk_conn == 3'd7) walk_busy <= 1'b0;
      end
      if (take_cmd) begin
        if (cmd_walk) begin
          walk_busy <= 1'b1;
          walk_conn <= 3'd1;
          walk_code <= cmd.code;
        end
        unique case (cmd.code)
          CMD_ENABLE:   enable_mask <= cmd.value[7:0];
          CMD_COALESCE: coal_ticks  <= 7'(us_to_ticks(coal_us));
          CMD_RTO_MIN:  rto_min     <= rto_ticks;
          CMD_RTO_MAX: begin
            rto_max  <= rto_ticks;
            rto_init <= (rto_ticks < RTO_INITIAL) ? rto_ticks : RTO_INITIAL;
          end
          CMD_HOLDOFF:  holdoff     <= cmd_ticks;
          CMD_OUTAGE:   outage      <= 1'b1;
          CMD_RETURN:   outage      <= 1'b0;
          default: ;
        endcase
      end
    end

  // -------------------------------------------------------------------
  // Row memory and reset rewrite
  // -------------------------------------------------------------------

  row_t        ram_q;
  row_t        s3_row;
  logic        ram_we;
  logic [2:0]  ram_waddr;
  row_t        ram_wdata;

  assign ram_we    = init_busy || s3_valid;
  assign ram_waddr = init_busy ? init_index : s3_conn;
  assign ram_wdata = init_busy ? row_t'('0) : s3_row;

  engine_row_ram #(.WIDTH(ROW_BITS)) u_rows (
    .clk     (clk),
    .rd_addr (s0_event.conn),
    .rd_data (ram_q),
    .wr_en   (ram_we),
    .wr_addr (ram_waddr),
    .wr_data (ram_wdata)
  );

  // Rewrite every row as CLOSED before any event is taken
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      init_busy  <= 1'b1;
      init_index <= '0;
      ready      <= 1'b0;
    end else if (init_busy) begin
      init_index <= init_index + 1'b1;
      if (init_index == 3'd7) begin
        init_busy <= 1'b0;
        ready     <= 1'b1;
      end
    end

  // -------------------------------------------------------------------
  // S1 register with forwarding
  // -------------------------------------------------------------------

  row_t        s2_next;
  logic        prev_valid;
  logic [2:0]  prev_conn;
  row_t        prev_row;
  row_t        s1_row;
  row_t        s2_row;
  logic [16:0] s2_window;
  logic [31:0] s1_ack_diff;
  logic [31:0] s2_ack_diff;
  logic        s2_una_from_ack, s2_una_from_open;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      s1_valid <= 1'b0;
      s1_emit  <= 1'b0;
    end else begin
      s1_valid <= s0_valid;
      s1_emit  <= s0_emit;
    end

  always_ff @(posedge clk)
    if (s0_valid) s1_event <= s0_event;

  // Take the newest copy of the row, matched on connection
  always_comb begin
    if (s2_valid && s2_event.conn == s1_event.conn)
      s1_row = s2_next;
    else if (s3_valid && s3_conn == s1_event.conn)
      s1_row = s3_row;
    else if (prev_valid && prev_conn == s1_event.conn)
      s1_row = prev_row;
    else
      s1_row = ram_q;
  end

  // Subtract una from the acknowledgment here. When the row comes from
  // S2, una is one of three values known at the start of the cycle, so
  // all three differences are formed and the S2 result only selects one.
  always_comb begin
    logic [31:0] una_held;
    if (s3_valid && s3_conn == s1_event.conn)
      una_held = s3_row.una_seq;
    else if (prev_valid && prev_conn == s1_event.conn)
      una_held = prev_row.una_seq;
    else
      una_held = ram_q.una_seq;

    if (!(s2_valid && s2_event.conn == s1_event.conn))
      s1_ack_diff = s1_event.rx.ack - una_held;
    else if (s2_una_from_ack)
      s1_ack_diff = s1_event.rx.ack - s2_event.rx.ack;
    else if (s2_una_from_open)
      s1_ack_diff = s1_event.rx.ack - (cycles + 1'b1);
    else
      s1_ack_diff = s1_event.rx.ack - s2_row.una_seq;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      s2_valid <= 1'b0;
      s2_emit  <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
      s2_emit  <= s1_emit;
    end

  always_ff @(posedge clk)
    if (s1_valid) begin
      s2_event  <= s1_event;
      s2_row      <= s1_row;
      s2_ack_diff <= s1_ack_diff;
    end

  // -------------------------------------------------------------------
  // S2 compute
  // -------------------------------------------------------------------

  row_t        r;
  /* verilator lint_off UNUSEDSIGNAL */
  // The connection number of a segment is used in S0
  rx_seg_t     seg;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        s2_desc_valid;
  seg_desc_t   s2_desc;
  logic        s2_una_valid;
  logic [31:0] s2_una;

  assign r   = s2_row;
  assign seg = s2_event.rx;

  // Acknowledgment arithmetic
  logic [31:0] ack_diff;
  logic [16:0] acked;
  logic        ack_same, ack_new, ack_covers_header;
  logic        rst_in_window;
  logic [16:0] acked_or_mss;
  logic [17:0] cwnd_slow, cwnd_step;
  logic [17:0] acked_sum;
  logic [18:0] acked_excess;
  logic [16:0] cwnd_after_ack, bytes_after_ack;
  logic [16:0] loss_thresh;
  logic [16:0] two_mss;

  // Scale the advertised window, which a SYN-ACK carries unscaled. This
  // stays in S2 because the row from the RAM arrives late in S1.
  logic [31:0] window_shifted;

  assign window_shifted    = {16'b0, seg.window} << (seg.syn ? 4'd0 : r.wscale);
  assign s2_window         = (window_shifted[31:17] != '0) ? WINDOW_LIMIT : window_shifted[16:0];

  assign ack_diff          = s2_ack_diff;
  assign s2_una            = r.una_off + {15'b0, acked};
  assign acked             = ack_diff[16:0];
  assign ack_same          = (ack_diff == '0);
  assign ack_new           = (ack_diff[31:17] == '0) && (acked != '0) && (acked <= r.sent);
  assign ack_covers_header = r.hdr_acked || (acked >= HEADER_BYTES);
  assign rst_in_window     = (seg.seq == r.rcv_nxt);

  // Grow the window by slow start or by byte counting
  assign acked_or_mss = (acked < {6'b0, r.mss}) ? acked : {6'b0, r.mss};
  assign cwnd_slow    = {1'b0, r.cwnd} + {1'b0, acked_or_mss};
  assign cwnd_step    = {1'b0, r.cwnd} + {7'b0, r.mss};
  assign acked_sum    = {1'b0, r.bytes_acked} + {1'b0, acked};
  assign acked_excess = {1'b0, acked_sum} - {2'b0, r.cwnd};

  always_comb begin
    if (r.cwnd < r.ssthresh) begin
      cwnd_after_ack  = cwnd_slow[17] ? WINDOW_LIMIT : cwnd_slow[16:0];
      bytes_after_ack = r.bytes_acked;
    end else if (!acked_excess[18]) begin
      cwnd_after_ack  = cwnd_step[17] ? WINDOW_LIMIT : cwnd_step[16:0];
      bytes_after_ack = (acked_excess[18:17] != '0) ? WINDOW_LIMIT : acked_excess[16:0];
    end else begin
      cwnd_after_ack  = r.cwnd;
      bytes_after_ack = acked_sum[16:0];
    end
  end

  // Take half the flight, at least two MSS, after a loss
  assign two_mss     = {5'b0, r.mss, 1'b0};
  assign loss_thresh = ((r.flight >> 1) > two_mss) ? (r.flight >> 1) : two_mss;

  // Retransmission timeout from the estimate, and its backoff
  logic [13:0] rto_sum;
  logic [11:0] rto_estimate;
  logic [12:0] rto_twice;
  logic [11:0] rto_backoff;

  assign rto_sum = {2'b0, r.srtt} + {r.rttvar, 2'b0};

  always_comb begin
    if (r.srtt == '0)                     rto_estimate = rto_init;
    else if (rto_sum > {2'b0, rto_max})   rto_estimate = rto_max;
    else if (rto_sum < {2'b0, rto_min})   rto_estimate = rto_min;
    else                                  rto_estimate = rto_sum[11:0];
  end

  assign rto_twice   = {r.rto, 1'b0};
  assign rto_backoff = (rto_twice > {1'b0, rto_max}) ? rto_max : rto_twice[11:0];

  // Timer check
  logic [12:0] timer_elapsed;
  logic [11:0] timer_length;
  logic        expired;
  logic [6:0]  coal_elapsed;
  logic        coal_expired;
  logic [11:0] rtt_sample;

  assign timer_elapsed = now - r.timer_start;
  assign timer_length  = r.syn_retry ? rto_min : r.rto;
  assign expired       = r.timer_on && (timer_elapsed >= {1'b0, timer_length});
  assign coal_elapsed  = now[6:0] - r.coal_start;
  assign coal_expired  = (coal_elapsed >= coal_ticks);
  assign rtt_sample    = now[11:0] - r.rtt_time;

  // Round-trip estimate steps: srtt and the deviation first, then rttvar
  logic        [12:0] rtt_delta;
  logic        [11:0] srtt_next;
  logic signed [12:0] rtt_spread;

  assign rtt_delta  = {1'b0, r.rtt_time} - {1'b0, r.srtt};
  assign srtt_next  = r.srtt + {{2{rtt_delta[12]}}, rtt_delta[12:3]};
  assign rtt_spread = $signed({1'b0, r.rtt_time}) - $signed({1'b0, r.rttvar});

  // Segment pick: the new flight is the least of cwnd, the host's window,
  // the backlog and one MSS past the current flight
  logic [17:0] mss_end;
  logic        mss_le_cwnd, mss_le_wnd, mss_le_backlog;
  logic        cwnd_le_wnd, cwnd_le_backlog, wnd_le_backlog;
  logic [16:0] pick_end;
  logic [10:0] pick_len;
  logic        pick_room, pick_full, pick_resend, pick_send;
  logic        header_room;

  assign mss_end         = {1'b0, r.flight} + {7'b0, r.mss};
  assign mss_le_cwnd     = mss_end <= {1'b0, r.cwnd};
  assign mss_le_wnd      = mss_end <= {1'b0, r.wnd};
  assign mss_le_backlog  = mss_end <= {1'b0, r.backlog};
  assign cwnd_le_wnd     = r.cwnd <= r.wnd;
  assign cwnd_le_backlog = r.cwnd <= r.backlog;
  assign wnd_le_backlog  = r.wnd <= r.backlog;

  // Compare every candidate with snd_max in parallel, so that the new
  // snd_max does not wait for the chosen end
  logic pick_beyond;

  always_comb begin
    if (mss_le_cwnd && mss_le_wnd && mss_le_backlog) begin
      pick_end    = mss_end[16:0];
      pick_len    = r.mss;
      pick_beyond = mss_end > {1'b0, r.sent};
    end else if (cwnd_le_wnd && cwnd_le_backlog) begin
      pick_end    = r.cwnd;
      pick_len    = 11'(r.cwnd - r.flight);
      pick_beyond = r.cwnd > r.sent;
    end else if (wnd_le_backlog) begin
      pick_end    = r.wnd;
      pick_len    = 11'(r.wnd - r.flight);
      pick_beyond = r.wnd > r.sent;
    end else begin
      pick_end    = r.backlog;
      pick_len    = 11'(r.backlog - r.flight);
      pick_beyond = r.backlog > r.sent;
    end
  end

  assign pick_room   = (r.cwnd > r.flight) && (r.wnd > r.flight) && (r.backlog > r.flight);
  assign pick_full   = mss_le_cwnd && mss_le_wnd && mss_le_backlog;
  assign pick_resend = r.flight < r.sent;
  assign pick_send   = pick_room && (pick_full || pick_resend || coal_expired);
  assign header_room = (r.cwnd >= HEADER_BYTES) && (r.wnd >= HEADER_BYTES);

  // Host options of a SYN-ACK
  logic [10:0] host_mss;
  logic [3:0]  host_wscale;

  always_comb begin
    if (!seg.mss_valid)                    host_mss = MSS_DEFAULT;
    else if (seg.mss > {5'b0, MSS_LOCAL})  host_mss = MSS_LOCAL;
    else if (seg.mss < {5'b0, MSS_FLOOR})  host_mss = MSS_FLOOR;
    else                                   host_mss = seg.mss[10:0];
    if (!seg.ws_valid)                     host_wscale = 4'd0;
    else if (seg.ws > 4'd14)               host_wscale = 4'd14;
    else                                   host_wscale = seg.ws;
  end

  // Start a segment descriptor
  function automatic seg_desc_t make_desc(input logic [2:0] conn, input seg_kind_t kind,
                                          input logic [31:0] seq, input logic [31:0] ack,
                                          input logic ack_flag, input logic [10:0] len,
                                          input logic [31:0] offset);
    seg_desc_t d;
    d.conn     = conn;
    d.kind     = kind;
    d.seq      = seq;
    d.ack      = ack;
    d.ack_flag = ack_flag;
    d.len      = len;
    d.offset   = offset;
    return d;
  endfunction


  // Data segment pick. Like an accepted acknowledgment, its row and
  // descriptor are formed apart and chosen last.
  row_t      picked;
  seg_desc_t picked_desc;
  logic      pick;

  assign pick = s2_valid && s2_event.kind == EV_SERVICE && r.state == ESTABLISHED &&
                enable_mask[s2_event.conn] && !expired && (r.hdr_acked || r.flight != '0) &&
                pick_send;

  always_comb begin
    picked        = r;
    picked_desc   = make_desc(s2_event.conn, SEG_DATA, r.una_seq + {15'b0, r.flight},
                              r.rcv_nxt, 1'b1, pick_len, r.una_off + {15'b0, r.flight});
    picked.flight = pick_end;
    if (pick_beyond) picked.sent = pick_end;
    if (!r.timer_on) begin
      picked.timer_on    = 1'b1;
      picked.timer_start = now;
    end
    if (!pick_resend && !r.rtt_on && r.rtt_phase == 2'd0) begin
      picked.rtt_on   = 1'b1;
      picked.rtt_time = now[11:0];
      picked.timed    = pick_end;
    end
  end

  // Accepted acknowledgment. Its row is formed apart and chosen last,
  // because the acceptance test is the latest signal of the stage.
  row_t accepted;
  logic accept;

  assign accept = s2_valid && s2_event.kind == EV_RX && r.state == ESTABLISHED && !seg.rst &&
                  !seg.syn && !seg.fin && seg.ack_flag && ack_new && ack_covers_header;

  always_comb begin
    accepted     = r;
    accepted.wnd = s2_window;

    // free the acknowledged bytes
    accepted.una_seq        = seg.ack;
    accepted.una_off        = s2_una;
    accepted.hdr_acked      = 1'b1;
    accepted.flight         = (acked >= r.flight) ? '0 : r.flight - acked;
    accepted.sent           = r.sent - acked;
    accepted.backlog        = r.backlog - acked;
    accepted.timed          = r.timed - acked;
    accepted.dup_acks       = '0;
    accepted.timer_on       = (r.sent != acked);
    accepted.timer_start    = now;
    accepted.rto            = rto_estimate;
    accepted.cwnd           = cwnd_after_ack;
    accepted.bytes_acked    = bytes_after_ack;
    accepted.saved_cwnd     = cwnd_after_ack;
    accepted.saved_ssthresh = r.ssthresh;

    // take a round-trip sample when the timed segment is covered
    if (r.rtt_on && acked >= r.timed) begin
      accepted.rtt_on = 1'b0;
      if (r.rtt_phase == 2'd0) begin
        accepted.rtt_time  = rtt_sample;
        accepted.rtt_phase = 2'd1;
      end
    end
  end

  always_comb begin
    row_t n;
    n             = r;
    s2_desc_valid = 1'b0;
    s2_desc       = '0;

    unique case (s2_event.kind)

      // ---------------------------------------------------------------
      EV_RX: begin
        unique case (r.state)
          SYN_SENT: begin
            if (seg.rst) begin
              // accept a RST that acknowledges the SYN
              if (seg.ack_flag && ack_same) begin
                n.state       = HOLDOFF;
                n.timer_on    = 1'b1;
                n.timer_start = now;
                n.rto         = holdoff;
                n.syn_retry   = 1'b0;
              end
            end else if (seg.ack_flag && !ack_same) begin
              // clear an old connection at the host, then send the SYN again
              s2_desc_valid = 1'b1;
              s2_desc       = make_desc(s2_event.conn, SEG_RST, seg.ack, '0, 1'b0, '0, '0);
              n.syn_retry   = 1'b1;
              n.timer_on    = 1'b1;
              n.timer_start = now;
            end else if (seg.ack_flag && seg.syn) begin
              // establish and acknowledge the SYN-ACK
              s2_desc_valid    = 1'b1;
              s2_desc          = make_desc(s2_event.conn, SEG_ACK, seg.ack, seg.seq + 1'b1, 1'b1, '0, '0);
              n.state          = ESTABLISHED;
              n.rcv_nxt        = seg.seq + 1'b1;
              n.mss            = host_mss;
              n.wscale         = host_wscale;
              n.wnd            = s2_window;
              n.cwnd           = {3'b0, host_mss, 3'b0} + {5'b0, host_mss, 1'b0};
              n.ssthresh       = WINDOW_LIMIT;
              n.bytes_acked    = '0;
              n.saved_cwnd     = {3'b0, host_mss, 3'b0} + {5'b0, host_mss, 1'b0};
              n.saved_ssthresh = WINDOW_LIMIT;
              n.flight         = '0;
              n.sent           = '0;
              n.dup_acks       = '0;
              n.timer_on       = 1'b0;
              n.syn_retry      = 1'b0;
              n.rtt_on         = 1'b0;
              n.rtt_phase      = '0;
              n.srtt           = '0;
              n.rttvar         = '0;
              n.rto            = rto_init;
              n.coal_start     = now[6:0];
            end
          end

          ESTABLISHED: begin
            if (seg.rst) begin
              if (rst_in_window) begin
                n.state       = HOLDOFF;
                n.timer_on    = 1'b1;
                n.timer_start = now;
                n.rto         = holdoff;
              end
            end else if (seg.syn) begin
              // answer a repeated SYN-ACK
              s2_desc_valid = 1'b1;
              s2_desc       = make_desc(s2_event.conn, SEG_ACK, r.una_seq + {15'b0, r.sent},
                                        r.rcv_nxt, 1'b1, '0, '0);
            end else if (seg.fin) begin
              // refuse a close with a RST, then reopen
              s2_desc_valid = 1'b1;
              s2_desc       = make_desc(s2_event.conn, SEG_RST,
                                        seg.ack_flag ? seg.ack : r.una_seq + {15'b0, r.sent},
                                        '0, 1'b0, '0, '0);
              n.state       = HOLDOFF;
              n.timer_on    = 1'b1;
              n.timer_start = now;
              n.rto         = holdoff;
            end else if (seg.ack_flag) begin
              n.wnd = s2_window;
              if (ack_same && seg.payload_len == '0 && r.flight != '0 &&
                  s2_window == r.wnd) begin
                // count duplicates, and resend at una on the third
                if (r.dup_acks != 2'd3) n.dup_acks = r.dup_acks + 1'b1;
                if (r.dup_acks == 2'd2) begin
                  n.ssthresh    = loss_thresh;
                  n.cwnd        = loss_thresh;
                  n.bytes_acked = '0;
                  n.rtt_on      = 1'b0;
                  s2_desc_valid = 1'b1;
                  if (!r.hdr_acked)
                    s2_desc = make_desc(s2_event.conn, SEG_HDR, r.una_seq, r.rcv_nxt, 1'b1,
                                        11'd16, r.una_off + 32'd16);
                  else
                    s2_desc = make_desc(s2_event.conn, SEG_DATA, r.una_seq, r.rcv_nxt, 1'b1,
                                        (r.sent < {6'b0, r.mss}) ? r.sent[10:0] : r.mss,
                                        r.una_off);
                end
              end
            end
          end

          default: ;
        endcase
      end

      // ---------------------------------------------------------------
      EV_UPD: begin
        if (s2_event.upd.sync) begin
          // restart from the router's una and tail
          n.state       = CLOSED;
          n.synced      = 1'b1;
          n.hdr_acked   = 1'b1;
          n.timer_on    = 1'b0;
          n.syn_retry   = 1'b0;
          n.una_off     = s2_event.upd.una;
          n.backlog     = 17'(s2_event.upd.tail - s2_event.upd.una);
        end else begin
          n.backlog = 17'(s2_event.upd.tail - r.una_off);
          if (r.backlog == r.sent) n.coal_start = now[6:0];
        end
      end

      // ---------------------------------------------------------------
      EV_CMD: begin
        unique case (s2_event.code)
          CMD_OUTAGE: begin
            n.cwnd     = r.saved_cwnd;
            n.ssthresh = r.saved_ssthresh;
          end
          CMD_RETURN: begin
            // resend from una at once with the restored window
            if (r.state == ESTABLISHED && r.sent != '0) begin
              n.flight      = '0;
              n.rtt_on      = 1'b0;
              n.timer_on    = 1'b1;
              n.timer_start = now;
            end
          end
          CMD_ABORT: begin
            if (r.state == SYN_SENT || r.state == ESTABLISHED) begin
              s2_desc_valid = 1'b1;
              if (r.state == SYN_SENT)
                s2_desc = make_desc(s2_event.conn, SEG_RST, r.una_seq, '0, 1'b0, '0, '0);
              else
                s2_desc = make_desc(s2_event.conn, SEG_RST, r.una_seq + {15'b0, r.sent},
                                    r.rcv_nxt, 1'b1, '0, '0);
              n.state       = HOLDOFF;
              n.timer_on    = 1'b1;
              n.timer_start = now;
              n.rto         = holdoff;
              n.syn_retry   = 1'b0;
            end
          end
          default: ;
        endcase
      end

      // ---------------------------------------------------------------
      EV_SERVICE: begin
        unique case (r.state)
          CLOSED: begin
            if (r.synced && enable_mask[s2_event.conn]) begin
              // open with the cycle count as ISS, the header at ISS+1
              s2_desc_valid = 1'b1;
              s2_desc       = make_desc(s2_event.conn, SEG_SYN, cycles, '0, 1'b0, '0, '0);
              n.state       = SYN_SENT;
              n.una_seq     = cycles + 1'b1;
              n.una_off     = r.hdr_acked ? r.una_off - 32'd16 : r.una_off;
              n.backlog     = r.hdr_acked ? r.backlog + HEADER_BYTES : r.backlog;
              n.hdr_acked   = 1'b0;
              n.flight      = '0;
              n.sent        = '0;
              n.timer_on    = 1'b1;
              n.timer_start = now;
              n.syn_retry   = 1'b0;
              n.rto         = rto_init;
            end
          end

          SYN_SENT: begin
            if (!enable_mask[s2_event.conn]) begin
              // a cleared enable bit aborts the opening
              s2_desc_valid = 1'b1;
              s2_desc       = make_desc(s2_event.conn, SEG_RST, r.una_seq, '0, 1'b0, '0, '0);
              n.state       = CLOSED;
              n.timer_on    = 1'b0;
              n.syn_retry   = 1'b0;
            end else if (expired) begin
              s2_desc_valid = 1'b1;
              s2_desc       = make_desc(s2_event.conn, SEG_SYN, r.una_seq - 1'b1, '0, 1'b0, '0, '0);
              n.timer_start = now;
              n.syn_retry   = 1'b0;
              if (!r.syn_retry) n.rto = rto_backoff;
            end
          end

          HOLDOFF: begin
            if (expired) begin
              n.state    = CLOSED;
              n.timer_on = 1'b0;
            end
          end

          ESTABLISHED: begin
            // advance the round-trip estimate one step per visit
            unique case (r.rtt_phase)
              2'd1: begin
                if (r.srtt == '0) begin
                  n.srtt      = (r.rtt_time == '0) ? 12'd1 : r.rtt_time;
                  n.rttvar    = r.rtt_time >> 1;
                  n.rtt_phase = 2'd3;
                end else begin
                  n.srtt      = (srtt_next == '0) ? 12'd1 : srtt_next;
                  n.rtt_time  = rtt_delta[12] ? 12'(-rtt_delta) : rtt_delta[11:0];
                  n.rtt_phase = 2'd2;
                end
              end
              2'd2: begin
                n.rttvar    = r.rttvar + 12'(rtt_spread >>> 2);
                n.rtt_phase = 2'd3;
              end
              2'd3: begin
                n.rto       = rto_estimate;
                n.rtt_phase = 2'd0;
              end
              default: ;
            endcase

            if (!enable_mask[s2_event.conn]) begin
              // a cleared enable bit aborts the connection
              s2_desc_valid = 1'b1;
              s2_desc       = make_desc(s2_event.conn, SEG_RST, r.una_seq + {15'b0, r.sent},
                                        r.rcv_nxt, 1'b1, '0, '0);
              n.state       = CLOSED;
              n.timer_on    = 1'b0;
            end else if (expired) begin
              n.timer_start = now;
              n.rto         = rto_backoff;
              n.dup_acks    = '0;
              n.rtt_on      = 1'b0;
              n.flight      = '0;
              if (r.wnd == '0) begin
                // probe a zero window with one byte at una
                if (r.backlog != '0) begin
                  s2_desc_valid = 1'b1;
                  if (!r.hdr_acked) begin
                    s2_desc  = make_desc(s2_event.conn, SEG_HDR, r.una_seq, r.rcv_nxt, 1'b1,
                                         11'd16, r.una_off + 32'd16);
                    n.flight = HEADER_BYTES;
                    if (r.sent < HEADER_BYTES) n.sent = HEADER_BYTES;
                  end else begin
                    s2_desc  = make_desc(s2_event.conn, SEG_DATA, r.una_seq, r.rcv_nxt, 1'b1,
                                         11'd1, r.una_off);
                    n.flight = 17'd1;
                    if (r.sent == '0) n.sent = 17'd1;
                  end
                end else begin
                  n.timer_on = 1'b0;
                end
              end else begin
                // go back to una, cutting the window unless the port is dark
                n.timer_on = (r.sent != '0);
                if (!outage) begin
                  n.ssthresh    = loss_thresh;
                  n.cwnd        = two_mss;
                  n.bytes_acked = '0;
                end
              end
            end else if (!r.hdr_acked && r.flight == '0) begin
              // send the resume header as a segment of its own
              if (header_room) begin
                s2_desc_valid = 1'b1;
                s2_desc       = make_desc(s2_event.conn, SEG_HDR, r.una_seq, r.rcv_nxt, 1'b1,
                                          11'd16, r.una_off + 32'd16);
                n.flight      = HEADER_BYTES;
                if (r.sent < HEADER_BYTES) n.sent = HEADER_BYTES;
                if (!r.timer_on) begin
                  n.timer_on    = 1'b1;
                  n.timer_start = now;
                end
              end
            end else if (pick_send) begin
              // the data segment is chosen below
            end else if (!r.timer_on && r.wnd == '0 && r.backlog > r.flight) begin
              // arm the persist timer
              n.timer_on    = 1'b1;
              n.timer_start = now;
            end
          end

          default: ;
        endcase
      end

      default: ;
    endcase

    s2_una_from_open = s2_event.kind == EV_SERVICE && r.state == CLOSED && n.state == SYN_SENT;
    s2_una_valid     = accept;
    s2_next          = accept ? accepted : (pick ? picked : n);
    if (pick) s2_desc = picked_desc;
    s2_desc_valid    = s2_desc_valid || pick;
  end

  assign s2_una_from_ack = accept;

  // -------------------------------------------------------------------
  // S3 write back and emit
  // -------------------------------------------------------------------

  logic        s3_desc_valid;
  seg_desc_t   s3_desc;
  logic        s3_una_valid;
  logic [31:0] s3_una;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      s3_valid      <= 1'b0;
      s3_emit       <= 1'b0;
      s3_desc_valid <= 1'b0;
      s3_una_valid  <= 1'b0;
      prev_valid    <= 1'b0;
    end else begin
      s3_valid      <= s2_valid;
      s3_emit       <= s2_emit;
      s3_desc_valid <= s2_valid && s2_desc_valid;
      s3_una_valid  <= s2_valid && s2_una_valid;
      prev_valid    <= s3_valid;
    end

  always_ff @(posedge clk) begin
    if (s2_valid) begin
      s3_conn <= s2_event.conn;
      s3_row  <= s2_next;
      s3_desc <= s2_desc;
      s3_una  <= s2_una;
    end
    if (s3_valid) begin
      prev_conn <= s3_conn;
      prev_row  <= s3_row;
    end
  end

  assign desc_valid = s3_desc_valid;
  assign desc       = s3_desc;

  // Keep the newest una of every connection until the router takes it.
  // Una only grows, so a newer value replaces one not yet sent.
  logic [7:0]  una_pending;
  logic [31:0] una_value [8];
  logic [2:0]  una_pick;
  logic        una_load;

  always_comb begin
    una_pick = '0;
    for (int c = 7; c >= 0; c--)
      if (una_pending[c]) una_pick = 3'(c);
  end

  assign una_load = (una_pending != '0) && (!una_valid || una_ready);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      una_pending <= '0;
      una_valid   <= 1'b0;
      una         <= '0;
    end else begin
      if (una_load) begin
        una_valid <= 1'b1;
        una.conn  <= una_pick;
        una.una   <= una_value[una_pick];
      end else if (una_ready) begin
        una_valid <= 1'b0;
      end
      for (int c = 0; c < 8; c++) begin
        if (s3_una_valid && s3_conn == 3'(c))
          una_pending[c] <= 1'b1;
        else if (una_load && una_pick == 3'(c))
          una_pending[c] <= 1'b0;
      end
    end

  always_ff @(posedge clk)
    if (s3_una_valid) una_value[s3_conn] <= s3_una;

  // Port status from the rows as they are written
  logic [7:0] conn_open, conn_busy;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      conn_open   <= '0;
      conn_busy   <= '0;
      outstanding <= 1'b0;
      open_count  <= '0;
    end else begin
      if (s3_valid) begin
        conn_open[s3_conn] <= (s3_row.state == ESTABLISHED);
        conn_busy[s3_conn] <= (s3_row.state == ESTABLISHED) && (s3_row.sent != '0);
      end
      outstanding <= (conn_busy != '0);
      open_count  <= 4'($countones(conn_open));
    end

endmodule
