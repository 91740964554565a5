// Model loopback testbench

`timescale 1ns/1ps

module tb_loopback;
  import tb_pkg::*;

  // ---------------------------------------------------------------- cables

  logic [1:0] fclk;
  logic [3:0] lane [2];
  logic [1:0] throttle = '0;
  logic [1:0] cable_reset = '0;
  wire  [1:0] eclk;
  wire  [1:0] dclk;
  real  last_dclk [2];

  for (genvar side = 0; side < 2; side++) begin : g_cable
    frontend_model #(.CABLE(side)) u_frontend (
      .fclk(fclk[side]), .lane(lane[side]), .throttle(throttle[side])
    );
    ECLKSYNCB u_sync (.ECLKI(fclk[side]), .STOP(1'b0), .ECLKO(eclk[side]));
    CLKDIVF u_div (.CLKI(eclk[side]), .RST(1'b0), .ALIGNWD(1'b0), .CDIVX(dclk[side]));

    for (genvar k = 0; k < 4; k++) begin : g_lane
      wire [3:0] bits;
      IDDRX2F u_iddr (
        .D(lane[side][k] ^ (side == 0 && k == 0 && glitch)), .SCLK(dclk[side]), .ECLK(eclk[side]), .RST(1'b0), .ALIGNWD(1'b0),
        .Q3(bits[3]), .Q2(bits[2]), .Q1(bits[1]), .Q0(bits[0])
      );
      lb_lane_decoder #(.LANE(4 * side + k)) u_decoder (
        .dclk(dclk[side]), .bits(bits), .cable_reset(cable_reset[side])
      );
    end

    // reset the decoders of a cable whose clock stopped for 1 us
    always @(posedge dclk[side]) last_dclk[side] = $realtime;
    initial begin
      last_dclk[side] = 0.0;
      forever begin
        #100;
        if ($realtime - last_dclk[side] > 1000.0) cable_reset[side] = 1'b1;
        else if (cable_reset[side] && $realtime - last_dclk[side] < 200.0) begin
          #2000;
          cable_reset[side] = 1'b0;
        end
      end
    end
  end

  // one wrong bit on lane 0 when asked for
  logic glitch = 1'b0;
  initial begin
    string inject;
    if ($value$plusargs("lb_inject=%s", inject) && inject == "lane_bit") begin
      #50000 glitch = 1'b1;
      #2.5 glitch = 1'b0;
    end
  end

  // throttle of the left cable
  real throttle_from = 0.0;
  real throttle_to = 0.0;
  initial begin
    string text;
    longint fields[$];
    if ($value$plusargs("lb_throttle=%s", text) && split_fields(text, fields) == 2) begin
      throttle_from = real'(fields[0]) * 1000.0;
      throttle_to = real'(fields[1]) * 1000.0;
      #(throttle_from) throttle[0] = 1'b1;
      #(throttle_to - throttle_from) throttle[0] = 1'b0;
    end
  end

  // ---------------------------------------------------------------- Ethernet

  wire       txc, tx_ctl, rxc, rx_ctl;
  wire [3:0] txd, rxd;
  logic      end_of_test = 1'b0;
  wire       board_done;

  rgmii_host #(.PORT(0)) u_host (
    .txc(txc), .tx_ctl(tx_ctl), .txd(txd), .rxc(rxc), .rx_ctl(rx_ctl), .rxd(rxd),
    .phy_reset_n(1'b1), .end_of_test(end_of_test)
  );

  lb_board #(.PORT(0)) u_board (
    .txc(txc), .tx_ctl(tx_ctl), .txd(txd), .rxc(rxc), .rx_ctl(rx_ctl), .rxd(rxd),
    .done(board_done)
  );

  // ---------------------------------------------------------------- SRAM

  logic clk125 = 1'b0;
  always #4.0 clk125 = ~clk125;

  wire        sram_clk, sram_ce_n, sram_we_n;
  wire [18:0] sram_addr;
  wire [35:0] sram_dq;
  wire [3:0]  sram_bw_n;
  wire        sram_done;

  lb_sram_ctrl u_ctrl (
    .clk(clk125), .sram_clk(sram_clk), .sram_addr(sram_addr), .sram_dq(sram_dq),
    .sram_ce_n(sram_ce_n), .sram_we_n(sram_we_n), .sram_bw_n(sram_bw_n), .done(sram_done)
  );

  sram_model #(.NAME("a")) u_sram (
    .clk(sram_clk), .addr(sram_addr), .dq(sram_dq), .ce_n(sram_ce_n), .we_n(sram_we_n),
    .bw_n(sram_bw_n)
  );

  // ---------------------------------------------------------------- results

  int passed = 0;
  int failed = 0;

  function automatic void result(string name, bit ok, string detail);
    $display("%s %s: %s", ok ? "PASS" : "FAIL", name, detail);
    if (ok) passed++;
    else failed++;
  endfunction

  // compare a received opening with what the board sent in it
  function automatic int compare_opening(int conn, int k);
    int fd;
    int count = 0;
    int value;
    fd = $fopen($sformatf("%s/recv%0d_%0d.bin", u_host.outdir, conn, k), "rb");
    if (fd == 0) return -1;
    while ((value = $fgetc(fd)) >= 0) begin
      if (count >= u_board.expect_opening[conn][k].size() ||
          value != int'(u_board.expect_opening[conn][k][count])) begin
        $fclose(fd);
        return -1;
      end
      count++;
    end
    $fclose(fd);
    return count == u_board.expect_opening[conn][k].size() ? count : -1;
  endfunction

  initial begin
    automatic real run_ns = 800000.0;
    string text;
    automatic int lane_errors = 0;
    automatic int good = 0;
    automatic int starts_held = 0;
    automatic int file_errors = 0;
    automatic int bad_fcs_count = 0;
    automatic int flips = 0;

    if ($value$plusargs("run_us=%s", text)) run_ns = text.atoreal() * 1000.0;
    fork
      wait (board_done && sram_done && $realtime >= run_ns);
      #(run_ns + 2000000.0);
    join_any
    result("scripts finished", board_done && sram_done, "");
    end_of_test = 1'b1;
    #10;

    // lanes
    for (int n = 0; n < 8; n++) begin
      case (n)
        0: begin g_cable[0].g_lane[0].u_decoder.finish(); lane_errors += g_cable[0].g_lane[0].u_decoder.errors; good += g_cable[0].g_lane[0].u_decoder.good_fragments; end
        1: begin g_cable[0].g_lane[1].u_decoder.finish(); lane_errors += g_cable[0].g_lane[1].u_decoder.errors; good += g_cable[0].g_lane[1].u_decoder.good_fragments; end
        2: begin g_cable[0].g_lane[2].u_decoder.finish(); lane_errors += g_cable[0].g_lane[2].u_decoder.errors; good += g_cable[0].g_lane[2].u_decoder.good_fragments; end
        3: begin g_cable[0].g_lane[3].u_decoder.finish(); lane_errors += g_cable[0].g_lane[3].u_decoder.errors; good += g_cable[0].g_lane[3].u_decoder.good_fragments; end
        4: begin g_cable[1].g_lane[0].u_decoder.finish(); lane_errors += g_cable[1].g_lane[0].u_decoder.errors; good += g_cable[1].g_lane[0].u_decoder.good_fragments; end
        5: begin g_cable[1].g_lane[1].u_decoder.finish(); lane_errors += g_cable[1].g_lane[1].u_decoder.errors; good += g_cable[1].g_lane[1].u_decoder.good_fragments; end
        6: begin g_cable[1].g_lane[2].u_decoder.finish(); lane_errors += g_cable[1].g_lane[2].u_decoder.errors; good += g_cable[1].g_lane[2].u_decoder.good_fragments; end
        default: begin g_cable[1].g_lane[3].u_decoder.finish(); lane_errors += g_cable[1].g_lane[3].u_decoder.errors; good += g_cable[1].g_lane[3].u_decoder.good_fragments; end
      endcase
    end
    result("lanes", lane_errors == 0 && good > 0,
           $sformatf("%0d good fragments decoded, %0d errors", good, lane_errors));

    // no fragment starts while the delayed throttle holds the left cable
    if (throttle_to > throttle_from) begin
      automatic int held = 0;
      foreach (g_cable[0].g_lane[0].u_decoder.start_times[i]) begin
        automatic real t = g_cable[0].g_lane[0].u_decoder.start_times[i];
        if (t > throttle_from + 20100.0 && t < throttle_to + 20000.0) starts_held++;
      end
      held = g_cable[0].u_frontend.throttle_holds;
      result("throttle", starts_held == 0 && held > 0,
             $sformatf("%0d starts inside the held window, %0d idles inserted", starts_held, held));
    end
    result("cable pulls", g_cable[0].u_frontend.pulls_done + g_cable[1].u_frontend.pulls_done > 0,
           $sformatf("%0d left, %0d right, %0d fragments restarted",
                     g_cable[0].u_frontend.pulls_done, g_cable[1].u_frontend.pulls_done,
                     g_cable[0].u_frontend.restarted + g_cable[1].u_frontend.restarted));

    // SRAM: the flipped bit must show up exactly once
    if ($value$plusargs("sram_flip=%s", text)) flips = 1;
    result("sram data", u_ctrl.checked == 128 && u_ctrl.mismatches == flips,
           $sformatf("%0d reads checked, %0d mismatches, %0d expected", u_ctrl.checked,
                     u_ctrl.mismatches, flips));
    result("sram bus", u_sram.errors == 0,
           $sformatf("%0d contentions, %0d undriven writes", u_sram.contentions,
                     u_sram.undriven_writes));

    // Ethernet
    result("host protocol", u_host.errors == 0, $sformatf("%0d errors", u_host.errors));
    result("board script", u_board.errors == 0, $sformatf("%0d errors", u_board.errors));
    for (int c = 0; c < 4; c++)
      foreach (u_board.expect_opening[c][k])
        if (compare_opening(c, k) < 0) begin
          $display("recv%0d_%0d.bin differs from what the board sent", c, k);
          file_errors++;
        end
    result("host files", file_errors == 0 && u_host.openings[1] == 2 && u_host.openings[2] == 2,
           $sformatf("%0d openings differ", file_errors));
    if ($value$plusargs("bad_fcs=%s", text)) bad_fcs_count = 1;
    result("bad FCS to the board", u_board.fcs_errors == bad_fcs_count,
           $sformatf("%0d seen, %0d planted", u_board.fcs_errors, bad_fcs_count));

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
