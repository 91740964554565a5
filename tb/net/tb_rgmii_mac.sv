// RGMII MAC testbench
`timescale 1ns/1fs

module tb_rgmii_mac;
  import tb_net_pkg::*;

  logic clk = 1'b0, rst = 1'b0, rxc = 1'b0;

  // raise the reset after time zero, so that its edge reaches every flop
  initial #1 rst = 1'b1;
  always #4 clk = ~clk;

  // receive clock sweeping between -100 and +100 ppm
  real ppm = -100.0, ppm_step = 0.02;
  initial forever begin
    #(4.0 * (1.0 + ppm * 1.0e-6)) rxc = 1'b1;
    #(4.0 * (1.0 + ppm * 1.0e-6)) rxc = 1'b0;
    ppm = ppm + ppm_step;
    if (ppm >= 100.0 || ppm <= -100.0) ppm_step = -ppm_step;
  end

  logic       txc, tx_ctl;
  logic [3:0] txd;
  logic       rx_ctl = 1'b0;
  logic [3:0] rxd = '0;
  logic       a_valid = 1'b0, a_ready, a_last = 1'b0;
  logic [7:0] a_data = '0;
  logic       b_valid = 1'b0, b_ready, b_last = 1'b0;
  logic [7:0] b_data = '0;
  logic       rx_valid, rx_ready = 1'b1, rx_last;
  logic [7:0] rx_data;
  logic       rx_rst_req = 1'b0;
  logic       cnt_tx_frames, cnt_rx_frames, cnt_fcs_errors, cnt_len_errors, cnt_overflows;

  rgmii_mac dut (.clk125(clk), .*);

  int passed = 0, failed = 0;
  bit fault_mode = 1'b0;

  task automatic check(input bit ok, input string what);
    if (ok) passed++;
    else begin
      failed++;
      $display("FAIL: %s", what);
    end
  endtask

  int tx_frames = 0, rx_frames = 0, fcs_errors = 0, len_errors = 0, overflows = 0;
  always @(posedge clk) begin
    if (cnt_tx_frames)  tx_frames++;
    if (cnt_rx_frames)  rx_frames++;
    if (cnt_fcs_errors) fcs_errors++;
    if (cnt_len_errors) len_errors++;
    if (cnt_overflows)  overflows++;
  end

  // ---------------------------------------------------------------
  // Transmit monitor, sampling 2 ns after each clock edge
  // ---------------------------------------------------------------

  bytes_t wire_frames [$];
  bytes_t current;
  logic [3:0] low_nibble;
  logic       enable_rise, in_frame = 1'b0;
  int         idle_count = 100, short_gaps = 0, tx_errors = 0, clock_errors = 0;

  always @(posedge clk) begin
    #2;
    low_nibble  = txd;
    enable_rise = tx_ctl;
    if (!rst && txc !== 1'b1) clock_errors++;
  end

  always @(negedge clk) begin
    #2;
    if (!rst && txc !== 1'b0) clock_errors++;
    if (enable_rise) begin
      if (tx_ctl != enable_rise) tx_errors++;
      if (!in_frame) begin
        if (idle_count < 12) short_gaps++;
        current = {};
      end
      in_frame = 1'b1;
      current.push_back({txd, low_nibble});
    end else begin
      if (in_frame) wire_frames.push_back(current);
      in_frame = 1'b0;
      idle_count++;
      if (in_frame) idle_count = 0;
    end
    if (enable_rise) idle_count = 0;
  end

  // ---------------------------------------------------------------
  // Receive PHY model: low nibble for the rising edge, high for falling
  // ---------------------------------------------------------------

  typedef struct { bytes_t data; int error_at; } line_frame_t;
  line_frame_t line [$];

  initial begin
    line_frame_t frame;
    forever begin
      @(negedge rxc);
      if (line.size() == 0) begin
        #1 rx_ctl = 1'b0;
        rxd = 4'h0;
      end else begin
        frame = line.pop_front();
        foreach (frame.data[i]) begin
          #1 rx_ctl = 1'b1;
          rxd = frame.data[i][3:0];
          @(posedge rxc);
          #1 rx_ctl = (i != frame.error_at);
          rxd = frame.data[i][7:4];
          @(negedge rxc);
        end
        for (int i = 0; i < 12; i++) begin
          #1 rx_ctl = 1'b0;
          rxd = 4'h0;
          @(negedge rxc);
        end
      end
    end
  end

  function automatic bytes_t with_preamble(input bytes_t frame);
    bytes_t line_bytes;
    for (int i = 0; i < 7; i++) line_bytes.push_back(8'h55);
    line_bytes.push_back(8'hD5);
    append(line_bytes, frame);
    return line_bytes;
  endfunction

  function automatic bytes_t with_fcs(input bytes_t frame);
    logic [31:0] fcs;
    fcs = crc32(frame);
    for (int i = 0; i < 4; i++) frame.push_back(fcs[8*i +: 8]);
    return frame;
  endfunction

  task automatic line_send(input bytes_t frame, input int error_at);
    line_frame_t entry;
    entry.data = with_preamble(frame);
    entry.error_at = (error_at < 0) ? -1 : error_at + 8;
    line.push_back(entry);
  endtask

  // loop transmitted frames back to the receiver
  bit loopback = 1'b0;
  int looped = 0;
  initial forever begin
    @(negedge clk);
    if (loopback && wire_frames.size() != 0) begin
      line_frame_t entry;
      entry.data = wire_frames.pop_front();
      entry.error_at = -1;
      if (fault_mode && looped == 5) entry.data[20] = entry.data[20] ^ 8'h04;
      line.push_back(entry);
      looped++;
    end
  end

  // ---------------------------------------------------------------
  // Receive consumer
  // ---------------------------------------------------------------

  bytes_t received [$];
  bytes_t partial;
  int     ready_percent = 100;
  always @(negedge clk) begin
    automatic bit ready_now = $urandom_range(1, 100) <= ready_percent;
    rx_ready <= ready_now;
    if (rx_valid && ready_now) begin
      partial.push_back(rx_data);
      if (rx_last) begin
        received.push_back(partial);
        partial = {};
      end
    end
  end

  // ---------------------------------------------------------------
  // Frame sources
  // ---------------------------------------------------------------

  task automatic send_a(input bytes_t frame);
    a_valid <= 1'b1;
    foreach (frame[i]) begin
      a_data <= frame[i];
      a_last <= i == frame.size() - 1;
      while (!a_ready) @(negedge clk);
      @(negedge clk);
    end
    a_valid <= 1'b0;
    a_last  <= 1'b0;
  endtask

  task automatic send_b(input bytes_t frame);
    b_valid <= 1'b1;
    foreach (frame[i]) begin
      b_data <= frame[i];
      b_last <= i == frame.size() - 1;
      while (!b_ready) @(negedge clk);
      @(negedge clk);
    end
    b_valid <= 1'b0;
    b_last  <= 1'b0;
  endtask

  // stop feeding when a reset cuts the frame
  task automatic send_a_until_reset(input bytes_t frame);
    a_valid <= 1'b1;
    foreach (frame[i]) begin
      a_data <= frame[i];
      a_last <= i == frame.size() - 1;
      while (!a_ready && !rst) @(negedge clk);
      if (rst) break;
      @(negedge clk);
    end
    if (!rst) a_valid <= 1'b0;
    a_last <= 1'b0;
  endtask

  function automatic bytes_t padded(input bytes_t frame);
    while (frame.size() < 60) frame.push_back(8'h00);
    return frame;
  endfunction

  function automatic bytes_t random_frame(input int length);
    bytes_t frame;
    frame = random_bytes(length);
    frame[12] = 8'h08;
    frame[13] = 8'h00;
    return frame;
  endfunction

  task automatic wait_received(input int count, input int limit_us);
    for (int t = 0; t < limit_us * 125 && received.size() < count; t++) @(negedge clk);
  endtask

  initial begin
    bytes_t sent [$];
    bytes_t frame, expected_line;
    int lengths [$];
    int frames_before, gaps_before;

    if ($test$plusargs("fault")) fault_mode = 1'b1;

    repeat (3) @(negedge clk);
    a_valid <= 1'b1;
    repeat (3) begin
      @(negedge clk);
      check(!a_ready && !b_ready, "no byte taken in reset");
    end
    a_valid <= 1'b0;
    rst <= 1'b0;
    repeat (20) @(negedge clk);

    $display("mac: transmit from both sources, parser first");
    fork
      send_a(random_frame(100));
      send_b(random_frame(42));
    join
    repeat (400) @(negedge clk);
    check(wire_frames.size() == 2, "two frames on the wire");
    if (wire_frames.size() == 2) begin
      check(wire_frames[0].size() == 8 + 60 + 4, "parser frame first, padded to 60 bytes");
      check(wire_frames[1].size() == 8 + 100 + 4, "stager frame second");
    end
    wire_frames = {};

    $display("mac: loopback with the receive clock drifting");
    loopback = 1'b1;
    lengths = '{14, 59, 60, 61, 1514, 64, 1000, 1514, 1514, 77};
    for (int i = 0; i < 30; i++) lengths.push_back($urandom_range(14, 1514));
    foreach (lengths[i]) begin
      frame = random_frame(lengths[i]);
      sent.push_back(padded(frame));
      if (i % 3 == 1) send_b(frame);
      else            send_a(frame);
    end
    wait_received(sent.size(), 2000);
    repeat (10) @(negedge clk);
    check(received.size() == sent.size(), $sformatf("%0d of %0d frames looped back", received.size(), sent.size()));
    for (int i = 0; i < sent.size() && i < received.size(); i++)
      check(received[i] == sent[i], $sformatf("frame %0d (%0d bytes) intact", i, sent[i].size()));
    check(short_gaps == 0 && tx_errors == 0 && clock_errors == 0,
          $sformatf("short gaps %0d, TX_ER %0d, clock errors %0d", short_gaps, tx_errors, clock_errors));
    check(tx_frames == 2 + lengths.size() && rx_frames == lengths.size(),
          $sformatf("frame counters: sent %0d, received %0d", tx_frames, rx_frames));
    loopback = 1'b0;
    received = {};
    sent = {};

    $display("mac: bad frames dropped whole");
    frame = with_fcs(random_frame(200));
    line_send(frame, -1);
    sent.push_back(frame[0:199]);
    frame = with_fcs(random_frame(300));
    frame[100] = frame[100] ^ 8'h80;
    line_send(frame, -1);
    line_send(with_fcs(random_frame(40)), -1);
    line_send(with_fcs(random_frame(1600)), -1);
    frame = with_fcs(random_frame(500));
    line_send(frame, 250);
    frame = with_fcs(random_frame(64));
    line_send(frame, -1);
    sent.push_back(frame[0:63]);
    frame = with_fcs(random_frame(60));
    line_send(frame, -1);
    sent.push_back(frame[0:59]);
    wait_received(3, 200);
    repeat (500) @(negedge clk);
    check(received.size() == 3 && received[0] == sent[0] && received[1] == sent[1] && received[2] == sent[2],
          "good frames around the bad ones delivered");
    check(fcs_errors == 2 && len_errors == 2, $sformatf("FCS errors %0d (want 2), length errors %0d (want 2)",
                                                        fcs_errors, len_errors));
    received = {};
    sent = {};

    $display("mac: overflow while the parser stalls");
    ready_percent = 0;
    for (int i = 0; i < 6; i++) begin
      frame = with_fcs(random_frame(996));
      line_send(frame, -1);
      if (i < 4) sent.push_back(frame[0:995]);
    end
    repeat (8000) @(negedge clk);
    ready_percent = 60;
    wait_received(4, 200);
    repeat (2000) @(negedge clk);
    check(received.size() == 4, $sformatf("four frames kept (%0d)", received.size()));
    for (int i = 0; i < 4 && i < received.size(); i++)
      check(received[i] == sent[i], $sformatf("kept frame %0d intact", i));
    check(overflows == 2, $sformatf("two overflows counted (%0d)", overflows));
    received = {};
    sent = {};
    ready_percent = 100;

    $display("mac: receive reset in mid-frame");
    frames_before = rx_frames;
    frame = with_fcs(random_frame(1400));
    line_send(frame, -1);
    repeat (400) @(negedge clk);
    rx_rst_req <= 1'b1;
    repeat (10) @(negedge clk);
    rx_rst_req <= 1'b0;
    repeat (10) @(negedge clk);
    frame = with_fcs(random_frame(300));
    line_send(frame, -1);
    sent.push_back(frame[0:299]);
    wait_received(1, 100);
    repeat (500) @(negedge clk);
    check(received.size() == 1 && received[0] == sent[0], "frame cut by the reset dropped, next one intact");
    check(fcs_errors == 2 && len_errors == 2, "dropped frame not counted as an error");
    received = {};
    sent = {};

    $display("mac: clk125 reset in mid-traffic, then a frame from the first cycle after it");
    ready_percent = 5;
    frame = with_fcs(random_frame(300));
    line_send(frame, -1);
    line_send(with_fcs(random_frame(1400)), -1);
    fork
      send_a_until_reset(random_frame(1000));
    join_none
    repeat (700) @(negedge clk);
    check(partial.size() != 0 && received.size() == 0, "a received frame is partly read");
    frames_before = tx_frames;
    gaps_before = short_gaps;
    rst <= 1'b1;
    @(negedge clk);
    frame = random_frame(200);
    a_valid <= 1'b1;
    a_data  <= frame[0];
    a_last  <= 1'b0;
    repeat (3) begin
      @(negedge clk);
      check(!a_ready && !b_ready && !rx_valid, "no transfer in reset");
    end
    ready_percent = 100;
    partial = {};
    received = {};
    wire_frames = {};
    rst <= 1'b0;
    send_a(frame);
    expected_line = with_preamble(with_fcs(frame));
    frame = with_fcs(random_frame(250));
    line_send(frame, -1);
    sent.push_back(frame[0:249]);
    wait_received(1, 100);
    repeat (500) @(negedge clk);
    check(wire_frames.size() == 1 && wire_frames[0] == expected_line, "frame offered in the first cycle sent intact");
    check(short_gaps == gaps_before, "inter-frame gap kept after the cut frame");
    check(tx_frames == frames_before + 1, $sformatf("one frame counted after the reset (%0d)", tx_frames - frames_before));
    check(received.size() == 1 && received[0] == sent[0], "cut frames dropped, next received frame intact");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #6ms;
    $display("FAIL: time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
