# RTL line coverage

Cases merged: smoke, top_gateway, top_engine_reset, top_resume, top_rx_reset, disturb, small_records, tiny.

| File | Lines | Covered | % |
|---|---|---|---|
| `rtl/common/readout_pkg.sv` | 0 | 0 | no lines |
| `rtl/common/sync_bit.sv` | 1 | 1 | 100.0 |
| `rtl/common/reset_sync.sv` | 1 | 1 | 100.0 |
| `rtl/common/reset_copy.sv` | 1 | 1 | 100.0 |
| `rtl/common/skid_buffer.sv` | 2 | 2 | 100.0 |
| `rtl/common/pipe_reg.sv` | 4 | 4 | 100.0 |
| `rtl/common/skid_link.sv` | 0 | 0 | no lines |
| `rtl/common/async_fifo.sv` | 18 | 18 | 100.0 |
| `rtl/common/ebr_sdp.sv` | 3 | 3 | 100.0 |
| `rtl/lane/decoder_8b10b.sv` | 83 | 83 | 100.0 |
| `rtl/lane/crc32_byte.sv` | 4 | 4 | 100.0 |
| `rtl/lane/pulse_cross.sv` | 3 | 3 | 100.0 |
| `rtl/lane/lane_rx.sv` | 88 | 76 | 86.4 |
| `rtl/lane/lane_fifo.sv` | 26 | 26 | 100.0 |
| `rtl/lane/cable_monitor.sv` | 21 | 20 | 95.2 |
| `rtl/lane/cable_core.sv` | 1 | 1 | 100.0 |
| `rtl/lane/cable_rx.sv` | 0 | 0 | no lines |
| `rtl/buffer/sram_io.sv` | 18 | 18 | 100.0 |
| `rtl/buffer/sram_ctrl.sv` | 66 | 66 | 100.0 |
| `rtl/buffer/frag_router.sv` | 225 | 223 | 99.1 |
| `rtl/engine/engine_pkg.sv` | 0 | 0 | no lines |
| `rtl/engine/engine_row_ram.sv` | 4 | 4 | 100.0 |
| `rtl/engine/tcp_engine.sv` | 333 | 262 | 78.7 |
| `rtl/net/net_pkg.sv` | 0 | 0 | no lines |
| `rtl/net/event_sync.sv` | 5 | 5 | 100.0 |
| `rtl/net/net_fifo.sv` | 5 | 5 | 100.0 |
| `rtl/net/seg_stager.sv` | 197 | 196 | 99.5 |
| `rtl/net/rgmii_mac.sv` | 84 | 76 | 90.5 |
| `rtl/net/rx_parser.sv` | 161 | 158 | 98.1 |
| `rtl/net/outage_supervisor.sv` | 24 | 19 | 79.2 |
| `rtl/gateway/port_settings.sv` | 31 | 31 | 100.0 |
| `rtl/gateway/reg_gateway.sv` | 192 | 191 | 99.5 |
| `rtl/top/clock_reset.sv` | 0 | 0 | no lines |
| `rtl/top/readout_top.sv` | 3 | 3 | 100.0 |
| total | 1604 | 1500 | 93.5 |

## Lines not covered

`rtl/lane/lane_rx.sv`

        90-92  if (lose_lock) begin
          309  if (in_frag && length_reject) begin
      311-313  in_frag   <= ev_sof;
          343  end else if (in_frag && ev_control) begin
      345-348  in_frag    <= 1'b0;

`rtl/lane/cable_monitor.sv`

          112  default: state <= STOP_CLOCK;

`rtl/buffer/frag_router.sv`

          398  if (!look_entry[8]) begin
          428  default: front_state <= F_IDLE;

`rtl/engine/tcp_engine.sv`

          208  if (walk_busy)                  read_conn = walk_conn;
      221-223  if (take_walk) begin
          277  default: ;
      492-493  else if (cwnd_le_wnd && cwnd_le_backlog)  s1_pick_end = END_CWND;
      584-586  end else begin
      634-635  END_CWND: pick_end = r.cwnd;
      647-648  else if (seg.mss > {5'b0, MSS_LOCAL})  host_mss = MSS_LOCAL;
          651  else if (seg.ws > 4'd14)               host_wscale = 4'd14;
          734  if (seg.rst) begin
          788  end else if (seg.syn) begin
      790-792  n_desc_valid  = 1'b1;
      794-799  n_desc_valid  = 1'b1;
      844-846  CMD_OUTAGE: begin
          848  CMD_RETURN: begin
          858  CMD_ABORT: begin
          896  if (!s2_enabled) begin
      898-902  n_desc_valid  = 1'b1;
          944  if (!s2_enabled) begin
      946-954  n_desc_valid  = 1'b1;
         1004  default: ;
         1008  default: ;
    1092-1094  DESC_ACK_AT_MAX, DESC_RST_AT_MAX, DESC_RST_ACK_AT_MAX: begin
    1096-1098  DESC_RST_ACK_AT_NXT: begin
    1125-1134  DESC_ACK_AT_MAX:
    1140-1145  DESC_RESEND:

`rtl/net/seg_stager.sv`

          435  default: fetch_state <= F_IDLE;

`rtl/net/rgmii_mac.sv`

          140  default: tx_state <= TX_IDLE;
      289-290  if (!in_valid)                rx_state <= RX_IDLE;
      309-310  if (!length_ok) begin
      313-314  end else if (rx_overflow || !length_room) begin
          326  default: rx_state <= RX_IDLE;

`rtl/net/rx_parser.sv`

          216  if (byte_data == 8'd0) option_state <= OPT_END;
          240  default: ;
          593  default: state <= P_RECV;

`rtl/net/outage_supervisor.sv`

           59  for (genvar p = 0; p < PORTS; p++) begin : g_port
          113  if (cmd_valid[p]) begin
      115-117  end else if (outage_pending) begin

`rtl/gateway/reg_gateway.sv`

          410  default: state <= IDLE;
