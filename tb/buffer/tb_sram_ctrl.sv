// SRAM controller testbench
`timescale 1ns/1ps

module tb_sram_ctrl;
  import readout_pkg::*;

  localparam int CLEAR = 8192;

  logic clk = 1'b0;
  logic rst = 1'b0;
  initial #1 rst = 1'b1;
  always #4 clk = ~clk;

  logic            wr_valid = 1'b0;
  logic            wr_ready;
  sram_wr_t        wr = '0;
  logic            wr_done;
  logic [3:0]      rd_valid = '0;
  logic [3:0]      rd_ready;
  sram_rd_t [3:0]  rd = '0;
  logic            ret_valid;
  logic [1:0]      ret_port;
  logic [63:0]     ret_data;
  logic [7:0]      ret_perr;
  logic            init_done;

  wire        a_clk, a_ce_n, a_we_n, b_clk, b_ce_n, b_we_n;
  wire [18:0] a_addr, b_addr;
  wire [35:0] a_dq, b_dq;
  wire [3:0]  a_bw_n, b_bw_n;

  sram_ctrl #(.CLEAR_WORDS(CLEAR)) dut (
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

  sram_model #(.SEED(11)) chip_a (.clk(a_clk), .addr(a_addr), .dq(a_dq), .ce_n(a_ce_n), .we_n(a_we_n), .bw_n(a_bw_n));
  sram_model #(.SEED(22)) chip_b (.clk(b_clk), .addr(b_addr), .dq(b_dq), .ce_n(b_ce_n), .we_n(b_we_n), .bw_n(b_bw_n));

  // results
  integer passed = 0;
  integer failed = 0;
  integer errors = 0;
  int seed = 5;

  task automatic check(input string name, input bit ok);
    if (ok) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s", name);
    end
  endtask

  // read word and parity flags as stored in both chips
  function automatic logic [71:0] stored(input int address);
    logic [35:0] a, b;
    a = chip_a.peek(address);
    b = chip_b.peek(address);
    return {b, a};
  endfunction

  function automatic logic [63:0] stored_data(input int address);
    logic [71:0] w;
    w = stored(address);
    for (int k = 0; k < 8; k++) stored_data[8*k +: 8] = w[9*k +: 8];
  endfunction

  function automatic logic [7:0] stored_perr(input int address);
    logic [71:0] w;
    w = stored(address);
    for (int k = 0; k < 8; k++) stored_perr[k] = ^w[9*k +: 9];
  endfunction

  // expected read words in order
  int exp_port [0:65535];
  int exp_addr [0:65535];
  int exp_head = 0, exp_tail = 0;
  int ret_words = 0;
  int ret_errors = 0;
  int accept_port [0:4095];
  int accepts = 0;
  bit inject = 1'b0;

  // Requests wait in a registered stage per port, so the order of service
  // is taken where the controller picks them from those stages.
  always @(posedge clk)
    for (int p = 0; p < 4; p++)
      if (dut.rd_held_valid[p] && dut.rd_held_ready[p]) begin
        sram_rd_t request;
        accept_port[accepts % 4096] = p;
        accepts++;
        case (p)
          0: request = dut.rd_held[0];
          1: request = dut.rd_held[1];
          2: request = dut.rd_held[2];
          default: request = dut.rd_held[3];
        endcase
        for (int i = 0; i < ((request.words == 0) ? 1 : request.words); i++) begin
          exp_port[exp_tail % 65536] = p;
          exp_addr[exp_tail % 65536] = {request.addr[18:14], 14'(request.addr[13:0] + i)};
          exp_tail++;
        end
      end

  always @(posedge clk)
    if (ret_valid) begin
      int a;
      if (exp_head == exp_tail) begin
        $display("%t unexpected read word", $realtime);
        ret_errors++;
      end else begin
        a = exp_addr[exp_head % 65536];
        if (ret_port !== 2'(exp_port[exp_head % 65536]) || ret_data !== stored_data(a) || ret_perr !== stored_perr(a)) begin
          if (ret_errors < 10)
            $display("%t read mismatch at %h: port %0d data %h perr %h, expected port %0d data %h perr %h",
                     $realtime, a, ret_port, ret_data, ret_perr, exp_port[exp_head % 65536], stored_data(a), stored_perr(a));
          ret_errors++;
        end
        exp_head++;
      end
      ret_words++;
    end

  // write completions and their data
  int done_addr [0:65535];
  logic [63:0] done_data [0:65535];
  logic [7:0]  done_be [0:65535];
  int done_head = 0, done_tail = 0;
  int done_errors = 0;
  int last_sent = 0;

  always @(posedge clk)
    if (wr_done) begin
      if (done_head == done_tail) begin
        $display("%t wr_done without a last word", $realtime);
        done_errors++;
      end else begin
        int a;
        logic [63:0] d;
        logic [7:0]  be;
        a  = done_addr[done_head % 65536];
        d  = done_data[done_head % 65536];
        be = done_be[done_head % 65536];
        done_head++;
        // the SRAM takes the data a little under two cycles after wr_done
        fork
          begin
            logic [63:0] now_data;
            repeat (2) @(posedge clk);
            now_data = stored_data(a);
            for (int k = 0; k < 8; k++)
              if (be[k] && now_data[8*k +: 8] !== d[8*k +: 8]) begin
                $display("%t last word at %h not in SRAM two cycles after wr_done", $realtime, a);
                done_errors++;
              end
          end
        join_none
      end
    end

  always @(posedge clk)
    if (wr_valid && wr_ready && wr.last) begin
      done_addr[done_tail % 65536] = wr.addr;
      done_data[done_tail % 65536] = wr.data;
      done_be[done_tail % 65536]   = wr.be;
      done_tail++;
    end

  // drivers
  task automatic write_word(input int address, input logic [63:0] data, input logic [7:0] be, input bit last);
    wr_valid <= 1'b1;
    wr.addr  <= 19'(address);
    wr.data  <= data;
    wr.be    <= be;
    wr.last  <= last;
    @(posedge clk);
    while (!wr_ready) @(posedge clk);
    wr_valid <= 1'b0;
  endtask

  task automatic read_request(input int port, input int address, input int words);
    sram_rd_t request;
    request.addr  = 19'(address);
    request.words = 9'(words);
    case (port)
      0: rd[0] <= request;
      1: rd[1] <= request;
      2: rd[2] <= request;
      default: rd[3] <= request;
    endcase
    rd_valid[port] <= 1'b1;
    @(posedge clk);
    while (!rd_ready[port]) @(posedge clk);
    rd_valid[port] <= 1'b0;
  endtask

  task automatic drain;
    int idle;
    idle = 0;
    while (idle < 20) begin
      @(posedge clk);
      if (exp_head == exp_tail && done_head == done_tail && !wr_valid && rd_valid == 0) idle++;
      else idle = 0;
    end
  endtask

  // shadow of the words written in the enable test
  logic [63:0] shadow [0:255];

  // load measurement at the pins
  int cycles_seen = 0, command_cycles = 0, turns = 0;
  bit measuring = 1'b0;
  bit stop = 1'b0;
  logic last_we = 1'b1;
  int offered_w = 0, offered_r = 0;

  always @(posedge clk)
    if (a_ce_n === 1'b0) begin
      if (measuring && a_we_n !== last_we) turns++;
      last_we = a_we_n;
    end

  always @(posedge clk)
    if (measuring) begin
      cycles_seen++;
      if (a_ce_n === 1'b0) command_cycles++;
    end

  // background readers, one per stager port
  int reader_mode = 0;

  for (genvar p = 0; p < 4; p++) begin : g_reader
    initial begin
      int m;
      int words;
      m = 0;
      forever begin
        wait (reader_mode != 0);
        if (reader_mode == 1) begin
          read_request(p, 19'h40000 + p * 16384 + 37 * m, 1 + ($unsigned($random(seed)) % 192));
        end else begin
          // segments of 1 to 184 words, a quarter of 33% of the cycles per port
          words = 1 + ($unsigned($random(seed)) % 184);
          read_request(p, 19'h40000 + p * 16384 + 53 * m, words);
          offered_r += words;
          repeat ((words * 400) / 33) @(posedge clk);
        end
        m++;
      end
    end
  end

  int t_start;

  initial begin
    if ($test$plusargs("inject")) inject = 1'b1;
    repeat (5) @(posedge clk);
    rst <= 1'b0;

    // power-up clear
    $display("test: power-up clear of %0d words", CLEAR);
    t_start = 0;
    while (!init_done) begin
      @(posedge clk);
      t_start++;
    end
    begin
      int bad = 0, kept = 0;
      for (int a = 0; a < CLEAR; a++)
        if (stored(a) !== 72'd0) begin
          if (bad < 4) $display("word %h holds %h after the clear", a, stored(a));
          bad++;
        end
      for (int a = CLEAR; a < CLEAR + 256; a++) if (stored(a) !== 72'd0) kept++;
      check("clear writes zeros with good parity", bad == 0);
      check("clear stops at CLEAR_WORDS", kept == 256);
      check("init_done follows the clear", t_start >= CLEAR && t_start < CLEAR + 20);
    end

    // every byte-enable pattern
    $display("test: writes with all 256 byte-enable patterns");
    for (int be = 0; be < 256; be++) begin
      logic [63:0] d;
      d = {$random(seed), $random(seed)};
      for (int k = 0; k < 8; k++) shadow[be][8*k +: 8] = be[k] ? d[8*k +: 8] : 8'h00;
      write_word(16'h1000 + be, d, 8'(be), (be % 7) == 0);
    end
    drain();
    begin
      int bad = 0;
      for (int be = 0; be < 256; be++)
        if (stored_data(16'h1000 + be) !== shadow[be] || stored_perr(16'h1000 + be) !== 8'h00) bad++;
      check("byte enables and parity in SRAM", bad == 0);
    end
    read_request(0, 16'h1000, 256);
    drain();
    check("read back of byte-enable words", ret_errors == 0 && ret_words == 256);
    check("wr_done per last word in order, data in SRAM", done_errors == 0 && done_head == done_tail && done_tail == 37);

    // reads that wrap inside a ring
    $display("test: reads that wrap at the ring end");
    for (int i = 0; i < 16; i++)
      write_word({5'd5, 14'(14'h3ff8 + i)}, {$random(seed), $random(seed)}, 8'hff, 1'b0);
    drain();
    read_request(1, {5'd5, 14'h3ff8}, 16);
    read_request(2, {5'd6, 14'h3f80}, 256);
    drain();
    check("wrapped reads return ring words in order", ret_errors == 0 && ret_words == 256 + 16 + 256);

    // stored bit errors
    $display("test: stored bit errors flagged per byte");
    write_word(16'h2000, 64'h0123_4567_89ab_cdef, 8'hff, 1'b1);
    write_word(16'h2001, 64'h0f1e_2d3c_4b5a_6978, 8'hff, 1'b1);
    drain();
    chip_b.flip(16'h2000, 9*1 + 3);
    chip_a.flip(16'h2001, 9*2 + 8);
    begin
      int errors_before;
      errors_before = ret_errors;
      check("flipped data bit flags byte 5 only", stored_perr(16'h2000) == 8'h20);
      check("flipped parity bit flags byte 2 only", stored_perr(16'h2001) == 8'h04);
      read_request(3, 16'h2000, 2);
      drain();
      check("parity flags on read return", ret_errors == errors_before);
    end

    // random power-up contents keep their own parity
    $display("test: reads beyond the cleared region");
    begin
      int flagged = 0;
      for (int a = CLEAR; a < CLEAR + 64; a++) if (stored_perr(a) != 0) flagged++;
      read_request(0, CLEAR, 64);
      drain();
      check("uncleared words return their random parity", ret_errors == 0 && flagged > 32);
    end

    // round robin among stagers
    $display("test: round robin of four stagers");
    begin
      int first;
      first = accepts;
      fork
        for (int i = 0; i < 3; i++) read_request(0, 16'h1000 + 8 * i, 5);
        for (int i = 0; i < 3; i++) read_request(1, 16'h1040 + 8 * i, 3);
        for (int i = 0; i < 3; i++) read_request(2, 16'h1080 + 8 * i, 1);
        for (int i = 0; i < 3; i++) read_request(3, 16'h10c0 + 8 * i, 7);
      join
      drain();
      begin
        bit ok = 1'b1;
        for (int i = 1; i < 12; i++)
          if (accept_port[(first + i) % 4096] != (accept_port[(first + i - 1) % 4096] + 1) % 4) ok = 1'b0;
        check("requests taken round robin, one at a time", ok && ret_errors == 0);
      end
    end

    // fault injection behind the testbench's back
    if (inject) begin
      $display("test: injected bit error without telling the checker");
      write_word(16'h3000, 64'h1111_2222_3333_4444, 8'hff, 1'b1);
      drain();
      chip_a.flip(16'h3000, 0);
      begin
        int errors_before;
        errors_before = ret_errors;
        read_request(0, 16'h3000, 1);
        drain();
        check("read data equals what was written", stored_data(16'h3000) == 64'h1111_2222_3333_4444 && ret_errors == errors_before);
      end
    end

    // the fault injection run skips the load tests
    if (!inject) begin
      // saturated efficiency
      $display("test: efficiency with both directions saturated");
      begin
        real efficiency;
        stop = 1'b0;
        measuring = 1'b1;
        reader_mode = 1;
        fork
          begin
            repeat (20000) @(posedge clk);
            stop = 1'b1;
            reader_mode = 0;
          end
          begin
            int n = 0;
            while (!stop) begin
              write_word(19'h10000 + (n % 16384), {$random(seed), $random(seed)}, 8'($random(seed)), (n % 9) == 8);
              n++;
            end
          end
        join_any
        wait (stop);
        measuring = 1'b0;
        efficiency = real'(command_cycles) / real'(cycles_seen);
        $display("saturated: %0d words in %0d cycles, efficiency %0.3f", command_cycles, cycles_seen, efficiency);
        drain();
        check("saturated efficiency at least 0.80", efficiency >= 0.80);
        check("saturated traffic reads back correctly", ret_errors == 0 && done_errors == 0);
      end

      // offered full load, writes 36% and reads 33% of cycles
      $display("test: full load of 360 MB/s writes and 330 MB/s reads");
      begin
        real served;
        stop = 1'b0;
        offered_w = 0;
        offered_r = 0;
        cycles_seen = 0;
        command_cycles = 0;
        turns = 0;
        measuring = 1'b1;
        reader_mode = 2;
        fork
          begin
            repeat (40000) @(posedge clk);
            stop = 1'b1;
            reader_mode = 0;
          end
          begin
            int n = 0;
            int record;
            // records of 8 to 129 words at 36% of the cycles
            while (!stop) begin
              record = 8 + ($unsigned($random(seed)) % 122);
              for (int i = 0; i < record; i++) begin
                write_word(19'h20000 + (n % 16384), {$random(seed), $random(seed)}, 8'hff, i == record - 1);
                n++;
              end
              offered_w += record;
              repeat ((record * 100) / 36 - record) @(posedge clk);
            end
          end
        join_any
        wait (stop);
        measuring = 1'b0;
        drain();
        served = real'(command_cycles) / real'(cycles_seen);
        $display("full load: %0d write and %0d read words offered in %0d cycles, bus busy %0.3f of cycles (%0d)",
                 offered_w, offered_r, cycles_seen, served, command_cycles);
        $display("full load: %0d direction changes, efficiency %0.3f", turns,
                 real'(command_cycles) / real'(command_cycles + turns));
        check("full load efficiency at least 0.80", real'(command_cycles) / real'(command_cycles + turns) >= 0.80);
        check("full load served without error", ret_errors == 0 && done_errors == 0);
      end
    end

    check("SRAM pin timing and contention in chip A", chip_a.errors == 0);
    check("SRAM pin timing and contention in chip B", chip_b.errors == 0);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #50ms;
    $display("FAIL time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
