// SRAM pin registers

module sram_io (
  input  logic        clk,
  input  logic        rst,

  // command, launched at the second edge
  input  logic        cmd_valid,
  input  logic        cmd_write,
  input  logic [18:0] cmd_addr,
  input  logic [7:0]  cmd_be,
  input  logic [71:0] cmd_wdata,

  // rising-edge samples of both data buses, a cycle after capture
  output logic [63:0] pin_data,
  output logic [7:0]  pin_perr,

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

  // The two chips sit on opposite edges of the die, so every pin level is
  // registered once per chip next to its banks, and the bus drive once per
  // pin. Each copy is its own always block with keep, because yosys merges
  // identical flops despite keep on their wires.
  logic [18:0] addr_a, addr_b;
  logic        ce_n_a, ce_n_b, we_n_a, we_n_b;
  logic [3:0]  bw_n_a, bw_n_b;
  logic        drive_a, drive_b, drive_a_d, drive_b_d;
  logic [71:0] drive;
  logic [71:0] wdata_d1, wdata_d2, wdata_d3;
  logic [71:0] dq_out, dq_sample;
  wire  [71:0] dq_in;

  // decode the command into pin levels per chip
  (* keep *) always_ff @(posedge clk or posedge rst)
    if (rst) begin
      ce_n_a <= 1'b1;
      we_n_a <= 1'b1;
      bw_n_a <= 4'hf;
    end else begin
      ce_n_a <= !cmd_valid;
      we_n_a <= !(cmd_valid && cmd_write);
      bw_n_a <= (cmd_valid && cmd_write) ? ~cmd_be[3:0] : 4'hf;
    end

  (* keep *) always_ff @(posedge clk or posedge rst)
    if (rst) begin
      ce_n_b <= 1'b1;
      we_n_b <= 1'b1;
      bw_n_b <= 4'hf;
    end else begin
      ce_n_b <= !cmd_valid;
      we_n_b <= !(cmd_valid && cmd_write);
      bw_n_b <= (cmd_valid && cmd_write) ? ~cmd_be[7:4] : 4'hf;
    end

  (* keep *) always_ff @(posedge clk) addr_a <= cmd_addr;
  (* keep *) always_ff @(posedge clk) addr_b <= cmd_addr;

  // Drive the bus two cycles after the PIO took a write enable, from the
  // same flop that it sampled. The drive stays out of reset, so a write
  // that reached the pins before a reset still gets its data, and one
  // that a reset cancelled drives nothing.
  (* keep *) always_ff @(posedge clk) begin
    drive_a   <= !we_n_a;
    drive_a_d <= drive_a;
  end

  (* keep *) always_ff @(posedge clk) begin
    drive_b   <= !we_n_b;
    drive_b_d <= drive_b;
  end

  for (genvar i = 0; i < 36; i++) begin : g_drive_copy
    (* keep *) always_ff @(posedge clk) drive[i] <= drive_a_d;
    (* keep *) always_ff @(posedge clk) drive[36 + i] <= drive_b_d;
  end

  always_ff @(posedge clk) begin
    wdata_d1  <= cmd_wdata;
    wdata_d2  <= wdata_d1;
    wdata_d3  <= wdata_d2;
  end

  // forward the inverted clock
  ODDRX1F u_clk_a (.SCLK(clk), .RST(1'b0), .D0(1'b0), .D1(1'b1), .Q(sram_a_clk));
  ODDRX1F u_clk_b (.SCLK(clk), .RST(1'b0), .D0(1'b0), .D1(1'b1), .Q(sram_b_clk));

  // register address and controls in the PIO
  for (genvar i = 0; i < 19; i++) begin : g_addr
    ODDRX1F u_a (.SCLK(clk), .RST(1'b0), .D0(addr_a[i]), .D1(addr_a[i]), .Q(sram_a_addr[i]));
    ODDRX1F u_b (.SCLK(clk), .RST(1'b0), .D0(addr_b[i]), .D1(addr_b[i]), .Q(sram_b_addr[i]));
  end

  ODDRX1F u_ce_a (.SCLK(clk), .RST(1'b0), .D0(ce_n_a), .D1(ce_n_a), .Q(sram_a_ce_n));
  ODDRX1F u_ce_b (.SCLK(clk), .RST(1'b0), .D0(ce_n_b), .D1(ce_n_b), .Q(sram_b_ce_n));
  ODDRX1F u_we_a (.SCLK(clk), .RST(1'b0), .D0(we_n_a), .D1(we_n_a), .Q(sram_a_we_n));
  ODDRX1F u_we_b (.SCLK(clk), .RST(1'b0), .D0(we_n_b), .D1(we_n_b), .Q(sram_b_we_n));

  for (genvar i = 0; i < 4; i++) begin : g_bw
    ODDRX1F u_a (.SCLK(clk), .RST(1'b0), .D0(bw_n_a[i]), .D1(bw_n_a[i]), .Q(sram_a_bw_n[i]));
    ODDRX1F u_b (.SCLK(clk), .RST(1'b0), .D0(bw_n_b[i]), .D1(bw_n_b[i]), .Q(sram_b_bw_n[i]));
  end

  // register both data directions in the PIO, rising samples only
  /* verilator lint_off PINCONNECTEMPTY */
  for (genvar i = 0; i < 72; i++) begin : g_dq
    ODDRX1F u_out (.SCLK(clk), .RST(1'b0), .D0(wdata_d3[i]), .D1(wdata_d3[i]), .Q(dq_out[i]));
    IDDRX1F u_in (.D(dq_in[i]), .SCLK(clk), .RST(1'b0), .Q0(dq_sample[i]), .Q1());
  end
  /* verilator lint_on PINCONNECTEMPTY */

  // drive the data buses only in write data cycles
  for (genvar i = 0; i < 36; i++) begin : g_drive
    assign sram_a_dq[i] = drive[i] ? dq_out[i] : 1'bz;
    assign sram_b_dq[i] = drive[36 + i] ? dq_out[36 + i] : 1'bz;
  end
  assign dq_in = {sram_b_dq, sram_a_dq};

  // take the samples into the fabric with their byte parity
  always_ff @(posedge clk)
    for (int k = 0; k < 8; k++) begin
      pin_data[8*k +: 8] <= dq_sample[9*k +: 8];
      pin_perr[k]        <= ^dq_sample[9*k +: 9];
    end

endmodule
