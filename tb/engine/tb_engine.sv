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
  longint      resume_at[NCONN];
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
  int          opens[NCONN];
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

  // Outage and disable bookkeeping
  longint outage_since = 0;
  bit     closing[NCONN];
  bit     rst_tolerated[NCONN];
  int     probes[NCONN];
  longint probe_gaps[NCONN][$];

  // Output corruption, test selection and traces
  string corrupt = "";
  string only = "";
  string trace_files = "";
  int    trace_conn = -1;

  // Host side per connection
  longint rcv_nxt[NCONN];
  int unsigned host_irs[NCONN];
  longint host_ooo[NCONN][longint];
  int     host_mode[NCONN];
  int     host_delay[NCONN];
  int     host_hdr_delay[NCONN];
  int     host_win[NCONN];
  int     host_syn_win[NCONN];
  int     host_syn_ws[NCONN];
  int     host_drop_next[NCONN];
  bit     host_stale[NCONN];
  int unsigned host_stale_ack[NCONN];
  localparam int HOST_MANUAL = 0;
  localparam int HOST_AUTO   = 1;
  localparam int HOST_CONTROL = 2;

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
    closing[c] = 1'b0;
    rst_tolerated[c] = 1'b0;
    syn_not_before[c] = 0;
    una_exp_q[c].delete();
    una_opt_q[c].delete();
  endfunction

  // ---------------------------------------------------------------
  // Scoreboard: inputs
  // ---------------------------------------------------------------

  function automatic void sb_upd(ring_upd_t u);
    int c = int'(u.conn);
    longint t = longint'(u.tail);

    // take una only on a closed connection that waits for its sync
    if (u.sync && st[c] == SB_CLOSED && !synced[c]) begin
      synced[c] = 1'b1;
      router_una[c] = longint'(u.una);
      resume_at[c] = longint'(u.una);
      note(c, $sformatf("sync una %0d tail %0d", u.una, u.tail));
    end else if (u.sync) begin
      note(c, $sformatf("sync una %0d tail %0d in state %0d, taken as a tail update", u.una, u.tail, st[c]));
    end else begin
      note(c, $sformatf("tail %0d", u.tail));
    end
    if (t > tail_pos[c]) tail_pos[c] = t;
  endfunction

  function automatic void sb_enable(bit [7:0] mask);
    for (int k = 0; k < NCONN; k++) begin
      if (enabled[k] && !mask[k]) begin
        note(k, "disabled");
        case (st[k])
          // expect the RST behind descriptors already in the pipeline
          SB_EST: begin
            closing[k] = 1'b1;
            exp_rst_desc[k] = 1'b1;
            exp_rst_any[k] = 1'b0;
          end
          SB_SYN_SENT, SB_HOLDOFF: begin
            st[k] = SB_CLOSED;
            rst_tolerated[k] = 1'b1;
          end
          default: ;
        endcase
        frx_pending[k] = 1'b0;
        return_pending[k] = 1'b0;
      end
      if (!enabled[k] && mask[k]) note(k, "enabled");
      enabled[k] = mask[k];
    end
  endfunction

  function automatic void sb_cmd(engine_cmd_t m);
    int c = int'(m.conn);
    case (m.code)
      CMD_ENABLE: begin
        note(c, $sformatf("enable mask %02h", m.value[7:0]));
        sb_enable(m.value[7:0]);
      end
      CMD_COALESCE: coalesce_us = int'(m.value);
      CMD_RTO_MIN:  rto_min_us  = int'(m.value);
      CMD_RTO_MAX:  rto_max_us  = int'(m.value);
      CMD_HOLDOFF:  holdoff_us  = int'(m.value);
      CMD_OUTAGE: begin
        outage = 1'b1;
        outage_since = cyc;
        for (int k = 0; k < NCONN; k++) begin
          cwnd[k] = saved_cwnd[k];
          ssthresh[k] = saved_ssthresh[k];
          note(k, $sformatf("outage, cwnd %0d ssthresh %0d bytes_acked %0d", cwnd[k], ssthresh[k], bytes_acked[k]));
        end
      end
      CMD_RETURN: begin
        outage = 1'b0;
        for (int k = 0; k < NCONN; k++) begin
          note(k, "return");
          dup[k] = 0;
          dup_uncertain[k] = 1'b0;
          if (st[k] == SB_EST && !closing[k] && max_pos[k] > una_pos[k]) begin
            return_pending[k] = 1'b1;
            return_due[k] = cyc + 200;
          end
        end
      end
      default: note(c, $sformatf("command %0d", m.code));
    endcase
  endfunction

  function automatic longint host_window(int c, rx_seg_t s);
    return min2(longint'(s.window) << wscale[c], 131071);
  endfunction

  function automatic void sb_rx(rx_seg_t s);
    int c = int'(s.conn);
    longint a, acked, flight;
    note(c, $sformatf("rx syn %0d ack %0d rst %0d fin %0d seq %0h ack %0h win %0d",
                      s.syn, s.ack_flag, s.rst, s.fin, s.seq, s.ack, s.window));
    if (closing[c]) begin
      note(c, "  closing, ignored");
      return;
    end
    case (st[c])
      SB_SYN_SENT: begin
        if (s.rst) begin
          // accept only a RST that acknowledges the SYN
          if (s.ack_flag && s.ack == iss[c] + 1) begin
            st[c] = SB_HOLDOFF;
            syn_not_before[c] = cyc + us_cycles(holdoff_us) * 95 / 100 - 2 * TICK;
            note(c, "  RST accepted in SYN_SENT");
          end else begin
            // tolerate an answer to a RST with a wrong ACK, which the rules leave open
            if (s.ack_flag) rst_tolerated[c] = 1'b1;
            note(c, "  RST ignored in SYN_SENT");
          end
        end else if (s.ack_flag && s.ack != iss[c] + 1) begin
          // answer with a RST and leave the SYN to the retransmit timer
          exp_rst_desc[c] = 1'b1;
          exp_rst_any[c] = 1'b0;
          exp_rst_seq[c] = s.ack;
        end else if (s.ack_flag && !s.syn) begin
          note(c, "  ACK of ISS+1 without SYN ignored");
        end else if (s.syn && s.ack_flag) begin
          st[c] = SB_EST;
          irs[c] = s.seq;
          mss[c] = s.mss_valid ? ((int'(s.mss) < MSS) ? int'(s.mss) : MSS) : 536;
          wscale[c] = s.ws_valid ? int'(s.ws) : 0;
          // take the SYN-ACK window unscaled
          wnd[c] = longint'(s.window);
          rbase[c] = resume_at[c];
          una_pos[c] = rbase[c] - 16;
          nxt_pos[c] = rbase[c] - 16;
          max_pos[c] = rbase[c] - 16;
          cwnd[c] = 10 * mss[c];
          ssthresh[c] = 131072;
          bytes_acked[c] = 0;
          saved_cwnd[c] = cwnd[c];
          saved_ssthresh[c] = ssthresh[c];
          dup[c] = 0;
          dup_uncertain[c] = 1'b0;
                frx_pending[c] = 1'b0;
          return_pending[c] = 1'b0;
          exp_ack_desc[c] = 1'b1;
          exp_hdr_desc[c] = 1'b1;
          opens[c]++;
        end
      end
      SB_EST: begin
        if ((s.rst || s.ack_flag) && !s.fin && s.seq != irs[c] + 1) begin
          note(c, "  sequence number is not IRS+1, ignored");
          return;
        end
        if (s.rst) begin
          if (s.seq == irs[c] + 1) begin
            st[c] = SB_HOLDOFF;
            syn_not_before[c] = cyc + us_cycles(holdoff_us) * 95 / 100 - 2 * TICK;
            frx_pending[c] = 1'b0;
            return_pending[c] = 1'b0;
            note(c, "  RST accepted");
          end else begin
            note(c, "  RST ignored");
          end
          return;
        end
        if (s.fin) begin
          st[c] = SB_HOLDOFF;
          exp_rst_desc[c] = 1'b1;
          exp_rst_any[c] = 1'b1;
          syn_not_before[c] = cyc;
          frx_pending[c] = 1'b0;
          return_pending[c] = 1'b0;
          return;
        end
        if (!s.ack_flag) return;
        a = pos_of(c, s.ack);
        flight = nxt_pos[c] - una_pos[c];
        if (a > una_pos[c] && a <= max_pos[c]) begin
          acked = a - una_pos[c];
          una_pos[c] = a;
          if (a > resume_at[c]) resume_at[c] = a;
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
          wnd[c] = host_window(c, s);
          if (a > rbase[c] || (a == rbase[c] && acked > 0)) begin
            una_exp_q[c].push_back(max2(a, rbase[c]));
            una_opt_q[c].push_back(a <= rbase[c]);
          end
          if (max_pos[c] > una_pos[c] || wnd[c] == 0) timer_start[c] = cyc;
          if (frx_pending[c] && a > una_pos[c]) frx_pending[c] = 1'b0;
          note(c, $sformatf("  accepted, una %0d cwnd %0d ssthresh %0d bytes_acked %0d", una_pos[c], cwnd[c], ssthresh[c], bytes_acked[c]));
        end else if (a == una_pos[c] && !s.syn && host_window(c, s) == wnd[c] && max_pos[c] > una_pos[c]) begin
          // leave the count open while a return restart is still on its way
          if (return_pending[c]) dup_uncertain[c] = 1'b1;
          if (dup[c] < 3) begin
            dup[c]++;
            if (dup[c] == 3 && !dup_uncertain[c]) begin
              ssthresh[c] = max2(flight / 2, 2 * mss[c]);
              cwnd[c] = ssthresh[c];
              bytes_acked[c] = 0;
              frx_pending[c] = 1'b1;
              frx_due[c] = cyc + 100;
            end
          end
          note(c, $sformatf("  duplicate %0d%s", dup[c], dup_uncertain[c] ? " (uncertain)" : ""));
        end else begin
          if (host_window(c, s) == 0 && wnd[c] != 0) timer_start[c] = cyc;
          wnd[c] = host_window(c, s);
        end
      end
      default: note(c, "  ignored");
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

  // Classify a segment that starts again at una: return restart or timeout
  function automatic void sb_resend(int c, longint p, longint len);
    longint elapsed;
    if (return_pending[c]) begin
      return_pending[c] = 1'b0;
      note(c, "  restart after return");
    end else begin
      elapsed = cyc - timer_start[c];
      timeout_gaps[c].push_back(elapsed);
      timeouts[c]++;
      if (outage && cyc > outage_since + 8)
        fail(c, $sformatf("retransmission at una %0d during a declared outage, %0d cycles after it", p, cyc - outage_since));
      else if (elapsed < us_cycles(rto_min_us) * 95 / 100 - 3 * TICK && dup[c] > 0)
        fail(c, $sformatf("retransmission at una after %0d duplicates, none expected", dup[c]));
      else if (elapsed < us_cycles(rto_min_us) * 95 / 100 - 3 * TICK)
        fail(c, $sformatf("retransmission at una after %0d cycles, below rto_min", elapsed));
      if (elapsed > us_cycles(rto_max_us) * 105 / 100 + 4 * TICK)
        fail(c, $sformatf("timeout after %0d cycles, above rto_max", elapsed));
      if (!outage) begin
        ssthresh[c] = max2((nxt_pos[c] - una_pos[c]) / 2, 2 * mss[c]);
        cwnd[c] = 2 * mss[c];
        bytes_acked[c] = 0;
      end
      note(c, $sformatf("  timeout after %0d cycles, cwnd %0d ssthresh %0d", elapsed, cwnd[c], ssthresh[c]));
      timer_start[c] = cyc;
      dup[c] = 0;
      dup_uncertain[c] = 1'b0;
    end
    if (p + len > una_pos[c] + min2(cwnd[c], wnd[c]))
      fail(c, $sformatf("segment at una %0d len %0d beyond window %0d (cwnd %0d wnd %0d)",
                        p, len, min2(cwnd[c], wnd[c]), cwnd[c], wnd[c]));
    nxt_pos[c] = p + len;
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
    end else if (wnd[c] == 0 && p == una_pos[c] && !return_pending[c]) begin
      // check a zero-window probe, one byte at una with the window kept
      elapsed = cyc - timer_start[c];
      probe_gaps[c].push_back(elapsed);
      probes[c]++;
      if (len != 1) fail(c, $sformatf("zero-window probe of %0d bytes at %0d, expected 1", len, p));
      if (elapsed < us_cycles(rto_min_us) * 95 / 100 - 3 * TICK)
        fail(c, $sformatf("zero-window probe after %0d cycles, below rto_min", elapsed));
      if (elapsed > us_cycles(rto_max_us) * 105 / 100 + 4 * TICK)
        fail(c, $sformatf("zero-window probe after %0d cycles, above rto_max", elapsed));
      note(c, $sformatf("  zero-window probe after %0d cycles, cwnd %0d", elapsed, cwnd[c]));
      timer_start[c] = cyc;
      nxt_pos[c] = p + len;
    end else if (wnd[c] == 0 && p == nxt_pos[c]) begin
      fail(c, $sformatf("data at %0d len %0d with a zero host window, not a probe at una %0d", p, len, una_pos[c]));
      nxt_pos[c] = p + len;
    end else if (p == nxt_pos[c] && !(return_pending[c] && p != una_pos[c])) begin
      if (p + len > lim) fail(c, $sformatf("data end %0d beyond window limit %0d (una %0d cwnd %0d wnd %0d)",
                                            p + len, lim, una_pos[c], cwnd[c], wnd[c]));
      if (nxt_pos[c] == una_pos[c]) timer_start[c] = cyc;
      nxt_pos[c] = p + len;
      if (return_pending[c] && p == una_pos[c]) return_pending[c] = 1'b0;
    end else if (p == una_pos[c] && max_pos[c] > una_pos[c]) begin
      sb_resend(c, p, len);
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
        if (exp_hdr_desc[c]) begin
          timer_start[c] = cyc;
        end else if (frx_pending[c]) begin
          frx_pending[c] = 1'b0;
          frx_count[c]++;
          note(c, "  fast retransmit of the header");
        end else if (nxt_pos[c] > una_pos[c]) begin
          sb_resend(c, una_pos[c], 16);
        end else if (nxt_pos[c] == una_pos[c]) begin
          timer_start[c] = cyc;
        end
        exp_hdr_desc[c] = 1'b0;
        if (nxt_pos[c] < rbase[c]) nxt_pos[c] = rbase[c];
        if (max_pos[c] < rbase[c]) max_pos[c] = rbase[c];
      end
      SEG_RST: begin
        note(c, $sformatf("RST seq %0h", d.seq));
        rst_count[c]++;
        if (closing[c]) begin
          // check that a disabled connection closes at snd_nxt
          if (d.seq != seq_of(c, nxt_pos[c]))
            fail(c, $sformatf("RST of a disabled connection with seq %0h, expected snd_nxt %0h", d.seq, seq_of(c, nxt_pos[c])));
          closing[c] = 1'b0;
          st[c] = SB_CLOSED;
        end else if (!exp_rst_desc[c] && rst_tolerated[c]) begin
          note(c, "  RST where the rules leave it open");
        end else if (!exp_rst_desc[c]) begin
          fail(c, $sformatf("unexpected RST descriptor in state %0d", st[c]));
        end else if (!exp_rst_any[c] && d.seq != exp_rst_seq[c]) begin
          fail(c, $sformatf("RST seq %0h, expected %0h", d.seq, exp_rst_seq[c]));
        end
        rst_tolerated[c] = 1'b0;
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
    s.window = 16'(host_win[c]);
    return s;
  endfunction

  function automatic void host_see(seg_desc_t d);
    int c = int'(d.conn);
    longint p, e;
    rx_seg_t s;
    bit answer = (host_mode[c] == HOST_AUTO);
    case (d.kind)
      SEG_SYN: begin
        if (host_mode[c] == HOST_MANUAL) return;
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
          s.window = 16'(host_syn_win[c]);
          s.mss_valid = 1'b1;
          s.mss = 16'(MSS);
          s.ws_valid = 1'b1;
          s.ws = 4'(host_syn_ws[c]);
        end
        push_rx(s, cyc + host_delay[c]);
      end
      SEG_HDR: begin
        rcv_nxt[c] = longint'(d.offset);
        host_ooo[c].delete();
        if (host_mode[c] != HOST_MANUAL) push_rx(host_ack(c, rcv_nxt[c]), cyc + host_delay[c] + host_hdr_delay[c]);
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
      seg_desc_t seen;
      seen = desc;
      if (corrupt == "rst_seq" && seen.kind == SEG_RST) seen.seq = seen.seq + 1;
      if (corrupt == "probe_len" && seen.kind == SEG_DATA && seen.len == 11'd1) seen.len = 11'd2;
      sb_desc(seen);
      if (trace_conn >= 0 && int'(seen.conn) == trace_conn) trace_see(trace_conn, seen);
      host_see(seen);
      desc_count++;
    end
    if (una_valid && una_ready) begin
      una_upd_t seen_una;
      seen_una = una;
      if (corrupt == "una") seen_una.una = seen_una.una + 1;
      sb_una(seen_una);
    end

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
    desc_count = 0;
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
    push_cmd(CMD_ENABLE, 0, 32'hFF, cyc);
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
    longint s, rto_alone, g;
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
      // only data segments are timed, so this is the first sample
      s = sample_cycles / TICK;
      rto_alone = s + 4 * (s / 2);
      g = timeout_gaps[c][0] / TICK;
      $display("  timeout after %0d ticks, expected %0d", g, rto_alone);
      if (g < rto_alone - 8 || g > rto_alone + 8)
        fail(c, $sformatf("timeout after %0d ticks, expected %0d from the first data sample", g, rto_alone));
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
    string suffix = "";
    if (background) suffix = "_with_others";
    begin_test($sformatf("back_to_back_conn%0d%s", c, suffix));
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

  // ---------------------------------------------------------------
  // Settled rules
  // ---------------------------------------------------------------

  // Reset a connection from the host and wait for its header acknowledgment
  task automatic reopen(int c, int limit_us = 3000);
    int opened = opens[c];
    int n = 0;
    host_mode[c] = HOST_CONTROL;
    push_rx(rst_seg(c), cyc);
    wait_idle();
    while (!(opens[c] > opened && st[c] == SB_EST && !exp_hdr_desc[c] && una_pos[c] >= rbase[c]) &&
           n < limit_us) begin
      step(int'(us_cycles(1)));
      n++;
    end
    if (n >= limit_us) fail(c, $sformatf("not reopened within %0d us (state %0d)", limit_us, st[c]));
  endtask

  task automatic ack_step(int c, longint amount);
    push_rx(host_ack(c, min2(una_pos[c] + amount, max_pos[c])), cyc);
    wait_idle();
    settle_check(c, 300);
  endtask

  task automatic duplicates(int c, int count);
    for (int k = 0; k < count; k++) push_rx(host_ack(c, una_pos[c]), cyc + 20 * k);
    wait_idle();
    step(150);
  endtask

  task automatic expect_flight(int c, longint value, string what);
    if (nxt_pos[c] - una_pos[c] != value)
      fail(c, $sformatf("%s: %0d bytes in flight, expected %0d (cwnd %0d wnd %0d)",
                        what, nxt_pos[c] - una_pos[c], value, cwnd[c], wnd[c]));
  endtask

  // Count descriptors of one connection over a stretch of time
  function automatic int activity(int c);
    return data_descs[c] + syn_count[c] + rst_count[c];
  endfunction

  task automatic test_outage_timeout();
    int c = 0;
    int activity_at, frx_before;
    longint cwnd_saved;
    begin_test("outage_timeout_and_return");
    for (int k = 1; k < NCONN; k++) ack_all(k);
    reopen(c);
    host_mode[c] = HOST_MANUAL;
    t_tail(c, una_pos[c] + 40 * MSS);
    settle_check(c, 800);
    ack_step(c, mss[c]);
    ack_step(c, mss[c]);
    cwnd_saved = cwnd[c];
    duplicates(c, 2);

    // hold an outage through several timeouts
    push_cmd(CMD_OUTAGE, 0, 0, cyc);
    wait_idle();
    activity_at = activity(c);
    step(int'(us_cycles(2500)));
    if (activity(c) != activity_at)
      fail(c, $sformatf("%0d descriptors during the outage, expected none", activity(c) - activity_at));

    // return and expect a restart at una with the saved window
    push_cmd(CMD_RETURN, 0, 0, cyc);
    wait_idle();
    settle_check(c, 600);
    expect_flight(c, cwnd_saved, "restart after return");

    // acknowledge in slow start to show that ssthresh was kept
    ack_step(c, mss[c]);
    if (cwnd[c] != cwnd_saved + mss[c]) fail(c, "scoreboard cwnd did not grow in slow start, test setup");

    // count duplicates afresh after a short outage
    duplicates(c, 2);
    push_cmd(CMD_OUTAGE, 0, 0, cyc);
    push_cmd(CMD_RETURN, 0, 0, cyc + 20);
    wait_idle();
    settle_check(c, 600);
    frx_before = frx_count[c];
    duplicates(c, 2);
    if (frx_count[c] != frx_before) fail(c, "fast retransmit after two duplicates that followed a return");
    duplicates(c, 1);
    if (frx_count[c] != frx_before + 1) fail(c, "no fast retransmit after the third duplicate that followed a return");
    settle_check(c, 300);
    ack_all(c);
    end_test();
  endtask

  task automatic test_enable_mask();
    int c = 3;
    int other = 4;
    longint una_before;
    int rsts, syns, descs, opened;
    rx_seg_t s;
    begin_test("enable_mask_close_and_reopen");
    host_mode[c] = HOST_MANUAL;
    host_mode[other] = HOST_AUTO;
    t_tail(c, una_pos[c] + 5 * MSS);
    settle_check(c, 800);
    ack_step(c, 1000);
    step(50);
    una_before = una_pos[c];

    // clear bit 3 and expect a RST at snd_nxt
    rsts = rst_count[c];
    push_cmd(CMD_ENABLE, 0, 32'hF7, cyc);
    wait_idle();
    step(200);
    if (rst_count[c] != rsts + 1) fail(c, $sformatf("%0d RSTs after the bit was cleared, expected 1", rst_count[c] - rsts));
    if (closing[c]) fail(c, "connection not closed after its bit was cleared");

    // send segments that the closed connection must ignore
    descs = activity(c);
    opened = opens[c];
    push_rx(host_ack(c, una_pos[c] + 2000), cyc);
    s = host_ack(c, una_pos[c]);
    s.syn = 1'b1;
    s.ack = iss[c] + 1;
    push_rx(s, cyc + 5);
    s = host_ack(c, una_pos[c]);
    s.fin = 1'b1;
    push_rx(s, cyc + 10);
    push_rx(rst_seg(c), cyc + 15);
    wait_idle();

    // keep another connection running
    t_tail(other, tail_pos[other] + 3 * MSS);
    step(int'(us_cycles(rto_max_us + 500)));
    if (activity(c) != descs) fail(c, $sformatf("%0d descriptors while disabled", activity(c) - descs));
    if (rcv_nxt[other] != tail_pos[other]) fail(other, "other connection stalled while one was disabled");

    // set the bit and expect a reopen at the last acknowledged byte
    host_mode[c] = HOST_CONTROL;
    push_cmd(CMD_ENABLE, 0, 32'hFF, cyc);
    wait_idle();
    for (int n = 0; n < 2000 && !(opens[c] > opened && !exp_hdr_desc[c]); n++) step(int'(us_cycles(1)));
    if (opens[c] == opened) fail(c, "no reopen after the bit was set again");
    else if (rbase[c] != una_before) fail(c, $sformatf("resumed at %0d, last acknowledged %0d", rbase[c], una_before));
    ack_all(c);
    ack_all(other);
    end_test();
  endtask

  task automatic test_closed_holdoff_ignored();
    int c = 5;
    int descs, opened;
    rx_seg_t s;
    begin_test("closed_and_holdoff_ignore_segments");
    ack_all(c);

    // close by the enable bit and send segments
    push_cmd(CMD_ENABLE, 0, 32'hDF, cyc);
    wait_idle();
    step(200);
    descs = activity(c);
    s = host_ack(c, una_pos[c]);
    s.syn = 1'b1;
    s.ack = iss[c] + 1;
    push_rx(s, cyc);
    push_rx(host_ack(c, una_pos[c]), cyc + 3);
    s.syn = 1'b0;
    s.fin = 1'b1;
    push_rx(s, cyc + 6);
    wait_idle();
    step(int'(us_cycles(holdoff_us * 3)));
    if (activity(c) != descs) fail(c, $sformatf("%0d descriptors for a CLOSED connection", activity(c) - descs));
    if (st[c] != SB_CLOSED) fail(c, "scoreboard left CLOSED, test setup");
    opened = opens[c];
    host_mode[c] = HOST_CONTROL;
    push_cmd(CMD_ENABLE, 0, 32'hFF, cyc);
    wait_idle();
    for (int n = 0; n < 2000 && !(opens[c] > opened && !exp_hdr_desc[c]); n++) step(int'(us_cycles(1)));
    if (opens[c] == opened) fail(c, "no reopen after the bit was set again");

    // reset from the host and send segments inside the hold-off
    host_mode[c] = HOST_MANUAL;
    push_rx(rst_seg(c), cyc);
    wait_idle();
    descs = activity(c);
    s = host_ack(c, una_pos[c]);
    s.syn = 1'b1;
    s.ack = iss[c] + 1;
    push_rx(s, cyc + 2);
    push_rx(host_ack(c, una_pos[c]), cyc + 4);
    s.syn = 1'b0;
    s.fin = 1'b1;
    push_rx(s, cyc + 6);
    push_rx(rst_seg(c), cyc + 8);
    wait_idle();
    step(int'(us_cycles(holdoff_us)) * 9 / 10);
    if (activity(c) != descs) fail(c, $sformatf("%0d descriptors during hold-off", activity(c) - descs));
    host_mode[c] = HOST_CONTROL;
    for (int n = 0; n < 2000 && !(st[c] == SB_EST && !exp_hdr_desc[c]); n++) step(int'(us_cycles(1)));
    if (st[c] != SB_EST) fail(c, "no reopen after the hold-off");
    ack_all(c);
    end_test();
  endtask

  task automatic test_sync_as_tail();
    int c = 6;
    longint una_before, bogus;
    int syns;
    begin_test("sync_on_open_connection_is_tail");
    host_mode[c] = HOST_MANUAL;
    t_tail(c, una_pos[c] + 4 * MSS);
    settle_check(c, 800);
    syns = syn_count[c];

    // sync an ESTABLISHED connection with a wrong una
    bogus = una_pos[c] + 3000;
    push_upd(c, 1'b1, bogus, tail_pos[c] + 3 * MSS, cyc);
    wait_idle();
    settle_check(c, 600);
    if (syn_count[c] != syns) fail(c, "sync on an ESTABLISHED connection reopened it");
    ack_step(c, 1000);
    step(100);
    if (una_exp_q[c].size() != 0) fail(c, "acknowledgment below the sync's una gave no una update");

    // sync during the hold-off and check the resume point
    ack_all(c);
    una_before = una_pos[c];
    host_mode[c] = HOST_MANUAL;
    push_rx(rst_seg(c), cyc);
    wait_idle();
    push_upd(c, 1'b1, una_before + 700, tail_pos[c] + 900, cyc + 10);
    wait_idle();
    host_mode[c] = HOST_CONTROL;
    for (int n = 0; n < 2000 && !(st[c] == SB_EST && !exp_hdr_desc[c]); n++) step(int'(us_cycles(1)));
    if (st[c] != SB_EST) fail(c, "no reopen after the hold-off");
    else if (rbase[c] != una_before) fail(c, $sformatf("resumed at %0d after a sync in HOLDOFF, last acknowledged %0d", rbase[c], una_before));
    ack_all(c);
    end_test();
  endtask

  task automatic test_opening_restarts();
    int c = 4;
    int count_before;
    longint gap;
    begin_test("opening_restarts_rto_and_window");
    ack_all(c);

    // shrink cwnd and ssthresh with two timeouts
    host_mode[c] = HOST_MANUAL;
    t_tail(c, una_pos[c] + 8 * MSS);
    count_before = timeouts[c];
    for (int n = 0; n < 400 && timeouts[c] < count_before + 2; n++) step(int'(us_cycles(10)));
    if (timeouts[c] < count_before + 2) fail(c, "no timeouts to shrink the window, test setup");
    ack_all(c);

    // reopen and expect ten MSS in slow start
    reopen(c);
    host_mode[c] = HOST_MANUAL;
    t_tail(c, una_pos[c] + 30 * MSS);
    settle_check(c, 800);
    expect_flight(c, 10 * mss[c] + 16, "first flight after a reopen");
    for (int k = 0; k < 3; k++) ack_step(c, mss[c]);
    expect_flight(c, 13 * mss[c] + 16, "slow start after a reopen");

    // bring the RTO down to rto_min with a short sample
    ack_all(c);
    host_mode[c] = HOST_MANUAL;
    t_tail(c, una_pos[c] + MSS);
    step(30);
    push_rx(host_ack(c, max_pos[c]), cyc + 40);
    wait_idle();
    t_tail(c, una_pos[c] + MSS);
    count_before = timeouts[c];
    timeout_gaps[c].delete();
    for (int n = 0; n < 200 && timeouts[c] == count_before; n++) step(int'(us_cycles(10)));
    if (timeouts[c] == count_before || timeout_gaps[c][0] > us_cycles(500))
      fail(c, "RTO not brought down by a short sample, test setup");
    ack_all(c);

    // reopen and expect the initial RTO on the first data segment
    reopen(c);
    host_mode[c] = HOST_MANUAL;
    timeout_gaps[c].delete();
    count_before = timeouts[c];
    t_tail(c, una_pos[c] + 2 * MSS);
    for (int n = 0; n < 300 && timeouts[c] == count_before; n++) step(int'(us_cycles(10)));
    if (timeouts[c] == count_before) fail(c, "no timeout after the reopen");
    else begin
      gap = timeout_gaps[c][0];
      $display("  first timeout after the reopen: %0d cycles", gap);
      if (gap < us_cycles(1000) * 95 / 100 - 3 * TICK)
        fail(c, $sformatf("first timeout after a reopen at %0d cycles, initial RTO is %0d", gap, us_cycles(1000)));
    end
    ack_all(c);
    end_test();
  endtask

  task automatic test_bytes_acked();
    int c = 3;
    int count_before;
    begin_test("bytes_acked_timeout_fast_retransmit_outage");
    for (int k = 0; k < NCONN; k++) if (k != c) ack_all(k);
    reopen(c);
    host_mode[c] = HOST_MANUAL;
    t_tail(c, una_pos[c] + 90000);
    settle_check(c, 800);

    // build up bytes_acked in congestion avoidance
    duplicates(c, 3);
    for (int k = 0; k < 4; k++) ack_step(c, mss[c]);
    $display("  before the fast retransmit: cwnd %0d bytes_acked %0d", cwnd[c], bytes_acked[c]);

    // clear bytes_acked by a fast retransmit
    duplicates(c, 3);
    for (int k = 0; k < 5; k++) ack_step(c, mss[c]);
    ack_step(c, 2 * mss[c]);
    $display("  before the timeout: cwnd %0d bytes_acked %0d", cwnd[c], bytes_acked[c]);

    // clear bytes_acked by a timeout
    count_before = timeouts[c];
    for (int n = 0; n < 200 && timeouts[c] == count_before; n++) step(int'(us_cycles(5)));
    if (timeouts[c] == count_before) fail(c, "no timeout, test setup");
    for (int k = 0; k < 5; k++) ack_step(c, mss[c]);
    $display("  before the outage: cwnd %0d bytes_acked %0d", cwnd[c], bytes_acked[c]);

    // keep bytes_acked through an outage restore
    push_cmd(CMD_OUTAGE, 0, 0, cyc);
    push_cmd(CMD_RETURN, 0, 0, cyc + 20);
    wait_idle();
    settle_check(c, 600);
    for (int k = 0; k < 5; k++) ack_step(c, mss[c]);
    $display("  at the end: cwnd %0d bytes_acked %0d", cwnd[c], bytes_acked[c]);
    ack_all(c);
    end_test();
  endtask

  task automatic test_persist_probe();
    int c = 1;
    longint cwnd_before;
    int count_before;
    begin_test("persist_probe");
    ack_all(c);
    host_mode[c] = HOST_MANUAL;
    t_tail(c, una_pos[c] + 30 * MSS);
    settle_check(c, 800);
    cwnd_before = cwnd[c];

    // take everything and close the host window
    host_win[c] = 0;
    push_rx(host_ack(c, max_pos[c]), cyc);
    wait_idle();
    cwnd_before = cwnd[c];
    count_before = probes[c];
    probe_gaps[c].delete();
    for (int n = 0; n < 400 && probes[c] < count_before + 2; n++) step(int'(us_cycles(10)));
    if (probes[c] < count_before + 2) fail(c, $sformatf("%0d zero-window probes in 4 ms, expected 2", probes[c] - count_before));
    else begin
      $display("  probe gaps %0d %0d cycles", probe_gaps[c][0], probe_gaps[c][1]);
      if (probe_gaps[c][1] < min2(2 * probe_gaps[c][0], us_cycles(rto_max_us)) * 95 / 100 - 2 * TICK)
        fail(c, $sformatf("second probe after %0d cycles, first after %0d, no backoff", probe_gaps[c][1], probe_gaps[c][0]));
    end

    // take the probe byte and open the window
    host_win[c] = HOST_WIN;
    push_rx(host_ack(c, una_pos[c] + 1), cyc);
    wait_idle();
    settle_check(c, 600);
    if (cwnd[c] < cwnd_before) fail(c, "scoreboard cwnd fell, test setup");
    expect_flight(c, min2(cwnd[c], wnd[c]), "window after the probe");
    ack_all(c);

    // reopen, because the rules leave ssthresh after a probe open
    reopen(c);
    end_test();
  endtask

  task automatic test_synack_window();
    int c = 2;
    longint hdr_at;
    begin_test("synack_window_unscaled");
    ack_all(c);
    t_tail(c, una_pos[c] + 20 * MSS);
    host_syn_win[c] = 2000;
    host_syn_ws[c] = 3;
    host_win[c] = 1000;
    host_hdr_delay[c] = 3000;
    host_mode[c] = HOST_CONTROL;
    push_rx(rst_seg(c), cyc);
    wait_idle();
    for (int n = 0; n < 3000 && !(st[c] == SB_EST && !exp_hdr_desc[c]); n++) step(int'(us_cycles(1)));
    if (st[c] != SB_EST) fail(c, "did not reopen");
    hdr_at = cyc;

    // hold the header acknowledgment and expect 2000 bytes in flight
    step(1500);
    if (una_pos[c] != rbase[c] - 16) fail(c, "header acknowledged too early, test setup");
    expect_flight(c, 2000, "SYN-ACK window of 2000 with scale 3");

    // acknowledge the header and expect 1000 << 3 bytes in flight
    for (int n = 0; n < 4000 && una_pos[c] < rbase[c]; n++) step();
    settle_check(c, 600);
    expect_flight(c, 8000, "window field 1000 with scale 3");
    host_win[c] = HOST_WIN;
    host_syn_win[c] = HOST_WIN;
    host_syn_ws[c] = HOST_WS;
    host_hdr_delay[c] = 0;
    ack_all(c);
    end_test();
  endtask

  task automatic test_rst_acceptance();
    int c = 7;
    int syns, n;
    longint syn_at;
    rx_seg_t s;
    int unsigned old_iss;
    begin_test("rst_and_ack_acceptance");
    ack_all(c);
    host_mode[c] = HOST_MANUAL;
    syns = syn_count[c];

    // send acknowledgments with other sequence numbers in ESTABLISHED
    t_tail(c, una_pos[c] + 3 * MSS);
    settle_check(c, 600);
    s = host_ack(c, una_pos[c] + MSS);
    s.seq = host_irs[c] + 2;
    push_rx(s, cyc);
    s.seq = host_irs[c];
    s.window = 16'(100);
    push_rx(s, cyc + 3);
    wait_idle();
    step(200);
    if (una_exp_q[c].size() != 0) fail(c, "scoreboard took an acknowledgment with a wrong sequence number, test setup");
    settle_check(c, 100);
    ack_all(c);
    host_mode[c] = HOST_MANUAL;

    // send RSTs with other sequence numbers in ESTABLISHED
    s = rst_seg(c);
    s.seq = host_irs[c];
    push_rx(s, cyc);
    s.seq = host_irs[c] + 2;
    push_rx(s, cyc + 3);
    s.seq = host_irs[c] + 70000;
    push_rx(s, cyc + 6);
    s.seq = host_irs[c] + 1 - 1460;
    push_rx(s, cyc + 9);
    wait_idle();
    step(int'(us_cycles(holdoff_us * 3)));
    if (syn_count[c] != syns || st[c] != SB_EST) fail(c, "RST with a sequence number other than IRS+1 accepted");
    t_tail(c, una_pos[c] + 2 * MSS);
    settle_check(c, 600);
    ack_all(c);
    host_mode[c] = HOST_MANUAL;
    push_rx(rst_seg(c), cyc);
    wait_idle();
    for (n = 0; n < 400 && syn_count[c] == syns; n++) step(int'(us_cycles(1)));
    if (syn_count[c] == syns) fail(c, "RST at IRS+1 not accepted");

    // send RSTs without an ACK or with a wrong one in SYN_SENT
    syns = syn_count[c];
    syn_at = last_syn_cyc[c];
    s = '0;
    s.conn = 3'(c);
    s.rst = 1'b1;
    s.seq = 32'h1000;
    push_rx(s, cyc + 5);
    s.ack_flag = 1'b1;
    s.ack = iss[c] + 2;
    push_rx(s, cyc + 10);
    wait_idle();
    step(int'(us_cycles(holdoff_us * 3 / 2)));
    if (syn_count[c] != syns) fail(c, "SYN resent within 1.5 hold-off times after an unacceptable RST in SYN_SENT");

    // send a RST that acknowledges ISS+1
    for (n = 0; n < 3000 && syn_count[c] == syns; n++) step(int'(us_cycles(1)));
    if (syn_count[c] == syns) fail(c, "SYN not resent in SYN_SENT");
    syns = syn_count[c];
    old_iss = iss[c];
    s.ack = iss[c] + 1;
    push_rx(s, cyc + 5);
    wait_idle();
    if (st[c] != SB_HOLDOFF) fail(c, "scoreboard did not take the RST, test setup");
    for (n = 0; n < 400 && syn_count[c] == syns; n++) step(int'(us_cycles(1)));
    if (syn_count[c] == syns) fail(c, "no SYN within 400 us after an acceptable RST in SYN_SENT");
    else if (iss[c] == old_iss) fail(c, "reopened with the old ISS");
    host_mode[c] = HOST_CONTROL;
    for (n = 0; n < 4000 && !(st[c] == SB_EST && !exp_hdr_desc[c]); n++) step(int'(us_cycles(1)));
    if (st[c] != SB_EST) fail(c, "did not reopen");
    ack_all(c);
    end_test();
  endtask

  // ---------------------------------------------------------------
  // Counterexample traces of the Murphi models
  // ---------------------------------------------------------------

  typedef string words_t[$];

  function automatic words_t split_words(string line);
    words_t words;
    string word = "";
    for (int i = 0; i <= line.len(); i++) begin
      if (i == line.len() || line[i] == " " || line[i] == "\t" || line[i] == "\n" || line[i] == "\r") begin
        if (word != "") words.push_back(word);
        word = "";
      end else begin
        word = {word, line[i]};
      end
    end
    return words;
  endfunction

  // Value of key=N in a word list, or -1
  function automatic int field(words_t words, string key);
    int value;
    foreach (words[i])
      if (words[i].len() > key.len() && words[i].substr(0, key.len()) == {key, "="}) begin
        value = words[i].substr(key.len() + 1, words[i].len() - 1).atoi();
        return value;
      end
    return -1;
  endfunction

  function automatic bit has_word(words_t words, string word);
    foreach (words[i]) if (words[i] == word) return 1'b1;
    return 1'b0;
  endfunction

  // Read the steps of a trace, dropping comments
  task automatic read_trace(string path, output words_t steps[$], output bit ok);
    int fd;
    string line;
    words_t words;
    steps.delete();
    ok = 1'b0;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail(-1, $sformatf("cannot open trace %s", path));
      return;
    end
    while ($fgets(line, fd)) begin
      words = split_words(line);
      if (words.size() == 0 || words[0][0] == "#") continue;
      if (words[0][0] < "0" || words[0][0] > "9" || words.size() < 2) begin
        fail(-1, $sformatf("unparsed trace line in %s: %s", path, line));
        $fclose(fd);
        return;
      end
      steps.push_back(words);
    end
    $fclose(fd);
    if (steps.size() == 0) fail(-1, $sformatf("trace %s holds no steps", path));
    else ok = 1'b1;
  endtask

  // Replay pipeline events at their cycles: an ack is a new acknowledgment
  // of one MSS, a service is a tail update, and a timeout cannot be injected
  task automatic replay_pipeline(string name, words_t steps[$]);
    int base = 2;
    int conns[$];
    longint ack_next[NCONN];
    longint flight_before[NCONN];
    int acks[NCONN];
    longint t0;
    int events, tries, first_at;
    bit exact;
    for (int k = 0; k < 2; k++) conns.push_back(base + k);
    foreach (conns[k]) begin
      reopen(conns[k]);
      host_mode[conns[k]] = HOST_MANUAL;
      t_tail(conns[k], una_pos[conns[k]] + 40 * MSS);
    end

    for (tries = 0; tries < 4; tries++) begin
      foreach (conns[k]) settle_check(conns[k], 600);
      foreach (conns[k]) begin
        ack_next[conns[k]] = una_pos[conns[k]];
        flight_before[conns[k]] = nxt_pos[conns[k]] - una_pos[conns[k]];
        acks[conns[k]] = 0;
        if (cwnd[conns[k]] >= ssthresh[conns[k]] || nxt_pos[conns[k]] - una_pos[conns[k]] < 4 * MSS)
          fail(conns[k], "connection not in slow start with a full window, test setup");
      end
      t0 = cyc + 10 + tries;
      events = 0;
      foreach (steps[i]) begin
        int at = steps[i][0].atoi();
        int n, c;
        if (steps[i][1] == "idle") continue;
        n = field(steps[i], "conn");
        if (n < 0 || n >= conns.size() || steps[i].size() < 3) begin
          fail(-1, $sformatf("%s step %0d: cannot map %s", name, i, steps[i][1]));
          continue;
        end
        c = conns[n];
        events++;
        case (steps[i][2])
          "ack": begin
            ack_next[c] = ack_next[c] + MSS;
            acks[c]++;
            push_rx(host_ack(c, ack_next[c]), t0 + at);
            note(c, $sformatf("%s step %0d: ack %0d at cycle %0d", name, i, ack_next[c], t0 + at));
          end
          "service": push_upd(c, 1'b0, 0, tail_pos[c], t0 + at);
          default: fail(c, $sformatf("%s step %0d: event %s cannot be injected from outside", name, i, steps[i][2]));
        endcase
      end
      last_accept.delete();
      wait_idle();

      // check that the engine took the events at the traced spacing
      exact = (last_accept.size() == events);
      if (exact) begin
        int j = 0;
        first_at = -1;
        foreach (steps[i]) begin
          if (steps[i][1] == "idle") continue;
          if (first_at < 0) first_at = steps[i][0].atoi();
          if (last_accept[j] - last_accept[0] != longint'(steps[i][0].atoi() - first_at)) exact = 1'b0;
          j++;
        end
      end
      foreach (conns[k]) begin
        int c = conns[k];
        settle_check(c, 600);
        if (una_exp_q[c].size() != 0) fail(c, $sformatf("%s: %0d una updates missing", name, una_exp_q[c].size()));
        if (acks[c] > 0) expect_flight(c, flight_before[c] + acks[c] * MSS, $sformatf("%s: slow start after %0d acks", name, acks[c]));
      end
      begin
        string taken = "";
        foreach (last_accept[j]) taken = {taken, $sformatf(" +%0d", last_accept[j] - last_accept[0])};
        $display("  %s: events taken at cycles%s", name, taken);
      end
      if (exact) break;
      $display("  %s: events taken at other spacing, trying again", name);
    end
    if (!exact) fail(-1, $sformatf("%s: the engine never took the events at the traced spacing", name));
    foreach (conns[k]) ack_all(conns[k]);
  endtask

  // Message model to engine mapping
  int unsigned trace_iss[4];
  int          trace_syns;
  int          trace_sent[int];

  function automatic int unsigned host_iss_of(int h);
    return 32'h5000_0000 + 32'(h) * 32'h0100_0000;
  endfunction

  function automatic int unsigned board_seq(int epoch, int position);
    if (position <= 1) return trace_iss[epoch] + 32'(position);
    return trace_iss[epoch] + 32'd17 + 32'(position - 2);
  endfunction

  // Count sends per position of the current opening
  function automatic void trace_see(int c, seg_desc_t d);
    int first, last;
    case (d.kind)
      SEG_SYN: begin
        trace_sent.delete();
        trace_syns++;
      end
      SEG_HDR: begin
        first = 1;
        last = 1;
      end
      SEG_DATA: begin
        first = 2 + int'($signed(d.seq - (iss[c] + 32'd17)));
        last = first + int'(d.len) - 1;
      end
      default: return;
    endcase
    if (d.kind == SEG_SYN) return;
    for (int p = first; p <= last; p++) begin
      if (!trace_sent.exists(p)) trace_sent[p] = 0;
      trace_sent[p]++;
    end
  endfunction

  task automatic trace_engine_reset();
    longint una_keep[NCONN], tail_keep[NCONN];
    for (int k = 0; k < NCONN; k++) begin
      una_keep[k] = router_una[k];
      tail_keep[k] = tail_pos[k];
    end
    engine_reset(7);
    engine_release();
    wait_ready();
    for (int k = 0; k < NCONN; k++) push_upd(k, 1'b1, una_keep[k], tail_keep[k], cyc);
    configure(0, 200, 1000, 100);
    push_cmd(CMD_ENABLE, 0, 32'hFF, cyc);
    wait_idle();
  endtask

  // Replay the engine's inputs of a message trace in order and wait for its outputs
  task automatic replay_message(string name, words_t steps[$]);
    int c = 6;
    longint base;
    int expect_sent[int];
    int expect_syns;
    int epoch, n;
    int host_open_hiss = -1;
    int unsigned host_seen = 0;
    rx_seg_t s;
    string what;

    // start from a closed connection whose una and tail are equal
    for (int k = 0; k < NCONN; k++) if (k != c) host_mode[k] = HOST_AUTO;
    ack_all(c);
    host_mode[c] = HOST_MANUAL;
    host_syn_win[c] = HOST_WIN;
    push_cmd(CMD_ENABLE, 0, 32'hFF & ~(32'h1 << c), cyc);
    wait_idle();
    step(200);
    base = tail_pos[c];
    if (router_una[c] != base) fail(c, $sformatf("%s: una %0d below tail %0d at the start, test setup", name, router_una[c], base));
    trace_conn = c;
    trace_sent.delete();
    trace_syns = 0;
    expect_syns = 0;
    push_cmd(CMD_ENABLE, 0, 32'hFF, cyc);
    wait_idle();

    foreach (steps[i]) begin
      words_t w = steps[i];
      what = "";
      for (int k = 2; k < w.size(); k++) what = {what, (k > 2) ? " " : "", w[k]};
      if (w.size() < 4) begin
        fail(c, $sformatf("%s step %0d: unparsed step", name, i));
        continue;
      end
      note(c, $sformatf("%s step %s: %s", name, w[0], what));
      step(20);
      epoch = field(w, "epoch");
      if (epoch >= 4) fail(c, $sformatf("%s step %0d: epoch %0d out of range", name, i, epoch));

      case ({w[2], " ", w[3]})
        "router record": ;
        "router written": t_tail(c, base + field(w, "tail"));
        "stager send": ;
        "network lose": ;
        "host receive": begin
          if (w[4] == "syn") host_seen = 0;
          if (w[4] == "header" || w[4] == "data") host_open_hiss = field(w, "hiss");
        end
        "host reset": host_open_hiss = -1;
        "engine reset": begin
          trace_engine_reset();
          trace_sent.delete();
          trace_syns = 0;
          expect_syns = 0;
        end
        "engine open": begin
          expect_syns++;
          for (n = 0; n < 3000 && trace_syns < expect_syns; n++) step(int'(us_cycles(1)));
          if (trace_syns < expect_syns) fail(c, $sformatf("%s step %0d: no SYN within 3 ms", name, i));
          trace_iss[epoch] = iss[c];
          expect_sent.delete();
          if (field(w, "una") >= 0 && resume_at[c] != base + field(w, "una"))
            fail(c, $sformatf("%s step %0d: opened with una %0d, trace una %0d", name, i, resume_at[c] - base, field(w, "una")));
        end
        "engine timeout": ;
        "engine send": begin
          int p = field(w, "seq");
          if (!expect_sent.exists(p)) expect_sent[p] = 0;
          expect_sent[p]++;
          for (n = 0; n < 3000 && !(trace_sent.exists(p) && trace_sent[p] >= expect_sent[p]); n++) step(int'(us_cycles(1)));
          if (!(trace_sent.exists(p) && trace_sent[p] >= expect_sent[p]))
            fail(c, $sformatf("%s step %0d: position %0d not sent %0d times within 3 ms", name, i, p, expect_sent[p]));
        end
        "board receive": begin
          s = '0;
          s.conn = 3'(c);
          s.window = 16'(HOST_WIN);
          case (w[4])
            "synack": begin
              s.syn = 1'b1;
              s.ack_flag = 1'b1;
              s.seq = host_iss_of(field(w, "hiss"));
              s.ack = board_seq(epoch, field(w, "seq"));
              s.mss_valid = 1'b1;
              s.mss = 16'(MSS);
              host_irs[c] = s.seq;
            end
            "ack": begin
              s.ack_flag = 1'b1;
              s.seq = host_iss_of(field(w, "hiss")) + 1;
              s.ack = board_seq(epoch, field(w, "seq"));
            end
            "rst": begin
              s.rst = 1'b1;
              s.seq = host_iss_of(field(w, "hiss")) + 1;
              if (has_word(w, "ack")) begin
                s.ack_flag = 1'b1;
                s.ack = (st[c] == SB_SYN_SENT) ? iss[c] + 1 : seq_of(c, una_pos[c]);
              end
            end
            default: fail(c, $sformatf("%s step %0d: board cannot receive %s", name, i, w[4]));
          endcase
          push_rx(s, cyc);
          wait_idle();
        end
        default: fail(c, $sformatf("%s step %0d: unknown event %s", name, i, what));
      endcase
    end

    // finish the stream with the testbench's host
    step(200);
    $display("  %s: %0d steps replayed, state %0d, %0d SYNs, %0d RSTs, %0d data descriptors so far",
             name, steps.size(), st[c], syn_count[c], rst_count[c], data_descs[c]);
    if (st[c] == SB_EST) host_irs[c] = irs[c];
    if (host_open_hiss >= 0 && st[c] != SB_EST) begin
      host_stale[c] = 1'b1;
      host_irs[c] = host_iss_of(host_open_hiss);
      host_stale_ack[c] = 32'h0BAD_0000;
    end
    host_mode[c] = HOST_AUTO;
    for (n = 0; n < 6000 && !(st[c] == SB_EST && !exp_hdr_desc[c]); n++) step(int'(us_cycles(1)));
    if (st[c] != SB_EST) fail(c, $sformatf("%s: connection not open 6 ms after the trace", name));
    else ack_all(c);
    $display("  %s: stream complete at %0d, %0d SYNs, %0d RSTs", name, una_pos[c] - base, syn_count[c], rst_count[c]);
    trace_conn = -1;
  endtask

  task automatic test_traces();
    string path, name;
    words_t steps[$];
    bit ok;
    string item = "";
    for (int i = 0; i <= trace_files.len(); i++) begin
      if (i < trace_files.len() && trace_files[i] != ",") begin
        item = {item, trace_files[i]};
        continue;
      end
      if (item == "") continue;
      path = item;
      item = "";
      name = path;
      for (int k = path.len() - 1; k >= 0; k--)
        if (path[k] == "/") begin
          name = path.substr(k + 1, path.len() - 1);
          break;
        end
      if (name.len() > 6 && name.substr(name.len() - 6, name.len() - 1) == ".trace")
        name = name.substr(0, name.len() - 7);
      if (!want(name) && !want("traces")) continue;
      begin_test($sformatf("trace_%s", name));
      read_trace(path, steps, ok);
      if (ok && name.len() > 9 && name.substr(0, 8) == "pipeline_") replay_pipeline(name, steps);
      else if (ok && name.len() > 8 && name.substr(0, 7) == "message_") replay_message(name, steps);
      else if (ok) fail(-1, $sformatf("trace %s is of no known model", name));
      end_test();
    end
  endtask

  // Select tests by +only=NAME,NAME
  function automatic bit want(string name);
    string item = "";
    if (only == "") return 1'b1;
    for (int i = 0; i <= only.len(); i++) begin
      if (i == only.len() || only[i] == ",") begin
        if (item == name) return 1'b1;
        item = "";
      end else begin
        item = {item, only[i]};
      end
    end
    return 1'b0;
  endfunction

  initial begin
    $display("tcp_engine testbench");
    void'($value$plusargs("log_depth=%d", log_depth));
    void'($value$plusargs("kinds=%d", kind_mask));
    void'($value$plusargs("only=%s", only));
    void'($value$plusargs("corrupt=%s", corrupt));
    void'($value$plusargs("traces=%s", trace_files));
    if (corrupt != "") $display("corrupting engine outputs: %s", corrupt);
    for (int c = 0; c < NCONN; c++) begin
      reset_conn(c);
      enabled[c] = 1'b1;
      tail_pos[c] = 0;
      router_una[c] = 0;
      resume_at[c] = 0;
      host_mode[c] = HOST_AUTO;
      host_delay[c] = 20;
      host_hdr_delay[c] = 0;
      host_win[c] = HOST_WIN;
      host_syn_win[c] = HOST_WIN;
      host_syn_ws[c] = HOST_WS;
      host_drop_next[c] = 0;
      host_stale[c] = 1'b0;
      mss[c] = MSS;
      wnd[c] = 0;
      cwnd[c] = 0;
      opens[c] = 0;
      probes[c] = 0;
    end
    step(5);

    test_reset_and_open();
    if (ready === 1'b1) begin
      if (want("rto_sample")) test_rto_sample();
      if (want("send_and_ack")) test_send_and_ack();
      if (want("coalescing")) test_coalescing();
      if (want("host_window")) test_host_window();
      if (want("fast_retransmit")) test_fast_retransmit();
      if (want("congestion_avoidance")) begin
        test_congestion_avoidance();
        test_congestion_avoidance_duplicates(20);
        test_congestion_avoidance_duplicates(3);
        test_congestion_avoidance_duplicates(2);
        test_congestion_avoidance_duplicates(1);
      end
      if (want("timeout_backoff")) test_timeout_backoff();
      if (want("rst_holdoff_resume")) test_rst_holdoff();
      if (want("fin_answered_with_rst")) test_fin();
      if (want("syn_sent_unacceptable_ack")) test_syn_sent_unacceptable();
      if (want("outage_and_return")) test_outage();
      if (want("outage_timeout_and_return")) test_outage_timeout();
      if (want("enable_mask_close_and_reopen")) test_enable_mask();
      if (want("closed_and_holdoff_ignore_segments")) test_closed_holdoff_ignored();
      if (want("sync_on_open_connection_is_tail")) test_sync_as_tail();
      if (want("opening_restarts_rto_and_window")) test_opening_restarts();
      if (want("bytes_acked_timeout_fast_retransmit_outage")) test_bytes_acked();
      if (want("persist_probe")) test_persist_probe();
      if (want("synack_window_unscaled")) test_synack_window();
      if (want("rst_and_ack_acceptance")) test_rst_acceptance();
      if (want("back_to_back")) begin
        test_back_to_back(2, 1'b0);
        test_back_to_back(5, 1'b1);
      end
      test_traces();
      if (want("engine_reset_mid_traffic")) test_reset_mid_traffic();
      if (want("soak_with_loss")) test_soak_with_loss();
    end
    $display("back-to-back groups with the intended spacing: %0d of %0d", spacing_exact, spacing_total);
    foreach (failed_names[i]) $display("failed: %s", failed_names[i]);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
