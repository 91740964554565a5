// Front-end cable lanes and monitor

module cable_core (
  input  logic        dclk,
  input  logic [3:0]  ddr_bits     [4],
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

  output logic        eclk_stop,
  output logic        div_rst
);

  logic cable_rst, dclk_rst, keep_rst, dclk_toggle;

  // Resets
  reset_sync u_dclk_rst (.clk(dclk), .rst_in(cable_rst), .rst_out(dclk_rst));
  reset_sync u_keep_rst (.clk(dclk), .rst_in(rst125), .rst_out(keep_rst));

  // Clock activity and realignment
  always_ff @(posedge dclk or posedge keep_rst)
    if (keep_rst) dclk_toggle <= 1'b0;
    else          dclk_toggle <= !dclk_toggle;

  cable_monitor u_monitor (
    .clk125      (clk125),
    .rst125      (rst125),
    .dclk_toggle (dclk_toggle),
    .eclk_stop   (eclk_stop),
    .div_rst     (div_rst),
    .cable_rst   (cable_rst),
    .cable_up    (cable_up),
    .realigns    (cnt_realign)
  );

  // Lanes
  for (genvar n = 0; n < 4; n++) begin : g_lane
    logic        word_valid, frag_commit, frag_drop, lane_locked;
    logic [63:0] word;
    logic        crc_error, len_error, code_error, overflow;
    logic        lane_rst, read_rst;

    // Give each receiver its own copy of the lane reset, released one
    // dclk cycle after the FIFOs, and each lane's clk125 side its own copy
    // of rst125, because the four read sides hold about 500 reset flops.
    reset_copy u_lane_rst (.clk(dclk), .rst_in(dclk_rst), .rst_out(lane_rst));
    reset_copy u_read_rst (.clk(clk125), .rst_in(rst125), .rst_out(read_rst));

    lane_rx u_rx (
      .dclk        (dclk),
      .dclk_rst    (lane_rst),
      .ddr_bits    (ddr_bits[n]),
      .word_valid  (word_valid),
      .word        (word),
      .frag_commit (frag_commit),
      .frag_drop   (frag_drop),
      .locked      (lane_locked),
      .crc_error   (crc_error),
      .len_error   (len_error),
      .code_error  (code_error)
    );

    lane_fifo u_fifo (
      .dclk        (dclk),
      .dclk_rst    (dclk_rst),
      .word_valid  (word_valid),
      .word        (word),
      .frag_commit (frag_commit),
      .frag_drop   (frag_drop),
      .overflow    (overflow),
      .clk125      (clk125),
      .rst125      (read_rst),
      .frag_ready  (frag_ready[n]),
      .rd_req      (rd_req[n]),
      .rd_valid    (rd_valid[n]),
      .rd_data     (rd_data[n]),
      .rd_frag_end (rd_frag_end[n]),
      .level       (level[n])
    );

    // bring status and counter events to clk125
    sync_bit u_locked (.clk(clk125), .rst(read_rst), .d(lane_locked), .q(locked[n]));

    pulse_cross u_crc (
      .src_clk(dclk), .src_rst(keep_rst), .src_pulse(crc_error),
      .dst_clk(clk125), .dst_rst(read_rst), .dst_pulse(cnt_crc[n]));
    pulse_cross u_len (
      .src_clk(dclk), .src_rst(keep_rst), .src_pulse(len_error),
      .dst_clk(clk125), .dst_rst(read_rst), .dst_pulse(cnt_len[n]));
    pulse_cross u_code (
      .src_clk(dclk), .src_rst(keep_rst), .src_pulse(code_error),
      .dst_clk(clk125), .dst_rst(read_rst), .dst_pulse(cnt_code[n]));
    pulse_cross u_overflow (
      .src_clk(dclk), .src_rst(keep_rst), .src_pulse(overflow),
      .dst_clk(clk125), .dst_rst(read_rst), .dst_pulse(cnt_overflow[n]));
  end

endmodule
