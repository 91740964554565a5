// Readout board testbench

`timescale 1ns/1ps

module tb_top;

  parameter int CLEAR_WORDS = 524288;

  // ---------------------------------------------------------------- clock

  logic clk25 = 1'b0;
  real  clk25_ppm = 30.0;

  initial begin
    string text;
    real start_time;
    real half;
    automatic longint unsigned n = 0;
    if ($value$plusargs("clk25_ppm=%s", text)) clk25_ppm = text.atoreal();
    half = 20.0 / (1.0 + clk25_ppm * 1.0e-6);
    #1.1;
    start_time = $realtime;
    forever begin
      n++;
      #(start_time + real'(n) * half - $realtime);
      clk25 = ~clk25;
    end
  end

  // ---------------------------------------------------------------- board

  wire        fclk_l, fclk_r, throttle_l, throttle_r;
  wire [3:0]  lane_l, lane_r;
  wire [3:0]  rgmii_txc, rgmii_tx_ctl, rgmii_rxc, rgmii_rx_ctl;
  wire [15:0] rgmii_txd, rgmii_rxd;
  wire        mdc, mdio, phy_reset_n;
  wire        sram_a_clk, sram_a_ce_n, sram_a_we_n;
  wire [18:0] sram_a_addr;
  wire [35:0] sram_a_dq;
  wire [3:0]  sram_a_bw_n;
  wire        sram_b_clk, sram_b_ce_n, sram_b_we_n;
  wire [18:0] sram_b_addr;
  wire [35:0] sram_b_dq;
  wire [3:0]  sram_b_bw_n;
  logic       end_of_test = 1'b0;

  readout_top #(.CLEAR_WORDS(CLEAR_WORDS)) u_dut (
    .clk25(clk25),
    .fclk_l(fclk_l), .lane_l(lane_l), .throttle_l(throttle_l),
    .fclk_r(fclk_r), .lane_r(lane_r), .throttle_r(throttle_r),
    .rgmii_txc(rgmii_txc), .rgmii_tx_ctl(rgmii_tx_ctl), .rgmii_txd(rgmii_txd),
    .rgmii_rxc(rgmii_rxc), .rgmii_rx_ctl(rgmii_rx_ctl), .rgmii_rxd(rgmii_rxd),
    .mdc(mdc), .mdio(mdio), .phy_reset_n(phy_reset_n),
    .sram_a_clk(sram_a_clk), .sram_a_addr(sram_a_addr), .sram_a_dq(sram_a_dq),
    .sram_a_ce_n(sram_a_ce_n), .sram_a_we_n(sram_a_we_n), .sram_a_bw_n(sram_a_bw_n),
    .sram_b_clk(sram_b_clk), .sram_b_addr(sram_b_addr), .sram_b_dq(sram_b_dq),
    .sram_b_ce_n(sram_b_ce_n), .sram_b_we_n(sram_b_we_n), .sram_b_bw_n(sram_b_bw_n)
  );

  // front ends
  frontend_model #(.CABLE(0)) u_left (.fclk(fclk_l), .lane(lane_l), .throttle(throttle_l));
  frontend_model #(.CABLE(1)) u_right (.fclk(fclk_r), .lane(lane_r), .throttle(throttle_r));

  // PHYs and hosts
  for (genvar p = 0; p < 4; p++) begin : g_port
    rgmii_host #(.PORT(p)) u_host (
      .txc(rgmii_txc[p]), .tx_ctl(rgmii_tx_ctl[p]), .txd(rgmii_txd[4 * p +: 4]),
      .rxc(rgmii_rxc[p]), .rx_ctl(rgmii_rx_ctl[p]), .rxd(rgmii_rxd[4 * p +: 4]),
      .phy_reset_n(phy_reset_n), .end_of_test(end_of_test)
    );
  end

  // management bus idles high
  pullup u_mdio_pull (mdio);

  // SRAMs
  sram_model #(.NAME("a")) u_sram_a (
    .clk(sram_a_clk), .addr(sram_a_addr), .dq(sram_a_dq), .ce_n(sram_a_ce_n),
    .we_n(sram_a_we_n), .bw_n(sram_a_bw_n)
  );
  sram_model #(.NAME("b")) u_sram_b (
    .clk(sram_b_clk), .addr(sram_b_addr), .dq(sram_b_dq), .ce_n(sram_b_ce_n),
    .we_n(sram_b_we_n), .bw_n(sram_b_bw_n)
  );

  // ---------------------------------------------------------------- run

  int passed = 0;
  int failed = 0;

  function automatic void result(string name, bit ok, string detail);
    $display("%s %s: %s", ok ? "PASS" : "FAIL", name, detail);
    if (ok) passed++;
    else failed++;
  endfunction

  // report progress every 100 us of simulated time
  initial
    forever begin
      #100000;
      $display("%0t tb_top: frames to hosts %0d %0d %0d %0d, throttle %b%b", $time,
               g_port[0].u_host.frames_received, g_port[1].u_host.frames_received,
               g_port[2].u_host.frames_received, g_port[3].u_host.frames_received,
               throttle_l, throttle_r);
    end

  initial begin
    automatic real run_ns = 2000000.0;
    string text;
    longint bytes;
    int host_errors;
    int gw_commands, gw_answered, gw_lost, gw_errors;

    if ($value$plusargs("run_us=%s", text)) run_ns = text.atoreal() * 1000.0;
    $display("tb_top: running %0.1f us, SRAM clear of %0d words", run_ns / 1000.0, CLEAR_WORDS);
    #(run_ns);
    end_of_test = 1'b1;
    #10;

    host_errors = g_port[0].u_host.errors + g_port[1].u_host.errors +
                  g_port[2].u_host.errors + g_port[3].u_host.errors;
    bytes = 0;
    for (int i = 0; i < 8; i++)
      bytes += g_port[0].u_host.bytes_total[i] + g_port[1].u_host.bytes_total[i] +
               g_port[2].u_host.bytes_total[i] + g_port[3].u_host.bytes_total[i];
    result("host protocol", host_errors == 0,
           $sformatf("%0d errors, %0d bytes delivered in order", host_errors, bytes));
    result("traffic", bytes > 0, "some bytes reach the hosts");
    gw_commands = g_port[0].u_host.gw_commands + g_port[1].u_host.gw_commands +
                  g_port[2].u_host.gw_commands + g_port[3].u_host.gw_commands;
    gw_answered = g_port[0].u_host.gw_commands_answered + g_port[1].u_host.gw_commands_answered +
                  g_port[2].u_host.gw_commands_answered + g_port[3].u_host.gw_commands_answered;
    gw_lost = g_port[0].u_host.gw_commands_lost + g_port[1].u_host.gw_commands_lost +
              g_port[2].u_host.gw_commands_lost + g_port[3].u_host.gw_commands_lost;
    gw_errors = g_port[0].u_host.gw_errors + g_port[1].u_host.gw_errors +
                g_port[2].u_host.gw_errors + g_port[3].u_host.gw_errors;
    if (gw_commands + gw_lost != 0 || gw_errors != 0)
      result("register gateway", gw_errors == 0,
             $sformatf("%0d of %0d commands answered, %0d in dropped frames, %0d errors",
                       gw_answered, gw_commands, gw_lost, gw_errors));
    result("sram bus", u_sram_a.errors + u_sram_b.errors == 0,
           $sformatf("%0d contentions, %0d undriven writes",
                     u_sram_a.contentions + u_sram_b.contentions,
                     u_sram_a.undriven_writes + u_sram_b.undriven_writes));
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
