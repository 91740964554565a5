// Segment stager

module seg_stager
  import readout_pkg::*;
  import net_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic        clk125,
  input  logic        rst,

  input  logic        desc_valid,
  output logic        desc_ready,
  input  seg_desc_t   desc,

  output logic        rd_valid,
  input  logic        rd_ready,
  output sram_rd_t    rd,

  input  logic        ret_valid,
  input  logic [1:0]  ret_port,
  input  logic [63:0] ret_data,
  input  logic [7:0]  ret_perr,

  output logic        anc_req,
  input  logic        anc_gnt,
  output logic [4:0]  anc_conn,
  output logic [6:0]  anc_block,
  input  logic        anc_valid,
  input  logic [16:0] anc_offset,
  input  logic [63:0] anc_tail,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] anc_una,
  /* verilator lint_on UNUSEDSIGNAL */

  input  port_cfg_t   cfg,
  input  logic [15:0] local_port [CONNS_PER_PORT],
  input  logic [15:0] host_port [CONNS_PER_PORT],

  output logic        tx_valid,
  input  logic        tx_ready,
  output logic [7:0]  tx_data,
  output logic        tx_last,

  output logic        cnt_parity,
  output logic [4:0]  parity_conn,
  output logic [31:0] parity_seq
);

  localparam logic [1:0] PORT_ID = 2'(PORT);

  typedef enum logic [4:0] {
    F_IDLE, F_REQ, F_DATA, F_ANC_REQ, F_ANC_WAIT, F_RESUME, F_ANCHOR, F_BACK, F_WALK_STEP,
    F_WALK_REQ, F_WALK_DATA, F_WALK_LEN, F_WALK_SIZE, F_WALK_SUM, F_WALK_ADD, F_FINAL, F_HDR_R,
    F_HDR_F, F_DRAIN, F_PREP, F_FOLD, F_DONE
  } fetch_state_t;

  fetch_state_t fetch_state, fetch_next;
  logic         running;
  seg_desc_t    d;
  logic         fill_slot, send_slot;
  logic [1:0]   slot_full;
  logic         slot_set, slot_clear;
  logic         retry, parity_seen;
  logic [8:0]   words, last_word, word_count, words_left;
  logic [7:0]   first_mask, last_mask;
  logic         is_first, is_last;
  logic         first_odd;
  logic [2:0]   drain_count;

  // Take the read return bus and the anchor answer into flops first,
  // because both come from the middle of the device.
  logic        ret_valid_q, anc_valid_q;
  logic [1:0]  ret_port_q;
  logic [63:0] ret_data_q;
  logic [7:0]  ret_perr_q;
  logic [16:0] anchor;
  logic [63:0] tail;
  logic [31:0] una_low;
  logic        ret_here;

  always_ff @(posedge clk125 or posedge rst)
    if (rst) begin
      ret_valid_q <= 1'b0;
      anc_valid_q <= 1'b0;
    end else begin
      ret_valid_q <= ret_valid;
      anc_valid_q <= anc_valid;
    end

  always_ff @(posedge clk125) begin
    ret_port_q <= ret_port;
    ret_data_q <= ret_data;
    ret_perr_q <= ret_perr;
    if (anc_valid) begin
      anchor  <= anc_offset;
      tail    <= anc_tail;
      una_low <= anc_una[31:0];
    end
  end

  assign ret_here = ret_valid_q && ret_port_q == PORT_ID;

  // ---------------------------------------------------------------
  // Staging slots
  // ---------------------------------------------------------------

  logic        sink_valid;
  logic [7:0]  sink_index;
  logic [63:0] sink_data;
  logic [8:0]  read_addr;
  logic [63:0] ram_data;

  // register the sink before the slot write and the sum
  logic        sink_valid_q;
  logic [7:0]  sink_index_q;
  logic [63:0] sink_data_q;

  always_ff @(posedge clk125) begin
    sink_index_q <= sink_index;
    sink_data_q  <= sink_data;
  end

  // fill one slot while the other is read
  ebr_sdp #(.WIDTH(64), .ADDR_BITS(9)) u_slots (
    .wr_clk(clk125), .wr_en(sink_valid_q), .wr_addr({fill_slot, sink_index_q}), .wr_data(sink_data_q),
    .rd_clk(clk125), .rd_en(1'b1), .rd_addr(read_addr), .rd_data(ram_data));

  // ---------------------------------------------------------------
  // Payload sum
  // ---------------------------------------------------------------

  logic [16:0] pair_low, pair_high;
  logic [17:0] word_sum;
  logic        pair_valid, word_valid, sum_clear;
  logic [25:0] payload_acc;

  always_ff @(posedge clk125 or posedge rst)
    if (rst) begin
      sink_valid_q <= 1'b0;
      pair_valid   <= 1'b0;
      word_valid   <= 1'b0;
    end else begin
      sink_valid_q <= sink_valid;
      pair_valid   <= sink_valid_q;
      word_valid   <= pair_valid;
    end

  // Lane 2m is the high byte of each pair. A segment that starts on an odd
  // lane is byte-swapped after the fold instead. The sum is cleared before
  // each segment.
  always_ff @(posedge clk125) begin
    pair_low  <= {1'b0, sink_data_q[7:0], sink_data_q[15:8]} + {1'b0, sink_data_q[23:16], sink_data_q[31:24]};
    pair_high <= {1'b0, sink_data_q[39:32], sink_data_q[47:40]} + {1'b0, sink_data_q[55:48], sink_data_q[63:56]};
    word_sum  <= {1'b0, pair_low} + {1'b0, pair_high};
    if (sum_clear)       payload_acc <= '0;
    else if (word_valid) payload_acc <= payload_acc + 26'(word_sum);
  end

  // ---------------------------------------------------------------
  // Fetch
  // ---------------------------------------------------------------

  logic [63:0] resume, header_record;
  logic [31:0] tail_gap, resume_high;
  logic        tail_borrow;
  logic [16:0] walk_pos;
  logic [23:0] delta;
  logic [16:0] anchor_back, anchor_back_q;
  logic        at_tail;
  logic [63:0] walk_low, walk_high;
  logic [15:0] walk_perr;
  logic        walk_error;
  logic [16:0] walk_step;
  logic [31:0] una_gap;
  logic [5:0]  walk_count;
  logic        walk_full;
  logic [23:0] delta_stepped;

  always_ff @(posedge clk125) delta_stepped <= delta + 24'(walk_step);
  logic [15:0] payload_sum;
  logic [10:0] payload_len;
  logic [31:0] cur_board_ip, cur_host_ip;
  logic [15:0] cur_src_port, cur_dst_port;
  logic [4:0]  settle_count;
  logic [19:0] tcp_acc;
  logic [18:0] ip_acc;
  logic [15:0] tcp_csum, ip_csum;
  logic        is_syn;
  logic [7:0]  flags;
  logic [15:0] tcp_len, total_len;

  // slot descriptors
  logic [31:0] slot_seq [2], slot_ack [2], slot_board_ip [2], slot_host_ip [2];
  logic [15:0] slot_src_port [2], slot_dst_port [2], slot_ip_csum [2], slot_tcp_csum [2];
  logic [15:0] slot_total [2];
  logic [10:0] slot_len [2];
  logic [7:0]  slot_flags [2];
  logic [2:0]  slot_shift [2];
  logic        slot_syn [2];

  // Offer to take a descriptor from a flop, a cycle after the fill slot is
  // seen free, and withdraw the offer in the cycle after a take.
  always_ff @(posedge clk125 or posedge rst)
    if (rst) desc_ready <= 1'b0;
    else     desc_ready <= running && fetch_state == F_IDLE && !slot_full[fill_slot] &&
                           !(desc_valid && desc_ready);

  // derive segment sizes and flags from the held descriptor
  logic [10:0] length_of_kind;
  assign length_of_kind = (d.kind == SEG_DATA) ? d.len : (d.kind == SEG_HDR) ? 11'd16 : 11'd0;

  always_ff @(posedge clk125) begin
    payload_len <= length_of_kind;
    is_syn      <= d.kind == SEG_SYN;
    tcp_len     <= ((d.kind == SEG_SYN) ? 16'd28 : 16'd20) + 16'(length_of_kind);
    total_len   <= ((d.kind == SEG_SYN) ? 16'd48 : 16'd40) + 16'(length_of_kind);
    case (d.kind)
      SEG_SYN: flags <= 8'h02;
      SEG_ACK: flags <= 8'h10;
      SEG_RST: flags <= d.ack_flag ? 8'h14 : 8'h04;
      default: flags <= 8'h18;
    endcase
  end

  // SRAM request and anchor lookup, both sent from flops
  logic     rd_push, rd_room, anc_push, anc_room;
  sram_rd_t rd_next;

  assign rd_push       = fetch_state == F_REQ || fetch_state == F_WALK_REQ;
  assign rd_next.addr  = {PORT_ID, d.conn, (fetch_state == F_WALK_REQ) ? walk_pos[16:3] : d.offset[16:3]};
  assign rd_next.words = (fetch_state == F_WALK_REQ) ? 9'd2 : words;
  assign anc_push      = fetch_state == F_ANC_REQ;

  skid_buffer #(.WIDTH($bits(sram_rd_t))) u_rd_out (
    .clk(clk125), .rst(rst),
    .in_valid(rd_push), .in_ready(rd_room), .in_data(rd_next),
    .out_valid(rd_valid), .out_ready(rd_ready), .out_data(rd));

  skid_buffer #(.WIDTH(12)) u_anc_out (
    .clk(clk125), .rst(rst),
    .in_valid(anc_push), .in_ready(anc_room), .in_data({PORT_ID, d.conn, d.offset[16:10]}),
    .out_valid(anc_req), .out_ready(anc_gnt), .out_data({anc_conn, anc_block}));

  // word sink into the fill slot
  logic [7:0] lane_mask;
  always_comb begin
    lane_mask = 8'hFF;
    if (is_first) lane_mask = lane_mask & first_mask;
    if (is_last)  lane_mask = lane_mask & last_mask;
  end

  // Lanes outside the segment are stored as zeros, so the sum takes the
  // slot words as they are. No lane outside the segment is ever sent. The
  // header select comes from registered copies of "the state is F_HDR_R
  // or F_HDR_F", which F_FINAL always precedes, one for each half of the
  // word and one for the record adder below.
  logic [2:0] sink_header;

  for (genvar copy = 0; copy < 3; copy++) begin : g_sink_header
    (* keep *) always_ff @(posedge clk125 or posedge rst)
      if (rst) sink_header[copy] <= 1'b0;
      else     sink_header[copy] <= fetch_state == F_FINAL || fetch_state == F_HDR_R;
  end

  always_comb begin
    for (int k = 0; k < 8; k++)
      sink_data[8*k +: 8] = sink_header[k / 4] ? header_record[8*(7-k) +: 8] :
                            lane_mask[k] ? ret_data_q[8*k +: 8] : 8'h00;
    sink_valid = 1'b0;
    sink_index = word_count[7:0];
    case (fetch_state)
      F_DATA: sink_valid = ret_here;
      F_HDR_R: begin
        sink_valid = 1'b1;
        sink_index = 8'd0;
      end
      F_HDR_F: begin
        sink_valid = 1'b1;
        sink_index = 8'd1;
      end
      default: ;
    endcase
  end

  assign anchor_back = d.offset[16:0] - anchor;
  assign resume      = {resume_high, d.offset};

  // Record length at the walk position. Each byte is selected by its own
  // copy of the position's low bits, loaded with walk_pos.
  logic [127:0]    walk_pair;
  logic [15:0]     record_len;
  logic [1:0][2:0] record_lane;
  logic [2:0]      walk_lane_next;

  assign walk_pair      = {walk_high, walk_low};
  assign walk_lane_next = d.offset[2:0] + delta[2:0];
  assign record_len     = {walk_pair[16 + 8*record_lane[0] +: 8], walk_pair[24 + 8*record_lane[1] +: 8]};

  for (genvar byte_index = 0; byte_index < 2; byte_index++) begin : g_record_lane
    for (genvar bit_index = 0; bit_index < 3; bit_index++) begin : g_bit
      (* keep *) always_ff @(posedge clk125)
        if (fetch_state == F_WALK_STEP && delta[23] && !walk_full)
          record_lane[byte_index][bit_index] <= walk_lane_next[bit_index];
    end
  end

  // register the selected length before its sum
  logic [15:0] record_len_q;
  always_ff @(posedge clk125) record_len_q <= record_len;

  // Sum the header words one per cycle in F_PREP, payload last. The IP
  // header shares the four address words and is taken after them.
  logic [15:0] tcp_const, header_term_q;
  logic [31:0] header_pair, header_pair_q;
  logic        header_low_q;
  logic [16:0] ip_base;

  always_ff @(posedge clk125) begin
    tcp_const <= {is_syn ? 4'd7 : 4'd5, 4'd0, flags} + (is_syn ? 16'h0BC1 : 16'h0006);
    ip_base   <= 17'(total_len) + 17'h0C506;
  end

  // The step counter restarts outside F_PREP. Its word select is decoded
  // a cycle ahead into one flop per word, so that each select drives one
  // word of the AND-OR multiplexer and no decode sits in front of it.
  logic       in_prep;
  logic [4:0] settle_next;
  logic [6:0] pair_pick;

  assign settle_next = in_prep ? settle_count + 1'b1 : 5'd0;

  always_ff @(posedge clk125) begin
    settle_count <= settle_next;
    for (int k = 0; k < 6; k++) pair_pick[k] <= settle_next[3:1] == 3'(k);
    pair_pick[6] <= settle_next[3:1] >= 3'd6;
  end

  assign header_pair = ({32{pair_pick[0]}} & cur_board_ip) |
                       ({32{pair_pick[1]}} & cur_host_ip) |
                       ({32{pair_pick[2]}} & {tcp_len, cur_src_port}) |
                       ({32{pair_pick[3]}} & {cur_dst_port, tcp_const}) |
                       ({32{pair_pick[4]}} & d.seq) |
                       ({32{pair_pick[5]}} & d.ack) |
                       ({32{pair_pick[6]}} & {payload_sum, 16'h0000});

  // Select a pair of words, then one word, each into a register. Word t of
  // the thirteen is summed at the end of step t + 2.
  always_ff @(posedge clk125) begin
    header_pair_q <= header_pair;
    header_low_q  <= settle_count[0];
    header_term_q <= header_low_q ? header_pair_q[15:0] : header_pair_q[31:16];
    if (fetch_state == F_PREP) begin
      if (settle_count == 5'd2)      tcp_acc <= 20'(header_term_q);
      else if (settle_count < 5'd15) tcp_acc <= tcp_acc + 20'(header_term_q);
      if (settle_count == 5'd6)      ip_acc  <= 19'(tcp_acc) + 19'(ip_base);
    end
  end

  // fold the sums in registered steps
  logic [16:0] payload_half, tcp_half_fold, ip_half_fold;
  logic [15:0] folded_payload, tcp_folded, ip_folded;

  always_ff @(posedge clk125) begin
    payload_half   <= 17'(payload_acc[15:0]) + 17'(payload_acc[25:16]);
    folded_payload <= payload_half[15:0] + 16'(payload_half[16]);
    tcp_half_fold  <= 17'(tcp_acc[15:0]) + 17'(tcp_acc[19:16]);
    tcp_folded     <= tcp_half_fold[15:0] + 16'(tcp_half_fold[16]);
    ip_half_fold   <= 17'(ip_acc[15:0]) + 17'(ip_acc[18:16]);
    ip_folded      <= ip_half_fold[15:0] + 16'(ip_half_fold[16]);
  end

  // next fetch state
  always_comb begin
    fetch_next = fetch_state;
    case (fetch_state)
      F_IDLE:
        if (desc_valid && desc_ready) begin
          if (desc.kind == SEG_DATA && desc.len != 11'd0) fetch_next = F_REQ;
          else if (desc.kind == SEG_HDR)                  fetch_next = F_ANC_REQ;
          else                                            fetch_next = F_DRAIN;
        end

      F_REQ:      if (rd_room) fetch_next = F_DATA;
      F_DATA:     if (ret_here && is_last) fetch_next = F_DRAIN;
      F_ANC_REQ:  if (anc_room) fetch_next = F_ANC_WAIT;
      F_ANC_WAIT: if (anc_valid_q) fetch_next = F_RESUME;
      F_RESUME:   fetch_next = F_ANCHOR;
      F_ANCHOR:   fetch_next = F_BACK;
      F_BACK:     fetch_next = F_WALK_STEP;

      // the 2,054-byte reserve holds at most 33 records
      F_WALK_STEP: fetch_next = (delta[23] && !walk_full) ? F_WALK_REQ : F_FINAL;
      F_WALK_REQ:  if (rd_room) fetch_next = F_WALK_DATA;
      F_WALK_DATA: if (ret_here && word_count[0]) fetch_next = F_WALK_LEN;
      F_WALK_LEN:  fetch_next = F_WALK_SIZE;
      F_WALK_SIZE: fetch_next = F_WALK_SUM;
      F_WALK_SUM:  fetch_next = F_WALK_ADD;
      F_WALK_ADD:  fetch_next = (walk_error && !retry) ? F_WALK_REQ : F_WALK_STEP;

      F_FINAL: fetch_next = F_HDR_R;
      F_HDR_R: fetch_next = F_HDR_F;
      F_HDR_F: fetch_next = F_DRAIN;

      // let the sum settle, then reread once on a parity error
      F_DRAIN:
        if (drain_count == 3'd7) fetch_next = (parity_seen && !retry) ? F_REQ : F_PREP;

      // sum the header, then wait for the folds
      F_PREP: if (settle_count == 5'd17) fetch_next = F_FOLD;
      F_FOLD: fetch_next = F_DONE;
      F_DONE: fetch_next = F_IDLE;

      default: fetch_next = F_IDLE;
    endcase
  end

  // fetch sequence
  logic parity_event, taken;

  always_ff @(posedge clk125 or posedge rst)
    if (rst) begin
      running      <= 1'b0;
      fetch_state  <= F_IDLE;
      fill_slot    <= 1'b0;
      drain_count  <= '0;
      sum_clear    <= 1'b0;
      slot_set     <= 1'b0;
      parity_event <= 1'b0;
      taken        <= 1'b0;
      in_prep      <= 1'b0;
    end else begin
      running      <= 1'b1;
      fetch_state  <= fetch_next;
      sum_clear    <= 1'b0;
      slot_set     <= 1'b0;
      parity_event <= 1'b0;
      taken        <= fetch_state == F_IDLE && desc_valid && desc_ready;
      in_prep      <= (fetch_state == F_DRAIN && drain_count == 3'd7 && (!parity_seen || retry)) ||
                      (fetch_state == F_PREP && settle_count != 5'd17);

      case (fetch_state)
        F_IDLE: if (desc_valid && desc_ready) sum_clear <= 1'b1;
        F_REQ:  if (rd_room) sum_clear <= 1'b1;

        F_WALK_ADD: if (!walk_error || retry) parity_event <= walk_error;

        F_DRAIN: begin
          drain_count <= drain_count + 1'b1;
          if (drain_count == 3'd7 && (!parity_seen || retry)) parity_event <= parity_seen;
        end

        F_DONE: begin
          slot_set  <= 1'b1;
          fill_slot <= ~fill_slot;
        end

        default: ;
      endcase
    end

  // Report a parity error a cycle after it is found, together with the
  // connection and sequence number, which load from flops.
  always_ff @(posedge clk125 or posedge rst)
    if (rst) cnt_parity <= 1'b0;
    else     cnt_parity <= parity_event;

  always_ff @(posedge clk125)
    if (parity_event) begin
      parity_conn <= {PORT_ID, d.conn};
      parity_seq  <= d.seq;
    end

  // The flags below are registered decodes of the next state. Each one
  // repeats the transitions into its state from the case above, so that
  // it is a short function of flops.
  logic idle_next, walk_next;

  assign idle_next = (fetch_state == F_IDLE && !(desc_valid && desc_ready)) ||
                     fetch_state == F_DONE || fetch_state > F_DONE;
  assign walk_next = (fetch_state == F_WALK_REQ && rd_room) ||
                     (fetch_state == F_WALK_DATA && !(ret_here && word_count[0]));

  // Registered copies of "the next state is F_IDLE". While idle, the
  // descriptor registers follow the FIFO output, so the take needs no
  // enable decode, and each copy enables about 40 flops.
  localparam int IDLE_COPIES = 6;
  logic [IDLE_COPIES-1:0] idle_copy;

  for (genvar k = 0; k < IDLE_COPIES; k++) begin : g_idle_copy
    (* keep *) always_ff @(posedge clk125 or posedge rst)
      if (rst) idle_copy[k] <= 1'b1;
      else     idle_copy[k] <= idle_next;
  end

  // Copies of the connection for the TCP port multiplexers, one for each
  // byte of the two ports, which take their ports a cycle after the take.
  logic [3:0][2:0] port_conn;

  for (genvar copy = 0; copy < 4; copy++) begin : g_port_conn
    for (genvar bit_index = 0; bit_index < 3; bit_index++) begin : g_bit
      (* keep *) always_ff @(posedge clk125)
        if (idle_copy[5]) port_conn[copy][bit_index] <= desc.conn[bit_index];
    end
  end

  always_ff @(posedge clk125) begin
    if (idle_copy[0]) d[37:0]   <= desc[37:0];
    if (idle_copy[1]) d[75:38]  <= desc[75:38];
    if (idle_copy[2]) d[113:76] <= desc[113:76];
    if (idle_copy[3]) cur_board_ip <= cfg.board_ip;
    if (idle_copy[4]) cur_host_ip  <= cfg.host_ip;
    if (idle_copy[5]) begin
      first_odd  <= desc.offset[0];
      first_mask <= 8'hFF << desc.offset[2:0];
      last_mask  <= 8'hFF >> (3'd7 - (desc.offset[2:0] + desc.len[2:0] - 3'd1));
      last_word  <= 9'((12'(desc.offset[2:0]) + 12'(desc.len) - 12'd1) >> 3);
      words      <= 9'((12'(desc.offset[2:0]) + 12'(desc.len) + 12'd7) >> 3);
    end
    if (taken) begin
      cur_src_port[7:0]  <= local_port[port_conn[0]][7:0];
      cur_src_port[15:8] <= local_port[port_conn[1]][15:8];
      cur_dst_port[7:0]  <= host_port[port_conn[2]][7:0];
      cur_dst_port[15:8] <= host_port[port_conn[3]][15:8];
    end
  end

  // Take the distances from the tail on every cycle of F_ANC_WAIT. The
  // last load is the one in which the answer is there. Each result has
  // its own registered copy of "the next state is F_ANC_WAIT".
  logic [1:0] gap_copy;

  for (genvar k = 0; k < 2; k++) begin : g_gap_copy
    (* keep *) always_ff @(posedge clk125 or posedge rst)
      if (rst) gap_copy[k] <= 1'b0;
      else     gap_copy[k] <= (fetch_state == F_ANC_REQ && anc_room) ||
                              (fetch_state == F_ANC_WAIT && !anc_valid_q);
  end

  always_ff @(posedge clk125) begin
    if (gap_copy[0]) {tail_borrow, tail_gap} <= {1'b0, tail[31:0]} - {1'b0, d.offset};
    if (gap_copy[1]) una_gap <= una_low - d.offset;
  end

  // R in F_HDR_R, then F in F_HDR_F, both from one adder. Each half loads
  // on its own registered copy of "the next state is F_FINAL or F_HDR_R",
  // and delta is added in F_HDR_R only, where sink_header is set.
  logic [1:0]  record_copy;
  logic [63:0] record_next;

  assign record_next = resume + 64'(delta & {24{sink_header[2]}});

  for (genvar half = 0; half < 2; half++) begin : g_record
    (* keep *) always_ff @(posedge clk125 or posedge rst)
      if (rst) record_copy[half] <= 1'b0;
      else     record_copy[half] <= (fetch_state == F_WALK_STEP && !(delta[23] && !walk_full)) ||
                                    fetch_state == F_FINAL;

    always_ff @(posedge clk125)
      if (record_copy[half]) header_record[32*half +: 32] <= record_next[32*half +: 32];
  end

  // Registered copies of "the next state is F_WALK_DATA", two for each
  // word of the pair. A word register loads on every cycle of its turn,
  // and the last load is the one that returns the word.
  logic [3:0] walk_copy;

  for (genvar k = 0; k < 4; k++) begin : g_walk_copy
    (* keep *) always_ff @(posedge clk125 or posedge rst)
      if (rst) walk_copy[k] <= 1'b0;
      else     walk_copy[k] <= walk_next;
  end

  always_ff @(posedge clk125) begin
    if (walk_copy[0] && !word_count[0]) walk_low[31:0]  <= ret_data_q[31:0];
    if (walk_copy[1] && !word_count[0]) begin
      walk_low[63:32] <= ret_data_q[63:32];
      walk_perr[7:0]  <= ret_perr_q;
    end
    if (walk_copy[2] && word_count[0]) walk_high[31:0] <= ret_data_q[31:0];
    if (walk_copy[3] && word_count[0]) begin
      walk_high[63:32] <= ret_data_q[63:32];
      walk_perr[15:8]  <= ret_perr_q;
    end
  end

  // fetch datapath, loaded before every use
  always_ff @(posedge clk125)
    case (fetch_state)
      // take a descriptor and the addresses it will use
      F_IDLE: begin
        retry       <= 1'b0;
        parity_seen <= 1'b0;
      end

      // fetch the payload words
      F_REQ:
        if (rd_room) begin
          word_count  <= '0;
          words_left  <= last_word;
          is_first    <= 1'b1;
          is_last     <= last_word == 9'd0;
          parity_seen <= 1'b0;
        end

      F_DATA:
        if (ret_here) begin
          word_count <= word_count + 1'b1;
          words_left <= words_left - 1'b1;
          is_first   <= 1'b0;
          is_last    <= words_left == 9'd1;
          if ((ret_perr_q & lane_mask) != 8'h00) parity_seen <= 1'b1;
        end

      // resume header: find R from the tail, then walk records from the anchor
      // R has the descriptor's offset as its low half
      F_RESUME: resume_high <= tail[63:32] - 32'(tail_borrow);

      F_ANCHOR: begin
        anchor_back_q <= anchor_back;
        // A header whose R is below the router's una was acknowledged
        // already and its block may hold newer records, so F = R.
        at_tail       <= tail_gap == 32'd0 || (una_gap != 32'd0 && !una_gap[31]);
      end

      F_BACK: begin
        delta      <= at_tail ? 24'd0 : 24'd0 - {7'd0, anchor_back_q};
        walk_count <= '0;
        walk_full  <= 1'b0;
      end

      F_WALK_STEP:
        if (delta[23] && !walk_full) begin
          walk_pos <= d.offset[16:0] + delta[16:0];
          retry    <= 1'b0;
        end

      F_WALK_REQ:
        if (rd_room) word_count <= '0;

      F_WALK_DATA: if (ret_here) word_count <= word_count + 1'b1;

      F_WALK_LEN: walk_error <= (walk_perr & (16'h000F << walk_pos[2:0])) != 16'h0000;

      F_WALK_SIZE: walk_step <= 17'(record_len_q) + 17'd8;

      F_WALK_ADD:
        if (walk_error && !retry) begin
          retry <= 1'b1;
        end else begin
          delta      <= delta_stepped;
          walk_count <= walk_count + 1'b1;
          walk_full  <= walk_count == 6'd32;
        end

      F_HDR_F: parity_seen <= 1'b0;

      F_DRAIN:
        if (drain_count == 3'd7) begin
          if (parity_seen && !retry) begin
            retry <= 1'b1;
          end else begin
            payload_sum <= first_odd ? {folded_payload[7:0], folded_payload[15:8]} : folded_payload;
            if (d.kind != SEG_DATA) payload_sum <= (d.kind == SEG_HDR) ? folded_payload : 16'd0;
          end
        end

      F_FOLD: begin
        tcp_csum <= ~tcp_folded;
        ip_csum  <= ~ip_folded;
      end

      default: ;
    endcase

  // Store the slot descriptor in F_DONE, in five groups. Each group takes
  // its own copy of the F_DONE flag, which F_FOLD always precedes, and of
  // fill_slot, so that no write enable or address drives the whole store.
  localparam int STORE_COPIES = 5;
  logic [STORE_COPIES-1:0] store_now, store_slot;

  for (genvar k = 0; k < STORE_COPIES; k++) begin : g_store_copy
    (* keep *) always_ff @(posedge clk125 or posedge rst)
      if (rst) store_now[k] <= 1'b0;
      else     store_now[k] <= fetch_state == F_FOLD;

    (* keep *) always_ff @(posedge clk125 or posedge rst)
      if (rst)               store_slot[k] <= 1'b0;
      else if (store_now[k]) store_slot[k] <= ~store_slot[k];
  end

  always_ff @(posedge clk125) begin
    if (store_now[0]) begin
      slot_seq[store_slot[0]]   <= d.seq;
      slot_flags[store_slot[0]] <= flags;
      slot_syn[store_slot[0]]   <= is_syn;
    end
    if (store_now[1]) begin
      slot_ack[store_slot[1]]   <= d.ack;
      slot_total[store_slot[1]] <= total_len;
    end
    if (store_now[2]) begin
      slot_board_ip[store_slot[2]] <= cur_board_ip;
      slot_ip_csum[store_slot[2]]  <= ip_csum;
    end
    if (store_now[3]) begin
      slot_host_ip[store_slot[3]]  <= cur_host_ip;
      slot_tcp_csum[store_slot[3]] <= tcp_csum;
    end
    if (store_now[4]) begin
      slot_src_port[store_slot[4]] <= cur_src_port;
      slot_dst_port[store_slot[4]] <= cur_dst_port;
      slot_len[store_slot[4]]      <= payload_len;
      slot_shift[store_slot[4]]    <= (d.kind == SEG_DATA) ? d.offset[2:0] : 3'd0;
    end
  end

  // ---------------------------------------------------------------
  // Transmit
  // ---------------------------------------------------------------

  localparam int OUT_BITS = 3;

  logic [10:0] gen_index, gen_stop, payload_ptr;
  logic [5:0]  header_end;
  logic        sending, in_header, draining, frame_start;
  logic        issue, issue_last;
  logic [OUT_BITS:0] out_count;
  logic        valid_q0, valid_q1, valid_q2, last_q0, last_q1, last_q2, header_q0, header_q1;
  logic [7:0]  header_q1_byte, out_byte_q2;
  logic [2:0]  lane_q0;
  logic [63:0] header_word_q0;
  logic [2:0]  header_lane_q0;
  logic        tx_done, sending_next, draining_next;

  assign read_addr   = {send_slot, payload_ptr[10:3]};
  assign frame_start = !sending && !draining && !slot_clear && slot_full[send_slot];
  assign tx_done     = tx_valid && tx_ready && tx_last;

  assign sending_next  = (issue && issue_last) ? 1'b0 : (frame_start || sending);
  assign draining_next = tx_done ? 1'b0 : ((issue && issue_last) || draining);

  // Count the bytes in the pipeline and the output FIFO in a register,
  // from the FIFO's own pop, so that issue needs no adder.
  logic [3:0] pending, pending_next;
  logic       out_pop, below_limit;

  assign out_pop      = out_count != 0 && (!tx_valid || tx_ready);
  assign issue        = sending && below_limit;
  assign pending_next = pending + 4'(issue) - 4'(out_pop);

  always_ff @(posedge clk125 or posedge rst)
    if (rst) begin
      pending     <= '0;
      below_limit <= 1'b1;
    end else begin
      pending     <= pending_next;
      below_limit <= pending_next < 4'((1 << OUT_BITS) - 1);
    end

  // frame header bytes
  logic [31:0] tx_seq, tx_ack, tx_board_ip, tx_host_ip;
  logic [15:0] tx_src_port, tx_dst_port, tx_ip_csum, tx_tcp_csum, tx_total;
  logic [7:0]  tx_flags;
  logic        tx_syn;

  // Copy the slot descriptor while no frame is sent, so that the copy
  // holds the one of the frame that starts. Each group of about 48 flops
  // takes its own copy of the idle flag and of send_slot.
  localparam int TX_COPIES = 6;
  logic [TX_COPIES-1:0] tx_idle, tx_slot;

  for (genvar k = 0; k < TX_COPIES; k++) begin : g_tx_copy
    (* keep *) always_ff @(posedge clk125 or posedge rst)
      if (rst) tx_idle[k] <= 1'b1;
      else     tx_idle[k] <= !sending_next && !draining_next;

    (* keep *) always_ff @(posedge clk125 or posedge rst)
      if (rst)          tx_slot[k] <= 1'b0;
      else if (tx_done) tx_slot[k] <= ~tx_slot[k];
  end

  always_ff @(posedge clk125) begin
    if (tx_idle[0]) begin
      tx_seq   <= slot_seq[tx_slot[0]];
      tx_flags <= slot_flags[tx_slot[0]];
      tx_syn   <= slot_syn[tx_slot[0]];
    end
    if (tx_idle[1]) begin
      tx_ack   <= slot_ack[tx_slot[1]];
      tx_total <= slot_total[tx_slot[1]];
    end
    if (tx_idle[2]) begin
      tx_board_ip <= slot_board_ip[tx_slot[2]];
      tx_ip_csum  <= slot_ip_csum[tx_slot[2]];
    end
    if (tx_idle[3]) begin
      tx_host_ip  <= slot_host_ip[tx_slot[3]];
      tx_tcp_csum <= slot_tcp_csum[tx_slot[3]];
    end
    if (tx_idle[4]) begin
      tx_src_port <= slot_src_port[tx_slot[4]];
      tx_dst_port <= slot_dst_port[tx_slot[4]];
    end
  end

  // header bytes in groups of eight, selected over two pipeline stages
  logic [7:0]  header_bytes [64];
  logic [63:0] header_words [8];

  always_comb begin
    for (int k = 0; k < 64; k++) header_bytes[k] = 8'h00;
    header_bytes[0] = cfg.host_mac[47:40];
    header_bytes[1] = cfg.host_mac[39:32];
    header_bytes[2] = cfg.host_mac[31:24];
    header_bytes[3] = cfg.host_mac[23:16];
    header_bytes[4] = cfg.host_mac[15:8];
    header_bytes[5] = cfg.host_mac[7:0];
    header_bytes[6] = cfg.board_mac[47:40];
    header_bytes[7] = cfg.board_mac[39:32];
    header_bytes[8] = cfg.board_mac[31:24];
    header_bytes[9] = cfg.board_mac[23:16];
    header_bytes[10] = cfg.board_mac[15:8];
    header_bytes[11] = cfg.board_mac[7:0];
    header_bytes[12] = 8'h08;
    header_bytes[14] = 8'h45;
    header_bytes[16] = tx_total[15:8];
    header_bytes[17] = tx_total[7:0];
    header_bytes[20] = 8'h40;
    header_bytes[22] = 8'h40;
    header_bytes[23] = 8'h06;
    header_bytes[24] = tx_ip_csum[15:8];
    header_bytes[25] = tx_ip_csum[7:0];
    header_bytes[26] = tx_board_ip[31:24];
    header_bytes[27] = tx_board_ip[23:16];
    header_bytes[28] = tx_board_ip[15:8];
    header_bytes[29] = tx_board_ip[7:0];
    header_bytes[30] = tx_host_ip[31:24];
    header_bytes[31] = tx_host_ip[23:16];
    header_bytes[32] = tx_host_ip[15:8];
    header_bytes[33] = tx_host_ip[7:0];
    header_bytes[34] = tx_src_port[15:8];
    header_bytes[35] = tx_src_port[7:0];
    header_bytes[36] = tx_dst_port[15:8];
    header_bytes[37] = tx_dst_port[7:0];
    header_bytes[38] = tx_seq[31:24];
    header_bytes[39] = tx_seq[23:16];
    header_bytes[40] = tx_seq[15:8];
    header_bytes[41] = tx_seq[7:0];
    header_bytes[42] = tx_ack[31:24];
    header_bytes[43] = tx_ack[23:16];
    header_bytes[44] = tx_ack[15:8];
    header_bytes[45] = tx_ack[7:0];
    header_bytes[46] = tx_syn ? 8'h70 : 8'h50;
    header_bytes[47] = tx_flags;
    header_bytes[50] = tx_tcp_csum[15:8];
    header_bytes[51] = tx_tcp_csum[7:0];
    header_bytes[54] = 8'h02;
    header_bytes[55] = 8'h04;
    header_bytes[56] = 8'h05;
    header_bytes[57] = 8'hB4;
    header_bytes[58] = 8'h01;
    header_bytes[59] = 8'h03;
    header_bytes[60] = 8'h03;
  end

  for (genvar g = 0; g < 8; g++) begin : g_header_word
    for (genvar j = 0; j < 8; j++) begin : g_byte
      assign header_words[g][8*j +: 8] = header_bytes[8*g + j];
    end
  end

  always_ff @(posedge clk125 or posedge rst)
    if (rst) begin
      send_slot  <= 1'b0;
      sending    <= 1'b0;
      draining   <= 1'b0;
      slot_clear <= 1'b0;
      valid_q0   <= 1'b0;
      valid_q1   <= 1'b0;
      valid_q2   <= 1'b0;
    end else begin
      slot_clear <= 1'b0;
      valid_q0   <= issue;
      valid_q1   <= valid_q0;
      valid_q2   <= valid_q1;
      sending    <= sending_next;
      draining   <= draining_next;

      // free the slot once its last byte is taken
      if (tx_done) begin
        slot_clear <= 1'b1;
        send_slot  <= ~send_slot;
      end
    end

  always_ff @(posedge clk125) begin
    // set up the next frame while none is sent
    if (tx_idle[5]) begin
      in_header   <= 1'b1;
      gen_index   <= '0;
      header_end  <= slot_syn[tx_slot[5]] ? 6'd61 : 6'd53;
      gen_stop    <= (slot_syn[tx_slot[5]] ? 11'd60 : 11'd52) + slot_len[tx_slot[5]];
      issue_last  <= 1'b0;
      payload_ptr <= {8'd0, slot_shift[tx_slot[5]]};

    // issue header bytes, then slot bytes
    // mark the last byte a cycle ahead, from the one before it
    end else if (issue) begin
      gen_index  <= gen_index + 1'b1;
      issue_last <= gen_index == gen_stop;
      if (!in_header) payload_ptr <= payload_ptr + 1'b1;
      if (in_header && gen_index[5:0] == header_end) in_header <= 1'b0;
    end
    last_q0        <= issue && issue_last;
    header_q0      <= in_header;
    header_lane_q0 <= gen_index[2:0];
    lane_q0        <= payload_ptr[2:0];
    last_q1        <= last_q0;
    header_q1      <= header_q0;
    header_q1_byte <= header_word_q0[8*header_lane_q0 +: 8];
    last_q2        <= last_q1;
  end

  // The header word is selected by a one-hot copy of the word count,
  // decoded a cycle ahead, two copies for the two halves of the word, and
  // the payload byte by two copies of the lane.
  logic [2:0]      word_next;
  logic [1:0][7:0] word_pick;
  logic [1:0][2:0] lane_q1;

  assign word_next = tx_idle[5] ? 3'd0 : issue ? 3'((gen_index[5:0] + 6'd1) >> 3) : gen_index[5:3];

  for (genvar half = 0; half < 2; half++) begin : g_word_pick
    logic [31:0] word_half;

    for (genvar word = 0; word < 8; word++) begin : g_word
      (* keep *) always_ff @(posedge clk125)
        word_pick[half][word] <= word_next == 3'(word);
    end

    always_comb begin
      word_half = '0;
      for (int word = 0; word < 8; word++)
        word_half = word_half | ({32{word_pick[half][word]}} & header_words[word][32*half +: 32]);
    end

    always_ff @(posedge clk125) header_word_q0[32*half +: 32] <= word_half;
  end

  for (genvar half = 0; half < 2; half++) begin : g_half
    for (genvar bit_index = 0; bit_index < 3; bit_index++) begin : g_lane
      (* keep *) always_ff @(posedge clk125)
        lane_q1[half][bit_index] <= lane_q0[bit_index];
    end

    always_ff @(posedge clk125)
      out_byte_q2[4*half +: 4] <= header_q1 ? header_q1_byte[4*half +: 4] :
                                              ram_data[8*lane_q1[half] + 4*half +: 4];
  end

  always_ff @(posedge clk125 or posedge rst)
    if (rst) slot_full <= '0;
    else begin
      if (slot_set)   slot_full[fill_slot ^ 1'b1] <= 1'b1;
      if (slot_clear) slot_full[send_slot ^ 1'b1] <= 1'b0;
    end

  logic [8:0] out_word;
  net_fifo #(.WIDTH(9), .ADDR_BITS(OUT_BITS), .OUTPUT_REG(1'b1)) u_out (
    .clk(clk125), .rst(rst),
    .wr_valid(valid_q2),
    .wr_data({last_q2, out_byte_q2}),
    .rd_valid(tx_valid), .rd_ready(tx_ready), .rd_data(out_word),
    .count(out_count));

  assign tx_data = out_word[7:0];
  assign tx_last = out_word[8];

endmodule
