// Readout board top level

module readout_top
  import readout_pkg::*;
#(
  parameter int CLEAR_WORDS = 524288
) (
  input  wire         clk25,

  // left cable
  input  wire         fclk_l,
  input  wire  [3:0]  lane_l,
  output wire         throttle_l,

  // right cable
  input  wire         fclk_r,
  input  wire  [3:0]  lane_r,
  output wire         throttle_r,

  // RGMII ports
  output wire  [3:0]  rgmii_txc,
  output wire  [3:0]  rgmii_tx_ctl,
  output wire  [15:0] rgmii_txd,
  input  wire  [3:0]  rgmii_rxc,
  input  wire  [3:0]  rgmii_rx_ctl,
  input  wire  [15:0] rgmii_rxd,

  // PHY management
  output wire         mdc,
  inout  wire         mdio,
  output wire         phy_reset_n,

  // SRAM A, byte lanes 0 to 3
  output wire         sram_a_clk,
  output wire  [18:0] sram_a_addr,
  inout  wire  [35:0] sram_a_dq,
  output wire         sram_a_ce_n,
  output wire         sram_a_we_n,
  output wire  [3:0]  sram_a_bw_n,

  // SRAM B, byte lanes 4 to 7
  output wire         sram_b_clk,
  output wire  [18:0] sram_b_addr,
  inout  wire  [35:0] sram_b_dq,
  output wire         sram_b_ce_n,
  output wire         sram_b_we_n,
  output wire  [3:0]  sram_b_bw_n
);

  // free link stages between each port's quadrant and the middle
  localparam int PORT_LINKS = 2;
  localparam int LANE_LINKS = 1;

  // clocks and resets
  logic clk125, clk62, pll_locked, rst125, rst62;
  logic engine_rst_req;

  clock_reset u_clock (
    .clk25(clk25),
    .engine_rst_req(engine_rst_req),
    .clk125(clk125),
    .clk62(clk62),
    .pll_locked(pll_locked),
    .rst125(rst125),
    .rst62(rst62)
  );

  // cables
  logic [LANES-1:0]       frag_ready, lane_rd_req, lane_rd_valid, lane_rd_frag_end;
  logic [LANES-1:0][63:0] lane_rd_data;
  logic [LANES-1:0][9:0]  lane_level;
  logic [1:0]             cable_up;
  logic [LANES-1:0]       lane_locked;
  logic [LANES-1:0]       cnt_crc, cnt_len, cnt_code, cnt_overflow;
  logic [1:0]             cnt_realign;
  logic [1:0]             throttle;

  for (genvar side = 0; side < 2; side++) begin : g_cable
    logic        cable_frag_ready [4];
    logic        cable_rd_req [4];
    logic        cable_rd_valid [4];
    logic [63:0] cable_rd_data [4];
    logic        cable_rd_frag_end [4];
    logic [9:0]  cable_level [4];
    logic        cable_locked [4];
    logic        cable_crc [4], cable_len [4], cable_code [4], cable_overflow [4];

    logic rst_cable_link, rst_cable_region, rst_cable;

    reset_copy u_link_rst (.clk(clk125), .rst_in(rst125), .rst_out(rst_cable_link));
    reset_copy u_rst_region (.clk(clk125), .rst_in(rst_cable_link), .rst_out(rst_cable_region));
    reset_copy u_rst_cable (.clk(clk125), .rst_in(rst_cable_region), .rst_out(rst_cable));

    cable_rx u_cable (
      .fclk(side == 0 ? fclk_l : fclk_r),
      .lane_pins(side == 0 ? lane_l : lane_r),
      .clk125(clk125),
      .rst125(rst_cable),
      .frag_ready(cable_frag_ready),
      .rd_req(cable_rd_req),
      .rd_valid(cable_rd_valid),
      .rd_data(cable_rd_data),
      .rd_frag_end(cable_rd_frag_end),
      .level(cable_level),
      .cable_up(cable_up[side]),
      .locked(cable_locked),
      .cnt_crc(cable_crc),
      .cnt_len(cable_len),
      .cnt_code(cable_code),
      .cnt_overflow(cable_overflow),
      .cnt_realign(cnt_realign[side]),
      .dclk()
    );

    // Lane k of this cable is lane 4 x side + k. Its reads cross between
    // the cable's edge and the router through LANE_LINKS stages each way,
    // the same number for every lane, because the router merges the lanes'
    // answers on the assumption that at most one arrives per cycle.
    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
      pipe_reg #(.WIDTH(1 + 64 + 10), .STAGES(LANE_LINKS)) u_link_up (
        .clk(clk125), .rst(rst_cable_link),
        .in_valid(cable_rd_valid[lane]),
        .in_data({cable_frag_ready[lane], cable_rd_data[lane], cable_level[lane]}),
        .out_valid(lane_rd_valid[4*side+lane]),
        .out_data({frag_ready[4*side+lane], lane_rd_data[4*side+lane], lane_level[4*side+lane]})
      );

      pipe_reg #(.WIDTH(1), .STAGES(LANE_LINKS)) u_link_down (
        .clk(clk125), .rst(rst_cable_link),
        .in_valid(lane_rd_req[4*side+lane]), .in_data(lane_rd_frag_end[4*side+lane]),
        .out_valid(cable_rd_req[lane]), .out_data(cable_rd_frag_end[lane])
      );

      assign lane_locked[4*side+lane]      = cable_locked[lane];
      assign cnt_crc[4*side+lane]          = cable_crc[lane];
      assign cnt_len[4*side+lane]          = cable_len[lane];
      assign cnt_code[4*side+lane]         = cable_code[lane];
      assign cnt_overflow[4*side+lane]     = cable_overflow[lane];
    end
  end

  // Take each throttle to its pin through a link stage between the router
  // and the cable's edge, and a flop at the edge.
  logic [1:0] throttle_link;
  logic [1:0] throttle_pin;

  pipe_reg #(.WIDTH(2)) u_link_throttle (
    .clk(clk125), .rst(1'b0),
    .in_valid(1'b0), .in_data(throttle),
    .out_valid(), .out_data(throttle_link)
  );

  always_ff @(posedge clk125) throttle_pin <= throttle_link;

  assign throttle_l = throttle_pin[0];
  assign throttle_r = throttle_pin[1];

  // Reset tree. Each region takes its own copy of the domain reset through
  // a link copy placed between the clock unit and the region, and each unit
  // takes a copy of its region's, so every unit leaves reset three cycles
  // after the domain reset and no reset net leaves its region.
  logic rst_mid_link, rst_mid;

  reset_copy u_link_rst_mid (.clk(clk125), .rst_in(rst125), .rst_out(rst_mid_link));
  reset_copy u_rst_mid (.clk(clk125), .rst_in(rst_mid_link), .rst_out(rst_mid));

  // SRAM
  logic        wr_valid, wr_ready, wr_done, init_done;
  sram_wr_t    wr_word;
  logic [PORTS-1:0] rd_valid, rd_ready;
  sram_rd_t [PORTS-1:0] rd_request;
  logic        ret_valid;
  logic [1:0]  ret_port;
  logic [63:0] ret_data;
  logic [7:0]  ret_perr;

  logic rst_sram;

  reset_copy u_rst_sram (.clk(clk125), .rst_in(rst_mid), .rst_out(rst_sram));

  sram_ctrl #(.CLEAR_WORDS(CLEAR_WORDS), .LINK_STAGES(2)) u_sram (
    .clk(clk125),
    .rst(rst_sram),
    .wr_valid(wr_valid),
    .wr_ready(wr_ready),
    .wr(wr_word),
    .wr_done(wr_done),
    .rd_valid(rd_valid),
    .rd_ready(rd_ready),
    .rd(rd_request),
    .ret_valid(ret_valid),
    .ret_port(ret_port),
    .ret_data(ret_data),
    .ret_perr(ret_perr),
    .init_done(init_done),
    .sram_a_clk(sram_a_clk),
    .sram_a_addr(sram_a_addr),
    .sram_a_dq(sram_a_dq),
    .sram_a_ce_n(sram_a_ce_n),
    .sram_a_we_n(sram_a_we_n),
    .sram_a_bw_n(sram_a_bw_n),
    .sram_b_clk(sram_b_clk),
    .sram_b_addr(sram_b_addr),
    .sram_b_dq(sram_b_dq),
    .sram_b_ce_n(sram_b_ce_n),
    .sram_b_we_n(sram_b_we_n),
    .sram_b_bw_n(sram_b_bw_n)
  );

  // router
  logic              st_we;
  logic [7:0]        st_addr;
  logic [8:0]        st_wdata, st_rdata;
  logic [PORTS-1:0]  engine_ready_125, outstanding_125;
  logic [PORTS-1:0]  upd_valid, upd_ready, una_valid, una_ready;
  ring_upd_t [PORTS-1:0]  upd;
  una_upd_t [PORTS-1:0]   una;
  logic [PORTS-1:0]  anc_req, anc_gnt, anc_valid;
  logic [PORTS-1:0][4:0] anc_conn;
  logic [PORTS-1:0][6:0] anc_block;
  logic [16:0]       anc_offset;
  logic [63:0]       anc_tail, anc_una;
  logic              cnt_disabled, cnt_seq_gap;

  logic rst_router;

  reset_copy u_rst_router (.clk(clk125), .rst_in(rst_mid), .rst_out(rst_router));

  frag_router u_router (
    .clk(clk125),
    .rst(rst_router),
    .lane_frag_ready(frag_ready),
    .lane_rd_req(lane_rd_req),
    .lane_rd_valid(lane_rd_valid),
    .lane_rd_data(lane_rd_data),
    .lane_rd_frag_end(lane_rd_frag_end),
    .lane_level(lane_level),
    .st_we(st_we),
    .st_addr(st_addr),
    .st_wdata(st_wdata),
    .st_rdata(st_rdata),
    .wr_valid(wr_valid),
    .wr_ready(wr_ready),
    .wr(wr_word),
    .wr_done(wr_done),
    .init_done(init_done),
    .engine_ready(engine_ready_125),
    .upd_valid(upd_valid),
    .upd_ready(upd_ready),
    .upd(upd),
    .una_valid(una_valid),
    .una_ready(una_ready),
    .una(una),
    .anc_req(anc_req),
    .anc_gnt(anc_gnt),
    .anc_conn(anc_conn),
    .anc_block(anc_block),
    .anc_valid(anc_valid),
    .anc_offset(anc_offset),
    .anc_tail(anc_tail),
    .anc_una(anc_una),
    .throttle(throttle),
    .cnt_disabled_streams(cnt_disabled),
    .cnt_seq_gaps(cnt_seq_gap)
  );

  // gateway
  logic [PORTS-1:0]  gw_req_valid, gw_req_ready, gw_rsp_valid;
  logic [63:0]       gw_req [PORTS];
  logic [63:0]       gw_rsp [PORTS];
  logic              set_we, set_tcp;
  logic [5:0]        set_addr;
  logic [31:0]       set_data;
  logic [31:0]       set_rdata [PORTS];
  logic [15:0]       silence_us, probe_us, outage_us;
  logic [PORTS-1:0]  sup_valid, sup_ready, cmd_valid, cmd_ready;
  engine_cmd_t       sup_cmd [PORTS];
  engine_cmd_t       cmd [PORTS];
  logic [PORTS-1:0]  rx_rst_req;
  logic              phy_rst, mdio_out, mdio_oe;
  logic [PORTS-1:0]  cnt_tx_frames, cnt_rx_frames, cnt_fcs, cnt_length, cnt_rx_overflow;
  logic [PORTS-1:0]  cnt_parity_port, cnt_outage, probe_req, frame_seen;
  logic [4:0]        parity_conn [PORTS];
  logic [31:0]       parity_seq [PORTS];
  logic [4:0]        parity_conn_last;
  logic [31:0]       parity_seq_last;
  logic [31:0]       status;
  logic [PORTS-1:0]  engine_ready_62;

  localparam int COUNTERS = 65;
  logic [COUNTERS-1:0] cnt_pulse;

  // counter map, see the register map
  assign cnt_pulse = {probe_req, cnt_outage, |cnt_parity_port, cnt_rx_overflow, cnt_length,
                      cnt_fcs, cnt_rx_frames, cnt_tx_frames, cnt_seq_gap, cnt_disabled,
                      cnt_realign, cnt_overflow, cnt_code, cnt_len, cnt_crc};

  // keep the last parity event
  logic rst_gateway;

  reset_copy u_rst_gateway (.clk(clk125), .rst_in(rst_mid), .rst_out(rst_gateway));

  always_ff @(posedge clk125 or posedge rst_gateway)
    if (rst_gateway) begin
      parity_conn_last <= '0;
      parity_seq_last  <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++)
        if (cnt_parity_port[p]) begin
          parity_conn_last <= parity_conn[p];
          parity_seq_last  <= parity_seq[p];
        end
    end

  assign status = {10'h0, throttle, 4'h0, engine_ready_125, lane_locked, cable_up, pll_locked, init_done};

  // status and counter pulses reach the gateway through a link stage
  logic [31:0]         status_link;
  logic [COUNTERS-1:0] cnt_pulse_link;

  pipe_reg #(.WIDTH(32 + COUNTERS), .STAGES(2)) u_link_status (
    .clk(clk125), .rst(1'b0),
    .in_valid(1'b0), .in_data({status, cnt_pulse}),
    .out_valid(), .out_data({status_link, cnt_pulse_link})
  );

  reg_gateway #(.COUNTERS(COUNTERS), .SET_READ_LATENCY(2 * PORT_LINKS)) u_gateway (
    .clk(clk125),
    .rst(rst_gateway),
    .gw_req_valid(gw_req_valid),
    .gw_req_ready(gw_req_ready),
    .gw_req(gw_req),
    .gw_rsp_valid(gw_rsp_valid),
    .gw_rsp(gw_rsp),
    .set_we(set_we),
    .set_tcp(set_tcp),
    .set_addr(set_addr),
    .set_data(set_data),
    .set_rdata(set_rdata),
    .silence_us(silence_us),
    .probe_us(probe_us),
    .outage_us(outage_us),
    .sup_valid(sup_valid),
    .sup_ready(sup_ready),
    .sup_cmd(sup_cmd),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd(cmd),
    .engine_ready(engine_ready_125),
    .st_we(st_we),
    .st_addr(st_addr),
    .st_wdata(st_wdata),
    .st_rdata(st_rdata),
    .st_ready(init_done),
    .status(status_link),
    .engine_rst_req(engine_rst_req),
    .rx_rst_req(rx_rst_req),
    .phy_rst(phy_rst),
    .mdc(mdc),
    .mdio_out(mdio_out),
    .mdio_oe(mdio_oe),
    .mdio_in(mdio),
    .cnt_pulse(cnt_pulse_link),
    .parity_conn(parity_conn_last),
    .parity_seq(parity_seq_last)
  );

  assign mdio = mdio_oe ? mdio_out : 1'bz;
  assign phy_reset_n = !(rst125 || phy_rst);

  // outage supervisor
  logic frame_seen_list [PORTS], outstanding_list [PORTS], probe_list [PORTS];
  logic sup_valid_list [PORTS], sup_ready_list [PORTS];

  for (genvar port = 0; port < PORTS; port++) begin : g_sup
    assign frame_seen_list[port]  = frame_seen[port];
    assign outstanding_list[port] = outstanding_125[port];
    assign probe_req[port]        = probe_list[port];
    assign sup_valid[port]        = sup_valid_list[port];
    assign sup_ready_list[port]   = sup_ready[port];

    // count declared outages
    assign cnt_outage[port] = sup_valid[port] && sup_ready[port] && sup_cmd[port].code == CMD_OUTAGE;
  end

  logic rst_supervisor;

  reset_copy u_rst_supervisor (.clk(clk125), .rst_in(rst_mid), .rst_out(rst_supervisor));

  outage_supervisor u_supervisor (
    .clk125(clk125),
    .rst(rst_supervisor),
    .frame_seen(frame_seen_list),
    .outstanding(outstanding_list),
    .silence_us(silence_us),
    .probe_us(probe_us),
    .outage_us(outage_us),
    .probe_req(probe_list),
    .cmd_valid(sup_valid_list),
    .cmd_ready(sup_ready_list),
    .cmd(sup_cmd)
  );

  // one engine, stager, MAC and parser per port
  for (genvar port = 0; port < PORTS; port++) begin : g_port
    logic              rx_seg_valid_125, rx_seg_ready_125, rx_seg_valid_62, rx_seg_ready_62;
    logic              seg_drop, seg_fifo_valid, seg_fifo_ready;
    rx_seg_t           rx_seg_125, rx_seg_62;
    logic              upd_valid_62, upd_ready_62, cmd_valid_62, cmd_ready_62;
    ring_upd_t         upd_62;
    engine_cmd_t       cmd_62;
    logic              desc_valid_62, desc_ready_62, desc_valid_125, desc_ready_125;
    seg_desc_t         desc_62, desc_125;
    logic [4:0]        desc_free;
    logic              una_valid_62, una_ready_62;
    una_upd_t          una_62;
    logic              outstanding_62;
    // connections open, kept for debug visibility only
    /* verilator lint_off UNUSEDSIGNAL */
    logic [3:0]        open_count;
    /* verilator lint_on UNUSEDSIGNAL */
    logic              stage_valid, stage_ready, stage_last;
    logic [7:0]        stage_data;
    logic              reply_valid, reply_ready, reply_last;
    logic [7:0]        reply_data;
    logic              frame_valid, frame_ready, frame_last;
    logic [7:0]        frame_data;
    logic              rst_any;
    logic [47:0]       learned_mac, host_mac;
    logic              learned_mac_valid;

    logic rst_link125, rst_port125, rst_link62, rst_port62;

    reset_copy u_link_rst125 (.clk(clk125), .rst_in(rst125), .rst_out(rst_link125));
    reset_copy u_rst_port125 (.clk(clk125), .rst_in(rst_link125), .rst_out(rst_port125));
    reset_copy u_link_rst62 (.clk(clk62), .rst_in(rst62), .rst_out(rst_link62));
    reset_copy u_rst_port62 (.clk(clk62), .rst_in(rst_link62), .rst_out(rst_port62));

    assign rst_any = rst_port125 || rst_port62;

    // Links between the port's quadrant and the middle of the device take
    // LINKS free stages each way. The MAC sits at the port's pins, which
    // for port 2 lie far from its quadrant.
    localparam int LINKS = PORT_LINKS;
    localparam int MAC_LINKS = (port == 2) ? 2 : 1;

    // read requests and read words
    logic              st_rd_valid, st_rd_ready, st_ret_valid;
    sram_rd_t          st_rd;
    logic [1:0]        st_ret_port;
    logic [63:0]       st_ret_data;
    logic [7:0]        st_ret_perr;

    skid_link #(.WIDTH($bits(sram_rd_t)), .STAGES(LINKS)) u_link_rd (
      .clk(clk125), .rst(rst_port125),
      .in_valid(st_rd_valid), .in_ready(st_rd_ready), .in_data(st_rd),
      .out_valid(rd_valid[port]), .out_ready(rd_ready[port]), .out_data(rd_request[port])
    );

    pipe_reg #(.WIDTH(2 + 64 + 8), .STAGES(LINKS)) u_link_ret (
      .clk(clk125), .rst(rst_port125),
      .in_valid(ret_valid), .in_data({ret_port, ret_data, ret_perr}),
      .out_valid(st_ret_valid), .out_data({st_ret_port, st_ret_data, st_ret_perr})
    );

    // anchors
    logic              st_anc_req, st_anc_gnt, st_anc_valid;
    logic [4:0]        st_anc_conn;
    logic [6:0]        st_anc_block;
    logic [16:0]       st_anc_offset;
    logic [63:0]       st_anc_tail, st_anc_una;

    skid_link #(.WIDTH(5 + 7), .STAGES(LINKS)) u_link_anc_req (
      .clk(clk125), .rst(rst_port125),
      .in_valid(st_anc_req), .in_ready(st_anc_gnt), .in_data({st_anc_conn, st_anc_block}),
      .out_valid(anc_req[port]), .out_ready(anc_gnt[port]), .out_data({anc_conn[port], anc_block[port]})
    );

    pipe_reg #(.WIDTH(17 + 64 + 64), .STAGES(LINKS)) u_link_anc (
      .clk(clk125), .rst(rst_port125),
      .in_valid(anc_valid[port]), .in_data({anc_offset, anc_tail, anc_una}),
      .out_valid(st_anc_valid), .out_data({st_anc_offset, st_anc_tail, st_anc_una})
    );

    // ring updates to the engine, una updates to the router
    logic              upd_link_valid, upd_link_ready, una_link_valid, una_link_ready;
    ring_upd_t         upd_link;
    una_upd_t          una_link;

    skid_link #(.WIDTH($bits(ring_upd_t)), .STAGES(LINKS)) u_link_upd (
      .clk(clk125), .rst(rst_port125),
      .in_valid(upd_valid[port]), .in_ready(upd_ready[port]), .in_data(upd[port]),
      .out_valid(upd_link_valid), .out_ready(upd_link_ready), .out_data(upd_link)
    );

    skid_link #(.WIDTH($bits(una_upd_t)), .STAGES(LINKS)) u_link_una (
      .clk(clk125), .rst(rst_port125),
      .in_valid(una_link_valid), .in_ready(una_link_ready), .in_data(una_link),
      .out_valid(una_valid[port]), .out_ready(una_ready[port]), .out_data(una[port])
    );

    // engine commands
    logic              cmd_link_valid, cmd_link_ready;
    engine_cmd_t       cmd_link;

    skid_link #(.WIDTH($bits(engine_cmd_t)), .STAGES(LINKS)) u_link_cmd (
      .clk(clk125), .rst(rst_port125),
      .in_valid(cmd_valid[port]), .in_ready(cmd_ready[port]), .in_data(cmd[port]),
      .out_valid(cmd_link_valid), .out_ready(cmd_link_ready), .out_data(cmd_link)
    );

    // gateway datagrams, answers and the supervisor's signals
    logic              pa_gw_req_valid, pa_gw_req_ready, pa_gw_rsp_valid;
    logic [63:0]       pa_gw_req, pa_gw_rsp;
    logic              pa_probe_req, pa_frame_seen;

    skid_link #(.WIDTH(64), .STAGES(LINKS)) u_link_gw_req (
      .clk(clk125), .rst(rst_port125),
      .in_valid(pa_gw_req_valid), .in_ready(pa_gw_req_ready), .in_data(pa_gw_req),
      .out_valid(gw_req_valid[port]), .out_ready(gw_req_ready[port]), .out_data(gw_req[port])
    );

    pipe_reg #(.WIDTH(64), .STAGES(LINKS)) u_link_gw_rsp (
      .clk(clk125), .rst(rst_port125),
      .in_valid(gw_rsp_valid[port]), .in_data(gw_rsp[port]),
      .out_valid(pa_gw_rsp_valid), .out_data(pa_gw_rsp)
    );

    pipe_reg #(.WIDTH(1), .STAGES(LINKS)) u_link_probe (
      .clk(clk125), .rst(rst_port125),
      .in_valid(probe_req[port]), .in_data(1'b0),
      .out_valid(pa_probe_req), .out_data()
    );

    pipe_reg #(.WIDTH(1), .STAGES(LINKS)) u_link_frame_seen (
      .clk(clk125), .rst(rst_port125),
      .in_valid(pa_frame_seen), .in_data(1'b0),
      .out_valid(frame_seen[port]), .out_data()
    );

    // settings bus and its read data
    logic              set_link_we, set_link_tcp;
    logic [5:0]        set_link_addr;
    logic [31:0]       set_link_data, set_near_rdata;

    pipe_reg #(.WIDTH(1 + 6 + 32), .STAGES(LINKS)) u_link_set (
      .clk(clk125), .rst(rst_port125),
      .in_valid(set_we), .in_data({set_tcp, set_addr, set_data}),
      .out_valid(set_link_we), .out_data({set_link_tcp, set_link_addr, set_link_data})
    );

    pipe_reg #(.WIDTH(32), .STAGES(LINKS)) u_link_set_rdata (
      .clk(clk125), .rst(1'b0),
      .in_valid(1'b0), .in_data(set_near_rdata),
      .out_valid(), .out_data(set_rdata[port])
    );

    // parity events
    logic              st_cnt_parity;
    logic [4:0]        st_parity_conn;
    logic [31:0]       st_parity_seq;

    pipe_reg #(.WIDTH(5 + 32), .STAGES(LINKS)) u_link_parity (
      .clk(clk125), .rst(rst_port125),
      .in_valid(st_cnt_parity), .in_data({st_parity_conn, st_parity_seq}),
      .out_valid(cnt_parity_port[port]), .out_data({parity_conn[port], parity_seq[port]})
    );

    // MAC byte streams
    logic              mac_a_valid, mac_a_ready, mac_a_last, mac_b_valid, mac_b_ready, mac_b_last;
    logic [7:0]        mac_a_data, mac_b_data;
    logic              mac_rx_valid, mac_rx_ready, mac_rx_last, mac_rx_rst_req;
    logic [7:0]        mac_rx_data;

    skid_link #(.WIDTH(9), .STAGES(MAC_LINKS)) u_link_mac_a (
      .clk(clk125), .rst(rst_port125),
      .in_valid(stage_valid), .in_ready(stage_ready), .in_data({stage_last, stage_data}),
      .out_valid(mac_a_valid), .out_ready(mac_a_ready), .out_data({mac_a_last, mac_a_data})
    );

    skid_link #(.WIDTH(9), .STAGES(MAC_LINKS)) u_link_mac_b (
      .clk(clk125), .rst(rst_port125),
      .in_valid(reply_valid), .in_ready(reply_ready), .in_data({reply_last, reply_data}),
      .out_valid(mac_b_valid), .out_ready(mac_b_ready), .out_data({mac_b_last, mac_b_data})
    );

    skid_link #(.WIDTH(9), .STAGES(MAC_LINKS)) u_link_mac_rx (
      .clk(clk125), .rst(rst_port125),
      .in_valid(mac_rx_valid), .in_ready(mac_rx_ready), .in_data({mac_rx_last, mac_rx_data}),
      .out_valid(frame_valid), .out_ready(frame_ready), .out_data({frame_last, frame_data})
    );

    pipe_reg #(.WIDTH(1), .STAGES(LINKS + MAC_LINKS)) u_link_rx_rst (
      .clk(clk125), .rst(1'b0),
      .in_valid(1'b0), .in_data(rx_rst_req[port]),
      .out_valid(), .out_data(mac_rx_rst_req)
    );

    // host MAC from ARP, or the reset default until ARP has answered
    assign host_mac = learned_mac_valid ? learned_mac : {40'h02_00_00_00_01, 8'(port)};

    // events into the engine
    async_fifo #(.WIDTH($bits(rx_seg_t)), .ADDR_BITS(4)) u_rx_fifo (
      .rst_any(rst_any),
      .wr_clk(clk125), .wr_valid(seg_fifo_valid), .wr_ready(seg_fifo_ready), .wr_data(rx_seg_125), .wr_free(),
      .rd_clk(clk62), .rd_valid(rx_seg_valid_62), .rd_ready(rx_seg_ready_62), .rd_data(rx_seg_62)
    );

    async_fifo #(.WIDTH($bits(ring_upd_t)), .ADDR_BITS(4)) u_upd_fifo (
      .rst_any(rst_any),
      .wr_clk(clk125), .wr_valid(upd_link_valid), .wr_ready(upd_link_ready), .wr_data(upd_link), .wr_free(),
      .rd_clk(clk62), .rd_valid(upd_valid_62), .rd_ready(upd_ready_62), .rd_data(upd_62)
    );

    async_fifo #(.WIDTH($bits(engine_cmd_t)), .ADDR_BITS(4)) u_cmd_fifo (
      .rst_any(rst_any),
      .wr_clk(clk125), .wr_valid(cmd_link_valid), .wr_ready(cmd_link_ready), .wr_data(cmd_link), .wr_free(),
      .rd_clk(clk62), .rd_valid(cmd_valid_62), .rd_ready(cmd_ready_62), .rd_data(cmd_62)
    );

    // events out of the engine
    async_fifo #(.WIDTH($bits(seg_desc_t)), .ADDR_BITS(4), .OUTPUT_REG(1'b1)) u_desc_fifo (
      .rst_any(rst_any),
      .wr_clk(clk62), .wr_valid(desc_valid_62), .wr_ready(desc_ready_62), .wr_data(desc_62), .wr_free(desc_free),
      .rd_clk(clk125), .rd_valid(desc_valid_125), .rd_ready(desc_ready_125), .rd_data(desc_125)
    );

    async_fifo #(.WIDTH($bits(una_upd_t)), .ADDR_BITS(4), .OUTPUT_REG(1'b1)) u_una_fifo (
      .rst_any(rst_any),
      .wr_clk(clk62), .wr_valid(una_valid_62), .wr_ready(una_ready_62), .wr_data(una_62), .wr_free(),
      .rd_clk(clk125), .rd_valid(una_link_valid), .rd_ready(una_link_ready), .rd_data(una_link)
    );

    // The port's addresses and TCP ports sit next to its stager and
    // parser, written and read by the gateway over the settings bus.
    port_cfg_t   cfg_near;
    logic [15:0] local_near [CONNS_PER_PORT];
    logic [15:0] host_near [CONNS_PER_PORT];

    // local copies of the domain resets
    logic rst_settings, rst_stager, rst_mac, rst_parser, rst_engine;

    reset_copy u_rst_settings (.clk(clk125), .rst_in(rst_port125), .rst_out(rst_settings));
    reset_copy u_rst_stager (.clk(clk125), .rst_in(rst_port125), .rst_out(rst_stager));
    reset_copy u_rst_mac (.clk(clk125), .rst_in(rst_port125), .rst_out(rst_mac));
    reset_copy u_rst_parser (.clk(clk125), .rst_in(rst_port125), .rst_out(rst_parser));
    reset_copy u_rst_engine (.clk(clk62), .rst_in(rst_port62), .rst_out(rst_engine));

    port_settings #(.PORT(port)) u_settings (
      .clk(clk125),
      .rst(rst_settings),
      .set_we(set_link_we),
      .set_tcp(set_link_tcp),
      .set_addr(set_link_addr),
      .set_data(set_link_data),
      .rd_data(set_near_rdata),
      .host_mac(host_mac),
      .cfg(cfg_near),
      .local_port(local_near),
      .host_port(host_near)
    );

    tcp_engine #(.PORT(port)) u_engine (
      .clk(clk62),
      .rst(rst_engine),
      .rx_valid(rx_seg_valid_62),
      .rx_ready(rx_seg_ready_62),
      .rx(rx_seg_62),
      .upd_valid(upd_valid_62),
      .upd_ready(upd_ready_62),
      .upd(upd_62),
      .cmd_valid(cmd_valid_62),
      .cmd_ready(cmd_ready_62),
      .cmd(cmd_62),
      .desc_valid(desc_valid_62),
      .desc_ready(desc_ready_62),
      .desc(desc_62),
      .desc_free(desc_free),
      .una_valid(una_valid_62),
      .una_ready(una_ready_62),
      .una(una_62),
      .ready(engine_ready_62[port]),
      .outstanding(outstanding_62),
      .open_count(open_count)
    );

    // engine status into clk125
    logic engine_ready_near, outstanding_near;

    sync_bit #(.WIDTH(2)) u_engine_status (
      .clk(clk125), .rst(rst_port125),
      .d({engine_ready_62[port], outstanding_62}),
      .q({engine_ready_near, outstanding_near})
    );

    // Drop received segments while the engine is held in reset. Holding
    // them would hold the parser too, and with it the gateway datagram
    // that ends the reset.
    assign seg_drop         = !engine_ready_near;
    assign seg_fifo_valid   = rx_seg_valid_125 && !seg_drop;
    assign rx_seg_ready_125 = seg_fifo_ready || seg_drop;

    pipe_reg #(.WIDTH(2), .STAGES(LINKS)) u_link_engine_status (
      .clk(clk125), .rst(1'b0),
      .in_valid(1'b0), .in_data({engine_ready_near, outstanding_near}),
      .out_valid(), .out_data({engine_ready_125[port], outstanding_125[port]})
    );

    seg_stager #(.PORT(port)) u_stager (
      .clk125(clk125),
      .rst(rst_stager),
      .desc_valid(desc_valid_125),
      .desc_ready(desc_ready_125),
      .desc(desc_125),
      .rd_valid(st_rd_valid),
      .rd_ready(st_rd_ready),
      .rd(st_rd),
      .ret_valid(st_ret_valid),
      .ret_port(st_ret_port),
      .ret_data(st_ret_data),
      .ret_perr(st_ret_perr),
      .anc_req(st_anc_req),
      .anc_gnt(st_anc_gnt),
      .anc_conn(st_anc_conn),
      .anc_block(st_anc_block),
      .anc_valid(st_anc_valid),
      .anc_offset(st_anc_offset),
      .anc_tail(st_anc_tail),
      .anc_una(st_anc_una),
      .cfg(cfg_near),
      .local_port(local_near),
      .host_port(host_near),
      .tx_valid(stage_valid),
      .tx_ready(stage_ready),
      .tx_data(stage_data),
      .tx_last(stage_last),
      .cnt_parity(st_cnt_parity),
      .parity_conn(st_parity_conn),
      .parity_seq(st_parity_seq)
    );

    rgmii_mac u_mac (
      .clk125(clk125),
      .rst(rst_mac),
      .txc(rgmii_txc[port]),
      .tx_ctl(rgmii_tx_ctl[port]),
      .txd(rgmii_txd[4*port +: 4]),
      .rxc(rgmii_rxc[port]),
      .rx_ctl(rgmii_rx_ctl[port]),
      .rxd(rgmii_rxd[4*port +: 4]),
      .a_valid(mac_a_valid),
      .a_ready(mac_a_ready),
      .a_data(mac_a_data),
      .a_last(mac_a_last),
      .b_valid(mac_b_valid),
      .b_ready(mac_b_ready),
      .b_data(mac_b_data),
      .b_last(mac_b_last),
      .rx_valid(mac_rx_valid),
      .rx_ready(mac_rx_ready),
      .rx_data(mac_rx_data),
      .rx_last(mac_rx_last),
      .rx_rst_req(mac_rx_rst_req),
      .cnt_tx_frames(cnt_tx_frames[port]),
      .cnt_rx_frames(cnt_rx_frames[port]),
      .cnt_fcs_errors(cnt_fcs[port]),
      .cnt_len_errors(cnt_length[port]),
      .cnt_overflows(cnt_rx_overflow[port])
    );

    rx_parser u_parser (
      .clk125(clk125),
      .rst(rst_parser),
      .rx_valid(frame_valid),
      .rx_ready(frame_ready),
      .rx_data(frame_data),
      .rx_last(frame_last),
      .cfg(cfg_near),
      .local_port(local_near),
      .host_port(host_near),
      .seg_valid(rx_seg_valid_125),
      .seg_ready(rx_seg_ready_125),
      .seg(rx_seg_125),
      .reply_valid(reply_valid),
      .reply_ready(reply_ready),
      .reply_data(reply_data),
      .reply_last(reply_last),
      .probe_req(pa_probe_req),
      .host_mac(learned_mac),
      .host_mac_valid(learned_mac_valid),
      .gw_req_valid(pa_gw_req_valid),
      .gw_req_ready(pa_gw_req_ready),
      .gw_req(pa_gw_req),
      .gw_rsp_valid(pa_gw_rsp_valid),
      .gw_rsp(pa_gw_rsp),
      .frame_seen(pa_frame_seen)
    );
  end

endmodule
