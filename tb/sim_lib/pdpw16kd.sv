// PDPW16KD block RAM model
`timescale 1ns/1ps

// Models the 36-bit write and 36-bit read configuration with byte
// enables, NOREG or OUTREG reads and chip selects at 0b000.
module PDPW16KD #(
  parameter integer DATA_WIDTH_W = 36,
  parameter integer DATA_WIDTH_R = 36,
  parameter CLKRMUX = "CLKR",
  parameter CLKWMUX = "CLKW",
  parameter GSR = "ENABLED",
  parameter REGMODE = "NOREG",
  parameter RESETMODE = "SYNC",
  parameter ASYNC_RESET_RELEASE = "SYNC",
  parameter CSDECODE_W = "0b000",
  parameter CSDECODE_R = "0b000",
  parameter INIT_DATA = "STATIC",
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
  input  DI35, DI34, DI33, DI32, DI31, DI30, DI29, DI28, DI27, DI26, DI25, DI24, DI23, DI22, DI21, DI20, DI19, DI18, DI17, DI16, DI15, DI14, DI13, DI12, DI11, DI10, DI9, DI8, DI7, DI6, DI5, DI4, DI3, DI2, DI1, DI0,
  input  ADW8, ADW7, ADW6, ADW5, ADW4, ADW3, ADW2, ADW1, ADW0,
  input  BE3, BE2, BE1, BE0, CEW, CLKW, CSW2, CSW1, CSW0,
  input  ADR13, ADR12, ADR11, ADR10, ADR9, ADR8, ADR7, ADR6, ADR5, ADR4, ADR3, ADR2, ADR1, ADR0,
  input  CER, OCER, CLKR, CSR2, CSR1, CSR0, RST,
  output DO35, DO34, DO33, DO32, DO31, DO30, DO29, DO28, DO27, DO26, DO25, DO24, DO23, DO22, DO21, DO20, DO19, DO18, DO17, DO16, DO15, DO14, DO13, DO12, DO11, DO10, DO9, DO8, DO7, DO6, DO5, DO4, DO3, DO2, DO1, DO0
);

  // Synthesis reads this file as a black box, so the model keeps no
  // localparam, which would become a parameter of the cell.
  reg [35:0] mem [0:511];

  wire [35:0] data_in = {DI35, DI34, DI33, DI32, DI31, DI30, DI29, DI28, DI27, DI26, DI25, DI24, DI23, DI22, DI21, DI20, DI19, DI18, DI17, DI16, DI15, DI14, DI13, DI12, DI11, DI10, DI9, DI8, DI7, DI6, DI5, DI4, DI3, DI2, DI1, DI0};
  wire [8:0]  write_addr = {ADW8, ADW7, ADW6, ADW5, ADW4, ADW3, ADW2, ADW1, ADW0};
  wire [13:0] read_full = {ADR13, ADR12, ADR11, ADR10, ADR9, ADR8, ADR7, ADR6, ADR5, ADR4, ADR3, ADR2, ADR1, ADR0};
  wire [8:0]  read_addr = read_full[13:5];
  wire [3:0]  byte_enable = {BE3, BE2, BE1, BE0};

  reg [35:0] latch = 36'h0, out = 36'h0;

  // contents after configuration
  initial begin : contents
    integer i;
    for (i = 0; i < 512; i = i + 1) mem[i] = 36'h0;
    if ((
      INITVAL_00 | INITVAL_01 | INITVAL_02 | INITVAL_03 | INITVAL_04 | INITVAL_05 | INITVAL_06 | INITVAL_07 |
      INITVAL_08 | INITVAL_09 | INITVAL_0A | INITVAL_0B | INITVAL_0C | INITVAL_0D | INITVAL_0E | INITVAL_0F |
      INITVAL_10 | INITVAL_11 | INITVAL_12 | INITVAL_13 | INITVAL_14 | INITVAL_15 | INITVAL_16 | INITVAL_17 |
      INITVAL_18 | INITVAL_19 | INITVAL_1A | INITVAL_1B | INITVAL_1C | INITVAL_1D | INITVAL_1E | INITVAL_1F |
      INITVAL_20 | INITVAL_21 | INITVAL_22 | INITVAL_23 | INITVAL_24 | INITVAL_25 | INITVAL_26 | INITVAL_27 |
      INITVAL_28 | INITVAL_29 | INITVAL_2A | INITVAL_2B | INITVAL_2C | INITVAL_2D | INITVAL_2E | INITVAL_2F |
      INITVAL_30 | INITVAL_31 | INITVAL_32 | INITVAL_33 | INITVAL_34 | INITVAL_35 | INITVAL_36 | INITVAL_37 |
      INITVAL_38 | INITVAL_39 | INITVAL_3A | INITVAL_3B | INITVAL_3C | INITVAL_3D | INITVAL_3E | INITVAL_3F) != 320'h0) begin
      $display("PDPW16KD model: INITVAL contents are not modelled");
      $finish;
    end
  end

  always @(posedge CLKW)
    if (CEW) begin
      if (byte_enable[0]) mem[write_addr][8:0] <= data_in[8:0];
      if (byte_enable[1]) mem[write_addr][17:9] <= data_in[17:9];
      if (byte_enable[2]) mem[write_addr][26:18] <= data_in[26:18];
      if (byte_enable[3]) mem[write_addr][35:27] <= data_in[35:27];
    end

  always @(posedge CLKR) begin
    if (CER) latch <= mem[read_addr];
    if (OCER) out <= latch;
  end

  assign {DO35, DO34, DO33, DO32, DO31, DO30, DO29, DO28, DO27, DO26, DO25, DO24, DO23, DO22, DO21, DO20, DO19, DO18, DO17, DO16, DO15, DO14, DO13, DO12, DO11, DO10, DO9, DO8, DO7, DO6, DO5, DO4, DO3, DO2, DO1, DO0} = (REGMODE == "OUTREG") ? out : latch;

endmodule
