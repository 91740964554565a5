// Outage supervisor testbench
`timescale 1ns/1ps

module tb_outage_supervisor;
  import readout_pkg::*;

  logic clk = 1'b0, rst = 1'b0;

  // raise the reset after time zero, so that its edge reaches every flop
  initial #1 rst = 1'b1;
  always #4 clk = ~clk;

  logic        frame_seen [PORTS];
  logic        outstanding [PORTS];
  logic        probe_req [PORTS];
  logic        cmd_valid [PORTS];
  logic        cmd_ready [PORTS];
  engine_cmd_t cmd [PORTS];

  outage_supervisor dut (
    .clk125(clk), .rst(rst), .frame_seen(frame_seen), .outstanding(outstanding),
    .silence_us(16'd200), .probe_us(16'd100), .outage_us(16'd1000),
    .probe_req(probe_req), .cmd_valid(cmd_valid), .cmd_ready(cmd_ready), .cmd(cmd));

  int passed = 0, failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok) passed++;
    else begin
      failed++;
      $display("FAIL: %s", what);
    end
  endtask

  // record probes and commands in microseconds
  real         probe_times [PORTS][$];
  cmd_code_t   codes [PORTS][$];
  real         code_times [PORTS][$];
  int          held_changes = 0;
  engine_cmd_t held [PORTS];

  always @(posedge clk)
    for (int p = 0; p < PORTS; p++) begin
      if (probe_req[p]) probe_times[p].push_back($realtime / 1000.0);
      if (cmd_valid[p] && cmd_ready[p]) begin
        codes[p].push_back(cmd[p].code);
        code_times[p].push_back($realtime / 1000.0);
      end
      if (cmd_valid[p] && !cmd_ready[p]) begin
        if (held[p] != cmd[p] && held[p] != '0) held_changes++;
        held[p] = cmd[p];
      end else held[p] = '0;
    end

  task automatic frame(input int p);
    @(negedge clk);
    frame_seen[p] = 1'b1;
    @(negedge clk);
    frame_seen[p] = 1'b0;
  endtask

  task automatic wait_us(input int us);
    repeat (us * 125) @(negedge clk);
  endtask

  real start;

  initial begin
    for (int p = 0; p < PORTS; p++) begin
      frame_seen[p]  = 1'b0;
      outstanding[p] = 1'b0;
      cmd_ready[p]   = 1'b1;
    end
    cmd_ready[0] = 1'b0;

    repeat (5) @(negedge clk);
    check(!cmd_valid[0] && !probe_req[0], "quiet in reset");
    rst = 1'b0;

    $display("supervisor: port 0 goes dark, port 1 keeps talking, port 2 idle, port 3 answers a probe");
    start = $realtime / 1000.0;
    outstanding[0] = 1'b1;
    outstanding[1] = 1'b1;
    outstanding[3] = 1'b1;
    fork
      for (int k = 0; k < 12; k++) begin
        wait_us(150);
        frame(1);
      end
      begin
        wait_us(450);
        frame(3);
        outstanding[3] = 1'b0;
      end
      begin
        wait_us(1300);
        check(cmd_valid[0] && cmd[0].code == CMD_OUTAGE, "outage command offered on port 0");
        wait_us(20);
        cmd_ready[0] = 1'b1;
        wait_us(200);
        frame(0);
      end
    join
    wait_us(50);

    $display("supervisor: checking");
    check(probe_times[0].size() >= 11, $sformatf("port 0 probed %0d times", probe_times[0].size()));
    if (probe_times[0].size() >= 2) begin
      check(probe_times[0][0] - start >= 200.0 && probe_times[0][0] - start <= 202.0,
            $sformatf("first probe after silence_us (%.1f us)", probe_times[0][0] - start));
      check(probe_times[0][1] - probe_times[0][0] >= 99.0 && probe_times[0][1] - probe_times[0][0] <= 101.0,
            $sformatf("probe period (%.1f us)", probe_times[0][1] - probe_times[0][0]));
    end
    begin
      real after_frame;
      after_frame = 0.0;
      foreach (probe_times[0][i])
        if (probe_times[0][i] - start > 1520.0 && after_frame == 0.0) after_frame = probe_times[0][i] - start;
      check(after_frame >= 1719.0, $sformatf("a frame ends the silence, next probe at %.1f us", after_frame));
    end
    check(codes[0].size() == 2 && codes[0][0] == CMD_OUTAGE && codes[0][1] == CMD_RETURN,
          "port 0 sends outage, then return");
    if (codes[0].size() == 2)
      check(code_times[0][1] - start >= 1520.0 && code_times[0][1] - start <= 1523.0,
            $sformatf("return follows the first frame (%.1f us)", code_times[0][1] - start));
    check(held_changes == 0, "command holds while not ready");
    check(probe_times[1].size() == 0 && codes[1].size() == 0, "talking port never probed");
    check(probe_times[2].size() == 0 && codes[2].size() == 0, "port without outstanding data never probed");
    check(probe_times[3].size() == 3 && codes[3].size() == 0, $sformatf("port 3 probed %0d times, no outage",
                                                                       probe_times[3].size()));

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
