// Synthesized netlist under the RTL's name

`timescale 1ns/1ps

module readout_top #(
  parameter int CLEAR_WORDS = 524288
) (
  input  wire         clk25,
  input  wire         fclk_l,
  input  wire  [3:0]  lane_l,
  output wire         throttle_l,
  input  wire         fclk_r,
  input  wire  [3:0]  lane_r,
  output wire         throttle_r,
  output wire  [3:0]  rgmii_txc,
  output wire  [3:0]  rgmii_tx_ctl,
  output wire  [15:0] rgmii_txd,
  input  wire  [3:0]  rgmii_rxc,
  input  wire  [3:0]  rgmii_rx_ctl,
  input  wire  [15:0] rgmii_rxd,
  output wire         mdc,
  inout  wire         mdio,
  output wire         phy_reset_n,
  output wire         sram_a_clk,
  output wire  [18:0] sram_a_addr,
  inout  wire  [35:0] sram_a_dq,
  output wire         sram_a_ce_n,
  output wire         sram_a_we_n,
  output wire  [3:0]  sram_a_bw_n,
  output wire         sram_b_clk,
  output wire  [18:0] sram_b_addr,
  inout  wire  [35:0] sram_b_dq,
  output wire         sram_b_ce_n,
  output wire         sram_b_we_n,
  output wire  [3:0]  sram_b_bw_n
);

  // The clear length is fixed when the netlist is synthesized, so the
  // testbench must ask for the same one.
  initial
    if (CLEAR_WORDS != `NETLIST_CLEAR_WORDS) begin
      $display("readout_top: testbench asks for a clear of %0d words, netlist has %0d",
               CLEAR_WORDS, `NETLIST_CLEAR_WORDS);
      $finish;
    end

  readout_netlist u_netlist (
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

endmodule
