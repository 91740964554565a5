// Fragment router testbench
`timescale 1ns/1ps

module tb_frag_router;
  import readout_pkg::*;

  localparam int CLEAR    = 4096;
  localparam int FED_TICK = 250;
  localparam int MS       = 4 * FED_TICK;
  localparam int USABLE   = RING_BYTES - ANCHOR_RESERVE;
  localparam int REF_SIZE = 262144;

  logic clk = 1'b0;
  logic rst = 1'b0;
  always #4 clk = ~clk;
  initial #1 rst = 1'b1;

  // router ports
  logic [7:0]        lane_frag_ready = '0;
  logic [7:0]        lane_rd_req;
  logic [7:0]        lane_rd_valid = '0;
  logic [7:0][63:0]  lane_rd_data = '0;
  logic [7:0]        lane_rd_frag_end;
  logic [7:0][9:0]   lane_level = '0;
  logic              st_we = 1'b0;
  logic [7:0]        st_addr = '0;
  logic [8:0]        st_wdata = '0;
  logic [8:0]        st_rdata;
  logic              wr_valid, wr_ready, wr_done, init_done;
  sram_wr_t          wr;
  logic [3:0]        engine_ready = '0;
  logic [3:0]        upd_valid;
  logic [3:0]        upd_ready = '0;
  ring_upd_t [3:0]   upd;
  logic [3:0]        una_valid = '0;
  logic [3:0]        una_ready;
  una_upd_t [3:0]    una = '0;
  logic [3:0]        anc_req = '0;
  logic [3:0]        anc_gnt;
  logic [3:0][4:0]   anc_conn = '0;
  logic [3:0][6:0]   anc_block = '0;
  logic [3:0]        anc_valid;
  logic [16:0]       anc_offset;
  logic [63:0]       anc_tail, anc_una;
  logic [1:0]        throttle;
  logic              cnt_disabled_streams, cnt_seq_gaps;

  // stager read ports of the controller
  logic [3:0]        rd_valid = '0;
  logic [3:0]        rd_ready;
  sram_rd_t [3:0]    rd = '0;
  logic              ret_valid;
  logic [1:0]        ret_port;
  logic [63:0]       ret_data;
  logic [7:0]        ret_perr;

  frag_router #(.FED_TICK(FED_TICK)) dut (
    .clk(clk), .rst(rst),
    .lane_frag_ready(lane_frag_ready), .lane_rd_req(lane_rd_req), .lane_rd_valid(lane_rd_valid),
    .lane_rd_data(lane_rd_data), .lane_rd_frag_end(lane_rd_frag_end), .lane_level(lane_level),
    .st_we(st_we), .st_addr(st_addr), .st_wdata(st_wdata), .st_rdata(st_rdata),
    .wr_valid(wr_valid), .wr_ready(wr_ready), .wr(wr), .wr_done(wr_done), .init_done(init_done),
    .engine_ready(engine_ready), .upd_valid(upd_valid), .upd_ready(upd_ready), .upd(upd),
    .una_valid(una_valid), .una_ready(una_ready), .una(una),
    .anc_req(anc_req), .anc_gnt(anc_gnt), .anc_conn(anc_conn), .anc_block(anc_block),
    .anc_valid(anc_valid), .anc_offset(anc_offset), .anc_tail(anc_tail), .anc_una(anc_una),
    .throttle(throttle), .cnt_disabled_streams(cnt_disabled_streams), .cnt_seq_gaps(cnt_seq_gaps)
  );

  wire        a_clk, a_ce_n, a_we_n, b_clk, b_ce_n, b_we_n;
  wire [18:0] a_addr, b_addr;
  wire [35:0] a_dq, b_dq;
  wire [3:0]  a_bw_n, b_bw_n;

  sram_ctrl #(.CLEAR_WORDS(CLEAR)) ctrl (
    .clk(clk), .rst(rst),
    .wr_valid(wr_valid), .wr_ready(wr_ready), .wr(wr), .wr_done(wr_done),
    .rd_valid(rd_valid), .rd_ready(rd_ready), .rd(rd),
    .ret_valid(ret_valid), .ret_port(ret_port), .ret_data(ret_data), .ret_perr(ret_perr),
    .init_done(init_done),
    .sram_a_clk(a_clk), .sram_a_addr(a_addr), .sram_a_dq(a_dq),
    .sram_a_ce_n(a_ce_n), .sram_a_we_n(a_we_n), .sram_a_bw_n(a_bw_n),
    .sram_b_clk(b_clk), .sram_b_addr(b_addr), .sram_b_dq(b_dq),
    .sram_b_ce_n(b_ce_n), .sram_b_we_n(b_we_n), .sram_b_bw_n(b_bw_n)
  );

  sram_model #(.SEED(31)) chip_a (.clk(a_clk), .addr(a_addr), .dq(a_dq), .ce_n(a_ce_n), .we_n(a_we_n), .bw_n(a_bw_n));
  sram_model #(.SEED(47)) chip_b (.clk(b_clk), .addr(b_addr), .dq(b_dq), .ce_n(b_ce_n), .we_n(b_we_n), .bw_n(b_bw_n));

  // results
  int passed = 0;
  int failed = 0;
  int seed = 9;

  task automatic check(input string name, input bit ok);
    if (ok) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s", name);
    end
  endtask

  function automatic logic [7:0] sram_byte(input int conn, input longint offset);
    int address;
    int lane;
    logic [35:0] w;
    address = conn * 16384 + int'((offset % RING_BYTES) / 8);
    lane = int'(offset % 8);
    w = (lane < 4) ? chip_a.peek(address) : chip_b.peek(address);
    return w[9 * (lane % 4) +: 8];
  endfunction

  // reference streams and record boundaries per connection
  bit [7:0] ref_bytes [0:32 * REF_SIZE - 1];
  longint   ref_len [32];
  longint   rec_start [32][0:1023];
  int       rec_count [32];
  bit [8:0] table_shadow [256];
  int       seq_next [256];
  int       align_seen [32][8];
  bit       len_min_seen = 0, len_max_seen = 0;

  // Connection 31 starts just below 2^32 so that its una crosses that
  // boundary, and the reference keeps offsets relative to each start.
  localparam longint HIGH_START = 64'h1_0000_0000 - 3000;
  longint   base [32];

  function automatic int ref_index(input int conn, input longint offset);
    return conn * REF_SIZE + int'(offset - base[conn]);
  endfunction

  // lane FIFO models
  logic [63:0] lane_words [8][0:65535];
  int lane_pushed [8];
  int lane_frags [8];
  int lane_frag_last [8][0:1023];
  int lane_read [8];
  int lane_frags_read [8];
  int lane_errors = 0;
  int level_force [8];
  logic [63:0] lane_pipe0 [8];
  logic [63:0] lane_pipe1 [8];
  logic [7:0]  lane_valid0 = '0;

  initial
    for (int l = 0; l < 8; l++) begin
      lane_pushed[l] = 0;
      lane_frags[l] = 0;
      lane_read[l] = 0;
      lane_frags_read[l] = 0;
      level_force[l] = -1;
    end

  always @(posedge clk) begin
    for (int l = 0; l < 8; l++) begin
      lane_rd_valid[l] <= lane_valid0[l];
      lane_rd_data[l]  <= lane_pipe0[l];
      lane_valid0[l]   <= 1'b0;
      if (lane_rd_req[l]) begin
        if (lane_read[l] >= lane_pushed[l] || lane_frags_read[l] >= lane_frags[l]) begin
          $display("%t lane %0d read beyond its committed fragments", $realtime, l);
          lane_errors++;
        end
        if (lane_rd_frag_end[l] !== (lane_read[l] == lane_frag_last[l][lane_frags_read[l] % 1024])) begin
          $display("%t lane %0d rd_frag_end wrong at word %0d", $realtime, l, lane_read[l]);
          lane_errors++;
        end
        lane_valid0[l] <= 1'b1;
        lane_pipe0[l]  <= lane_words[l][lane_read[l] % 65536];
        if (lane_read[l] == lane_frag_last[l][lane_frags_read[l] % 1024]) lane_frags_read[l]++;
        lane_read[l]++;
      end
      lane_frag_ready[l] <= lane_frags_read[l] < lane_frags[l];
      lane_level[l]      <= (level_force[l] >= 0) ? 10'(level_force[l])
                          : 10'((lane_pushed[l] - lane_read[l] > 1023) ? 1023 : lane_pushed[l] - lane_read[l]);
    end
  end

  // build one fragment, queue it on its lane and extend the reference
  task automatic push_record(input int lane, input int stream, input int payload, input int seq_skip);
    int     length, words, conn;
    bit [7:0] b [0:1039];
    logic [63:0] w;
    length = payload + 8;
    b[0] = 8'(stream);
    b[1] = 8'(seq_next[stream] + seq_skip);
    seq_next[stream] = seq_next[stream] + seq_skip + 1;
    b[2] = 8'(payload >> 8);
    b[3] = 8'(payload);
    for (int i = 4; i < length; i++) b[i] = 8'($random(seed));
    words = (length + 7) / 8;
    for (int i = 0; i < words; i++) begin
      for (int k = 0; k < 8; k++) w[8*k +: 8] = (8*i + k < length) ? b[8*i + k] : 8'h00;
      lane_words[lane][(lane_pushed[lane] + i) % 65536] = w;
    end
    lane_frag_last[lane][lane_frags[lane] % 1024] = lane_pushed[lane] + words - 1;
    lane_pushed[lane] += words;
    lane_frags[lane]++;
    if (table_shadow[stream][8]) begin
      conn = table_shadow[stream][4:0];
      rec_start[conn][rec_count[conn] % 1024] = ref_len[conn];
      rec_count[conn]++;
      align_seen[conn][ref_len[conn] % 8]++;
      if (length == 64)   len_min_seen = 1;
      if (length == 1032) len_max_seen = 1;
      for (int i = 0; i < length; i++) ref_bytes[ref_index(conn, ref_len[conn] + i)] = b[i];
      ref_len[conn] += length;
    end
  endtask

  // engines: updates in, una out
  longint pub_tail [32];
  longint acked [32];
  bit     ack_enable [32];
  int     sync_expect [4];
  int     engine_errors = 0;
  int     upd_count [4];
  int     r2_checked = 0;
  int     max_used = 0;
  bit     stager_load = 1'b0;

  bit acks_on = 1'b1;

  // restart every stream offset at zero
  task automatic clear_reference();
    for (int c = 0; c < 32; c++) begin
      base[c] = 0;
      pub_tail[c] = 0;
      acked[c] = 0;
      ack_enable[c] = 1;
      ref_len[c] = 0;
      rec_count[c] = 0;
      for (int k = 0; k < 8; k++) align_seen[c][k] = 0;
    end
  endtask

  initial clear_reference();

  initial for (int s = 0; s < 256; s++) begin
    table_shadow[s] = (s < 32) ? 9'(256 + s) : 9'd0;
    seq_next[s] = 0;
  end

  // expect eight syncs after init_done and after every rising engine_ready
  logic [3:0] ready_q = '0;
  logic       init_q = 1'b0;
  always @(posedge clk) begin
    for (int p = 0; p < 4; p++)
      if ((engine_ready[p] && !ready_q[p]) || (init_done && !init_q)) sync_expect[p] = 8'hff;
    ready_q <= engine_ready;
    init_q  <= init_done;
  end

  initial for (int p = 0; p < 4; p++) begin
    sync_expect[p] = 0;
    upd_count[p] = 0;
  end

  task automatic take_update(input int p, input ring_upd_t u);
    int c;
    logic [31:0] step;
    longint t;
    // extend the 32-bit tail from the last one published
    c = 8 * p + u.conn;
    step = u.tail - 32'(pub_tail[c]);
    t = pub_tail[c] + longint'({32'd0, step});
    upd_count[p]++;
    if (sync_expect[p] != 0) begin
      if (!u.sync || !sync_expect[p][u.conn]) begin
        $display("%t port %0d: update for conn %0d before its syncs were complete", $realtime, p, c);
        engine_errors++;
      end
      if (u.una !== 32'(acked[c])) begin
        $display("%t conn %0d: sync una %h, expected %h", $realtime, c, u.una, 32'(acked[c]));
        engine_errors++;
      end
      sync_expect[p][u.conn] = 1'b0;
    end else if (u.sync) begin
      $display("%t port %0d: unexpected sync", $realtime, p);
      engine_errors++;
    end
    if (t < pub_tail[c] || t > ref_len[c]) begin
      $display("%t conn %0d: tail %0d outside %0d..%0d", $realtime, c, t, pub_tail[c], ref_len[c]);
      engine_errors++;
    end else begin
      // every byte below a published tail must already be in SRAM
      for (longint o = pub_tail[c]; o < t; o++)
        if (sram_byte(c, o) !== ref_bytes[ref_index(c, o)]) begin
          if (engine_errors < 10)
            $display("%t conn %0d: tail %0d published before byte %0d was in SRAM", $realtime, c, t, o);
          engine_errors++;
          break;
        end
      r2_checked++;
      pub_tail[c] = t;
    end
    if (t - acked[c] > USABLE) begin
      $display("%t conn %0d: %0d bytes unacknowledged, more than the ring allows", $realtime, c, t - acked[c]);
      engine_errors++;
    end
    if (t - acked[c] > max_used) max_used = int'(t - acked[c]);
  endtask

  for (genvar p = 0; p < 4; p++) begin : g_engine
    // take updates at random
    always @(posedge clk) begin
      if (upd_valid[p] && upd_ready[p]) take_update(p, upd[p]);
      upd_ready[p] <= engine_ready[p] && ($unsigned($random(seed)) % 4 != 0);
    end

    // acknowledge published bytes after a while
    initial begin
      int c;
      longint sent;
      forever begin
        repeat (20 + $unsigned($random(seed)) % 40) @(posedge clk);
        c = 8 * p + ($unsigned($random(seed)) % 8);
        if (acks_on && engine_ready[p] && ack_enable[c] && acked[c] < pub_tail[c]) begin
          sent = pub_tail[c];
          una_valid[p]     <= 1'b1;
          una[p].conn      <= 3'(c % 8);
          una[p].una       <= 32'(sent);
          @(posedge clk);
          while (!una_ready[p]) @(posedge clk);
          acked[c] = sent;
          una_valid[p] <= 1'b0;
        end
      end
    end

    // stager reads that compete with the router writes
    initial begin
      forever begin
        @(posedge clk);
        if (stager_load) begin
          rd_valid[p]    <= 1'b1;
          rd[p].addr     <= 19'($unsigned($random(seed)));
          rd[p].words    <= 9'd256;
          @(posedge clk);
          while (!rd_ready[p]) @(posedge clk);
          rd_valid[p] <= 1'b0;
        end
      end
    end
  end

  // transfers accepted while the router is in reset or sweeping
  bit reset_window = 1'b0;
  int reset_accepts = 0;
  always @(posedge clk)
    if (reset_window && ((una_valid & una_ready) != 0 || anc_gnt != 0 || lane_rd_req != 0
                         || (wr_valid && wr_ready) || (upd_valid & upd_ready) != 0)) begin
      if (reset_accepts < 5) $display("%t transfer accepted during reset", $realtime);
      reset_accepts++;
    end

  // counter pulses
  int disabled_count = 0, gap_count = 0;
  always @(posedge clk) begin
    if (cnt_disabled_streams) disabled_count++;
    if (cnt_seq_gaps)         gap_count++;
  end

  // throttle history
  int throttle_cycles [2];
  initial begin
    throttle_cycles[0] = 0;
    throttle_cycles[1] = 0;
  end
  always @(posedge clk)
    for (int k = 0; k < 2; k++) if (throttle[k]) throttle_cycles[k]++;

  task automatic table_write(input int stream, input bit [8:0] entry);
    @(posedge clk);
    st_we    <= 1'b1;
    st_addr  <= 8'(stream);
    st_wdata <= entry;
    @(posedge clk);
    st_we <= 1'b0;
    table_shadow[stream] = entry;
  endtask

  task automatic wait_written(input int limit);
    int n;
    bit done;
    n = 0;
    done = 0;
    while (!done && n < limit) begin
      @(posedge clk);
      n++;
      done = 1;
      for (int c = 0; c < 32; c++) if (pub_tail[c] != ref_len[c] && ack_enable[c]) done = 0;
    end
  endtask

  task automatic wait_conn(input int conn, input int limit);
    for (int n = 0; n < limit && pub_tail[conn] != ref_len[conn]; n++) @(posedge clk);
  endtask

  task automatic wait_acked(input int limit);
    int n;
    bit done;
    n = 0;
    done = 0;
    while (!done && n < limit) begin
      @(posedge clk);
      n++;
      done = 1;
      for (int c = 0; c < 32; c++) if (acked[c] != pub_tail[c] && ack_enable[c]) done = 0;
    end
  endtask

  task automatic anchor_lookup(input int p, input int conn, input int block,
                               output int offset, output longint tail, output longint una_value);
    @(posedge clk);
    anc_req[p]   <= 1'b1;
    anc_conn[p]  <= 5'(conn);
    anc_block[p] <= 7'(block);
    @(posedge clk);
    while (!anc_gnt[p]) @(posedge clk);
    anc_req[p] <= 1'b0;
    while (!anc_valid[p]) @(posedge clk);
    offset    = anc_offset;
    tail      = anc_tail;
    una_value = anc_una;
  endtask

  // expected anchor of a block, from the record list
  function automatic int expected_anchor(input int conn, input int block);
    int result;
    longint s, e, boundary;
    result = -1;
    for (int k = 0; k < rec_count[conn]; k++) begin
      s = rec_start[conn][k % 1024];
      e = (k + 1 < rec_count[conn]) ? rec_start[conn][(k + 1) % 1024] : ref_len[conn];
      for (longint o = ((s + 1023) / 1024) * 1024; o < e; o += 1024)
        if (((o % RING_BYTES) / 1024) == block) result = int'(s % RING_BYTES);
    end
    return result;
  endfunction

  int sent_phase_start;
  bit inject = 1'b0;

  initial begin
    if ($test$plusargs("inject")) inject = 1'b1;
    repeat (5) @(posedge clk);
    rst <= 1'b0;
    engine_ready <= 4'hf;

    // start connection 31 just below 2^32, after the sweep and before init_done
    wait (!dut.sweep);
    @(negedge clk);
    dut.tail_mem[31]  = HIGH_START;
    dut.wtail_mem[31] = 18'(HIGH_START);
    dut.used_mem[31]  = '0;
    dut.una_mem[31]   = 32'(HIGH_START);
    base[31]     = HIGH_START;
    pub_tail[31] = HIGH_START;
    acked[31]    = HIGH_START;
    ref_len[31]  = HIGH_START;
    ack_enable[31] = 0;

    $display("test: syncs after init_done");
    wait (init_done);
    repeat (400) @(posedge clk);
    check("eight syncs per port after init_done", sync_expect[0] == 0 && sync_expect[1] == 0
          && sync_expect[2] == 0 && sync_expect[3] == 0 && engine_errors == 0);
    begin
      st_addr <= 8'd5;
      repeat (3) @(posedge clk);
      check("stream 5 maps to connection 5, enabled", st_rdata == 9'h105);
      st_addr <= 8'd40;
      repeat (3) @(posedge clk);
      check("stream 40 disabled", st_rdata[8] == 1'b0);
    end

    // every length class and alignment on every lane
    $display("test: records of 64 to 1032 bytes on all lanes, stagers reading");
    stager_load = 1'b1;
    for (int r = 0; r < 40; r++)
      for (int l = 0; l < 8; l++) begin
        int payload;
        if (r == 0)      payload = 56;
        else if (r == 1) payload = 1024;
        else if (r < 10) payload = 56 + r - 2;
        else             payload = 56 + $unsigned($random(seed)) % 969;
        push_record(l, 4 * l + r % 4, payload, 0);
      end
    wait_written(200000);
    stager_load = 1'b0;
    check("all records published under read load", engine_errors == 0 && lane_errors == 0);
    $display("tails checked against SRAM contents at publication: %0d", r2_checked);
    check("record lengths 64 and 1032 written", len_min_seen && len_max_seen);

    // the fault injection run stops after the first traffic phase
    if (!inject) begin
      // ring wrap on connection 0
      $display("test: ring wrap on connection 0");
      for (int r = 0; r < 200; r++) push_record(0, 0, (r % 3 == 0) ? 1024 : 56 + $unsigned($random(seed)) % 969, 0);
      wait_written(400000);
      wait_acked(20000);
      check("connection 0 wrapped its ring", ref_len[0] > RING_BYTES && pub_tail[0] == ref_len[0]);
      begin
        bit all_aligned;
        all_aligned = 1;
        for (int k = 0; k < 8; k++) if (align_seen[0][k] == 0) all_aligned = 0;
        check("records started at every tail alignment of connection 0", all_aligned);
      end

      // anchors
      $display("test: anchor lookups");
      begin
        int bad, offset, expected;
        longint tail, una_value;
        bad = 0;
        for (int b = 0; b < 128; b++) begin
          anchor_lookup(b % 4, 0, b, offset, tail, una_value);
          expected = expected_anchor(0, b);
          if (expected < 0) bad++;
          if (offset != expected || tail != pub_tail[0] || una_value != acked[0]) begin
            if (bad < 5) $display("conn 0 block %0d: anchor %0d tail %0d una %0d, expected %0d %0d %0d",
                                  b, offset, tail, una_value, expected, pub_tail[0], acked[0]);
            bad++;
          end
        end
        for (int c = 1; c < 32; c += 5)
          for (longint o = ((base[c] + 1023) / 1024) * 1024; o < ref_len[c]; o += 1024) begin
            int b;
            b = int'((o % RING_BYTES) / 1024);
            anchor_lookup(c % 4, c, b, offset, tail, una_value);
            expected = expected_anchor(c, b);
            if (expected < 0) bad++;
            if (offset != expected || tail != pub_tail[c] || una_value != acked[c]) begin
              if (bad < 5) $display("conn %0d block %0d: anchor %0d, expected %0d", c, b, offset, expected);
              bad++;
            end
          end
        check("anchors, tail and una from the lookup port", bad == 0);
      end

      // una below 2^32 while the tail is above, then both above
      $display("test: una extended to 64 bits across 2^32");
      begin
        int offset;
        longint tail, una_value;
        check("connection 31 tail has passed 2^32 with una below it",
              pub_tail[31] > 64'h1_0000_0000 && acked[31] < 64'h1_0000_0000);
        anchor_lookup(3, 31, int'((64'h1_0000_0000 % RING_BYTES) / 1024), offset, tail, una_value);
        check("lookup gives una below 2^32 and tail above", tail == pub_tail[31] && una_value == acked[31]);
        ack_enable[31] = 1;
        wait_acked(20000);
        anchor_lookup(3, 31, int'((64'h1_0000_0000 % RING_BYTES) / 1024), offset, tail, una_value);
        check("una update past 2^32 is extended from the tail", acked[31] > 64'h1_0000_0000
              && tail == pub_tail[31] && una_value == acked[31]);
      end

      // free-space stall and the throttle it causes
      $display("test: free-space stall on connection 4");
      ack_enable[4] = 0;
      level_force[1] = 0;
      wait_acked(20000);
      throttle_cycles[1] = 0;
      level_force[5] = 0;
      for (int r = 0; r < 140; r++) push_record(1, 4, 1024, 0);
      for (int r = 0; r < 20; r++) push_record(5, 20 + r % 4, 500, 0);
      repeat (60000) @(posedge clk);
      check("connection 4 stops below the usable ring", ref_len[4] - pub_tail[4] > 0 && pub_tail[4] - acked[4] <= USABLE
            && pub_tail[4] - acked[4] > USABLE - 1032);
      check("other cable keeps flowing while lane 1 waits", pub_tail[20] == ref_len[20] && pub_tail[23] == ref_len[23]);
      check("left throttle on while connection 4 is full", throttle[0] == 1'b1);
      check("right throttle off", throttle[1] == 1'b0 && throttle_cycles[1] == 0);
      ack_enable[4] = 1;
      level_force[1] = -1;
      level_force[5] = -1;
      wait_written(400000);
      wait_acked(20000);
      repeat (100) @(posedge clk);
      check("connection 4 resumes and completes", pub_tail[4] == ref_len[4] && engine_errors == 0);
      check("left throttle off once space returns", throttle[0] == 1'b0);

      // throttle from a lane FIFO level
      $display("test: throttle from lane FIFO level");
      level_force[6] = 257;
      repeat (5) @(posedge clk);
      check("right throttle on above 256 words", throttle[1] == 1'b1 && throttle[0] == 1'b0);
      level_force[6] = 256;
      repeat (5) @(posedge clk);
      check("right throttle off at 256 words", throttle[1] == 1'b0);
      level_force[6] = -1;

      // fed window ends one millisecond after the last record
      $display("test: throttle follows only connections fed in the last millisecond");
      ack_enable[8] = 0;
      for (int r = 0; r < 124; r++) push_record(2, 8, 1024, 0);
      wait_conn(8, 200000);
      repeat (20) @(posedge clk);
      check("left throttle on for connection 8 below the headroom", throttle[0] == 1'b1);
      repeat (MS + MS / 4 + 10) @(posedge clk);
      check("left throttle off after the fed window", throttle[0] == 1'b0);
      ack_enable[8] = 1;
      wait_acked(20000);

      // disabled streams and sequence gaps
      $display("test: disabled stream and sequence gap counters");
      table_write(9, 9'h009);
      push_record(2, 9, 100, 0);
      push_record(2, 9, 200, 0);
      push_record(2, 10, 300, 3);
      push_record(2, 10, 300, 0);
      push_record(2, 11, 300, 0);
      wait_written(20000);
      repeat (50) @(posedge clk);
      check("two disabled fragments counted", disabled_count == 2);
      check("one sequence gap counted", gap_count == 1);
      table_write(9, 9'h109);
      push_record(2, 9, 120, 0);
      wait_written(20000);
      check("stream 9 resumes after it is enabled again", pub_tail[9] == ref_len[9]);

      // remap stream 12 while its record is being written
      $display("test: stream table write while a record of the stream is in flight");
      begin
        longint before12, before13;
        bit seen;
        wait_written(20000);
        before12 = ref_len[12];
        before13 = ref_len[13];
        push_record(3, 12, 1024, 0);
        seen = 0;
        for (int n = 0; n < 5000 && !seen; n++) begin
          @(posedge clk);
          seen = wr_valid && wr.addr[18:14] == 5'd12;
        end
        table_write(12, 9'h10d);
        push_record(3, 12, 300, 0);
        wait_written(20000);
        check("record in flight finishes under the old entry", seen && ref_len[12] == before12 + 1032
              && pub_tail[12] == ref_len[12]);
        check("next record of the stream uses the new entry", ref_len[13] == before13 + 308
              && pub_tail[13] == ref_len[13]);
        table_write(12, 9'h10c);
      end

      // engine reset of port 2
      $display("test: engine of port 2 drops out and returns");
      engine_ready[2] <= 1'b0;
      for (int r = 0; r < 10; r++) push_record(4, 16 + r % 4, 300, 0);
      repeat (3000) @(posedge clk);
      engine_ready[2] <= 1'b1;
      wait_written(50000);
      for (int n = 0; n < 1000 && sync_expect[2] != 0; n++) @(posedge clk);
      check("port 2 syncs first after engine_ready rises, then continues", sync_expect[2] == 0
            && engine_errors == 0 && pub_tail[16] == ref_len[16]);
    end

    if (!inject) begin
      // clk125 reset in mid-traffic, then every port used in the first cycle after it
      $display("test: clk125 reset in mid-traffic, access in the first cycle after it");
      acks_on = 0;
      repeat (200) @(posedge clk);
      for (int r = 0; r < 6; r++)
        for (int l = 0; l < 8; l++) push_record(l, 4 * l + r % 4, 300 + 50 * r, 0);
      repeat (300) @(posedge clk);
      reset_window = 1;
      rst <= 1'b1;
      repeat (4) @(posedge clk);

      // the lane FIFO read sides restart empty and every offset restarts at zero
      for (int l = 0; l < 8; l++) begin
        lane_read[l] = lane_pushed[l];
        lane_frags_read[l] = lane_frags[l];
      end
      clear_reference();
      for (int s = 0; s < 256; s++) table_shadow[s] = (s < 32) ? 9'(256 + s) : 9'd0;
      push_record(0, 0, 200, 0);
      @(posedge clk);
      rst          <= 1'b0;
      una_valid[0] <= 1'b1;
      una[0].conn  <= 3'd1;
      una[0].una   <= 32'd0;
      anc_req[1]   <= 1'b1;
      anc_conn[1]  <= 5'd8;
      anc_block[1] <= 7'd0;
      st_we        <= 1'b1;
      st_addr      <= 8'd40;
      st_wdata     <= 9'h102;
      @(posedge clk);
      st_we <= 1'b0;
      wait (init_done);
      reset_window = 0;
      check("no port accepts a transfer before init_done", reset_accepts == 0);

      // the una offered since the first cycle is taken once the router runs
      for (int n = 0; n < 100 && !una_ready[0]; n++) @(posedge clk);
      check("una offered in the first cycle is taken after init_done", una_ready[0] == 1'b1);
      @(posedge clk);
      una_valid[0] <= 1'b0;

      // the lookup asked for in the first cycle returns the cleared row
      begin
        int n;
        for (n = 0; n < 100 && !anc_gnt[1]; n++) @(posedge clk);
        @(posedge clk);
        anc_req[1] <= 1'b0;
        for (n = 0; n < 100 && !anc_valid[1]; n++) @(posedge clk);
        check("lookup asked in the first cycle answers tail 0 and una 0", anc_valid[1] && anc_tail == 0 && anc_una == 0);
      end

      // a table write during the sweep is lost, one after it holds
      st_addr <= 8'd40;
      repeat (3) @(posedge clk);
      check("table write in the first cycle after reset is lost to the sweep", st_rdata[8] == 1'b0);
      table_write(40, 9'h102);
      st_addr <= 8'd40;
      repeat (3) @(posedge clk);
      check("table write after init_done holds", st_rdata == 9'h102);
      table_write(40, 9'h000);

      acks_on = 1;
      for (int r = 0; r < 4; r++)
        for (int l = 0; l < 8; l++) push_record(l, 4 * l + r % 4, 56 + 97 * r, 0);
      wait_written(100000);
      wait_acked(20000);
      for (int n = 0; n < 1000 && (sync_expect[0] | sync_expect[1] | sync_expect[2] | sync_expect[3]) != 0; n++)
        @(posedge clk);
      check("syncs and records from offset 0 after the reset", sync_expect[0] == 0 && sync_expect[1] == 0
            && sync_expect[2] == 0 && sync_expect[3] == 0 && pub_tail[0] == ref_len[0] && ref_len[0] > 0
            && engine_errors == 0 && lane_errors == 0);
    end

    // SRAM contents byte for byte
    $display("test: SRAM contents against the reference");
    if (inject) chip_b.flip(4 * 16384 + 3, 2);
    begin
      int bad;
      bad = 0;
      for (int c = 0; c < 32; c++) begin
        longint first;
        first = (ref_len[c] - base[c] > RING_BYTES) ? ref_len[c] - RING_BYTES : base[c];
        for (longint o = first; o < ref_len[c]; o++)
          if (sram_byte(c, o) !== ref_bytes[ref_index(c, o)]) begin
            if (bad < 5) $display("conn %0d offset %0d: SRAM %h, reference %h", c, o, sram_byte(c, o), ref_bytes[ref_index(c, o)]);
            bad++;
          end
      end
      check("every stored byte equals the reference", bad == 0);
    end
    check("no lane protocol error", lane_errors == 0);
    check("no engine channel error", engine_errors == 0);
    check("SRAM pin timing and contention", chip_a.errors == 0 && chip_b.errors == 0);
    $display("largest ring use seen: %0d bytes", max_used);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #4ms;
    $display("FAIL time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
