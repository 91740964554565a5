// DP16KD block RAM model
`timescale 1ns/1ps

// Models the widths 1 to 18 with both ports at the same width, and width
// 36 with port A writing and port B reading, as synthesis maps inferred
// RAM. NORMAL write mode, chip selects at 0b000, NOREG or OUTREG reads and
// no reset of the outputs. The output register clocks on every edge while
// OCE is high.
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
  parameter GSR = "ENABLED",
  parameter CLKAMUX = "CLKA",
  parameter CLKBMUX = "CLKB",
  parameter INITVAL_00 = 320'h0,
  parameter INITVAL_01 = 320'h0,
  parameter INITVAL_02 = 320'h0,
  parameter INITVAL_03 = 320'h0,
  parameter INITVAL_04 = 320'h0,
  parameter INITVAL_05 = 320'h0,
  parameter INITVAL_06 = 320'h0,
  parameter INITVAL_07 = 320'h0,
  parameter INITVAL_08 = 320'h0,
  parameter INITVAL_09 = 320'h0,
  parameter INITVAL_0A = 320'h0,
  parameter INITVAL_0B = 320'h0,
  parameter INITVAL_0C = 320'h0,
  parameter INITVAL_0D = 320'h0,
  parameter INITVAL_0E = 320'h0,
  parameter INITVAL_0F = 320'h0,
  parameter INITVAL_10 = 320'h0,
  parameter INITVAL_11 = 320'h0,
  parameter INITVAL_12 = 320'h0,
  parameter INITVAL_13 = 320'h0,
  parameter INITVAL_14 = 320'h0,
  parameter INITVAL_15 = 320'h0,
  parameter INITVAL_16 = 320'h0,
  parameter INITVAL_17 = 320'h0,
  parameter INITVAL_18 = 320'h0,
  parameter INITVAL_19 = 320'h0,
  parameter INITVAL_1A = 320'h0,
  parameter INITVAL_1B = 320'h0,
  parameter INITVAL_1C = 320'h0,
  parameter INITVAL_1D = 320'h0,
  parameter INITVAL_1E = 320'h0,
  parameter INITVAL_1F = 320'h0,
  parameter INITVAL_20 = 320'h0,
  parameter INITVAL_21 = 320'h0,
  parameter INITVAL_22 = 320'h0,
  parameter INITVAL_23 = 320'h0,
  parameter INITVAL_24 = 320'h0,
  parameter INITVAL_25 = 320'h0,
  parameter INITVAL_26 = 320'h0,
  parameter INITVAL_27 = 320'h0,
  parameter INITVAL_28 = 320'h0,
  parameter INITVAL_29 = 320'h0,
  parameter INITVAL_2A = 320'h0,
  parameter INITVAL_2B = 320'h0,
  parameter INITVAL_2C = 320'h0,
  parameter INITVAL_2D = 320'h0,
  parameter INITVAL_2E = 320'h0,
  parameter INITVAL_2F = 320'h0,
  parameter INITVAL_30 = 320'h0,
  parameter INITVAL_31 = 320'h0,
  parameter INITVAL_32 = 320'h0,
  parameter INITVAL_33 = 320'h0,
  parameter INITVAL_34 = 320'h0,
  parameter INITVAL_35 = 320'h0,
  parameter INITVAL_36 = 320'h0,
  parameter INITVAL_37 = 320'h0,
  parameter INITVAL_38 = 320'h0,
  parameter INITVAL_39 = 320'h0,
  parameter INITVAL_3A = 320'h0,
  parameter INITVAL_3B = 320'h0,
  parameter INITVAL_3C = 320'h0,
  parameter INITVAL_3D = 320'h0,
  parameter INITVAL_3E = 320'h0,
  parameter INITVAL_3F = 320'h0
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
  wire        clock_a = (CLKAMUX == "INV") ? ~CLKA : CLKA;
  wire        clock_b = (CLKBMUX == "INV") ? ~CLKB : CLKB;
  wire        wide = DATA_WIDTH_A == 36;

  reg [17:0] latch_a = 18'h0, out_a = 18'h0;
  reg [35:0] latch_b = 36'h0, out_b = 36'h0;

  // contents after configuration
  initial begin : contents
    integer i;
    for (i = 0; i < 16384; i = i + 1) mem[i] = 18'h0;
    if ((
      INITVAL_00 | INITVAL_01 | INITVAL_02 | INITVAL_03 | INITVAL_04 | INITVAL_05 | INITVAL_06 | INITVAL_07 |
      INITVAL_08 | INITVAL_09 | INITVAL_0A | INITVAL_0B | INITVAL_0C | INITVAL_0D | INITVAL_0E | INITVAL_0F |
      INITVAL_10 | INITVAL_11 | INITVAL_12 | INITVAL_13 | INITVAL_14 | INITVAL_15 | INITVAL_16 | INITVAL_17 |
      INITVAL_18 | INITVAL_19 | INITVAL_1A | INITVAL_1B | INITVAL_1C | INITVAL_1D | INITVAL_1E | INITVAL_1F |
      INITVAL_20 | INITVAL_21 | INITVAL_22 | INITVAL_23 | INITVAL_24 | INITVAL_25 | INITVAL_26 | INITVAL_27 |
      INITVAL_28 | INITVAL_29 | INITVAL_2A | INITVAL_2B | INITVAL_2C | INITVAL_2D | INITVAL_2E | INITVAL_2F |
      INITVAL_30 | INITVAL_31 | INITVAL_32 | INITVAL_33 | INITVAL_34 | INITVAL_35 | INITVAL_36 | INITVAL_37 |
      INITVAL_38 | INITVAL_39 | INITVAL_3A | INITVAL_3B | INITVAL_3C | INITVAL_3D | INITVAL_3E | INITVAL_3F) != 320'h0) begin
      $display("DP16KD model: INITVAL contents are not modelled");
      $finish;
    end
  end

  // port A, byte enables on the low address bits at widths 18 and 36
  always @(posedge clock_a)
    if (CEA) begin
      if (wide) begin
        if (WEA) begin
          if (ADA0) mem[{addr_a[13:5], 1'b0}][8:0] <= data_a[8:0];
          if (ADA1) mem[{addr_a[13:5], 1'b0}][17:9] <= data_a[17:9];
          if (ADA2) mem[{addr_a[13:5], 1'b1}][8:0] <= data_b[8:0];
          if (ADA3) mem[{addr_a[13:5], 1'b1}][17:9] <= data_b[17:9];
        end
      end else if (WEA) begin
        if (DATA_WIDTH_A != 18 || ADA0) mem[word_a][8:0] <= data_a[8:0];
        if (DATA_WIDTH_A == 18 && ADA1) mem[word_a][17:9] <= data_a[17:9];
      end else begin
        latch_a <= mem[word_a];
      end
    end

  // port B, the read port at width 36
  always @(posedge clock_b)
    if (CEB) begin
      if (wide) begin
        latch_b <= {mem[{addr_b[13:5], 1'b1}], mem[{addr_b[13:5], 1'b0}]};
      end else if (WEB) begin
        if (DATA_WIDTH_A != 18 || ADB0) mem[word_b][8:0] <= data_b[8:0];
        if (DATA_WIDTH_A == 18 && ADB1) mem[word_b][17:9] <= data_b[17:9];
      end else begin
        latch_b <= {18'h0, mem[word_b]};
      end
    end

  always @(posedge clock_a) if (OCEA) out_a <= latch_a;
  always @(posedge clock_b) if (OCEB) out_b <= latch_b;

  wire [17:0] port_a = (REGMODE_A == "OUTREG") ? out_a : latch_a;
  wire [35:0] port_b = (REGMODE_B == "OUTREG") ? out_b : latch_b;
  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} =
    wide ? port_b[17:0] : port_a;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} =
    wide ? port_b[35:18] : port_b[17:0];

  initial begin : check_widths
    if (DATA_WIDTH_A != DATA_WIDTH_B) begin
      $display("DP16KD model: port widths %0d and %0d differ", DATA_WIDTH_A, DATA_WIDTH_B);
      $finish;
    end
  end

endmodule
