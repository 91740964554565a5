// SRAM pin registers

module sram_io (
  input  logic        clk,
  input  logic        rst,

  // command, launched at the next edge
  input  logic        cmd_valid,
  input  logic        cmd_write,
  input  logic [18:0] cmd_addr,
  input  logic [7:0]  cmd_be,
  input  logic [71:0] cmd_wdata,

  // rising-edge samples of both data buses, chip A in bits 35:0
  output logic [71:0] pin_rdata,

  output logic        sram_a_clk,
  output logic [18:0] sram_a_addr,
  inout  wire  [35:0] sram_a_dq,
  output logic        sram_a_ce_n,
  output logic        sram_a_we_n,
  output logic [3:0]  sram_a_bw_n,

  output logic        sram_b_clk,
  output logic [18:0] sram_b_addr,
  inout  wire  [35:0] sram_b_dq,
  output logic        sram_b_ce_n,
  output logic        sram_b_we_n,
  output logic [3:0]  sram_b_bw_n
);

  logic        ce_n, we_n;
  logic [7:0]  bw_n;
  logic [71:0] wdata_d1, wdata_d2;
  logic        drive_d1, drive_d2;
  logic [1:0]  drive;
  logic [71:0] dq_out;
  wire  [71:0] dq_in;

  // decode the command into pin levels
  always_comb begin
    ce_n = !cmd_valid;
    we_n = !(cmd_valid && cmd_write);
    bw_n = (cmd_valid && cmd_write) ? ~cmd_be : 8'hff;
  end

  // delay write data by two cycles
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      drive_d1 <= 1'b0;
      drive_d2 <= 1'b0;
      drive    <= 2'b00;
    end else begin
      drive_d1 <= cmd_valid && cmd_write;
      drive_d2 <= drive_d1;
      drive    <= {2{drive_d2}};
    end

  always_ff @(posedge clk) begin
    wdata_d1 <= cmd_wdata;
    wdata_d2 <= wdata_d1;
  end

  // forward the inverted clock
  ODDRX1F u_clk_a (.SCLK(clk), .RST(1'b0), .D0(1'b0), .D1(1'b1), .Q(sram_a_clk));
  ODDRX1F u_clk_b (.SCLK(clk), .RST(1'b0), .D0(1'b0), .D1(1'b1), .Q(sram_b_clk));

  // register address and controls in the PIO
  for (genvar i = 0; i < 19; i++) begin : g_addr
    ODDRX1F u_a (.SCLK(clk), .RST(1'b0), .D0(cmd_addr[i]), .D1(cmd_addr[i]), .Q(sram_a_addr[i]));
    ODDRX1F u_b (.SCLK(clk), .RST(1'b0), .D0(cmd_addr[i]), .D1(cmd_addr[i]), .Q(sram_b_addr[i]));
  end

  ODDRX1F u_ce_a (.SCLK(clk), .RST(1'b0), .D0(ce_n), .D1(ce_n), .Q(sram_a_ce_n));
  ODDRX1F u_ce_b (.SCLK(clk), .RST(1'b0), .D0(ce_n), .D1(ce_n), .Q(sram_b_ce_n));
  ODDRX1F u_we_a (.SCLK(clk), .RST(1'b0), .D0(we_n), .D1(we_n), .Q(sram_a_we_n));
  ODDRX1F u_we_b (.SCLK(clk), .RST(1'b0), .D0(we_n), .D1(we_n), .Q(sram_b_we_n));

  for (genvar i = 0; i < 4; i++) begin : g_bw
    ODDRX1F u_a (.SCLK(clk), .RST(1'b0), .D0(bw_n[i]), .D1(bw_n[i]), .Q(sram_a_bw_n[i]));
    ODDRX1F u_b (.SCLK(clk), .RST(1'b0), .D0(bw_n[i+4]), .D1(bw_n[i+4]), .Q(sram_b_bw_n[i]));
  end

  // register both data directions in the PIO, rising samples only
  /* verilator lint_off PINCONNECTEMPTY */
  for (genvar i = 0; i < 72; i++) begin : g_dq
    ODDRX1F u_out (.SCLK(clk), .RST(1'b0), .D0(wdata_d2[i]), .D1(wdata_d2[i]), .Q(dq_out[i]));
    IDDRX1F u_in (.D(dq_in[i]), .SCLK(clk), .RST(1'b0), .Q0(pin_rdata[i]), .Q1());
  end
  /* verilator lint_on PINCONNECTEMPTY */

  // drive the data buses only in write data cycles
  assign sram_a_dq = drive[0] ? dq_out[35:0]  : 36'bz;
  assign sram_b_dq = drive[1] ? dq_out[71:36] : 36'bz;
  assign dq_in     = {sram_b_dq, sram_a_dq};

endmodule
