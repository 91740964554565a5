// ECP5 clock and I/O cell models
`timescale 1ns/1ps

// PLL locked to its reference
module EHXPLLL #(
  parameter integer CLKI_DIV = 1,
  parameter integer CLKFB_DIV = 1,
  parameter integer CLKOP_DIV = 8,
  parameter integer CLKOS_DIV = 8,
  parameter integer CLKOS2_DIV = 8,
  parameter integer CLKOS3_DIV = 8,
  parameter CLKOP_ENABLE = "ENABLED",
  parameter CLKOS_ENABLE = "DISABLED",
  parameter CLKOS2_ENABLE = "DISABLED",
  parameter CLKOS3_ENABLE = "DISABLED",
  parameter integer CLKOP_CPHASE = 0,
  parameter integer CLKOS_CPHASE = 0,
  parameter integer CLKOS2_CPHASE = 0,
  parameter integer CLKOS3_CPHASE = 0,
  parameter integer CLKOP_FPHASE = 0,
  parameter integer CLKOS_FPHASE = 0,
  parameter integer CLKOS2_FPHASE = 0,
  parameter integer CLKOS3_FPHASE = 0,
  parameter FEEDBK_PATH = "CLKOP",
  parameter CLKOP_TRIM_POL = "RISING",
  parameter integer CLKOP_TRIM_DELAY = 0,
  parameter CLKOS_TRIM_POL = "RISING",
  parameter integer CLKOS_TRIM_DELAY = 0,
  parameter OUTDIVIDER_MUXA = "DIVA",
  parameter OUTDIVIDER_MUXB = "DIVB",
  parameter OUTDIVIDER_MUXC = "DIVC",
  parameter OUTDIVIDER_MUXD = "DIVD",
  parameter integer PLL_LOCK_MODE = 0,
  parameter integer PLL_LOCK_DELAY = 200,
  parameter STDBY_ENABLE = "DISABLED",
  parameter REFIN_RESET = "DISABLED",
  parameter SYNC_ENABLE = "DISABLED",
  parameter INT_LOCK_STICKY = "ENABLED",
  parameter DPHASE_SOURCE = "DISABLED",
  parameter PLLRST_ENA = "DISABLED",
  parameter INTFB_WAKE = "DISABLED"
) (
  input  CLKI, CLKFB, PHASESEL1, PHASESEL0, PHASEDIR, PHASESTEP, PHASELOADREG,
  input  STDBY, PLLWAKESYNC, RST, ENCLKOP, ENCLKOS, ENCLKOS2, ENCLKOS3,
  output reg CLKOP, output reg CLKOS, output reg CLKOS2, output reg CLKOS3,
  output reg LOCK, output INTLOCK, output REFCLK, output CLKINTFB
);

  // The VCO runs at CLKFB_DIV times the feedback output's divider for
  // every CLKI_DIV reference periods. The model measures each such span
  // of the reference and places the output edges inside it on a grid of
  // half VCO periods, so the outputs follow the reference's frequency
  // and their rising edges meet a reference edge at every span. The
  // phase settings are not modelled: every output starts its high phase
  // at the first span.
  localparam integer FEEDBACK_DIV = (FEEDBK_PATH == "CLKOS") ? CLKOS_DIV :
                                    (FEEDBK_PATH == "CLKOS2") ? CLKOS2_DIV :
                                    (FEEDBK_PATH == "CLKOS3") ? CLKOS3_DIV : CLKOP_DIV;
  localparam integer SPAN_TICKS = 2 * CLKFB_DIV * FEEDBACK_DIV;

  integer ref_count = 0;
  real    span_start = 0.0;
  real    span_length = 0.0;
  real    last_span = -1.0;
  event   span_begin;

  assign INTLOCK = LOCK;
  assign REFCLK = CLKI;
  assign CLKINTFB = 1'b0;

  // measure each span of CLKI_DIV reference periods
  always @(posedge CLKI) begin
    if (ref_count % CLKI_DIV == 0) begin
      if (last_span >= 0.0) begin
        span_start = $realtime;
        span_length = $realtime - last_span;
        -> span_begin;
      end
      last_span = $realtime;
    end
    ref_count = ref_count + 1;
  end

  // toggle each output every divider value of half VCO periods
  initial begin : outputs
    longint tick;
    bit     toggle_op, toggle_os, toggle_os2, toggle_os3;
    CLKOP = 1'b0;
    CLKOS = 1'b0;
    CLKOS2 = 1'b0;
    CLKOS3 = 1'b0;
    tick = 0;
    forever begin
      @(span_begin);
      for (int k = 0; k < SPAN_TICKS; k++) begin
        toggle_op = CLKOP_ENABLE == "ENABLED" && tick % CLKOP_DIV == 0;
        toggle_os = CLKOS_ENABLE == "ENABLED" && tick % CLKOS_DIV == 0;
        toggle_os2 = CLKOS2_ENABLE == "ENABLED" && tick % CLKOS2_DIV == 0;
        toggle_os3 = CLKOS3_ENABLE == "ENABLED" && tick % CLKOS3_DIV == 0;
        if (toggle_op || toggle_os || toggle_os2 || toggle_os3) begin
          // verilator lint_off ZERODLY
          #(span_start + real'(k) * span_length / real'(SPAN_TICKS) - $realtime);
          // verilator lint_on ZERODLY
          if (toggle_op) CLKOP = ~CLKOP;
          if (toggle_os) CLKOS = ~CLKOS;
          if (toggle_os2) CLKOS2 = ~CLKOS2;
          if (toggle_os3) CLKOS3 = ~CLKOS3;
        end
        tick++;
      end
    end
  end

  // lock after 100 reference edges out of reset; RST acts only when the
  // reset input is enabled, as in the device
  integer ref_edges = 0;
  wire    pll_rst = RST && (PLLRST_ENA == "ENABLED");
  initial LOCK = 1'b0;
  always @(posedge CLKI or posedge pll_rst)
    if (pll_rst) begin
      ref_edges <= 0;
      LOCK <= 1'b0;
    end else if (ref_edges < 100) begin
      ref_edges <= ref_edges + 1;
    end else begin
      LOCK <= 1'b1;
    end

endmodule

// edge clock gate, stops on a low phase
module ECLKSYNCB (input ECLKI, input STOP, output ECLKO);
  reg enable = 1'b0;
  always @(negedge ECLKI) enable <= ~STOP;
  assign ECLKO = ECLKI & enable;
endmodule

// divide by two
module CLKDIVF #(parameter GSR = "DISABLED", parameter DIV = "2.0") (
  input CLKI, input RST, input ALIGNWD, output reg CDIVX
);
  initial CDIVX = 1'b0;
  always @(posedge CLKI or posedge RST)
    if (RST) CDIVX <= 1'b0;
    else     CDIVX <= ~CDIVX;
endmodule

// 1:4 input gearbox, Q0 the oldest bit
module IDDRX2F #(parameter GSR = "ENABLED") (
  input D, input SCLK, input ECLK, input RST, input ALIGNWD,
  output reg Q3, output reg Q2, output reg Q1, output reg Q0
);
  reg [3:0] history = 4'b0;
  always @(posedge ECLK or negedge ECLK) history <= {D, history[3:1]};
  always @(posedge SCLK or posedge RST)
    if (RST) {Q3, Q2, Q1, Q0} <= 4'b0;
    else     {Q3, Q2, Q1, Q0} <= history;
endmodule

// DDR input: Q0 rising sample, Q1 the falling sample after it
module IDDRX1F #(parameter GSR = "ENABLED") (
  input D, input SCLK, input RST, output reg Q0, output reg Q1
);
  reg rise_sample = 1'b0;
  reg fall_sample = 1'b0;
  always @(negedge SCLK) fall_sample <= D;
  always @(posedge SCLK or posedge RST)
    if (RST) begin
      rise_sample <= 1'b0;
      Q0 <= 1'b0;
      Q1 <= 1'b0;
    end else begin
      rise_sample <= D;
      Q0 <= rise_sample;
      Q1 <= fall_sample;
    end
endmodule

// DDR output: D0 in the high phase, D1 in the low phase
module ODDRX1F #(parameter GSR = "ENABLED") (
  input SCLK, input RST, input D0, input D1, output Q
);
  reg high_value = 1'b0;
  reg low_value = 1'b0;
  always @(posedge SCLK or posedge RST)
    if (RST) begin
      high_value <= 1'b0;
      low_value <= 1'b0;
    end else begin
      high_value <= D0;
      low_value <= D1;
    end
  assign Q = SCLK ? high_value : low_value;
endmodule

// Bidirectional buffer. The RTL instantiates it only for synthesis, and the
// four-state and netlist runs take it from here.
module BB (input I, input T, output O, inout B);
  assign B = T ? 1'bz : I;
  assign O = B;
endmodule
