// SRAM controller timing wrapper

module sram_ctrl_timing
  import readout_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        stim,
  output logic        sense,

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

  localparam int IN_BITS  = 1 + $bits(sram_wr_t) + 4 + 4 * $bits(sram_rd_t);
  localparam int OUT_BITS = 3 + 4 + 2 + 64 + 8 + 1;

  // The fabric ports are driven from a shift register and folded into one
  // output flop, so that every path into and out of the controller starts
  // and ends at a register, as it does in the full design.
  logic [IN_BITS-1:0]  drive;
  logic [OUT_BITS-1:0] seen;

  logic           wr_valid, wr_ready, wr_done, ret_valid, init_done;
  sram_wr_t       wr;
  logic [3:0]     rd_valid, rd_ready;
  sram_rd_t [3:0] rd;
  logic [1:0]     ret_port;
  logic [63:0]    ret_data;
  logic [7:0]     ret_perr;

  // shift the stimulus in
  always_ff @(posedge clk)
    drive <= {drive[IN_BITS-2:0], stim};

  assign {wr_valid, wr, rd_valid, rd} = drive;

  sram_ctrl u_ctrl (
    .clk(clk), .rst(rst),
    .wr_valid(wr_valid), .wr_ready(wr_ready), .wr(wr), .wr_done(wr_done),
    .rd_valid(rd_valid), .rd_ready(rd_ready), .rd(rd),
    .ret_valid(ret_valid), .ret_port(ret_port), .ret_data(ret_data), .ret_perr(ret_perr),
    .init_done(init_done),
    .sram_a_clk(sram_a_clk), .sram_a_addr(sram_a_addr), .sram_a_dq(sram_a_dq),
    .sram_a_ce_n(sram_a_ce_n), .sram_a_we_n(sram_a_we_n), .sram_a_bw_n(sram_a_bw_n),
    .sram_b_clk(sram_b_clk), .sram_b_addr(sram_b_addr), .sram_b_dq(sram_b_dq),
    .sram_b_ce_n(sram_b_ce_n), .sram_b_we_n(sram_b_we_n), .sram_b_bw_n(sram_b_bw_n)
  );

  // register the outputs and fold them four bits per stage
  localparam int FOLD1 = (OUT_BITS + 3) / 4;
  localparam int FOLD2 = (FOLD1 + 3) / 4;

  logic [4*FOLD1-1:0] seen_wide;
  logic [4*FOLD2-1:0] fold1;
  logic [FOLD2-1:0]   fold2;

  assign seen_wide = (4 * FOLD1)'(seen);

  always_ff @(posedge clk) begin
    seen  <= {wr_ready, wr_done, ret_valid, rd_ready, ret_port, ret_data, ret_perr, init_done};
    fold1 <= '0;
    for (int i = 0; i < FOLD1; i++) fold1[i] <= ^seen_wide[4*i +: 4];
    for (int i = 0; i < FOLD2; i++) fold2[i] <= ^fold1[4*i +: 4];
    sense <= ^fold2;
  end

endmodule
