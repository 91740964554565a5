// Clocks and domain resets

//
// clk25 feeds only the PLL, through the PLL's dedicated input. No logic
// runs on it, so it takes no global clock: nextpnr routes at most eight
// globals that also reach block RAM or logic, and the eight clocks of
// the fabric (clk125, clk62, two dclk, four rx_clk) need all of them.
// The PLL starts when configuration ends, with its reset input disabled
// (PLLRST_ENA), and the board stays in reset until the PLL has locked.

module clock_reset (
  input  logic clk25,
  input  logic engine_rst_req,
  output logic clk125,
  output logic clk62,
  output logic pll_locked,
  output logic rst125,
  output logic rst62
);

  // 25 MHz x 5 = 125 MHz, VCO 625 MHz, CLKOS 62.5 MHz
  EHXPLLL #(
    .CLKI_DIV(1),
    .CLKFB_DIV(5),
    .CLKOP_DIV(5),
    .CLKOS_DIV(10),
    .CLKOP_ENABLE("ENABLED"),
    .CLKOS_ENABLE("ENABLED"),
    .CLKOP_CPHASE(4),
    .CLKOS_CPHASE(9),
    .CLKOP_FPHASE(0),
    .CLKOS_FPHASE(0),
    .FEEDBK_PATH("CLKOP"),
    .PLLRST_ENA("DISABLED")
  ) u_pll (
    .CLKI(clk25),
    .CLKFB(clk125),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
    .STDBY(1'b0), .PLLWAKESYNC(1'b0),
    .RST(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(clk125),
    .CLKOS(clk62),
    .CLKOS2(), .CLKOS3(),
    .LOCK(pll_locked),
    .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  // board reset
  reset_sync u_rst125 (.clk(clk125), .rst_in(!pll_locked), .rst_out(rst125));

  // engine reset, also taken by every board reset
  reset_sync u_rst62 (.clk(clk62), .rst_in(rst125 || engine_rst_req), .rst_out(rst62));

endmodule
