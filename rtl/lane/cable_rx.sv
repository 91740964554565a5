// Front-end cable receiver

module cable_rx (
  input  logic        fclk,
  input  logic [3:0]  lane_pins,
  input  logic        clk125,
  input  logic        rst125,

  output logic        frag_ready   [4],
  input  logic        rd_req       [4],
  output logic        rd_valid     [4],
  output logic [63:0] rd_data      [4],
  input  logic        rd_frag_end  [4],
  output logic [9:0]  level        [4],

  output logic        cable_up,
  output logic        locked       [4],
  output logic        cnt_crc      [4],
  output logic        cnt_len      [4],
  output logic        cnt_code     [4],
  output logic        cnt_overflow [4],
  output logic        cnt_realign,

  output logic        dclk
);

  logic       eclk, eclk_stop, div_rst;
  logic [3:0] ddr_bits [4];

  // Clocking
  ECLKSYNCB u_eclk_sync (.ECLKI(fclk), .STOP(eclk_stop), .ECLKO(eclk));

  CLKDIVF u_clk_div (.CLKI(eclk), .RST(div_rst), .ALIGNWD(1'b0), .CDIVX(dclk));

  // Capture, four bits per dclk cycle
  for (genvar n = 0; n < 4; n++) begin : g_capture
    IDDRX2F u_iddr (
      .D(lane_pins[n]), .SCLK(dclk), .ECLK(eclk), .RST(div_rst), .ALIGNWD(1'b0),
      .Q3(ddr_bits[n][3]), .Q2(ddr_bits[n][2]), .Q1(ddr_bits[n][1]), .Q0(ddr_bits[n][0]));
  end

  cable_core u_core (
    .dclk         (dclk),
    .ddr_bits     (ddr_bits),
    .clk125       (clk125),
    .rst125       (rst125),
    .frag_ready   (frag_ready),
    .rd_req       (rd_req),
    .rd_valid     (rd_valid),
    .rd_data      (rd_data),
    .rd_frag_end  (rd_frag_end),
    .level        (level),
    .cable_up     (cable_up),
    .locked       (locked),
    .cnt_crc      (cnt_crc),
    .cnt_len      (cnt_len),
    .cnt_code     (cnt_code),
    .cnt_overflow (cnt_overflow),
    .cnt_realign  (cnt_realign),
    .eclk_stop    (eclk_stop),
    .div_rst      (div_rst)
  );

endmodule
