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

  logic [31:0] iss;
  logic [5:0]  prescale;
  logic [12:0] now;
  logic [12:0] now_next;

  // Count the ISS from one, and keep the tick count of the next cycle too
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      iss      <= 32'd1;
      prescale <= '0;
      now      <= '0;
      now_next <= '0;
    end else begin
      iss      <= iss + 1'b1;
      prescale <= prescale + 1'b1;
      if (prescale == 6'd63) now <= now + 1'b1;
      if (prescale == 6'd62) now_next <= now_next + 1'b1;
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
  // never wrap before a check. From 8192 us on the result is above 4095,
  // so only the low 13 bits enter the arithmetic.
  function automatic logic [11:0] us_to_ticks(input logic [31:0] us);
    logic [14:0] triple;
    logic [12:0] ticks;
    triple = {2'b0, us[12:0]} + {1'b0, us[12:0], 1'b0};
    ticks  = us[12:0] - 13'(triple >> 7);
    return (us[31:13] != '0 || ticks[12]) ? 12'd4095 : ticks[11:0];
  endfunction

  logic [11:0] cmd_ticks, rto_ticks;

  // Settings apply a cycle after their command is taken, from registers,
  // so that the conversion to ticks does not follow the command FIFO's
  // read in the same cycle. Every event taken after the command still
  // sees the new value, since settings are read from S1 on.
  logic        setting_valid;
  cmd_code_t   setting_code;
  logic [31:0] setting_value;

  // A zero RTO would fire on every visit, so RTO limits are one tick or more
  assign cmd_ticks = us_to_ticks(setting_value);
  assign rto_ticks = (cmd_ticks == '0) ? 12'd1 : cmd_ticks;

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
  logic        s1_emit;
  logic        s2_desc_valid;
  event_t      s1_event, s2_event;
  logic [2:0]  s3_conn;
  logic        s3_desc_valid;

  logic [2:0]  pending_desc;
  logic        room_one, room_service;
  logic        cmd_config, cmd_walk, cmd_abort;
  logic        take_walk, take_rx, take_upd, take_cmd, take_service;
  logic        service_behind;
  logic        s0_valid, s0_emit;
  logic [2:0]  read_conn;
  event_t      s0_event;

  // The descriptor FIFO's free count and ready are taken a cycle late, from
  // flops, because they are decoded from a synchronizer at the FIFO. The
  // late count misses at most the descriptor written in the cycle before,
  // so that one is counted as pending too.
  logic [4:0] desc_free_q;
  logic       desc_ready_q;

  localparam int DESC_DEPTH    = 16;
  localparam int SERVICE_QUEUE = 3;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      desc_free_q  <= '0;
      desc_ready_q <= 1'b0;
    end else begin
      desc_free_q  <= desc_free;
      desc_ready_q <= desc_ready;
    end

  // Count descriptors that events in S1 to S3 may still emit, the one in
  // the output register and the one written last cycle. S2 has decided
  // by then, so its own count is exact.
  always_ff @(posedge clk or posedge rst)
    if (rst) pending_desc <= '0;
    else     pending_desc <= 3'(s0_emit) + 3'(s1_valid && s1_emit) + 3'(s2_valid && s2_desc_valid) +
                             3'(s3_desc_valid) + 3'(desc_valid);

  // An event that can emit a descriptor enters only when the descriptor
  // FIFO keeps a free entry for it after every event ahead of it.
  assign room_one = desc_ready_q && ({2'b0, pending_desc} < desc_free_q);

  // Issue a service event only while fewer than SERVICE_QUEUE descriptors
  // wait in the FIFO and the pipeline. A segment is then picked a few
  // frames before the MAC sends it. A full FIFO would hold it some 200 us,
  // longer than rto_min, and every connection of a busy port would time
  // out before its acknowledgment returns.
  assign room_service = desc_ready_q &&
                        ({2'b0, pending_desc} + 5'(DESC_DEPTH - SERVICE_QUEUE) < desc_free_q);

  // Decode commands
  assign cmd_walk   = (cmd.code == CMD_OUTAGE) || (cmd.code == CMD_RETURN);
  assign cmd_abort  = (cmd.code == CMD_ABORT);
  assign cmd_config = !cmd_walk && !cmd_abort;

  // Hold a service event back for a cycle when the event ahead of it in
  // S1 is of the same connection. The service checks are then formed in
  // S1 from a row that never comes from S2, which keeps the segment pick
  // out of the S2 to S1 forward. Two service events in a row are always
  // of different connections.
  assign service_behind = s1_valid && (s1_event.conn == service_conn);

  // Pick one event: segments, tail updates, commands, then service.
  // An outage or return command is taken whole and then visits the
  // eight connections on consecutive cycles ahead of every other event,
  // so that it acts on the whole port at the cycle it is accepted.
  assign take_walk    = ready && walk_busy;
  assign take_rx      = ready && !walk_busy && rx_valid && room_one;
  assign take_upd     = ready && !walk_busy && !take_rx && upd_valid;
  assign take_cmd     = ready && !walk_busy && !take_rx && !take_upd && cmd_valid &&
                        (!cmd_abort || room_one);
  assign take_service = ready && !walk_busy && !take_rx && !take_upd && !take_cmd && room_service &&
                        !service_behind;

  assign rx_ready  = take_rx;
  assign upd_ready = take_upd;
  assign cmd_ready = take_cmd;

  assign s0_valid = take_walk || take_rx || take_upd || (take_cmd && !cmd_config) || take_service;
  assign s0_emit  = take_rx || take_service || (take_cmd && cmd_abort);

  // Select the connection from the valid inputs alone. It differs from
  // the taken event's only when no event enters, so the row read and
  // the forward compares need not wait for the take decision.
  always_comb begin
    if (walk_busy)                  read_conn = walk_conn;
    else if (rx_valid && room_one)  read_conn = rx.conn;
    else if (upd_valid)             read_conn = upd.conn;
    else if (cmd_valid)             read_conn = cmd_walk ? 3'd0 : cmd.conn;
    else                            read_conn = service_conn;
  end

  always_comb begin
    s0_event      = '0;
    s0_event.conn = read_conn;
    s0_event.rx   = rx;
    s0_event.upd  = upd;
    s0_event.code = cmd.code;
    if (take_walk) begin
      s0_event.kind = EV_CMD;
      s0_event.code = walk_code;
    end else if (take_rx) begin
      s0_event.kind = EV_RX;
    end else if (take_upd) begin
      s0_event.kind = EV_UPD;
    end else if (take_cmd) begin
      s0_event.kind = EV_CMD;
    end else begin
      s0_event.kind = EV_SERVICE;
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
      service_conn <= '0;
      setting_valid <= 1'b0;
    end else begin
      if (take_service) service_conn <= service_conn + 1'b1;
      if (take_walk) begin
        walk_conn <= walk_conn + 1'b1;
        if (walk_conn == 3'd7) walk_busy <= 1'b0;
      end
      setting_valid <= take_cmd && cmd_config;
      if (take_cmd) begin
        if (cmd_walk) begin
          walk_busy <= 1'b1;
          walk_conn <= 3'd1;
        end
        if (cmd.code == CMD_OUTAGE) outage <= 1'b1;
        if (cmd.code == CMD_RETURN) outage <= 1'b0;
      end

      // apply a setting taken in the cycle before
      if (setting_valid)
        unique case (setting_code)
          CMD_ENABLE:   enable_mask <= setting_value[7:0];
          // 100 us is 98 ticks, and the conversion never decreases
          CMD_COALESCE: coal_ticks  <= (cmd_ticks > 12'd98) ? 7'd98 : cmd_ticks[6:0];
          CMD_RTO_MIN:  rto_min     <= rto_ticks;
          CMD_RTO_MAX: begin
            rto_max  <= rto_ticks;
            rto_init <= (rto_ticks < RTO_INITIAL) ? rto_ticks : RTO_INITIAL;
          end
          CMD_HOLDOFF:  holdoff     <= cmd_ticks;
          default: ;
        endcase
    end

  // Keep the taken command. A walk uses its code too, because no other
  // command is taken while the walk runs.
  always_ff @(posedge clk)
    if (take_cmd) begin
      setting_code  <= cmd.code;
      setting_value <= cmd.value;
    end

  assign walk_code = setting_code;

  // -------------------------------------------------------------------
  // Row memory and reset rewrite
  // -------------------------------------------------------------------

  row_t        ram_q;
  row_t        s3_row;

  // Row bits are handled in groups of GROUP_BITS. Every group has its own
  // copy of each control flop that selects or clears a whole row, so that
  // no such select drives more than about 48 loads across the engine. The
  // distributed RAM is written in chunks of CHUNK_BITS, because each of its
  // cells takes the write enable on about four pins.
  localparam int GROUP_BITS  = 24;
  localparam int ROW_GROUPS  = (ROW_BITS + GROUP_BITS - 1) / GROUP_BITS;
  localparam int CHUNK_BITS  = 40;
  localparam int FAST_CHUNKS = FAST_BITS / CHUNK_BITS;

  // Register the write port a cycle ahead, from the values that init_busy,
  // init_index, s3_valid and s3_conn take on the next edge. The copies
  // then hold exactly init_busy || s3_valid, the write address and
  // init_busy, one copy for each RAM chunk or row group.
  logic                  init_next;
  logic                  write_next;
  logic [2:0]            waddr_next;
  logic [FAST_CHUNKS:0]  write_copy;
  logic [2:0]            waddr_copy [FAST_CHUNKS+1];
  logic [ROW_GROUPS-1:0] clear_group;
  logic [ROW_BITS-1:0]   ram_wdata;

  assign init_next  = init_busy && (init_index != 3'd7);
  assign write_next = init_next || s2_valid;
  assign waddr_next = init_next ? init_index + 1'b1 : s2_event.conn;

  for (genvar chunk = 0; chunk <= FAST_CHUNKS; chunk++) begin : g_write_port
    (* keep *) always_ff @(posedge clk or posedge rst)
      if (rst) write_copy[chunk] <= 1'b1;
      else     write_copy[chunk] <= write_next;

    for (genvar bit_index = 0; bit_index < 3; bit_index++) begin : g_address
      (* keep *) always_ff @(posedge clk or posedge rst)
        if (rst) waddr_copy[chunk][bit_index] <= 1'b0;
        else     waddr_copy[chunk][bit_index] <= waddr_next[bit_index];
    end
  end

  // Repeat the read_conn selection for each RAM chunk, with its own copy
  // of walk_busy. The address drives four pins of every distributed RAM
  // cell, and only distinct gates keep yosys from merging the copies.
  logic                  walk_next;
  logic [FAST_CHUNKS:0]  walk_copy;
  logic [2:0]            raddr_copy [FAST_CHUNKS+1];

  assign walk_next = (take_cmd && cmd_walk) || (walk_busy && !(take_walk && walk_conn == 3'd7));

  for (genvar chunk = 0; chunk <= FAST_CHUNKS; chunk++) begin : g_read_port
    (* keep *) always_ff @(posedge clk or posedge rst)
      if (rst) walk_copy[chunk] <= 1'b0;
      else     walk_copy[chunk] <= walk_next;

    always_comb begin
      if (walk_copy[chunk])           raddr_copy[chunk] = walk_conn;
      else if (rx_valid && room_one)  raddr_copy[chunk] = rx.conn;
      else if (upd_valid)             raddr_copy[chunk] = upd.conn;
      else if (cmd_valid)             raddr_copy[chunk] = cmd_walk ? 3'd0 : cmd.conn;
      else                            raddr_copy[chunk] = service_conn;
    end
  end

  // Write zero rows while init_busy is set
  for (genvar group = 0; group < ROW_GROUPS; group++) begin : g_clear
    localparam int LOW  = group * GROUP_BITS;
    localparam int HIGH = (LOW + GROUP_BITS > ROW_BITS) ? ROW_BITS - 1 : LOW + GROUP_BITS - 1;

    (* keep *) always_ff @(posedge clk or posedge rst)
      if (rst) clear_group[group] <= 1'b1;
      else     clear_group[group] <= init_next;

    assign ram_wdata[HIGH:LOW] = clear_group[group] ? '0 : s3_row[HIGH:LOW];
  end

  // Split the row: block RAM for the wide part, distributed RAM in chunks
  // for the fields that S1 checks, all read with one cycle of latency
  engine_row_ram #(.WIDTH(ROW_BITS - FAST_BITS), .BLOCK(1'b1)) u_rows (
    .clk     (clk),
    .rd_addr (raddr_copy[FAST_CHUNKS]),
    .rd_data (ram_q[ROW_BITS-1:FAST_BITS]),
    .wr_en   (write_copy[FAST_CHUNKS]),
    .wr_addr (waddr_copy[FAST_CHUNKS]),
    .wr_data (ram_wdata[ROW_BITS-1:FAST_BITS])
  );

  for (genvar chunk = 0; chunk < FAST_CHUNKS; chunk++) begin : g_fast_rows
    localparam int LOW  = chunk * CHUNK_BITS;
    localparam int HIGH = (chunk == FAST_CHUNKS - 1) ? FAST_BITS - 1 : LOW + CHUNK_BITS - 1;

    engine_row_ram #(.WIDTH(HIGH - LOW + 1), .BLOCK(1'b0)) u_fast_rows (
      .clk     (clk),
      .rd_addr (raddr_copy[chunk]),
      .rd_data (ram_q[HIGH:LOW]),
      .wr_en   (write_copy[chunk]),
      .wr_addr (waddr_copy[chunk]),
      .wr_data (ram_wdata[HIGH:LOW])
    );
  end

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
  row_t        prev_row;
  row_t        held_row;
  row_t        s1_row;
  row_t        s2_row;
  logic        match_s2, match_s3, match_prev;
  logic        fwd_s2, fwd_una, fwd_rcv;
  logic [ROW_GROUPS-1:0] fwd_s2_group, fwd_s3_group, fwd_prev_group;
  logic [16:0] s1_acked, s2_acked;
  logic        s1_ack_same, s2_ack_same;
  logic        s1_ack_ahead, s2_ack_ahead;
  logic        s1_ack_header, s2_ack_header;
  logic        s1_seq_ok, s2_seq_ok;
  logic [16:0] s1_window, s2_window;
  logic        s2_una_from_ack, s2_una_from_open, s2_establish;
  logic [3:0]  host_wscale;

  // Service checks, formed in S1 on the held row
  typedef enum logic [1:0] {
    END_MSS,
    END_CWND,
    END_WND,
    END_BACKLOG
  } pick_end_t;

  logic [17:0] s1_mss_end;
  logic [16:0] s2_mss_end;
  logic        s1_expired;
  logic        s1_pick_send, s2_pick_send;
  logic        s1_pick_ok, s2_pick_ok;
  pick_end_t   s1_pick_end, s2_pick_end;
  logic        s1_pick_resend, s2_pick_resend;
  logic        s1_header_room, s2_header_room;
  logic        s1_backlog_ahead, s2_backlog_ahead;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      s1_valid <= 1'b0;
      s1_emit  <= 1'b0;
    end else begin
      s1_valid <= s0_valid;
      s1_emit  <= s0_emit;
    end

  // Match the connection in S0 against S1, S2 and the last row written
  assign match_s2   = s1_valid && (s1_event.conn == s0_event.conn);
  assign match_s3   = s2_valid && (s2_event.conn == s0_event.conn);
  assign match_prev = s3_valid && (s3_conn == s0_event.conn);

  // The stage registers load every cycle, without an enable: a stage's
  // values are used only while its valid flag is set, and the valid flags
  // advance every cycle, so an enable would only put the take decision
  // on some 600 clock enables across the engine.
  always_ff @(posedge clk)
    s1_event <= s0_event;

  // Give the checks below their own S2 forward selects, kept so that
  // yosys does not merge them into the row copies
  (* keep *) always_ff @(posedge clk) fwd_s2  <= match_s2;
  (* keep *) always_ff @(posedge clk) fwd_una <= match_s2;
  (* keep *) always_ff @(posedge clk) fwd_rcv <= match_s2;

  // Take the newest copy of the row, matched on connection in S0
  for (genvar group = 0; group < ROW_GROUPS; group++) begin : g_forward
    localparam int LOW  = group * GROUP_BITS;
    localparam int HIGH = (LOW + GROUP_BITS > ROW_BITS) ? ROW_BITS - 1 : LOW + GROUP_BITS - 1;

    (* keep *) always_ff @(posedge clk) fwd_s2_group[group]   <= match_s2;
    (* keep *) always_ff @(posedge clk) fwd_s3_group[group]   <= match_s3;
    (* keep *) always_ff @(posedge clk) fwd_prev_group[group] <= match_prev;

    assign held_row[HIGH:LOW] = fwd_s3_group[group] ? s3_row[HIGH:LOW] :
                                fwd_prev_group[group] ? prev_row[HIGH:LOW] : ram_q[HIGH:LOW];
    assign s1_row[HIGH:LOW]   = fwd_s2_group[group] ? s2_next[HIGH:LOW] : held_row[HIGH:LOW];
  end

  // Test an acknowledgment difference: above una by less than 2^17, and
  // covering the resume header
  function automatic logic ack_ahead(input logic [31:0] diff);
    return (diff[31:17] == '0) && (diff[16:0] != '0);
  endfunction

  // Test for at least HEADER_BYTES (16) on the high bits, without a carry chain
  function automatic logic covers_header(input logic [16:4] bytes);
    return bytes != '0;
  endfunction

  // Scale a host window, limited to 17 bits
  function automatic logic [16:0] scale_window(input logic [15:0] window, input logic [3:0] scale);
    logic [31:0] shifted;
    shifted = {16'b0, window} << scale;
    return (shifted[31:17] != '0) ? WINDOW_LIMIT : shifted[16:0];
  endfunction

  // Check a received segment against the row in S1. A row from S2 is not
  // known until late, but each field checked here takes one of a few
  // values known early, so every candidate is formed and the S2 result
  // only selects one.
  always_comb begin
    logic [31:0] una_base, rcv_base, ack_fwd_diff, ack_base_diff;
    logic [3:0]  scale_base;
    logic [16:0] window_est, window_base;

    // take these fields from the S2 row when it is forwarded, because only
    // an accepted acknowledgment, an opening and a SYN-ACK change them
    una_base      = fwd_una ? s2_row.una_seq : held_row.una_seq;
    rcv_base      = fwd_rcv ? s2_row.rcv_nxt : held_row.rcv_nxt;
    scale_base    = fwd_s2 ? s2_row.wscale : held_row.wscale;
    ack_fwd_diff  = s1_event.rx.ack - s2_event.rx.ack;
    ack_base_diff = s1_event.rx.ack - una_base;
    window_est    = scale_window(s1_event.rx.window, host_wscale);
    window_base   = scale_window(s1_event.rx.window, scale_base);

    if (fwd_s2 && s2_una_from_ack) begin
      s1_acked      = ack_fwd_diff[16:0];
      s1_ack_same   = (s1_event.rx.ack == s2_event.rx.ack);
      s1_ack_ahead  = ack_ahead(ack_fwd_diff);
      s1_ack_header = covers_header(ack_fwd_diff[16:4]);
    end else begin
      s1_acked      = ack_base_diff[16:0];
      s1_ack_ahead  = ack_ahead(ack_base_diff);
      s1_ack_header = covers_header(ack_base_diff[16:4]);
      // a connection in SYN_SENT only tests for equality
      if (fwd_s2 && s2_una_from_open) s1_ack_same = (s1_event.rx.ack == iss);
      else                            s1_ack_same = (s1_event.rx.ack == una_base);
    end

    if (fwd_s2 && s2_establish) begin
      s1_seq_ok = (s1_event.rx.seq == s2_event.rx.seq + 1'b1);
      s1_window = window_est;
    end else begin
      s1_seq_ok = (s1_event.rx.seq == rcv_base);
      s1_window = window_base;
    end

    // a SYN-ACK carries its window unscaled
    if (s1_event.rx.syn) s1_window = {1'b0, s1_event.rx.window};
  end

  // Check the timers and pick a segment for a service event. Its row is
  // the held row, because S0 holds a service event back behind an event
  // of its connection. The new flight is the least of cwnd, the host's
  // window, the backlog and one MSS past the current flight.
  always_comb begin
    logic [12:0] elapsed;
    logic [6:0]  coal_elapsed;
    logic        coal_expired;
    logic        mss_le_cwnd, mss_le_wnd, mss_le_backlog;
    logic        cwnd_le_wnd, cwnd_le_backlog, wnd_le_backlog;
    logic        pick_full, pick_room;

    elapsed      = now_next - held_row.timer_start;
    coal_elapsed = now_next[6:0] - held_row.coal_start;
    s1_expired   = held_row.timer_on &&
                   (elapsed >= {1'b0, held_row.syn_retry ? rto_min : held_row.rto});
    coal_expired = (coal_elapsed >= coal_ticks);

    s1_mss_end      = {1'b0, held_row.flight} + {7'b0, held_row.mss};
    mss_le_cwnd     = s1_mss_end <= {1'b0, held_row.cwnd};
    mss_le_wnd      = s1_mss_end <= {1'b0, held_row.wnd};
    mss_le_backlog  = s1_mss_end <= {1'b0, held_row.backlog};
    cwnd_le_wnd     = held_row.cwnd <= held_row.wnd;
    cwnd_le_backlog = held_row.cwnd <= held_row.backlog;
    wnd_le_backlog  = held_row.wnd <= held_row.backlog;
    pick_full       = mss_le_cwnd && mss_le_wnd && mss_le_backlog;

    if (pick_full)                            s1_pick_end = END_MSS;
    else if (cwnd_le_wnd && cwnd_le_backlog)  s1_pick_end = END_CWND;
    else if (wnd_le_backlog)                  s1_pick_end = END_WND;
    else                                      s1_pick_end = END_BACKLOG;

    // a full segment always has room, because the MSS is never zero
    s1_backlog_ahead = held_row.backlog > held_row.flight;
    pick_room        = (held_row.cwnd > held_row.flight) && (held_row.wnd > held_row.flight) &&
                       s1_backlog_ahead;
    s1_pick_resend   = held_row.flight < held_row.sent;
    s1_pick_send     = pick_full || (pick_room && (s1_pick_resend || coal_expired));
    s1_header_room   = covers_header(held_row.cwnd[16:4]) && covers_header(held_row.wnd[16:4]);
    s1_pick_ok       = held_row.state == ESTABLISHED && enable_mask[s1_event.conn] &&
                       !s1_expired && (held_row.hdr_acked || held_row.flight != '0) &&
                       s1_pick_send;
  end

  // Take the parts of the acceptance test and of the pick that S1 knows
  // into flops, one copy for the control logic and one for each row group,
  // so that each S2 result select is one gate after a flop of its own.
  // The copies need no reset, because S1 has no valid event in reset and
  // the S2 result is used only while s2_valid is set.
  logic                  s1_rx_ack, s1_service;
  logic                  s2_rx_ack;
  logic [ROW_GROUPS-1:0] rx_ack_group, service_group;

  assign s1_rx_ack  = s1_event.kind == EV_RX && !s1_event.rx.rst && !s1_event.rx.syn &&
                      !s1_event.rx.fin && s1_event.rx.ack_flag;
  assign s1_service = s1_valid && s1_event.kind == EV_SERVICE;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end

  (* keep *) always_ff @(posedge clk)
    s2_rx_ack <= s1_rx_ack;

  for (genvar group = 0; group < ROW_GROUPS; group++) begin : g_decide
    (* keep *) always_ff @(posedge clk)
      rx_ack_group[group] <= s1_rx_ack;

    (* keep *) always_ff @(posedge clk)
      service_group[group] <= s1_service;
  end

  always_ff @(posedge clk) begin
    s2_event         <= s1_event;
    s2_row           <= s1_row;
    s2_acked         <= s1_acked;
    s2_ack_same      <= s1_ack_same;
    s2_ack_ahead     <= s1_ack_ahead;
    s2_ack_header    <= s1_ack_header;
    s2_seq_ok        <= s1_seq_ok;
    s2_window        <= s1_window;
    s2_mss_end       <= s1_mss_end[16:0];
    s2_pick_send     <= s1_pick_send;
    s2_pick_ok       <= s1_pick_ok;
    s2_pick_end      <= s1_pick_end;
    s2_pick_resend   <= s1_pick_resend;
    s2_header_room   <= s1_header_room;
    s2_backlog_ahead <= s1_backlog_ahead;
  end

  // -------------------------------------------------------------------
  // S2 compute
  // -------------------------------------------------------------------

  row_t        r;
  /* verilator lint_off UNUSEDSIGNAL */
  // The connection number of a segment is used in S0
  rx_seg_t     seg;
  /* verilator lint_on UNUSEDSIGNAL */
  desc_form_t  s2_form;
  logic        s2_una_valid;
  logic [31:0] s2_una;

  assign r   = s2_row;
  assign seg = s2_event.rx;

  // Acknowledgment arithmetic
  logic [16:0] acked;
  logic        ack_same, ack_new, ack_covers_header;
  logic        seq_ok;
  logic [16:0] acked_or_mss;
  logic [17:0] cwnd_slow, cwnd_step;
  logic [17:0] acked_sum;
  logic [18:0] acked_excess;
  logic [16:0] cwnd_after_ack, bytes_after_ack;
  logic [16:0] loss_thresh;
  logic [16:0] two_mss;

  assign s2_una            = r.una_off + {15'b0, acked};
  assign acked             = s2_acked;
  assign ack_same          = s2_ack_same;
  assign ack_new           = s2_ack_ahead && (acked <= r.sent);
  assign ack_covers_header = r.hdr_acked || s2_ack_header;
  assign seq_ok            = s2_seq_ok;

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
  logic [11:0] rtt_sample;

  assign rtt_sample = now[11:0] - r.rtt_time;

  // Round-trip estimate steps: srtt and the deviation first, then rttvar
  logic        [12:0] rtt_delta;
  logic        [11:0] srtt_next;
  logic signed [12:0] rtt_spread;

  assign rtt_delta  = {1'b0, r.rtt_time} - {1'b0, r.srtt};
  assign srtt_next  = r.srtt + {{2{rtt_delta[12]}}, rtt_delta[12:3]};
  assign rtt_spread = $signed({1'b0, r.rtt_time}) - $signed({1'b0, r.rttvar});

  // Segment end and length from the choice made in S1. One MSS past the
  // flight is chosen only when it fits, so its length is the MSS.
  logic [16:0] pick_end;
  logic [10:0] pick_len;

  always_comb begin
    unique case (s2_pick_end)
      END_MSS:  pick_end = s2_mss_end;
      END_CWND: pick_end = r.cwnd;
      END_WND:  pick_end = r.wnd;
      default:  pick_end = r.backlog;
    endcase
  end

  assign pick_len = 11'(pick_end - r.flight);

  // Host options of a SYN-ACK
  logic [10:0] host_mss;

  always_comb begin
    if (!seg.mss_valid)                    host_mss = MSS_DEFAULT;
    else if (seg.mss > {5'b0, MSS_LOCAL})  host_mss = MSS_LOCAL;
    else if (seg.mss[15:4] == '0)          host_mss = MSS_FLOOR;  // below 16
    else                                   host_mss = seg.mss[10:0];
    if (!seg.ws_valid)                     host_wscale = 4'd0;
    else if (seg.ws > 4'd14)               host_wscale = 4'd14;
    else                                   host_wscale = seg.ws;
  end

  // Data segment pick. Like an accepted acknowledgment, its row is
  // formed apart and chosen last. It starts from the service result,
  // which then only advances the round-trip estimate.
  row_t      n;
  row_t      picked;
  logic      pick;

  assign pick = s2_valid && s2_event.kind == EV_SERVICE && s2_pick_ok;

  always_comb begin
    picked        = n;
    picked.flight = pick_end;
    if (pick_end > r.sent) picked.sent = pick_end;
    if (!r.timer_on) begin
      picked.timer_on    = 1'b1;
      picked.timer_start = now;
    end
    if (!s2_pick_resend && !r.rtt_on && r.rtt_phase == 2'd0) begin
      picked.rtt_on   = 1'b1;
      picked.rtt_time = now[11:0];
      picked.timed    = pick_end;
    end
  end

  // Accepted acknowledgment. Its row is formed apart and chosen last,
  // because the acceptance test is the latest signal of the stage. It
  // starts from n, which equals r whenever an acknowledgment is accepted,
  // so that the fields it keeps never wait for the test.
  row_t                  accepted;
  logic                  accept, accept_late;
  logic [ROW_GROUPS-1:0] accept_group, pick_group;

  assign accept_late = s2_valid && r.state == ESTABLISHED && seq_ok && ack_new && ack_covers_header;
  assign accept      = s2_rx_ack && accept_late;

  always_comb begin
    accepted = n;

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

  // Form the other actions once for each part of the row, each part from
  // its own copies of the event kind, the connection state and the timer
  // flags, so that no decode of them drives more than one part
  localparam int PART_BITS = 90;
  localparam int ROW_PARTS = ROW_BITS / PART_BITS;

  logic        n_desc_valid;
  desc_form_t  n_form;

  for (genvar part = 0; part < ROW_PARTS; part++) begin : g_next
    localparam int LOW  = part * PART_BITS;
    localparam int HIGH = LOW + PART_BITS - 1;

    logic [1:0]  kind_bits, state_bits;
    event_kind_t part_kind;
    conn_state_t part_state;
    logic        part_expired, part_enabled;
    /* verilator lint_off UNUSEDSIGNAL */
    // Each part keeps only its own bits, and only the first part drives
    // the descriptor form and the S1 forward decisions
    row_t        next;
    logic        part_establish, part_desc_valid;
    desc_form_t  part_form;
    /* verilator lint_on UNUSEDSIGNAL */

    for (genvar bit_index = 0; bit_index < 2; bit_index++) begin : g_copy
      (* keep *) always_ff @(posedge clk) kind_bits[bit_index]  <= s1_event.kind[bit_index];
      (* keep *) always_ff @(posedge clk) state_bits[bit_index] <= s1_row.state[bit_index];
    end

    (* keep *) always_ff @(posedge clk) part_expired <= s1_expired;
    (* keep *) always_ff @(posedge clk) part_enabled <= enable_mask[s1_event.conn];

    assign part_kind  = event_kind_t'(kind_bits);
    assign part_state = conn_state_t'(state_bits);

    always_comb begin
      next            = r;
      part_establish  = 1'b0;
      part_desc_valid = 1'b0;
      part_form       = DESC_DATA;

      unique case (part_kind)

        // ---------------------------------------------------------------
        EV_RX: begin
          unique case (part_state)
            SYN_SENT: begin
              if (seg.rst) begin
                // accept a RST that acknowledges the SYN
                if (seg.ack_flag && ack_same) begin
                  next.state       = HOLDOFF;
                  next.timer_on    = 1'b1;
                  next.timer_start = now;
                  next.rto         = holdoff;
                  next.syn_retry   = 1'b0;
                end
              end else if (seg.ack_flag && !ack_same) begin
                // clear an old connection at the host, then send the SYN again
                part_desc_valid  = 1'b1;
                part_form        = DESC_RST_AT_ACK;
                next.syn_retry   = 1'b1;
                next.timer_on    = 1'b1;
                next.timer_start = now;
              end else if (seg.ack_flag && seg.syn) begin
                // establish and acknowledge the SYN-ACK
                part_establish      = 1'b1;
                part_desc_valid     = 1'b1;
                part_form           = DESC_ACK_AT_ACK;
                next.state          = ESTABLISHED;
                next.rcv_nxt        = seg.seq + 1'b1;
                next.mss            = host_mss;
                next.wscale         = host_wscale;
                next.wnd            = s2_window;
                next.cwnd           = {3'b0, host_mss, 3'b0} + {5'b0, host_mss, 1'b0};
                next.ssthresh       = WINDOW_LIMIT;
                next.bytes_acked    = '0;
                next.saved_cwnd     = {3'b0, host_mss, 3'b0} + {5'b0, host_mss, 1'b0};
                next.saved_ssthresh = WINDOW_LIMIT;
                next.flight         = '0;
                next.sent           = '0;
                next.dup_acks       = '0;
                next.timer_on       = 1'b0;
                next.syn_retry      = 1'b0;
                next.rtt_on         = 1'b0;
                next.rtt_phase      = '0;
                next.srtt           = '0;
                next.rttvar         = '0;
                next.rto            = rto_init;
                next.coal_start     = now[6:0];
              end
            end

            ESTABLISHED: begin
              // take a RST or an acknowledgment only at rcv_nxt
              if (seg.rst) begin
                if (seq_ok) begin
                  next.state       = HOLDOFF;
                  next.timer_on    = 1'b1;
                  next.timer_start = now;
                  next.rto         = holdoff;
                end
              end else if (seg.syn) begin
                // answer a repeated SYN-ACK
                part_desc_valid = 1'b1;
                part_form       = DESC_ACK_AT_MAX;
              end else if (seg.fin) begin
                // refuse a close with a RST, then reopen
                part_desc_valid  = 1'b1;
                part_form        = seg.ack_flag ? DESC_RST_AT_ACK : DESC_RST_AT_MAX;
                next.state       = HOLDOFF;
                next.timer_on    = 1'b1;
                next.timer_start = now;
                next.rto         = holdoff;
              end else if (seg.ack_flag && seq_ok) begin
                next.wnd = s2_window;
                if (ack_same && seg.payload_len == '0 && r.sent != '0 &&
                    s2_window == r.wnd) begin
                  // count duplicates, and resend at una on the third
                  if (r.dup_acks != 2'd3) next.dup_acks = r.dup_acks + 1'b1;
                  if (r.dup_acks == 2'd2) begin
                    next.ssthresh    = loss_thresh;
                    next.cwnd        = loss_thresh;
                    next.bytes_acked = '0;
                    next.rtt_on      = 1'b0;
                    part_desc_valid  = 1'b1;
                    part_form        = r.hdr_acked ? DESC_RESEND : DESC_HEADER;
                  end
                end
              end
            end

            default: ;
          endcase
        end

        // ---------------------------------------------------------------
        EV_UPD: begin
          if (s2_event.upd.sync && part_state == CLOSED && !r.synced) begin
            // restart from the router's una and tail
            next.synced    = 1'b1;
            next.hdr_acked = 1'b1;
            next.timer_on  = 1'b0;
            next.syn_retry = 1'b0;
            next.una_off   = s2_event.upd.una;
            next.backlog   = 17'(s2_event.upd.tail - s2_event.upd.una);
          end else begin
            // take a late sync as a tail update
            next.backlog = 17'(s2_event.upd.tail - r.una_off);
            if (r.backlog == r.sent) begin
              next.coal_start = now[6:0];
            end
          end
        end

        // ---------------------------------------------------------------
        EV_CMD: begin
          unique case (s2_event.code)
            CMD_OUTAGE: begin
              next.cwnd     = r.saved_cwnd;
              next.ssthresh = r.saved_ssthresh;
            end
            CMD_RETURN: begin
              // resend from una at once with the restored window
              if (part_state == ESTABLISHED && r.sent != '0) begin
                next.flight      = '0;
                next.dup_acks    = '0;
                next.rtt_on      = 1'b0;
                next.timer_on    = 1'b1;
                next.timer_start = now;
              end
            end
            CMD_ABORT: begin
              if (part_state == SYN_SENT || part_state == ESTABLISHED) begin
                part_desc_valid  = 1'b1;
                part_form        = (part_state == SYN_SENT) ? DESC_RST_AT_UNA : DESC_RST_ACK_AT_MAX;
                next.state       = HOLDOFF;
                next.timer_on    = 1'b1;
                next.timer_start = now;
                next.rto         = holdoff;
                next.syn_retry   = 1'b0;
              end
            end
            default: ;
          endcase
        end

        // ---------------------------------------------------------------
        EV_SERVICE: begin
          unique case (part_state)
            CLOSED: begin
              if (r.synced && part_enabled) begin
                // open with the cycle count as ISS, the header at ISS+1
                part_desc_valid  = 1'b1;
                part_form        = DESC_SYN;
                next.state       = SYN_SENT;
                next.una_seq     = iss;
                next.una_off     = r.hdr_acked ? r.una_off - 32'd16 : r.una_off;
                next.backlog     = r.hdr_acked ? r.backlog + HEADER_BYTES : r.backlog;
                next.hdr_acked   = 1'b0;
                next.flight      = '0;
                next.sent        = '0;
                next.timer_on    = 1'b1;
                next.timer_start = now;
                next.syn_retry   = 1'b0;
                next.rto         = rto_init;
              end
            end

            SYN_SENT: begin
              if (!part_enabled) begin
                // a cleared enable bit aborts the opening
                part_desc_valid = 1'b1;
                part_form       = DESC_RST_AT_UNA;
                next.state      = CLOSED;
                next.timer_on   = 1'b0;
                next.syn_retry  = 1'b0;
              end else if (part_expired) begin
                part_desc_valid  = 1'b1;
                part_form        = DESC_SYN;
                next.timer_start = now;
                next.syn_retry   = 1'b0;
                if (!r.syn_retry) next.rto = rto_backoff;
              end
            end

            HOLDOFF: begin
              if (part_expired || !part_enabled) begin
                next.state    = CLOSED;
                next.timer_on = 1'b0;
              end
            end

            ESTABLISHED: begin
              // advance the round-trip estimate one step per visit
              unique case (r.rtt_phase)
                2'd1: begin
                  if (r.srtt == '0) begin
                    next.srtt      = (r.rtt_time == '0) ? 12'd1 : r.rtt_time;
                    next.rttvar    = r.rtt_time >> 1;
                    next.rtt_phase = 2'd3;
                  end else begin
                    next.srtt      = (srtt_next == '0) ? 12'd1 : srtt_next;
                    next.rtt_time  = rtt_delta[12] ? 12'(-rtt_delta) : rtt_delta[11:0];
                    next.rtt_phase = 2'd2;
                  end
                end
                2'd2: begin
                  next.rttvar    = r.rttvar + 12'(rtt_spread >>> 2);
                  next.rtt_phase = 2'd3;
                end
                2'd3: begin
                  next.rto       = rto_estimate;
                  next.rtt_phase = 2'd0;
                end
                default: ;
              endcase

              if (!part_enabled) begin
                // a cleared enable bit closes the connection at snd_nxt
                part_desc_valid = 1'b1;
                part_form       = DESC_RST_ACK_AT_NXT;
                next.state      = CLOSED;
                next.timer_on   = 1'b0;
              end else if (part_expired) begin
                next.timer_start = now;
                next.rto         = rto_backoff;
                next.dup_acks    = '0;
                next.rtt_on      = 1'b0;
                if (r.wnd == '0) begin
                  // probe a zero window with one byte at una
                  next.flight = '0;
                  if (r.backlog != '0) begin
                    part_desc_valid = 1'b1;
                    if (!r.hdr_acked) begin
                      part_form   = DESC_HEADER;
                      next.flight = HEADER_BYTES;
                      if (!covers_header(r.sent[16:4])) next.sent = HEADER_BYTES;
                    end else begin
                      part_form   = DESC_PROBE;
                      next.flight = 17'd1;
                      if (r.sent == '0) next.sent = 17'd1;
                    end
                  end else begin
                    next.timer_on = 1'b0;
                  end
                end else begin
                  // Go back to una and cut the window, but only restart the
                  // timer during an outage, because the probes find the return.
                  next.timer_on = (r.sent != '0);
                  if (!outage) begin
                    next.flight      = '0;
                    next.ssthresh    = loss_thresh;
                    next.cwnd        = two_mss;
                    next.bytes_acked = '0;
                  end
                end
              end else if (!r.hdr_acked && r.flight == '0) begin
                // send the resume header as a segment of its own
                if (s2_header_room) begin
                  part_desc_valid = 1'b1;
                  part_form       = DESC_HEADER;
                  next.flight     = HEADER_BYTES;
                  if (!covers_header(r.sent[16:4])) next.sent = HEADER_BYTES;
                  if (!r.timer_on) begin
                    next.timer_on    = 1'b1;
                    next.timer_start = now;
                  end
                end
              end else if (s2_pick_send) begin
                // the data segment is chosen below
              end else if (!r.timer_on && r.wnd == '0 && s2_backlog_ahead) begin
                // arm the persist timer
                next.timer_on    = 1'b1;
                next.timer_start = now;
              end
            end

            default: ;
          endcase
        end

        default: ;
      endcase

    end

    assign n[HIGH:LOW] = next[HIGH:LOW];
  end

  assign s2_establish = g_next[0].part_establish;
  assign n_desc_valid = g_next[0].part_desc_valid;
  assign n_form       = g_next[0].part_form;

  // Choose the result
  always_comb begin
    s2_una_from_open = s2_event.kind == EV_SERVICE && r.state == CLOSED && n.state == SYN_SENT;
    s2_una_valid     = accept;
    s2_form          = pick ? DESC_DATA : n_form;
    s2_desc_valid    = pick || n_desc_valid;
  end

  for (genvar group = 0; group < ROW_GROUPS; group++) begin : g_result
    localparam int LOW  = group * GROUP_BITS;
    localparam int HIGH = (LOW + GROUP_BITS > ROW_BITS) ? ROW_BITS - 1 : LOW + GROUP_BITS - 1;

    assign accept_group[group] = rx_ack_group[group] && accept_late;
    assign pick_group[group]   = service_group[group] && s2_pick_ok;
    assign s2_next[HIGH:LOW]   = accept_group[group] ? accepted[HIGH:LOW] :
                                 pick_group[group] ? picked[HIGH:LOW] : n[HIGH:LOW];
  end

  assign s2_una_from_ack = accept;

  // -------------------------------------------------------------------
  // S3 write back and emit
  // -------------------------------------------------------------------

  desc_form_t  s3_form;
  logic [31:0] s3_seg_ack;
  logic [16:0] s3_flight;
  logic [10:0] s3_pick_len;
  logic        s3_una_valid;
  logic [31:0] s3_una;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      s3_valid      <= 1'b0;
      s3_desc_valid <= 1'b0;
      s3_una_valid  <= 1'b0;
    end else begin
      s3_valid      <= s2_valid;
      s3_desc_valid <= s2_valid && s2_desc_valid;
      s3_una_valid  <= s2_valid && s2_una_valid;
    end

  always_ff @(posedge clk) begin
    s3_conn     <= s2_event.conn;
    s3_row      <= s2_next;
    s3_form     <= s2_form;
    s3_seg_ack  <= seg.ack;
    s3_flight   <= r.flight;
    s3_pick_len <= pick_len;
    s3_una      <= s2_una;
    prev_row    <= s3_row;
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

  // Build the descriptor in S3 from the form that S2 chose, which keeps
  // the S2 decision off the 114 descriptor bits. Each form reads only row
  // fields that its S2 action leaves alone, except that an opening sets
  // una_seq to ISS + 1 and a SYN-ACK sets rcv_nxt to the host's ISS + 1,
  // which are the values those forms send. The data pick moves flight, so
  // snd_nxt (una_seq plus flight) and the data offset use the flight of
  // the S2 row.
  logic [31:0] seq_step, desc_seq, desc_offset;
  logic [16:0] offset_step;
  logic [10:0] resend_len;
  seg_desc_t   s3_desc;

  // Share one adder for the sequence number and one for the offset
  always_comb begin
    unique case (s3_form)
      DESC_RST_AT_ACK, DESC_ACK_AT_ACK, DESC_RST_AT_UNA, DESC_RESEND, DESC_PROBE: begin
        seq_step    = '0;
        offset_step = '0;
      end
      DESC_ACK_AT_MAX, DESC_RST_AT_MAX, DESC_RST_ACK_AT_MAX: begin
        seq_step    = {15'b0, s3_row.sent};
        offset_step = '0;
      end
      DESC_RST_ACK_AT_NXT: begin
        seq_step    = {15'b0, s3_flight};
        offset_step = '0;
      end
      DESC_SYN: begin
        seq_step    = '1;
        offset_step = '0;
      end
      DESC_HEADER: begin
        seq_step    = '0;
        offset_step = HEADER_BYTES;
      end
      default: begin  // DESC_DATA
        seq_step    = {15'b0, s3_flight};
        offset_step = s3_flight;
      end
    endcase
  end

  assign desc_seq    = s3_row.una_seq + seq_step;
  assign desc_offset = s3_row.una_off + {15'b0, offset_step};
  assign resend_len  = (s3_row.sent < {6'b0, s3_row.mss}) ? s3_row.sent[10:0] : s3_row.mss;

  always_comb begin
    unique case (s3_form)
      DESC_RST_AT_ACK:
        s3_desc = make_desc(s3_conn, SEG_RST, s3_seg_ack, '0, 1'b0, '0, '0);
      DESC_ACK_AT_ACK:
        s3_desc = make_desc(s3_conn, SEG_ACK, s3_seg_ack, s3_row.rcv_nxt, 1'b1, '0, '0);
      DESC_ACK_AT_MAX:
        s3_desc = make_desc(s3_conn, SEG_ACK, desc_seq, s3_row.rcv_nxt, 1'b1, '0, '0);
      DESC_RST_AT_MAX:
        s3_desc = make_desc(s3_conn, SEG_RST, desc_seq, '0, 1'b0, '0, '0);
      DESC_RST_ACK_AT_MAX:
        s3_desc = make_desc(s3_conn, SEG_RST, desc_seq, s3_row.rcv_nxt, 1'b1, '0, '0);
      DESC_RST_AT_UNA:
        s3_desc = make_desc(s3_conn, SEG_RST, desc_seq, '0, 1'b0, '0, '0);
      DESC_RST_ACK_AT_NXT:
        s3_desc = make_desc(s3_conn, SEG_RST, desc_seq, s3_row.rcv_nxt, 1'b1, '0, '0);
      DESC_SYN:
        s3_desc = make_desc(s3_conn, SEG_SYN, desc_seq, '0, 1'b0, '0, '0);
      DESC_HEADER:
        s3_desc = make_desc(s3_conn, SEG_HDR, desc_seq, s3_row.rcv_nxt, 1'b1, 11'd16,
                            desc_offset);
      DESC_RESEND:
        s3_desc = make_desc(s3_conn, SEG_DATA, desc_seq, s3_row.rcv_nxt, 1'b1, resend_len,
                            desc_offset);
      DESC_PROBE:
        s3_desc = make_desc(s3_conn, SEG_DATA, desc_seq, s3_row.rcv_nxt, 1'b1, 11'd1,
                            desc_offset);
      default:  // DESC_DATA
        s3_desc = make_desc(s3_conn, SEG_DATA, desc_seq, s3_row.rcv_nxt, 1'b1, s3_pick_len,
                            desc_offset);
    endcase
  end

  // Register the descriptor for output
  always_ff @(posedge clk or posedge rst)
    if (rst) desc_valid <= 1'b0;
    else     desc_valid <= s3_desc_valid;

  always_ff @(posedge clk)
    desc <= s3_desc;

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
    end else begin
      if (una_load) begin
        una_valid <= 1'b1;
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

  always_ff @(posedge clk) begin
    if (una_load) begin
      una.conn <= una_pick;
      una.una  <= una_value[una_pick];
    end
    if (s3_una_valid) una_value[s3_conn] <= s3_una;
  end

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
