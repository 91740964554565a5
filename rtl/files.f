rtl/common/readout_pkg.sv
rtl/common/sync_bit.sv
rtl/common/reset_sync.sv
rtl/common/async_fifo.sv
rtl/top/clock_reset.sv
rtl/gateway/reg_gateway.sv
rtl/top/readout_top.sv
