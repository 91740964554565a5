// PLL model check

`timescale 1ns/1ps

module tb_pll;

  real ppm = 30.0;
  logic clk25 = 1'b0;

  // reference with its frequency offset, edges on absolute times
  initial begin : reference
    string text;
    real half, start_time;
    longint n;
    if ($value$plusargs("ppm=%s", text)) ppm = text.atoreal();
    half = 20.0 / (1.0 + ppm * 1.0e-6);
    #1.1;
    start_time = $realtime;
    n = 0;
    forever begin
      n++;
      #(start_time + real'(n) * half - $realtime);
      clk25 = ~clk25;
    end
  end

  wire clk125, clk62, locked;

  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(5), .CLKOP_DIV(5), .CLKOS_DIV(10),
    .CLKOP_ENABLE("ENABLED"), .CLKOS_ENABLE("ENABLED"),
    .CLKOP_CPHASE(4), .CLKOS_CPHASE(9), .FEEDBK_PATH("CLKOP"), .PLLRST_ENA("DISABLED")
  ) u_pll (
    .CLKI(clk25), .CLKFB(clk125),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
    .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(clk125), .CLKOS(clk62), .CLKOS2(), .CLKOS3(),
    .LOCK(locked), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  // count edges and record the last ones
  longint edges25 = 0, edges125 = 0, edges62 = 0;
  real    last25 = 0.0, last125 = 0.0, last62 = 0.0;
  real    worst_skew = 0.0;

  always @(posedge clk25) begin
    edges25++;
    last25 = $realtime;
  end

  always @(posedge clk125) begin
    edges125++;
    last125 = $realtime;
  end

  always @(posedge clk62) begin
    edges62++;
    last62 = $realtime;
  end

  // check alignment at every reference edge once locked
  always @(posedge clk25)
    if (locked) begin
      #0.5;
      if (last125 > last25 + 0.001 || last125 < last25 - 0.001) worst_skew = 1.0e9;
      if (edges25 % 2 == 0 && (last62 > last25 + 0.001 || last62 < last25 - 0.001)) worst_skew = 1.0e9;
    end

  int failed = 0;

  task automatic check(string name, real got, real want);
    real error_ppm;
    error_ppm = (got - want) / want * 1.0e6;
    if (error_ppm > 0.5 || error_ppm < -0.5) begin
      $display("FAIL %s: %.6f MHz, want %.6f MHz (%.2f ppm off)", name, got, want, error_ppm);
      failed++;
    end else begin
      $display("PASS %s: %.6f MHz, want %.6f MHz", name, got, want);
    end
  endtask

  initial begin : measure
    real t0_125, t0_62;
    longint n0_125, n0_62;
    wait (locked);
    @(posedge clk125);
    t0_125 = last125;
    n0_125 = edges125;
    @(posedge clk62);
    t0_62 = last62;
    n0_62 = edges62;
    #200000;
    check("clk125", 1.0e3 * real'(edges125 - n0_125) / (last125 - t0_125), 125.0 * (1.0 + ppm * 1.0e-6));
    check("clk62", 1.0e3 * real'(edges62 - n0_62) / (last62 - t0_62), 62.5 * (1.0 + ppm * 1.0e-6));
    if (worst_skew > 0.0) begin
      $display("FAIL phase: an output rising edge missed its reference edge");
      failed++;
    end else begin
      $display("PASS phase: output rising edges on the reference edges");
    end
    $display("%0d failed", failed);
    $finish;
  end

endmodule
