// DP16KD block RAM model
`timescale 1ns/1ps

// Models the widths 1 to 18 with both ports at the same width, NORMAL
// write mode, chip selects at 0b000 and NOREG or OUTREG reads. The output
// register clocks on every edge while OCE is high.
module DP16KD #(
  parameter integer DATA_WIDTH_A = 18,
  parameter integer DATA_WIDTH_B = 18,
  parameter REGMODE_A = "NOREG",
  parameter REGMODE_B = "NOREG",
  parameter RESETMODE = "SYNC",
  parameter ASYNC_RESET_RELEASE = "SYNC",
  parameter CSDECODE_A = "0b000",
  parameter CSDECODE_B = "0b000",
  parameter WRITEMODE_A = "NORMAL",
  parameter WRITEMODE_B = "NORMAL",
  parameter GSR = "ENABLED"
) (
  input  DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0, ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0, CEA, OCEA, CLKA, WEA, RSTA, CSA2, CSA1, CSA0,
  output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
  input  DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0, ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0, CEB, OCEB, CLKB, WEB, RSTB, CSB2, CSB1, CSB0,
  output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

  // Synthesis reads this file as a black box, so the model keeps no
  // localparam, which would become a parameter of the cell.
  reg [17:0] mem [0:16383];
  wire [2:0] addr_low = (DATA_WIDTH_A == 18) ? 3'd4 : (DATA_WIDTH_A == 9) ? 3'd3 :
                        (DATA_WIDTH_A == 4) ? 3'd2 : (DATA_WIDTH_A == 2) ? 3'd1 : 3'd0;

  wire [17:0] data_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  wire [17:0] data_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  wire [13:0] addr_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  wire [13:0] addr_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
  wire [13:0] word_a = addr_a >> addr_low;
  wire [13:0] word_b = addr_b >> addr_low;

  reg [17:0] latch_a = 18'h0, latch_b = 18'h0, out_a = 18'h0, out_b = 18'h0;

  // ports A and B, byte enables on the two low address bits at width 18
  always @(posedge CLKA)
    if (CEA) begin
      if (WEA) begin
        if (DATA_WIDTH_A != 18 || ADA0) mem[word_a][8:0] <= data_a[8:0];
        if (DATA_WIDTH_A == 18 && ADA1) mem[word_a][17:9] <= data_a[17:9];
      end else begin
        latch_a <= mem[word_a];
      end
    end

  always @(posedge CLKB)
    if (CEB) begin
      if (WEB) begin
        if (DATA_WIDTH_A != 18 || ADB0) mem[word_b][8:0] <= data_b[8:0];
        if (DATA_WIDTH_A == 18 && ADB1) mem[word_b][17:9] <= data_b[17:9];
      end else begin
        latch_b <= mem[word_b];
      end
    end

  always @(posedge CLKA) if (OCEA) out_a <= latch_a;
  always @(posedge CLKB) if (OCEB) out_b <= latch_b;

  wire [17:0] port_a = (REGMODE_A == "OUTREG") ? out_a : latch_a;
  wire [17:0] port_b = (REGMODE_B == "OUTREG") ? out_b : latch_b;
  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = port_a;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = port_b;

  initial begin : check_widths
    if (DATA_WIDTH_A != DATA_WIDTH_B) begin
      $display("DP16KD model: port widths %0d and %0d differ", DATA_WIDTH_A, DATA_WIDTH_B);
      $finish;
    end
  end

endmodule
