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

    logic rst_cable;

    reset_copy u_rst_cable (.clk(clk125), .rst_in(rst125), .rst_out(rst_cable));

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

    // lane k of this cable is lane 4 x side + k
    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
      assign frag_ready[4*side+lane]       = cable_frag_ready[lane];
      assign cable_rd_req[lane]            = lane_rd_req[4*side+lane];
      assign lane_rd_valid[4*side+lane]    = cable_rd_valid[lane];
      assign lane_rd_data[4*side+lane]     = cable_rd_data[lane];
      assign cable_rd_frag_end[lane]       = lane_rd_frag_end[4*side+lane];
      assign lane_level[4*side+lane]       = cable_level[lane];
      assign lane_locked[4*side+lane]      = cable_locked[lane];
      assign cnt_crc[4*side+lane]          = cable_crc[lane];
      assign cnt_len[4*side+lane]          = cable_len[lane];
      assign cnt_code[4*side+lane]         = cable_code[lane];
      assign cnt_overflow[4*side+lane]     = cable_overflow[lane];
    end
  end

  assign throttle_l = throttle[0];
  assign throttle_r = throttle[1];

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

  reset_copy u_rst_sram (.clk(clk125), .rst_in(rst125), .rst_out(rst_sram));

  sram_ctrl #(.CLEAR_WORDS(CLEAR_WORDS)) u_sram (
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

  reset_copy u_rst_router (.clk(clk125), .rst_in(rst125), .rst_out(rst_router));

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

  reset_copy u_rst_gateway (.clk(clk125), .rst_in(rst125), .rst_out(rst_gateway));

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

  reg_gateway #(.COUNTERS(COUNTERS)) u_gateway (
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
    .status(status),
    .engine_rst_req(engine_rst_req),
    .rx_rst_req(rx_rst_req),
    .phy_rst(phy_rst),
    .mdc(mdc),
    .mdio_out(mdio_out),
    .mdio_oe(mdio_oe),
    .mdio_in(mdio),
    .cnt_pulse(cnt_pulse),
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

  reset_copy u_rst_supervisor (.clk(clk125), .rst_in(rst125), .rst_out(rst_supervisor));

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

    assign rst_any = rst125 || rst62;

    // host MAC from ARP, or the reset default until ARP has answered
    assign host_mac = learned_mac_valid ? learned_mac : {40'h02_00_00_00_01, 8'(port)};

    // events into the engine
    async_fifo #(.WIDTH($bits(rx_seg_t)), .ADDR_BITS(4)) u_rx_fifo (
      .rst_any(rst_any),
      .wr_clk(clk125), .wr_valid(rx_seg_valid_125), .wr_ready(rx_seg_ready_125), .wr_data(rx_seg_125), .wr_free(),
      .rd_clk(clk62), .rd_valid(rx_seg_valid_62), .rd_ready(rx_seg_ready_62), .rd_data(rx_seg_62)
    );

    async_fifo #(.WIDTH($bits(ring_upd_t)), .ADDR_BITS(4)) u_upd_fifo (
      .rst_any(rst_any),
      .wr_clk(clk125), .wr_valid(upd_valid[port]), .wr_ready(upd_ready[port]), .wr_data(upd[port]), .wr_free(),
      .rd_clk(clk62), .rd_valid(upd_valid_62), .rd_ready(upd_ready_62), .rd_data(upd_62)
    );

    async_fifo #(.WIDTH($bits(engine_cmd_t)), .ADDR_BITS(4)) u_cmd_fifo (
      .rst_any(rst_any),
      .wr_clk(clk125), .wr_valid(cmd_valid[port]), .wr_ready(cmd_ready[port]), .wr_data(cmd[port]), .wr_free(),
      .rd_clk(clk62), .rd_valid(cmd_valid_62), .rd_ready(cmd_ready_62), .rd_data(cmd_62)
    );

    // events out of the engine
    async_fifo #(.WIDTH($bits(seg_desc_t)), .ADDR_BITS(4)) u_desc_fifo (
      .rst_any(rst_any),
      .wr_clk(clk62), .wr_valid(desc_valid_62), .wr_ready(desc_ready_62), .wr_data(desc_62), .wr_free(desc_free),
      .rd_clk(clk125), .rd_valid(desc_valid_125), .rd_ready(desc_ready_125), .rd_data(desc_125)
    );

    async_fifo #(.WIDTH($bits(una_upd_t)), .ADDR_BITS(4)) u_una_fifo (
      .rst_any(rst_any),
      .wr_clk(clk62), .wr_valid(una_valid_62), .wr_ready(una_ready_62), .wr_data(una_62), .wr_free(),
      .rd_clk(clk125), .rd_valid(una_valid[port]), .rd_ready(una_ready[port]), .rd_data(una[port])
    );

    // The port's addresses and TCP ports sit next to its stager and
    // parser, written and read by the gateway over the settings bus.
    port_cfg_t   cfg_near;
    logic [15:0] local_near [CONNS_PER_PORT];
    logic [15:0] host_near [CONNS_PER_PORT];

    // local copies of the domain resets
    logic rst_settings, rst_stager, rst_mac, rst_parser, rst_engine;

    reset_copy u_rst_settings (.clk(clk125), .rst_in(rst125), .rst_out(rst_settings));
    reset_copy u_rst_stager (.clk(clk125), .rst_in(rst125), .rst_out(rst_stager));
    reset_copy u_rst_mac (.clk(clk125), .rst_in(rst125), .rst_out(rst_mac));
    reset_copy u_rst_parser (.clk(clk125), .rst_in(rst125), .rst_out(rst_parser));
    reset_copy u_rst_engine (.clk(clk62), .rst_in(rst62), .rst_out(rst_engine));

    port_settings #(.PORT(port)) u_settings (
      .clk(clk125),
      .rst(rst_settings),
      .set_we(set_we),
      .set_tcp(set_tcp),
      .set_addr(set_addr),
      .set_data(set_data),
      .rd_data(set_rdata[port]),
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
    sync_bit #(.WIDTH(2)) u_engine_status (
      .clk(clk125), .rst(rst125),
      .d({engine_ready_62[port], outstanding_62}),
      .q({engine_ready_125[port], outstanding_125[port]})
    );

    seg_stager #(.PORT(port)) u_stager (
      .clk125(clk125),
      .rst(rst_stager),
      .desc_valid(desc_valid_125),
      .desc_ready(desc_ready_125),
      .desc(desc_125),
      .rd_valid(rd_valid[port]),
      .rd_ready(rd_ready[port]),
      .rd(rd_request[port]),
      .ret_valid(ret_valid),
      .ret_port(ret_port),
      .ret_data(ret_data),
      .ret_perr(ret_perr),
      .anc_req(anc_req[port]),
      .anc_gnt(anc_gnt[port]),
      .anc_conn(anc_conn[port]),
      .anc_block(anc_block[port]),
      .anc_valid(anc_valid[port]),
      .anc_offset(anc_offset),
      .anc_tail(anc_tail),
      .anc_una(anc_una),
      .cfg(cfg_near),
      .local_port(local_near),
      .host_port(host_near),
      .tx_valid(stage_valid),
      .tx_ready(stage_ready),
      .tx_data(stage_data),
      .tx_last(stage_last),
      .cnt_parity(cnt_parity_port[port]),
      .parity_conn(parity_conn[port]),
      .parity_seq(parity_seq[port])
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
      .a_valid(stage_valid),
      .a_ready(stage_ready),
      .a_data(stage_data),
      .a_last(stage_last),
      .b_valid(reply_valid),
      .b_ready(reply_ready),
      .b_data(reply_data),
      .b_last(reply_last),
      .rx_valid(frame_valid),
      .rx_ready(frame_ready),
      .rx_data(frame_data),
      .rx_last(frame_last),
      .rx_rst_req(rx_rst_req[port]),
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
      .probe_req(probe_req[port]),
      .host_mac(learned_mac),
      .host_mac_valid(learned_mac_valid),
      .gw_req_valid(gw_req_valid[port]),
      .gw_req_ready(gw_req_ready[port]),
      .gw_req(gw_req[port]),
      .gw_rsp_valid(gw_rsp_valid[port]),
      .gw_rsp(gw_rsp[port]),
      .frame_seen(frame_seen[port])
    );
  end

endmodule
