// Four-state power-up testbench

`timescale 1ns/1ps

module tb_fourstate;

  parameter integer CLEAR_WORDS = 4096;

  real run_us = 200.0;

  // ---------------------------------------------------------------- clocks

  reg clk25 = 1'b0;
  reg [3:0] rgmii_rxc = 4'b0;

  // oscillator at +30 ppm, on absolute edge times
  initial begin : oscillator
    real half, start_time;
    integer n;
    half = 20.0 / (1.0 + 30.0e-6);
    #1.1;
    start_time = $realtime;
    n = 0;
    forever begin
      n = n + 1;
      #(start_time + n * half - $realtime);
      clk25 = ~clk25;
    end
  end

  // PHY receive clocks, idle line
  always #4.0004 rgmii_rxc[0] = ~rgmii_rxc[0];
  always #3.9996 rgmii_rxc[1] = ~rgmii_rxc[1];
  always #4.0002 rgmii_rxc[2] = ~rgmii_rxc[2];
  always #3.9998 rgmii_rxc[3] = ~rgmii_rxc[3];

  // ---------------------------------------------------------------- cables

  // Each cable sends K28.5 on all four lanes at 400 Mb/s, its bits
  // centred on the edges of the 200 MHz forwarded clock.
  reg fclk_l = 1'b0, fclk_r = 1'b0;
  reg [3:0] lane_l = 4'b0, lane_r = 4'b0;
  wire throttle_l, throttle_r;

  localparam [19:0] COMMAS = {10'b0011111010, 10'b1100000101};

  initial begin : left_cable
    integer position;
    position = 0;
    #0.625;
    forever begin
      lane_l = {4{COMMAS[19 - position]}};
      position = (position + 1) % 20;
      #1.25 fclk_l = ~fclk_l;
      #1.25;
    end
  end

  initial begin : right_cable
    integer position;
    position = 0;
    #0.9;
    forever begin
      lane_r = {4{COMMAS[19 - position]}};
      position = (position + 1) % 20;
      #1.25 fclk_r = ~fclk_r;
      #1.25;
    end
  end

  // ---------------------------------------------------------------- board

  wire [3:0]  rgmii_txc, rgmii_tx_ctl;
  wire [15:0] rgmii_txd;
  wire        mdc, mdio, phy_reset_n;
  wire        sram_a_clk, sram_a_ce_n, sram_a_we_n, sram_b_clk, sram_b_ce_n, sram_b_we_n;
  wire [18:0] sram_a_addr, sram_b_addr;
  wire [35:0] sram_a_dq, sram_b_dq;
  wire [3:0]  sram_a_bw_n, sram_b_bw_n;

  readout_top u_dut (
    .clk25(clk25),
    .fclk_l(fclk_l), .lane_l(lane_l), .throttle_l(throttle_l),
    .fclk_r(fclk_r), .lane_r(lane_r), .throttle_r(throttle_r),
    .rgmii_txc(rgmii_txc), .rgmii_tx_ctl(rgmii_tx_ctl), .rgmii_txd(rgmii_txd),
    .rgmii_rxc(rgmii_rxc), .rgmii_rx_ctl(4'b0), .rgmii_rxd(16'b0),
    .mdc(mdc), .mdio(mdio), .phy_reset_n(phy_reset_n),
    .sram_a_clk(sram_a_clk), .sram_a_addr(sram_a_addr), .sram_a_dq(sram_a_dq),
    .sram_a_ce_n(sram_a_ce_n), .sram_a_we_n(sram_a_we_n), .sram_a_bw_n(sram_a_bw_n),
    .sram_b_clk(sram_b_clk), .sram_b_addr(sram_b_addr), .sram_b_dq(sram_b_dq),
    .sram_b_ce_n(sram_b_ce_n), .sram_b_we_n(sram_b_we_n), .sram_b_bw_n(sram_b_bw_n)
  );

  pullup u_mdio_pull (mdio);

  fourstate_sram u_sram_a (.clk(sram_a_clk), .addr(sram_a_addr), .dq(sram_a_dq),
                           .ce_n(sram_a_ce_n), .we_n(sram_a_we_n), .bw_n(sram_a_bw_n));
  fourstate_sram u_sram_b (.clk(sram_b_clk), .addr(sram_b_addr), .dq(sram_b_dq),
                           .ce_n(sram_b_ce_n), .we_n(sram_b_we_n), .bw_n(sram_b_bw_n));

  // ---------------------------------------------------------------- checks

  localparam integer PORTS = 18;

  // every output of readout_top but the SRAM data buses
  wire [PORTS-1:0] unknown = {
    ^throttle_l === 1'bx, ^throttle_r === 1'bx, ^rgmii_txc === 1'bx, ^rgmii_tx_ctl === 1'bx,
    ^rgmii_txd === 1'bx, ^mdc === 1'bx, ^mdio === 1'bx, ^phy_reset_n === 1'bx,
    ^sram_a_clk === 1'bx, ^sram_a_addr === 1'bx, ^sram_a_ce_n === 1'bx, ^sram_a_we_n === 1'bx,
    ^sram_a_bw_n === 1'bx, ^sram_b_clk === 1'bx, ^sram_b_addr === 1'bx, ^sram_b_ce_n === 1'bx,
    ^sram_b_we_n === 1'bx, ^sram_b_bw_n === 1'bx};

  reg [8*16-1:0] port_name [0:PORTS-1];
  integer        x_events [0:PORTS-1];
  real           x_first [0:PORTS-1];
  reg            checking = 1'b0;
  real           reset_end = 0.0;
  integer        index;

  initial begin
    port_name[0] = "throttle_l";   port_name[1] = "throttle_r";   port_name[2] = "rgmii_txc";
    port_name[3] = "rgmii_tx_ctl"; port_name[4] = "rgmii_txd";    port_name[5] = "mdc";
    port_name[6] = "mdio";         port_name[7] = "phy_reset_n";  port_name[8] = "sram_a_clk";
    port_name[9] = "sram_a_addr";  port_name[10] = "sram_a_ce_n"; port_name[11] = "sram_a_we_n";
    port_name[12] = "sram_a_bw_n"; port_name[13] = "sram_b_clk";  port_name[14] = "sram_b_addr";
    port_name[15] = "sram_b_ce_n"; port_name[16] = "sram_b_we_n"; port_name[17] = "sram_b_bw_n";
    for (index = 0; index < PORTS; index = index + 1) begin
      x_events[index] = 0;
      x_first[index] = 0.0;
    end
  end

  // note every change to X or Z once reset has ended
  integer bit_index;
  always @(unknown or checking)
    if (checking)
      for (bit_index = 0; bit_index < PORTS; bit_index = bit_index + 1)
        if (unknown[PORTS - 1 - bit_index]) begin
          if (x_events[bit_index] == 0) begin
            x_first[bit_index] = $realtime;
            $display("%0t ERROR %0s carries X or Z", $time, port_name[bit_index]);
          end
          x_events[bit_index] = x_events[bit_index] + 1;
        end

  // SRAM data buses: the FPGA may leave them floating, so only X counts
  integer dq_x_events = 0;
  always @(sram_a_dq or sram_b_dq)
    if (checking && (^sram_a_dq === 1'bx || ^sram_b_dq === 1'bx)) begin
      if (dq_x_events == 0) $display("%0t note: an SRAM data bus carries X", $time);
      dq_x_events = dq_x_events + 1;
    end

  // count frame starts, to show that the ports were active
  integer frames = 0;
  integer port;
  reg [3:0] tx_ctl_before = 4'b0;
  always @(posedge rgmii_txc[0] or posedge rgmii_txc[1] or posedge rgmii_txc[2] or posedge rgmii_txc[3]) begin
    for (port = 0; port < 4; port = port + 1)
      if (rgmii_tx_ctl[port] === 1'b1 && tx_ctl_before[port] !== 1'b1) frames = frames + 1;
    tx_ctl_before = rgmii_tx_ctl;
  end

  // reset ends when the PHYs are let out of reset
  initial begin : run
    integer failed, activity;
    failed = 0;
    if ($value$plusargs("run_us=%f", run_us)) ;
    $display("tb_fourstate: running %0.1f us, SRAM clear of %0d words", run_us, CLEAR_WORDS);
    fork : wait_reset
      begin
        wait (phy_reset_n === 1'b1);
        disable wait_reset;
      end
      begin
        #100000;
        disable wait_reset;
      end
    join
    if (phy_reset_n !== 1'b1) begin
      $display("FAIL reset: phy_reset_n is %b at 100 us", phy_reset_n);
      failed = failed + 1;
    end else begin
      reset_end = $realtime;
      $display("%0t tb_fourstate: reset ended, checking every output", $time);
      checking = 1'b1;
    end

    #(run_us * 1000.0 - $realtime);
    for (index = 0; index < PORTS; index = index + 1)
      if (x_events[index] == 0) begin
        $display("PASS %0s: no X or Z", port_name[index]);
      end else begin
        $display("FAIL %0s: X or Z %0d times, first at %0.1f ns", port_name[index],
                 x_events[index], x_first[index]);
        failed = failed + 1;
      end
    $display("%0s SRAM data buses: %0d changes to X after reset",
             dq_x_events == 0 ? "PASS" : "FAIL", dq_x_events);
    if (dq_x_events != 0) failed = failed + 1;
    activity = u_sram_a.writes + u_sram_b.writes;
    $display("%0s SRAM writes after power-up: %0d", activity > 0 ? "PASS" : "FAIL", activity);
    if (activity == 0) failed = failed + 1;
    $display("%0s frames started on the RGMII ports: %0d", frames > 0 ? "PASS" : "FAIL", frames);
    if (frames == 0) failed = failed + 1;
    $display("reset ended at %0.1f ns, run ended at %0.1f ns", reset_end, $realtime);
    $display("%0d failed", failed);
    $finish;
  end

endmodule

// Pipelined SRAM with unknown power-up contents
module fourstate_sram (
  input  wire        clk,
  input  wire [18:0] addr,
  inout  wire [35:0] dq,
  input  wire        ce_n,
  input  wire        we_n,
  input  wire [3:0]  bw_n
);

  // The device sees the FPGA pins 4.5 ns late and drives read data from
  // 3.7 ns after its clock edge to 2.0 ns after the next, so the windows
  // below are taken from the FPGA's clock edge.
  reg [35:0] mem [0:524287];
  reg        drive = 1'b0;
  reg [35:0] drive_value = 36'b0;
  reg        read_before = 1'b0;
  reg        valid1 = 1'b0, write1 = 1'b0, valid2 = 1'b0, write2 = 1'b0;
  reg [18:0] addr1, addr2;
  reg [3:0]  bw_n1, bw_n2;
  reg [35:0] value;
  integer    writes = 0;
  integer    b;

  assign dq = drive ? drive_value : 36'bz;

  genvar i;
  for (i = 0; i < 36; i = i + 1) begin : g_pull
    pullup u_pull (dq[i]);
  end

  always @(posedge clk) begin
    // write data two edges after its command
    if (valid2 && write2) begin
      value = mem[addr2];
      for (b = 0; b < 4; b = b + 1)
        if (!bw_n2[b]) value[9 * b +: 9] = dq[9 * b +: 9];
      mem[addr2] = value;
      writes = writes + 1;
    end

    // read data
    if (read_before) drive <= #6.5 1'b0;
    read_before = valid2 && !write2;
    if (valid2 && !write2) begin
      drive_value <= #8.2 mem[addr2];
      drive <= #8.2 1'b1;
    end

    // take the command
    valid2 = valid1;
    write2 = write1;
    addr2 = addr1;
    bw_n2 = bw_n1;
    valid1 = !ce_n;
    write1 = !we_n;
    addr1 = addr;
    bw_n1 = bw_n;
  end

endmodule
