// SRAM pin stage of one chip

module sram_io (
  input  logic        clk,
  input  logic        rst,

  // command from the controller core, registered on entry
  input  logic        cmd_valid,
  input  logic        cmd_write,
  input  logic [18:0] cmd_addr,
  input  logic [3:0]  cmd_be,
  input  logic [35:0] cmd_wdata,

  // rising-edge samples of the data bus, a cycle after capture
  output logic [31:0] pin_data,
  output logic [3:0]  pin_perr,

  output logic        sram_clk,
  output logic [18:0] sram_addr,
  inout  wire  [35:0] sram_dq,
  output logic        sram_ce_n,
  output logic        sram_we_n,
  output logic [3:0]  sram_bw_n
);

  // entry registers next to the pins
  logic        valid_q, write_q;
  logic [18:0] addr_q;
  logic [3:0]  be_q;
  logic [3:0]  lane_write;
  logic [35:0] wdata_d1, wdata_d2, wdata_d3;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      valid_q <= 1'b0;
      write_q <= 1'b0;
    end else begin
      valid_q <= cmd_valid;
      write_q <= cmd_valid && cmd_write;
    end

  always_ff @(posedge clk) begin
    addr_q   <= cmd_addr;
    be_q     <= cmd_be;
    wdata_d1 <= cmd_wdata;
    wdata_d2 <= wdata_d1;
    wdata_d3 <= wdata_d2;
  end

  // Each byte lane takes its own copy of the write flag, because the lanes
  // are spread along the edge. The copies share the reset of the command
  // entry, so a write that a reset cancels neither strobes nor drives.
  for (genvar k = 0; k < 4; k++) begin : g_lane_write
    (* keep *) always_ff @(posedge clk or posedge rst)
      if (rst) lane_write[k] <= 1'b0;
      else     lane_write[k] <= cmd_valid && cmd_write;
  end

  // forward the inverted clock
  ODDRX1F u_clk (.SCLK(clk), .RST(1'b0), .D0(1'b0), .D1(1'b1), .Q(sram_clk));

  // register address and controls in the PIO
  for (genvar i = 0; i < 19; i++) begin : g_addr
    ODDRX1F u_addr (.SCLK(clk), .RST(1'b0), .D0(addr_q[i]), .D1(addr_q[i]), .Q(sram_addr[i]));
  end

  ODDRX1F u_ce (.SCLK(clk), .RST(1'b0), .D0(!valid_q), .D1(!valid_q), .Q(sram_ce_n));
  ODDRX1F u_we (.SCLK(clk), .RST(1'b0), .D0(!write_q), .D1(!write_q), .Q(sram_we_n));

  for (genvar k = 0; k < 4; k++) begin : g_bw
    ODDRX1F u_bw (.SCLK(clk), .RST(1'b0), .D0(!(write_q && be_q[k])), .D1(!(write_q && be_q[k])),
                  .Q(sram_bw_n[k]));
  end

  // Drive the bus two cycles after the write strobe, when the SRAM takes
  // the data. The drive pipeline stays out of reset, so a write that
  // reached the pins before a reset still gets its data.
  logic [3:0] drive_d1, drive_d2;

  always_ff @(posedge clk) begin
    drive_d1 <= lane_write;
    drive_d2 <= drive_d1;
  end

  // The tristate register of each pin is packed into its I/O cell, so it
  // must drive the buffer's T input alone. It powers up high, bus off.
  (* syn_useioff *) logic [35:0] dq_off = '1;
  logic [35:0] dq_out, dq_in, dq_sample;

  for (genvar i = 0; i < 36; i++) begin : g_dq
    (* keep *) always_ff @(posedge clk) dq_off[i] <= !drive_d2[i / 9];

    ODDRX1F u_out (.SCLK(clk), .RST(1'b0), .D0(wdata_d3[i]), .D1(wdata_d3[i]), .Q(dq_out[i]));
    /* verilator lint_off PINCONNECTEMPTY */
    IDDRX1F u_in (.D(dq_in[i]), .SCLK(clk), .RST(1'b0), .Q0(dq_sample[i]), .Q1());
    /* verilator lint_on PINCONNECTEMPTY */

    // Synthesis takes the library buffer, because nextpnr packs the
    // tristate register only when it drives T directly. Simulation uses
    // the same function written out.
`ifdef SYNTHESIS
    BB u_pad (.I(dq_out[i]), .T(dq_off[i]), .O(dq_in[i]), .B(sram_dq[i]));
`else
    assign sram_dq[i] = dq_off[i] ? 1'bz : dq_out[i];
    assign dq_in[i]   = sram_dq[i];
`endif
  end

  // take the samples into the fabric with their byte parity
  always_ff @(posedge clk)
    for (int k = 0; k < 4; k++) begin
      pin_data[8*k +: 8] <= dq_sample[9*k +: 8];
      pin_perr[k]        <= ^dq_sample[9*k +: 9];
    end

endmodule

`ifdef SYNTHESIS
// bidirectional buffer of the ECP5 library, mapped by synth_ecp5
(* blackbox *)
module BB (
  input  logic I,
  input  logic T,
  output logic O,
  inout  wire  B
);
endmodule
`endif
