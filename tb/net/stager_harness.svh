// Segment stager bench harness, included in the body of each stager bench

  import tb_net_pkg::*;

  localparam int PORT = 2;
  localparam logic [47:0] HOST_MAC  = 48'h02_00_00_00_01_02;
  localparam logic [47:0] BOARD_MAC = 48'h02_00_00_00_00_02;
  localparam logic [31:0] BOARD_IP  = 32'h0A_01_02_02;
  localparam logic [31:0] HOST_IP   = 32'h0A_01_02_01;

  logic clk = 1'b0, rst = 1'b0;

  // raise the reset after time zero, so that its edge reaches every flop
  initial #1 rst = 1'b1;
  always #4 clk = ~clk;

  logic        desc_valid = 1'b0, desc_ready;
  seg_desc_t   desc = '0;
  logic        rd_valid, rd_ready = 1'b0;
  sram_rd_t    rd;
  logic        ret_valid = 1'b0;
  logic [1:0]  ret_port = '0;
  logic [63:0] ret_data = '0;
  logic [7:0]  ret_perr = '0;
  logic        anc_req, anc_gnt = 1'b0;
  logic [4:0]  anc_conn;
  logic [6:0]  anc_block;
  logic        anc_valid = 1'b0;
  logic [16:0] anc_offset = '0;
  logic [63:0] anc_tail = '0, anc_una = '0;
  port_cfg_t   cfg;
  logic [15:0] local_port [CONNS_PER_PORT];
  logic [15:0] host_port [CONNS_PER_PORT];
  logic        tx_valid, tx_ready = 1'b0, tx_last;
  logic [7:0]  tx_data;
  logic        cnt_parity;
  logic [4:0]  parity_conn;
  logic [31:0] parity_seq;

  assign cfg = '{board_mac: BOARD_MAC, host_mac: HOST_MAC, board_ip: BOARD_IP, host_ip: HOST_IP};
  for (genvar c = 0; c < CONNS_PER_PORT; c++) begin : g_ports
    assign local_port[c] = 16'(49152 + PORT * 8 + c);
    assign host_port[c]  = 16'(5001 + c);
  end

  seg_stager #(.PORT(PORT)) dut (.clk125(clk), .*);

  // ---------------------------------------------------------------
  // Checking
  // ---------------------------------------------------------------

  int passed = 0, failed = 0;
  bit fault_mode = 1'b0;

  task automatic check(input bit ok, input string what);
    if (ok) passed++;
    else begin
      failed++;
      $display("FAIL: %s", what);
    end
  endtask

  // ---------------------------------------------------------------
  // SRAM model
  // ---------------------------------------------------------------

  logic [63:0] sram [1 << 19];
  logic [7:0]  perr_lanes [int];
  bit          perr_repeat [int];
  int          reads_of [int];
  int          requests = 0;
  sram_rd_t    pending [$];
  int          fault_word = -1;

  function automatic logic [7:0] stream_byte(input int conn, input longint offset);
    int word;
    word = conn * 16384 + int'((offset % 131072) / 8);
    return sram[word][8 * int'(offset % 8) +: 8];
  endfunction

  function automatic void put_byte(input int conn, input longint offset, input logic [7:0] value);
    int word;
    word = conn * 16384 + int'((offset % 131072) / 8);
    sram[word][8 * int'(offset % 8) +: 8] = value;
  endfunction

  // accept read requests
  always @(negedge clk) begin
    automatic bit ready_now = $urandom_range(0, 3) != 0;
    rd_ready <= ready_now;
    if (rd_valid && ready_now && !rst) begin
      pending.push_back(rd);
      requests++;
    end
  end

  // the controller shares the reset, so a reset drops its queued reads
  int resets = 0;
  always @(posedge rst) resets++;

  // return words in order, with other ports' words mixed in
  initial begin
    sram_rd_t request;
    int epoch;
    forever begin
      @(negedge clk);
      ret_valid <= 1'b0;
      if (pending.size() != 0) begin
        request = pending.pop_front();
        epoch = resets;
        repeat ($urandom_range(4, 9)) @(negedge clk);
        for (int i = 0; i < int'(request.words) && !rst && epoch == resets; i++) begin
          int address;
          while ($urandom_range(0, 4) == 0) begin
            ret_valid <= 1'b1;
            ret_port  <= 2'(PORT + 1);
            ret_data  <= {$urandom, $urandom};
            ret_perr  <= 8'hFF;
            @(negedge clk);
          end
          address = {request.addr[18:14], 14'((request.addr[13:0] + 14'(i)))};
          ret_valid <= 1'b1;
          ret_port  <= 2'(PORT);
          ret_data  <= sram[address];
          if (fault_mode && address == fault_word) ret_data <= sram[address] ^ 64'h0000_0100_0000_0000;
          ret_perr  <= 8'h00;
          if (perr_lanes.exists(address)) begin
            if (!reads_of.exists(address)) reads_of[address] = 0;
            if (reads_of[address] == 0 || perr_repeat[address]) ret_perr <= perr_lanes[address];
            reads_of[address]++;
          end
          @(negedge clk);
        end
        ret_valid <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------
  // Anchor lookup model
  // ---------------------------------------------------------------

  longint model_tail;
  longint model_una = -1;
  int     model_anchor;
  int     anchor_requests = 0;
  logic [4:0] seen_conn;
  logic [6:0] seen_block;

  initial begin
    forever begin
      @(negedge clk);
      anc_gnt   <= 1'b0;
      anc_valid <= 1'b0;
      if (anc_req) begin
        repeat ($urandom_range(0, 3)) @(negedge clk);
        anc_gnt    <= 1'b1;
        seen_conn  = anc_conn;
        seen_block = anc_block;
        anchor_requests++;
        @(negedge clk);
        anc_gnt <= 1'b0;
        repeat (2) @(negedge clk);
        anc_valid  <= 1'b1;
        anc_offset <= 17'(model_anchor);
        anc_tail   <= model_tail;
        // the router's una never passes R of a header still in flight, unless
        // the bench sets model_una to offer a header that is already stale
        anc_una    <= model_una >= 0 ? model_una : model_tail - 64'd131072;
        @(negedge clk);
        anc_valid <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------
  // MAC model: waits a little, then takes the frame without a gap
  // ---------------------------------------------------------------

  bytes_t frames [$];
  int     gaps = 0;

  initial begin
    bytes_t frame;
    forever begin
      @(negedge clk);
      if (tx_valid) begin
        repeat ($urandom_range(0, 12)) @(negedge clk);
        frame = {};
        tx_ready <= 1'b1;
        forever begin
          if (rst) break;
          if (!tx_valid) gaps++;
          else begin
            frame.push_back(tx_data);
            if (tx_last) break;
          end
          @(negedge clk);
        end
        if (!rst) @(negedge clk);
        tx_ready <= 1'b0;
        if (!rst) frames.push_back(frame);
      end
    end
  end

  // ---------------------------------------------------------------
  // Reference frame
  // ---------------------------------------------------------------

  function automatic bytes_t expected_frame(input seg_desc_t d, input bytes_t payload);
    bytes_t packet, segment;
    logic [15:0] sum;
    logic [7:0]  flags;
    bit syn;
    syn = d.kind == SEG_SYN;
    case (d.kind)
      SEG_SYN: flags = 8'h02;
      SEG_ACK: flags = 8'h10;
      SEG_RST: flags = d.ack_flag ? 8'h14 : 8'h04;
      default: flags = 8'h18;
    endcase
    push16(segment, 16'(49152 + PORT * 8 + int'(d.conn)));
    push16(segment, 16'(5001 + int'(d.conn)));
    push32(segment, d.seq);
    push32(segment, d.ack);
    segment.push_back(syn ? 8'h70 : 8'h50);
    segment.push_back(flags);
    push16(segment, 16'h0000);
    push16(segment, 16'h0000);
    push16(segment, 16'h0000);
    if (syn) begin
      segment.push_back(8'd2); segment.push_back(8'd4); push16(segment, 16'd1460);
      segment.push_back(8'd1); segment.push_back(8'd3); segment.push_back(8'd3); segment.push_back(8'd0);
    end
    append(segment, payload);
    sum = ~ones_sum(segment, pseudo_sum(BOARD_IP, HOST_IP, 8'd6, segment.size()));
    segment[16] = sum[15:8];
    segment[17] = sum[7:0];

    // the stager sends identification 0, so the package's ipv4() does not fit
    packet.push_back(8'h45); packet.push_back(8'h00);
    push16(packet, 16'(20 + segment.size()));
    push16(packet, 16'h0000); push16(packet, 16'h4000);
    packet.push_back(8'd64); packet.push_back(8'd6);
    push16(packet, 16'h0000);
    push32(packet, BOARD_IP);
    push32(packet, HOST_IP);
    sum = ~ones_sum(packet, 16'h0000);
    packet[10] = sum[15:8];
    packet[11] = sum[7:0];
    append(packet, segment);

    return ethernet(HOST_MAC, BOARD_MAC, 16'h0800, packet);
  endfunction

  // ---------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------

  seg_desc_t sent [$];
  bytes_t    expect_payload [$];

  task automatic send_desc(input seg_desc_t d, input bytes_t payload);
    @(negedge clk);
    desc_valid <= 1'b1;
    desc       <= d;
    while (!desc_ready) @(negedge clk);
    @(negedge clk);
    desc_valid <= 1'b0;
    sent.push_back(d);
    expect_payload.push_back(payload);
  endtask

  function automatic seg_desc_t make_desc(input seg_kind_t kind, input int conn, input logic [31:0] offset,
                                          input int len);
    seg_desc_t d;
    d.conn     = 3'(conn);
    d.kind     = kind;
    d.seq      = $urandom;
    d.ack      = $urandom;
    d.ack_flag = $urandom_range(0, 1) != 0;
    d.len      = 11'(len);
    d.offset   = offset;
    return d;
  endfunction

  task automatic data_segment(input int conn, input logic [31:0] offset, input int len);
    bytes_t payload;
    for (longint o = 0; o < len; o++) payload.push_back(stream_byte(PORT * 8 + conn, longint'(offset) + o));
    send_desc(make_desc(SEG_DATA, conn, offset, len), payload);
  endtask

  task automatic wait_frames();
    int timeout = 0;
    while (frames.size() < sent.size() && timeout < 200000) begin
      @(negedge clk);
      timeout++;
    end
    check(frames.size() == sent.size(), $sformatf("%0d frames for %0d descriptors", frames.size(), sent.size()));
    while (frames.size() != 0 && sent.size() != 0) begin
      bytes_t got, want;
      seg_desc_t d;
      got  = frames.pop_front();
      d    = sent.pop_front();
      want = expected_frame(d, expect_payload.pop_front());
      check(got == want, $sformatf("frame of %s conn %0d offset %0d len %0d matches (%0d bytes, want %0d)",
                                   d.kind.name(), d.conn, d.offset, d.len, got.size(), want.size()));
      if (got != want)
        foreach (want[i])
          if (i < got.size() && got[i] != want[i]) begin
            $display("  first difference at byte %0d: %02x, want %02x", i, got[i], want[i]);
            break;
          end
    end
  endtask

  // resume header records
  task automatic resume_case(input int conn, input longint first_offset, input int count,
                             input int resume_pick, input int resume_inside, output longint resume,
                             output longint first);
    longint starts [$];
    longint position, block_start;
    int global_conn;
    global_conn = PORT * 8 + conn;
    position = first_offset;
    for (int r = 0; r < count; r++) begin
      int payload_len;
      payload_len = $urandom_range(56, 1024);
      starts.push_back(position);
      put_byte(global_conn, position, 8'(r));
      put_byte(global_conn, position + 1, 8'(r * 3));
      put_byte(global_conn, position + 2, 8'(payload_len >> 8));
      put_byte(global_conn, position + 3, 8'(payload_len));
      position += 8 + payload_len;
    end
    model_tail = position;
    resume = starts[resume_pick] + resume_inside;
    if (resume > model_tail) resume = model_tail;
    first = model_tail;
    foreach (starts[i])
      if (starts[i] >= resume) begin
        first = starts[i];
        break;
      end
    // anchor: the record that holds the block start
    block_start = resume - (resume % 1024);
    model_anchor = int'(starts[0] % 131072);
    foreach (starts[i])
      if (starts[i] <= block_start) model_anchor = int'(starts[i] % 131072);
  endtask

  task automatic header_segment(input int conn, input longint resume, input longint first);
    bytes_t payload;
    seg_desc_t d;
    for (int i = 7; i >= 0; i--) payload.push_back(resume[8*i +: 8]);
    for (int i = 7; i >= 0; i--) payload.push_back(first[8*i +: 8]);
    d = make_desc(SEG_HDR, conn, resume[31:0], 0);
    send_desc(d, payload);
    wait_frames();
    check(seen_conn == 5'(PORT * 8 + conn) && seen_block == resume[16:10],
          $sformatf("anchor lookup for conn %0d block %0d", seen_conn, seen_block));
  endtask

  // Fill the SRAM and release the reset
  task automatic start();
    if ($test$plusargs("fault")) fault_mode = 1'b1;
    for (int i = 0; i < (1 << 19); i++) sram[i] = {$urandom, $urandom};

    repeat (5) @(negedge clk);
    rst <= 1'b0;
    repeat (3) @(negedge clk);
  endtask

  // Stop a run that hangs
  initial begin
    #20ms;
    $display("FAIL: time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end
