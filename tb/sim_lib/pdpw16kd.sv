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
  parameter INIT_DATA = "STATIC"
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
