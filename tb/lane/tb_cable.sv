// Cable receiver testbench
`timescale 1ns/1fs

module tb_cable;
  import tb_lane_pkg::*;

  typedef byte unsigned bytes_t[$];

  int passed = 0;
  int failed = 0;
  int score_errors = 0;

  task automatic check(input string name, input bit ok);
    if (ok) begin
      passed++;
      $display("[%0.3f us] PASS %s", $realtime / 1000.0, name);
    end else begin
      failed++;
      $display("[%0.3f us] FAIL %s", $realtime / 1000.0, name);
    end
  endtask

  // Options
  real ppm = 0.0;
  int  seed = 1;
  bit  plant = 0;

  // Clocks
  logic clk125 = 1'b0;
  logic rst125 = 1'b1;
  logic fclk = 1'b0;
  bit   fclk_run = 1;
  real  fclk_half = 2.5;

  always #4 clk125 = !clk125;

  initial begin
    #1;
    forever begin
      #(fclk_half);
      fclk = fclk_run ? !fclk : 1'b0;
    end
  end

  // Device under test
  logic [3:0]  lane_pins = '0;
  logic        frag_ready [4];
  logic        rd_req [4];
  logic        rd_valid [4];
  logic [63:0] rd_data [4];
  logic        rd_frag_end [4];
  logic [9:0]  level [4];
  logic        cable_up, cnt_realign, dclk;
  logic        locked [4];
  logic        cnt_crc [4], cnt_len [4], cnt_code [4], cnt_overflow [4];

  cable_rx u_dut (
    .fclk         (fclk),
    .lane_pins    (lane_pins),
    .clk125       (clk125),
    .rst125       (rst125),
    .frag_ready   (frag_ready),
    .rd_req       (rd_req),
    .rd_valid     (rd_valid),
    .rd_data      (rd_data),
    .rd_frag_end  (rd_frag_end),
    .level        (level),
    .cable_up     (cable_up),
    .locked       (locked),
    .cnt_crc      (cnt_crc),
    .cnt_len      (cnt_len),
    .cnt_code     (cnt_code),
    .cnt_overflow (cnt_overflow),
    .cnt_realign  (cnt_realign),
    .dclk         (dclk)
  );

  // Lane transmitters
  logic [9:0] chars_0[$], chars_1[$], chars_2[$], chars_3[$];
  bit         lane_rd [4];
  logic [9:0] lane_code [4];
  int         lane_bit [4];
  int         junk_bits [4];

  function automatic int queued(input int n);
    case (n)
      0: return chars_0.size();
      1: return chars_1.size();
      2: return chars_2.size();
      default: return chars_3.size();
    endcase
  endfunction

  function automatic void push_code(input int n, input logic [9:0] code);
    case (n)
      0: chars_0.push_back(code);
      1: chars_1.push_back(code);
      2: chars_2.push_back(code);
      default: chars_3.push_back(code);
    endcase
  endfunction

  function automatic logic [9:0] pop_code(input int n);
    case (n)
      0: return chars_0.pop_front();
      1: return chars_1.pop_front();
      2: return chars_2.pop_front();
      default: return chars_3.pop_front();
    endcase
  endfunction

  function automatic void put_char(input int n, input logic [7:0] value, input bit k);
    bit rd = lane_rd[n];
    push_code(n, encode(value, k, rd));
    lane_rd[n] = rd;
  endfunction

  function automatic void put_raw(input int n, input logic [9:0] code);
    push_code(n, code);
    lane_rd[n] = disparity_after(code, lane_rd[n]);
  endfunction

  // Bits change a quarter period after each forwarded-clock edge, so that
  // both edges sample the middle of a bit.
  function automatic logic next_bit(input int n);
    bit rd;
    if (junk_bits[n] > 0) begin
      junk_bits[n]--;
      return 1'($urandom);
    end
    if (lane_bit[n] == 10) begin
      if (queued(n) > 0) begin
        lane_code[n] = pop_code(n);
      end else begin
        rd = lane_rd[n];
        lane_code[n] = encode(K28_5, 1, rd);
        lane_rd[n] = rd;
      end
      lane_bit[n] = 0;
    end
    lane_bit[n]++;
    return lane_code[n][lane_bit[n] - 1];
  endfunction

  always @(fclk) begin
    #(fclk_half / 2.0);
    for (int n = 0; n < 4; n++) lane_pins[n] <= next_bit(n);
  end

  // Expected records
  bytes_t records [int];
  bit     required [int];
  int     expect_0[$], expect_1[$], expect_2[$], expect_3[$];
  int     next_id = 0;
  int     delivered [4];
  int     skipped [4];

  function automatic int expect_size(input int n);
    case (n)
      0: return expect_0.size();
      1: return expect_1.size();
      2: return expect_2.size();
      default: return expect_3.size();
    endcase
  endfunction

  function automatic int expect_pop(input int n);
    case (n)
      0: return expect_0.pop_front();
      1: return expect_1.pop_front();
      2: return expect_2.pop_front();
      default: return expect_3.pop_front();
    endcase
  endfunction

  function automatic int expect_peek(input int n, input int index);
    case (n)
      0: return expect_0[index];
      1: return expect_1[index];
      2: return expect_2[index];
      default: return expect_3[index];
    endcase
  endfunction

  function automatic void expect_push(input int n, input int id);
    case (n)
      0: expect_0.push_back(id);
      1: expect_1.push_back(id);
      2: expect_2.push_back(id);
      default: expect_3.push_back(id);
    endcase
  endfunction

  function automatic int required_left(input int n);
    int count = 0;
    for (int i = 0; i < expect_size(n); i++)
      if (required[expect_peek(n, i)]) count++;
    return count;
  endfunction

  function automatic void make_optional();
    for (int n = 0; n < 4; n++)
      for (int i = 0; i < expect_size(n); i++) required[expect_peek(n, i)] = 0;
  endfunction

  // build a record, header and payload and CRC
  function automatic bytes_t make_record(input int stream, input int seq,
                                         input int length_field, input int payload);
    bytes_t record;
    logic [31:0] crc = '1;
    record.push_back(8'(stream));
    record.push_back(8'(seq));
    record.push_back(8'(length_field >> 8));
    record.push_back(8'(length_field));
    for (int i = 0; i < payload; i++) record.push_back(8'($urandom));
    foreach (record[i]) crc = crc_step(crc, record[i]);
    for (int i = 0; i < 4; i++) record.push_back(8'(~crc >> (8 * i)));
    return record;
  endfunction

  typedef enum {
    GOOD, BAD_CRC, BAD_LEN_SHORT, BAD_LEN_LONG, CODE_VIOLATION, NO_END,
    SOF_INSIDE, EXTRA_BYTE, MISSING_BYTE, OPTIONAL, UNEXPECTED, BAD_CRC_REQUIRED
  } kind_t;

  int stream_seq [256];

  // queue one fragment and what the lane must deliver for it
  function automatic void send(input int n, input kind_t kind, input int payload,
                               input int idles = 2);
    int stream = 4 * n + int'($urandom_range(0, 3));
    int length_field = payload;
    bytes_t record;
    int bad_at;

    if (kind == BAD_LEN_SHORT) begin length_field = 55; payload = 55; end
    if (kind == BAD_LEN_LONG)  begin length_field = 1025; payload = 1025; end
    record = make_record(stream, stream_seq[stream], length_field, payload);
    stream_seq[stream]++;
    bad_at = int'($urandom_range(0, record.size() - 1));

    if (kind == BAD_CRC || kind == BAD_CRC_REQUIRED) record[4 + payload / 2] ^= 8'h10;
    if (kind == EXTRA_BYTE) record.push_back(8'h5A);
    if (kind == MISSING_BYTE) void'(record.pop_back());

    put_char(n, K27_7, 1);
    foreach (record[i]) begin
      if (kind == CODE_VIOLATION && i == bad_at) put_raw(n, 10'b1010_001111);
      else put_char(n, record[i], 0);
      if (kind == SOF_INSIDE && i == 20) break;
    end
    if (kind != NO_END && kind != SOF_INSIDE) put_char(n, K29_7, 1);
    if (kind != SOF_INSIDE)
      for (int i = 0; i < idles; i++) put_char(n, K28_5, 1);

    if (kind == GOOD || kind == OPTIONAL || kind == BAD_CRC_REQUIRED) begin
      records[next_id]  = record;
      required[next_id] = kind != OPTIONAL;
      expect_push(n, next_id);
      next_id++;
    end
  endfunction

  // Router model: read whole records
  bit     read_pause [4];
  bit     read_stall = 0;
  bit     read_force = 0;
  bytes_t words_seen [4];

  task automatic deliver(input int n, input bytes_t record);
    int id;
    while (expect_size(n) > 0) begin
      id = expect_pop(n);
      if (records[id] == record) begin
        delivered[n]++;
        return;
      end
      if (required[id]) begin
        score_errors++;
        $display("  lane %0d: fragment %0d missing or damaged", n, id);
      end
      skipped[n]++;
    end
    score_errors++;
    $display("  lane %0d: unexpected record of %0d bytes", n, record.size());
  endtask

  for (genvar n = 0; n < 4; n++) begin : g_reader
    int state = 0;
    int words = 0;
    int issued = 0;
    int length = 0;
    bytes_t data;

    always @(posedge clk125) begin
      if (rd_valid[n])
        for (int i = 0; i < 8; i++) data.push_back(rd_data[n][8*i +: 8]);

      if (rst125) begin
        state = 0;
        data.delete();
        rd_req[n] <= read_force;
        rd_frag_end[n] <= 1'b0;
      end else begin
        rd_req[n] <= 1'b0;
        rd_frag_end[n] <= 1'b0;
        case (state)
          0: if (frag_ready[n] && !read_pause[n]) begin
               rd_req[n] <= 1'b1;
               data.delete();
               state = 1;
             end
          1: if (data.size() >= 8) begin
               length = int'({data[2], data[3]});
               if (length < 56 || length > 1024) begin
                 score_errors++;
                 $display("  lane %0d: header length %0d", n, length);
                 length = 56;
               end
               words = (length + 15) / 8;
               issued = 1;
               state = 2;
             end
          2: if (!read_stall || $urandom_range(0, 3) != 0) begin
               rd_req[n] <= 1'b1;
               issued++;
               if (issued == words) begin
                 rd_frag_end[n] <= 1'b1;
                 state = 3;
               end
             end
          default:
            if (data.size() == 8 * words) begin
              for (int i = length + 8; i < 8 * words; i++)
                if (data[i] != 0) begin
                  score_errors++;
                  $display("  lane %0d: padding byte %0d is %02h", n, i, data[i]);
                end
              data = data[0 : length + 7];
              deliver(n, data);
              state = 0;
            end
        endcase
      end
    end
  end

  // Event counters
  int crc_count [4], len_count [4], code_count [4], overflow_count [4];
  int realign_count = 0;
  int max_level [4];
  bit lock_dropped [4];

  always @(posedge clk125) begin
    for (int n = 0; n < 4; n++) begin
      crc_count[n]      += int'(cnt_crc[n]);
      len_count[n]      += int'(cnt_len[n]);
      code_count[n]     += int'(cnt_code[n]);
      overflow_count[n] += int'(cnt_overflow[n]);
      if (int'(level[n]) > max_level[n]) max_level[n] = int'(level[n]);
      if (cable_up && !locked[n]) lock_dropped[n] = 1;
    end
    realign_count += int'(cnt_realign);
  end

  // Sequencing tasks
  task automatic wait_sent();
    for (int n = 0; n < 4; n++)
      while (queued(n) > 0) #100;
    #500;
  endtask

  task automatic wait_drained(input int timeout_us);
    int waited = 0;
    int left = 1;
    while (left > 0 && waited < timeout_us * 10) begin
      left = 0;
      for (int n = 0; n < 4; n++) left += required_left(n);
      #100;
      waited++;
    end
    #300;
  endtask

  task automatic wait_up(input int timeout_us, output bit ok);
    int waited = 0;
    ok = 0;
    while (waited < timeout_us * 10) begin
      if (cable_up && locked[0] && locked[1] && locked[2] && locked[3]) begin
        ok = 1;
        return;
      end
      #100;
      waited++;
    end
  endtask

  function automatic bit no_required_left();
    for (int n = 0; n < 4; n++) if (required_left(n) != 0) return 0;
    return 1;
  endfunction

  function automatic int sum(input int values [4]);
    return values[0] + values[1] + values[2] + values[3];
  endfunction

  // Test sequence
  int lengths[$] = '{56, 57, 58, 63, 64, 65, 100, 127, 128, 255, 256, 511, 512, 700,
                     1000, 1020, 1023, 1024};
  int crc_before [4], len_before [4], code_before [4], delivered_before [4];
  int errors_before, realign_before;
  bit ok;

  initial begin
    if ($value$plusargs("ppm=%f", ppm)) ;
    if ($value$plusargs("seed=%d", seed)) ;
    plant = $test$plusargs("plant");
    void'($urandom(seed));
    fclk_half = 2.5 * (1.0 - ppm * 1.0e-6);
    $display("cable receiver test, forwarded clock %0.1f ppm, seed %0d%s",
             ppm, seed, plant ? ", planted fault" : "");

    for (int n = 0; n < 4; n++) begin
      lane_rd[n] = 0;
      lane_bit[n] = 10;
      junk_bits[n] = int'($urandom_range(0, 39));
      read_pause[n] = 0;
    end

    // bring the cable up
    #200;
    @(posedge clk125) rst125 <= 1'b0;
    wait_up(40, ok);
    check("cable comes up and every lane locks at a random bit phase", ok);

    // good fragments of every size class
    $display("good fragments");
    for (int n = 0; n < 4; n++) begin
      lengths.shuffle();
      foreach (lengths[i]) send(n, GOOD, lengths[i], int'($urandom_range(2, 6)));
    end
    wait_sent();
    wait_drained(50);
    check("good fragments of 18 lengths arrive whole on every lane",
          no_required_left() && score_errors == 0);
    check("no error counted for good fragments",
          sum(crc_count) + sum(len_count) + sum(code_count) + sum(overflow_count) == 0);

    // each kind of bad fragment between good ones
    $display("bad fragments");
    for (int n = 0; n < 4; n++) begin
      crc_before[n] = crc_count[n];
      len_before[n] = len_count[n];
      code_before[n] = code_count[n];
      send(n, GOOD, 80);
      send(n, plant ? BAD_CRC_REQUIRED : BAD_CRC, 90);
      send(n, GOOD, 60);
      send(n, BAD_LEN_SHORT, 0);
      send(n, GOOD, 61);
      send(n, BAD_LEN_LONG, 0);
      send(n, GOOD, 62);
      send(n, CODE_VIOLATION, 100);
      send(n, GOOD, 63);
      send(n, NO_END, 70, 4);
      send(n, GOOD, 64);
      send(n, SOF_INSIDE, 70);
      send(n, GOOD, 65);
      send(n, EXTRA_BYTE, 66);
      send(n, GOOD, 67);
      send(n, MISSING_BYTE, 68);
      send(n, GOOD, 69);
    end
    if (plant) $display("  planted fault: a fragment with a bad CRC is listed as required");
    wait_sent();
    wait_drained(20);
    check("good fragments around bad ones arrive, bad ones never",
          no_required_left() && score_errors == 0);
    ok = 1;
    for (int n = 0; n < 4; n++) begin
      if (crc_count[n] - crc_before[n] != 1 || len_count[n] - len_before[n] != 6
          || code_count[n] - code_before[n] != 1) begin
        ok = 0;
        $display("  lane %0d: crc %0d len %0d code %0d", n, crc_count[n] - crc_before[n],
                 len_count[n] - len_before[n], code_count[n] - code_before[n]);
      end
    end
    check("bad fragments counted by cause (1 CRC, 6 length, 1 code)", ok);

    // back-to-back fragments with two idles, router stalling
    $display("back-to-back fragments");
    read_stall = 1;
    for (int n = 0; n < 4; n++)
      for (int i = 0; i < 30; i++) send(n, GOOD, int'($urandom_range(56, 200)), 2);
    wait_sent();
    wait_drained(20);
    read_stall = 0;
    check("back-to-back fragments with two idles arrive in order",
          no_required_left() && score_errors == 0);

    // loss of lock on lane 2 while the other lanes carry traffic
    $display("loss of lock");
    for (int n = 0; n < 4; n++) lock_dropped[n] = 0;
    for (int i = 0; i < 300; i++) put_raw(2, 10'($urandom));
    for (int n = 0; n < 4; n++)
      if (n != 2) for (int i = 0; i < 6; i++) send(n, GOOD, 200);
    wait_sent();
    wait_up(20, ok);
    for (int i = 0; i < 5; i++) send(2, GOOD, 300);
    wait_sent();
    wait_drained(20);
    check("lane 2 loses lock on a burst of violations", lock_dropped[2]);
    check("lane 2 relocks alone and the other lanes carry on",
          ok && !lock_dropped[0] && !lock_dropped[1] && !lock_dropped[3]
          && no_required_left() && score_errors == 0);

    // overflow with the router stopped on lane 1
    $display("overflow");
    delivered_before[1] = delivered[1];
    read_pause[1] = 1;
    for (int i = 0; i < 6; i++) send(1, OPTIONAL, 1024);
    wait_sent();
    check("level shows three held records (387 words)", int'(level[1]) == 387);
    check("FIFO overflow drops three of six records", overflow_count[1] == 3);
    read_pause[1] = 0;
    for (int i = 0; i < 3; i++) send(1, GOOD, 500);
    wait_sent();
    wait_drained(20);
    check("the held records drain whole and the lane carries on",
          delivered[1] - delivered_before[1] == 6 && no_required_left() && score_errors == 0
          && level[1] == 0);

    // forwarded clock stopped in mid-fragment with committed records held
    $display("forwarded clock stop");
    realign_before = realign_count;
    for (int n = 0; n < 4; n++) begin
      read_pause[n] = 1;
      delivered_before[n] = delivered[n];
      for (int i = 0; i < 3; i++) send(n, GOOD, 150);
    end
    wait_sent();
    for (int n = 0; n < 4; n++) send(n, UNEXPECTED, 1024);
    while (queued(0) > 600) #100;
    fclk_run = 0;
    $display("  forwarded clock stopped");
    wait (!cable_up);
    for (int n = 0; n < 4; n++) read_pause[n] = 0;
    #5000;
    check("records committed before the stop drain while the cable is down",
          !cable_up && no_required_left() && score_errors == 0);
    fclk_run = 1;
    $display("  forwarded clock restarted");
    wait_up(40, ok);
    check("cable realigns on its own after the clock returns", ok);
    for (int n = 0; n < 4; n++) for (int i = 0; i < 4; i++) send(n, GOOD, 400);
    wait_sent();
    wait_drained(30);
    check("broken fragment never arrives and later ones do",
          no_required_left() && score_errors == 0);
    check("one realignment counted", realign_count - realign_before == 1);

    // clk125 reset alone in mid-traffic, with a read in its first cycle
    $display("clk125 reset");
    for (int n = 0; n < 4; n++) begin
      read_pause[n] = 1;
      for (int i = 0; i < 3; i++) send(n, OPTIONAL, 700);
    end
    #20000;
    make_optional();
    read_force = 1;
    @(posedge clk125) rst125 <= 1'b1;
    repeat (10) @(posedge clk125);
    rst125 <= 1'b0;
    @(posedge clk125);
    read_force = 0;
    ok = 1;
    repeat (4) begin
      @(posedge clk125);
      for (int n = 0; n < 4; n++) if (rd_valid[n] || frag_ready[n]) ok = 0;
    end
    check("a read in the first cycle after the reset is refused", ok);
    for (int n = 0; n < 4; n++) read_pause[n] = 0;
    wait_sent();
    wait_up(40, ok);
    check("cable comes up again after the clk125 reset", ok);
    errors_before = score_errors;
    for (int n = 0; n < 4; n++) for (int i = 0; i < 4; i++) send(n, GOOD, 250);
    wait_sent();
    wait_drained(30);
    check("fragments after the reset arrive whole", no_required_left() && score_errors == errors_before);

    $display("%0d records delivered, %0d optional ones missed",
             sum(delivered), sum(skipped));
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // stop a hung run
  initial begin
    #5ms;
    check("test finished in time", 0);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
