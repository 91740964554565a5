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
  localparam int SKID_BITS  = 4;
  localparam int PEND_BITS  = 4;
  localparam int TICK_BITS  = $clog2(FED_TICK);

  // local reset copies, one per group of units
  logic rst_front, rst_back, rst_seq, rst_port;

  reset_copy u_rst_front (.clk(clk), .rst_in(rst), .rst_out(rst_front));
  reset_copy u_rst_back  (.clk(clk), .rst_in(rst), .rst_out(rst_back));
  reset_copy u_rst_seq   (.clk(clk), .rst_in(rst), .rst_out(rst_seq));
  reset_copy u_rst_port  (.clk(clk), .rst_in(rst), .rst_out(rst_port));

  // table sweep after reset
  logic       sweep;
  logic [8:0] sweep_count;

  always_ff @(posedge clk or posedge rst_seq)
    if (rst_seq) begin
      sweep       <= 1'b1;
      sweep_count <= '0;
    end else if (sweep) begin
      sweep_count <= sweep_count + 1'b1;
      if (sweep_count == 9'd255) sweep <= 1'b0;
    end

  // register the controller and engine status on entry
  logic       init_in, done_in, running;
  logic [3:0] engine_in;

  always_ff @(posedge clk or posedge rst_seq)
    if (rst_seq) begin
      init_in   <= 1'b0;
      done_in   <= 1'b0;
      engine_in <= '0;
      running   <= 1'b0;
    end else begin
      init_in   <= init_done;
      done_in   <= wr_done;
      engine_in <= engine_ready;
      running   <= init_in && !sweep;
    end

  // stream table, written by the gateway or the sweep
  logic [7:0] table_waddr, table_raddr, st_addr_q;
  logic       table_we, st_we_q;
  logic [8:0] table_wdata, table_q, gw_hold;
  logic [7:0] look_addr;
  logic       look_pending, look_take;
  logic [1:0] look_tag;
  // bits 7:5 of an entry are kept for the gateway only
  /* verilator lint_off UNUSEDSIGNAL */
  logic [8:0] look_entry;
  /* verilator lint_on UNUSEDSIGNAL */

  // Gateway writes during the 256-cycle sweep after reset are lost,
  // because the sweep uses the write port to load the defaults.
  always_comb begin
    table_waddr = sweep ? sweep_count[7:0] : st_addr;
    table_we    = sweep || st_we;
    table_wdata = sweep ? ((sweep_count[7:5] == 3'd0) ? {4'b1000, sweep_count[4:0]} : 9'h000) : st_wdata;
  end

  // The router borrows the read port for one cycle only while the gateway
  // address and the table hold still. The gateway is then given its
  // previous word again, which is the word it asked for.
  assign look_take   = look_pending && st_addr == st_addr_q && !st_we_q && !sweep;
  assign table_raddr = look_take ? look_addr : st_addr;

  ebr_sdp #(.WIDTH(9), .ADDR_BITS(8)) u_table (
    .wr_clk(clk), .wr_en(table_we), .wr_addr(table_waddr), .wr_data(table_wdata),
    .rd_clk(clk), .rd_en(1'b1), .rd_addr(table_raddr), .rd_data(table_q)
  );

  always_ff @(posedge clk or posedge rst_front)
    if (rst_front) begin
      st_addr_q <= '0;
      st_we_q   <= 1'b0;
      look_tag  <= '0;
    end else begin
      st_addr_q <= st_addr;
      st_we_q   <= st_we;
      look_tag  <= {look_tag[0], look_take};
    end

  assign st_rdata = look_tag[1] ? gw_hold : table_q;

  always_ff @(posedge clk) begin
    gw_hold <= st_rdata;
    if (look_tag[1]) look_entry <= table_q;
  end

  // per-stream sequence numbers
  logic       seq_we;
  logic [7:0] seq_waddr;
  logic [8:0] seq_wdata, seq_q, seq_entry;

  ebr_sdp #(.WIDTH(9), .ADDR_BITS(8)) u_seq (
    .wr_clk(clk), .wr_en(seq_we), .wr_addr(seq_waddr), .wr_data(seq_wdata),
    .rd_clk(clk), .rd_en(1'b1), .rd_addr(look_addr), .rd_data(seq_q)
  );

  always_ff @(posedge clk)
    if (look_tag[1]) seq_entry <= seq_q;

  // Lane interface

  // Every lane signal enters a register, so that the lanes can sit at the
  // cable edges with any number of pipe stages in between. The router
  // sends one request per cycle and every lane answers with the same
  // latency, so at most one lane answers in a cycle.
  logic [7:0]       ready_in, valid_in;
  logic [7:0][63:0] data_in;
  logic [7:0][9:0]  level_in;

  always_ff @(posedge clk or posedge rst_front)
    if (rst_front) begin
      ready_in <= '0;
      valid_in <= '0;
    end else begin
      ready_in <= lane_frag_ready;
      valid_in <= lane_rd_valid;
    end

  // clear idle lanes on entry, so that the lanes merge with an OR
  always_ff @(posedge clk) begin
    level_in <= lane_level;
    for (int l = 0; l < 8; l++)
      data_in[l] <= lane_rd_valid[l] ? lane_rd_data[l] : 64'd0;
  end

  function automatic logic [2:0] lowest(input logic [7:0] lanes);
    lowest = '0;
    for (int l = 7; l >= 0; l--)
      if (lanes[l]) lowest = 3'(l);
  endfunction

  function automatic logic [2:0] encode(input logic [7:0] onehot);
    encode = '0;
    for (int l = 0; l < 8; l++)
      if (onehot[l]) encode = encode | 3'(l);
  endfunction

  // merge the answers
  logic [7:0]  fetch_wait, landed, lane_busy;
  logic        word_valid, word_header;
  logic [2:0]  word_lane;
  logic [63:0] word, merged;

  always_comb begin
    merged = '0;
    for (int l = 0; l < 8; l++) merged = merged | data_in[l];
  end

  always_ff @(posedge clk or posedge rst_front)
    if (rst_front) begin
      word_valid  <= 1'b0;
      word_header <= 1'b0;
    end else begin
      word_valid  <= valid_in != 0;
      word_header <= (valid_in & fetch_wait) != 0;
    end

  always_ff @(posedge clk) begin
    word      <= merged;
    word_lane <= encode(valid_in);
  end

  // Fetch the header of every lane with a committed record ahead of the
  // front end, at most every other cycle, and land it in the park slot.
  // The front end then chooses only among lanes whose header has landed.
  // The cycle after a fetch is skipped, so that the choice never needs
  // the lane just fetched.
  logic [7:0]  fetch_next, fetch_now, back_now;
  logic [2:0]  fetch_lane;
  logic        fetch_any, fetch_go;
  logic [63:0] park_mem [8];

  assign fetch_go = running && fetch_any;

  always_comb begin
    fetch_now = '0;
    if (fetch_go) fetch_now[fetch_lane] = 1'b1;
    fetch_next = ready_in & ~landed & ~fetch_wait & ~lane_busy;
  end

  always_ff @(posedge clk or posedge rst_front)
    if (rst_front) begin
      fetch_any  <= 1'b0;
      fetch_lane <= '0;
    end else begin
      fetch_any  <= !fetch_go && fetch_next != 0;
      fetch_lane <= lowest(fetch_next);
    end

  always_ff @(posedge clk)
    if (word_valid && word_header) park_mem[word_lane] <= word;

  // requests leave from registers, header fetches first
  logic back_rd, back_rd_go, back_last;
  logic [2:0] back_lane;

  assign back_rd_go = back_rd && !fetch_go;

  always_comb begin
    back_now = '0;
    if (back_rd_go) back_now[back_lane] = 1'b1;
  end

  always_ff @(posedge clk or posedge rst_front)
    if (rst_front) begin
      lane_rd_req      <= '0;
      lane_rd_frag_end <= '0;
    end else begin
      lane_rd_req      <= fetch_now | back_now;
      lane_rd_frag_end <= back_now & {8{back_last}};
    end

  // back end state
  logic        back_active, back_drop;
  logic [4:0]  back_conn;
  logic [13:0] back_word;
  logic [2:0]  back_shift;
  logic [10:0] back_len;
  logic [7:0]  rd_left, in_left, out_left;
  logic        rd_more, rd_last, in_more, in_last, out_last;
  logic [7:0]  last_mask;
  logic        first_out;
  logic [63:0] prev_word, src_word;
  logic        src_valid, src_take, out_go;
  logic [127:0] joined;

  // descriptor between front and back
  logic        desc_valid, desc_drop;
  logic [2:0]  desc_lane;
  logic [4:0]  desc_conn;
  logic [16:0] desc_start;
  logic [10:0] desc_len;
  logic [7:0]  desc_words, desc_out_words;
  logic [63:0] desc_header;
  logic        desc_take;

  // front end: lookup and space check
  typedef enum logic [2:0] {
    F_IDLE, F_LOOKUP, F_DECIDE, F_START, F_WAIT
  } front_state_t;

  front_state_t front_state;
  logic [2:0]   front_lane, pick, pick_q;
  logic [63:0]  header;
  logic [10:0]  header_len, record_len;
  logic [7:0]   rr_above, cand_above;
  logic [7:0]   lane_candidates, lane_candidates_q;

  logic         pick_any;
  logic [17:0]  fit_bias, low_bias;
  logic [4:0]   front_conn;
  logic         start_req, start_take, start_done, start_fit;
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

  assign lane_candidates = landed & ~lane_busy;

  // pick the next lane after the last one served, from last cycle's
  // candidates, as the lowest lane above it or else the lowest lane
  always_comb begin
    cand_above = lane_candidates_q & rr_above;
    pick       = (cand_above != 0) ? lowest(cand_above) : lowest(lane_candidates_q);
    pick_any   = lane_candidates_q != 0;
  end

  // Register the candidates and the lane choice to keep the round-robin
  // search off the header path. A choice is used only after the front end
  // has been idle for two cycles, because only the front end takes a
  // lane away and its candidates are then up to date.
  logic pick_ok, front_idle_q;

  always_ff @(posedge clk or posedge rst_front)
    if (rst_front) begin
      lane_candidates_q <= '0;
      pick_q            <= '0;
      pick_ok           <= 1'b0;
      front_idle_q      <= 1'b0;
    end else begin
      lane_candidates_q <= lane_candidates;
      pick_q            <= pick;
      front_idle_q      <= front_state == F_IDLE;
      pick_ok           <= pick_any && front_state == F_IDLE && front_idle_q;
    end

  assign start_req = (front_state == F_START);

  always_ff @(posedge clk or posedge rst_front)
    if (rst_front) begin
      front_state    <= F_IDLE;
      front_lane     <= '0;
      rr_above       <= '0;
      landed         <= '0;
      fetch_wait     <= '0;
      look_pending   <= 1'b0;
      front_conn     <= '0;
      desc_valid     <= 1'b0;
      desc_drop      <= 1'b0;
      desc_lane      <= '0;
      front_gap      <= 1'b0;
      front_disabled <= 1'b0;
      fed_set        <= 1'b0;
    end else begin
      front_gap      <= 1'b0;
      front_disabled <= 1'b0;
      fed_set        <= 1'b0;
      if (desc_take) desc_valid <= 1'b0;
      if (look_take) look_pending <= 1'b0;

      // a header stays landed until its record is taken or dropped
      fetch_wait <= fetch_wait | fetch_now;
      if (word_valid && word_header) begin
        fetch_wait[word_lane] <= 1'b0;
        landed[word_lane]     <= 1'b1;
      end

      case (front_state)
        F_IDLE:
          if (running && pick_ok) begin
            front_lane   <= pick_q;
            rr_above     <= 8'hfe << pick_q;
            front_state  <= F_LOOKUP;
            look_pending <= 1'b1;
          end

        // wait for the table and sequence words
        F_LOOKUP:
          if (look_tag[1]) front_state <= F_DECIDE;

        F_DECIDE:
          if (!look_entry[8]) begin
            if (!desc_valid) begin
              desc_valid         <= 1'b1;
              desc_drop          <= 1'b1;
              desc_lane          <= front_lane;
              landed[front_lane] <= 1'b0;
              front_disabled     <= 1'b1;
              front_state        <= F_IDLE;
            end
          end else if (!desc_valid) begin
            front_conn  <= look_entry[4:0];
            front_state <= F_START;
          end

        F_START:
          if (start_take) front_state <= F_WAIT;

        F_WAIT:
          if (start_done) begin
            fed_set <= 1'b1;
            if (start_fit) begin
              desc_valid         <= 1'b1;
              desc_drop          <= 1'b0;
              desc_lane          <= front_lane;
              landed[front_lane] <= 1'b0;
              front_gap          <= seq_entry[8] && (header[15:8] != 8'(seq_entry[7:0] + 8'd1));
            end
            front_state <= F_IDLE;
          end

        default: front_state <= F_IDLE;
      endcase
    end

  // descriptor fields and the header from its park slot
  always_ff @(posedge clk) begin
    if (front_state == F_IDLE && running && pick_ok) header <= park_mem[pick_q];
    if (front_state == F_LOOKUP) begin
      record_len <= header_len;
      fit_bias   <= 18'(header_len) - 18'(USABLE + 1);
      low_bias   <= 18'(header_len) - 18'(LOW_MARK + 1);
    end
    if (front_state == F_DECIDE && !desc_valid) begin
      desc_len   <= record_len;
      desc_words <= 8'((record_len + 11'd7) >> 3);
    end
    if (front_state == F_WAIT && start_done && start_fit) begin
      desc_conn      <= front_conn;
      desc_start     <= start_offset;
      desc_out_words <= 8'((11'(start_offset[2:0]) + record_len + 11'd7) >> 3);
      desc_header    <= header;
    end
  end

  // record the stream sequence a cycle late and count gaps
  always_ff @(posedge clk or posedge rst_front)
    if (rst_front) begin
      seq_we               <= 1'b0;
      cnt_seq_gaps         <= 1'b0;
      cnt_disabled_streams <= 1'b0;
    end else begin
      seq_we               <= sweep || (front_state == F_WAIT && start_done && start_fit);
      cnt_seq_gaps         <= front_gap;
      cnt_disabled_streams <= front_disabled;
    end

  always_ff @(posedge clk) begin
    seq_waddr <= sweep ? sweep_count[7:0] : header[7:0];
    seq_wdata <= sweep ? 9'd0 : {1'b1, header[15:8]};
  end

  // back end: shift the record onto the tail and write it

  // skid buffer for lane words
  logic [63:0]          skid_mem [1 << SKID_BITS];
  logic [SKID_BITS-1:0] skid_wr, skid_rd;
  logic [SKID_BITS:0]   skid_count, skid_credit;
  logic                 skid_push, skid_pop;

  assign skid_push = word_valid && !word_header;

  always_ff @(posedge clk)
    if (skid_push) skid_mem[skid_wr] <= word;

  // count words in the skid buffer and on their way
  always_ff @(posedge clk or posedge rst_back)
    if (rst_back) begin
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

  assign back_rd   = back_active && rd_more && !skid_credit[SKID_BITS];
  assign back_last = rd_last;

  // anchors of the record
  logic [9:0]  anchor_gap;
  logic [6:0]  anchor_block, anchor_next;
  logic        anchor_first, anchor_second;
  logic [1:0]  anchor_step;
  logic        anchor_we;
  logic [11:0] anchor_waddr, anchor_raddr;
  logic [10:0] anchor_wdata, anchor_data;

  // pending tails in record order
  logic [15:0]          pend_mem [1 << PEND_BITS];
  logic [PEND_BITS:0]   pend_wr, pend_rd;
  logic [PEND_BITS:0]   pend_count;
  logic                 pend_room;
  logic [PEND_BITS:0]   done_count;
  logic                 pend_push, pend_pop;
  logic [15:0]          pend_head;

  assign desc_take = desc_valid && !back_active
                  && (desc_drop || pend_room);
  assign pend_push = desc_take && !desc_drop;

  // queue of pending tails, moved to the pop slot once written
  logic        pop_full;
  logic [4:0]  pop_conn;
  logic [10:0] pop_len;

  // count from the pointers, to keep the push out of the room flag
  assign pend_count = pend_wr - pend_rd;
  assign pend_head  = pend_mem[pend_rd[PEND_BITS-1:0]];
  assign pend_pop   = !pop_full && done_count != 0;

  always_ff @(posedge clk)
    if (pend_push) pend_mem[pend_wr[PEND_BITS-1:0]] <= {desc_conn, desc_len};

  always_ff @(posedge clk or posedge rst_back)
    if (rst_back) begin
      pend_wr    <= '0;
      pend_rd    <= '0;
      pend_room  <= 1'b1;
      done_count <= '0;
    end else begin
      if (pend_push) pend_wr <= pend_wr + 1'b1;
      if (pend_pop)  pend_rd <= pend_rd + 1'b1;
      // room for one more even after a push in this cycle
      pend_room  <= pend_count < (PEND_BITS + 1)'((1 << PEND_BITS) - 1);
      done_count <= done_count + {{PEND_BITS{1'b0}}, done_in} - {{PEND_BITS{1'b0}}, pend_pop};
    end

  // Connections fed by each cable in the last millisecond. Each entry is
  // a five-bit thermometer that is set on a record and shifts down on
  // every tick, so it reads as fed for 1.0 to 1.25 ms. Its flops use the
  // set and enable inputs only, and the sweep after a reset empties it.
  logic [TICK_BITS-1:0] tick_count;
  logic                 tick, age_step;
  logic [4:0]           fed_age [2][32];
  logic                 fed_mark [2][32];
  logic [31:0]          fed [2];
  logic [7:0]           level_high;
  logic [31:0]          low;

  // quarter-millisecond tick
  always_ff @(posedge clk or posedge rst_port)
    if (rst_port) begin
      tick_count <= '0;
      tick       <= 1'b0;
    end else begin
      tick       <= tick_count == TICK_BITS'(FED_TICK - 1);
      tick_count <= (tick_count == TICK_BITS'(FED_TICK - 1)) ? '0 : tick_count + 1'b1;
    end

  assign age_step = tick || sweep;

  // mark the connection fed by the record's cable
  always_comb
    for (int k = 0; k < 2; k++)
      for (int c = 0; c < 32; c++)
        fed_mark[k][c] = fed_set && front_lane[2] == 1'(k) && front_conn == 5'(c);

  always_ff @(posedge clk)
    for (int k = 0; k < 2; k++)
      for (int c = 0; c < 32; c++)
        if (fed_mark[k][c]) fed_age[k][c] <= '1;
        else if (age_step)  fed_age[k][c] <= fed_age[k][c] >> 1;

  // fed while the lowest bit is set
  always_comb
    for (int k = 0; k < 2; k++)
      for (int c = 0; c < 32; c++) fed[k][c] = fed_age[k][c][0];

  // lane FIFOs above 2 KiB
  always_comb
    for (int l = 0; l < 8; l++) level_high[l] = level_in[l] > 10'(LEVEL_HIGH);

  always_ff @(posedge clk or posedge rst_port)
    if (rst_port) throttle <= '0;
    else begin
      throttle[0] <= |(fed[0] & low) || |level_high[3:0];
      throttle[1] <= |(fed[1] & low) || |level_high[7:4];
    end

  // connection state sequencer
  typedef enum logic [2:0] {
    EV_POP, EV_UNA, EV_UPD, EV_ANC, EV_START
  } event_t;

  logic [17:0] wtail_mem [32];
  logic [17:0] used_mem [32];
  logic [63:0] tail_mem [32];
  logic [31:0] una_mem [32];
  logic [31:0] dirty;

  // Every event kind waits in its own slot register, so that the choice
  // of the next event and its interlock depend on registers only.
  logic        take_pop, take_una, take_upd, take_anc;
  logic        una_full, upd_slot, upd_slot_sync, anc_need;
  logic [4:0]  una_conn, upd_slot_conn, anc_conn_q;
  logic [31:0] una_value;
  logic [17:0] una_bias, a_una_bias;

  // Each port channel lands in a one-entry register whose ready flag is a
  // register of its own, low while the router does not run. A channel
  // takes a transfer at most every other cycle, which is far more than
  // una updates and anchor lookups need.
  logic       port_hold;
  logic [3:0] una_held_valid, una_take, una_land;
  una_upd_t [3:0] una_held;

  // hold the ports until the router runs
  always_ff @(posedge clk or posedge rst_port)
    if (rst_port) port_hold <= 1'b1;
    else          port_hold <= !running;

  assign una_land = (una_held_valid & ~una_take) | (una_valid & una_ready);

  always_ff @(posedge clk or posedge port_hold)
    if (port_hold) begin
      una_held_valid <= '0;
      una_ready      <= '0;
    end else begin
      una_held_valid <= una_land;
      una_ready      <= ~una_land;
    end

  always_ff @(posedge clk)
    for (int p = 0; p < 4; p++)
      if (una_valid[p] && una_ready[p]) una_held[p] <= una[p];

  // una channels, one port granted a cycle ahead
  logic [1:0]  una_port, una_last, una_next;
  logic        una_in;

  always_comb begin
    una_next = una_last;
    for (int i = 4; i >= 1; i--)
      if (una_held_valid[2'(una_last + 2'(i))]) una_next = 2'(una_last + 2'(i));
  end

  always_comb begin
    una_take = '0;
    if (running && !una_full) una_take[una_port] = 1'b1;
  end

  assign una_in = running && !una_full && una_held_valid[una_port];

  always_ff @(posedge clk or posedge rst_seq)
    if (rst_seq) begin
      una_port <= '0;
      una_last <= 2'd3;
      una_full <= 1'b0;
      pop_full <= 1'b0;
    end else begin
      una_port <= una_next;
      if (una_in) begin
        una_full <= 1'b1;
        una_last <= una_port;
      end else if (take_una) begin
        una_full <= 1'b0;
      end
      if (pend_pop)      pop_full <= 1'b1;
      else if (take_pop) pop_full <= 1'b0;
    end

  always_ff @(posedge clk) begin
    if (una_in) begin
      una_conn  <= {una_port, una_held[una_port].conn};
      una_value <= una_held[una_port].una;
      una_bias  <= 18'd0 - 18'(una_held[una_port].una[17:0]) - 18'(LOW_MARK + 1);
    end
    if (pend_pop) begin
      pop_conn <= pend_head[15:11];
      pop_len  <= pend_head[10:0];
    end
  end

  // update channels, eligibility registered a cycle ahead
  logic [1:0]  upd_pick, upd_rr;
  logic        upd_pick_any;
  logic [3:0]  upd_full, upd_busy, upd_elig, upd_open;
  logic [3:0]  sync_pending, upd_sync_next;
  logic [2:0]  sync_index [4];
  logic [2:0]  dirty_first [4];
  logic [2:0]  upd_index [4];
  logic [3:0]  ready_q;
  logic        init_q;
  logic [3:0]  upd_sent;

  always_comb
    for (int p = 0; p < 4; p++) begin
      dirty_first[p] = '0;
      for (int c = 7; c >= 0; c--)
        if (dirty[8*p + c]) dirty_first[p] = 3'(c);
    end

  always_ff @(posedge clk or posedge rst_seq)
    if (rst_seq) begin
      upd_elig      <= '0;
      upd_sync_next <= '0;
      for (int p = 0; p < 4; p++) upd_index[p] <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        upd_elig[p]      <= running && init_q && engine_in[p] && ready_q[p] && !upd_busy[p]
                         && (sync_pending[p] || dirty[8*p +: 8] != 0);
        upd_index[p]     <= sync_pending[p] ? sync_index[p] : dirty_first[p];
        upd_sync_next[p] <= sync_pending[p];
      end
    end

  assign upd_open = upd_elig & ~upd_busy & ~upd_full;

  always_comb begin
    upd_pick     = '0;
    upd_pick_any = 1'b0;
    for (int i = 4; i >= 1; i--)
      if (upd_open[2'(upd_rr + 2'(i))]) begin
        upd_pick     = 2'(upd_rr + 2'(i));
        upd_pick_any = 1'b1;
      end
  end

  always_ff @(posedge clk or posedge rst_seq)
    if (rst_seq) begin
      upd_slot      <= 1'b0;
      upd_slot_conn <= '0;
      upd_slot_sync <= 1'b0;
      upd_rr        <= '0;
    end else if (!upd_slot) begin
      if (upd_pick_any) begin
        upd_slot      <= 1'b1;
        upd_slot_conn <= {upd_pick, upd_index[upd_pick]};
        upd_slot_sync <= upd_sync_next[upd_pick];
        upd_rr        <= upd_pick;
      end
    end else if (take_upd) begin
      upd_slot <= 1'b0;
    end

  // choose one event per cycle, in fixed priority
  logic        sel_any, sel_same;
  event_t      sel_kind;
  logic [4:0]  sel_conn;
  logic [10:0] sel_len;
  logic        take_start;

  // stage A holds the chosen event and reads the connection row
  logic        a_valid, a_hold, a_load, a_advance;
  event_t      a_kind;
  logic [4:0]  a_conn;
  logic [10:0] a_len;
  logic [31:0] a_una;
  logic        a_sync;

  always_comb begin
    sel_any  = pop_full || una_full || upd_slot || anc_need || start_req;
    sel_kind = EV_START;
    sel_conn = front_conn;
    sel_len  = record_len;
    sel_same = front_conn == a_conn;
    if (pop_full) begin
      sel_kind = EV_POP;
      sel_conn = pop_conn;
      sel_len  = pop_len;
      sel_same = pop_conn == a_conn;
    end else if (una_full) begin
      sel_kind = EV_UNA;
      sel_conn = una_conn;
      sel_same = una_conn == a_conn;
    end else if (upd_slot) begin
      sel_kind = EV_UPD;
      sel_conn = upd_slot_conn;
      sel_same = upd_slot_conn == a_conn;
    end else if (anc_need) begin
      sel_kind = EV_ANC;
      sel_conn = anc_conn_q;
      sel_same = anc_conn_q == a_conn;
    end
  end

  // An event whose connection equals that of the event ahead of it stays
  // in stage A for one more cycle, because that event writes its row back
  // only at the end of the cycle in which this one would read it.
  assign a_load    = !a_hold;
  assign a_advance = a_valid && !a_hold;

  assign take_pop   = a_load && pop_full;
  assign take_una   = a_load && !pop_full && una_full;
  assign take_upd   = a_load && !pop_full && !una_full && upd_slot;
  assign take_anc   = a_load && !pop_full && !una_full && !upd_slot && anc_need;
  assign take_start = a_load && !pop_full && !una_full && !upd_slot && !anc_need && start_req;
  assign start_take = take_start;

  always_ff @(posedge clk or posedge rst_seq)
    if (rst_seq) begin
      a_valid <= 1'b0;
      a_hold  <= 1'b0;
      a_kind  <= EV_POP;
      a_conn  <= '0;
    end else begin
      a_hold <= a_advance && sel_any && sel_same;
      if (a_load) begin
        a_valid <= sel_any;
        a_kind  <= sel_kind;
        a_conn  <= sel_conn;
      end
    end

  always_ff @(posedge clk)
    if (a_load) begin
      a_len  <= sel_len;
      a_una      <= una_value;
      a_una_bias <= una_bias;
      a_sync <= upd_slot_sync;
    end

  // stage B holds the row, computes and writes back
  logic        b_valid;
  event_t      b_kind;
  logic [4:0]  b_conn;
  logic [10:0] b_len;
  logic [31:0] b_una, b_una32;
  logic        b_sync;
  logic [17:0] b_wtail, b_used, b_fit_bias, b_low_bias, b_una_bias;
  logic [63:0] b_tail;

  always_ff @(posedge clk or posedge rst_seq)
    if (rst_seq) b_valid <= 1'b0;
    else     b_valid <= a_advance;

  always_ff @(posedge clk) begin
    b_kind     <= a_kind;
    b_conn     <= a_conn;
    b_len      <= a_len;
    b_una      <= a_una;
    b_sync     <= a_sync;
    b_fit_bias <= fit_bias;
    b_low_bias <= low_bias;
    b_una_bias <= a_una_bias;
    b_wtail    <= wtail_mem[a_conn];
    b_used     <= used_mem[a_conn];
    b_tail     <= tail_mem[a_conn];
    b_una32    <= una_mem[a_conn];
  end

  // Each space check is the sign of one sum, with the record length and
  // the threshold folded into a bias beforehand. The ring use (wtail less
  // una) is kept as a row field of its own and stays below 2^17, so the
  // sign of an 18-bit sum decides.
  // only the sign bits are used
  /* verilator lint_off UNUSEDSIGNAL */
  logic [17:0] used_fit, used_low, una_low;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        b_fit, b_low, b_una_low;

  always_comb begin
    used_fit  = b_used + b_fit_bias;
    used_low  = b_used + b_low_bias;
    una_low   = b_wtail + b_una_bias;
    b_fit     = used_fit[17];
    b_low     = !used_low[17];
    b_una_low = !una_low[17];
  end

  // new tails and una
  logic        wtail_we, used_we, tail_we, una_we;
  logic [4:0]  state_waddr;
  logic [17:0] wtail_wdata, used_wdata, tail_low;
  logic [46:0] tail_high_next;
  logic [63:0] tail_wdata;
  logic [31:0] una_wdata;

  assign tail_low       = 18'(b_tail[16:0]) + 18'(b_len);
  assign tail_high_next = b_tail[63:17] + 47'd1;

  // A record that does not fit rewrites the old values, so that the fit
  // check steers write data only and never a write enable.
  always_comb begin
    wtail_we    = sweep || (b_valid && b_kind == EV_START);
    used_we     = sweep || (b_valid && (b_kind == EV_START || b_kind == EV_UNA));
    tail_we     = sweep || (b_valid && b_kind == EV_POP);
    una_we      = sweep || (b_valid && b_kind == EV_UNA);
    state_waddr = sweep ? sweep_count[4:0] : b_conn;
    wtail_wdata = sweep ? 18'd0 : b_fit ? b_wtail + 18'(b_len) : b_wtail;
    used_wdata  = sweep ? 18'd0 : (b_kind == EV_UNA) ? b_wtail - b_una[17:0] : b_fit ? b_used + 18'(b_len) : b_used;
    tail_wdata  = sweep ? 64'd0 : {tail_low[17] ? tail_high_next : b_tail[63:17], tail_low[16:0]};
    una_wdata   = sweep ? 32'd0 : b_una;
  end

  always_ff @(posedge clk) begin
    if (wtail_we) wtail_mem[state_waddr] <= wtail_wdata;
    if (used_we)  used_mem[state_waddr]  <= used_wdata;
    if (tail_we)  tail_mem[state_waddr]  <= tail_wdata;
    if (una_we)   una_mem[state_waddr]   <= una_wdata;
  end

  // return the space check to the front end a cycle later
  logic        low_we;
  logic [4:0]  low_conn;
  logic        low_value;

  always_ff @(posedge clk or posedge rst_seq)
    if (rst_seq) begin
      start_done <= 1'b0;
      low_we     <= 1'b0;
    end else begin
      start_done <= b_valid && b_kind == EV_START;
      low_we     <= b_valid && ((b_kind == EV_START && b_fit) || b_kind == EV_UNA);
    end

  always_ff @(posedge clk) begin
    start_fit    <= b_fit;
    start_offset <= b_wtail[16:0];
    low_conn     <= b_conn;
    low_value    <= (b_kind == EV_START) ? b_low : b_una_low;
  end

  // rising edges that ask for syncs
  logic [3:0] ready_rise;
  logic       init_rise;

  assign ready_rise = engine_in & ~ready_q;
  assign init_rise  = running && !init_q;

  always_ff @(posedge clk or posedge rst_seq)
    if (rst_seq) begin
      low          <= '0;
      dirty        <= '0;
      ready_q      <= '0;
      init_q       <= 1'b0;
      sync_pending <= '0;
      upd_full     <= '0;
      upd_busy     <= '0;
      for (int p = 0; p < 4; p++) sync_index[p] <= '0;
    end else begin
      ready_q <= engine_in;
      init_q  <= running;

      // free space below the headroom
      if (low_we) low[low_conn] <= low_value;

      if (b_valid && b_kind == EV_POP) dirty[b_conn] <= 1'b1;

      if (!upd_slot && upd_pick_any) upd_busy[upd_pick] <= 1'b1;

      // load the port channel unless its engine dropped out meanwhile
      if (b_valid && b_kind == EV_UPD) begin
        upd_busy[b_conn[4:3]] <= 1'b0;
        if (engine_in[b_conn[4:3]] && ready_q[b_conn[4:3]]) begin
          upd_full[b_conn[4:3]] <= 1'b1;
          dirty[b_conn]         <= 1'b0;
          if (b_sync) begin
            sync_index[b_conn[4:3]] <= sync_index[b_conn[4:3]] + 1'b1;
            if (sync_index[b_conn[4:3]] == 3'd7) sync_pending[b_conn[4:3]] <= 1'b0;
          end
        end
      end

      for (int p = 0; p < 4; p++) begin
        if (upd_sent[p]) upd_full[p] <= 1'b0;

        // drop the waiting update while the engine is not ready
        if (!engine_in[p]) upd_full[p] <= 1'b0;

        if (init_rise || ready_rise[p]) begin
          sync_pending[p] <= 1'b1;
          sync_index[p]   <= '0;
        end
      end
    end

  // The update register of each port is its output. An update is
  // withdrawn in the cycle after the registered engine status falls.
  for (genvar p = 0; p < 4; p++) begin : g_upd
    always_ff @(posedge clk)
      if (b_valid && b_kind == EV_UPD && b_conn[4:3] == 2'(p))
        upd[p] <= {b_conn[2:0], b_sync, b_una32, b_tail[31:0]};
  end

  assign upd_valid = upd_full;
  assign upd_sent  = upd_full & upd_ready;

  // anchor lookup state
  logic        anc_busy, anc_state_done, anc_above;
  logic [1:0]  anc_extend;
  logic [31:0] anc_tail_less;
  logic [1:0]  anc_port, anc_pick, anc_rr;
  logic        anc_pick_any;

  // lookup requests land like una updates
  logic [3:0]  anc_held_valid, anc_take, anc_land;
  logic [11:0] anc_held [4];

  assign anc_land = (anc_held_valid & ~anc_take) | (anc_req & anc_gnt);

  always_ff @(posedge clk or posedge port_hold)
    if (port_hold) begin
      anc_held_valid <= '0;
      anc_gnt        <= '0;
    end else begin
      anc_held_valid <= anc_land;
      anc_gnt        <= ~anc_land;
    end

  always_ff @(posedge clk)
    for (int p = 0; p < 4; p++)
      if (anc_req[p] && anc_gnt[p]) anc_held[p] <= {anc_conn[p], anc_block[p]};

  // anchor lookups, one at a time
  always_comb begin
    anc_pick     = '0;
    anc_pick_any = 1'b0;
    for (int i = 4; i >= 1; i--)
      if (anc_held_valid[2'(anc_rr + 2'(i))]) begin
        anc_pick     = 2'(anc_rr + 2'(i));
        anc_pick_any = 1'b1;
      end
  end

  always_comb begin
    anc_take = '0;
    if (running && !anc_busy && anc_pick_any) anc_take[anc_pick] = 1'b1;
  end

  assign anc_state_done = b_valid && b_kind == EV_ANC;

  always_ff @(posedge clk or posedge rst_seq)
    if (rst_seq) begin
      anc_busy   <= 1'b0;
      anc_need   <= 1'b0;
      anc_port   <= '0;
      anc_rr     <= '0;
      anc_conn_q <= '0;
      anc_valid  <= '0;
      anc_extend <= '0;
    end else begin
      anc_valid  <= '0;
      anc_extend <= {anc_extend[0], anc_state_done};
      if (|anc_take) begin
        anc_busy   <= 1'b1;
        anc_need   <= 1'b1;
        anc_port   <= anc_pick;
        anc_rr     <= anc_pick;
        anc_conn_q <= anc_held[anc_pick][11:7];
      end
      if (take_anc) anc_need <= 1'b0;
      if (anc_extend[1]) begin
        anc_busy <= 1'b0;
        anc_valid[anc_port] <= 1'b1;
      end
    end

  // take the row, then extend una to 64 bits below the tail in two steps
  always_ff @(posedge clk) begin
    if (|anc_take) anchor_raddr <= anc_held[anc_pick];
    if (anc_state_done) begin
      anc_offset      <= {anchor_raddr[6:0], 10'd0} - 17'(anchor_data);
      anc_tail        <= b_tail;
      anc_una[31:0]   <= b_una32;
    end
    if (anc_extend[0]) begin
      anc_above     <= anc_una[31:0] > anc_tail[31:0];
      anc_tail_less <= anc_tail[63:32] - 32'd1;
    end
    if (anc_extend[1]) anc_una[63:32] <= anc_above ? anc_tail_less : anc_tail[63:32];
  end

  // SRAM words leave through a registered stage
  logic     word_out_valid, word_out_ready;
  sram_wr_t word_out;

  // The next source word waits in a register: the header first, then the
  // lane words, then zeros for a last word that holds only carried bytes.
  logic skid_any;

  assign skid_any = skid_count != 0;
  assign joined   = {src_word, prev_word};
  assign out_go   = back_active && !back_drop && src_valid && (!word_out_valid || word_out_ready);
  assign src_take = back_active && !back_drop && (out_go || !src_valid);
  assign skid_pop = (src_take && in_more && skid_any) || (back_active && back_drop && skid_any);

  always_ff @(posedge clk or posedge rst_back)
    if (rst_back) begin
      back_active    <= 1'b0;
      back_drop      <= 1'b0;
      back_lane      <= '0;
      rd_left        <= '0;
      rd_more        <= 1'b0;
      rd_last        <= 1'b0;
      in_left        <= '0;
      in_more        <= 1'b0;
      in_last        <= 1'b0;
      out_left       <= '0;
      out_last       <= 1'b0;
      src_valid      <= 1'b0;
      word_out_valid <= 1'b0;
      anchor_step    <= '0;
    end else begin
      if (word_out_valid && word_out_ready) word_out_valid <= 1'b0;

      if (desc_take) begin
        back_active <= 1'b1;
        back_drop   <= desc_drop;
        back_lane   <= desc_lane;
        rd_left     <= desc_words - 8'd1;
        rd_more     <= desc_words != 8'd1;
        rd_last     <= desc_words == 8'd2;
        in_left     <= desc_words - 8'd1;
        in_more     <= desc_words != 8'd1;
        in_last     <= desc_words == 8'd2;
        out_left    <= desc_out_words;
        out_last    <= desc_out_words == 8'd1;
        src_valid   <= 1'b1;
        anchor_step <= desc_drop ? 2'd0 : 2'd1;
      end else if (back_active) begin
        if (back_rd_go) begin
          rd_left <= rd_left - 1'b1;
          rd_more <= rd_left != 8'd1;
          rd_last <= rd_left == 8'd2;
        end

        if (skid_pop) begin
          in_left <= in_left - 1'b1;
          in_more <= in_left != 8'd1;
          in_last <= in_left == 8'd2;
        end

        if (back_drop) begin
          if (!rd_more && (!in_more || (in_last && skid_pop))) back_active <= 1'b0;
        end else begin
          if (src_take) src_valid <= !in_more || skid_any;
          if (out_go) begin
            word_out_valid <= 1'b1;
            out_left       <= out_left - 1'b1;
            out_last       <= out_left == 8'd2;
            if (out_last) back_active <= 1'b0;
          end
        end

        if (anchor_step != 0) anchor_step <= anchor_step + 1'b1;
      end
    end

  // record fields and the SRAM word, no reset needed
  always_ff @(posedge clk) begin
    if (desc_take) begin
      back_conn  <= desc_conn;
      back_word  <= desc_start[16:3];
      back_shift <= desc_start[2:0];
      back_len   <= desc_len;
      first_out  <= 1'b1;
    end else if (out_go) begin
      back_word <= back_word + 1'b1;
      first_out <= 1'b0;
    end

    if (out_go) begin
      word_out.addr <= {back_conn, back_word};
      word_out.data <= joined[8 * (8 - back_shift) +: 64];
      word_out.be   <= (first_out ? (8'hff << back_shift) : 8'hff) & (out_last ? last_mask : 8'hff);
      word_out.last <= out_last;
    end
  end

  skid_buffer #(.WIDTH($bits(sram_wr_t))) u_wr_out (
    .clk(clk), .rst(rst_back),
    .in_valid(word_out_valid), .in_ready(word_out_ready), .in_data(word_out),
    .out_valid(wr_valid), .out_ready(wr_ready), .out_data(wr)
  );

  always_ff @(posedge clk) begin
    if (desc_take)     src_word <= desc_header;
    else if (src_take) src_word <= in_more ? skid_mem[skid_rd] : '0;
    if (desc_take)     prev_word <= '0;
    else if (out_go)   prev_word <= src_word;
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
        anchor_gap   <= 10'd0 - desc_start[9:0];
      end
    end
  end

  // compare in step 1, write the first anchor in step 2 and the second in step 3
  always_ff @(posedge clk)
    if (anchor_step == 2'd1) begin
      anchor_first  <= 11'(anchor_gap) < back_len;
      anchor_second <= {1'b1, anchor_gap} < back_len;
      anchor_next   <= anchor_block + 7'd1;
    end

  // Each anchor is kept as its distance below the block boundary, at most
  // 1,031 bytes, which fits 11 bits and so three EBR for the whole table.

  always_comb begin
    anchor_we    = back_active && !back_drop
                && ((anchor_step == 2'd2 && anchor_first) || (anchor_step == 2'd3 && anchor_second));
    anchor_waddr = {back_conn, anchor_step == 2'd2 ? anchor_block : anchor_next};
    anchor_wdata = {anchor_step == 2'd3, anchor_gap};
  end

  ebr_sdp #(.WIDTH(11), .ADDR_BITS(12)) u_anchor (
    .wr_clk(clk), .wr_en(anchor_we), .wr_addr(anchor_waddr), .wr_data(anchor_wdata),
    .rd_clk(clk), .rd_en(1'b1), .rd_addr(anchor_raddr), .rd_data(anchor_data)
  );

endmodule

