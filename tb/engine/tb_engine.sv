// TCP engine testbench
`timescale 1ns/1ps

module tb_engine;
  import readout_pkg::*;

  localparam int NCONN    = CONNS_PER_PORT;
  localparam int TICK     = 64;
  localparam int MSS      = 1460;
  localparam int HOST_WS  = 1;
  localparam int HOST_WIN = 65535;
  localparam int DESC_DEPTH = 16;

  // Clock and reset
  logic clk = 1'b0;
  logic rst = 1'b1;
  always #8 clk = ~clk;

  // DUT channels
  logic        rx_valid = 1'b0, rx_ready;
  rx_seg_t     rx = '0;
  logic        upd_valid = 1'b0, upd_ready;
  ring_upd_t   upd = '0;
  logic        cmd_valid = 1'b0, cmd_ready;
  engine_cmd_t cmd = '0;
  logic        desc_valid, desc_ready = 1'b1;
  seg_desc_t   desc;
  logic [4:0]  desc_free = 5'(DESC_DEPTH);
  logic        una_valid, una_ready = 1'b1;
  una_upd_t    una;
  logic        ready, outstanding;
  logic [3:0]  open_count;

  tcp_engine #(.PORT(0)) dut (
    .clk(clk), .rst(rst),
    .rx_valid(rx_valid), .rx_ready(rx_ready), .rx(rx),
    .upd_valid(upd_valid), .upd_ready(upd_ready), .upd(upd),
    .cmd_valid(cmd_valid), .cmd_ready(cmd_ready), .cmd(cmd),
    .desc_valid(desc_valid), .desc_ready(desc_ready), .desc(desc), .desc_free(desc_free),
    .una_valid(una_valid), .una_ready(una_ready), .una(una),
    .ready(ready), .outstanding(outstanding), .open_count(open_count)
  );

  // Cycle count and results
  longint cyc = 0;
  int     errors = 0;
  int     test_errors = 0;
  int     passed = 0;
  int     failed = 0;
  string  test_name = "";
  string  failed_names[$];
  bit     quiet_fail = 1'b0;

  // Input queues with earliest cycle
  typedef struct { rx_seg_t seg; longint at; } rx_item_t;
  typedef struct { ring_upd_t upd; longint at; } upd_item_t;
  typedef struct { engine_cmd_t cmd; longint at; } cmd_item_t;
  rx_item_t  rx_q[$];
  upd_item_t upd_q[$];
  cmd_item_t cmd_q[$];

  // Acceptance cycles of the last events, for spacing checks
  longint last_accept[$];

  // Scoreboard state per connection
  typedef enum int {SB_CLOSED, SB_SYN_SENT, SB_EST, SB_HOLDOFF} sb_state_e;
  sb_state_e   st[NCONN];
  bit          synced[NCONN], enabled[NCONN];
  int unsigned iss[NCONN], irs[NCONN];
  longint      rbase[NCONN];
  longint      una_pos[NCONN], nxt_pos[NCONN], max_pos[NCONN], tail_pos[NCONN];
  longint      router_una[NCONN];
  longint      cwnd[NCONN], ssthresh[NCONN], bytes_acked[NCONN];
  longint      saved_cwnd[NCONN], saved_ssthresh[NCONN];
  longint      wnd[NCONN];
  int          mss[NCONN], wscale[NCONN];
  int          dup[NCONN];
  bit          dup_uncertain[NCONN];
  bit          frx_pending[NCONN];
  longint      frx_due[NCONN];
  bit          return_pending[NCONN];
  longint      return_due[NCONN];
  bit          exp_ack_desc[NCONN], exp_hdr_desc[NCONN], exp_rst_desc[NCONN];
  int unsigned exp_rst_seq[NCONN];
  bit          exp_rst_any[NCONN];
  longint      syn_not_before[NCONN];
  longint      last_syn_cyc[NCONN];
  longint      timer_start[NCONN];
  int          timeouts[NCONN];
  int          frx_count[NCONN];
  int          syn_count[NCONN];
  int          rst_count[NCONN];
  int          data_descs[NCONN];
  longint      timeout_gaps[NCONN][$];
  bit          outage = 1'b0;
  bit          iss_base_valid = 1'b0;
  int unsigned iss_base;
  longint      una_exp_q[NCONN][$];
  bit          una_opt_q[NCONN][$];
  longint      lim_hist[NCONN][8];
  longint      una_hist[NCONN][8];
  string       log_q[NCONN][$];
  int          log_depth = 16;

  // Configuration as last commanded (microseconds)
  int coalesce_us = 100;
  int rto_min_us  = 200;
  int rto_max_us  = 1000;
  int holdoff_us  = 100;

  // Whether a loss event clears bytes_acked, which the rules leave open
  bit clear_bytes_acked = 1'b1;
  bit outage_clears_bytes_acked = 1'b0;

  // Host side per connection
  longint rcv_nxt[NCONN];
  int unsigned host_irs[NCONN];
  longint host_ooo[NCONN][longint];
  int     host_mode[NCONN];
  int     host_delay[NCONN];
  int     host_drop_next[NCONN];
  bit     host_stale[NCONN];
  int unsigned host_stale_ack[NCONN];
  localparam int HOST_MANUAL = 0;
  localparam int HOST_AUTO   = 1;

  // Descriptor FIFO model
  int desc_count = 0;
  int drain_period = 1;

  // ---------------------------------------------------------------
  // Helpers
  // ---------------------------------------------------------------

  function automatic longint pos_of(int c, int unsigned seq);
    int unsigned base = iss[c] + 32'd17;
    return rbase[c] + longint'($signed(seq - base));
  endfunction

  function automatic int unsigned seq_of(int c, longint pos);
    return iss[c] + 32'd17 + 32'(pos - rbase[c]);
  endfunction

  function automatic longint min2(longint a, longint b);
    return (a < b) ? a : b;
  endfunction

  function automatic longint max2(longint a, longint b);
    return (a > b) ? a : b;
  endfunction

  function automatic longint us_cycles(int us);
    return longint'(us) * 125 / 2;
  endfunction

  function automatic void note(int c, string text);
    log_q[c].push_back($sformatf("  cycle %0d: %s", cyc, text));
    if (log_q[c].size() > log_depth) void'(log_q[c].pop_front());
  endfunction

  function automatic void fail(int c, string text);
    errors++;
    test_errors++;
    if (test_errors <= 12) begin
      $display("ERROR [%s] cycle %0d conn %0d: %s", test_name, cyc, c, text);
      if (c >= 0 && c < NCONN && test_errors <= 4) begin
        $display("  recent events of conn %0d:", c);
        foreach (log_q[c][i]) $display("%s", log_q[c][i]);
      end
    end
  endfunction

  function automatic longint window_limit(int c);
    return una_pos[c] + min2(cwnd[c], wnd[c]);
  endfunction

  function automatic void reset_conn(int c);
    st[c] = SB_CLOSED;
    synced[c] = 1'b0;
    dup[c] = 0;
    dup_uncertain[c] = 1'b0;
    frx_pending[c] = 1'b0;
    return_pending[c] = 1'b0;
    exp_ack_desc[c] = 1'b0;
    exp_hdr_desc[c] = 1'b0;
    exp_rst_desc[c] = 1'b0;
    syn_not_before[c] = 0;
    una_exp_q[c].delete();
    una_opt_q[c].delete();
  endfunction

  // ---------------------------------------------------------------
  // Scoreboard: inputs
  // ---------------------------------------------------------------

  function automatic void sb_upd(ring_upd_t u);
    int c = int'(u.conn);
    longint t;
    if (u.sync) begin
      synced[c] = 1'b1;
      router_una[c] = longint'(u.una);
      t = longint'(u.tail);
      note(c, $sformatf("sync una %0d tail %0d", u.una, u.tail));
    end else begin
      t = longint'(u.tail);
      note(c, $sformatf("tail %0d", u.tail));
    end
    if (t > tail_pos[c]) tail_pos[c] = t;
  endfunction

  function automatic void sb_cmd(engine_cmd_t m);
    int c = int'(m.conn);
    case (m.code)
      CMD_ENABLE: begin
        // value 0xFF enables under either reading: per-port mask or per-connection flag
        if (m.value == 32'hFF) for (int k = 0; k < NCONN; k++) enabled[k] = 1'b1;
        else enabled[c] = m.value[c];
        note(c, $sformatf("enable %0h", m.value));
      end
      CMD_COALESCE: coalesce_us = int'(m.value);
      CMD_RTO_MIN:  rto_min_us  = int'(m.value);
      CMD_RTO_MAX:  rto_max_us  = int'(m.value);
      CMD_HOLDOFF:  holdoff_us  = int'(m.value);
      CMD_OUTAGE: begin
        outage = 1'b1;
        for (int k = 0; k < NCONN; k++) begin
          cwnd[k] = saved_cwnd[k];
          ssthresh[k] = saved_ssthresh[k];
          if (outage_clears_bytes_acked) bytes_acked[k] = 0;
          note(k, $sformatf("outage, cwnd %0d ssthresh %0d", cwnd[k], ssthresh[k]));
        end
      end
      CMD_RETURN: begin
        outage = 1'b0;
        for (int k = 0; k < NCONN; k++) begin
          note(k, "return");
          // whether a restart keeps a partial duplicate count is left open
          if (dup[k] > 0 && dup[k] < 3) dup_uncertain[k] = 1'b1;
          if (st[k] == SB_EST && max_pos[k] > una_pos[k]) begin
            return_pending[k] = 1'b1;
            return_due[k] = cyc + 200;
          end
        end
      end
      default: note(c, $sformatf("command %0d", m.code));
    endcase
  endfunction

  function automatic void sb_rx(rx_seg_t s);
    int c = int'(s.conn);
    longint a, acked, flight;
    note(c, $sformatf("rx syn %0d ack %0d rst %0d fin %0d seq %0h ack %0h win %0d",
                      s.syn, s.ack_flag, s.rst, s.fin, s.seq, s.ack, s.window));
    case (st[c])
      SB_SYN_SENT: begin
        if (s.ack_flag && s.ack != iss[c] + 1) begin
          exp_rst_desc[c] = 1'b1;
          exp_rst_any[c] = 1'b0;
          exp_rst_seq[c] = s.ack;
          syn_not_before[c] = cyc + us_cycles(rto_min_us) * 95 / 100 - 2 * TICK;
        end else if (s.syn && s.ack_flag && !s.rst) begin
          st[c] = SB_EST;
          irs[c] = s.seq;
          mss[c] = s.mss_valid ? ((int'(s.mss) < MSS) ? int'(s.mss) : MSS) : 536;
          wscale[c] = s.ws_valid ? int'(s.ws) : 0;
          wnd[c] = min2(longint'(s.window) << wscale[c], 131071);
          rbase[c] = router_una[c];
          una_pos[c] = rbase[c] - 16;
          nxt_pos[c] = rbase[c] - 16;
          max_pos[c] = rbase[c] - 16;
          cwnd[c] = 10 * mss[c];
          ssthresh[c] = 131072;
          bytes_acked[c] = 0;
          saved_cwnd[c] = cwnd[c];
          saved_ssthresh[c] = ssthresh[c];
          dup[c] = 0;
          exp_ack_desc[c] = 1'b1;
          exp_hdr_desc[c] = 1'b1;
        end
      end
      SB_EST: begin
        if (s.rst) begin
          if (s.seq == irs[c] + 1) begin
            st[c] = SB_HOLDOFF;
            syn_not_before[c] = cyc + us_cycles(holdoff_us) * 95 / 100 - 2 * TICK;
          end
          return;
        end
        if (s.fin) begin
          st[c] = SB_HOLDOFF;
          exp_rst_desc[c] = 1'b1;
          exp_rst_any[c] = 1'b1;
          syn_not_before[c] = cyc;
          return;
        end
        if (!s.ack_flag) return;
        a = pos_of(c, s.ack);
        flight = nxt_pos[c] - una_pos[c];
        if (a > una_pos[c] && a <= max_pos[c]) begin
          acked = a - una_pos[c];
          una_pos[c] = a;
          if (nxt_pos[c] < a) nxt_pos[c] = a;
          dup[c] = 0;
          dup_uncertain[c] = 1'b0;
          if (cwnd[c] < ssthresh[c]) begin
            cwnd[c] += min2(acked, longint'(mss[c]));
          end else begin
            bytes_acked[c] += acked;
            if (bytes_acked[c] >= cwnd[c]) begin
              bytes_acked[c] -= cwnd[c];
              cwnd[c] += mss[c];
            end
          end
          if (cwnd[c] > 131072) cwnd[c] = 131072;
          saved_cwnd[c] = cwnd[c];
          saved_ssthresh[c] = ssthresh[c];
          wnd[c] = min2(longint'(s.window) << wscale[c], 131071);
          if (a > rbase[c] || (a == rbase[c] && acked > 0)) begin
            una_exp_q[c].push_back(max2(a, rbase[c]));
            una_opt_q[c].push_back(a <= rbase[c]);
          end
          if (max_pos[c] > una_pos[c]) timer_start[c] = cyc;
          if (frx_pending[c] && a > una_pos[c]) frx_pending[c] = 1'b0;
          note(c, $sformatf("  accepted, una %0d cwnd %0d ssthresh %0d bytes_acked %0d", una_pos[c], cwnd[c], ssthresh[c], bytes_acked[c]));
        end else if (a == una_pos[c] && s.payload_len == 0 &&
                     min2(longint'(s.window) << wscale[c], 131071) == wnd[c] && max_pos[c] > una_pos[c]) begin
          if (flight <= 0 || return_pending[c]) dup_uncertain[c] = 1'b1;
          dup[c]++;
          if (dup[c] == 3 && !dup_uncertain[c]) begin
            ssthresh[c] = max2(flight / 2, 2 * mss[c]);
            cwnd[c] = ssthresh[c];
            bytes_acked[c] = 0;
            frx_pending[c] = 1'b1;
            frx_due[c] = cyc + 100;
          end
          note(c, $sformatf("  duplicate %0d%s", dup[c], dup_uncertain[c] ? " (uncertain)" : ""));
        end else begin
          wnd[c] = min2(longint'(s.window) << wscale[c], 131071);
        end
      end
      default: ;
    endcase
  endfunction

  // ---------------------------------------------------------------
  // Scoreboard: outputs
  // ---------------------------------------------------------------

  function automatic void sb_una(una_upd_t u);
    int c = int'(u.conn);
    bit matched = 1'b0;
    note(c, $sformatf("una update %0d", u.una));
    while (una_exp_q[c].size() > 0) begin
      longint e = una_exp_q[c].pop_front();
      bit optional = una_opt_q[c].pop_front();
      if (32'(e) == u.una) begin
        matched = 1'b1;
        router_una[c] = e;
        break;
      end
      if (!optional) begin
        fail(c, $sformatf("una update %0d, expected %0d", u.una, 32'(e)));
        matched = 1'b1;
        break;
      end
    end
    if (!matched) begin
      if (32'(router_una[c]) == u.una) note(c, "  repeated una update");
      else fail(c, $sformatf("unexpected una update %0d (router una %0d)", u.una, router_una[c]));
    end
  endfunction

  function automatic void check_iss(int c, int unsigned seq);
    int unsigned rel = seq - 32'(cyc);
    if (!iss_base_valid) begin
      iss_base_valid = 1'b1;
      iss_base = rel;
    end else if ($signed(rel - iss_base) > 16 || $signed(rel - iss_base) < -16) begin
      fail(c, $sformatf("ISS %0h does not follow the cycle counter (offset %0d cycles)",
                        seq, $signed(rel - iss_base)));
    end
  endfunction

  function automatic void sb_data(int c, seg_desc_t d);
    longint p = pos_of(c, d.seq);
    longint len = longint'(d.len);
    longint lim = 0, una_low = una_pos[c];
    longint elapsed;
    for (int k = 0; k < 8; k++) begin
      lim = max2(lim, lim_hist[c][k]);
      una_low = min2(una_low, una_hist[c][k]);
    end
    lim = max2(lim, window_limit(c));
    data_descs[c]++;
    note(c, $sformatf("data seq %0h pos %0d len %0d", d.seq, p, d.len));
    if (32'(p) != d.offset) fail(c, $sformatf("data offset %0d does not match seq %0h (stream %0d)", d.offset, d.seq, p));
    if (len == 0 || len > mss[c]) fail(c, $sformatf("data length %0d outside 1..MSS %0d", len, mss[c]));
    if (p < rbase[c]) fail(c, $sformatf("data segment at %0d overlaps the resume header", p));
    if (p + len > tail_pos[c]) fail(c, $sformatf("data %0d..%0d beyond tail %0d", p, p + len, tail_pos[c]));
    if (p < una_low) fail(c, $sformatf("data at %0d below una %0d", p, una_pos[c]));
    if (d.ack_flag !== 1'b1 || d.ack != irs[c] + 1) fail(c, $sformatf("data ack %0h flag %0d, expected %0h", d.ack, d.ack_flag, irs[c] + 1));

    // Classify by position
    if (frx_pending[c] && p == una_pos[c]) begin
      frx_pending[c] = 1'b0;
      frx_count[c]++;
      note(c, "  fast retransmit");
    end else if (p == nxt_pos[c] && !(return_pending[c] && p != una_pos[c])) begin
      if (p + len > lim) fail(c, $sformatf("data end %0d beyond window limit %0d (una %0d cwnd %0d wnd %0d)",
                                            p + len, lim, una_pos[c], cwnd[c], wnd[c]));
      if (nxt_pos[c] == una_pos[c]) timer_start[c] = cyc;
      nxt_pos[c] = p + len;
      if (return_pending[c] && p == una_pos[c]) return_pending[c] = 1'b0;
    end else if (p == una_pos[c] && max_pos[c] > una_pos[c]) begin
      if (return_pending[c]) begin
        return_pending[c] = 1'b0;
        note(c, "  restart after return");
      end else begin
        elapsed = cyc - timer_start[c];
        timeout_gaps[c].push_back(elapsed);
        timeouts[c]++;
        if (elapsed < us_cycles(rto_min_us) * 95 / 100 - 3 * TICK)
          fail(c, $sformatf("retransmission at una after %0d cycles, below rto_min", elapsed));
        if (elapsed > us_cycles(rto_max_us) * 105 / 100 + 4 * TICK)
          fail(c, $sformatf("timeout after %0d cycles, above rto_max", elapsed));
        if (!outage) begin
          ssthresh[c] = max2((nxt_pos[c] - una_pos[c]) / 2, 2 * mss[c]);
          cwnd[c] = 2 * mss[c];
          if (clear_bytes_acked) bytes_acked[c] = 0;
        end
        note(c, $sformatf("  timeout after %0d cycles, cwnd %0d ssthresh %0d", elapsed, cwnd[c], ssthresh[c]));
        timer_start[c] = cyc;
        dup[c] = 0;
      end
      if (p + len > una_pos[c] + min2(cwnd[c], wnd[c]) && p + len > p + mss[c])
        fail(c, "restart segment beyond window");
      nxt_pos[c] = p + len;
    end else begin
      fail(c, $sformatf("data at %0d neither continues at %0d nor restarts at una %0d", p, nxt_pos[c], una_pos[c]));
      nxt_pos[c] = p + len;
    end
    if (p + len > max_pos[c]) max_pos[c] = p + len;
  endfunction

  function automatic void sb_desc(seg_desc_t d);
    int c = int'(d.conn);
    case (d.kind)
      SEG_SYN: begin
        note(c, $sformatf("SYN seq %0h", d.seq));
        syn_count[c]++;
        if (!(synced[c] && enabled[c]))
          fail(c, $sformatf("SYN before sync %0d and enable %0d", synced[c], enabled[c]));
        if (st[c] == SB_EST) fail(c, "SYN while established");
        if (cyc < syn_not_before[c]) fail(c, $sformatf("SYN %0d cycles too early", syn_not_before[c] - cyc));
        if (exp_rst_desc[c]) fail(c, "SYN before the expected RST");
        if (st[c] == SB_SYN_SENT && cyc - last_syn_cyc[c] < us_cycles(rto_min_us) * 95 / 100 - 3 * TICK)
          fail(c, $sformatf("SYN resent after %0d cycles", cyc - last_syn_cyc[c]));
        if (d.len != 0) fail(c, "SYN with length");
        // a SYN resent in SYN_SENT may keep its ISS
        if (st[c] != SB_SYN_SENT || d.seq != iss[c]) check_iss(c, d.seq);
        iss[c] = d.seq;
        last_syn_cyc[c] = cyc;
        st[c] = SB_SYN_SENT;
      end
      SEG_ACK: begin
        note(c, $sformatf("ACK seq %0h ack %0h", d.seq, d.ack));
        if (!exp_ack_desc[c]) fail(c, "unexpected ACK descriptor");
        else if (d.seq != iss[c] + 1 || d.ack != irs[c] + 1 || d.ack_flag !== 1'b1 || d.len != 0)
          fail(c, $sformatf("ACK descriptor seq %0h ack %0h flag %0d len %0d, expected seq %0h ack %0h",
                            d.seq, d.ack, d.ack_flag, d.len, iss[c] + 1, irs[c] + 1));
        exp_ack_desc[c] = 1'b0;
      end
      SEG_HDR: begin
        note(c, $sformatf("HDR seq %0h offset %0d len %0d", d.seq, d.offset, d.len));
        if (!exp_hdr_desc[c] && !(st[c] == SB_EST && una_pos[c] == rbase[c] - 16)) fail(c, "unexpected header descriptor");
        if (exp_ack_desc[c]) fail(c, "header descriptor before the ACK descriptor");
        if (d.seq != iss[c] + 1 || d.len != 16 || d.offset != 32'(rbase[c]))
          fail(c, $sformatf("header seq %0h len %0d offset %0d, expected seq %0h len 16 offset %0d",
                            d.seq, d.len, d.offset, iss[c] + 1, 32'(rbase[c])));
        if (d.ack_flag !== 1'b1 || d.ack != irs[c] + 1) fail(c, "header without ACK of IRS+1");
        if (exp_hdr_desc[c] || nxt_pos[c] == una_pos[c]) timer_start[c] = cyc;
        exp_hdr_desc[c] = 1'b0;
        if (nxt_pos[c] < rbase[c]) nxt_pos[c] = rbase[c];
        if (max_pos[c] < rbase[c]) max_pos[c] = rbase[c];
      end
      SEG_RST: begin
        note(c, $sformatf("RST seq %0h", d.seq));
        rst_count[c]++;
        if (!exp_rst_desc[c] && st[c] == SB_CLOSED) note(c, "  RST from a closed connection");
        else if (!exp_rst_desc[c]) fail(c, "unexpected RST descriptor");
        else if (!exp_rst_any[c] && d.seq != exp_rst_seq[c])
          fail(c, $sformatf("RST seq %0h, expected %0h", d.seq, exp_rst_seq[c]));
        exp_rst_desc[c] = 1'b0;
      end
      SEG_DATA: begin
        if (st[c] != SB_EST) fail(c, $sformatf("data descriptor in state %0d", st[c]));
        else if (exp_hdr_desc[c]) fail(c, "data descriptor before the header");
        else sb_data(c, d);
      end
      default: fail(c, $sformatf("descriptor of unknown kind %0d", d.kind));
    endcase
  endfunction

  // ---------------------------------------------------------------
  // Host model: answers descriptors
  // ---------------------------------------------------------------

  function automatic void push_rx(rx_seg_t s, longint at);
    rx_item_t item;
    item.seg = s;
    item.at = at;
    rx_q.push_back(item);
  endfunction

  function automatic rx_seg_t host_ack(int c, longint ack_pos);
    rx_seg_t s = '0;
    s.conn = 3'(c);
    s.ack_flag = 1'b1;
    s.seq = host_irs[c] + 1;
    s.ack = seq_of(c, ack_pos);
    s.window = 16'(HOST_WIN);
    return s;
  endfunction

  function automatic void host_see(seg_desc_t d);
    int c = int'(d.conn);
    longint p, e;
    rx_seg_t s;
    bit answer = (host_mode[c] == HOST_AUTO);
    case (d.kind)
      SEG_SYN: begin
        if (!answer) return;
        s = '0;
        s.conn = 3'(c);
        s.ack_flag = 1'b1;
        if (host_stale[c]) begin
          s.seq = host_irs[c] + 1;
          s.ack = host_stale_ack[c];
          s.window = 16'(HOST_WIN);
          host_stale[c] = 1'b0;
        end else begin
          host_irs[c] = 32'h4000_0000 + 32'(c) * 32'h0100_0000 + 32'(cyc);
          s.syn = 1'b1;
          s.seq = host_irs[c];
          s.ack = d.seq + 1;
          s.window = 16'(HOST_WIN);
          s.mss_valid = 1'b1;
          s.mss = 16'(MSS);
          s.ws_valid = 1'b1;
          s.ws = 4'(HOST_WS);
        end
        push_rx(s, cyc + host_delay[c]);
      end
      SEG_HDR: begin
        rcv_nxt[c] = longint'(d.offset);
        host_ooo[c].delete();
        if (answer) push_rx(host_ack(c, rcv_nxt[c]), cyc + host_delay[c]);
      end
      SEG_DATA: begin
        if (answer && host_drop_next[c] > 0) begin
          host_drop_next[c]--;
          return;
        end
        p = longint'(d.offset);
        e = p + longint'(d.len);
        if (p <= rcv_nxt[c] && e > rcv_nxt[c]) begin
          rcv_nxt[c] = e;
          while (host_ooo[c].exists(rcv_nxt[c])) begin
            longint nx = host_ooo[c][rcv_nxt[c]];
            host_ooo[c].delete(rcv_nxt[c]);
            if (nx > rcv_nxt[c]) rcv_nxt[c] = nx;
          end
        end else if (p > rcv_nxt[c]) begin
          host_ooo[c][p] = e;
        end
        if (answer) push_rx(host_ack(c, rcv_nxt[c]), cyc + host_delay[c]);
      end
      default: ;
    endcase
  endfunction

  // ---------------------------------------------------------------
  // Drivers, monitors and per-cycle checks
  // ---------------------------------------------------------------

  seg_desc_t desc_prev;
  logic      desc_held = 1'b0;
  una_upd_t  una_prev;
  logic      una_held = 1'b0;

  always @(posedge clk) begin
    // outputs first, they cannot depend on inputs taken on this edge
    if (desc_valid && desc_ready) begin
      sb_desc(desc);
      host_see(desc);
      desc_count++;
    end
    if (una_valid && una_ready) sb_una(una);

    // check held outputs
    if (desc_held && desc !== desc_prev) fail(int'(desc_prev.conn), "descriptor changed while waiting for ready");
    if (una_held && una !== una_prev) fail(int'(una_prev.conn), "una update changed while waiting for ready");
    desc_held = desc_valid && !desc_ready;
    desc_prev = desc;
    una_held = una_valid && !una_ready;
    una_prev = una;

    // transfers while in reset or before ready
    if (rst || !ready) begin
      if (rx_valid && rx_ready) fail(int'(rx.conn), "received segment taken before ready");
      if (upd_valid && upd_ready) fail(int'(upd.conn), "update taken before ready");
      if (cmd_valid && cmd_ready) fail(int'(cmd.conn), "command taken before ready");
    end
    if (rst) begin
      if (desc_valid === 1'b1) fail(-1, "descriptor valid during reset");
      if (una_valid === 1'b1) fail(-1, "una update valid during reset");
    end

    // inputs, in the engine's priority order
    if (rx_valid && rx_ready && !rst) begin
      sb_rx(rx);
      void'(rx_q.pop_front());
      last_accept.push_back(cyc);
    end
    if (upd_valid && upd_ready && !rst) begin
      sb_upd(upd);
      void'(upd_q.pop_front());
      last_accept.push_back(cyc);
    end
    if (cmd_valid && cmd_ready && !rst) begin
      sb_cmd(cmd);
      void'(cmd_q.pop_front());
      last_accept.push_back(cyc);
    end
    if (last_accept.size() > 8) void'(last_accept.pop_front());

    // expected retransmissions that never came
    for (int c = 0; c < NCONN; c++) begin
      if (frx_pending[c] && cyc == frx_due[c]) fail(c, "third duplicate ACK gave no retransmission at una");
      if (return_pending[c] && cyc == return_due[c]) fail(c, "return command gave no retransmission at una");
      lim_hist[c][cyc % 8] = window_limit(c);
      una_hist[c][cyc % 8] = una_pos[c];
    end

    // descriptor FIFO drain
    if (desc_count > 0 && (cyc % drain_period) == 0) desc_count--;
    cyc++;
  end

  always @(negedge clk) begin
    rx_valid = (rx_q.size() > 0 && cyc >= rx_q[0].at);
    if (rx_valid) rx = rx_q[0].seg;
    upd_valid = (upd_q.size() > 0 && cyc >= upd_q[0].at);
    if (upd_valid) upd = upd_q[0].upd;
    cmd_valid = (cmd_q.size() > 0 && cmd_q[0].at <= cyc);
    if (cmd_valid) cmd = cmd_q[0].cmd;
    desc_ready = (desc_count < DESC_DEPTH);
    desc_free = 5'(DESC_DEPTH - desc_count);
  end

  // ---------------------------------------------------------------
  // Stimulus tasks
  // ---------------------------------------------------------------

  task automatic step(int n = 1);
    repeat (n) @(posedge clk);
  endtask

  function automatic void push_upd(int c, bit sync, longint una_value, longint tail_value, longint at);
    upd_item_t item;
    item.upd.conn = 3'(c);
    item.upd.sync = sync;
    item.upd.una = 32'(una_value);
    item.upd.tail = 32'(tail_value);
    item.at = at;
    upd_q.push_back(item);
  endfunction

  function automatic void push_cmd(cmd_code_t code, int c, int value, longint at);
    cmd_item_t item;
    item.cmd.code = code;
    item.cmd.conn = 3'(c);
    item.cmd.value = 32'(value);
    item.at = at;
    cmd_q.push_back(item);
  endfunction

  task automatic wait_idle(int limit = 5000);
    int n = 0;
    while ((rx_q.size() > 0 || upd_q.size() > 0 || cmd_q.size() > 0) && n < limit) begin
      step();
      n++;
    end
    if (n >= limit) fail(-1, "input queues did not drain");
  endtask

  task automatic begin_test(string name);
    test_name = name;
    test_errors = 0;
    $display("[%0d] test %s", cyc, name);
  endtask

  task automatic end_test();
    if (test_errors == 0) begin
      passed++;
      $display("[%0d] test %s passed", cyc, test_name);
    end else begin
      failed++;
      failed_names.push_back(test_name);
      $display("[%0d] test %s FAILED with %0d errors", cyc, test_name, test_errors);
    end
  endtask

  task automatic engine_reset(int cycles);
    // assert off the clock edge, release on the falling edge
    #3 rst = 1'b1;
    for (int c = 0; c < NCONN; c++) begin
      reset_conn(c);
      enabled[c] = 1'b1;
      note(c, "engine reset");
    end
    outage = 1'b0;
    iss_base_valid = 1'b0;
    rx_q.delete();
    cmd_q.delete();
    upd_q.delete();
    step(cycles);
  endtask

  task automatic engine_release();
    @(negedge clk);
    rst = 1'b0;
  endtask

  task automatic wait_ready(int limit = 4000);
    int n = 0;
    while (ready !== 1'b1 && n < limit) begin
      step();
      n++;
    end
    if (ready !== 1'b1) fail(-1, $sformatf("ready not asserted within %0d cycles", limit));
  endtask

  task automatic configure(int coalesce, int rto_min, int rto_max, int holdoff);
    push_cmd(CMD_COALESCE, 0, coalesce, cyc);
    push_cmd(CMD_RTO_MIN, 0, rto_min, cyc);
    push_cmd(CMD_RTO_MAX, 0, rto_max, cyc);
    push_cmd(CMD_HOLDOFF, 0, holdoff, cyc);
    wait_idle();
  endtask

  task automatic open_all(longint una_base[NCONN], longint tail_base[NCONN], int limit = 20000, bit [7:0] need_sync = 8'hFF);
    int n = 0;
    bit all;
    for (int c = 0; c < NCONN; c++) begin
      host_mode[c] = HOST_AUTO;
      if (need_sync[c]) push_upd(c, 1'b1, una_base[c], tail_base[c], cyc);
    end
    for (int c = 0; c < NCONN; c++) push_cmd(CMD_ENABLE, c, 32'hFF, cyc);
    do begin
      step();
      n++;
      all = 1'b1;
      for (int c = 0; c < NCONN; c++)
        if (st[c] != SB_EST || exp_hdr_desc[c] || exp_ack_desc[c]) all = 1'b0;
    end while (!all && n < limit);
    if (!all) for (int c = 0; c < NCONN; c++)
      if (st[c] != SB_EST || exp_hdr_desc[c]) fail(c, $sformatf("not open after %0d cycles (state %0d)", n, st[c]));
  endtask

  // Wait until the engine has sent all it may and check that it did
  task automatic settle_check(int c, int cycles = 600);
    longint lim;
    step(cycles);
    lim = min2(cwnd[c], wnd[c]);
    if (st[c] != SB_EST) return;
    if (frx_pending[c] || return_pending[c]) return;
    if (nxt_pos[c] < tail_pos[c] && nxt_pos[c] - una_pos[c] < lim)
      fail(c, $sformatf("idle with %0d bytes in flight, window %0d (cwnd %0d wnd %0d), %0d bytes waiting",
                        nxt_pos[c] - una_pos[c], lim, cwnd[c], wnd[c], tail_pos[c] - nxt_pos[c]));
  endtask

  task automatic ack_all(int c, int limit = 40000);
    int n = 0;
    host_mode[c] = HOST_AUTO;
    while ((una_pos[c] < tail_pos[c] || una_exp_q[c].size() > 0) && n < limit) begin
      if (rx_q.size() == 0 && una_pos[c] < max_pos[c] && n % 50 == 0)
        push_rx(host_ack(c, max_pos[c]), cyc);
      step();
      n++;
    end
    if (una_pos[c] < tail_pos[c]) fail(c, $sformatf("una %0d did not reach tail %0d", una_pos[c], tail_pos[c]));
    if (una_exp_q[c].size() > 0) fail(c, $sformatf("%0d una updates missing", una_exp_q[c].size()));
  endtask

  // ---------------------------------------------------------------
  // Tests
  // ---------------------------------------------------------------

  longint zero_base[NCONN];

  task automatic test_reset_and_open();
    begin_test("reset_and_open");
    for (int c = 0; c < NCONN; c++) begin
      zero_base[c] = 0;
      host_delay[c] = 20;
    end
    // present a sync and a command from the first cycle after reset
    engine_reset(20);
    push_upd(0, 1'b1, 0, 0, cyc);
    push_cmd(CMD_COALESCE, 0, 0, cyc);
    engine_release();
    wait_ready();
    if (ready !== 1'b1) begin
      end_test();
      return;
    end
    $display("[%0d] ready after reset", cyc);
    step(50);
    if (upd_q.size() != 0) fail(0, "sync presented in the first cycle after reset not taken after ready");
    configure(0, 200, 1000, 100);
    open_all(zero_base, zero_base, 20000, 8'hFE);
    step(200);
    if (open_count !== 4'd8) fail(-1, $sformatf("open_count %0d, expected 8", open_count));
    if (outstanding !== 1'b0) fail(-1, "outstanding with nothing in flight");
    end_test();
  endtask

  task automatic test_send_and_ack();
    longint t;
    begin_test("send_and_ack");
    // hold the host, send a tail of 20 segments on every connection
    for (int c = 0; c < NCONN; c++) host_mode[c] = HOST_MANUAL;
    for (int c = 0; c < NCONN; c++) push_upd(c, 1'b0, 0, 20 * MSS + 300, cyc);
    wait_idle();
    for (int c = 0; c < NCONN; c++) settle_check(c, (c == 0) ? 800 : 0);
    if (outstanding !== 1'b1) fail(-1, "outstanding low with bytes in flight");
    for (int c = 0; c < NCONN; c++)
      if (nxt_pos[c] - una_pos[c] != cwnd[c] || (timeouts[c] == 0 && cwnd[c] != 10 * MSS + 16))
        fail(c, $sformatf("initial flight %0d, expected ten MSS plus the acknowledged header (%0d)", nxt_pos[c] - una_pos[c], 10 * MSS + 16));
    // acknowledge in steps of one MSS and check the growth
    for (int k = 1; k <= 6; k++) begin
      for (int c = 0; c < NCONN; c++) push_rx(host_ack(c, 0 + k * MSS), cyc);
      wait_idle();
      for (int c = 0; c < NCONN; c++) settle_check(c, (c == 0) ? 300 : 0);
    end
    for (int c = 0; c < NCONN; c++) ack_all(c);
    step(100);
    if (outstanding !== 1'b0) fail(-1, "outstanding high after everything was acknowledged");
    end_test();
  endtask

  task automatic test_coalescing();
    longint sent_at;
    int c = 1;
    int count_before;
    begin_test("coalescing");
    host_mode[c] = HOST_MANUAL;
    push_cmd(CMD_COALESCE, 0, 50, cyc);
    wait_idle();
    t_tail(c, tail_pos[c] + 100);
    count_before = data_descs[c];
    step(int'(us_cycles(45)));
    if (data_descs[c] != count_before) fail(c, "100-byte segment sent count_before 45 us with coalescing of 50 us");
    step(int'(us_cycles(15)));
    if (data_descs[c] == count_before) fail(c, "100-byte segment not sent within 60 us with coalescing of 50 us");
    // a full MSS leaves at once
    count_before = data_descs[c];
    t_tail(c, tail_pos[c] + MSS);
    step(100);
    if (data_descs[c] != count_before + 1) fail(c, $sformatf("full segment not sent at once (%0d sent)", data_descs[c] - count_before));
    ack_all(c);
    push_cmd(CMD_COALESCE, 0, 0, cyc);
    wait_idle();
    end_test();
  endtask

  task automatic t_tail(int c, longint value);
    push_upd(c, 1'b0, 0, value, cyc);
    wait_idle();
  endtask

  task automatic test_host_window();
    int c = 2;
    rx_seg_t s;
    begin_test("host_window");
    host_mode[c] = HOST_MANUAL;
    // shrink the host window to 3,000 bytes (scaled by 2)
    s = host_ack(c, una_pos[c]);
    s.window = 16'(1500);
    push_rx(s, cyc);
    wait_idle();
    t_tail(c, una_pos[c] + 20 * MSS);
    settle_check(c, 800);
    if (nxt_pos[c] - una_pos[c] != 3000) fail(c, $sformatf("flight %0d with host window 3000", nxt_pos[c] - una_pos[c]));
    // open it again
    s = host_ack(c, una_pos[c]);
    s.window = 16'(HOST_WIN);
    push_rx(s, cyc);
    wait_idle();
    settle_check(c, 800);
    ack_all(c);
    end_test();
  endtask

  task automatic test_fast_retransmit();
    int c = 3;
    longint lost;
    int count_before;
    begin_test("fast_retransmit");
    host_mode[c] = HOST_MANUAL;
    t_tail(c, tail_pos[c] + 8 * MSS);
    settle_check(c, 800);
    lost = una_pos[c];
    // three duplicates, 20 cycles apart
    count_before = frx_count[c];
    for (int k = 0; k < 3; k++) push_rx(host_ack(c, lost), cyc + 20 * k);
    wait_idle();
    step(150);
    if (frx_count[c] != count_before + 1) fail(c, "no fast retransmit after the third duplicate");
    // a fourth duplicate changes nothing
    push_rx(host_ack(c, lost), cyc);
    wait_idle();
    step(150);
    if (frx_count[c] != count_before + 1) fail(c, "fourth duplicate retransmitted again");
    settle_check(c, 100);
    ack_all(c);
    end_test();
  endtask

  // Growth by byte counting after the third duplicate, with no other duplicates
  task automatic test_congestion_avoidance();
    int c = 1;
    longint start_cwnd;
    begin_test("congestion_avoidance");
    host_mode[c] = HOST_MANUAL;
    t_tail(c, una_pos[c] + 60000);
    settle_check(c, 800);
    for (int k = 0; k < 3; k++) push_rx(host_ack(c, una_pos[c]), cyc + 20 * k);
    wait_idle();
    step(150);
    start_cwnd = cwnd[c];
    // acknowledge one MSS at a time until cwnd bytes are acknowledged twice over
    for (int k = 0; k < 40 && cwnd[c] < start_cwnd + 2 * mss[c]; k++) begin
      push_rx(host_ack(c, min2(una_pos[c] + mss[c], max_pos[c])), cyc);
      wait_idle();
      settle_check(c, 300);
    end
    if (cwnd[c] < start_cwnd + 2 * mss[c]) fail(c, "scoreboard cwnd did not grow, test setup");
    ack_all(c);
    end_test();
  endtask

  // The same with a duplicate some cycles before each new acknowledgment
  task automatic test_congestion_avoidance_duplicates(int gap);
    int c = 1;
    longint start_cwnd;
    begin_test($sformatf("congestion_avoidance_duplicate_gap%0d", gap));
    host_mode[c] = HOST_MANUAL;
    t_tail(c, una_pos[c] + 60000);
    settle_check(c, 800);
    for (int k = 0; k < 3; k++) push_rx(host_ack(c, una_pos[c]), cyc + 20 * k);
    wait_idle();
    step(150);
    start_cwnd = cwnd[c];
    for (int k = 0; k < 60 && cwnd[c] < start_cwnd + 2 * mss[c]; k++) begin
      push_rx(host_ack(c, una_pos[c]), cyc + 4);
      push_rx(host_ack(c, min2(una_pos[c] + mss[c], max_pos[c])), cyc + 4 + gap);
      wait_idle();
      settle_check(c, 300);
    end
    ack_all(c);
    end_test();
  endtask

  task automatic test_timeout_backoff();
    int c = 4;
    int count_before;
    longint g0, g1, g2;
    begin_test("timeout_backoff");
    host_mode[c] = HOST_MANUAL;
    t_tail(c, tail_pos[c] + 6 * MSS);
    step(200);
    count_before = timeouts[c];
    timeout_gaps[c].delete();
    // wait for three timeouts with no acknowledgment
    for (int n = 0; n < 400 && timeouts[c] < count_before + 3; n++) step(int'(us_cycles(10)));
    if (timeouts[c] < count_before + 3) fail(c, $sformatf("only %0d timeouts in 4 ms", timeouts[c] - count_before));
    else begin
      g0 = timeout_gaps[c][0];
      g1 = timeout_gaps[c][1];
      g2 = timeout_gaps[c][2];
      $display("  timeout gaps %0d %0d %0d cycles", g0, g1, g2);
      if (g1 < min2(2 * g0, us_cycles(rto_max_us)) * 95 / 100 - 2 * TICK ||
          g1 > min2(2 * g0, us_cycles(rto_max_us)) * 105 / 100 + 3 * TICK)
        fail(c, $sformatf("second timeout after %0d cycles, first after %0d", g1, g0));
      if (g2 < min2(2 * g1, us_cycles(rto_max_us)) * 95 / 100 - 2 * TICK ||
          g2 > min2(2 * g1, us_cycles(rto_max_us)) * 105 / 100 + 3 * TICK)
        fail(c, $sformatf("third timeout after %0d cycles, second after %0d", g2, g1));
    end
    // after a timeout the window is two MSS
    if (nxt_pos[c] - una_pos[c] > 2 * mss[c]) fail(c, "go-back-N beyond two MSS");
    ack_all(c);
    end_test();
  endtask

  // One sample of known size, then a timeout from that RTO
  task automatic test_rto_sample();
    int c = 5;
    longint sample_cycles = us_cycles(300);
    longint s, rto_alone, rto_after_zero, g;
    int count_before;
    begin_test("rto_sample");
    host_mode[c] = HOST_MANUAL;
    t_tail(c, tail_pos[c] + MSS);
    step(20);
    timeout_gaps[c].delete();
    push_rx(host_ack(c, max_pos[c]), cyc + sample_cycles);
    wait_idle(int'(sample_cycles) + 1000);
    step(100);
    count_before = timeouts[c];
    timeout_gaps[c].delete();
    t_tail(c, tail_pos[c] + MSS);
    for (int n = 0; n < 200 && timeouts[c] == count_before; n++) step(int'(us_cycles(10)));
    if (timeouts[c] == count_before) fail(c, "no timeout");
    else begin
      // Expect 3s when this is the first sample, and s/8 + 4(s/4) when the
      // header or SYN gave a sample of zero ticks before it.
      s = sample_cycles / TICK;
      rto_alone = s + 4 * (s / 2);
      rto_after_zero = s / 8 + 4 * (s / 4);
      g = timeout_gaps[c][0] / TICK;
      $display("  timeout after %0d ticks, expected %0d (first sample) or %0d (after a zero sample)",
               g, rto_alone, rto_after_zero);
      if ((g < rto_alone - 8 || g > rto_alone + 8) && (g < rto_after_zero - 8 || g > rto_after_zero + 8))
        fail(c, $sformatf("timeout after %0d ticks fits neither RTO", g));
    end
    ack_all(c);
    end_test();
  endtask

  task automatic test_syn_sent_unacceptable();
    int c = 6;
    begin_test("syn_sent_unacceptable_ack");
    host_mode[c] = HOST_AUTO;
    host_stale[c] = 1'b1;
    host_stale_ack[c] = 32'h1234_5678;
    ack_all(c);
    // abort-like reset of the connection by the host, then a stale ACK answers the SYN
    push_rx(rst_seg(c), cyc);
    wait_idle();
    for (int n = 0; n < 400 && st[c] != SB_EST; n++) step(int'(us_cycles(5)));
    if (st[c] != SB_EST) fail(c, "did not reopen after the RST exchange");
    if (rst_count[c] == 0) fail(c, "no RST answered the unacceptable ACK");
    step(200);
    ack_all(c);
    end_test();
  endtask

  function automatic rx_seg_t rst_seg(int c);
    rx_seg_t s = '0;
    s.conn = 3'(c);
    s.rst = 1'b1;
    s.seq = host_irs[c] + 1;
    return s;
  endfunction

  task automatic test_rst_holdoff();
    int c = 7;
    longint acked, rst_taken;
    int syns;
    begin_test("rst_holdoff_resume");
    host_mode[c] = HOST_MANUAL;
    t_tail(c, tail_pos[c] + 5 * MSS + 77);
    settle_check(c, 800);
    acked = una_pos[c] + 2 * MSS + 33;
    push_rx(host_ack(c, acked), cyc);
    wait_idle();
    step(50);
    syns = syn_count[c];
    host_mode[c] = HOST_AUTO;
    push_rx(rst_seg(c), cyc);
    wait_idle();
    rst_taken = cyc;
    for (int n = 0; n < 400 && !(st[c] == SB_EST && !exp_hdr_desc[c]); n++) step(int'(us_cycles(5)));
    if (syn_count[c] == syns) fail(c, "no reopen after RST");
    else if (last_syn_cyc[c] - rst_taken > us_cycles(holdoff_us) * 105 / 100 + 3 * TICK)
      fail(c, $sformatf("reopened %0d cycles after RST, hold-off %0d us", last_syn_cyc[c] - rst_taken, holdoff_us));
    if (rbase[c] != acked) fail(c, $sformatf("reopened at %0d, last acknowledged %0d", rbase[c], acked));
    ack_all(c);
    end_test();
  endtask

  task automatic test_fin();
    int c = 0;
    int syns;
    rx_seg_t s;
    begin_test("fin_answered_with_rst");
    host_mode[c] = HOST_AUTO;
    syns = syn_count[c];
    s = host_ack(c, una_pos[c]);
    s.fin = 1'b1;
    push_rx(s, cyc);
    wait_idle();
    for (int n = 0; n < 600 && !(st[c] == SB_EST && !exp_hdr_desc[c]); n++) step(int'(us_cycles(5)));
    if (exp_rst_desc[c]) fail(c, "FIN not answered with RST");
    if (syn_count[c] == syns) fail(c, "no reopen after FIN");
    ack_all(c);
    end_test();
  endtask

  task automatic test_outage();
    longint before_cwnd[NCONN];
    begin_test("outage_and_return");
    for (int c = 0; c < NCONN; c++) begin
      host_mode[c] = HOST_MANUAL;
      t_tail(c, tail_pos[c] + 30 * MSS);
    end
    settle_check(0, 800);
    for (int c = 0; c < NCONN; c++) before_cwnd[c] = cwnd[c];
    // silence: a timeout before the outage is congestion
    step(int'(us_cycles(rto_max_us + 200)));
    push_cmd(CMD_OUTAGE, 0, 0, cyc);
    wait_idle();
    // timeouts during the outage keep the window
    step(int'(us_cycles(3000)));
    push_cmd(CMD_RETURN, 0, 0, cyc);
    wait_idle();
    for (int c = 0; c < NCONN; c++) settle_check(c, (c == 0) ? 800 : 0);
    for (int c = 0; c < NCONN; c++) begin
      if (nxt_pos[c] - una_pos[c] < min2(before_cwnd[c], tail_pos[c] - una_pos[c]))
        fail(c, $sformatf("restart after return sent %0d bytes, window %0d", nxt_pos[c] - una_pos[c], before_cwnd[c]));
    end
    for (int c = 0; c < NCONN; c++) ack_all(c);
    end_test();
  endtask

  // Back-to-back events on one connection
  // kinds: 0 new ACK, 1 old ACK, 2 duplicate ACK, 3 tail update, 4 return command
  localparam int KINDS = 5;
  string kind_name[KINDS] = '{"ack", "old_ack", "dup_ack", "tail", "return"};
  int spacing_exact = 0;
  int kind_mask = 31;
  int spacing_total = 0;

  task automatic place_event(int c, int kind, longint at, inout longint ack_next, inout longint tail_next);
    rx_seg_t s;
    case (kind)
      0: begin
        ack_next = min2(ack_next + 700, max_pos[c]);
        push_rx(host_ack(c, ack_next), at);
      end
      1: push_rx(host_ack(c, una_pos[c] > rbase[c] + 800 ? ack_next - 800 : rbase[c] - 16), at);
      2: push_rx(host_ack(c, una_pos[c]), at);
      3: begin
        // keep tail - una inside the ring, as the router does
        if (tail_next - una_pos[c] < 120000) tail_next = tail_next + 1000 + 500 * (at % 3);
        push_upd(c, 1'b0, 0, tail_next, at);
      end
      4: push_cmd(CMD_RETURN, 0, 0, at);
      default: ;
    endcase
  endtask

  task automatic settle_dup(int c);
    // complete an uncertain or partial duplicate count, then clear it
    int have = dup[c];
    if (!dup_uncertain[c] && have > 0 && have < 3 && !frx_pending[c]) begin
      int count_before = frx_count[c];
      for (int k = have; k < 3; k++) push_rx(host_ack(c, una_pos[c]), cyc + 10 * (k - have));
      wait_idle();
      step(150);
      if (frx_count[c] != count_before + 1)
        fail(c, $sformatf("after %0d duplicates in a burst and %0d more, no fast retransmit", have, 3 - have));
    end
    if (max_pos[c] > una_pos[c]) push_rx(host_ack(c, min2(una_pos[c] + 200, max_pos[c])), cyc);
    wait_idle();
  endtask

  task automatic refill(int c);
    if (tail_pos[c] - una_pos[c] < 40000) t_tail(c, una_pos[c] + 60000);
  endtask

  task automatic run_group(int c, int kinds[$], int gaps[$], int phase, bit background);
    longint t0, ack_next, tail_next;
    longint at[$];
    int accepted_before;
    refill(c);
    settle_check(c, 400);
    if (st[c] != SB_EST) return;
    if (kinds.size() > 0 && (kinds[0] == 4 || (kinds.size() > 1 && kinds[1] == 4) || (kinds.size() > 2 && kinds[2] == 4))) begin
      push_cmd(CMD_OUTAGE, 0, 0, cyc);
      wait_idle();
      step(10);
    end
    t0 = cyc + 8 + phase;
    ack_next = una_pos[c];
    tail_next = tail_pos[c];
    at.push_back(t0);
    foreach (gaps[i]) at.push_back(at[i] + gaps[i]);
    foreach (kinds[i]) place_event(c, kinds[i], at[i], ack_next, tail_next);
    if (background) for (int k = 0; k < gaps.size(); k++)
      if (gaps[k] > 1) push_upd((c + 1 + k) % NCONN, 1'b0, 0, tail_pos[(c + 1 + k) % NCONN], at[k] + 1);
    last_accept.delete();
    wait_idle();
    spacing_total++;
    begin
      bit exact = 1'b1;
      longint seen[$];
      seen = last_accept;
      if (seen.size() < kinds.size()) exact = 1'b0;
      else if (!background) for (int i = 1; i < kinds.size(); i++)
        if (seen[seen.size() - kinds.size() + i] - seen[seen.size() - kinds.size() + i - 1] != gaps[i - 1]) exact = 1'b0;
      if (exact) spacing_exact++;
    end
    settle_check(c, 400);
    if (outage) begin
      push_cmd(CMD_RETURN, 0, 0, cyc);
      wait_idle();
      settle_check(c, 400);
    end
    settle_dup(c);
  endtask

  task automatic test_back_to_back(int c, bit background);
    int kinds[$], gaps[$];
    begin_test($sformatf("back_to_back_conn%0d%s", c, background ? "_with_others" : ""));
    host_mode[c] = HOST_MANUAL;
    for (int a = 0; a < KINDS; a++)
      for (int b = 0; b < KINDS; b++)
        for (int d = 1; d <= 3; d++)
          for (int phase = 0; phase < 8; phase += (background ? 3 : 1)) begin
            if (!kind_mask[a] || !kind_mask[b]) continue;
            kinds = '{a, b};
            gaps = '{d};
            run_group(c, kinds, gaps, phase, background);
          end
    // three events within three cycles
    for (int a = 0; a < 4; a++)
      for (int b = 0; b < 4; b++)
        for (int e = 0; e < 4; e++)
          for (int g = 0; g < 3; g++) begin
            if (!kind_mask[a] || !kind_mask[b] || !kind_mask[e]) continue;
            kinds = '{a, b, e};
            gaps = (g == 0) ? '{1, 1} : (g == 1) ? '{1, 2} : '{2, 1};
            run_group(c, kinds, gaps, (a + b + e) % 8, background);
          end
    ack_all(c);
    end_test();
  endtask

  task automatic test_reset_mid_traffic();
    longint una_keep[NCONN], tail_keep[NCONN];
    begin_test("engine_reset_mid_traffic");
    for (int c = 0; c < NCONN; c++) begin
      host_mode[c] = HOST_AUTO;
      host_delay[c] = 200;
      t_tail(c, tail_pos[c] + 40 * MSS);
    end
    step(1500);
    // the router keeps its una and tail, the host keeps the old connections
    for (int c = 0; c < NCONN; c++) begin
      una_keep[c] = router_una[c];
      tail_keep[c] = tail_pos[c];
      host_stale[c] = (c < 4);
      host_stale_ack[c] = iss[c] + 17 + 32'(max_pos[c] - rbase[c]);
    end
    engine_reset(7);
    // present events through the reset and from the first cycle after it
    push_upd(0, 1'b1, una_keep[0], tail_keep[0], cyc);
    push_cmd(CMD_COALESCE, 0, 0, cyc);
    push_rx(host_ack(1, 0), cyc);
    engine_release();
    wait_ready();
    step(20);
    // the first-cycle segment was taken by a closed connection and must be ignored
    for (int c = 1; c < NCONN; c++) push_upd(c, 1'b1, una_keep[c], tail_keep[c], cyc);
    configure(0, 200, 1000, 100);
    for (int c = 0; c < NCONN; c++) host_delay[c] = 20;
    open_all(una_keep, tail_keep, 60000, 8'h00);
    for (int c = 0; c < NCONN; c++) begin
      if (rbase[c] != una_keep[c]) fail(c, $sformatf("resumed at %0d, router una %0d", rbase[c], una_keep[c]));
      if (c < 4 && rst_count[c] == 0) fail(c, "stale host ACK not answered with RST");
    end
    for (int c = 0; c < NCONN; c++) ack_all(c);
    end_test();
  endtask

  task automatic test_soak_with_loss();
    int seed = 7;
    begin_test("soak_with_loss");
    for (int c = 0; c < NCONN; c++) begin
      host_mode[c] = HOST_AUTO;
      host_delay[c] = 30 + 17 * c;
    end
    for (int round = 0; round < 60; round++) begin
      for (int c = 0; c < NCONN; c++) begin
        if (tail_pos[c] - una_pos[c] < 100000)
          push_upd(c, 1'b0, 0, tail_pos[c] + 64 + ($urandom(seed + round * 8 + c) % 4000), cyc);
        if (($urandom(seed * 3 + round * 8 + c) % 5) == 0) host_drop_next[c] = 1;
      end
      wait_idle();
      step(int'(us_cycles(40)));
    end
    for (int c = 0; c < NCONN; c++) begin
      host_drop_next[c] = 0;
      for (int n = 0; n < 400 && rcv_nxt[c] < tail_pos[c]; n++) step(int'(us_cycles(10)));
      if (rcv_nxt[c] != tail_pos[c]) fail(c, $sformatf("host received to %0d of %0d", rcv_nxt[c], tail_pos[c]));
    end
    for (int c = 0; c < NCONN; c++) ack_all(c);
    end_test();
  endtask

  initial begin
    $display("tcp_engine testbench");
    if ($test$plusargs("keep_bytes_acked")) clear_bytes_acked = 1'b0;
    if ($test$plusargs("outage_clears_bytes_acked")) outage_clears_bytes_acked = 1'b1;
    void'($value$plusargs("log_depth=%d", log_depth));
    void'($value$plusargs("kinds=%d", kind_mask));
    for (int c = 0; c < NCONN; c++) begin
      reset_conn(c);
      enabled[c] = 1'b1;
      tail_pos[c] = 0;
      router_una[c] = 0;
      host_mode[c] = HOST_AUTO;
      host_delay[c] = 20;
      host_drop_next[c] = 0;
      host_stale[c] = 1'b0;
      mss[c] = MSS;
      wnd[c] = 0;
      cwnd[c] = 0;
    end
    step(5);

    test_reset_and_open();
    if (ready === 1'b1) begin
      test_rto_sample();
      test_send_and_ack();
      test_coalescing();
      test_host_window();
      test_fast_retransmit();
      test_congestion_avoidance();
      test_congestion_avoidance_duplicates(20);
      test_congestion_avoidance_duplicates(3);
      test_congestion_avoidance_duplicates(2);
      test_congestion_avoidance_duplicates(1);
      test_timeout_backoff();
      test_rst_holdoff();
      test_fin();
      test_syn_sent_unacceptable();
      test_outage();
      test_back_to_back(2, 1'b0);
      test_back_to_back(5, 1'b1);
      test_reset_mid_traffic();
      test_soak_with_loss();
    end
    $display("back-to-back groups with the intended spacing: %0d of %0d", spacing_exact, spacing_total);
    foreach (failed_names[i]) $display("failed: %s", failed_names[i]);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
