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

  // local reset copies, one per group of registers
  logic rst_lane, rst_pick, rst_front, rst_queue, rst_back, rst_copy;
  logic rst_seq, rst_event, rst_write, rst_upd, rst_sync, rst_low, rst_dirty, rst_anc, rst_port;

  reset_copy u_rst_lane  (.clk(clk), .rst_in(rst), .rst_out(rst_lane));
  reset_copy u_rst_pick  (.clk(clk), .rst_in(rst), .rst_out(rst_pick));
  reset_copy u_rst_front (.clk(clk), .rst_in(rst), .rst_out(rst_front));
  reset_copy u_rst_queue (.clk(clk), .rst_in(rst), .rst_out(rst_queue));
  reset_copy u_rst_back  (.clk(clk), .rst_in(rst), .rst_out(rst_back));
  reset_copy u_rst_copy  (.clk(clk), .rst_in(rst), .rst_out(rst_copy));
  reset_copy u_rst_seq   (.clk(clk), .rst_in(rst), .rst_out(rst_seq));
  reset_copy u_rst_event (.clk(clk), .rst_in(rst), .rst_out(rst_event));
  reset_copy u_rst_write (.clk(clk), .rst_in(rst), .rst_out(rst_write));
  reset_copy u_rst_upd   (.clk(clk), .rst_in(rst), .rst_out(rst_upd));
  reset_copy u_rst_sync  (.clk(clk), .rst_in(rst), .rst_out(rst_sync));
  reset_copy u_rst_low   (.clk(clk), .rst_in(rst), .rst_out(rst_low));
  reset_copy u_rst_dirty (.clk(clk), .rst_in(rst), .rst_out(rst_dirty));
  reset_copy u_rst_anc   (.clk(clk), .rst_in(rst), .rst_out(rst_anc));
  reset_copy u_rst_port  (.clk(clk), .rst_in(rst), .rst_out(rst_port));

  // table sweep after reset
  logic       sweep, sweep_next;
  logic [8:0] sweep_count;
  logic [4:0] sweep_copy;

  assign sweep_next = sweep && sweep_count != 9'd255;

  always_ff @(posedge clk or posedge rst_seq)
    if (rst_seq) begin
      sweep       <= 1'b1;
      sweep_count <= '0;
    end else if (sweep) begin
      sweep_count <= sweep_count + 1'b1;
      sweep       <= sweep_next;
    end

  // copy the sweep flag for the clear multiplexers
  for (genvar j = 0; j < 5; j++) begin : g_sweep_copy
    (* keep *) always_ff @(posedge clk or posedge rst_seq)
      if (rst_seq) sweep_copy[j] <= 1'b1;
      else         sweep_copy[j] <= sweep_next;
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
  logic [7:0] table_waddr;
  logic       table_we;
  logic [8:0] table_wdata;
  logic [7:0] look_addr;
  logic       look_pending;
  logic [1:0] look_tag;
  // bits 7:5 of an entry are kept for the gateway only
  /* verilator lint_off UNUSEDSIGNAL */
  logic [8:0] look_q, look_entry;
  /* verilator lint_on UNUSEDSIGNAL */

  // Gateway writes during the 256-cycle sweep after reset are lost,
  // because the sweep uses the write port to load the defaults.
  always_comb begin
    table_waddr = sweep_copy[4] ? sweep_count[7:0] : st_addr;
    table_we    = sweep_copy[4] || st_we;
    table_wdata = sweep_copy[4] ? ((sweep_count[7:5] == 3'd0) ? {4'b1000, sweep_count[4:0]} : 9'h000) : st_wdata;
  end

  ebr_sdp #(.WIDTH(9), .ADDR_BITS(8)) u_table (
    .wr_clk(clk), .wr_en(table_we), .wr_addr(table_waddr), .wr_data(table_wdata),
    .rd_clk(clk), .rd_en(1'b1), .rd_addr(st_addr), .rd_data(st_rdata)
  );

  // The router looks streams up in a copy of the table with the same
  // writes, so that it never takes the gateway's read port. A lookup
  // reads in the cycle after the header loads, and its word is taken two
  // edges later.
  ebr_sdp #(.WIDTH(9), .ADDR_BITS(8)) u_look (
    .wr_clk(clk), .wr_en(table_we), .wr_addr(table_waddr), .wr_data(table_wdata),
    .rd_clk(clk), .rd_en(1'b1), .rd_addr(look_addr), .rd_data(look_q)
  );

  always_ff @(posedge clk or posedge rst_lane)
    if (rst_lane) look_tag <= '0;
    else          look_tag <= {look_tag[0], look_pending};

  always_ff @(posedge clk)
    if (look_tag[1]) look_entry <= look_q;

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

  always_ff @(posedge clk or posedge rst_lane)
    if (rst_lane) begin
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

  // Merge the answers, the four lanes of each cable into a register of
  // its own. The two cables meet in front of the skid and park memories.
  logic [7:0]       fetch_wait, landed, lane_busy;
  logic             word_valid, word_header;
  logic [2:0]       word_lane;
  logic [1:0][63:0] cable_word;
  logic [63:0]      word;
  logic [1:0]       skid_write, park_write;

  assign word = cable_word[0] | cable_word[1];

  always_ff @(posedge clk or posedge rst_lane)
    if (rst_lane) begin
      word_valid  <= 1'b0;
      word_header <= 1'b0;
    end else begin
      word_valid  <= valid_in != 0;
      word_header <= (valid_in & fetch_wait) != 0;
    end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++)
      cable_word[k] <= data_in[4*k] | data_in[4*k + 1] | data_in[4*k + 2] | data_in[4*k + 3];
    word_lane <= encode(valid_in);
  end

  // register the skid and park write enables per half
  for (genvar h = 0; h < 2; h++) begin : g_write
    (* keep *) always_ff @(posedge clk or posedge rst_lane)
      if (rst_lane) skid_write[h] <= 1'b0;
      else          skid_write[h] <= valid_in != 0 && (valid_in & fetch_wait) == 0;

    (* keep *) always_ff @(posedge clk or posedge rst_lane)
      if (rst_lane) park_write[h] <= 1'b0;
      else          park_write[h] <= (valid_in & fetch_wait) != 0;
  end

  // Fetch the header of every lane with a committed record ahead of the
  // front end, at most every other cycle, and land it in the park slot.
  // The front end then chooses only among lanes whose header has landed.
  // The cycle after a fetch is skipped, so that the choice never needs
  // the lane just fetched.
  logic [7:0]      fetch_next, fetch_now, back_now;
  logic [2:0]      fetch_lane;
  logic            fetch_any, fetch_go;
  logic [63:0]     park_out;
  logic [1:0][2:0] pick_copy;

  assign fetch_go = running && fetch_any;

  always_comb begin
    fetch_now = '0;
    if (fetch_go) fetch_now[fetch_lane] = 1'b1;
    fetch_next = ready_in & ~landed & ~fetch_wait & ~lane_busy;
  end

  always_ff @(posedge clk or posedge rst_lane)
    if (rst_lane) begin
      fetch_any  <= 1'b0;
      fetch_lane <= '0;
    end else begin
      fetch_any  <= !fetch_go && fetch_next != 0;
      fetch_lane <= lowest(fetch_next);
    end

  // split the park slots into halves with their own read address
  for (genvar h = 0; h < 2; h++) begin : g_park
    logic [31:0] park_mem [8];

    always_ff @(posedge clk)
      if (park_write[h]) park_mem[word_lane] <= word[32*h +: 32];

    assign park_out[32*h +: 32] = park_mem[pick_copy[h]];
  end

  // requests leave from registers, header fetches first
  logic back_rd, back_rd_go, back_last;
  logic [2:0] back_lane;

  assign back_rd_go = back_rd && !fetch_go;

  always_comb begin
    back_now = '0;
    if (back_rd_go) back_now[back_lane] = 1'b1;
  end

  always_ff @(posedge clk or posedge rst_lane)
    if (rst_lane) begin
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
  logic        desc_valid, desc_valid_next, desc_set, desc_drop;
  logic [2:0]  desc_lane;
  logic [4:0]  desc_conn;
  logic [16:0] desc_start;
  logic [10:0] desc_len;
  logic [7:0]  desc_words, desc_out_words;
  logic [63:0] desc_header;
  logic        desc_take;
  logic [2:0]  desc_full;

  // front end: lookup and space check
  typedef enum logic [2:0] {
    F_IDLE, F_LOOKUP, F_DECIDE, F_START, F_WAIT
  } front_state_t;

  front_state_t front_state, front_next;
  logic [2:0]   front_lane, pick, pick_q;
  logic [63:0]  header;
  logic [10:0]  header_len, record_len;
  logic [7:0]   rr_above, cand_above;
  logic [7:0]   lane_candidates, lane_candidates_q;
  logic [1:0]   front_idle_copy;

  logic         pick_any;
  logic [17:0]  fit_bias, low_bias;
  logic [4:0]   front_conn;
  logic         start_req, start_take, start_done, start_fit;
  logic [16:0]  start_offset;
  logic         fed_set;
  logic         front_gap, front_disabled;

  assign header_len = 11'({header[23:16], header[31:24]}) + 11'd8;
  assign look_addr  = header[7:0];

  // Register the busy lanes from the state that makes a lane busy in the
  // next cycle, to keep the descriptor logic off the fetch and candidate
  // paths. A lane is freed a cycle late, which only delays its next fetch.
  always_ff @(posedge clk or posedge rst_pick)
    if (rst_pick) lane_busy <= '0;
    else begin
      lane_busy <= '0;
      if (desc_set)    lane_busy[front_lane] <= 1'b1;
      if (desc_valid)  lane_busy[desc_lane]  <= 1'b1;
      if (back_active) lane_busy[back_lane]  <= 1'b1;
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

  always_ff @(posedge clk or posedge rst_pick)
    if (rst_pick) begin
      lane_candidates_q <= '0;
      pick_ok           <= 1'b0;
      front_idle_q      <= 1'b0;
    end else begin
      lane_candidates_q <= lane_candidates;
      front_idle_q      <= front_state == F_IDLE;
      pick_ok           <= pick_any && front_state == F_IDLE && front_idle_q;
    end

  // register the lane choice and its copies for the park slots
  for (genvar i = 0; i < 3; i++) begin : g_pick
    (* keep *) always_ff @(posedge clk or posedge rst_pick)
      if (rst_pick) pick_q[i] <= 1'b0;
      else          pick_q[i] <= pick[i];

    for (genvar h = 0; h < 2; h++) begin : g_copy
      (* keep *) always_ff @(posedge clk or posedge rst_pick)
        if (rst_pick) pick_copy[h][i] <= 1'b0;
        else          pick_copy[h][i] <= pick[i];
    end
  end

  assign start_req = (front_state == F_START);

  // decide the next front state
  always_comb begin
    front_next = front_state;
    case (front_state)
      F_IDLE:   if (running && pick_ok) front_next = F_LOOKUP;
      F_LOOKUP: if (look_tag[1]) front_next = F_DECIDE;
      F_DECIDE:
        if (!desc_valid) begin
          if (look_entry[8]) front_next = F_START;
          else               front_next = F_IDLE;
        end
      F_START:  if (start_take) front_next = F_WAIT;
      F_WAIT:   if (start_done) front_next = F_IDLE;
      default:  front_next = F_IDLE;
    endcase
  end

  // fill the descriptor on a drop or on a record that fits
  assign desc_set = (front_state == F_DECIDE && !desc_valid && !look_entry[8])
                 || (front_state == F_WAIT && start_done && start_fit);
  assign desc_valid_next = desc_set || (desc_valid && !desc_take);

  always_ff @(posedge clk or posedge rst_front)
    if (rst_front) begin
      front_state    <= F_IDLE;
      front_lane     <= '0;
      rr_above       <= '0;
      landed         <= '0;
      fetch_wait     <= '0;
      look_pending   <= 1'b0;
      front_conn     <= '0;
      desc_drop      <= 1'b0;
      desc_lane      <= '0;
      front_gap      <= 1'b0;
      front_disabled <= 1'b0;
      fed_set        <= 1'b0;
    end else begin
      front_state    <= front_next;
      look_pending   <= 1'b0;
      front_gap      <= 1'b0;
      front_disabled <= 1'b0;
      fed_set        <= 1'b0;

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
            look_pending <= 1'b1;
          end

        F_DECIDE:
          if (!look_entry[8]) begin
            if (!desc_valid) begin
              desc_drop          <= 1'b1;
              desc_lane          <= front_lane;
              landed[front_lane] <= 1'b0;
              front_disabled     <= 1'b1;
            end
          end else if (!desc_valid) begin
            front_conn <= look_entry[4:0];
          end

        F_WAIT:
          if (start_done) begin
            fed_set <= 1'b1;
            if (start_fit) begin
              desc_drop          <= 1'b0;
              desc_lane          <= front_lane;
              landed[front_lane] <= 1'b0;
              front_gap          <= seq_entry[8] && (header[15:8] != 8'(seq_entry[7:0] + 8'd1));
            end
          end

        default: ;
      endcase
    end

  // copy the idle flag for the header halves
  for (genvar h = 0; h < 2; h++) begin : g_front_idle
    (* keep *) always_ff @(posedge clk or posedge rst_front)
      if (rst_front) front_idle_copy[h] <= 1'b1;
      else           front_idle_copy[h] <= front_next == F_IDLE;
  end

  // register the descriptor flag and a copy for each group of its fields
  (* keep *) always_ff @(posedge clk or posedge rst_front)
    if (rst_front) desc_valid <= 1'b0;
    else           desc_valid <= desc_valid_next;

  for (genvar j = 0; j < 3; j++) begin : g_desc_full
    (* keep *) always_ff @(posedge clk or posedge rst_front)
      if (rst_front) desc_full[j] <= 1'b0;
      else           desc_full[j] <= desc_valid_next;
  end

  // The header loads in every idle cycle and the descriptor fields in
  // every cycle without a descriptor. Each keeps the value of the cycle
  // that leaves that state, which is the value the front end decides on.
  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++)
      if (front_idle_copy[h]) header[32*h +: 32] <= park_out[32*h +: 32];
    if (front_state == F_LOOKUP) begin
      record_len <= header_len;
      fit_bias   <= 18'(header_len) - 18'(USABLE + 1);
      low_bias   <= 18'(header_len) - 18'(LOW_MARK + 1);
    end
    if (!desc_full[0]) begin
      desc_len   <= record_len;
      desc_words <= 8'((record_len + 11'd7) >> 3);
      desc_conn  <= front_conn;
      desc_start <= start_offset;
    end
    if (!desc_full[1]) begin
      desc_out_words    <= 8'((11'(start_offset[2:0]) + record_len + 11'd7) >> 3);
      desc_header[31:0] <= header[31:0];
    end
    if (!desc_full[2]) desc_header[63:32] <= header[63:32];
  end

  // record the stream sequence a cycle late and count gaps
  always_ff @(posedge clk or posedge rst_pick)
    if (rst_pick) begin
      seq_we               <= 1'b0;
      cnt_seq_gaps         <= 1'b0;
      cnt_disabled_streams <= 1'b0;
    end else begin
      seq_we               <= sweep || (front_state == F_WAIT && start_done && start_fit);
      cnt_seq_gaps         <= front_gap;
      cnt_disabled_streams <= front_disabled;
    end

  always_ff @(posedge clk) begin
    seq_waddr <= sweep_copy[4] ? sweep_count[7:0] : header[7:0];
    seq_wdata <= sweep_copy[4] ? 9'd0 : {1'b1, header[15:8]};
  end

  // connection state sequencer
  typedef enum logic [2:0] {
    EV_POP, EV_UNA, EV_UPD, EV_ANC, EV_START
  } event_t;

  logic [17:0] wtail_mem [32];
  logic [17:0] used_mem [32];
  logic [63:0] tail_mem [32];
  logic [31:0] una_mem [32];
  logic [31:0] dirty, low;

  // Every event kind waits in its own slot register, so that the choice
  // of the next event and its interlock depend on registers only.
  logic        take_pop, take_una, take_upd, take_anc;
  logic        una_full, una_full_next, upd_slot, upd_slot_sync, anc_need;
  logic [4:0]  una_conn, upd_slot_conn, anc_conn_q;
  logic [31:0] una_value;
  logic [17:0] una_bias, a_una_bias;
  logic        pop_full, pend_pop;
  logic [4:0]  pop_conn;
  logic [10:0] pop_len;
  logic [15:0] pend_head;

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
  logic [1:0]      una_port, una_last, una_next;
  logic            una_in;
  logic [1:0]      una_full_copy;
  logic [2:0][1:0] una_port_copy;

  always_comb begin
    una_next = una_last;
    for (int i = 4; i >= 1; i--)
      if (una_held_valid[2'(una_last + 2'(i))]) una_next = 2'(una_last + 2'(i));
  end

  always_comb begin
    una_take = '0;
    if (running && !una_full) una_take[una_port] = 1'b1;
  end

  assign una_in        = running && !una_full && una_held_valid[una_port];
  assign una_full_next = una_in || (una_full && !take_una);

  always_ff @(posedge clk or posedge rst_seq)
    if (rst_seq) begin
      una_last <= 2'd3;
      pop_full <= 1'b0;
    end else begin
      if (una_in) una_last <= una_port;
      if (pend_pop)      pop_full <= 1'b1;
      else if (take_pop) pop_full <= 1'b0;
    end

  // register the una slot flag and a copy for each group of its fields
  (* keep *) always_ff @(posedge clk or posedge rst_seq)
    if (rst_seq) una_full <= 1'b0;
    else         una_full <= una_full_next;

  for (genvar j = 0; j < 2; j++) begin : g_una_full_copy
    (* keep *) always_ff @(posedge clk or posedge rst_seq)
      if (rst_seq) una_full_copy[j] <= 1'b0;
      else         una_full_copy[j] <= una_full_next;
  end

  // register the granted port and a copy for each third of the word
  for (genvar i = 0; i < 2; i++) begin : g_una_port
    (* keep *) always_ff @(posedge clk or posedge rst_seq)
      if (rst_seq) una_port[i] <= 1'b0;
      else         una_port[i] <= una_next[i];

    for (genvar j = 0; j < 3; j++) begin : g_copy
      (* keep *) always_ff @(posedge clk or posedge rst_seq)
        if (rst_seq) una_port_copy[j][i] <= 1'b0;
        else         una_port_copy[j][i] <= una_next[i];
    end
  end

  // The una fields load in every cycle with an empty slot and keep the
  // word of the cycle that fills it. Each third of the word is chosen by
  // its own copy of the port.
  una_upd_t [2:0] una_part;
  logic [31:0]    una_pick;

  always_comb
    for (int j = 0; j < 3; j++) una_part[j] = una_held[una_port_copy[j]];

  assign una_pick = {una_part[2].una[31:22], una_part[1].una[21:11], una_part[0].una[10:0]};

  always_ff @(posedge clk) begin
    if (!una_full_copy[0]) begin
      una_conn <= {una_port_copy[0], una_part[0].conn};
      una_bias <= 18'd0 - 18'(una_pick[17:0]) - 18'(LOW_MARK + 1);
    end
    if (!una_full_copy[1]) una_value <= una_pick;
    if (pend_pop) begin
      pop_conn <= pend_head[15:11];
      pop_len  <= pend_head[10:0];
    end
  end

  // Update channels, eligibility and the port choice registered a cycle
  // ahead. The slot stays full for at least a cycle after it loads, so
  // the choice always sees the load before it.
  logic [1:0]  upd_pick, upd_pick_next, upd_rr;
  logic        upd_slot_load;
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

  always_ff @(posedge clk or posedge rst_upd)
    if (rst_upd) begin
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
  assign upd_slot_load = !upd_slot && upd_open[upd_pick];

  always_comb begin
    upd_pick_next = '0;
    for (int i = 4; i >= 1; i--)
      if (upd_open[2'(upd_rr + 2'(i))]) upd_pick_next = 2'(upd_rr + 2'(i));
  end

  always_ff @(posedge clk or posedge rst_upd)
    if (rst_upd) begin
      upd_pick      <= '0;
      upd_slot      <= 1'b0;
      upd_slot_conn <= '0;
      upd_slot_sync <= 1'b0;
      upd_rr        <= '0;
    end else begin
      upd_pick <= upd_pick_next;
      if (upd_slot_load) begin
        upd_slot      <= 1'b1;
        upd_slot_conn <= {upd_pick, upd_index[upd_pick]};
        upd_slot_sync <= upd_sync_next[upd_pick];
        upd_rr        <= upd_pick;
      end else if (upd_slot && take_upd) begin
        upd_slot <= 1'b0;
      end
    end

  // choose one event per cycle, in fixed priority
  logic        sel_any, sel_same;
  event_t      sel_kind;
  logic [4:0]  sel_conn;
  logic [10:0] sel_len;
  logic        take_start;

  // stage A holds the chosen event and reads the connection row
  logic        a_valid, a_hold, a_hold_next, a_load, a_advance;
  event_t      a_kind;
  logic [4:0]  a_conn, a_conn_next;
  logic [3:0][4:0] row_addr;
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
  assign a_load      = !a_hold;
  assign a_advance   = a_valid && !a_hold;
  assign a_hold_next = a_advance && sel_any && sel_same;
  assign a_conn_next = a_load ? sel_conn : a_conn;

  assign take_pop   = a_load && pop_full;
  assign take_una   = a_load && !pop_full && una_full;
  assign take_upd   = a_load && !pop_full && !una_full && upd_slot;
  assign take_anc   = a_load && !pop_full && !una_full && !upd_slot && anc_need;
  assign take_start = a_load && !pop_full && !una_full && !upd_slot && !anc_need && start_req;
  assign start_take = take_start;

  always_ff @(posedge clk or posedge rst_event)
    if (rst_event) begin
      a_valid <= 1'b0;
      a_hold  <= 1'b0;
      a_kind  <= EV_POP;
    end else begin
      a_hold <= a_hold_next;
      if (a_load) begin
        a_valid <= sel_any;
        a_kind  <= sel_kind;
      end
    end

  // The fields load on the hold flag itself, not on copies of it, because
  // copies would load the critical interlock path that sets the flag.
  always_ff @(posedge clk)
    if (a_load) begin
      a_len      <= sel_len;
      a_una      <= una_value;
      a_una_bias <= una_bias;
      a_sync     <= upd_slot_sync;
    end

  // stage B holds the row, computes and writes back
  logic        b_valid;
  event_t      b_kind;
  logic [4:0]  b_conn;
  logic [10:0] b_len;
  logic [31:0] b_una, b_una32;
  logic        b_sync;
  logic        b_una_kind;
  logic [17:0] b_wtail, b_used, b_low_bias, b_una_bias;
  logic [63:0] b_tail;

  // Each space check is the sign of one sum, with the record length and
  // the threshold folded into a bias beforehand. The ring use (wtail less
  // una) is kept as a row field of its own and stays below 2^17, so the
  // sign of an 18-bit sum decides.
  // only the sign bits are used
  /* verilator lint_off UNUSEDSIGNAL */
  logic [17:0] a_used, used_fit, used_low, una_low;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        b_fit, b_fit_copy, b_low, b_una_low;

  // The fit sum is formed in stage A from the row as it is read, and its
  // sign is registered in two copies, to keep the carry chain and its
  // fanout off the row write data in stage B.
  assign a_used   = used_mem[row_addr[1]];
  assign used_fit = a_used + fit_bias;

  always_ff @(posedge clk or posedge rst_write)
    if (rst_write) b_valid <= 1'b0;
    else           b_valid <= a_advance;

  always_ff @(posedge clk) begin
    b_kind     <= a_kind;
    b_conn     <= a_conn;
    b_len      <= a_len;
    b_una      <= a_una;
    b_sync     <= a_sync;
    b_una_kind <= a_kind == EV_UNA;
    b_low_bias <= low_bias;
    b_una_bias <= a_una_bias;
    b_wtail    <= wtail_mem[row_addr[0]];
    b_used     <= a_used;
    b_tail     <= tail_mem[row_addr[2]];
    b_una32    <= una_mem[row_addr[3]];
  end

  // register the fit sign twice, for the used and the wtail field
  (* keep *) always_ff @(posedge clk) b_fit      <= used_fit[17];
  (* keep *) always_ff @(posedge clk) b_fit_copy <= used_fit[17];

  // form the free-space signs of the throttle
  always_comb begin
    used_low  = b_used + b_low_bias;
    una_low   = b_wtail + b_una_bias;
    b_low     = !used_low[17];
    b_una_low = !una_low[17];
  end

  // new tails and una
  logic        wtail_we, used_we, una_we;
  logic [2:0][4:0] state_waddr;
  logic [17:0] wtail_wdata, used_wdata, tail_low;
  logic [46:0] tail_high_next;
  logic [63:0] tail_next, tail_wdata;
  logic [31:0] una_wdata;

  assign tail_low       = 18'(b_tail[16:0]) + 18'(b_len);
  assign tail_high_next = b_tail[63:17] + 47'd1;

  // A record that does not fit rewrites the old values, so that the fit
  // check steers write data only and never a write enable.
  always_comb begin
    wtail_we    = sweep || (b_valid && b_kind == EV_START);
    used_we     = sweep || (b_valid && (b_kind == EV_START || b_kind == EV_UNA));
    una_we      = sweep || (b_valid && b_kind == EV_UNA);
    wtail_wdata = sweep_copy[0] ? 18'd0 : b_fit_copy ? b_wtail + 18'(b_len) : b_wtail;
    used_wdata  = sweep_copy[0] ? 18'd0 : b_una_kind ? b_wtail - b_una[17:0] : b_fit ? b_used + 18'(b_len) : b_used;
    una_wdata   = sweep_copy[1] ? 32'd0 : b_una;
    tail_next   = {tail_low[17] ? tail_high_next : b_tail[63:17], tail_low[16:0]};
    tail_wdata  = {sweep_copy[3] ? 32'd0 : tail_next[63:32], sweep_copy[2] ? 32'd0 : tail_next[31:0]};
  end

  // Write enables, row and load flags of stage B, registered from stage A
  // and the next sweep step in copies, so that each drives few loads.
  logic            tail_we;
  logic [4:0]      tail_waddr, state_waddr_next;
  logic [3:0]      anc_load;
  logic [3:0][1:0] upd_out_load;

  (* keep *) always_ff @(posedge clk or posedge rst_write)
    if (rst_write) tail_we <= 1'b1;
    else           tail_we <= sweep_next || (a_advance && a_kind == EV_POP);

  // register the row written, one copy for each table
  assign state_waddr_next = sweep_next ? 5'(sweep_count + 1'b1) : a_conn;

  for (genvar i = 0; i < 5; i++) begin : g_waddr
    (* keep *) always_ff @(posedge clk or posedge rst_write)
      if (rst_write) tail_waddr[i] <= 1'b0;
      else           tail_waddr[i] <= state_waddr_next[i];

    for (genvar m = 0; m < 3; m++) begin : g_copy
      (* keep *) always_ff @(posedge clk or posedge rst_write)
        if (rst_write) state_waddr[m][i] <= 1'b0;
        else           state_waddr[m][i] <= state_waddr_next[i];
    end
  end

  for (genvar j = 0; j < 4; j++) begin : g_anc_load
    (* keep *) always_ff @(posedge clk or posedge rst_write)
      if (rst_write) anc_load[j] <= 1'b0;
      else           anc_load[j] <= a_advance && a_kind == EV_ANC;
  end

  for (genvar p = 0; p < 4; p++) begin : g_upd_load
    for (genvar j = 0; j < 2; j++) begin : g_copy
      (* keep *) always_ff @(posedge clk or posedge rst_write)
        if (rst_write) upd_out_load[p][j] <= 1'b0;
        else           upd_out_load[p][j] <= a_advance && a_kind == EV_UPD && a_conn[4:3] == 2'(p);
    end
  end

  // register the connection and a copy for each table read
  for (genvar i = 0; i < 5; i++) begin : g_a_conn
    (* keep *) always_ff @(posedge clk or posedge rst_event)
      if (rst_event) a_conn[i] <= 1'b0;
      else           a_conn[i] <= a_conn_next[i];

    for (genvar m = 0; m < 4; m++) begin : g_row_addr
      (* keep *) always_ff @(posedge clk or posedge rst_event)
        if (rst_event) row_addr[m][i] <= 1'b0;
        else           row_addr[m][i] <= a_conn_next[i];
    end
  end

  always_ff @(posedge clk) begin
    if (wtail_we) wtail_mem[state_waddr[0]] <= wtail_wdata;
    if (used_we)  used_mem[state_waddr[1]]  <= used_wdata;
    if (tail_we)  tail_mem[tail_waddr]      <= tail_wdata;
    if (una_we)   una_mem[state_waddr[2]]   <= una_wdata;
  end

  // return the space check to the front end a cycle later
  logic        low_we;
  logic [4:0]  low_conn;
  logic        low_value;

  always_ff @(posedge clk or posedge rst_event)
    if (rst_event) begin
      start_done <= 1'b0;
      low_we     <= 1'b0;
    end else begin
      start_done <= b_valid && b_kind == EV_START;
      low_we     <= b_valid && ((b_kind == EV_START && b_fit) || b_kind == EV_UNA);
    end

  always_ff @(posedge clk) begin
    start_fit    <= b_fit_copy;
    start_offset <= b_wtail[16:0];
    low_conn     <= b_conn;
    low_value    <= (b_kind == EV_START) ? b_low : b_una_low;
  end

  // mark free space below the headroom
  always_ff @(posedge clk or posedge rst_low)
    if (rst_low)     low <= '0;
    else if (low_we) low[low_conn] <= low_value;

  // mark connections whose tail is not yet sent
  logic upd_taken;

  assign upd_taken = b_valid && b_kind == EV_UPD && engine_in[b_conn[4:3]] && ready_q[b_conn[4:3]];

  always_ff @(posedge clk or posedge rst_dirty)
    if (rst_dirty) dirty <= '0;
    else begin
      if (b_valid && b_kind == EV_POP) dirty[b_conn] <= 1'b1;
      if (upd_taken)                   dirty[b_conn] <= 1'b0;
    end

  // rising edges that ask for syncs
  logic [3:0] ready_rise;
  logic       init_rise;

  assign ready_rise = engine_in & ~ready_q;
  assign init_rise  = running && !init_q;

  always_ff @(posedge clk or posedge rst_sync)
    if (rst_sync) begin
      ready_q      <= '0;
      init_q       <= 1'b0;
      sync_pending <= '0;
      upd_full     <= '0;
      upd_busy     <= '0;
      for (int p = 0; p < 4; p++) sync_index[p] <= '0;
    end else begin
      ready_q <= engine_in;
      init_q  <= running;

      if (upd_slot_load) upd_busy[upd_pick] <= 1'b1;

      // load the port channel unless its engine dropped out meanwhile
      if (b_valid && b_kind == EV_UPD) upd_busy[b_conn[4:3]] <= 1'b0;
      if (upd_taken) begin
        upd_full[b_conn[4:3]] <= 1'b1;
        if (b_sync) begin
          sync_index[b_conn[4:3]] <= sync_index[b_conn[4:3]] + 1'b1;
          if (sync_index[b_conn[4:3]] == 3'd7) sync_pending[b_conn[4:3]] <= 1'b0;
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

  // The update register of each port is its output, loaded in two halves
  // with their own load flags. An update is withdrawn in the cycle after
  // the registered engine status falls.
  localparam int UPD_BITS = $bits(ring_upd_t);

  for (genvar p = 0; p < 4; p++) begin : g_upd
    ring_upd_t next_upd;

    assign next_upd = {b_conn[2:0], b_sync, b_una32, b_tail[31:0]};

    always_ff @(posedge clk) begin
      if (upd_out_load[p][0]) upd[p][UPD_BITS/2-1:0]        <= next_upd[UPD_BITS/2-1:0];
      if (upd_out_load[p][1]) upd[p][UPD_BITS-1:UPD_BITS/2] <= next_upd[UPD_BITS-1:UPD_BITS/2];
    end
  end

  assign upd_valid = upd_full;
  assign upd_sent  = upd_full & upd_ready;

  // anchor lookup state
  logic        anc_busy, anc_state_done, anc_above, anc_go;
  logic [1:0]  anc_extend;
  logic [31:0] anc_tail_less;
  logic [1:0]  anc_port, anc_pick, anc_pick_next, anc_rr;
  logic [11:0] anchor_raddr;
  logic [10:0] anchor_data;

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

  // Anchor lookups, one at a time, with the port chosen a cycle ahead. A
  // lookup keeps anc_busy set for several cycles, so the choice always
  // sees the one before.
  always_comb begin
    anc_pick_next = '0;
    for (int i = 4; i >= 1; i--)
      if (anc_held_valid[2'(anc_rr + 2'(i))]) anc_pick_next = 2'(anc_rr + 2'(i));
  end

  assign anc_go = running && !anc_busy && anc_held_valid[anc_pick];

  always_comb begin
    anc_take = '0;
    anc_take[anc_pick] = anc_go;
  end

  assign anc_state_done = b_valid && b_kind == EV_ANC;

  always_ff @(posedge clk or posedge rst_anc)
    if (rst_anc) begin
      anc_busy   <= 1'b0;
      anc_need   <= 1'b0;
      anc_port   <= '0;
      anc_pick   <= '0;
      anc_rr     <= '0;
      anc_conn_q <= '0;
      anc_valid  <= '0;
      anc_extend <= '0;
    end else begin
      anc_valid  <= '0;
      anc_extend <= {anc_extend[0], anc_state_done};
      anc_pick   <= anc_pick_next;
      if (anc_go) begin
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
    if (anc_go) anchor_raddr <= anc_held[anc_pick];
    if (anc_load[0]) anc_offset      <= {anchor_raddr[6:0], 10'd0} - 17'(anchor_data);
    if (anc_load[1]) anc_tail[31:0]  <= b_tail[31:0];
    if (anc_load[2]) anc_tail[63:32] <= b_tail[63:32];
    if (anc_load[3]) anc_una[31:0]   <= b_una32;
    if (anc_extend[0]) begin
      anc_above     <= anc_una[31:0] > anc_tail[31:0];
      anc_tail_less <= anc_tail[63:32] - 32'd1;
    end
    if (anc_extend[1]) anc_una[63:32] <= anc_above ? anc_tail_less : anc_tail[63:32];
  end

  // back end: shift the record onto the tail and write it

  // buffer lane words in two halves, each with its own enable and pointer
  logic [SKID_BITS-1:0] skid_wr;
  logic [SKID_BITS:0]   skid_count, skid_credit;
  logic                 skid_push, skid_pop, skid_any;
  logic [63:0]          skid_out;

  assign skid_push = word_valid && !word_header;

  for (genvar h = 0; h < 2; h++) begin : g_skid
    logic [31:0]          skid_mem [1 << SKID_BITS];
    logic [SKID_BITS-1:0] skid_rd, skid_rd_next;

    assign skid_rd_next = skid_rd + 1'b1;

    always_ff @(posedge clk)
      if (skid_write[h]) skid_mem[skid_wr] <= word[32*h +: 32];

    for (genvar i = 0; i < SKID_BITS; i++) begin : g_rd
      (* keep *) always_ff @(posedge clk or posedge rst_queue)
        if (rst_queue)     skid_rd[i] <= 1'b0;
        else if (skid_pop) skid_rd[i] <= skid_rd_next[i];
    end

    assign skid_out[32*h +: 32] = skid_mem[skid_rd];
  end

  // Count words in the skid buffer and on their way. Each count steps
  // by a choice between its neighbours, and skid_any is a register, to
  // keep the pop decision out of a carry chain.
  always_ff @(posedge clk or posedge rst_queue)
    if (rst_queue) begin
      skid_wr     <= '0;
      skid_count  <= '0;
      skid_credit <= '0;
      skid_any    <= 1'b0;
    end else begin
      if (skid_push) skid_wr <= skid_wr + 1'b1;
      case ({skid_push, skid_pop})
        2'b10:   skid_count <= skid_count + 1'b1;
        2'b01:   skid_count <= skid_count - 1'b1;
        default: ;
      endcase
      case ({back_rd_go, skid_pop})
        2'b10:   skid_credit <= skid_credit + 1'b1;
        2'b01:   skid_credit <= skid_credit - 1'b1;
        default: ;
      endcase
      skid_any <= skid_push || skid_count > (SKID_BITS + 1)'(1)
               || (skid_count == (SKID_BITS + 1)'(1) && !skid_pop);
    end

  assign back_rd   = back_active && rd_more && !skid_credit[SKID_BITS];
  assign back_last = rd_last;

  // anchors of the record
  logic [9:0]  anchor_gap;
  logic [6:0]  anchor_block, anchor_next;
  logic        anchor_first, anchor_second;
  logic [1:0]  anchor_step;
  logic        anchor_we;
  logic [11:0] anchor_waddr;
  logic [10:0] anchor_wdata;

  // pending tails in record order
  logic [15:0]          pend_mem [1 << PEND_BITS];
  logic [PEND_BITS:0]   pend_wr, pend_rd;
  logic [PEND_BITS:0]   pend_count;
  logic                 pend_room;
  logic [PEND_BITS:0]   done_count;
  logic                 done_any;
  logic                 pend_push;

  assign desc_take = desc_valid && !back_active
                  && (desc_drop || pend_room);
  assign pend_push = desc_take && !desc_drop;

  // Queue of pending tails, moved to the pop slot once written. Its count
  // comes from the pointers, to keep the push out of the room flag.
  assign pend_count = pend_wr - pend_rd;
  assign pend_head  = pend_mem[pend_rd[PEND_BITS-1:0]];
  assign pend_pop   = !pop_full && done_any;

  always_ff @(posedge clk)
    if (pend_push) pend_mem[pend_wr[PEND_BITS-1:0]] <= {desc_conn, desc_len};

  always_ff @(posedge clk or posedge rst_queue)
    if (rst_queue) begin
      pend_wr    <= '0;
      pend_rd    <= '0;
      pend_room  <= 1'b1;
      done_count <= '0;
      done_any   <= 1'b0;
    end else begin
      if (pend_push) pend_wr <= pend_wr + 1'b1;
      if (pend_pop)  pend_rd <= pend_rd + 1'b1;
      // room for one more even after a push in this cycle
      pend_room  <= pend_count < (PEND_BITS + 1)'((1 << PEND_BITS) - 1);
      case ({done_in, pend_pop})
        2'b10:   done_count <= done_count + 1'b1;
        2'b01:   done_count <= done_count - 1'b1;
        default: ;
      endcase
      done_any <= done_in || done_count > (PEND_BITS + 1)'(1)
               || (done_count == (PEND_BITS + 1)'(1) && !pend_pop);
    end

  // SRAM words leave through a registered stage
  logic     word_out_valid, word_out_ready;
  sram_wr_t word_out;

  // The next source word waits in a register: the header first, then the
  // lane words, then zeros for a last word that holds only carried bytes.
  logic back_active_next, src_valid_next, in_more_next, out_valid_next;

  assign joined   = {src_word, prev_word};
  assign out_go   = back_active && !back_drop && src_valid && (!word_out_valid || word_out_ready);
  assign src_take = back_active && !back_drop && (out_go || !src_valid);
  assign skid_pop = (src_take && in_more && skid_any) || (back_active && back_drop && skid_any);

  // compute the next state of the copied flags
  always_comb begin
    back_active_next = back_active;
    src_valid_next   = src_valid;
    in_more_next     = in_more;
    if (desc_take) begin
      back_active_next = 1'b1;
      src_valid_next   = 1'b1;
      in_more_next     = desc_words != 8'd1;
    end else if (back_active) begin
      if (skid_pop) in_more_next = in_left != 8'd1;
      if (back_drop) begin
        if (!rd_more && (!in_more || (in_last && skid_pop))) back_active_next = 1'b0;
      end else begin
        if (src_take) src_valid_next = !in_more || skid_any;
        if (out_go && out_last) back_active_next = 1'b0;
      end
    end
  end

  assign out_valid_next = out_go || (word_out_valid && !word_out_ready);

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
      back_active    <= back_active_next;
      src_valid      <= src_valid_next;
      in_more        <= in_more_next;
      word_out_valid <= out_valid_next;

      if (desc_take) begin
        back_drop   <= desc_drop;
        back_lane   <= desc_lane;
        rd_left     <= desc_words - 8'd1;
        rd_more     <= desc_words != 8'd1;
        rd_last     <= desc_words == 8'd2;
        in_left     <= desc_words - 8'd1;
        in_last     <= desc_words == 8'd2;
        out_left    <= desc_out_words;
        out_last    <= desc_out_words == 8'd1;
        anchor_step <= desc_drop ? 2'd0 : 2'd1;
      end else if (back_active) begin
        if (back_rd_go) begin
          rd_left <= rd_left - 1'b1;
          rd_more <= rd_left != 8'd1;
          rd_last <= rd_left == 8'd2;
        end

        if (skid_pop) begin
          in_left <= in_left - 1'b1;
          in_last <= in_left == 8'd2;
        end

        if (!back_drop && out_go) begin
          out_left <= out_left - 1'b1;
          out_last <= out_left == 8'd2;
        end

        if (anchor_step != 0) anchor_step <= anchor_step + 1'b1;
      end
    end

  // Copies of the back end flags, four for the 16-bit groups of the data
  // registers and one for the address, byte enables and record fields.
  // The data registers load while the back end is idle and whenever the
  // output stage has room, also while a record is dropped, because the
  // values then are never written.
  localparam int GROUPS = 4;

  logic [GROUPS:0]        active_copy, src_copy, out_copy;
  logic [GROUPS-1:0]      more_copy;
  logic [2*GROUPS-1:0][2:0] shift_copy;
  logic [63:0]            out_data;
  logic [18:0]            out_addr;
  logic [7:0]             out_be;
  logic                   out_end;

  for (genvar j = 0; j <= GROUPS; j++) begin : g_back_copy
    (* keep *) always_ff @(posedge clk or posedge rst_copy)
      if (rst_copy) active_copy[j] <= 1'b0;
      else          active_copy[j] <= back_active_next;

    (* keep *) always_ff @(posedge clk or posedge rst_copy)
      if (rst_copy) src_copy[j] <= 1'b0;
      else          src_copy[j] <= src_valid_next;

    (* keep *) always_ff @(posedge clk or posedge rst_copy)
      if (rst_copy) out_copy[j] <= 1'b0;
      else          out_copy[j] <= out_valid_next;

  end

  for (genvar j = 0; j < GROUPS; j++) begin : g_data
    logic free, go;

    (* keep *) always_ff @(posedge clk or posedge rst_copy)
      if (rst_copy) more_copy[j] <= 1'b0;
      else          more_copy[j] <= in_more_next;

    assign free = !out_copy[j] || word_out_ready;
    assign go   = active_copy[j] && src_copy[j] && free;

    // one copy of the byte shift for each output byte
    for (genvar b = 2 * j; b < 2 * j + 2; b++) begin : g_byte
      for (genvar i = 0; i < 3; i++) begin : g_shift
        (* keep *) always_ff @(posedge clk)
          if (!active_copy[j]) shift_copy[b][i] <= desc_start[i];
      end

      always_ff @(posedge clk)
        if (free) out_data[8*b +: 8] <= joined[8 * (8 - int'(shift_copy[b])) + 8 * b +: 8];
    end

    always_ff @(posedge clk) begin

      if (!active_copy[j] || go)
        prev_word[16*j +: 16] <= active_copy[j] ? src_word[16*j +: 16] : 16'd0;

      if (!active_copy[j] || !src_copy[j] || free)
        src_word[16*j +: 16] <= !active_copy[j] ? desc_header[16*j +: 16]
                              : more_copy[j] ? skid_out[16*j +: 16] : 16'd0;
    end
  end

  // record fields and the SRAM word, no reset needed
  logic free_fields, go_fields;

  assign free_fields = !out_copy[GROUPS] || word_out_ready;
  assign go_fields   = active_copy[GROUPS] && src_copy[GROUPS] && free_fields;

  always_ff @(posedge clk) begin
    if (!active_copy[GROUPS]) begin
      back_conn  <= desc_conn;
      back_shift <= desc_start[2:0];
      back_len   <= desc_len;
    end

    if (!active_copy[GROUPS] || go_fields) begin
      back_word <= active_copy[GROUPS] ? back_word + 1'b1 : desc_start[16:3];
      first_out <= !active_copy[GROUPS];
    end

    if (free_fields) begin
      out_addr <= {back_conn, back_word};
      out_be   <= (first_out ? (8'hff << back_shift) : 8'hff) & (out_last ? last_mask : 8'hff);
      out_end  <= out_last;
    end
  end

  assign word_out = {out_addr, out_data, out_be, out_end};

  skid_buffer #(.WIDTH($bits(sram_wr_t))) u_wr_out (
    .clk(clk), .rst(rst_back),
    .in_valid(word_out_valid), .in_ready(word_out_ready), .in_data(word_out),
    .out_valid(wr_valid), .out_ready(wr_ready), .out_data(wr)
  );

  always_comb begin
    logic [2:0] end_lane;
    end_lane  = 3'(back_shift + back_len[2:0]);
    last_mask = (end_lane == 3'd0) ? 8'hff : ~(8'hff << end_lane);
  end

  // find the 1 KiB boundaries inside the record
  always_ff @(posedge clk) begin
    if (!active_copy[GROUPS]) begin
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

  // Connections fed by each cable in the last millisecond. Each entry is
  // a five-bit thermometer that is set on a record and shifts down on
  // every tick, so it reads as fed for 1.0 to 1.25 ms. Its flops use the
  // set and enable inputs only, and the sweep after a reset empties it.
  logic [TICK_BITS-1:0] tick_count;
  logic                 tick;
  logic [3:0]           age_step;
  logic [4:0]           fed_age [2][32];
  logic [7:0]           fed_group, fed_entry;
  logic                 fed_mark [2][32];
  logic [31:0]          fed [2];
  logic [7:0]           level_high;
  logic [3:0]           fed_low [2];

  // quarter-millisecond tick
  always_ff @(posedge clk or posedge rst_port)
    if (rst_port) begin
      tick_count <= '0;
      tick       <= 1'b0;
    end else begin
      tick       <= tick_count == TICK_BITS'(FED_TICK - 1);
      tick_count <= (tick_count == TICK_BITS'(FED_TICK - 1)) ? '0 : tick_count + 1'b1;
    end

  // Decode the record's mark in two registered steps, and register the
  // age step in one copy per sixteen entries, so that each entry's enable
  // is one LUT of two flops. The window moves by two cycles, which is
  // nothing against a millisecond.
  always_ff @(posedge clk) begin
    for (int g = 0; g < 8; g++) fed_group[g] <= fed_set && {front_lane[2], front_conn[4:3]} == 3'(g);
    for (int e = 0; e < 8; e++) fed_entry[e] <= front_conn[2:0] == 3'(e);
    for (int k = 0; k < 2; k++)
      for (int c = 0; c < 32; c++)
        fed_mark[k][c] <= fed_group[4*k + c/8] && fed_entry[c % 8];
  end

  for (genvar j = 0; j < 4; j++) begin : g_age_step
    (* keep *) always_ff @(posedge clk) age_step[j] <= tick || sweep;
  end

  always_ff @(posedge clk)
    for (int k = 0; k < 2; k++)
      for (int c = 0; c < 32; c++)
        if (fed_mark[k][c])                fed_age[k][c] <= '1;
        else if (age_step[2 * k + c / 16]) fed_age[k][c] <= fed_age[k][c] >> 1;

  // fed while the lowest bit is set
  always_comb
    for (int k = 0; k < 2; k++)
      for (int c = 0; c < 32; c++) fed[k][c] = fed_age[k][c][0];

  // Register the lane FIFO levels above 2 KiB and the fed connections
  // below the headroom, in groups of eight, one cycle ahead of the
  // throttle.
  always_ff @(posedge clk) begin
    for (int l = 0; l < 8; l++) level_high[l] <= level_in[l] > 10'(LEVEL_HIGH);
    for (int k = 0; k < 2; k++)
      for (int g = 0; g < 4; g++) fed_low[k][g] <= |(fed[k][8*g +: 8] & low[8*g +: 8]);
  end

  always_ff @(posedge clk or posedge rst_port)
    if (rst_port) throttle <= '0;
    else begin
      throttle[0] <= |fed_low[0] || |level_high[3:0];
      throttle[1] <= |fed_low[1] || |level_high[7:4];
    end

endmodule
