// Block RAM with output register

module ebr_sdp #(
  parameter int WIDTH = 64,
  parameter int ADDR_BITS = 9
) (
  input  logic                 wr_clk,
  input  logic                 wr_en,
  input  logic [ADDR_BITS-1:0] wr_addr,
  input  logic [WIDTH-1:0]     wr_data,

  input  logic                 rd_clk,
  input  logic                 rd_en,
  input  logic [ADDR_BITS-1:0] rd_addr,
  output logic [WIDTH-1:0]     rd_data
);

  // Yosys maps behavioural RAM with the EBR output register off, and the
  // unregistered read takes about 5 ns, so the cells are placed by hand
  // with the output register on. Read data follows rd_en by two edges.

  if (ADDR_BITS <= 9) begin : g_wide
    localparam int CELLS = (WIDTH + 35) / 36;

    logic [CELLS*36-1:0] wr_wide;
    // the last cell may be wider than needed
    /* verilator lint_off UNUSEDSIGNAL */
    logic [CELLS*36-1:0] rd_wide;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [8:0]  wr_cell_addr;
    logic [13:0] rd_cell_addr;

    assign wr_wide = (CELLS * 36)'(wr_data);
    assign rd_data = rd_wide[WIDTH-1:0];
    assign wr_cell_addr = 9'(wr_addr);
    assign rd_cell_addr = {9'(rd_addr), 5'b00000};

    for (genvar index = 0; index < CELLS; index++) begin : g_cell
      logic [35:0] data_in, data_out;

      assign data_in = wr_wide[index*36 +: 36];
      assign rd_wide[index*36 +: 36] = data_out;

      PDPW16KD #(
        .DATA_WIDTH_W(36),
        .DATA_WIDTH_R(36),
        .REGMODE("OUTREG"),
        .RESETMODE("SYNC"),
        .CSDECODE_W("0b000"),
        .CSDECODE_R("0b000"),
        .GSR("DISABLED")
      ) u_ram (
        .CLKW(wr_clk), .CEW(wr_en), .BE3(1'b1), .BE2(1'b1), .BE1(1'b1), .BE0(1'b1),
        .CSW2(1'b0), .CSW1(1'b0), .CSW0(1'b0),
        .ADW8(wr_cell_addr[8]), .ADW7(wr_cell_addr[7]), .ADW6(wr_cell_addr[6]), .ADW5(wr_cell_addr[5]), .ADW4(wr_cell_addr[4]), .ADW3(wr_cell_addr[3]),
        .ADW2(wr_cell_addr[2]), .ADW1(wr_cell_addr[1]), .ADW0(wr_cell_addr[0]),
        .DI35(data_in[35]), .DI34(data_in[34]), .DI33(data_in[33]), .DI32(data_in[32]), .DI31(data_in[31]), .DI30(data_in[30]),
        .DI29(data_in[29]), .DI28(data_in[28]), .DI27(data_in[27]), .DI26(data_in[26]), .DI25(data_in[25]), .DI24(data_in[24]),
        .DI23(data_in[23]), .DI22(data_in[22]), .DI21(data_in[21]), .DI20(data_in[20]), .DI19(data_in[19]), .DI18(data_in[18]),
        .DI17(data_in[17]), .DI16(data_in[16]), .DI15(data_in[15]), .DI14(data_in[14]), .DI13(data_in[13]), .DI12(data_in[12]),
        .DI11(data_in[11]), .DI10(data_in[10]), .DI9(data_in[9]), .DI8(data_in[8]), .DI7(data_in[7]), .DI6(data_in[6]),
        .DI5(data_in[5]), .DI4(data_in[4]), .DI3(data_in[3]), .DI2(data_in[2]), .DI1(data_in[1]), .DI0(data_in[0]),
        .CLKR(rd_clk), .CER(rd_en), .OCER(1'b1), .RST(1'b0),
        .CSR2(1'b0), .CSR1(1'b0), .CSR0(1'b0),
        .ADR13(rd_cell_addr[13]), .ADR12(rd_cell_addr[12]), .ADR11(rd_cell_addr[11]), .ADR10(rd_cell_addr[10]), .ADR9(rd_cell_addr[9]), .ADR8(rd_cell_addr[8]),
        .ADR7(rd_cell_addr[7]), .ADR6(rd_cell_addr[6]), .ADR5(rd_cell_addr[5]), .ADR4(rd_cell_addr[4]), .ADR3(rd_cell_addr[3]), .ADR2(rd_cell_addr[2]),
        .ADR1(rd_cell_addr[1]), .ADR0(rd_cell_addr[0]),
        .DO35(data_out[35]), .DO34(data_out[34]), .DO33(data_out[33]), .DO32(data_out[32]), .DO31(data_out[31]), .DO30(data_out[30]),
        .DO29(data_out[29]), .DO28(data_out[28]), .DO27(data_out[27]), .DO26(data_out[26]), .DO25(data_out[25]), .DO24(data_out[24]),
        .DO23(data_out[23]), .DO22(data_out[22]), .DO21(data_out[21]), .DO20(data_out[20]), .DO19(data_out[19]), .DO18(data_out[18]),
        .DO17(data_out[17]), .DO16(data_out[16]), .DO15(data_out[15]), .DO14(data_out[14]), .DO13(data_out[13]), .DO12(data_out[12]),
        .DO11(data_out[11]), .DO10(data_out[10]), .DO9(data_out[9]), .DO8(data_out[8]), .DO7(data_out[7]), .DO6(data_out[6]),
        .DO5(data_out[5]), .DO4(data_out[4]), .DO3(data_out[3]), .DO2(data_out[2]), .DO1(data_out[1]), .DO0(data_out[0])
      );
    end
  end else begin : g_deep
    localparam int CELL_WIDTH = (ADDR_BITS == 10) ? 18 :
                                (ADDR_BITS == 11) ? 9 :
                                (ADDR_BITS == 12) ? 4 :
                                (ADDR_BITS == 13) ? 2 : 1;
    localparam int CELLS = (WIDTH + CELL_WIDTH - 1) / CELL_WIDTH;

    logic [CELLS*CELL_WIDTH-1:0] wr_wide;
    // the last cell may be wider than needed
    /* verilator lint_off UNUSEDSIGNAL */
    logic [CELLS*CELL_WIDTH-1:0] rd_wide;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [13:0] wr_cell_addr, rd_cell_addr;

    // word address above the cell's lane bits, both byte enables on
    always_comb begin
      wr_cell_addr = 14'(wr_addr) << (14 - ADDR_BITS);
      rd_cell_addr = 14'(rd_addr) << (14 - ADDR_BITS);
      if (CELL_WIDTH == 18) wr_cell_addr[1:0] = 2'b11;
    end

    assign wr_wide = (CELLS * CELL_WIDTH)'(wr_data);
    assign rd_data = rd_wide[WIDTH-1:0];

    for (genvar index = 0; index < CELLS; index++) begin : g_cell
      logic [17:0] data_in;
      // narrow cells use the low bits only
      /* verilator lint_off UNUSEDSIGNAL */
      logic [17:0] data_out;
      /* verilator lint_on UNUSEDSIGNAL */
      // port A only writes
      /* verilator lint_off UNUSEDSIGNAL */
      logic [17:0] port_a_out;
      /* verilator lint_on UNUSEDSIGNAL */

      assign data_in = 18'(wr_wide[index*CELL_WIDTH +: CELL_WIDTH]);
      assign rd_wide[index*CELL_WIDTH +: CELL_WIDTH] = data_out[CELL_WIDTH-1:0];

      DP16KD #(
        .DATA_WIDTH_A(CELL_WIDTH),
        .DATA_WIDTH_B(CELL_WIDTH),
        .REGMODE_A("NOREG"),
        .REGMODE_B("OUTREG"),
        .WRITEMODE_A("NORMAL"),
        .WRITEMODE_B("NORMAL"),
        .RESETMODE("SYNC"),
        .CSDECODE_A("0b000"),
        .CSDECODE_B("0b000"),
        .GSR("DISABLED")
      ) u_ram (
        .CLKA(wr_clk), .CEA(1'b1), .OCEA(1'b1), .WEA(wr_en), .RSTA(1'b0),
        .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
        .ADA13(wr_cell_addr[13]), .ADA12(wr_cell_addr[12]), .ADA11(wr_cell_addr[11]), .ADA10(wr_cell_addr[10]), .ADA9(wr_cell_addr[9]), .ADA8(wr_cell_addr[8]),
        .ADA7(wr_cell_addr[7]), .ADA6(wr_cell_addr[6]), .ADA5(wr_cell_addr[5]), .ADA4(wr_cell_addr[4]), .ADA3(wr_cell_addr[3]), .ADA2(wr_cell_addr[2]),
        .ADA1(wr_cell_addr[1]), .ADA0(wr_cell_addr[0]),
        .DIA17(data_in[17]), .DIA16(data_in[16]), .DIA15(data_in[15]), .DIA14(data_in[14]), .DIA13(data_in[13]), .DIA12(data_in[12]),
        .DIA11(data_in[11]), .DIA10(data_in[10]), .DIA9(data_in[9]), .DIA8(data_in[8]), .DIA7(data_in[7]), .DIA6(data_in[6]),
        .DIA5(data_in[5]), .DIA4(data_in[4]), .DIA3(data_in[3]), .DIA2(data_in[2]), .DIA1(data_in[1]), .DIA0(data_in[0]),
        .DOA17(port_a_out[17]), .DOA16(port_a_out[16]), .DOA15(port_a_out[15]), .DOA14(port_a_out[14]), .DOA13(port_a_out[13]), .DOA12(port_a_out[12]),
        .DOA11(port_a_out[11]), .DOA10(port_a_out[10]), .DOA9(port_a_out[9]), .DOA8(port_a_out[8]), .DOA7(port_a_out[7]), .DOA6(port_a_out[6]),
        .DOA5(port_a_out[5]), .DOA4(port_a_out[4]), .DOA3(port_a_out[3]), .DOA2(port_a_out[2]), .DOA1(port_a_out[1]), .DOA0(port_a_out[0]),
        .CLKB(rd_clk), .CEB(rd_en), .OCEB(1'b1), .WEB(1'b0), .RSTB(1'b0),
        .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
        .ADB13(rd_cell_addr[13]), .ADB12(rd_cell_addr[12]), .ADB11(rd_cell_addr[11]), .ADB10(rd_cell_addr[10]), .ADB9(rd_cell_addr[9]), .ADB8(rd_cell_addr[8]),
        .ADB7(rd_cell_addr[7]), .ADB6(rd_cell_addr[6]), .ADB5(rd_cell_addr[5]), .ADB4(rd_cell_addr[4]), .ADB3(rd_cell_addr[3]), .ADB2(rd_cell_addr[2]),
        .ADB1(rd_cell_addr[1]), .ADB0(rd_cell_addr[0]),
        .DIB17(1'b0), .DIB16(1'b0), .DIB15(1'b0), .DIB14(1'b0), .DIB13(1'b0), .DIB12(1'b0), .DIB11(1'b0), .DIB10(1'b0), .DIB9(1'b0), .DIB8(1'b0), .DIB7(1'b0), .DIB6(1'b0), .DIB5(1'b0), .DIB4(1'b0), .DIB3(1'b0), .DIB2(1'b0), .DIB1(1'b0), .DIB0(1'b0),
        .DOB17(data_out[17]), .DOB16(data_out[16]), .DOB15(data_out[15]), .DOB14(data_out[14]), .DOB13(data_out[13]), .DOB12(data_out[12]),
        .DOB11(data_out[11]), .DOB10(data_out[10]), .DOB9(data_out[9]), .DOB8(data_out[8]), .DOB7(data_out[7]), .DOB6(data_out[6]),
        .DOB5(data_out[5]), .DOB4(data_out[4]), .DOB3(data_out[3]), .DOB2(data_out[2]), .DOB1(data_out[1]), .DOB0(data_out[0])
      );
    end
  end

endmodule
