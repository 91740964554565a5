rtl/common/readout_pkg.sv
rtl/common/sync_bit.sv
rtl/common/reset_sync.sv
rtl/common/reset_copy.sv
rtl/common/skid_buffer.sv
rtl/common/pipe_reg.sv
rtl/common/skid_link.sv
rtl/common/async_fifo.sv
rtl/common/ebr_sdp.sv
rtl/lane/decoder_8b10b.sv
rtl/lane/crc32_byte.sv
rtl/lane/pulse_cross.sv
rtl/lane/lane_rx.sv
rtl/lane/lane_fifo.sv
rtl/lane/cable_monitor.sv
rtl/lane/cable_core.sv
rtl/lane/cable_rx.sv
rtl/buffer/sram_io.sv
rtl/buffer/sram_ctrl.sv
rtl/buffer/frag_router.sv
rtl/engine/engine_pkg.sv
rtl/engine/engine_row_ram.sv
rtl/engine/tcp_engine.sv
rtl/net/net_pkg.sv
rtl/net/event_sync.sv
rtl/net/net_fifo.sv
rtl/net/seg_stager.sv
rtl/net/rgmii_mac.sv
rtl/net/rx_parser.sv
rtl/net/outage_supervisor.sv
rtl/gateway/port_settings.sv
rtl/gateway/reg_gateway.sv
rtl/top/clock_reset.sv
rtl/top/readout_top.sv
