// Readout board testbench

`timescale 1ns/1ps

module tb_top;
  import tb_pkg::*;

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

  // Emulate a loss of PLL lock, which is the source of the clk125 reset.
  // The synthesized netlist has no PLL instance by that name, and the cases
  // run on it do not lose lock.
`ifndef NETLIST_CLEAR_WORDS
  initial begin
    string text;
    string fields[$];
    if ($value$plusargs("pll_unlock=%s", text) && split_text(text, ":", fields) == 2) begin
      #(fields[0].atoreal() * 1000.0);
      $display("%0t tb_top: PLL lock forced low for %s us", $time, fields[1]);
      force u_dut.u_clock.u_pll.LOCK = 1'b0;
      #(fields[1].atoreal() * 1000.0);
      release u_dut.u_clock.u_pll.LOCK;
      $display("%0t tb_top: PLL lock released", $time);
    end
  end
`endif

  always @(phy_reset_n) $display("%0t tb_top: phy_reset_n %b", $time, phy_reset_n);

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

  // ---------------------------------------------------------------- figures

  localparam int CONNS = 32;

  real    init_ns = 0.0;
  real    sample_ns = 10000.0;
  real    measure_from = -1.0;
  real    measure_to = -1.0;
  longint catchup_bytes = 16384;
  longint acked [CONNS];
  longint reached [CONNS];
  longint written [CONNS];
  longint ring_use [CONNS];
  longint ring_peak [CONNS];
  real    ring_peak_at [CONNS];
  real    above_until [CONNS];
  longint reached_from [CONNS];
  longint reached_to [CONNS];
  longint offered_from, offered_to;
  longint sram_from [6];
  longint sram_to [6];
  int     throttle_count [2];
  real    throttle_ns [2];
  real    throttle_rise [2];
  real    throttle_first [2];
  real    throttle_last [2];
  bit     measured = 1'b0;

  for (genvar p = 0; p < 4; p++) begin : g_watch
    always begin
      #1000;
      for (int i = 0; i < 8; i++) begin
        acked[8 * p + i] = g_port[p].u_host.acked_at[i];
        reached[8 * p + i] = g_port[p].u_host.reached[i];
      end
      if (init_ns == 0.0 && g_port[p].u_host.first_syn_ns != 0.0) begin
        init_ns = g_port[p].u_host.first_syn_ns;
        u_sram_a.measure = 1'b1;
        u_sram_b.measure = 1'b1;
        $display("%0t tb_top: first SYN, SRAM clear done", $time);
      end
    end
  end

  // count throttle assertions and their length per cable
  for (genvar s = 0; s < 2; s++) begin : g_throttle
    wire throttle_pin = s == 0 ? throttle_l : throttle_r;
    always @(throttle_pin) begin
      if (init_ns != 0.0 && throttle_pin === 1'b1) begin
        throttle_count[s]++;
        throttle_rise[s] = $realtime;
        if (throttle_first[s] == 0.0) throttle_first[s] = $realtime;
        $display("%0t tb_top: throttle %s asserted", $time, s == 0 ? "l" : "r");
      end else if (init_ns != 0.0 && throttle_rise[s] != 0.0 && throttle_pin !== 1'b1) begin
        throttle_ns[s] += $realtime - throttle_rise[s];
        throttle_last[s] = $realtime;
        throttle_rise[s] = 0.0;
        $display("%0t tb_top: throttle %s released", $time, s == 0 ? "l" : "r");
      end
    end
  end

  function automatic longint offered_bytes();
    return u_left.data_chars + u_right.data_chars;
  endfunction

  function automatic void sram_snapshot(output longint values [6]);
    values[0] = u_sram_a.cycles;
    values[1] = u_sram_a.read_cycles;
    values[2] = u_sram_a.write_cycles;
    values[3] = u_sram_a.turnaround_cycles;
    values[4] = u_sram_a.idle_cycles;
    values[5] = u_sram_a.switches;
  endfunction

  // sample ring use as seen at the pins: bytes written to a ring less the bytes the host acknowledged
  initial begin
    string text;
    string fields[$];
    if ($value$plusargs("sample_us=%s", text)) sample_ns = text.atoreal() * 1000.0;
    if ($value$plusargs("catchup_bytes=%d", catchup_bytes)) ;
    if ($value$plusargs("measure_us=%s", text) && split_text(text, ":", fields) == 2) begin
      measure_from = fields[0].atoreal() * 1000.0;
      measure_to = fields[1].atoreal() * 1000.0;
    end
    forever begin
      #(sample_ns);
      if (init_ns == 0.0) continue;
      for (int c = 0; c < CONNS; c++) begin
        written[c] = u_sram_a.ring_bytes[c] + u_sram_b.ring_bytes[c];
        ring_use[c] = written[c] - acked[c];
        if (ring_use[c] > ring_peak[c]) begin
          ring_peak[c] = ring_use[c];
          ring_peak_at[c] = $realtime;
        end
        if (ring_use[c] > catchup_bytes) above_until[c] = $realtime;
      end
      if (measure_from >= 0.0 && $realtime >= measure_from && $realtime < measure_from + sample_ns) begin
        reached_from = reached;
        offered_from = offered_bytes();
        sram_snapshot(sram_from);
        $display("%0t tb_top: measurement starts", $time);
      end
      if (measure_to >= 0.0 && $realtime >= measure_to && $realtime < measure_to + sample_ns) begin
        reached_to = reached;
        offered_to = offered_bytes();
        sram_snapshot(sram_to);
        measured = 1'b1;
        $display("%0t tb_top: measurement ends", $time);
      end
    end
  end

  // report the figures of the run
  function automatic void report_figures();
    longint total = 0;
    longint peak = 0;
    real span = (measure_to - measure_from) / 1.0e9;
    $display("tb_top: first SYN at %0.1f us", init_ns / 1000.0);
    for (int c = 0; c < CONNS; c++) begin
      $display("tb_top: conn %2d: %0d bytes written, ring use peak %0d at %0.1f us, above %0d until %0.1f us",
               c, written[c], ring_peak[c], ring_peak_at[c] / 1000.0, catchup_bytes,
               above_until[c] / 1000.0);
      if (ring_peak[c] > peak) peak = ring_peak[c];
    end
    $display("tb_top: ring use peak %0d bytes (throttle point 122874)", peak);
    for (int s = 0; s < 2; s++) begin
      if (throttle_rise[s] != 0.0) throttle_ns[s] += $realtime - throttle_rise[s];
      $display("tb_top: throttle %s asserted %0d times for %0.1f us, first at %0.1f us, last released at %0.1f us",
               s == 0 ? "l" : "r", throttle_count[s], throttle_ns[s] / 1000.0,
               throttle_first[s] / 1000.0, throttle_last[s] / 1000.0);
    end
    if (measure_to > measure_from && measure_from >= 0.0 && measured) begin
      for (int c = 0; c < CONNS; c++) begin
        $display("tb_top: conn %2d: %0.2f MB/s delivered from %0.0f to %0.0f us", c,
                 real'(reached_to[c] - reached_from[c]) / span / 1.0e6, measure_from / 1000.0,
                 measure_to / 1000.0);
        total += reached_to[c] - reached_from[c];
      end
      $display("tb_top: total %0.3f Gb/s delivered, %0.3f Gb/s offered by the lanes (%0d bytes), against 2.56 Gb/s",
               real'(total) * 8.0 / span / 1.0e9, real'(offered_to - offered_from) * 8.0 / span / 1.0e9,
               offered_to - offered_from);
      begin
        longint cycles = sram_to[0] - sram_from[0];
        longint reads = sram_to[1] - sram_from[1];
        longint writes = sram_to[2] - sram_from[2];
        longint turns = sram_to[3] - sram_from[3];
        longint idles = sram_to[4] - sram_from[4];
        longint switches = sram_to[5] - sram_from[5];
        $display("tb_top: SRAM %0d cycles, %0d reads, %0d writes, %0d turnaround and %0d other idle cycles, %0d direction changes",
                 cycles, reads, writes, turns, idles, switches);
        $display("tb_top: SRAM busy %0.3f, scheduler efficiency %0.3f (words over words and turnarounds), %0.1f words per direction",
                 real'(reads + writes) / real'(cycles), real'(reads + writes) / real'(reads + writes + turns),
                 real'(reads + writes) / real'(switches == 0 ? 1 : switches));
      end
    end
  endfunction

  initial begin
    automatic real run_ns = 2000000.0;
    string text;
    longint bytes;
    int host_errors;
    int gw_commands, gw_answered, gw_lost, gw_errors;
    int throttle_expect;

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
    report_figures();
    if ($value$plusargs("throttle_expect=%d", throttle_expect)) begin
      if (throttle_expect == 0)
        result("throttle", throttle_count[0] + throttle_count[1] == 0,
               $sformatf("no throttle after the SRAM clear (%0d and %0d assertions)",
                         throttle_count[0], throttle_count[1]));
      else
        result("throttle", (throttle_count[0] != 0) == throttle_expect[0] &&
               (throttle_count[1] != 0) == throttle_expect[1] &&
               throttle_rise[0] == 0.0 && throttle_rise[1] == 0.0,
               $sformatf("throttles asserted as expected (%0d and %0d assertions) and released",
                         throttle_count[0], throttle_count[1]));
    end
    result("sram bus", u_sram_a.errors + u_sram_b.errors == 0,
           $sformatf("%0d contentions, %0d undriven writes",
                     u_sram_a.contentions + u_sram_b.contentions,
                     u_sram_a.undriven_writes + u_sram_b.undriven_writes));
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
