// Loss-of-lock window testbench
`timescale 1ns/1ps

module tb_lock_window;
  import tb_lane_pkg::*;

  int passed = 0;
  int failed = 0;

  task automatic check(input string name, input bit ok);
    if (ok) begin
      passed++;
      $display("[%0.3f us] PASS %s", $realtime / 1000.0, name);
    end else begin
      failed++;
      $display("[%0.3f us] FAIL %s", $realtime / 1000.0, name);
    end
  endtask

  // 100 MHz lane clock, four bits per cycle
  logic       dclk = 1'b0;
  logic       dclk_rst = 1'b1;
  logic [3:0] ddr_bits = '0;

  always #5 dclk = ~dclk;

  logic        word_valid, frag_commit, frag_drop, locked;
  logic        crc_error, len_error, code_error;
  logic [63:0] word;

  lane_rx u_dut (
    .dclk        (dclk),
    .dclk_rst    (dclk_rst),
    .ddr_bits    (ddr_bits),
    .word_valid  (word_valid),
    .word        (word),
    .frag_commit (frag_commit),
    .frag_drop   (frag_drop),
    .locked      (locked),
    .crc_error   (crc_error),
    .len_error   (len_error),
    .code_error  (code_error)
  );

  // ---------------------------------------------------------------- transmitter

  bit         bits [$];
  bit         rd = 1'b0;
  longint     chars_sent = 0;
  int unsigned seed = 7;

  // Send bit a of every character first, oldest bit in ddr_bits[0]. Idles
  // fill an empty queue in whole characters, so the character grid never slips.
  always @(negedge dclk) begin
    while (bits.size() < 4) put_char(K28_5, 1'b1);
    for (int i = 0; i < 4; i++) ddr_bits[i] <= bits.pop_front();
  end

  function automatic void put_code(input logic [9:0] code);
    for (int i = 0; i < 10; i++) bits.push_back(code[i]);
    chars_sent++;
  endfunction

  function automatic void put_char(input logic [7:0] value, input bit k);
    put_code(encode(value, k, rd));
  endfunction

  // Invalid code whose sub-blocks keep every comma out of reach of its
  // neighbours. The running disparity then follows the sub-block rule, so
  // the character after it decodes without a disparity error.
  function automatic void put_violation();
    logic [9:0] pattern = rd ? 10'b0100001011 : 10'b1011110100;
    logic [9:0] code;
    for (int i = 0; i < 10; i++) code[i] = pattern[9 - i];
    rd = disparity_after(code, rd);
    put_code(code);
  endfunction

  // data characters without a start of fragment, so no fragment is framed
  function automatic void put_filler(input int count);
    for (int i = 0; i < count; i++) begin
      logic [7:0] value;
      value = 8'($urandom(seed));
      seed = seed * 1103515245 + 12345;
      put_char(value, 1'b0);
    end
  endfunction

  function automatic void put_idles(input int count);
    for (int i = 0; i < count; i++) put_char(K28_5, 1'b1);
  endfunction

  // wait until the transmitter has sent everything queued
  task automatic drain();
    while (bits.size() > 10) @(posedge dclk);
    repeat (8) @(posedge dclk);
  endtask

  // ---------------------------------------------------------------- lock monitor

  int lock_losses = 0;
  always @(negedge locked) if (!dclk_rst) lock_losses++;

  // Restart the lane, lock it on idles and then send one pattern. The
  // pattern lists the character positions of the violations, counted
  // from the first character after the lead of clean data.
  task automatic run_pattern(input string name, input int lead, input int positions [$],
                             input bit expect_loss);
    int losses_before;
    int length;

    dclk_rst = 1'b1;
    repeat (10) @(posedge dclk);
    dclk_rst = 1'b0;
    put_idles(40);
    drain();
    if (!locked) begin
      check($sformatf("%s: lane locked on idles", name), 1'b0);
      return;
    end

    // clean data, then the pattern, then clean data for a full window
    put_filler(lead);
    length = positions.size() == 0 ? 0 : positions[positions.size() - 1] + 1;
    losses_before = lock_losses;
    for (int c = 0, j = 0; c < length; c++)
      if (j < positions.size() && positions[j] == c) begin
        put_violation();
        j++;
      end else begin
        put_filler(1);
      end
    put_filler(300);
    drain();
    if (expect_loss)
      check($sformatf("%s: lock lost", name), lock_losses > losses_before);
    else
      check($sformatf("%s: lock kept", name), lock_losses == losses_before && locked);

    // the lane must lock again on idles after a loss
    put_idles(20);
    drain();
    check($sformatf("%s: locked again on idles", name), locked);
  endtask

  // evenly spread violations, the first at 0 and the last at span - 1
  function automatic void spread(input int count, input int span, output int positions [$]);
    positions.delete();
    for (int j = 0; j < count; j++) positions.push_back(j * (span - 1) / (count - 1));
  endfunction

  initial begin
    int positions [$];
    int leads [5] = '{3, 61, 128, 190, 253};

    // clean data alone keeps the lock
    positions.delete();
    run_pattern("no violation", 3, positions, 1'b0);

    $display("lock window: 16 violations within 256 characters");
    spread(16, 256, positions);
    foreach (leads[i]) run_pattern($sformatf("16 in 256, lead %0d", leads[i]), leads[i], positions, 1'b1);

    positions.delete();
    for (int j = 0; j < 16; j++) positions.push_back(2 * j);
    foreach (leads[i]) run_pattern($sformatf("16 in 31, lead %0d", leads[i]), leads[i], positions, 1'b1);

    // periodic every 17 characters: positions 0 to 255 hold 16
    positions.delete();
    for (int j = 0; j < 48; j++) positions.push_back(17 * j);
    run_pattern("every 17th character", 11, positions, 1'b1);

    $display("lock window: no 256 characters hold 16 violations");
    positions.delete();
    for (int j = 0; j < 15; j++) positions.push_back(2 * j);
    foreach (leads[i]) run_pattern($sformatf("15 in 29, lead %0d", leads[i]), leads[i], positions, 1'b0);

    spread(16, 257, positions);
    foreach (leads[i]) run_pattern($sformatf("16 in 257, lead %0d", leads[i]), leads[i], positions, 1'b0);

    // periodic every 18 characters: any 256 hold at most 15
    positions.delete();
    for (int j = 0; j < 64; j++) positions.push_back(18 * j);
    run_pattern("every 18th character", 11, positions, 1'b0);

    // Fifteen in a burst, the sixteenth 256 characters after the first.
    // The leads move the burst across every phase of a 256-character block.
    positions.delete();
    for (int j = 0; j < 15; j++) positions.push_back(2 * j);
    positions.push_back(256);
    foreach (leads[i]) run_pattern($sformatf("15 in a burst and one 256 later, lead %0d", leads[i]),
                                   leads[i], positions, 1'b0);

    // eight at the end of a window and eight at the start of the next,
    // 16 within 256 characters wherever the block boundary falls
    positions.delete();
    for (int j = 0; j < 8; j++) positions.push_back(2 * j);
    for (int j = 0; j < 8; j++) positions.push_back(240 + 2 * j);
    foreach (leads[i]) run_pattern($sformatf("8 and 8 across 256, lead %0d", leads[i]), leads[i],
                                   positions, 1'b1);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
