// Fragment router

module frag_router
  import readout_pkg::*;
#(
  parameter int FED_TICK = 31250
) (
  input  logic                 clk,
  input  logic                 rst,

  input  logic [7:0]           lane_frag_ready,
  output logic [7:0]           lane_rd_req,
  input  logic [7:0]           lane_rd_valid,
  input  logic [7:0][63:0]     lane_rd_data,
  output logic [7:0]           lane_rd_frag_end,
  input  logic [7:0][9:0]      lane_level,

  input  logic                 st_we,
  input  logic [7:0]           st_addr,
  input  logic [8:0]           st_wdata,
  output logic [8:0]           st_rdata,

  output logic                 wr_valid,
  input  logic                 wr_ready,
  output sram_wr_t             wr,
  input  logic                 wr_done,
  input  logic                 init_done,

  input  logic [3:0]           engine_ready,
  output logic [3:0]           upd_valid,
  input  logic [3:0]           upd_ready,
  output ring_upd_t [3:0]      upd,
  input  logic [3:0]           una_valid,
  output logic [3:0]           una_ready,
  input  una_upd_t [3:0]       una,

  input  logic [3:0]           anc_req,
  output logic [3:0]           anc_gnt,
  input  logic [3:0][4:0]      anc_conn,
  input  logic [3:0][6:0]      anc_block,
  output logic [3:0]           anc_valid,
  output logic [16:0]          anc_offset,
  output logic [63:0]          anc_tail,
  output logic [63:0]          anc_una,

  output logic [1:0]           throttle,
  output logic                 cnt_disabled_streams,
  output logic                 cnt_seq_gaps
);

  localparam int USABLE     = RING_BYTES - ANCHOR_RESERVE;
  localparam int LOW_MARK   = USABLE - HEADROOM;
  localparam int LEVEL_HIGH = 2048 / 8;
  localparam int SKID_BITS  = 3;
  localparam int PEND_BITS  = 4;

  // table sweep after reset
  logic       sweep;
  logic [8:0] sweep_count;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      sweep       <= 1'b1;
      sweep_count <= '0;
    end else if (sweep) begin
      sweep_count <= sweep_count + 1'b1;
      if (sweep_count == 9'd255) sweep <= 1'b0;
    end

  logic running;
  assign running = init_done && !sweep;

  // stream table, gateway port and lookup port
  logic [8:0] stream_mem [256];
  logic [7:0] table_addr;
  logic       table_we;
  logic [8:0] table_wdata;
  logic [8:0] st_rdata_q;
  logic [7:0] look_addr;
  // bits 7:5 of an entry are kept for the gateway only
  /* verilator lint_off UNUSEDSIGNAL */
  logic [8:0] look_q, look_data;
  /* verilator lint_on UNUSEDSIGNAL */

  // Gateway writes during the 256-cycle sweep after reset are lost,
  // because the sweep uses the gateway port to load the defaults.
  always_comb begin
    table_addr  = sweep ? sweep_count[7:0] : st_addr;
    table_we    = sweep || st_we;
    table_wdata = sweep ? {sweep_count[7:5] == 3'd0, 3'd0, sweep_count[4:0]} : st_wdata;
  end

  always_ff @(posedge clk) begin
    if (table_we) stream_mem[table_addr] <= table_wdata;
    st_rdata_q <= stream_mem[table_addr];
    st_rdata   <= st_rdata_q;
  end

  always_ff @(posedge clk) begin
    look_q    <= stream_mem[look_addr];
    look_data <= look_q;
  end

  // per-stream sequence numbers
  logic [8:0] seq_mem [256];
  logic       seq_we;
  logic [7:0] seq_waddr;
  logic [8:0] seq_wdata;
  logic [8:0] seq_q, seq_data;

  always_ff @(posedge clk) begin
    if (seq_we) seq_mem[seq_waddr] <= seq_wdata;
    seq_q    <= seq_mem[look_addr];
    seq_data <= seq_q;
  end

  // lane read arbiter, the front end first
  logic       front_rd, back_rd, back_rd_go, back_last;
  logic [2:0] front_lane, back_lane, pick, pick_q;
  logic [1:0] tag_valid, tag_front;
  logic [2:0] tag_lane [2];
  logic       word_valid, word_front;
  logic [63:0] word;

  assign back_rd_go = back_rd && !front_rd;

  always_comb begin
    lane_rd_req      = '0;
    lane_rd_frag_end = '0;
    if (front_rd)        lane_rd_req[pick_q] = 1'b1;
    else if (back_rd) begin
      lane_rd_req[back_lane]      = 1'b1;
      lane_rd_frag_end[back_lane] = back_last;
    end
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      tag_valid   <= '0;
      tag_front   <= '0;
      tag_lane[0] <= '0;
      tag_lane[1] <= '0;
      word_valid  <= 1'b0;
      word_front  <= 1'b0;
    end else begin
      tag_valid   <= {tag_valid[0], front_rd || back_rd};
      tag_front   <= {tag_front[0], front_rd};
      tag_lane[0] <= front_rd ? pick_q : back_lane;
      tag_lane[1] <= tag_lane[0];
      word_valid  <= tag_valid[1] && lane_rd_valid[tag_lane[1]];
      word_front  <= tag_front[1];
    end

  always_ff @(posedge clk)
    word <= lane_rd_data[tag_lane[1]];

  // back end state
  logic        back_active, back_drop;
  logic [4:0]  back_conn;
  logic [13:0] back_word;
  logic [2:0]  back_shift;
  logic [10:0] back_len;
  logic [16:0] back_start;
  logic [7:0]  rd_left, in_left, out_left;
  logic [7:0]  last_mask;
  logic        first_out;
  logic [63:0] prev_word, cur_word, desc_header_q;
  logic        cur_ok, out_go;
  logic [127:0] joined;

  // descriptor between front and back
  logic        desc_valid, desc_drop;
  logic [2:0]  desc_lane;
  logic [4:0]  desc_conn;
  logic [16:0] desc_start;
  logic [10:0] desc_len;
  logic [63:0] desc_header;
  logic        desc_take;

  // front end: header, lookup, space check
  typedef enum logic [2:0] {
    F_IDLE, F_HEADER, F_LOOKUP, F_DECIDE, F_START, F_WAIT
  } front_state_t;

  front_state_t front_state;
  logic [7:0]   parked;
  logic [63:0]  park_mem [8];
  logic [63:0]  header;
  logic [10:0]  header_len;
  logic [2:0]   rr_lane;
  logic [7:0]   lane_busy, lane_candidates;

  logic         pick_any;
  logic [1:0]   look_wait;
  logic [16:0]  lim_fit, lim_low;
  logic [4:0]   front_conn;
  logic         start_req, start_issue, start_done, start_fit;
  logic [16:0]  start_offset;
  logic         fed_set;
  logic         front_gap, front_disabled;

  assign header_len = 11'({header[23:16], header[31:24]}) + 11'd8;
  assign look_addr  = header[7:0];

  always_comb begin
    lane_busy = '0;
    if (desc_valid) lane_busy[desc_lane] = 1'b1;
    if (back_active) lane_busy[back_lane] = 1'b1;
  end

  assign lane_candidates = (lane_frag_ready | parked) & ~lane_busy;

  // pick the next lane after the last one served
  always_comb begin
    pick     = '0;
    pick_any = 1'b0;
    for (int i = 8; i >= 1; i--)
      if (lane_candidates[3'(rr_lane + 3'(i))]) begin
        pick     = 3'(rr_lane + 3'(i));
        pick_any = 1'b1;
      end
  end

  // Register the lane choice to keep the round-robin search off the read
  // request path, and recheck the chosen lane since it may have gone busy.
  logic pick_ok;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      pick_q  <= '0;
      pick_ok <= 1'b0;
    end else begin
      pick_q  <= pick;
      pick_ok <= pick_any && (front_state == F_IDLE);
    end

  assign front_rd  = (front_state == F_IDLE) && running && pick_ok && lane_candidates[pick_q] && !parked[pick_q];
  assign start_req = (front_state == F_START);

  always_ff @(posedge clk)
    if (front_state == F_HEADER && word_valid && word_front) park_mem[front_lane] <= word;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      front_state    <= F_IDLE;
      front_lane     <= '0;
      rr_lane        <= 3'd7;
      parked         <= '0;
      look_wait      <= '0;
      front_conn     <= '0;
      desc_valid     <= 1'b0;
      desc_drop      <= 1'b0;
      desc_lane      <= '0;
      desc_conn      <= '0;
      desc_start     <= '0;
      desc_len       <= '0;
      front_gap      <= 1'b0;
      front_disabled <= 1'b0;
      fed_set        <= 1'b0;
    end else begin
      front_gap      <= 1'b0;
      front_disabled <= 1'b0;
      fed_set        <= 1'b0;
      if (desc_take) desc_valid <= 1'b0;

      case (front_state)
        F_IDLE:
          if (running && pick_ok && lane_candidates[pick_q]) begin
            front_lane <= pick_q;
            rr_lane    <= pick_q;
            if (parked[pick_q]) front_state <= F_LOOKUP;
            else              front_state <= F_HEADER;
            look_wait  <= '0;
          end

        F_HEADER:
          if (word_valid && word_front) begin
            front_state <= F_LOOKUP;
            look_wait   <= '0;
          end

        // wait out the two-cycle table read
        F_LOOKUP: begin
          look_wait <= look_wait + 1'b1;
          if (look_wait == 2'd2) front_state <= F_DECIDE;
        end

        F_DECIDE:
          if (!look_data[8]) begin
            if (!desc_valid || desc_take) begin
              desc_valid     <= 1'b1;
              desc_drop      <= 1'b1;
              desc_lane      <= front_lane;
              desc_len       <= header_len;
              parked[front_lane] <= 1'b0;
              front_disabled <= 1'b1;
              front_state    <= F_IDLE;
            end
          end else if (!desc_valid || desc_take) begin
            front_conn  <= look_data[4:0];
            front_state <= F_START;
          end

        F_START:
          if (start_issue) front_state <= F_WAIT;

        F_WAIT:
          if (start_done) begin
            fed_set <= 1'b1;
            if (start_fit) begin
              desc_valid <= 1'b1;
              desc_drop  <= 1'b0;
              desc_lane  <= front_lane;
              desc_conn  <= front_conn;
              desc_start <= start_offset;
              desc_len   <= header_len;
              parked[front_lane] <= 1'b0;
              front_gap  <= seq_data[8] && (header[15:8] != 8'(seq_data[7:0] + 8'd1));
            end else begin
              parked[front_lane] <= 1'b1;
            end
            front_state <= F_IDLE;
          end

        default: front_state <= F_IDLE;
      endcase
    end

  // header from the lane or from the park slot
  always_ff @(posedge clk) begin
    if (front_state == F_IDLE && running && pick_ok && lane_candidates[pick_q] && parked[pick_q]) header <= park_mem[pick_q];
    if (front_state == F_HEADER && word_valid && word_front)           header <= word;
    if (front_state == F_LOOKUP) begin
      lim_fit <= 17'(USABLE) - 17'(header_len);
      lim_low <= 17'(LOW_MARK) - 17'(header_len);
    end
    if (front_state == F_WAIT && start_done && start_fit) desc_header <= header;
  end

  // record the stream sequence and count gaps
  always_comb begin
    seq_we    = sweep || (front_state == F_WAIT && start_done && start_fit);
    seq_waddr = sweep ? sweep_count[7:0] : header[7:0];
    seq_wdata = sweep ? 9'd0 : {1'b1, header[15:8]};
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      cnt_seq_gaps         <= 1'b0;
      cnt_disabled_streams <= 1'b0;
    end else begin
      cnt_seq_gaps         <= front_gap;
      cnt_disabled_streams <= front_disabled;
    end

  // back end: shift the record onto the tail and write it

  // skid buffer for lane words
  logic [63:0]          skid_mem [1 << SKID_BITS];
  logic [SKID_BITS-1:0] skid_wr, skid_rd;
  logic [SKID_BITS:0]   skid_count, skid_credit;
  logic                 skid_push, skid_pop;

  assign skid_push = word_valid && !word_front;

  always_ff @(posedge clk)
    if (skid_push) skid_mem[skid_wr] <= word;

  // count words in the skid buffer and on their way
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      skid_wr     <= '0;
      skid_rd     <= '0;
      skid_count  <= '0;
      skid_credit <= '0;
    end else begin
      if (skid_push) skid_wr <= skid_wr + 1'b1;
      if (skid_pop)  skid_rd <= skid_rd + 1'b1;
      skid_count  <= skid_count + {{SKID_BITS{1'b0}}, skid_push} - {{SKID_BITS{1'b0}}, skid_pop};
      skid_credit <= skid_credit + {{SKID_BITS{1'b0}}, back_rd_go} - {{SKID_BITS{1'b0}}, skid_pop};
    end

  assign back_rd   = back_active && rd_left != 0 && skid_credit < (SKID_BITS + 1)'(1 << SKID_BITS);
  assign back_last = rd_left == 8'd1;

  // anchors of the record
  logic [16:0] anchor_gap;
  logic [6:0]  anchor_block;
  logic        anchor_first, anchor_second;
  logic [1:0]  anchor_step;

  // pending tails in record order
  logic [15:0]          pend_mem [1 << PEND_BITS];
  logic [PEND_BITS-1:0] pend_wr, pend_rd;
  logic [PEND_BITS:0]   pend_count;
  logic [PEND_BITS:0]   done_count;
  logic                 pend_push, pend_pop;
  logic [15:0]          pend_head;

  assign desc_take = desc_valid && !back_active
                  && (desc_drop || pend_count != (PEND_BITS + 1)'(1 << PEND_BITS));
  assign pend_push = desc_take && !desc_drop;

  // source word for the next output word
  always_comb begin
    cur_ok   = 1'b1;
    cur_word = '0;
    if (first_out)            cur_word = desc_header_q;
    else if (in_left != 0) begin
      cur_ok   = skid_count != 0;
      cur_word = skid_mem[skid_rd];
    end
  end

  assign joined   = {cur_word, prev_word};
  assign out_go   = back_active && !back_drop && out_left != 0 && cur_ok && (!wr_valid || wr_ready);
  assign skid_pop = (out_go && !first_out && in_left != 0)
                 || (back_active && back_drop && skid_count != 0);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      back_active <= 1'b0;
      back_drop   <= 1'b0;
      back_lane   <= '0;
      back_conn   <= '0;
      back_word   <= '0;
      back_shift  <= '0;
      back_len    <= '0;
      rd_left     <= '0;
      in_left     <= '0;
      out_left    <= '0;
      first_out   <= 1'b0;
      wr_valid    <= 1'b0;
      anchor_step <= '0;
    end else begin
      if (wr_valid && wr_ready) wr_valid <= 1'b0;

      if (desc_take) begin
        back_active <= 1'b1;
        back_drop   <= desc_drop;
        back_lane   <= desc_lane;
        back_conn   <= desc_conn;
        back_word   <= desc_start[16:3];
        back_shift  <= desc_start[2:0];
        back_len    <= desc_len;
        rd_left     <= 8'((desc_len + 11'd7) >> 3) - 8'd1;
        in_left     <= 8'((desc_len + 11'd7) >> 3) - 8'd1;
        out_left    <= 8'((11'(desc_start[2:0]) + desc_len + 11'd7) >> 3);
        first_out   <= 1'b1;
        anchor_step <= desc_drop ? 2'd0 : 2'd1;
      end else if (back_active) begin
        if (back_rd_go) rd_left <= rd_left - 1'b1;

        if (back_drop) begin
          if (skid_pop) in_left <= in_left - 1'b1;
          if (rd_left == 0 && (in_left == 0 || (in_left == 8'd1 && skid_pop))) back_active <= 1'b0;
        end else if (out_go) begin
          wr_valid       <= 1'b1;
          back_word      <= back_word + 1'b1;
          out_left       <= out_left - 1'b1;
          first_out      <= 1'b0;
          if (!first_out && in_left != 0) in_left <= in_left - 1'b1;
          if (out_left == 8'd1) back_active <= 1'b0;
        end

        if (anchor_step != 0) anchor_step <= anchor_step + 1'b1;
        if (anchor_step == 2'd2) anchor_step <= 2'd0;
      end
    end

  always_ff @(posedge clk)
    if (out_go) begin
      wr.addr <= {back_conn, back_word};
      wr.data <= joined[8 * (8 - back_shift) +: 64];
      wr.be   <= (first_out ? (8'hff << back_shift) : 8'hff) & (out_left == 8'd1 ? last_mask : 8'hff);
      wr.last <= out_left == 8'd1;
    end

  always_ff @(posedge clk) begin
    if (desc_take) desc_header_q <= desc_header;
    if (desc_take) prev_word <= '0;
    else if (out_go) prev_word <= cur_word;
  end

  always_comb begin
    logic [2:0] end_lane;
    end_lane  = 3'(back_shift + back_len[2:0]);
    last_mask = (end_lane == 3'd0) ? 8'hff : ~(8'hff << end_lane);
  end

  // find the 1 KiB boundaries inside the record
  always_ff @(posedge clk) begin
    if (desc_take) begin
      if (desc_start[9:0] == 10'd0) begin
        anchor_block <= desc_start[16:10];
        anchor_gap   <= '0;
      end else begin
        anchor_block <= desc_start[16:10] + 7'd1;
        anchor_gap   <= 17'd1024 - 17'(desc_start[9:0]);
      end
    end
  end

  always_comb begin
    anchor_first  = anchor_gap < 17'(back_len);
    anchor_second = anchor_gap + 17'd1024 < 17'(back_len);
  end

  // anchor table, 128 per connection
  logic [16:0] anchor_mem [4096];
  logic        anchor_we;
  logic [11:0] anchor_waddr, anchor_raddr;
  logic [16:0] anchor_wdata, anchor_q, anchor_data;

  always_ff @(posedge clk)
    if (desc_take) back_start <= desc_start;

  always_comb begin
    anchor_we    = back_active && !back_drop
                && ((anchor_step == 2'd1 && anchor_first) || (anchor_step == 2'd2 && anchor_second));
    anchor_waddr = {back_conn, anchor_step == 2'd1 ? anchor_block : anchor_block + 7'd1};
    anchor_wdata = back_start;
  end

  always_ff @(posedge clk) begin
    if (anchor_we) anchor_mem[anchor_waddr] <= anchor_wdata;
    anchor_q    <= anchor_mem[anchor_raddr];
    anchor_data <= anchor_q;
  end

  // queue of pending tails, popped by wr_done
  assign pend_head = pend_mem[pend_rd];

  always_ff @(posedge clk)
    if (pend_push) pend_mem[pend_wr] <= {desc_conn, desc_len};

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      pend_wr    <= '0;
      pend_rd    <= '0;
      pend_count <= '0;
      done_count <= '0;
    end else begin
      if (pend_push) pend_wr <= pend_wr + 1'b1;
      if (pend_pop)  pend_rd <= pend_rd + 1'b1;
      pend_count <= pend_count + {{PEND_BITS{1'b0}}, pend_push} - {{PEND_BITS{1'b0}}, pend_pop};
      done_count <= done_count + {{PEND_BITS{1'b0}}, wr_done} - {{PEND_BITS{1'b0}}, pend_pop};
    end

  // connection state sequencer
  typedef enum logic [2:0] {
    EV_POP, EV_UNA, EV_UPD, EV_ANC, EV_START
  } event_t;

  logic [63:0] wtail_mem [32];
  logic [63:0] tail_mem [32];
  logic [63:0] una_mem [32];
  logic [31:0] low;
  logic [31:0] dirty;

  // anchor lookup state
  logic        anc_busy, anc_need, anc_issue, anc_state_done;
  logic [1:0]  anc_port, anc_pick, anc_rr;
  logic        anc_pick_any;
  logic [4:0]  anc_conn_q;

  // una and update channels
  logic [1:0]  una_pick, una_rr, upd_pick, upd_rr;
  logic        una_pick_any, upd_pick_any;
  logic [3:0]  upd_full, upd_busy, upd_eligible;
  logic [3:0]  sync_pending;
  logic [2:0]  sync_index [4];
  logic [2:0]  dirty_first [4];
  logic [3:0]  ready_q;
  logic        init_q;

  always_comb begin
    una_pick     = '0;
    una_pick_any = 1'b0;
    for (int i = 4; i >= 1; i--)
      if (una_valid[2'(una_rr + 2'(i))]) begin
        una_pick     = 2'(una_rr + 2'(i));
        una_pick_any = 1'b1;
      end
  end

  always_comb
    for (int p = 0; p < 4; p++) begin
      upd_eligible[p] = running && engine_ready[p] && ready_q[p] && !upd_full[p] && !upd_busy[p]
                     && (sync_pending[p] || dirty[8*p +: 8] != 0);
      dirty_first[p] = '0;
      for (int c = 7; c >= 0; c--)
        if (dirty[8*p + c]) dirty_first[p] = 3'(c);
    end

  always_comb begin
    upd_pick     = '0;
    upd_pick_any = 1'b0;
    for (int i = 4; i >= 1; i--)
      if (upd_eligible[2'(upd_rr + 2'(i))]) begin
        upd_pick     = 2'(upd_rr + 2'(i));
        upd_pick_any = 1'b1;
      end
  end

  // choose one event per cycle
  logic        sel_valid;
  event_t      sel_kind;
  logic [4:0]  sel_conn;
  logic        sel_issue;

  always_comb begin
    sel_valid = 1'b1;
    sel_kind  = EV_POP;
    sel_conn  = pend_head[15:11];
    if (!running) begin
      sel_valid = 1'b0;
    end else if (done_count != 0) begin
      sel_kind = EV_POP;
      sel_conn = pend_head[15:11];
    end else if (una_pick_any) begin
      sel_kind = EV_UNA;
      sel_conn = {una_pick, una[una_pick].conn};
    end else if (upd_pick_any) begin
      sel_kind = EV_UPD;
      sel_conn = {upd_pick, sync_pending[upd_pick] ? sync_index[upd_pick] : dirty_first[upd_pick]};
    end else if (anc_need) begin
      sel_kind = EV_ANC;
      sel_conn = anc_conn_q;
    end else if (start_req) begin
      sel_kind = EV_START;
      sel_conn = front_conn;
    end else begin
      sel_valid = 1'b0;
    end
  end

  // Hold an event for one cycle when the event ahead of it has the same
  // connection, because that one writes back only after this one reads.
  logic        a_valid;
  event_t      a_kind;
  logic [4:0]  a_conn;
  logic [10:0] a_len;
  logic [31:0] a_una;
  logic        a_sync;

  assign sel_issue   = sel_valid && !(a_valid && a_conn == sel_conn);
  assign pend_pop    = sel_issue && sel_kind == EV_POP;
  assign start_issue = sel_issue && sel_kind == EV_START;
  assign anc_issue   = sel_issue && sel_kind == EV_ANC;

  always_comb begin
    una_ready = '0;
    if (sel_issue && sel_kind == EV_UNA) una_ready[una_pick] = 1'b1;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      a_valid <= 1'b0;
      a_kind  <= EV_POP;
      a_conn  <= '0;
      una_rr  <= '0;
      upd_rr  <= '0;
    end else begin
      a_valid <= sel_issue;
      if (sel_issue) begin
        a_kind <= sel_kind;
        a_conn <= sel_conn;
      end
      if (sel_issue && sel_kind == EV_UNA) una_rr <= una_pick;
      if (sel_issue && sel_kind == EV_UPD) upd_rr <= upd_pick;
    end

  always_ff @(posedge clk)
    if (sel_issue) begin
      a_len  <= (sel_kind == EV_POP) ? pend_head[10:0] : header_len;
      a_una  <= una[una_pick].una;
      a_sync <= sync_pending[upd_pick];
    end

  // read the connection row
  logic        b_valid;
  event_t      b_kind;
  logic [4:0]  b_conn;
  logic [10:0] b_len;
  logic [31:0] b_una;
  logic        b_sync;
  logic [63:0] b_wtail, b_tail, b_una64;
  logic [17:0] b_used;
  logic [31:0] b_tail_high_less;
  logic        b_una_above;

  always_ff @(posedge clk or posedge rst)
    if (rst) b_valid <= 1'b0;
    else     b_valid <= a_valid;

  always_ff @(posedge clk) begin
    b_kind           <= a_kind;
    b_conn           <= a_conn;
    b_len            <= a_len;
    b_una            <= a_una;
    b_sync           <= a_sync;
    b_wtail          <= wtail_mem[a_conn];
    b_tail           <= tail_mem[a_conn];
    b_una64          <= una_mem[a_conn];
    b_used           <= 18'(wtail_mem[a_conn][17:0] - una_mem[a_conn][17:0]);
    b_tail_high_less <= tail_mem[a_conn][63:32] - 32'd1;
    b_una_above      <= a_una > tail_mem[a_conn][31:0];
  end

  // compute and write back
  logic        wtail_we, tail_we, una_we;
  logic [4:0]  state_waddr;
  logic [63:0] wtail_wdata, tail_wdata, una_wdata;
  logic [17:0] una_used;
  logic        b_fit;

  assign b_fit    = b_used <= 18'(lim_fit);
  assign una_used = 18'(b_wtail[17:0] - b_una[17:0]);

  always_comb begin
    wtail_we    = sweep || (b_valid && b_kind == EV_START && b_fit);
    tail_we     = sweep || (b_valid && b_kind == EV_POP);
    una_we      = sweep || (b_valid && b_kind == EV_UNA);
    state_waddr = sweep ? sweep_count[4:0] : b_conn;
    wtail_wdata = sweep ? 64'd0 : b_wtail + 64'(b_len);
    tail_wdata  = sweep ? 64'd0 : b_tail + 64'(b_len);
    una_wdata   = sweep ? 64'd0 : {b_una_above ? b_tail_high_less : b_tail[63:32], b_una};
  end

  always_ff @(posedge clk) begin
    if (wtail_we) wtail_mem[state_waddr] <= wtail_wdata;
    if (tail_we)  tail_mem[state_waddr]  <= tail_wdata;
    if (una_we)   una_mem[state_waddr]   <= una_wdata;
  end

  assign start_done   = b_valid && b_kind == EV_START;
  assign start_fit    = b_fit;
  assign start_offset = b_wtail[16:0];

  // rising edges that ask for syncs
  logic [3:0] ready_rise;
  logic       init_rise;

  assign ready_rise = engine_ready & ~ready_q;
  assign init_rise  = running && !init_q;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      low          <= '0;
      dirty        <= '0;
      ready_q      <= '0;
      init_q       <= 1'b0;
      sync_pending <= '0;
      upd_full     <= '0;
      upd_busy     <= '0;
      for (int p = 0; p < 4; p++) sync_index[p] <= '0;
    end else begin
      ready_q <= engine_ready;
      init_q  <= running;

      // free space below the headroom
      if (b_valid && b_kind == EV_START && b_fit) low[b_conn] <= b_used > 18'(lim_low);
      if (b_valid && b_kind == EV_UNA)            low[b_conn] <= una_used > 18'(LOW_MARK);

      if (b_valid && b_kind == EV_POP) dirty[b_conn] <= 1'b1;

      if (sel_issue && sel_kind == EV_UPD) upd_busy[upd_pick] <= 1'b1;

      // load the port channel unless its engine dropped out meanwhile
      if (b_valid && b_kind == EV_UPD) begin
        upd_busy[b_conn[4:3]] <= 1'b0;
        if (engine_ready[b_conn[4:3]] && ready_q[b_conn[4:3]]) begin
          upd_full[b_conn[4:3]] <= 1'b1;
          dirty[b_conn]         <= 1'b0;
          if (b_sync) begin
            sync_index[b_conn[4:3]] <= sync_index[b_conn[4:3]] + 1'b1;
            if (sync_index[b_conn[4:3]] == 3'd7) sync_pending[b_conn[4:3]] <= 1'b0;
          end
        end
      end

      for (int p = 0; p < 4; p++) begin
        if (upd_valid[p] && upd_ready[p]) upd_full[p] <= 1'b0;

        // drop the waiting update while the engine is not ready
        if (!engine_ready[p]) upd_full[p] <= 1'b0;

        if (init_rise || ready_rise[p]) begin
          sync_pending[p] <= 1'b1;
          sync_index[p]   <= '0;
        end
      end
    end

  for (genvar p = 0; p < 4; p++) begin : g_upd
    always_ff @(posedge clk)
      if (b_valid && b_kind == EV_UPD && b_conn[4:3] == 2'(p))
        upd[p] <= {b_conn[2:0], b_sync, b_una64[31:0], b_tail[31:0]};
  end

  assign upd_valid = upd_full & engine_ready;

  // anchor lookups, one at a time
  always_comb begin
    anc_pick     = '0;
    anc_pick_any = 1'b0;
    for (int i = 4; i >= 1; i--)
      if (anc_req[2'(anc_rr + 2'(i))]) begin
        anc_pick     = 2'(anc_rr + 2'(i));
        anc_pick_any = 1'b1;
      end
  end

  always_comb begin
    anc_gnt = '0;
    if (running && !anc_busy && anc_pick_any) anc_gnt[anc_pick] = 1'b1;
  end

  assign anc_state_done = b_valid && b_kind == EV_ANC;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      anc_busy   <= 1'b0;
      anc_need   <= 1'b0;
      anc_port   <= '0;
      anc_rr     <= '0;
      anc_conn_q <= '0;
      anc_valid  <= '0;
    end else begin
      anc_valid <= '0;
      if (|anc_gnt) begin
        anc_busy   <= 1'b1;
        anc_need   <= 1'b1;
        anc_port   <= anc_pick;
        anc_rr     <= anc_pick;
        anc_conn_q <= anc_conn[anc_pick];
      end
      if (anc_issue) anc_need <= 1'b0;
      if (anc_state_done) begin
        anc_busy <= 1'b0;
        anc_valid[anc_port] <= 1'b1;
      end
    end

  always_ff @(posedge clk) begin
    if (|anc_gnt) anchor_raddr <= {anc_conn[anc_pick], anc_block[anc_pick]};
    if (anc_state_done) begin
      anc_offset <= anchor_data;
      anc_tail   <= b_tail;
      anc_una    <= b_una64;
    end
  end

  // connections fed by each cable in the last millisecond
  logic [17:0] tick_count;
  logic        tick;
  logic [2:0]  fed_age [2][32];
  logic [31:0] fed [2];
  logic [7:0]  level_high;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      tick_count <= '0;
      tick       <= 1'b0;
    end else begin
      tick       <= tick_count == 18'(FED_TICK - 1);
      tick_count <= (tick_count == 18'(FED_TICK - 1)) ? '0 : tick_count + 1'b1;
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      for (int k = 0; k < 2; k++)
        for (int c = 0; c < 32; c++) fed_age[k][c] <= '0;
    end else begin
      for (int k = 0; k < 2; k++)
        for (int c = 0; c < 32; c++)
          if (fed_set && front_lane[2] == 1'(k) && front_conn == 5'(c)) fed_age[k][c] <= 3'd5;
          else if (tick && fed_age[k][c] != 0)                           fed_age[k][c] <= fed_age[k][c] - 1'b1;
    end

  always_comb begin
    for (int k = 0; k < 2; k++)
      for (int c = 0; c < 32; c++) fed[k][c] = fed_age[k][c] != 0;
    for (int l = 0; l < 8; l++) level_high[l] = lane_level[l] > 10'(LEVEL_HIGH);
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) throttle <= '0;
    else begin
      throttle[0] <= |(fed[0] & low) || |level_high[3:0];
      throttle[1] <= |(fed[1] & low) || |level_high[7:4];
    end

endmodule
