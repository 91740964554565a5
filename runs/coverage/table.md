# RTL line coverage

Cases merged: smoke, top_gateway, top_engine_reset, top_resume, top_rx_reset, disturb, small_records, tiny.

| File | Lines | Covered | % |
|---|---|---|---|
| `rtl/common/readout_pkg.sv` | 0 | 0 | no lines |
| `rtl/common/sync_bit.sv` | 1 | 1 | 100.0 |
| `rtl/common/reset_sync.sv` | 1 | 1 | 100.0 |
| `rtl/common/reset_copy.sv` | 1 | 1 | 100.0 |
| `rtl/common/async_fifo.sv` | 15 | 15 | 100.0 |
| `rtl/common/ebr_sdp.sv` | 3 | 3 | 100.0 |
| `rtl/lane/decoder_8b10b.sv` | 83 | 83 | 100.0 |
| `rtl/lane/crc32_byte.sv` | 4 | 4 | 100.0 |
| `rtl/lane/pulse_cross.sv` | 3 | 3 | 100.0 |
| `rtl/lane/lane_rx.sv` | 53 | 46 | 86.8 |
| `rtl/lane/lane_fifo.sv` | 25 | 25 | 100.0 |
| `rtl/lane/cable_monitor.sv` | 21 | 20 | 95.2 |
| `rtl/lane/cable_core.sv` | 1 | 1 | 100.0 |
| `rtl/lane/cable_rx.sv` | 0 | 0 | no lines |
| `rtl/buffer/sram_io.sv` | 21 | 21 | 100.0 |
| `rtl/buffer/sram_ctrl.sv` | 49 | 49 | 100.0 |
| `rtl/buffer/frag_router.sv` | 196 | 194 | 99.0 |
| `rtl/engine/engine_pkg.sv` | 0 | 0 | no lines |
| `rtl/engine/engine_row_ram.sv` | 4 | 4 | 100.0 |
| `rtl/engine/tcp_engine.sv` | 309 | 233 | 75.4 |
| `rtl/net/net_pkg.sv` | 0 | 0 | no lines |
| `rtl/net/event_sync.sv` | 5 | 5 | 100.0 |
| `rtl/net/net_fifo.sv` | 2 | 2 | 100.0 |
| `rtl/net/seg_stager.sv` | 184 | 183 | 99.5 |
| `rtl/net/rgmii_mac.sv` | 68 | 60 | 88.2 |
| `rtl/net/rx_parser.sv` | 126 | 123 | 97.6 |
| `rtl/net/outage_supervisor.sv` | 16 | 10 | 62.5 |
| `rtl/gateway/port_settings.sv` | 23 | 18 | 78.3 |
| `rtl/gateway/reg_gateway.sv` | 144 | 134 | 93.1 |
| `rtl/top/clock_reset.sv` | 0 | 0 | no lines |
| `rtl/top/readout_top.sv` | 2 | 2 | 100.0 |
| total | 1360 | 1241 | 91.2 |

## Lines not covered

`rtl/lane/lane_rx.sv`

        88-90  if (lose_lock) begin
          214  if (in_frag && !dec_locked) begin
      216-218  in_frag    <= 1'b0;

`rtl/lane/cable_monitor.sv`

          112  default: state <= STOP_CLOCK;

`rtl/buffer/frag_router.sv`

          324  if (!look_entry[8]) begin
          363  default: front_state <= F_IDLE;

`rtl/engine/tcp_engine.sv`

          191  if (walk_busy)                  read_conn = walk_conn;
      204-206  if (take_walk) begin
          267  default: ;
          410  end else if (s2_una_from_open) begin
      412-415  s1_acked      = ack_kept_diff[16:0];
      519-521  end else begin
      597-604  end else if (cwnd_le_wnd && cwnd_le_backlog) begin
      624-625  else if (seg.mss > {5'b0, MSS_LOCAL})  host_mss = MSS_LOCAL;
          628  else if (seg.ws > 4'd14)               host_wscale = 4'd14;
          723  if (seg.rst) begin
          782  end else if (seg.syn) begin
      784-786  n_desc_valid  = 1'b1;
      788-794  n_desc_valid  = 1'b1;
      840-842  CMD_OUTAGE: begin
          844  CMD_RETURN: begin
          856  CMD_ABORT: begin
          897  if (!s2_enabled) begin
      899-903  n_desc_valid  = 1'b1;
          946  if (!s2_enabled) begin
      948-957  n_desc_valid  = 1'b1;
         1014  default: ;
         1018  default: ;
    1110-1119  DESC_ACK_AT_MAX:
    1125-1130  DESC_RESEND:

`rtl/net/seg_stager.sv`

          539  default: fetch_state <= F_IDLE;

`rtl/net/rgmii_mac.sv`

          146  default: tx_state <= TX_IDLE;
      279-280  if (!in_valid)                rx_state <= RX_IDLE;
      307-308  if (!length_ok) begin
      311-312  end else if (rx_overflow || !length_room) begin
          324  default: rx_state <= RX_IDLE;

`rtl/net/rx_parser.sv`

          219  if (rx_data == 8'd0) option_state <= OPT_END;
          243  default: ;
          656  default: state <= P_RECV;

`rtl/net/outage_supervisor.sv`

           38  for (genvar p = 0; p < PORTS; p++) begin : g_port
           93  if (cmd_valid[p]) begin
        95-98  end else if (outage_pending) begin

`rtl/gateway/port_settings.sv`

        77-81  4'h0: board_mac[47:32] <= data_q[15:0];

`rtl/gateway/reg_gateway.sv`

          336  default: state <= IDLE;
          386  24'h000004: mdio_reg <= write_data[2:0];
      388-395  24'h000011: rto_min_us <= write_data[15:0];
